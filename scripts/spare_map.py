#!/usr/bin/env python3
"""Metal-only ECO onto spare cells: the new logic of a netlist comparison as a patch module, and
the patch's mapped gates assigned to the nearest free spare cells of their types.

  patch   writes the gates that the comparison copies, with the new registers' inputs, as a
          module of plain assignments whose ports are the base nets that it joins
  assign  takes that module as synthesis mapped it onto the spare types, and gives each gate
          and each new register the nearest free spare of its type
  revise  writes the patch module of a new ID on a layout whose earlier metal revision already
          changed one ID bit, from that revision's proved term
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_compare import (MASK, WIDTH, Miter, Netlist, parse_function, random_leaves,  # noqa: E402
                         read_def_positions, read_lef_directions, read_liberty_functions)
import subprocess  # noqa: E402
import tempfile  # noqa: E402

# A changed register's new input is first sought as its old input ORed with, or ANDed with the
# complement of, a product of at most this many nets of the comparison
TERM_LITERALS = 4

SPARE_GATES = ["NAND2x1", "NOR2x1", "INVx1", "AO22x1", "AOI21x1", "OAI21x1", "XOR2x1", "BUFx2"]
SUFFIX = "_ASAP7_75t_L"


def read_table(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        rows.append(line.rstrip("\n").split("\t"))
    return rows


def refs_of(text):
    return dict(item.split("=", 1) for item in text.split())


def port_name(ref):
    return "p_" + re.sub(r"[^A-Za-z0-9]", "_", ref)


def with_counterexamples(value, counterexamples):
    """The random leaf values with the top bits taken by the counterexamples, one bit each."""
    def combined(key):
        bits = value(key)
        for position, counterexample in enumerate(counterexamples):
            bit = 1 << (WIDTH - 1 - position)
            bits = (bits | bit) if counterexample.get(key, False) else (bits & ~bit)
        return bits
    return combined


def prove_term(proof, kind, term):
    """Whether the patched register input equals the old one with the term, by the SAT solver."""
    patched, new_net, base, old_net, nets, trees, command = proof
    miter = Miter(trees)
    memo_patched = {}
    left = miter.net(patched, new_net, memo_patched)
    old = miter.net(base, old_net, {})
    product = miter.variable()
    factors = [(-1 if negated else 1) * miter.net(patched, nets[ref], memo_patched) for ref, negated in term]
    miter.clauses.extend([[-product, factor] for factor in factors])
    miter.clauses.append([product] + [-factor for factor in factors])
    right = miter.variable()
    if kind == "or":
        miter.clauses.extend([[-old, right], [-product, right], [-right, old, product]])
    else:
        miter.clauses.extend([[-right, old], [-right, -product], [right, -old, product]])
    differ = miter.variable()
    miter.clauses += [[-differ, left, right], [-differ, -left, -right], [differ]]
    scratch = tempfile.mkdtemp(prefix="spare_map_")
    cnf = os.path.join(scratch, "term.cnf")
    with open(cnf, "w") as out:
        out.write(f"p cnf {miter.count} {len(miter.clauses)}\n")
        for clause in miter.clauses:
            out.write(" ".join(map(str, clause)) + " 0\n")
    result = subprocess.run(command.split() + [cnf, os.path.join(scratch, "term.proof")], capture_output=True, text=True)
    if result.returncode not in (10, 20):
        raise SystemExit(f"the SAT solver gave no answer on a term of {new_net}: {result.stdout}{result.stderr}")
    if result.returncode == 20:
        return True, None
    model = {abs(int(word)): int(word) > 0 for line in result.stdout.splitlines() if line.startswith("v ")
             for word in line.split()[1:] if word != "0"}
    return False, {key: model.get(variable, False) for key, variable in miter.leaves.items()}


def find_term(sample, proof):
    """A product of literals with new == old | term (kind "or") or new == old & ~term ("and"),
    equal on every random value and then proved. Literals are (reference, value, cost); the
    cheapest products come first. A refuted product's counterexample joins the values, and the
    search starts again."""
    for _ in range(16):
        new, old, literals = sample()
        kind, found = search_term(new, old, literals)
        if kind is None:
            return None, None
        proved, counterexample = prove_term(proof, kind, found)
        if proved:
            return kind, found
        print(f"patch: a term of {len(found)} literals matched the values and was refuted, its counterexample is added")
        sample.counterexamples.append(counterexample)
    return None, None


def search_term(new, old, literals):
    for kind, target, limit in (("or", new & ~old & MASK, new), ("and", old & ~new & MASK, ~old & MASK | new)):
        if kind == "or" and old & ~new & MASK:
            continue
        if kind == "and" and new & ~old & MASK:
            continue
        if not target:
            return kind, []
        options = []
        for ref, value, cost in literals:
            for negated, bits in ((False, value), (True, ~value & MASK)):
                if target & ~bits == 0:
                    options.append((cost + (1 if negated else 0), ref, negated, bits))
        # The product must stay inside new for an OR, and outside old's kept part for an AND. It is
        # built greedily from the literals up to a cost, the lowest cost first.
        outside = ~new & MASK if kind == "or" else (old & new) & MASK
        for limit in sorted({option[0] for option in options}):
            allowed = [option for option in options if option[0] <= limit]
            term = []
            product = MASK
            while product & outside and len(term) < TERM_LITERALS:
                best = min(allowed, key=lambda o: (bin(product & o[3] & outside).count("1"), o[0]))
                if product & best[3] & outside == product & outside:
                    break
                term.append(best)
                product &= best[3]
            if not product & outside:
                return kind, [(ref, negated) for _, ref, negated, _ in term]
    return None, None


def write_patch(out_dir, step, header, inputs, outputs, assigns, wires):
    """The patch module with the base nets as inputs and the register inputs as outputs, its
    port table, and the list of every library cell but the spare gate types."""
    ports = []
    with open(os.path.join(out_dir, "ports.tsv"), "w") as table:
        table.write(f"# port\tdirection\treference (written by scripts/spare_map.py {step})\n")
        for ref, name in sorted(inputs.items()):
            table.write(f"{name}\tinput\t{ref}\n")
            ports.append(f"  input  {name}")
        for index, (ref, source) in enumerate(sorted(outputs.items())):
            table.write(f"q_{index}\toutput\t{ref}\n")
            ports.append(f"  output q_{index}")
            assigns.append(f"  assign q_{index} = {source};")
    with open(os.path.join(out_dir, "patch.v"), "w") as out:
        out.write(f"// {header}\n")
        out.write("module spare_patch (\n" + ",\n".join(ports) + "\n);\n\n")
        for wire in wires:
            out.write(f"  wire {wire};\n")
        out.write("\n" + "\n".join(assigns) + "\n\nendmodule\n")


def write_dont_use(out_dir, functions):
    allowed = {gate + SUFFIX for gate in SPARE_GATES}
    barred = sorted(cell for cell in functions if cell not in allowed and cell != "ASSIGN")
    with open(os.path.join(out_dir, "dont_use.txt"), "w") as out:
        out.write("\n".join(barred) + "\n")


def patch(args):
    functions = read_liberty_functions(args.lib)
    rows = read_table(args.cells)
    registers = [row for row in rows if row[0] == "register"]
    cells = [row for row in rows if row[0] == "cell"]
    joins = [row for row in rows if row[0] == "join"]

    # Values of both synthesized netlists on the same random leaves
    directions = read_lef_directions(args.lef)
    base = Netlist(args.base_synth, dict(directions))
    patched = Netlist(args.patched_synth, dict(directions))
    value = random_leaves(1)
    base_values = base.simulate(functions, value)
    patched_values = patched.simulate(functions, value)
    values = {"count": 0, "base": base_values, "patched": patched_values}

    # Every net that the copy reads or makes is a literal: a base net costs nothing, a new one
    # the gates of its cone in the copy
    copy_of = {row[1]: row for row in cells}
    made_by = {}
    for row in cells:
        for pin, ref in refs_of(row[3]).items():
            if ref.startswith("new:") and pin not in patched.inputs_of(row[1]):
                made_by[ref] = row[1]

    def cone_size(ref, seen=None):
        seen = set() if seen is None else seen
        cell = made_by.get(ref)
        if cell is None or cell in seen:
            return 0
        seen.add(cell)
        return 1 + sum(cone_size(r, seen) for p, r in refs_of(copy_of[cell][3]).items()
                       if p in patched.inputs_of(cell))
    literals = {}
    for row in cells:
        for pin, net in patched.cells[row[1]][1].items():
            ref = refs_of(row[3])[pin]
            if ref.startswith("const:"):
                continue
            literals.setdefault(ref, (ref, patched_values[net], cone_size(ref)))
    for row in registers:
        for pin, net in patched.cells[row[1]][1].items():
            if pin == "QN":
                literals.setdefault(f"new:{net}", (f"new:{net}", patched_values[net], 0))
    literals = list(literals.values())
    literal_nets = {}
    for row in cells + registers:
        for pin, net in patched.cells[row[1]][1].items():
            ref = refs_of(row[3])[pin]
            literal_nets.setdefault(ref if not (row[0] == "register" and pin == "QN") else f"new:{net}", net)
    trees = {cell: {pin: parse_function(text.replace("~", "!").replace("&", "*").replace("|", "+"))
                    for pin, text in pins.items()} for cell, pins in functions.items()}

    # Changed registers whose new input is the old one with a product term ORed in, or ANDed out:
    # the old input stays and only the term is made
    terms = {}
    counterexamples = []
    for _, name, pin, ref in joins:
        proof = (patched, patched.inputs_of(name)[pin], base, base.inputs_of(name)[pin], literal_nets, trees, args.sat)

        def sample(name=name, pin=pin):
            if len(sample.counterexamples) != values["count"]:
                leaves = with_counterexamples(value, sample.counterexamples)
                values["base"] = base.simulate(functions, leaves)
                values["patched"] = patched.simulate(functions, leaves)
                values["count"] = len(sample.counterexamples)
            return (values["patched"][patched.inputs_of(name)[pin]], values["base"][base.inputs_of(name)[pin]],
                    [(ref, values["patched"][literal_nets[ref]], cost) for ref, _, cost in literals])
        sample.counterexamples = counterexamples
        kind, term = find_term(sample, proof)
        if kind is None:
            print(f"patch: {name}/{pin} is not its old input with one product term, so its cone is copied")
            continue
        terms[(name, pin)] = (kind, term)
        text = " & ".join(("~" if negated else "") + ref for ref, negated in term)
        print(f"patch: {name}/{pin} = old {'|' if kind == 'or' else '& ~'} ({text})")
    if any(row[2].startswith("ICG") for row in registers):
        raise SystemExit("a new clock gate has no spare: the change needs new base layers")

    # Nets: the base ones come in as ports, the new registers' outputs too, since their spare
    # flops are already in the layout
    inputs = {}
    outputs = {}
    wires = set()
    assigns = []

    def net(ref):
        kind, name = ref.split(":", 1)
        if kind == "new":
            return "n_" + re.sub(r"[^A-Za-z0-9]", "_", name)
        if kind == "const":
            return "1'b" + name
        if ref in register_inputs:
            return register_inputs[ref]
        inputs[ref] = port_name(ref)
        return inputs[ref]

    register_outputs = set()
    register_inputs = {}
    for _, name, master, text in registers:
        for pin, ref in refs_of(text).items():
            if pin == "QN":
                register_inputs[ref] = net(ref)
                inputs[f"register:{name}/QN"] = net(ref)
                register_outputs.add(net(ref))
            elif pin == "D":
                outputs[f"register:{name}/D"] = net(ref)
            elif pin != "CLK":
                raise SystemExit(f"new register {name} has a pin {pin} that a spare flop can't take")
    for _, name, master, text in cells:
        pins = refs_of(text)
        for pin, ref in pins.items():
            if pin in functions.get(master, {}):
                expression = functions[master][pin]
                expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                                    lambda m: net(pins[m.group(1)]) if m.group(1) in pins else m.group(1), expression)
                target = net(ref)
                wires.add(target)
                assigns.append(f"  assign {target} = {expression};")
    for _, name, pin, ref in joins:
        if (name, pin) not in terms:
            outputs[f"register:{name}/{pin}"] = net(ref)
            continue
        kind, term = terms[(name, pin)]
        old = net(f"pin:{name}/{pin}")
        product = " & ".join(("~" if negated else "") + net(literal) for literal, negated in term) or "1'b1"
        target = "t_" + re.sub(r"[^A-Za-z0-9]", "_", name)
        wires.add(target)
        assigns.append(f"  assign {target} = {old} {'|' if kind == 'or' else '& ~'}({product});")
        outputs[f"register:{name}/{pin}"] = target

    # Only the gates whose outputs the outputs reach are kept
    needed = set()
    stack = [source for source in outputs.values()]
    drivers = {}
    for line in assigns:
        target, expression = re.match(r"\s*assign (\S+) = (.*);", line).groups()
        drivers[target] = (line, re.findall(r"\b[npt]_[A-Za-z0-9_]+\b", expression))
    while stack:
        current = stack.pop()
        if current in needed or current not in drivers:
            continue
        needed.add(current)
        stack.extend(drivers[current][1])
    assigns = [line for line in assigns if re.match(r"\s*assign (\S+) =", line).group(1) in needed]
    wires &= needed
    used_inputs = {name for target in needed for name in drivers[target][1]} | set(outputs.values())
    inputs = {ref: name for ref, name in inputs.items() if name in used_inputs}

    # Outputs that only pass a base net on need no gate: the register input moves onto it
    wires = [wire for wire in sorted(wires - register_outputs) if wire not in inputs.values()]
    write_patch(args.out, "patch", "Written by scripts/spare_map.py from the netlist comparison: the new logic of the ECO",
                inputs, outputs, assigns, wires)

    # Every cell of the libraries but the spare gate types is barred from the mapping
    write_dont_use(args.out, functions)
    print(f"patch: {len(cells)} gates and {len(registers)} registers of the comparison, {len(inputs)} inputs, "
          f"{len(outputs)} outputs")
    return 0


def parse_mapped(path, directions):
    """Cells of the mapped patch with their pins, and the port assignments."""
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)", body)}
        if master not in directions:
            raise SystemExit(f"{path}: {master} is not a library cell")
        cells.append((name.lstrip("\\").strip(), master, pins))
    assigns = {}
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        assigns[target.lstrip("\\")] = source.lstrip("\\")
    return cells, assigns


def assign(args):
    directions = read_lef_directions(args.lef)
    positions = read_def_positions(args.placed)
    cells, assigns = parse_mapped(args.mapped, directions)
    ports = {row[0]: (row[1], row[2]) for row in read_table(args.ports)}
    rows = read_table(args.cells)
    registers = [row for row in rows if row[0] == "register"]

    for name, master, pins in cells:
        if master.replace(SUFFIX, "") not in SPARE_GATES:
            raise SystemExit(f"mapped gate {name} is a {master}, which no spare group holds")

    # A base net and the nets that buffers copy it to carry the same value, so a gate reads the
    # copy whose driver is nearest. A far load on the root of a tree such as the reset's would
    # slow every path through that tree.
    routed = Netlist(args.routed, dict(directions))
    loads = {}
    for cell, (master, pins) in routed.cells.items():
        for pin, net in routed.inputs_of(cell).items():
            loads.setdefault(net, []).append((cell, master))

    def copies(ref):
        kind, name = ref.split(":", 1)
        if kind != "base":
            return [ref]
        cell, pin = name.rsplit("/", 1)
        found = [ref]
        stack = [routed.cells[cell][1][pin]] if cell in routed.cells else []
        while stack:
            for load, master in loads.get(stack.pop(), []):
                if re.match(r"^(BUF|HB)", master) and "Y" in routed.cells[load][1]:
                    found.append(f"base:{load}/Y")
                    stack.append(routed.cells[load][1]["Y"])
        return found

    def nearest_copy(ref, place):
        options = [r for r in copies(ref) if ref_place(r)]
        if not options:
            return ref
        return min(options, key=lambda r: math.hypot(ref_place(r)[0] - place[0], ref_place(r)[1] - place[1]))

    # Free spares by type, with their places in the base layout
    spares = {}
    for row in open(args.spares):
        if row.startswith("#") or not row.strip():
            continue
        name, master, group, clock = row.split()[:4]
        if name not in positions:
            raise SystemExit(f"spare {name} is not in {args.placed}")
        spares.setdefault(master, []).append([name, positions[name], clock, group])

    def take(master, place, clock=None):
        options = [s for s in spares.get(master, []) if clock is None or s[2] == clock]
        if not options:
            raise SystemExit(f"no free spare {master}{' on ' + clock if clock else ''} is left")
        best = min(options, key=lambda s: math.hypot(s[1][0] - place[0], s[1][1] - place[1]))
        spares[master].remove(best)
        return best

    # A net of the patch is a port (a base net or a register input), a wire between mapped
    # gates, or a constant
    def reference(net):
        net = assigns.get(net, net)
        if net in ports and ports[net][0] == "input":
            return ports[net][1]
        if re.match(r"^1'b[01]$", net):
            raise SystemExit("the mapped patch needs a constant, which the spare groups give only beside each gate")
        return f"new:{net}"

    def ref_place(ref):
        kind, name = ref.split(":", 1)
        if kind in ("base", "register", "pin"):
            cell = name.rsplit("/", 1)[0]
            return positions.get(cell)
        return None

    # Flops first, beside the registers that the patch reads and feeds
    anchor = [p for p in (ref_place(ref) for _, ref in ports.values()) if p]
    if not anchor:
        raise SystemExit("the patch touches no placed base cell")
    centre = (sum(x for x, _ in anchor) / len(anchor), sum(y for _, y in anchor) / len(anchor))
    plan = []
    placed = {}
    for _, name, master, text in registers:
        clock_ref = refs_of(text).get("CLK", "")
        if not clock_ref.startswith("port:"):
            raise SystemExit(f"new register {name} is on a gated clock ({clock_ref}), and no spare flop is")
        spare = take("SDFHx1" + SUFFIX, centre, clock_ref.split(":", 1)[1])
        distance = math.hypot(spare[1][0] - centre[0], spare[1][1] - centre[1])
        plan.append(("flop", spare[0], "SDFHx1" + SUFFIX, name, distance))
        placed[f"register:{name}"] = spare[1]

    # Gates in the order of how many of their pins have a place already, each at the nearest free
    # spare of its type to those places
    pending = list(cells)
    gate_spare = {}
    net_places = {}
    while pending:
        def known(cell):
            places = []
            for pin, net in cell[2].items():
                ref = reference(net)
                if len(copies(ref)) > 1:
                    continue
                place = ref_place(ref) or placed.get(ref.rsplit("/", 1)[0]) or net_places.get(net)
                if place:
                    places.append(place)
                for other_ref in (ports.get(net, (None, ""))[1],):
                    if other_ref.startswith("register:") and other_ref.rsplit("/", 1)[0] in placed:
                        places.append(placed[other_ref.rsplit("/", 1)[0]])
            return places
        pending.sort(key=lambda cell: -len(known(cell)))
        name, master, pins = pending.pop(0)
        places = known((name, master, pins)) or [centre]
        target = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        spare = take(master, target)
        gate_spare[name] = spare
        for pin, net in pins.items():
            net_places.setdefault(net, spare[1])
        distance = max(math.hypot(spare[1][0] - x, spare[1][1] - y) for x, y in places)
        plan.append(("gate", spare[0], master, name, distance))

    with open(args.out, "w") as out:
        out.write("# Written by scripts/spare_map.py assign: spare cells of the ECO and the nets of their pins\n")
        for kind, spare, master, source, distance in plan:
            if kind == "flop":
                register = [r for r in registers if r[1] == source][0]
                out.write(f"flop\t{spare}\t{master}\t{source}\t{distance:.1f}\n")
                continue
            cell = [c for c in cells if c[0] == source][0]
            refs = []
            for pin, net in sorted(cell[2].items()):
                ref = reference(net)
                if ref.startswith("register:") and ref.endswith("/QN"):
                    # a new register's value comes from its spare flop's QN, ahead of any hold cell
                    flop = [p for p in plan if p[0] == "flop" and p[3] == ref[len("register:"):-len("/QN")]][0]
                    ref = f"base:{flop[1]}/QN"
                elif pin not in ("Y",):
                    ref = nearest_copy(ref, gate_spare[source][1])
                refs.append(f"{pin}={ref}")
            out.write(f"gate\t{spare}\t{master}\t{source}\t{distance:.1f}\t{' '.join(refs)}\n")

        # Register inputs: onto a mapped net, or onto a base net that the patch passes through
        for port, (direction, ref) in sorted(ports.items()):
            if direction != "output":
                continue
            source = reference(assigns[port]) if port in assigns else f"new:{port}"
            if ref.startswith("register:") and ref.endswith("/D"):
                name = ref[len("register:"):-len("/D")]
                flops = [p for p in plan if p[0] == "flop" and p[3] == name]
                pin_owner = f"base:{flops[0][1]}" if flops else f"base:{name}"
                out.write(f"join\t{pin_owner}/D\t{source}\n")
            else:
                raise SystemExit(f"patch output {port} drives {ref}, which is not a register input")
    used = [p for p in plan]
    print(f"assign: {len([p for p in used if p[0] == 'gate'])} gates and {len([p for p in used if p[0] == 'flop'])} "
          f"flops on spares, farthest {max(p[4] for p in used):.1f} um")
    for kind, spare, master, source, distance in plan:
        print(f"  {kind} {source} -> {spare} ({master}, {distance:.1f} um)")
    return 0


def read_id(path):
    match = re.search(r"ADDRESS_ID:\s*read_value\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", open(path).read())
    if not match:
        raise SystemExit(f"{path}: no ID constant in the read mux")
    return int(match.group(1).replace("_", ""), 16)


def revise(args):
    """The earlier revision changed one ID bit and nothing else on that read data register, so its
    proved term (old | product) is the read of the ID word. Every other ID bit that changes now
    takes the same product, ORed in for a bit that rises and ANDed out for one that falls. The
    earlier revision's own bit, where it falls back, is either taken back by tying one input of
    the spare gate that makes its product to the group's low tie (--take-back), or ANDed out
    like any other bit."""
    before, after = read_id(args.rtl_before), read_id(args.rtl_after)
    changed = [bit for bit in range(32) if (before ^ after) >> bit & 1]
    if not changed:
        raise SystemExit("the ID does not change")
    register = args.register

    # The earlier revision's terms, as its patch step printed them
    terms = {}
    for line in open(args.earlier_patch):
        match = re.match(r"patch: (\S+)/D = old ([|&]) ~?\((.*)\)$", line.strip())
        if match:
            name, kind, product = match.groups()
            literals = [literal.strip() for literal in product.split("&")]
            terms[name] = (kind, literals)
    id_terms = [(bit, terms[register.format(bit=bit)]) for bit in range(32)
                if register.format(bit=bit) in terms and terms[register.format(bit=bit)][0] == "|"]
    own = [(bit, term) for bit, term in id_terms if all(literal.startswith("base:") for literal in term[1])]
    if len(own) != 1:
        raise SystemExit(f"{args.earlier_patch}: expected one ID term on the read data register, found {len(own)}")
    own_bit, (_, literals) = own[0]
    if not (before >> own_bit & 1):
        raise SystemExit(f"ID bit {own_bit} of the earlier revision is not set in {args.rtl_before}")
    print(f"revise: ID {before:#010x} -> {after:#010x}, bits {', '.join(map(str, changed))} change")
    print(f"revise: ID read term from the earlier revision's bit {own_bit}: {' & '.join(literals)}")

    # The earlier revision's gate whose product feeds that bit: the one that reads the register's
    # old input beside the term's literals
    plan = read_table(args.earlier_plan)
    old_pin = f"pin:{register.format(bit=own_bit)}/D"
    gates = [row for row in plan if row[0] == "gate" and old_pin in refs_of(row[5]).values()]
    if len(gates) != 1:
        raise SystemExit(f"{args.earlier_plan}: expected one gate that reads {old_pin}, found {len(gates)}")
    gate = gates[0]
    gate_refs = refs_of(gate[5])
    term_pins = sorted(pin for pin, ref in gate_refs.items() if ref in literals)
    if len(term_pins) != len(literals):
        raise SystemExit(f"{gate[1]} does not read every literal of the ID term")

    # Ports of the patch: the term's literals and the old inputs of the bits that take it
    inputs = {literal: port_name(literal) for literal in literals}
    assigns = []
    outputs = {}
    retie = []
    for bit in changed:
        name = register.format(bit=bit)
        rises = bool(after >> bit & 1)
        if bit == own_bit and not rises and args.take_back:
            # product pin on the group's low tie: the gate then passes the old input through
            pin = term_pins[-1]
            retie.append((gate[1], pin))
            print(f"revise: bit {bit} falls back, {gate[1]}/{pin} goes to its group's low tie")
            continue
        old = f"pin:{name}/D"
        inputs[old] = port_name(old)
        product = " & ".join(inputs[literal] for literal in literals)
        target = "t_" + re.sub(r"[^A-Za-z0-9]", "_", name)
        assigns.append(f"  assign {target} = {inputs[old]} {'|' if rises else '& ~'}({product});")
        outputs[f"register:{name}/D"] = target
        print(f"revise: {name}/D = old {'|' if rises else '& ~'} ({' & '.join(literals)})")

    write_patch(args.out, "revise", "Written by scripts/spare_map.py revise: the new ID's terms on the read data register",
                inputs, outputs, assigns, sorted(outputs.values()))
    with open(os.path.join(args.out, "retie.tsv"), "w") as out:
        out.write("# Written by scripts/spare_map.py revise: spare pins that go back to their group's low tie\n")
        for spare, pin in retie:
            out.write(f"retie\t{spare}\t{pin}\n")

    # Spares that the earlier revision took are not free
    used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    listed = set()
    with open(os.path.join(args.out, "free_spares.txt"), "w") as out:
        for line in open(args.spares):
            if line.startswith("#") or not line.strip():
                out.write(line)
                continue
            listed.add(line.split()[0])
            if line.split()[0] not in used:
                out.write(line)
    if used - listed:
        raise SystemExit(f"spares in use but not in {args.spares}: {' '.join(sorted(used - listed))}")
    with open(os.path.join(args.out, "cells.tsv"), "w") as out:
        out.write("# Written by scripts/spare_map.py revise: no new register\n")

    write_dont_use(args.out, read_liberty_functions(args.lib))
    print(f"revise: {len(outputs)} register inputs patched, {len(retie)} spare pins tied back, "
          f"{len(used)} spares of the earlier revision taken out of the free list")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["patch", "assign", "revise"])
    parser.add_argument("--cells", help="cells.tsv of the netlist comparison (patch, assign)")
    parser.add_argument("--lib", nargs="+", help="Liberty files of the cells' functions (patch)")
    parser.add_argument("--base-synth", help="synthesized netlist of the base (patch)")
    parser.add_argument("--patched-synth", help="synthesized netlist of the patched sources (patch)")
    parser.add_argument("--sat", help="command of a SAT solver that takes a CNF file and a proof file (patch)")
    parser.add_argument("--lef", nargs="+", help="LEF files (assign)")
    parser.add_argument("--mapped", help="the patch module mapped onto the spare types (assign)")
    parser.add_argument("--ports", help="ports.tsv of the patch step (assign)")
    parser.add_argument("--spares", help="spare list of the base (assign)")
    parser.add_argument("--placed", help="final DEF of the base (assign)")
    parser.add_argument("--routed", help="routed netlist of the base (assign)")
    parser.add_argument("--rtl-before", help="register block of the earlier revision (revise)")
    parser.add_argument("--rtl-after", help="register block of this revision (revise)")
    parser.add_argument("--register", default="u_regs.read_data[{bit}]$_DFF_P_", help="read data register bits (revise)")
    parser.add_argument("--take-back", action="store_true",
                        help="tie the earlier revision's term back where its bit falls back (revise)")
    parser.add_argument("--earlier-patch", help="patch.txt of the earlier revision (revise)")
    parser.add_argument("--earlier-plan", help="plan.tsv of the earlier revision (revise)")
    parser.add_argument("--used", help="spares that the earlier revision took (revise)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step != "revise" and not args.cells:
        parser.error("--cells is needed")
    return {"patch": patch, "assign": assign, "revise": revise}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
