#!/usr/bin/env python3
"""Writes the [frozen] table and goals of a metal-only ECO's sign-off from its connection stage."""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the ECO's start, from the project root")
    parser.add_argument("--touched", required=True, help="nets that the connection stage touched")
    parser.add_argument("--command", required=True, help="the command that wrote the file, for its header")
    parser.add_argument("--layers", nargs="*", default=[],
                        help="layers whose wires and vias must stay as they are, fixed before the route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = [line.strip() for line in open(args.touched) if line.strip()]
    if not nets:
        raise SystemExit(f"{args.touched} names no net")
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/spare_frozen.py from the ECO's build ({args.command}).\n")
        out.write("# Do not edit: run it again after a change to the ECO.\n\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('reason = "metal-only ECO: spare cells take the new logic, so only wires and vias change"\n')
        if args.layers:
            out.write("# Held before the route: the change may cut and add metal below these layers only\n")
            out.write("layers = [" + ", ".join(f'"{layer}"' for layer in args.layers) + "]\n")
        out.write("except = []\n\n")
        out.write("# No cell is added, removed, resized or moved, and the routes change on at most twice the\n")
        out.write(f"# {len(nets)} nets that the connection touched\n")
        for figure in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
            out.write(f'[[goal]]\nfigure = "{figure}"\nmax = 0\n\n')
        out.write(f'[[goal]]\nfigure = "nets_rerouted"\nmax = {2 * len(nets)}\n')
    print(f"{args.out}: base_layers kept, no cell changed, nets_rerouted <= {2 * len(nets)}")


if __name__ == "__main__":
    main()
