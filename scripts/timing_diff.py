#!/usr/bin/env python3
"""Endpoint slacks of two sign-off timing runs side by side: the endpoints that a change moved by
more than a tolerance, and those that only one run has."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        check = "setup" if fields[1] == "max" else "hold"
        endpoint = fields[-2]
        key = (check, endpoint)
        slack = float(fields[-3])
        slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        raise SystemExit(f"{path} holds no endpoint slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sta.tsv of the base's sign-off, one mode and corner")
    parser.add_argument("after", help="sta.tsv of the change's sign-off, the same mode and corner")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--rename", nargs="*", default=[], help="OLD=NEW endpoint name prefixes")
    args = parser.parse_args()

    before = read_slacks(args.before)
    after = read_slacks(args.after)
    renames = [pair.split("=", 1) for pair in args.rename]
    rows = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key)
        new = after.get(key)
        if old is not None and new is not None and abs(new - old) * 1000 <= args.tolerance:
            continue
        rows.append((key, old, new))
    print(f"{'check':6} {'endpoint':58} {'before ps':>10} {'after ps':>10}")
    for (check, endpoint), old, new in sorted(rows, key=lambda row: (row[2] if row[2] is not None else 1e9)):
        shown = endpoint
        for old_name, new_name in renames:
            shown = shown.replace(old_name, new_name)
        text = lambda value: "-" if value is None else f"{value * 1000:+.1f}"
        print(f"{check:6} {shown[:58]:58} {text(old):>10} {text(new):>10}")
    print(f"endpoints moved by more than {args.tolerance} ps or new: {len(rows)} of {len(after)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
