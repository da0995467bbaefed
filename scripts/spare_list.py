#!/usr/bin/env python3
"""List of the spare cells of a final layout, which a later metal-only change starts from."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_compare import read_def_positions  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="list of the spare stage")
    parser.add_argument("placed", help="final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    positions = read_def_positions(args.placed)
    rows = []
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        name, master, group, clock = line.split()[:4]
        if name not in positions:
            raise SystemExit(f"spare {name} is not in {args.placed}")
        x, y = positions[name]
        rows.append((name, master, group, "-" if clock == "-" else clock, x, y))
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of the final layout (written by scripts/spare_list.py from {os.path.basename(args.placed)})\n")
        out.write("# name master group clock x_um y_um; a flop's clock is its own, gates and ties have none\n")
        for row in rows:
            out.write("%s %s %s %s %.3f %.3f\n" % row)
    groups = len({row[2] for row in rows})
    print(f"{args.out}: {len(rows)} spare cells in {groups} groups")


if __name__ == "__main__":
    main()
