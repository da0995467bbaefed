#!/usr/bin/env python3
"""Vt mix of the standard cells in a placed DEF: SLVT at most 35% of the logic cells."""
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
    if len(sys.argv) != 2:
        sys.exit("usage: vt_mix.py PLACED.def")
    masters = read_components(sys.argv[1])
    flavors = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            flavors[NAMES[match.group(1)]] += count
    total = sum(flavors.values())
    if total == 0:
        print("FAIL  no ASAP7 logic cells found in", sys.argv[1])
        sys.exit(1)

    print("Vt mix of %d logic cells" % total)
    for flavor in ("LVT", "SLVT", "RVT", "SRAM"):
        print("  %-5s %7d  %5.1f%%" % (flavor, flavors[flavor], 100.0 * flavors[flavor] / total))
    failed = False
    share = flavors["SLVT"] / total
    if share > SLVT_LIMIT:
        print("FAIL  SLVT share %.1f%% is over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
        failed = True
    if flavors["RVT"] or flavors["SRAM"]:
        print("FAIL  cells of a flavor outside LVT and SLVT")
        failed = True
    if not failed:
        print("PASS  SLVT share %.1f%%, limit %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
