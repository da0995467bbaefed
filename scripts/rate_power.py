#!/usr/bin/env python3
# Power and energy a batch of sign-off power runs, with the SRAM views, the counted macro power and the logic apart
import argparse
import csv
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run with the power check")
    args = parser.parse_args()

    print(f"{'':28}" + "".join(f"{run.split('=', 1)[0]:>14}" for run in args.runs))
    rows = {}
    for run in args.runs:
        name, folder = run.split("=", 1)
        figures = json.load(open(f"{folder}/report.json"))["figures"]
        for key in ("power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"):
            if key not in figures:
                sys.exit(f"rate_power: {folder} has no {key}")
        views = 0.0
        with open(f"{folder}/power/instances.tsv") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if row["cell"].startswith("fakeram"):
                    views += float(row["total_w"]) * 1000
        batches = None
        with open(f"{folder}/activity/run.log") as log:
            for line in log:
                found = re.match(r"FIGURE fixed_rate_batches (\d+)", line)
                if found:
                    batches = int(found.group(1))
        if not batches:
            sys.exit(f"rate_power: {folder}/activity/run.log gives no fixed_rate_batches")
        counted = figures["macro_power_mw"] - views
        logic = figures["power_mw"] - figures["macro_power_mw"]
        window = figures["workload_ns"]
        values = [
            ("power, mW", figures["power_mw"]),
            ("  SRAM views", views),
            ("  counted macro power", counted),
            ("  logic", logic),
            ("  logic, clock", figures.get("clock_power_mw", float("nan"))),
            ("window, ns", window),
            ("batches in the window", batches),
            ("energy a batch, nJ", figures["workload_energy_nj"] / batches),
            ("  SRAM views", views * window / 1000 / batches),
            ("  counted macro power", counted * window / 1000 / batches),
            ("  logic", logic * window / 1000 / batches),
        ]
        for index, (label, value) in enumerate(values):
            rows.setdefault((index, label), []).append(value)
    for (_, label), values in sorted(rows.items()):
        print(f"{label:28}" + "".join(f"{value:>14.2f}" for value in values))


if __name__ == "__main__":
    main()
