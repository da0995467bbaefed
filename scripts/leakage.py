#!/usr/bin/env python3
"""Leakage table of a layout at each corner, from the sessions of flow/leakage.tcl."""
import argparse
import json
import math
import os
import re
import sys

GROUPS = ("LVT", "SLVT", "RVT", "macros")
TOTAL_LINE = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s")


class Failure(Exception):
    pass


def read_counts(folder):
    path = os.path.join(folder, "cells.tsv")
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    counts = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n") != "group\tcells":
            raise Failure("%s has no header" % path)
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].isdigit():
                raise Failure("%s line %d is not a group and a count: %r" % (path, number, line))
            counts[fields[0]] = int(fields[1])
    for group in GROUPS + ("physical",):
        if group not in counts:
            raise Failure("%s has no line for %s" % (path, group))
    return counts


def read_group(folder, group, cells):
    """Leakage of one group in watts, from the timer's instance report."""
    path = os.path.join(folder, group + ".json")
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    try:
        with open(path) as stream:
            entries = json.load(stream)
        watts = [float(entry["leakage"]) for entry in entries]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure("%s cannot be read: %s" % (path, error))
    if len(watts) != cells:
        raise Failure("%s has %d cells, the session counted %d" % (path, len(watts), cells))
    if not all(math.isfinite(value) and value >= 0 for value in watts):
        raise Failure("%s has a leakage that is negative or not a number" % path)
    return sum(watts)


def read_total(folder):
    path = os.path.join(folder, "total.rpt")
    if not os.path.exists(path):
        raise Failure("%s is missing" % path)
    with open(path) as stream:
        for line in stream:
            match = TOTAL_LINE.match(line)
            if match:
                try:
                    return float(match.group(3))
                except ValueError:
                    break
    raise Failure("%s has no Total line with a leakage figure" % path)


def read_corner(folder):
    counts = read_counts(folder)
    watts = {group: read_group(folder, group, counts[group]) for group in GROUPS}
    total = read_total(folder)

    # Every cell with a Liberty view is in one group, so the groups add up to the timer's total
    # within the rounding of its six digits.
    if abs(sum(watts.values()) - total) > 1e-5 * total:
        raise Failure("%s: the groups add up to %.6e W, the timer's total is %.6e W"
                      % (folder, sum(watts.values()), total))
    return counts, watts, total


def milliwatts(watts):
    return "%.4f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="folder of the final layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("corners", nargs="+", help="session folders, named after their corner")
    arguments = parser.parse_args()

    try:
        results = [(os.path.basename(folder.rstrip("/")), read_corner(folder)) for folder in arguments.corners]

        # The macros read their one typical view at every corner. A macro figure that moves with the
        # corner means the views changed, and the summary's note no longer holds.
        macro_figures = {"%.6e" % watts["macros"] for _, (_, watts, _) in results}
        if len(macro_figures) != 1:
            raise Failure("the macros' leakage differs between corners: %s" % ", ".join(sorted(macro_figures)))
    except Failure as error:
        print("leakage: FAIL: %s" % error)
        return 1

    table = os.path.join(arguments.out, "leakage.tsv")
    with open(table, "w") as stream:
        stream.write("corner\ttotal_mw\tstandard_cells_mw\tlvt_mw\tslvt_mw\trvt_mw\tmacros_mw\n")
        for corner, (_, watts, total) in results:
            cells = watts["LVT"] + watts["SLVT"] + watts["RVT"]
            stream.write("\t".join([corner, milliwatts(total), milliwatts(cells)]
                                   + [milliwatts(watts[group]) for group in GROUPS]) + "\n")

    counts = results[0][1][0]
    macro_watts = results[0][1][1]["macros"]
    lines = ["Leakage of the layout in %s" % arguments.layout, ""]
    lines.append("%-7s %10s %10s %10s %10s %10s %10s" % ("Corner", "Total", "Cells", "LVT", "SLVT", "RVT", "Macros"))
    for corner, (_, watts, total) in results:
        cells = watts["LVT"] + watts["SLVT"] + watts["RVT"]
        lines.append("%-7s %10s %10s %10s %10s %10s %10s" % (
            corner, milliwatts(total), milliwatts(cells), *[milliwatts(watts[group]) for group in GROUPS]))
    lines += [
        "",
        "Figures in mW. Cells: %d LVT, %d SLVT, %d RVT and %d macros, and %d fill, decap and tap cells"
        % (counts["LVT"], counts["SLVT"], counts["RVT"], counts["macros"], counts["physical"]),
        "without a Liberty view, which count as no leakage.",
        "The SRAM macros have a typical view only, which every corner reads, so their %s mW is the"
        % milliwatts(macro_watts),
        "same figure at each corner and is an estimate. So are the totals that include it.",
        "State-dependent leakage is weighted by the timer's default activity under the functional",
        "constraints, with scan_en at 0.",
    ]
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "leakage.txt"), "w") as stream:
        stream.write(summary)
    sys.stdout.write(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
