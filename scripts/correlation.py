#!/usr/bin/env python3
"""Flow timing against the sign-off's, endpoint by endpoint.

  correlation.py ends STA_TSV                 the sign-off's worst setup and hold endpoints
  correlation.py compare TIMING_DIR OUT RUNS  the flow's slack at those endpoints against them

A run is MODE_CORNER (func_SS). The comparison fails when an endpoint differs by more than the
bound, when one has no figure, or when a file is missing. CORRELATION_COUNT in the environment
sets how many of the worst endpoints are taken, or "all"; the endpoints beyond the bound are
listed in OUT/RUN_CHECK.over.
"""
import os
import sys

COUNT_SETTING = os.environ.get("CORRELATION_COUNT", "100")
COUNT = None if COUNT_SETTING == "all" else int(COUNT_SETTING)
BOUND_PS = 10.0
SIDES = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def signoff_slacks(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            side, kind = fields[1], fields[2]
            if side in SIDES and kind in SIDES[side]:
                slack = float(fields[4]) * 1000.0
                end = fields[5]
                slacks[side][end] = min(slack, slacks[side].get(end, slack))
    for side in SIDES:
        if not slacks[side]:
            sys.exit(f"{path}: no {side} slack rows")
    return slacks


def worst(slacks, side):
    return sorted(slacks[side].items(), key=lambda item: item[1])[:COUNT]


def write_ends(path):
    slacks = signoff_slacks(path)
    for side in SIDES:
        for end, _ in worst(slacks, side):
            print(f"{side}\t{end}")


def flow_slacks(path):
    found = {"max": {}, "min": {}}
    with open(path) as report:
        for line in report:
            side, end, slack = line.rstrip("\n").split("\t")
            found[side][end] = float(slack)
    return found


def compare(timing_dir, out_dir, runs):
    failed = False
    print(f"{'run':<10} {'check':<6} {'ends':>4} {'flow worst':>11} {'sign-off worst':>15} "
          f"{'mean diff':>10} {'largest diff':>13} {'over 10 ps':>10} {'of them ports':>13}")
    for run in runs:
        mode, corner = run.split("_")
        reference = signoff_slacks(f"{timing_dir}/{mode}/{corner}/sta.tsv")
        flow = flow_slacks(f"{out_dir}/{run}.slack")
        for side, check in (("max", "setup"), ("min", "hold")):
            ends = worst(reference, side)
            missing = [end for end, _ in ends if end not in flow[side]]
            if missing:
                print(f"{run}: {len(missing)} {check} endpoints have no flow figure, first {missing[0]}")
                failed = True
                continue
            diffs = [flow[side][end] - slack for end, slack in ends]
            largest = max(diffs, key=abs)
            over = [end for (end, _), diff in zip(ends, diffs) if abs(diff) > BOUND_PS]
            with open(f"{out_dir}/{run}_{check}.over", "w") as listing:
                for (end, slack), diff in zip(ends, diffs):
                    if abs(diff) > BOUND_PS:
                        listing.write(f"{end}\t{slack:.1f}\t{flow[side][end]:.1f}\t{diff:+.1f}\n")
            ports = [end for end in over if "/" not in end]
            failed |= len(over) > 0
            flow_worst = min(flow[side][end] for end, _ in ends)
            print(f"{run:<10} {check:<6} {len(ends):>4} {flow_worst:>11.1f} {ends[0][1]:>15.1f} "
                  f"{sum(diffs) / len(diffs):>10.1f} {largest:>13.1f} {len(over):>10} {len(ports):>13}")
    scope = "every endpoint" if COUNT is None else f"the {COUNT} worst endpoints"
    print("CORRELATION " + ("MISSED" if failed else "MET") + f" (bound {BOUND_PS:.0f} ps on {scope})")
    return 1 if failed else 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "ends":
        write_ends(sys.argv[2])
        return 0
    if len(sys.argv) >= 5 and sys.argv[1] == "compare":
        return compare(sys.argv[2], sys.argv[3], sys.argv[4:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
