#!/usr/bin/env python3
# Checks that synthesis read a configuration package with the given LANES and built that many lanes
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-files", required=True, help="list of the files that synthesis read, in order")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--source", required=True, help="folder that the package must come from")
    args = parser.parse_args()
    failed = []

    # Package as synthesis read it
    files = open(args.rtl_files).read().split()
    packages = [path for path in files if path.endswith("egc_config_pkg.sv")]
    if len(packages) != 1:
        sys.exit(f"lanes_check: FAIL: synthesis read {len(packages)} configuration packages")
    package = packages[0]
    if not package.startswith(args.source.rstrip("/") + "/"):
        failed.append(f"package {package} is not in {args.source}")
    values = re.findall(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", open(package).read())
    if len(values) != 1:
        sys.exit(f"lanes_check: FAIL: {package} sets LANES {len(values)} times")
    if int(values[0]) != args.lanes:
        failed.append(f"{package} sets LANES = {values[0]}")
    print(f"package {package}: LANES = {values[0]}")

    # Lanes built in each pipe, from the netlist's instance names
    built = {}
    for pipe, lane in re.findall(r"\\(u_pipe[01])\.g_lane\[(\d+)\]", open(args.netlist).read()):
        built.setdefault(pipe, set()).add(int(lane))
    for pipe in ("u_pipe0", "u_pipe1"):
        lanes = sorted(built.get(pipe, ()))
        print(f"{pipe}: lanes {lanes}")
        if lanes != list(range(args.lanes)):
            failed.append(f"{pipe} has lanes {lanes}")

    for reason in failed:
        print(f"lanes_check: FAIL: {reason}")
    if failed:
        sys.exit(1)
    print(f"lanes_check: ok: {args.lanes} lanes a pipe, from {package}")


if __name__ == "__main__":
    main()
