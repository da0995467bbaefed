#!/usr/bin/env python3
"""Cell types of the register block's synthesized logic against the kinds that a spare group holds."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_compare import Netlist, is_macro, is_register, read_lef_directions  # noqa: E402

# Kinds that one spare gate stands in for directly, the rest take two or more
SPARE_KINDS = {"NAND2", "NOR2", "INV", "AO22", "AOI21", "OAI21", "XOR2", "BUF"}


def kind_of(master):
    return re.sub(r"(x\d.*|xp\d.*)$", "", master.split("_ASAP7")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", default="u_regs.", help="name prefix of the block's registers")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_lef_directions(args.lef))
    roots = [net for name, (master, _) in netlist.cells.items()
             if name.startswith(args.registers) and is_register(master)
             for pin, net in netlist.inputs_of(name).items() if pin != "CLK"]
    cone = netlist.cone(roots, set())
    kinds = collections.Counter(kind_of(netlist.cells[cell][0]) for cell in cone
                                if not is_macro(netlist.cells[cell][0]))
    total = sum(kinds.values())
    covered = sum(count for kind, count in kinds.items() if kind in SPARE_KINDS)
    print(f"register block logic ({args.registers}*): {total} gates in the input cones of its registers")
    print(f"  {'kind':10} {'gates':>6}  spare")
    for kind, count in kinds.most_common():
        print(f"  {kind:10} {count:6d}  {'yes' if kind in SPARE_KINDS else 'no'}")
    print(f"gates of a kind that a spare group holds: {covered} of {total} ({100.0 * covered / max(total, 1):.0f}%)")
    if total == 0:
        raise SystemExit("no register block logic found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
