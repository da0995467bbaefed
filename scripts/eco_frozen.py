#!/usr/bin/env python3
"""Writes the [frozen] table and goals of a functional ECO's sign-off from the ECO's own lists."""

import argparse
import re


def names(path, column=0):
    found = []
    for line in open(path):
        fields = line.split()
        if fields and not line.startswith("#"):
            found.append(fields[column].replace("\\", ""))
    return found


def counts(path):
    text = open(path).read()
    cells = int(re.search(r"^cells to add: (\d+)", text, re.M).group(1))
    nets = int(re.search(r"^nets the copy touches: (\d+)", text, re.M).group(1))
    return cells, nets


def toml_list(items, indent="  "):
    return "[\n" + "".join(f'{indent}"{item}",\n' for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the base, from the project root")
    parser.add_argument("--compare", required=True, help="summary of the netlist comparison")
    parser.add_argument("--cells", required=True, help="cells of the netlist comparison")
    parser.add_argument("--removed", required=True, help="cells that the cone copy removed")
    parser.add_argument("--clock", required=True, help="clock buffers that the clock stage added")
    parser.add_argument("--command", required=True, help="the command that wrote the file, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, nets = counts(args.compare)
    removed = sorted(names(args.removed))
    buffers = sorted(names(args.clock))
    gates = []
    sinks = []
    for line in open(args.cells):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "register":
            (gates if fields[2].startswith("ICG") else sinks).append(fields[1])

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_frozen.py from the ECO's build ({args.command}).\n")
        out.write("# Do not edit: run it again after a change to the ECO.\n\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "functional ECO: the old cones of the changed registers come out, and the new clock gate joins the tree with its branch and sinks"\n')
        out.write("except = [\n")
        out.write(f"  # Removed: base cells that the moved register inputs left without loads ({len(removed)})\n")
        out.write("".join(f'  "{name}",\n' for name in removed))
        out.write(f"  # Clock tree: the new clock gate, a sink of the tree leaf of the reference gate ({len(gates)})\n")
        out.write("".join(f'  "{name}",\n' for name in sorted(gates)))
        out.write(f"  # Clock tree: the gate's branch, built as the reference gate's ({len(buffers)})\n")
        out.write("".join(f'  "{name}",\n' for name in buffers))
        out.write(f"  # Clock tree: the new flip-flops, sinks of that branch or of an ungated leaf ({len(sinks)})\n")
        out.write("".join(f'  "{name}",\n' for name in sorted(sinks)))
        out.write("]\n\n")
        out.write("# No start cell moves, and the ECO stays within twice the netlist comparison's counts\n")
        out.write('[[goal]]\nfigure = "cells_moved"\nmax = 0\n\n')
        out.write(f'[[goal]]\nfigure = "cells_added"\nmax = {2 * cells}\n\n')
        out.write(f'[[goal]]\nfigure = "nets_rerouted"\nmax = {2 * nets}\n')
    print(f"{args.out}: {len(removed)} removed cells, {len(gates)} clock gates, {len(buffers)} clock buffers, "
          f"{len(sinks)} sinks; goals cells_added <= {2 * cells}, nets_rerouted <= {2 * nets}")


if __name__ == "__main__":
    main()
