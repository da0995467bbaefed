#!/usr/bin/env python3
"""Holds the sign-off's static drop to the block's share of the die's limit.

  ir_share_check.py REPORT_JSON --most PERCENT

The sign-off judges the drop against the specification's limit, and its configuration cannot set
a lower bar on a limit that a locked file already sets. The top's mesh was sized for the share
that release 1.1 leaves, so this script reads the drop that the sign-off measured on each rail and
fails above that share, or when the report has no drop to read.
"""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--most", type=float, required=True)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        sys.exit(f"ir_share_check: FAIL: {args.report} has no finished static drop check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            sys.exit(f"ir_share_check: FAIL: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not drops or worst is None:
        sys.exit(f"ir_share_check: FAIL: {args.report} holds no static drop by rail")
    if abs(max(drops.values()) - float(worst)) > 1e-3:
        sys.exit(f"ir_share_check: FAIL: the worst rail, {max(drops.values()):.4f}%, is not the check's figure {worst:.4f}%")

    over = {net: drop for net, drop in drops.items() if drop > args.most}
    for net, drop in sorted(drops.items()):
        print(f"{net}: {drop:.3f}% of the supply ({'over' if net in over else 'within'} {args.most}%)")
    if over:
        print(f"ir_share_check: FAIL: {', '.join(sorted(over))} over the block's share of {args.most}%")
        return 1
    print(f"ir_share_check: ok: every rail within {args.most}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
