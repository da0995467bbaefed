#!/usr/bin/env python3
"""Setup slack by unit from the flow's endpoint report (report_checks -format end, ps)."""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+)(?: \((\S+)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")

# Units in the order of the architecture plan, first match wins
UNITS = [
    ("clock-gate enables", lambda pin, cell: cell.startswith("ICG")),
    ("ports", lambda pin, cell: "/" not in pin),
    ("accumulator file", lambda pin, cell: pin.startswith("u_acc")),
    ("sort", lambda pin, cell: pin.startswith("u_sort")),
    ("egress", lambda pin, cell: pin.startswith("u_egress")),
    ("pipes", lambda pin, cell: pin.startswith("u_pipe")),
    ("parking", lambda pin, cell: pin.startswith("u_park")),
    ("gather", lambda pin, cell: pin.startswith("u_gather")),
    ("registers", lambda pin, cell: pin.startswith(("u_regs", "u_cfg"))),
    ("ingress", lambda pin, cell: pin.startswith("u_ingress")),
    ("synchronizers", lambda pin, cell: "_sync" in pin.split("/")[0].split(".")[0]),
]


def unit_of(pin, cell):
    for name, test in UNITS:
        if test(pin, cell):
            return name
    return "other"


def read_endpoints(path):
    slack = {}
    cells = {}
    rows = 0
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            found = ROW.match(line)
            if found:
                pin, cell, _, _, value, _ = found.groups()
                value = float(value)
                rows += 1
                if pin not in slack or value < slack[pin]:
                    slack[pin] = value
                    cells[pin] = cell or ""
            elif line and not line.startswith(("max_delay", "Endpoint", "---", " ")):
                sys.exit(f"unit_slack: unparsed line in {path}: {line}")
    if not rows:
        sys.exit(f"unit_slack: no endpoints in {path}")
    return slack, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--window", type=float, default=100.0)
    args = parser.parse_args()
    slack, cells = read_endpoints(args.report)

    units = {}
    for pin, value in slack.items():
        units.setdefault(unit_of(pin, cells[pin]), []).append((value, pin))
    order = [name for name, _ in UNITS] + ["other"]
    print(f"{'unit':<20} {'endpoints':>9} {'worst ps':>9} {'within':>7} {'shortfall':>9}  worst endpoint")
    for name in order:
        if name not in units:
            continue
        ends = sorted(units[name])
        worst, pin = ends[0]
        within = sum(1 for value, _ in ends if value < args.window)
        shortfall = max(0.0, args.margin - worst)
        print(f"{name:<20} {len(ends):>9} {worst:>9.1f} {within:>7} {shortfall:>9.1f}  {pin}")
    worst = min(slack.values())
    print(f"all: {len(slack)} endpoints, worst {worst:.1f} ps, "
          f"{sum(1 for v in slack.values() if v < args.window)} within {args.window:.0f} ps, "
          f"shortfall against the {args.margin:.0f} ps margin {max(0.0, args.margin - worst):.1f} ps")


if __name__ == "__main__":
    main()
