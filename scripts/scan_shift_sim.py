#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, every chain traced from its SI pins."""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "netlist", "scan_shift_tb.sv")
SHIFT_MARGIN = 256
PATTERN_SEED = 0x5CA9


class Failure(Exception):
    pass


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure("cannot read Liberty function %r" % text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise Failure("unbalanced Liberty function %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise Failure("cannot read Liberty function %r" % text)
    return tree


def to_verilog(node, rename=None):
    kind = node[0]
    if kind == "var":
        return rename(node[1]) if rename else node[1]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~" + to_verilog(node[1], rename)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + to_verilog(node[1], rename) + operator + to_verilog(node[2], rename) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*[variables(child) for child in node[1:] if isinstance(child, tuple)])


def read_liberty(paths, wanted):
    """Pins, directions, output functions and flip-flop groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            group = None
            group_depth = 0
            for line in stream:
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", stripped)
                    name = match.group(1)
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"pins": {}, "functions": {}, "ff": None, "latch": False, "clock_gate": False}
                        cells[name] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", stripped)
                    if match:
                        group = (match.group(1), [item.strip(' "') for item in match.group(2).split(",")])
                        group_depth = depth + 1
                        if group[0] == "pin":
                            cell["pins"][group[1][0]] = None
                        elif group[0] == "ff":
                            cell["ff"] = {"states": group[1]}
                        elif group[0] == "latch":
                            cell["latch"] = True
                        else:
                            cell["clock_gate"] = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell["clock_gate"] = True
                elif cell is not None and group is not None and depth == group_depth:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match.groups()
                        if group[0] == "pin" and key == "direction":
                            cell["pins"][group[1][0]] = value.strip()
                        elif group[0] == "pin" and key == "function":
                            cell["functions"][group[1][0]] = parse_function(value)
                        elif group[0] == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                            cell["ff"][key] = parse_function(value)
                depth += line.count("{") - line.count("}")
                if group is not None and depth < group_depth:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        index = 0
        widths = {}

        def expression(start):
            """Bits of a connection, most significant first, and the next token index."""
            token = tokens[start]
            if token == "{":
                bits = []
                position = start + 1
                while tokens[position] != "}":
                    part, position = expression(position)
                    bits.extend(part)
                    if tokens[position] == ",":
                        position += 1
                return bits, position + 1
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                digits = value[1:].replace("_", "")
                if value[0] in "hHdD":
                    digits = bin(int(digits, 16 if value[0] in "hH" else 10))[2:]
                return ["1'b" + digit for digit in digits.zfill(int(width))[-int(width):]], start + 1
            name = net_name(token)
            if start + 1 < len(tokens) and tokens[start + 1] == "[":
                if tokens[start + 3] == "]":
                    return ["%s[%s]" % (name, tokens[start + 2])], start + 4
                high, low = int(tokens[start + 2]), int(tokens[start + 4])
                return ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1 if high >= low else 1)], start + 6
            if name in widths:
                high, low = widths[name]
                return ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1 if high >= low else 1)], start + 1
            return [name], start + 1

        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif token in ("input", "output", "wire", "inout"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    name = net_name(tokens[index])
                    if span:
                        widths[name] = span
                        bits = ["%s[%d]" % (name, bit) for bit in range(min(span), max(span) + 1)]
                    else:
                        bits = [name]
                    if token == "input":
                        self.inputs.update({bit: name for bit in bits})
                    elif token == "output":
                        self.outputs.update({bit: name for bit in bits})
                    index += 1
                    if tokens[index] == ";":
                        break
                    index += 1
                index += 1
            elif token == "assign":
                left, index = expression(index + 1)
                right, index = expression(index + 1)
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index += 1
            elif token == "endmodule":
                index += 1
            else:
                master = token
                name = net_name(tokens[index + 1])
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        bits = []
                        index += 4
                    else:
                        bits, index = expression(index + 3)
                        index += 1
                    pins[pin] = bits
                index += 2
                self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def masters(self):
        return {master for master, _ in self.instances.values()}


# Cell models

def flop_polarity(cell):
    """Whether the scan output of a scan flop is the complement of what SI loaded."""
    flop = cell["ff"]
    state, complement = flop["states"]
    results = set()
    for shift_value in (0, 1):
        for data_value in (0, 1):
            loaded = evaluate(flop["next_state"], {"SE": 1, "SI": shift_value, "D": data_value})
            output = evaluate(cell["functions"]["QN" if "QN" in cell["functions"] else "Q"],
                              {state: loaded, complement: 1 - loaded})
            results.add(output ^ shift_value)
    if len(results) != 1:
        raise Failure("scan flop does not load SI when SE is high")
    return results.pop()


def write_flop(lines, name, cell):
    flop = cell["ff"]
    if "clear" in flop or "preset" in flop:
        raise Failure("%s: flops with clear or preset are not modelled" % name)
    state, complement = flop["states"]
    clock = to_verilog(flop["clocked_on"])
    lines.append("  reg %s;" % state)
    lines.append("  reg clock_last = 1'b0;")
    lines.append("  wire next_state = %s;" % to_verilog(flop["next_state"]))
    lines.append("")
    lines.append("  // A clock edge from or to X loads X, unless the state would not change")
    lines.append("  always @(%s) begin" % clock)
    lines.append("    if (clock_last === 1'b0 && (%s) === 1'b1)" % clock)
    lines.append("      %s <= next_state;" % state)
    lines.append("    else if (clock_last !== 1'b1 && (%s) !== 1'b0 && %s !== next_state)" % (clock, state))
    lines.append("      %s <= 1'bx;" % state)
    lines.append("    clock_last = %s;" % clock)
    lines.append("  end")
    lines.append("")
    rename = lambda variable: "~%s" % state if variable == complement else variable
    for pin, function in sorted(cell["functions"].items()):
        lines.append("  assign %s = %s;" % (pin, to_verilog(function, rename)))


def write_cell_models(path, liberty, netlist_masters, modelled):
    """Behavioural models of the standard cells, from the Liberty functions."""
    lines = ["// Cell models written from the Liberty functions of the netlist's cells", "`timescale 1ns / 1ps", ""]
    missing = []
    for name in sorted(netlist_masters - modelled):
        cell = liberty.get(name)
        if cell is None:
            if name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP"):
                lines += ["module %s;" % name, "endmodule", ""]
                continue
            missing.append(name)
            continue
        if cell["clock_gate"] or cell["latch"]:
            missing.append(name)
            continue
        ports = []
        for pin, direction in sorted(cell["pins"].items()):
            if direction not in ("input", "output"):
                raise Failure("%s: pin %s has direction %s" % (name, pin, direction))
            ports.append("%s %s" % (direction, pin))
        lines.append("module %s (%s);" % (name, ", ".join(ports)))
        if cell["ff"]:
            write_flop(lines, name, cell)
        else:
            for pin, function in sorted(cell["functions"].items()):
                lines.append("  assign %s = %s;" % (pin, to_verilog(function)))
        lines += ["endmodule", ""]
    if missing:
        raise Failure("no model for cells %s" % " ".join(missing))
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def model_ports(paths):
    """Pin directions of the hand-written models, by module."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)\);", text, flags=re.M | re.S):
            modules[name] = {pin: direction for direction, pin in
                             re.findall(r"\b(input|output)\b[^,;)]*?(\w+)\s*(?=[,)]|$)", body + ")")}
    return modules


# Chain tracing

class Tracer:
    def __init__(self, netlist, liberty, models):
        self.netlist = netlist
        self.liberty = liberty
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            directions = liberty[master]["pins"] if master in liberty else models.get(master, {})
            for pin, bits in pins.items():
                if directions.get(pin, "output") == "output":
                    for bit in bits:
                        self.drivers.setdefault(netlist.resolve(bit), []).append((name, pin))
        self.scan_flops = {name for name, (master, _) in netlist.instances.items()
                           if master in liberty and liberty[master]["ff"] and "SI" in liberty[master]["pins"]}

    def single_input(self, master, pin):
        """Input pin and inversion of a buffer or inverter output, else None."""
        cell = self.liberty.get(master)
        if cell is None or pin not in cell["functions"]:
            return None
        function = cell["functions"][pin]
        inputs = variables(function)
        if len(inputs) != 1:
            return None
        source = inputs.pop()
        if cell["ff"] and source in cell["ff"]["states"]:
            return None
        table = [evaluate(function, {source: value}) for value in (0, 1)]
        if table == [0, 1]:
            return source, 0
        if table == [1, 0]:
            return source, 1
        return None

    def driver(self, net):
        net = self.netlist.resolve(net)
        if net in self.netlist.inputs:
            return ("port", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("none", net) if not found else ("many", net)
        return ("cell",) + found[0]

    def trace_back(self, net):
        """Walk back through buffers and inverters to a port, a scan flop or anything else."""
        inversions = 0
        for _ in range(256):
            found = self.driver(net)
            if found[0] != "cell":
                return found + (inversions,)
            _, instance, pin = found
            master, pins = self.netlist.instances[instance]
            if instance in self.scan_flops:
                return ("flop", instance, inversions)
            through = self.single_input(master, pin)
            if through is None or through[0] not in pins or len(pins[through[0]]) != 1:
                return ("cell", "%s (%s)" % (instance, master), inversions)
            inversions += through[1]
            net = pins[through[0]][0]
        raise Failure("buffer loop behind net %s" % net)

    def clock_of(self, instance):
        master, pins = self.netlist.instances[instance]
        net = pins["CLK"][0]
        for _ in range(256):
            found = self.driver(net)
            if found[0] == "port":
                return found[1]
            if found[0] != "cell":
                return "%s net %s" % (found[0], found[1])
            _, source, pin = found
            source_master, source_pins = self.netlist.instances[source]
            cell = self.liberty.get(source_master)
            if "CLK" in source_pins and (cell is None or cell["clock_gate"] or not cell["ff"]):
                net = source_pins["CLK"][0]
                continue
            through = self.single_input(source_master, pin)
            if through is None:
                return "cell %s" % source
            net = source_pins[through[0]][0]
        raise Failure("clock loop behind %s" % instance)

    def chains(self, count):
        chains = []
        problems = []
        placed = {}
        for index in range(count):
            port = "scan_out[%d]" % index
            kind, name, inversions = self.trace_back(port)
            members = []
            while kind == "flop":
                if name in placed or name in members:
                    problems.append("chain %d loops at %s" % (index, name))
                    break
                members.append(name)
                master = self.netlist.instances[name][0]
                inversions += flop_polarity(self.liberty[master])
                kind, name, more = self.trace_back(self.netlist.instances[name][1]["SI"][0])
                inversions += more
            else:
                if kind != "port":
                    problems.append("chain %d breaks at %s %s" % (index, kind, name))
                elif name != "scan_in[%d]" % index:
                    problems.append("chain %d starts at %s" % (index, name))
            members.reverse()
            for member in members:
                placed[member] = index
            clocks = sorted({self.clock_of(member) for member in members})
            if len(clocks) > 1:
                problems.append("chain %d mixes clocks %s" % (index, ", ".join(clocks)))
            chains.append({"index": index, "members": members, "inverting": inversions % 2,
                           "clock": clocks[0] if clocks else "none"})
        unplaced = sorted(self.scan_flops - set(placed))
        if unplaced:
            problems.append("%d scan flops on no chain, first %s" % (len(unplaced), unplaced[0]))
        for name in sorted(self.scan_flops):
            kind, source, inversions = self.trace_back(self.netlist.instances[name][1]["SE"][0])
            if kind != "port" or source != "scan_en" or inversions % 2:
                problems.append("SE of %s is not scan_en" % name)
                break
        return chains, problems


def read_record(path):
    """Chain members in order from the stitch record."""
    record = {}
    current = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and not line.startswith(" "):
                current = int(fields[1])
                record[current] = []
            elif current is not None:
                record[current].append(fields[0].replace("\\", ""))
    return record


def compare_record(chains, record):
    problems = []
    if sorted(record) != [chain["index"] for chain in chains]:
        problems.append("record has chains %s" % sorted(record))
    for chain in chains:
        expected = record.get(chain["index"], [])
        members = chain["members"]
        if members == expected:
            continue
        position = next((place for place, (left, right) in enumerate(zip(members, expected)) if left != right),
                        min(len(members), len(expected)))
        problems.append("chain %d differs from the stitch record at flop %d (%d flops, record %d)"
                        % (chain["index"], position, len(members), len(expected)))
    return problems


# Simulation

def write_config(path, cycles, pattern_file, trace_file):
    with open(path, "w") as stream:
        stream.write("// Written by scan_shift_sim.py for one run\n")
        stream.write("`timescale 1ns / 1ps\n")
        stream.write("package scan_shift_config;\n")
        stream.write("  localparam int CYCLES = %d;\n" % cycles)
        stream.write("  localparam string PATTERN_FILE = \"%s\";\n" % pattern_file)
        stream.write("  localparam string TRACE_FILE = \"%s\";\n" % trace_file)
        stream.write("endpackage\n")


def run_simulator(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode


def log_tail(path, lines=5):
    with open(path) as stream:
        return " | ".join(line.strip() for line in stream.readlines()[-lines:])


def read_trace(path, cycles):
    outputs = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                outputs[int(fields[0])] = fields[1][::-1].lower()
    if len(outputs) != cycles:
        raise Failure("trace holds %d of %d cycles" % (len(outputs), cycles))
    return [outputs[cycle] for cycle in range(cycles)]


def expected_bit(pattern, cycle, index, inverting):
    return str(((pattern[cycle] >> index) & 1) ^ inverting)


def find_delay(pattern, outputs, index):
    """Delay and inversion at which a chain output follows its input, if any."""
    cycles = len(outputs)
    for delay in range(1, cycles - 16):
        for inverting in (0, 1):
            if all(outputs[cycle][index] == expected_bit(pattern, cycle - delay, index, inverting)
                   for cycle in range(delay, cycles)):
                return delay, inverting
    return None


def check_shift(chains, pattern, outputs):
    problems = []
    for chain in chains:
        index = chain["index"]
        length = len(chain["members"])
        wrong = [cycle for cycle in range(length, len(outputs))
                 if outputs[cycle][index] != expected_bit(pattern, cycle - length, index, chain["inverting"])]
        if not wrong:
            continue
        seen = find_delay(pattern, outputs, index)
        found = "no delay fits" if seen is None else "it follows after %d cycles%s" % (
            seen[0], ", inverted" if seen[1] else "")
        problems.append("scan_out[%d] wrong in %d cycles from cycle %d, expected %d flops%s, %s"
                        % (index, len(wrong), wrong[0], length, " inverted" if chain["inverting"] else "", found))
    return problems


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty files, space separated")
    parser.add_argument("--models", required=True, help="models of the macros and the clock gate")
    parser.add_argument("--record", default="", help="stitch record to compare the chains with")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, which reads OUT/files.f with tests/netlist/scan_shift_tb.sv as top")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    try:
        netlist = Netlist(arguments.netlist)
        models = arguments.models.split()
        liberty = read_liberty(arguments.liberty.split(), netlist.masters())
        cells_path = os.path.join(out, "cells.v")
        ports = model_ports(models)
        write_cell_models(cells_path, liberty, netlist.masters(), set(ports))

        tracer = Tracer(netlist, liberty, ports)
        chain_count = sum(1 for bit in netlist.inputs if bit.startswith("scan_in["))
        chains, problems = tracer.chains(chain_count)
        if arguments.record and os.path.exists(arguments.record):
            problems += compare_record(chains, read_record(arguments.record))
        with open(os.path.join(out, "chains.txt"), "w") as stream:
            for chain in chains:
                stream.write("chain %d %s %d flops%s\n" % (chain["index"], chain["clock"], len(chain["members"]),
                                                           " inverting" if chain["inverting"] else ""))
        if problems:
            raise Failure("; ".join(problems[:4]))

        cycles = max(len(chain["members"]) for chain in chains) + SHIFT_MARGIN
        generator = random.Random(PATTERN_SEED)
        pattern = [generator.getrandbits(chain_count) for _ in range(cycles)]
        pattern_path = os.path.join(out, "pattern.hex")
        trace_path = os.path.join(out, "trace.txt")
        with open(pattern_path, "w") as stream:
            stream.write("".join("%02x\n" % value for value in pattern))
        if os.path.exists(trace_path):
            os.remove(trace_path)
        config_path = os.path.join(out, "scan_shift_config.sv")
        write_config(config_path, cycles, pattern_path, trace_path)
        with open(os.path.join(out, "files.f"), "w") as stream:
            for path in [config_path, cells_path] + [os.path.abspath(model) for model in models] + \
                        [os.path.abspath(arguments.netlist), TESTBENCH]:
                stream.write(path + "\n")

        log_path = os.path.join(out, "sim.log")
        status = run_simulator(arguments.simulate, log_path)
        if status != 0 or not os.path.exists(trace_path):
            raise Failure("simulator exit %d: %s" % (status, log_tail(log_path)))
        problems = check_shift(chains, pattern, read_trace(trace_path, cycles))
        if problems:
            raise Failure("; ".join(problems))
    except Failure as failure:
        print("scan-sim FAIL  %s (%.0f s)" % (failure, time.time() - start))
        sys.exit(1)

    lengths = "/".join(str(len(chain["members"])) for chain in chains)
    inverting = ",".join(str(chain["index"]) for chain in chains if chain["inverting"]) or "none"
    record = "matches the stitch record" if arguments.record and os.path.exists(arguments.record) else \
        "no stitch record compared"
    print("scan-sim PASS  %d chains of %s flops (inverting: %s) shifted %d cycles, %s (%.0f s)"
          % (len(chains), lengths, inverting, cycles, record, time.time() - start))


if __name__ == "__main__":
    main()
