#!/usr/bin/env python3
"""Vt mix of the standard cells in a placed DEF: SLVT at most 35% of the logic cells, and no
flavor that the layout does not use.

  vt_mix.py [--flavors "L SL R"] PLACED.def
"""
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def read_components(path):
    masters = Counter()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[2]] += 1
    return masters


def main():
    arguments = sys.argv[1:]
    allowed = ["L", "SL"]
    if len(arguments) == 3 and arguments[0] == "--flavors":
        allowed = arguments[1].split()
        arguments = arguments[2:]
    if len(arguments) != 1 or not set(allowed) <= set(NAMES):
        sys.exit("usage: vt_mix.py [--flavors \"L SL R\"] PLACED.def")
    path = arguments[0]
    masters = read_components(path)
    flavors = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            flavors[NAMES[match.group(1)]] += count
    total = sum(flavors.values())
    if total == 0:
        print("FAIL  no ASAP7 logic cells found in", path)
        sys.exit(1)

    print("Vt mix of %d logic cells" % total)
    for flavor in ("LVT", "SLVT", "RVT", "SRAM"):
        print("  %-5s %7d  %5.1f%%" % (flavor, flavors[flavor], 100.0 * flavors[flavor] / total))
    failed = False
    share = flavors["SLVT"] / total
    if share > SLVT_LIMIT:
        print("FAIL  SLVT share %.1f%% is over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
        failed = True
    outside = [NAMES[key] for key in NAMES if key not in allowed and flavors[NAMES[key]]]
    if outside:
        print("FAIL  cells of a flavor that the layout does not use: %s" % ", ".join(outside))
        failed = True
    if not failed:
        print("PASS  SLVT share %.1f%%, limit %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
