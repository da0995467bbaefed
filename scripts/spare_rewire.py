#!/usr/bin/env python3
"""Metal-only ECO of a change that sits on a few register inputs, worked out on the routed netlist.

  patch  compares the routed netlist of the layout with the synthesis of the patched sources, and
         writes the patch module for the spare types: a changed register input is its routed input
         with a product term ORed in or ANDed out, or the same logic with one net's loads moved
         onto a new register's output. A new register's input is its synthesized gate, fed by nets
         of the layout. Every step is proved by the SAT solver before it is taken.
  group  keeps the free spares of the one group nearest the patch's nets that holds every cell
         type that the mapped patch needs, so that the patch's gates and flop sit together
  moves  adds the moved loads to the plan once the new registers have their spare flops
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_compare import (MASK, Miter, Netlist, is_register, parse_function, random_leaves,  # noqa: E402
                         read_def_positions, read_lef_directions, read_liberty_functions)
from spare_map import (port_name, read_table, search_term, with_counterexamples, write_dont_use,  # noqa: E402
                       write_patch)

def solve(miter, sat, what):
    """True when the miter is unsatisfiable (the two sides are equal), else the counterexample."""
    scratch = tempfile.mkdtemp(prefix="spare_rewire_")
    cnf = os.path.join(scratch, "miter.cnf")
    with open(cnf, "w") as out:
        out.write(f"p cnf {miter.count} {len(miter.clauses)}\n")
        for clause in miter.clauses:
            out.write(" ".join(map(str, clause)) + " 0\n")
    result = subprocess.run(sat.split() + [cnf, os.path.join(scratch, "miter.proof")], capture_output=True, text=True)
    if result.returncode == 20:
        return True, None
    if result.returncode != 10:
        raise SystemExit(f"the SAT solver gave no answer on {what}: {result.stdout}{result.stderr}")
    model = {abs(int(word)): int(word) > 0 for line in result.stdout.splitlines() if line.startswith("v ")
             for word in line.split()[1:] if word != "0"}
    return False, {key: model.get(variable, False) for key, variable in miter.leaves.items()}


def differ(miter, left, right):
    flag = miter.variable()
    miter.clauses += [[-flag, left, right], [-flag, -left, -right], [flag]]


def leaf(miter, key):
    if key not in miter.leaves:
        miter.leaves[key] = miter.variable()
    return miter.leaves[key]


def loads_of(netlist):
    loads = {}
    for cell in netlist.cells:
        for pin, net in netlist.inputs_of(cell).items():
            loads.setdefault(net, []).append((cell, pin))
    return loads


def output_nets(netlist, cell):
    master, pins = netlist.cells[cell]
    return [net for pin, net in pins.items() if not netlist.is_input(master, pin)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["patch", "group", "moves"])
    parser.add_argument("--routed", help="routed netlist of the layout (patch)")
    parser.add_argument("--patched-synth", help="synthesized netlist of the patched sources (patch)")
    parser.add_argument("--lef", nargs="+", help="LEF files (patch)")
    parser.add_argument("--lib", nargs="+", help="Liberty files of the cells' functions (patch)")
    parser.add_argument("--sat", help="command of a SAT solver that takes a CNF file and a proof file (patch)")
    parser.add_argument("--earlier-plans", nargs="*", default=[], help="plans of earlier metal revisions (patch)")
    parser.add_argument("--scope", default="u_regs.", help="prefix of the registers that the change may touch (patch)")
    parser.add_argument("--plan", help="plan.tsv of the assignment (moves)")
    parser.add_argument("--moves", help="moves.tsv of the patch step (group, moves)")
    parser.add_argument("--mapped", help="the patch mapped onto the spare types (group)")
    parser.add_argument("--ports", help="ports.tsv of the patch (group)")
    parser.add_argument("--cells", help="cells.tsv of the patch, its new registers (group)")
    parser.add_argument("--spares", help="free spares (group, moves)")
    parser.add_argument("--placed", help="DEF of the layout (patch, group)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"patch": patch, "group": group, "moves": moves}[args.step](args)


def patch(args):
    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.lib)
    trees = {cell: {pin: parse_function(text.replace("~", "!").replace("&", "*").replace("|", "+"))
                    for pin, text in pins.items()} for cell, pins in functions.items()}
    routed = Netlist(args.routed, dict(directions))
    patched = Netlist(args.patched_synth, dict(directions))

    # Spare flops that earlier revisions took go by the names of the registers that they hold
    layout_name = {}
    for plan in args.earlier_plans:
        for row in read_table(plan):
            if row[0] == "flop":
                spare, register = row[1], row[3]
                routed.cells[register] = routed.cells.pop(spare)
                for net, (cell, pin) in list(routed.driver.items()):
                    if cell == spare:
                        routed.driver[net] = (register, pin)
                layout_name[register] = spare
    routed_loads = loads_of(routed)
    positions = read_def_positions(args.placed)

    # Registers of the scope: new in the patched synthesis, or with another input function
    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items()
                if is_register(master) and not master.startswith("ICG") and name.startswith(args.scope)}
    new = sorted(registers(patched) - registers(routed))
    value = random_leaves(1)
    counterexamples = []

    def simulate():
        leaves = with_counterexamples(value, counterexamples)
        return routed.simulate(functions, leaves), patched.simulate(functions, leaves)
    routed_values, patched_values = simulate()
    changed = sorted(name for name in registers(patched) & registers(routed)
                     if patched_values[patched.inputs_of(name)["D"]] != routed_values[routed.inputs_of(name)["D"]])
    print(f"patch: {len(new)} new registers ({' '.join(new)}), {len(changed)} changed ({' '.join(changed)})")
    for name in new:
        if set(patched.inputs_of(name)) != {"CLK", "D"}:
            raise SystemExit(f"new register {name} has pins that a spare flop can't take")

    def cone_nets(name):
        """Nets of the routed combinational cone of a register input, nearest first."""
        order = []
        seen = set()
        frontier = [routed.inputs_of(name)["D"]]
        while frontier:
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                order.append(net)
                driver = routed.driver.get(net)
                if driver is None or driver[0] == "port" or is_register(routed.cells[driver[0]][0]) \
                        or routed.cells[driver[0]][0].startswith("fakeram"):
                    continue
                following.extend(routed.inputs_of(driver[0]).values())
            frontier = following
        return order

    def routed_ref(net):
        cell, pin = routed.driver[net]
        return f"port:{pin}" if cell == "port" else f"base:{layout_name.get(cell, cell)}/{pin}"

    # The terms and the new registers are two patches, each assigned to the spares nearest its
    # own nets, so that a new register sits by the logic that feeds it
    parts = {part: ({}, {}, [], []) for part in ("terms", "registers")}
    inputs, outputs, assigns, wires = parts["terms"]
    moved = []

    # A changed input first as its routed input with one product term, proposed on random values
    # and then proved; a refuted product's counterexample joins the values
    for name in list(changed):
        old_net = routed.inputs_of(name)["D"]
        new_net = patched.inputs_of(name)["D"]
        literals = [net for net in cone_nets(name)[1:] if net in routed.driver and not net.startswith("1'b")]
        for _ in range(16):
            new_value = patched_values[new_net]
            old_value = routed_values[old_net]
            kind, term = search_term(new_value, old_value, [(net, routed_values[net], 0) for net in literals])
            if kind is None or not term:
                break
            miter = Miter(trees)
            memo = {}
            old = miter.net(routed, old_net, memo)
            factors = [(-1 if negated else 1) * miter.net(routed, net, memo) for net, negated in term]
            product = miter.variable()
            miter.clauses.extend([[-product, factor] for factor in factors])
            miter.clauses.append([product] + [-factor for factor in factors])
            right = miter.variable()
            if kind == "or":
                miter.clauses.extend([[-old, right], [-product, right], [-right, old, product]])
            else:
                miter.clauses.extend([[-right, old], [-right, -product], [right, -old, product]])
            differ(miter, miter.net(patched, new_net, {}), right)
            proved, counterexample = solve(miter, args.sat, f"a term of {name}")
            if proved:
                break
            print(f"patch: a term of {len(term)} literals on {name} was refuted, its counterexample is added")
            counterexamples.append(counterexample)
            routed_values, patched_values = simulate()
            kind = None
        if kind is None or not term:
            continue
        old_ref = f"pin:{layout_name.get(name, name)}/D"
        inputs[old_ref] = port_name(old_ref)
        for net, _ in term:
            inputs.setdefault(routed_ref(net), port_name(routed_ref(net)))
        text = " & ".join(("~" if negated else "") + inputs[routed_ref(net)] for net, negated in term)
        target = "t_" + re.sub(r"[^A-Za-z0-9]", "_", name)
        assigns.append(f"  assign {target} = {inputs[old_ref]} {'|' if kind == 'or' else '& ~'}({text});")
        wires.append(target)
        outputs[f"register:{name}/D"] = target
        changed.remove(name)
        print(f"patch: {name}/D = old {'|' if kind == 'or' else '& ~'} "
              f"({' & '.join(('~' if negated else '') + routed_ref(net) for net, negated in term)})")

    # A changed input that no term gives: the same routed logic with one pin, or one product
    # group of pins (A1 to A3 of an AO32), of one cell on a new register's output. That cell's
    # output must reach nothing but the changed register.
    def exclusive(cell, cone, name):
        stack = [cell]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for out in output_nets(routed, current):
                for load, _ in routed_loads.get(out, []):
                    if load == name:
                        continue
                    if is_register(routed.cells[load][0]) or not any(o in cone for o in output_nets(routed, load)):
                        return False
                    stack.append(load)
        return True

    def pin_groups(cell):
        pins = sorted(routed.inputs_of(cell))
        groups = [(pin,) for pin in pins]
        for letter in sorted({pin[0] for pin in pins}):
            group = tuple(pin for pin in pins if pin[0] == letter and pin[1:].isdigit())
            if len(group) > 1:
                groups.append(group)
        return groups

    def substituted(cell, group, register, pin, check):
        master, pins = routed.cells[cell]
        saved = dict(pins)
        stand_in = f"__{register}_{pin}"
        routed.cells[cell] = (master, {**pins, **{p: stand_in for p in group}})
        routed.driver[stand_in] = (f"__{register}", pin)
        routed.cells[f"__{register}"] = ("DFFHQNx1_ASAP7_75t_L", {pin: stand_in})
        try:
            return check()
        finally:
            routed.cells[cell] = (master, saved)
            del routed.driver[stand_in]
            del routed.cells[f"__{register}"]

    rewired = []
    for name in changed:
        old_net = routed.inputs_of(name)["D"]
        cone = cone_nets(name)
        cells = list(dict.fromkeys(routed.driver[net][0] for net in cone
                                   if net in routed.driver and routed.driver[net][0] != "port"
                                   and not is_register(routed.cells[routed.driver[net][0]][0])
                                   and not routed.cells[routed.driver[net][0]][0].startswith("fakeram")))
        found = None
        for cell in cells:
            if not exclusive(cell, cone, name):
                continue
            for group in pin_groups(cell):
                for register in new:
                    for pin in ("QN", "Q"):
                        def check(register=register, pin=pin):
                            miter = Miter(trees)
                            output = leaf(miter, f"state {register} QN")
                            miter.leaves[f"state __{register} QN"] = output if pin == "QN" else -output
                            left = miter.net(patched, patched.inputs_of(name)["D"], {})
                            right = miter.net(routed, old_net, {})
                            differ(miter, left, right)
                            return solve(miter, args.sat, f"{cell} of {name}")[0]
                        if substituted(cell, group, register, "QN", check):
                            found = (cell, group, register, pin)
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                break
        if found is None:
            raise SystemExit(f"{name}/D is neither its old input with one term nor its old logic with pins moved")
        cell, group, register, pin = found
        print(f"patch: {name}/D = old with {cell}/{','.join(group)} on {register}/{pin}")
        for load_pin in group:
            moved.append((cell, load_pin, register, pin, routed.inputs_of(cell)[load_pin]))
        rewired.append((cell, group))

    # A new register's input: its gate in the patched synthesis, each gate input proved equal to a
    # net of the layout or its complement, or to the product of the nets that a moved group read
    pool = [net for _, _, _, _, net in moved]
    for name in sorted(registers(routed)):
        pool.extend(cone_nets(name)[1:])
    candidates = list(dict.fromkeys(net for net in pool if net in routed.driver))
    products = [sorted({routed.inputs_of(cell)[pin] for pin in group}) for cell, group in rewired]

    def product_value(product):
        value = MASK
        for net in product:
            value &= routed_values[net]
        return value

    def encode_product(miter, product):
        factors = [miter.net(routed, factor, {}) for factor in product]
        out = miter.variable()
        miter.clauses.extend([[-out, factor] for factor in factors])
        miter.clauses.append([out] + [-factor for factor in factors])
        return out

    def equals(net, right_side, inverted):
        """Whether a net of the patched synthesis equals a function of the layout's nets, or its
        complement, by the SAT solver."""
        miter = Miter(trees)
        left = miter.net(patched, net, {})
        right = right_side(miter)
        differ(miter, left, -right if inverted else right)
        return solve(miter, args.sat, f"{net} against the layout")[0]

    def held_form(d_net):
        """The new register's input as the value that a moved group read, alone or ANDed with one
        net of the layout (a reset, say), either of them complemented."""
        target = patched_values[d_net]
        for product in products:
            for held_inverted in (False, True):
                held = product_value(product) ^ (MASK if held_inverted else 0)
                options = [(None, False)] + [(net, inverted) for inverted in (False, True) for net in candidates]
                for net, inverted in options:
                    other = MASK if net is None else routed_values[net] ^ (MASK if inverted else 0)
                    if held & other != target:
                        continue
                    miter = Miter(trees)
                    right = encode_product(miter, product)
                    right = -right if held_inverted else right
                    if net is not None:
                        both = miter.variable()
                        second = miter.net(routed, net, {})
                        second = -second if inverted else second
                        miter.clauses.extend([[-both, right], [-both, second], [both, -right, -second]])
                        right = both
                    differ(miter, miter.net(patched, d_net, {}), right)
                    if solve(miter, args.sat, f"the input of {d_net}")[0]:
                        if net is not None:
                            net, inverted = nearest_copy(net, inverted, product)
                        return product, held_inverted, net, inverted
        return None

    # A net such as the reset reaches the block through a tree of buffers and inverters. The new
    # register reads the copy nearest the nets that it holds, so that no far load lands near the
    # tree's root and slows every path through it.
    by_value = {}
    for net, value in routed_values.items():
        if net in routed.driver and routed.driver[net][0] != "port":
            by_value.setdefault(value, []).append(net)

    def place_of(net):
        cell = routed.driver[net][0]
        return positions.get(layout_name.get(cell, cell))

    def nearest_copy(net, inverted, product):
        places = [p for p in (place_of(n) for n in product) if p]
        if not places:
            return net, inverted
        x = sum(p[0] for p in places) / len(places)
        y = sum(p[1] for p in places) / len(places)
        options = []
        for copy_inverted in (False, True):
            value = routed_values[net] ^ (MASK if copy_inverted else 0)
            for copy in by_value.get(value, []):
                place = place_of(copy)
                if place:
                    options.append((abs(place[0] - x) + abs(place[1] - y), copy, copy_inverted))
        for _, copy, copy_inverted in sorted(options):
            if copy == net and not copy_inverted:
                return net, inverted
            miter = Miter(trees)
            first = miter.net(routed, net, {})
            second = miter.net(routed, copy, {})
            differ(miter, first, -second if copy_inverted else second)
            if solve(miter, args.sat, f"{copy} against {net}")[0]:
                print(f"patch: {routed_ref(copy)} stands for {routed_ref(net)}{', complemented' if copy_inverted else ''}")
                return copy, inverted != copy_inverted
        return net, inverted
    register_rows = []
    inputs, outputs, assigns, wires = parts["registers"]
    for name in new:
        d_net = patched.inputs_of(name)["D"]
        gate, gate_pin = patched.driver[d_net]
        master = patched.cells[gate][0]
        if master not in functions or gate_pin not in functions[master]:
            raise SystemExit(f"the input of {name} is driven by {master}, which has no function")
        form = held_form(d_net)
        if form is not None:
            product, held_inverted, other, inverted = form
            for net in product + ([other] if other else []):
                inputs.setdefault(routed_ref(net), port_name(routed_ref(net)))
            expression = ("~" if held_inverted else "") + "(" + " & ".join(inputs[routed_ref(net)] for net in product) + ")"
            if other:
                expression += " & " + ("~" if inverted else "") + inputs[routed_ref(other)]
            print(f"patch: {name}/D = {'~' if held_inverted else ''}({' & '.join(routed_ref(n) for n in product)})"
                  + (f" & {'~' if inverted else ''}{routed_ref(other)}" if other else ""))
        refs = {}
        for pin, net in ([] if form else patched.inputs_of(gate).items()):
            found = None
            for inverted in (False, True):
                for candidate in candidates:
                    if (routed_values[candidate] ^ patched_values[net]) & MASK != (MASK if inverted else 0):
                        continue
                    if equals(net, lambda miter, c=candidate: miter.net(routed, c, {}), inverted):
                        found = (candidate, inverted)
                        break
                if found:
                    break
            for product in products if found is None else []:
                for inverted in (False, True):
                    if equals(net, lambda miter, p=product: encode_product(miter, p), inverted):
                        found = (product, inverted)
                        break
                if found:
                    break
            if found is None:
                raise SystemExit(f"input {pin} of {gate}, ahead of {name}, has no equal net or product in the layout")
            nets, inverted = found
            nets = nets if isinstance(nets, list) else [nets]
            names = []
            for candidate in nets:
                ref = routed_ref(candidate)
                inputs.setdefault(ref, port_name(ref))
                names.append(inputs[ref])
            refs[pin] = ("~" if inverted else "") + "(" + " & ".join(names) + ")"
            print(f"patch: {name}: {gate}/{pin} = {'~' if inverted else ''}({' & '.join(routed_ref(n) for n in nets)})")
        if form is None:
            expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"({refs[m.group(1)]})" if m.group(1) in refs else m.group(1),
                                functions[master][gate_pin])
        target = "n_" + re.sub(r"[^A-Za-z0-9]", "_", name)
        assigns.append(f"  assign {target} = {expression};")
        wires.append(target)
        outputs[f"register:{name}/D"] = target
        register_rows.append(f"register\t{name}\t{patched.cells[name][0]}\tCLK=port:core_clk D=new:{target} QN=new:{name}_QN\n")
        if routed.driver.get("core_clk", ("", ""))[0] != "port" or patched.inputs_of(name)["CLK"] != "core_clk":
            raise SystemExit(f"new register {name} is not on the ungated core_clk")

    for part, (inputs, outputs, assigns, wires) in parts.items():
        if not outputs:
            continue
        folder = os.path.join(args.out, part)
        os.makedirs(folder)
        write_patch(folder, "patch", f"Written by scripts/spare_rewire.py from the routed netlist: the ECO's {part}",
                    inputs, outputs, assigns, wires)
        write_dont_use(folder, functions)
        with open(os.path.join(folder, "cells.tsv"), "w") as out:
            out.write("# Written by scripts/spare_rewire.py patch: the new registers\n")
            out.writelines(register_rows if part == "registers" else [])
    with open(os.path.join(args.out, "moves.tsv"), "w") as out:
        out.write("# cell\tpin\tregister\tregister pin\tnet it leaves (written by scripts/spare_rewire.py patch)\n")
        for row in moved:
            out.write("\t".join(row) + "\n")
    print(f"patch: {sum(len(outputs) for _, outputs, _, _ in parts.values())} register inputs, {len(moved)} loads moved")
    return 0


def group(args):
    positions = read_def_positions(args.placed)
    needed = {}
    for master in re.findall(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\(", open(args.mapped).read(), re.M):
        if master not in ("module", "input", "output", "wire", "assign"):
            needed[master] = needed.get(master, 0) + 1
    clocks = [refs.split("CLK=port:")[1].split()[0] for kind, _, _, refs in read_table(args.cells) if kind == "register"]
    for clock in clocks:
        needed[("SDFHx1_ASAP7_75t_L", clock)] = needed.get(("SDFHx1_ASAP7_75t_L", clock), 0) + 1

    # Places of the nets that the patch joins: base cells, register pins and moved loads
    anchors = []
    for _, _, ref in read_table(args.ports):
        kind, name = ref.split(":", 1)
        cell = name.rsplit("/", 1)[0]
        if kind in ("base", "pin", "register") and cell in positions:
            anchors.append(positions[cell])
    if args.moves:
        anchors.extend(positions[row[0]] for row in read_table(args.moves) if row[0] in positions)
    if not anchors:
        raise SystemExit(f"{args.ports}: the patch touches no placed cell")

    lines = [line for line in open(args.spares) if line.strip() and not line.startswith("#")]
    groups = {}
    for line in lines:
        name, master, group_name, clock = line.split()[:4]
        groups.setdefault(group_name, []).append((name, master, clock))

    def holds(members):
        for key, count in needed.items():
            master, clock = key if isinstance(key, tuple) else (key, None)
            if sum(1 for _, m, c in members if m == master and (clock is None or c == clock)) < count:
                return False
        return True
    options = []
    for group_name, members in groups.items():
        places = [positions[name] for name, _, _ in members if name in positions]
        if not holds(members) or not places:
            continue
        x = sum(p[0] for p in places) / len(places)
        y = sum(p[1] for p in places) / len(places)
        options.append((sum(abs(x - ax) + abs(y - ay) for ax, ay in anchors), group_name))
    if not options:
        raise SystemExit(f"no free spare group holds {needed}")
    cost, chosen = min(options)
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/spare_rewire.py group: the free spares of {chosen}\n")
        out.writelines(line for line in lines if line.split()[2] == chosen)
    print(f"group: {chosen}, {cost:.1f} um to the patch's {len(anchors)} nets in all")
    return 0


def moves(args):
    """A load that takes the register's true output reads the spare flop's QN through a spare
    inverter of the flop's group."""
    plan = read_table(args.plan)
    flops = {row[3]: row[1] for row in plan if row[0] == "flop"}
    taken = {row[1] for row in plan if row[0] in ("flop", "gate")}
    inverters = {}
    with open(args.out, "a") as out:
        for cell, pin, register, register_pin, _ in read_table(args.moves):
            if register not in flops:
                raise SystemExit(f"{register} has no spare flop in {args.plan}")
            source = f"base:{flops[register]}/QN"
            if register_pin == "Q":
                if register not in inverters:
                    group = re.match(r"^(spare_[a-z]+[0-9]+)_", flops[register]).group(1)
                    free = [line.split()[0] for line in open(args.spares) if line.startswith(group + "_invx1_")
                            and line.split()[0] not in taken]
                    if not free:
                        raise SystemExit(f"no free inverter in {group} for the true output of {register}")
                    taken.add(free[0])
                    net = "moves_" + re.sub(r"[^A-Za-z0-9]", "_", register) + "_Q"
                    out.write(f"gate\t{free[0]}\tINVx1_ASAP7_75t_L\t{register}_Q\t0.0\tA={source} Y=new:{net}\n")
                    inverters[register] = f"new:{net}"
                    print(f"moves: {register} true output from {free[0]}")
                source = inverters[register]
            out.write(f"join\tbase:{cell}/{pin}\t{source}\n")
            print(f"moves: {cell}/{pin} onto {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
