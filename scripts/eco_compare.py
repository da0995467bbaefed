#!/usr/bin/env python3
"""Register-by-register comparison of two synthesized netlists for a functional ECO.

Both netlists are simulated on the same random values at their registers, ports and macro
outputs. A register or clock gate whose inputs see other values in the patched netlist has
changed. Its cone in the patched netlist is copied, down to the nets whose values a net of the
base netlist also has, which the copy joins instead. The equivalence checks of the sign-off prove
the result afterwards, so a join that the random values alone suggest is never taken on trust.
"""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)")
WIDTH = 4096
MASK = (1 << WIDTH) - 1
MASK_GROUP = (1 << (WIDTH // 8)) - 1
MASK_EVEN = MASK_GROUP | (MASK_GROUP << (WIDTH // 8))
MASK_RARE = sum(MASK_GROUP << (position * WIDTH // 8) for position in (2, 4, 6))
MASK_COMMON = sum(MASK_GROUP << (position * WIDTH // 8) for position in (3, 5, 7))

# A join needs this many ones and zeros among the random values, so that a rare function such
# as a wide AND is not taken for another one that is just as rare
MIN_SPREAD = 16


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_liberty_functions(paths):
    """Output functions of the cells, as Python expressions over the input pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    functions["ASSIGN"] = {"Y": "A"}
    for cell in functions:
        if cell.startswith("TIEHI"):
            functions[cell]["H"] = "1"
        if cell.startswith("TIELO"):
            functions[cell]["L"] = "0"
    return functions


def read_def_positions(path):
    """Placed cells of a DEF, by name without escapes, in microns."""
    positions = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return positions


def parse_function(text):
    """Liberty function as a tree of ('var', pin), ('const', v), ('not', x), ('and', ...), ('or', ...)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^]", text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise SystemExit(f"cannot read Liberty function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def product():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"cannot read Liberty function {text!r}")
    return tree


class Miter:
    """CNF of two nets' cones over the same leaves, satisfiable where they differ."""

    def __init__(self, trees):
        self.trees = trees
        self.clauses = []
        self.count = 0
        self.leaves = {}

    def variable(self):
        self.count += 1
        return self.count

    def encode(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            out = self.variable()
            self.clauses.append([out if tree[1] else -out])
            return out
        if kind == "not":
            return -self.encode(tree[1], pins)
        inputs = [self.encode(branch, pins) for branch in tree[1:]]
        out = self.variable()
        if kind == "and":
            self.clauses.extend([[-out, i] for i in inputs])
            self.clauses.append([out] + [-i for i in inputs])
        else:
            self.clauses.extend([[out, -i] for i in inputs])
            self.clauses.append([-out] + inputs)
        return out

    def net(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        if re.match(r"^1'b[01]$", net):
            out = self.variable()
            self.clauses.append([out if net.endswith("1") else -out])
            memo[net] = out
            return out
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        cell, pin = driver
        if cell == "port":
            key = f"port {pin}"
        elif is_register(netlist.cells[cell][0]) or is_macro(netlist.cells[cell][0]):
            key = f"state {cell} {pin}"
        else:
            key = None
        if key is not None:
            if key not in self.leaves:
                self.leaves[key] = self.variable()
            memo[net] = self.leaves[key]
            return memo[net]
        master = netlist.cells[cell][0]
        inputs = {p: self.net(netlist, n, memo) for p, n in netlist.inputs_of(cell).items()}
        memo[net] = self.encode(self.trees[master][pin], inputs)
        return memo[net]


def prove_equal(patched, patched_net, base, base_net, trees, sat_command, scratch):
    """Runs the SAT solver on the miter of the two nets: True if they are equal."""
    miter = Miter(trees)
    left = miter.net(patched, patched_net, {})
    right = miter.net(base, base_net, {})
    differ = miter.variable()
    miter.clauses += [[-differ, left, right], [-differ, -left, -right], [differ]]
    cnf = os.path.join(scratch, "miter.cnf")
    with open(cnf, "w") as out:
        out.write(f"p cnf {miter.count} {len(miter.clauses)}\n")
        for clause in miter.clauses:
            out.write(" ".join(map(str, clause)) + " 0\n")
    result = subprocess.run(sat_command.split() + [cnf, os.path.join(scratch, "miter.proof")],
                            capture_output=True, text=True)
    if result.returncode == 20:
        return True
    if result.returncode == 10:
        return False
    raise SystemExit(f"the SAT solver gave no answer on {patched_net} against {base_net}: {result.stdout}{result.stderr}")


def is_register(master):
    return re.match(r"^(DFF|SDF|ICG)", master) is not None


def is_macro(master):
    return master.startswith("fakeram")


def strip_escape(name):
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.driver = {}
        self.ports = set()
        self.outputs = set()
        self.directions = directions
        text = open(path).read()
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.M):
            kind, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                if kind == "input":
                    self.ports.add(bit)
                    self.driver[bit] = ("port", bit)
                else:
                    self.outputs.add(bit)
        # An assignment of one net to another is read as a buffer
        directions.setdefault("ASSIGN", {"A": "INPUT", "Y": "OUTPUT"})
        for number, match in enumerate(re.finditer(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", text, re.M)):
            target, source = strip_escape(match.group(1)), strip_escape(match.group(2))
            self.cells[f"assign {number}"] = ("ASSIGN", {"A": source, "Y": target})
            self.driver[target] = (f"assign {number}", "Y")
        if len(re.findall(r"^\s*assign\s", text, re.M)) != sum(1 for name in self.cells if name.startswith("assign ")):
            raise SystemExit(f"{path}: an assign statement that is not a plain net is not handled")
        lines = text.split("\n")
        index = 0
        while index < len(lines):
            match = CELL_LINE.match(lines[index])
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                index += 1
                continue
            master, name = match.group(1), strip_escape(match.group(2))
            body = [lines[index][match.end():]]
            while not body[-1].rstrip().endswith(");"):
                index += 1
                body.append(lines[index])
            index += 1
            if master not in directions:
                raise SystemExit(f"{path}: no LEF view of {master}")
            pins = {}
            for pin, net in PIN.findall(" ".join(body)):
                if net == "":
                    continue
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for position, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{position}]"] = strip_escape(bit)
                    continue
                pins[pin] = strip_escape(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)

    def is_input(self, master, pin):
        return self.directions[master][pin] != "OUTPUT"

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.is_input(master, pin)}

    def simulate(self, functions, leaf_value):
        """Random values of every net, from the values of registers, ports and macro outputs."""
        values = {"1'b0": 0, "1'b1": MASK}
        order = []
        state = {}
        for net in self.driver:
            if state.get(net):
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if state.get(current) == 2:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or driver[0] == "port":
                    state[current] = 2
                    stack.pop()
                    continue
                master = self.cells[driver[0]][0]
                if is_register(master) or is_macro(master):
                    state[current] = 2
                    stack.pop()
                    continue
                pending = [n for n in self.inputs_of(driver[0]).values() if state.get(n) != 2 and n not in values]
                if pending and state.get(current) != 1:
                    state[current] = 1
                    stack.extend(pending)
                    continue
                if pending:
                    raise SystemExit(f"combinational loop at {current}")
                state[current] = 2
                order.append(current)
                stack.pop()
        for net, (cell, pin) in self.driver.items():
            if cell == "port":
                values[net] = leaf_value(f"port {pin}")
            elif is_register(self.cells[cell][0]) or is_macro(self.cells[cell][0]):
                values[net] = leaf_value(f"state {cell} {pin}")
        for net in order:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            function = functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"no function for {master} pin {pin}")
            names = self.inputs_of(cell)
            scope = {p: values.get(n, leaf_value(f"undriven {n}")) for p, n in names.items()}
            values[net] = eval(function, {"__builtins__": {}}, scope) & MASK
        return values

    def reaches(self, nets, targets):
        """Whether the combinational logic behind the nets reads any of the target nets."""
        if not hasattr(self, "_reach"):
            self._reach = {}
        memo = self._reach
        key = frozenset(targets)
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if (key, current) in memo:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if current in targets:
                    memo[(key, current)] = True
                    stack.pop()
                    continue
                if driver is None or driver[0] == "port" or is_register(self.cells[driver[0]][0]) \
                        or is_macro(self.cells[driver[0]][0]):
                    memo[(key, current)] = False
                    stack.pop()
                    continue
                inputs = list(self.inputs_of(driver[0]).values())
                pending = [n for n in inputs if (key, n) not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[(key, current)] = any(memo[(key, n)] for n in inputs)
                stack.pop()
            if memo[(key, net)]:
                return True
        return False

    def cone(self, nets, stop):
        """Combinational cells behind the nets, up to registers, ports, macros and stop nets."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in stop:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            master = self.cells[driver[0]][0]
            if is_register(master) or is_macro(master):
                continue
            cells.add(driver[0])
            stack.extend(self.inputs_of(driver[0]).values())
        return cells


def register_inputs(netlist, name):
    """Every input of a register or clock gate, its clock included."""
    return netlist.inputs_of(name)


def random_leaves(seed):
    """Random values of the netlists' leaves by key. They come in eight groups, from even odds to
    1 in 64 and 63 in 64, so that decodes of mostly zeros or ones are reached too."""
    generator = random.Random(seed)
    leaves = {}
    group = WIDTH // 8

    def biased(ones_in_64):
        value = 0
        for position, odds in enumerate(ones_in_64):
            word = MASK_GROUP
            for _ in range(odds):
                word &= generator.getrandbits(group)
            value |= word << (position * group)
        return value

    def leaf_value(key):
        if key not in leaves:
            rare = biased([0, 0, 2, 0, 4, 0, 6, 0])
            common = biased([0, 0, 0, 2, 0, 4, 0, 6])
            even = biased([1, 1, 0, 0, 0, 0, 0, 0])
            leaves[key] = (rare & MASK_RARE) | (~common & MASK_COMMON) | (even & MASK_EVEN)
        return leaves[key]
    return leaf_value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--routed", required=True, help="routed netlist of the base, whose nets the copy may join")
    parser.add_argument("--placed", required=True, help="routed DEF of the base, for the places of its cells")
    parser.add_argument("--radius", type=float, default=30.0,
                        help="farthest driver in um that a copied gate may join, registers and ports aside")
    parser.add_argument("--sat", required=True, help="command of a SAT solver that takes a CNF file and a proof file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.lib)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)

    leaf_value = random_leaves(1)
    base_values = base.simulate(functions, leaf_value)
    patched_values = patched.simulate(functions, leaf_value)

    # Registers and clock gates by name
    base_registers = {n for n, (m, _) in base.cells.items() if is_register(m)}
    patched_registers = {n for n, (m, _) in patched.cells.items() if is_register(m)}
    added = sorted(patched_registers - base_registers)
    removed = sorted(base_registers - patched_registers)
    # A register has changed when its inputs see other values, or when they depend on a register
    # that the base lacks, whose effect the random values may not have reached
    new_outputs = {net for name in added for pin, net in patched.cells[name][1].items()
                   if not patched.is_input(patched.cells[name][0], pin)}
    changed = []
    for name in sorted(patched_registers & base_registers):
        base_inputs = register_inputs(base, name)
        patched_inputs = register_inputs(patched, name)
        if sorted(base_inputs) != sorted(patched_inputs):
            changed.append(name)
        elif any(base_values.get(base_inputs[p]) != patched_values.get(patched_inputs[p]) for p in base_inputs):
            changed.append(name)
        elif patched.reaches(patched_inputs.values(), new_outputs):
            changed.append(name)

    # Output ports and macro inputs must keep their values
    changed_outputs = [p for p in sorted(patched.outputs) if base_values.get(p) != patched_values.get(p)]
    for name, (master, pins) in patched.cells.items():
        if is_macro(master):
            for pin, net in pins.items():
                if patched.is_input(master, pin) and base_values.get(base.cells[name][1].get(pin)) != patched_values.get(net):
                    changed_outputs.append(f"{name}/{pin}")

    # Base nets to join come from the routed netlist, simulated on the same values. The layout's
    # repair may have moved the loads of a synthesized gate or put inverters on a branch, so a net
    # of the routed database is trusted only as it stands there. Where several carry the same
    # values, the copy takes one that the old cones read, else the one whose driver is nearest to
    # where the value is used. A gate's output farther than the radius is not joined: the gate is
    # copied instead, so that no long wire loads a base path elsewhere on the die.
    routed = Netlist(args.routed, directions)
    routed_values = routed.simulate(functions, leaf_value)
    positions = read_def_positions(args.placed)

    # Nets that the old cones read in the layout: the copy joins these first, since they are the
    # branches that reached the old logic
    keep = list(routed.outputs)
    old_roots = []
    for name, (master, pins) in routed.cells.items():
        if is_register(master):
            inputs = register_inputs(routed, name)
            if name.replace("\\", "") in changed:
                old_roots.extend(net for pin, net in inputs.items() if pin not in ("SI", "SE", "CLK"))
                keep.extend(net for pin, net in inputs.items() if pin in ("SI", "SE", "CLK"))
            else:
                keep.extend(inputs.values())
        if is_macro(master):
            keep.extend(net for pin, net in pins.items() if routed.is_input(master, pin))
    freed = {net for cell in routed.cone(old_roots, set()) - routed.cone(keep, set())
             for net in routed.inputs_of(cell).values()}

    candidates = {}
    for net, (cell, pin) in routed.driver.items():
        value = routed_values[net]
        spread = bin(value).count("1")
        if spread < MIN_SPREAD or spread > WIDTH - MIN_SPREAD:
            continue
        candidates.setdefault(value, []).append(net)

    def primary(cell):
        return cell == "port" or is_register(routed.cells[cell][0]) or is_macro(routed.cells[cell][0])

    # Where each patched net is used: the places of the registers that it feeds, a new register
    # taking those of the base registers whose names share the most with its own
    def register_place(name):
        if name in positions:
            return positions[name]
        best = []
        for length in range(len(name), 0, -1):
            prefix = name[:length]
            best = [positions[other] for other in base_registers if other.startswith(prefix) and other in positions]
            if best:
                break
        return (sum(x for x, _ in best) / len(best), sum(y for _, y in best) / len(best)) if best else None

    feeds = {}
    for name in added + changed:
        place = register_place(name)
        if place is None:
            continue
        for cell in patched.cone(register_inputs(patched, name).values(), set()):
            for pin, net in patched.cells[cell][1].items():
                if not patched.is_input(patched.cells[cell][0], pin):
                    feeds.setdefault(net, []).append(place)
        for net in register_inputs(patched, name).values():
            feeds.setdefault(net, []).append(place)

    def distance(net, place):
        cell = routed.driver[net][0]
        if cell == "port":
            return float("inf")
        if cell not in positions or place is None:
            return 0.0
        x, y = positions[cell]
        return abs(x - place[0]) + abs(y - place[1])

    shared = {}
    counts = {"far": 0, "proved": 0, "refuted": 0}
    trees = {cell: {pin: parse_function(text.replace("~", "!").replace("&", "*").replace("|", "+"))
                    for pin, text in pins.items()} for cell, pins in functions.items()}
    scratch = tempfile.mkdtemp(prefix="eco_compare_")
    def share(net):
        """The base pin that drives a net equal to this one, if the copy may join it."""
        if net in shared:
            return shared[net]
        shared[net] = None
        value = patched_values.get(net)
        if value not in candidates or patched.reaches([net], new_outputs):
            return None
        places = feeds.get(net, [])
        place = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)) if places else None
        options = sorted(candidates[value], key=lambda n: (n not in freed, distance(n, place)))
        options = [n for n in options if n in freed or primary(routed.driver[n][0]) or distance(n, place) <= args.radius]
        if not options:
            counts["far"] += 1
            return None

        # Equal values on the random inputs are not enough: each join is proved
        for choice in options[:4]:
            if prove_equal(patched, net, routed, choice, trees, args.sat, scratch):
                shared[net] = routed.driver[choice]
                counts["proved"] += 1
                return shared[net]
            counts["refuted"] += 1
        return None

    # The cones to copy: behind every input of added and changed registers and clock gates,
    # stopping at nets that the base already has
    roots = []
    for name in added + changed:
        roots.extend(register_inputs(patched, name).values())
    copy = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        master = patched.cells[driver[0]][0]
        if is_register(master) or is_macro(master) or share(net):
            continue
        copy.add(driver[0])
        stack.extend(patched.inputs_of(driver[0]).values())
    shared = {net: pin for net, pin in shared.items() if pin}

    def reference(net):
        if re.match(r"^1'b[01]$", net):
            return f"const:{net[-1]}"
        if net in shared:
            cell, pin = shared[net]
            return f"port:{pin}" if cell == "port" else f"base:{cell}/{pin}"
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        if driver[0] == "port":
            return f"port:{net}"
        if driver[0] in copy or driver[0] in added:
            return f"new:{net}"
        if driver[0] in base_registers or is_macro(patched.cells[driver[0]][0]):
            return f"base:{driver[0]}/{driver[1]}"
        raise SystemExit(f"net {net} has no place in the base or the copy")

    # Cells of the routed netlist that only the old inputs of changed registers use, less those
    # that the copy joins: what the layout's sweep will remove
    joined_nets = [routed.cells[cell][1][pin] for cell, pin in shared.values() if cell != "port"]
    kept = routed.cone(keep, set()) | routed.cone(joined_nets, set())
    dead = sorted(routed.cone(old_roots, set()) - kept)
    joined = set()
    with open(args.out, "w") as out:
        out.write("# Written by scripts/eco_compare.py: the cells to copy into the routed database and\n")
        out.write("# the register inputs to move onto them\n")
        for name in added:
            master, pins = patched.cells[name]
            refs = [f"{pin}={reference(net) if patched.is_input(master, pin) else 'new:' + net}"
                    for pin, net in sorted(pins.items())]
            out.write(f"register\t{name}\t{master}\t{' '.join(refs)}\n")
        for name in sorted(copy):
            master, pins = patched.cells[name]
            refs = []
            for pin, net in sorted(pins.items()):
                ref = reference(net) if patched.is_input(master, pin) else f"new:{net}"
                if ref.startswith(("base:", "port:")):
                    joined.add(ref)
                refs.append(f"{pin}={ref}")
            out.write(f"cell\t{name}\t{master}\t{' '.join(refs)}\n")
        for name in changed:
            for pin, net in sorted(register_inputs(patched, name).items()):
                if pin == "CLK":
                    continue
                out.write(f"join\t{name}\t{pin}\t{reference(net)}\n")
                joined.add(f"register:{name}/{pin}")
        for name in dead:
            out.write(f"unloaded\t{name}\t{routed.cells[name][0]}\n")

    new_nets = {net for name in copy | set(added) for pin, net in patched.cells[name][1].items()
                if not patched.is_input(patched.cells[name][0], pin)}
    print(f"registers and clock gates: base {len(base_registers)}, patched {len(patched_registers)}")
    print(f"  added {len(added)}, removed {len(removed)}, changed {len(changed)}, "
          f"unchanged {len(patched_registers & base_registers) - len(changed)}")
    print(f"gate outputs not joined for their distance: {counts['far']}")
    print(f"joins proved by SAT: {counts['proved']}, refuted: {counts['refuted']}")
    print(f"cells to add: {len(copy) + len(added)} ({len(copy)} gates, {len(added)} registers and clock gates)")
    print(f"cells to remove: {len(dead)}")
    print(f"nets the copy touches: {len(new_nets) + len(joined)} ({len(new_nets)} new, {len(joined)} base nets and pins joined)")
    for name in added:
        print(f"added {name}")
    for name in changed:
        print(f"changed {name}")
    for name in removed:
        print(f"removed {name}")
    if changed_outputs:
        print(f"ports and macro inputs changed: {changed_outputs[:10]}")
        return 1
    if removed:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
