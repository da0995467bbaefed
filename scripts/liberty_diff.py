#!/usr/bin/env python3
"""Largest differences between two Liberty models of one block, pin by pin and arc by arc."""

import argparse
import re
import sys


def read_arcs(path):
    """Values of each table of each timing group, keyed by pin, related pin, timing type and table."""
    arcs = {}
    pin = None
    related = None
    kind = None
    table = None
    text = open(path).read()
    for line in text.split("\n"):
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
            related = kind = None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', stripped)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(', stripped)
        if match:
            # An arc may have several timing groups of one kind: each table gets its own key
            table = match.group(1)
            number = 0
            while (pin, related, kind, table, number) in arcs:
                number += 1
            key = (pin, related, kind, table, number)
            arcs[key] = []
            continue
        if table and re.match(r'^(values\s*\()?\s*"?-?\d', stripped):
            arcs[key].extend(float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", stripped.replace("values", "")))
            if stripped.endswith(");"):
                table = None
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in the library's time unit")
    parser.add_argument("--most", type=int, default=10)
    args = parser.parse_args()
    base = read_arcs(args.base)
    changed = read_arcs(args.changed)
    if not base or not changed:
        print("liberty_diff: no timing tables read")
        return 2
    missing = sorted(set(base) ^ set(changed))
    differences = []
    for key in sorted(set(base) & set(changed)):
        if len(base[key]) != len(changed[key]):
            missing.append(key)
            continue
        worst = max(abs(a - b) for a, b in zip(base[key], changed[key]))
        differences.append((worst, key))
    differences.sort(reverse=True)
    over = [item for item in differences if item[0] > args.tolerance]
    print(f"{len(differences)} tables compared, {len(over)} differ by more than {args.tolerance}, "
          f"{len(missing)} in one model only")
    for worst, (pin, related, kind, table, _) in differences[:args.most]:
        print(f"  {worst:8.2f}  {pin} from {related} ({kind}, {table})")
    for key in missing[:args.most]:
        print(f"  only in one model: {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
