#!/usr/bin/env python3
"""Static-drop feed points of a layout, for the [power] table of its sign-off configuration.

  feed_points.py DEF

Each rail is fed where an assumed M8 row of the top crosses one of the block's M7 straps. The
rows lie at 21.6 + j x 43.2 um for VDD and 0.672 um higher for VSS, as on the outline fixed at
RTL freeze.
"""
import re
import sys

ROW_START = {"VDD": 21.6, "VSS": 22.272}
ROW_PITCH = 43.2


def m7_straps(path):
    straps = {"VDD": set(), "VSS": set()}
    net = None
    units = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s+- (VDD|VSS) ", line)
            if found:
                net = found.group(1)
            if line.startswith("END SPECIALNETS"):
                break
            found = re.search(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found and net:
                x1, y1, x2, y2 = (int(value) for value in found.groups())
                if x1 != x2:
                    raise SystemExit(f"{path}: M7 stripe of {net} is not vertical: {line.strip()}")
                straps[net].add((x1, y1, y2))
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return straps, units


def main():
    straps, units = m7_straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        if not straps[net]:
            raise SystemExit(f"{sys.argv[1]}: no M7 straps on {net}")
        columns = sorted(straps[net])
        points = []
        row = ROW_START[net]
        top = min(y2 for x, y1, y2 in columns) / units
        while row < top:
            points.append([f'["M7", {x / units:.3f}, {row:.3f}]' for x, y1, y2 in columns])
            row += ROW_PITCH
        lines = ",\n".join("  " + ", ".join(group) for group in points)
        print(f"sources.{net} = [\n{lines}\n]")


if __name__ == "__main__":
    main()
