#!/usr/bin/env python3
"""Quick check of a functional ECO's routed netlist against the patched synthesis.

Both netlists are simulated on the same random values at their registers, ports and macro
outputs, and every register and clock gate input must see the same values in both. It finds a
wrong join in seconds. The equivalence checks prove the result afterwards.
"""

import argparse
import random
import sys

import eco_compare


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="synthesis of the patched RTL")
    parser.add_argument("final", help="routed netlist after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--plan", nargs="+", default=[],
                        help="plans of the metal-only revisions, whose spare flops hold the new registers")
    args = parser.parse_args()

    # A spare flop that holds a new register stands for it under the register's name
    spare_of = {}
    for plan in args.plan:
        for line in open(plan):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                spare_of[fields[3]] = fields[1]
    register_of = {spare: register for register, spare in spare_of.items()}

    directions = eco_compare.read_lef_directions(args.lef)
    functions = eco_compare.read_liberty_functions(args.lib)
    patched = eco_compare.Netlist(args.patched, directions)
    final = eco_compare.Netlist(args.final, directions)
    generator = random.Random(7)
    leaves = {}

    def leaf_value(key):
        key = key.replace("\\", "")
        if key not in leaves:
            leaves[key] = generator.getrandbits(eco_compare.WIDTH)
        return leaves[key]

    def final_leaf_value(key):
        kind, _, rest = key.partition(" ")
        cell, _, pin = rest.rpartition(" ")
        if kind == "state" and cell.replace("\\", "") in register_of:
            key = f"state {register_of[cell.replace(chr(92), '')]} {pin}"
        return leaf_value(key)

    patched_values = patched.simulate(functions, leaf_value)
    final_values = final.simulate(functions, final_leaf_value)
    final_names = {name.replace("\\", ""): name for name in final.cells}
    for register, spare in spare_of.items():
        final_names[register] = final_names.get(spare)

    # Scan pins and the scan enable of the final netlist are left out: they are not in the RTL
    checked = 0
    faults = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not eco_compare.is_register(master):
            continue
        final_name = final_names.get(name)
        if final_name is None:
            faults.append(f"{name}: not in the routed netlist")
            continue
        final_pins = final.cells[final_name][1]
        for pin, net in sorted(pins.items()):
            if not patched.is_input(master, pin) or pin in ("CLK", "SE"):
                continue
            if patched_values.get(net) != final_values.get(final_pins.get(pin)):
                faults.append(f"{name}/{pin}: other values in the routed netlist")
        checked += 1
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"eco_verify: FAIL: {len(faults)} register inputs of {checked} registers differ")
        return 1
    print(f"eco_verify: ok: the inputs of {checked} registers and clock gates see the same values "
          f"in the routed netlist, {eco_compare.WIDTH} random draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
