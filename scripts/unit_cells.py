#!/usr/bin/env python3
# Placed cells of final layouts by unit and kind, side by side, taps and fill aside
import argparse
import collections
import re
import sys

FLOPS = ("SDFH", "DFFH", "DFFL", "SDFL", "ICG")


def sizes(lef_paths):
    area = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            area[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return area


def kind(name, master):
    if master.startswith("fakeram"):
        return None
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "sram_clock")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("rebuffer") or name.startswith(("split", "wire", "max_length")):
        return "setup and slew repair"
    if name.startswith(("port_buffer", "own_port_buffer", "input", "output")):
        return "port buffers"
    unit = name.split(".")[0] if "." in name else None
    if master.startswith(FLOPS):
        return f"registers, {unit or 'top'}"
    if unit == "u_acc":
        return "logic, u_acc"
    return "logic outside u_acc"


def count(def_path, area):
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = collections.Counter()
    areas = collections.Counter()
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        group = kind(name, master)
        if group is None:
            continue
        if master not in area:
            sys.exit(f"unit_cells: no size for {master}")
        counts[group] += 1
        areas[group] += area[master]
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="NAME=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    area = sizes(args.lef)

    names, results = [], []
    for layout in args.layouts:
        name, path = layout.split("=", 1)
        names.append(name)
        results.append(count(path, area))
    groups = sorted(set().union(*(counts for counts, _ in results)),
                    key=lambda group: (not group.startswith("registers"), group))

    width = max(len(group) for group in groups) + 2
    print("cells (area um2)".ljust(width) + "".join(f"{name:>22}" for name in names))
    for group in groups + ["all"]:
        cells = [sum(counts.values()) if group == "all" else counts[group] for counts, _ in results]
        areas = [sum(totals.values()) if group == "all" else totals[group] for _, totals in results]
        print(group.ljust(width) + "".join(f"{cell:>12,} ({value:>7.1f})" for cell, value in zip(cells, areas)))


if __name__ == "__main__":
    main()
