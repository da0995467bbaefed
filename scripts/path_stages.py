#!/usr/bin/env python3
"""One timing path as the flow and the sign-off read it, stage by stage.

  path_stages.py SIGNOFF_RPT FLOW_PATHS ENDPOINT [min|max]

SIGNOFF_RPT is a sign-off path report (ns), FLOW_PATHS the flow's report_checks output of
flow/correlate.tcl (ps). Both must hold a path to ENDPOINT, a pin such as NAME/D. Each row is a
driving pin, with its load, the slew and the delay up to it (net and cell), in ps.
"""
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?([-\d.]+)?\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
TOTALS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
          "library hold time", "data arrival time", "data required time", "slack")


def paths(path):
    with open(path) as report:
        text = report.read()
    return [chunk for chunk in re.split(r"\n(?=Startpoint: )", text) if chunk.startswith("Startpoint: ")]


def pick(chunks, endpoint, side, path):
    instance = endpoint.rsplit("/", 1)[0]
    for chunk in chunks:
        found = re.search(r"^Endpoint: (\S+)", chunk, re.M)
        kind = re.search(r"^Path Type: (\S+)", chunk, re.M)
        if found and kind and found.group(1) in (instance, endpoint) and kind.group(1) == side:
            return chunk
    sys.exit(f"{path}: no {side} path to {endpoint}")


def stages(chunk, scale):
    """Pins in order, split at the capture clock, and the report's totals."""
    launch, capture, totals = [], [], {}
    rows = launch
    for line in chunk.splitlines():
        label = line.strip()
        for total in TOTALS:
            if total in label:
                numbers = re.findall(r"-?\d+\.\d+", line)
                if numbers:
                    totals.setdefault(total, float(numbers[0]) * scale)
        if "data arrival time" in label:
            rows = capture
        found = ROW.match(line)
        if not found:
            continue
        cap = found.group(2)
        rows.append({"pin": found.group(7), "cell": found.group(8), "cap": float(cap) if cap else None,
                     "slew": float(found.group(3)) * scale, "time": float(found.group(5)) * scale})
    return launch, capture, totals


def driven(rows):
    """Output pins and the path's last pin, the rows both reports have, with the delay to each."""
    kept = [row for row in rows if row["cap"] is not None]
    if rows and rows[-1] not in kept:
        kept.append(rows[-1])
    last = 0.0
    for row in kept:
        row["delay"] = row["time"] - last
        last = row["time"]
    return kept


def table(title, signoff_rows, flow_rows):
    by_pin = {row["pin"]: row for row in flow_rows}
    print(title)
    print(f"  {'pin':<58} {'cell':<22} {'load fF':>15} {'slew ps':>15} {'delay ps':>15} {'diff':>6}")
    for row in signoff_rows:
        other = by_pin.get(row["pin"])
        if other is None:
            print(f"  {row['pin']:<58} {row['cell']:<22} missing in the flow's report")
            continue
        load = f"{other['cap']:.2f}/{row['cap']:.2f}" if row["cap"] is not None and other["cap"] is not None else ""
        print(f"  {row['pin'][-58:]:<58} {row['cell']:<22} {load:>15} {other['slew']:>7.1f}/{row['slew']:<7.1f}"
              f" {other['delay']:>7.1f}/{row['delay']:<7.1f} {other['delay'] - row['delay']:>+6.1f}")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    side = sys.argv[4] if len(sys.argv) == 5 else "max"
    signoff = stages(pick(paths(sys.argv[1]), sys.argv[3], side, sys.argv[1]), 1000.0)
    flow = stages(pick(paths(sys.argv[2]), sys.argv[3], side, sys.argv[2]), 1.0)
    print(f"{sys.argv[3]} ({side}): flow / sign-off")
    table("launch clock and data", driven(signoff[0]), driven(flow[0]))
    table("capture clock", driven(signoff[1]), driven(flow[1]))
    for total in TOTALS:
        if total in signoff[2] or total in flow[2]:
            mine, theirs = flow[2].get(total), signoff[2].get(total)
            if mine is None or theirs is None:
                print(f"  {total:<32} missing in {'the flow' if mine is None else 'the sign-off'}")
                continue
            print(f"  {total:<32} {mine:>8.1f}/{theirs:<8.1f} {mine - theirs:>+6.1f}")


if __name__ == "__main__":
    main()
