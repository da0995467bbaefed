#!/usr/bin/env python3
"""Liberty models of egc against its routed netlist, each timed in the wrapper egc_top.

  liberty_compare.py top NETLIST OUT.v
  liberty_compare.py compare NETLIST DIR RUN... [--tolerance PS] [--ports PORT...]
  liberty_compare.py damage LIB OUT --scale PIN TYPE FACTOR --drop PIN TYPE
  liberty_compare.py control DIR CLEAN_DIR RUN PATH...
  liberty_compare.py point LIB PORT EDGE SLEW LOAD

A run is MODE_CORNER (func_slow), timed into DIR/RUN_model.tsv and DIR/RUN_flat.tsv. The
comparison fails on a path outside the tolerance, a port without a result in either top, a path
timed in one top only or on another clock, and a line it cannot read.
"""
import argparse
import os
import re
import sys

BLOCK = "egc"
TOP = "egc_top"
INSTANCE = "u_egc"
# Table interpolation, rounding and the flat top's port nets, derived in run 019
TOLERANCE_PS = 5.0
CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


# Ports of the block and the wrapper

def block_ports(netlist):
    """(direction, name, range) of each port of the block, in declaration order."""
    declarations = []
    state = "before"
    with open(netlist) as stream:
        for line in stream:
            if state == "before" and re.match(rf"\s*module\s+{BLOCK}\s*\(", line):
                state = "list"
            if state == "list":
                if ";" in line:
                    state = "declarations"
                continue
            if state == "declarations":
                text = line.strip()
                if not text:
                    continue
                if not re.match(r"(input|output|inout)\b", text):
                    break
                declarations.append(text)
    if state == "before":
        raise Unreadable(f"{netlist}: no module {BLOCK}")
    ports = []
    for text in declarations:
        match = re.fullmatch(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text)
        if not match:
            raise Unreadable(f"{netlist}: port declaration not understood: {text}")
        direction, span, names = match.groups()
        ports.extend((direction, name.strip(), span or "") for name in names.split(","))
    if not ports:
        raise Unreadable(f"{netlist}: module {BLOCK} declares no ports")
    return ports


def port_bits(ports):
    bits = []
    for _, name, span in ports:
        if not span:
            bits.append(name)
            continue
        high, low = (int(value) for value in span[1:-1].split(":"))
        step = 1 if high >= low else -1
        bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
    return bits


def write_top(netlist, out):
    ports = block_ports(netlist)
    names = [name for _, name, _ in ports]
    lines = [f"// Wrapper of {BLOCK} for the comparison of its Liberty models", f"module {TOP} ("]
    lines.append(",\n".join(f"    {name}" for name in names) + ");")
    for direction, name, span in ports:
        lines.append(f"  {direction} {span + ' ' if span else ''}{name};")
    lines.append("")
    lines.append(f"  {BLOCK} {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{out}: {TOP} around {BLOCK}, {len(ports)} ports, {len(port_bits(ports))} bits")


# Results of one top

def read_latency(lines, source):
    """{(clock, edge, min|max): ps} from the lines of report_clock_latency."""
    found = {}
    clock = edge = None
    for line in lines:
        text = line.strip()
        match = re.fullmatch(r"Clock (\S+)", text)
        if match:
            clock, edge = match.group(1), None
            continue
        match = re.fullmatch(r"(rise|fall) -> (rise|fall)", text)
        if match:
            edge = match.group(1)
            continue
        match = re.fullmatch(r"(-?[\d.]+)\s+(-?[\d.]+) latency", text)
        if match:
            if clock is None or edge is None:
                raise Unreadable(f"{source}: latency line outside a clock: {text}")
            found[(clock, edge, "min")] = float(match.group(1))
            found[(clock, edge, "max")] = float(match.group(2))
    if not found:
        raise Unreadable(f"{source}: no clock latency")
    for clock in {key[0] for key in found}:
        for edge in ("rise", "fall"):
            if (clock, edge, "max") not in found:
                raise Unreadable(f"{source}: no {edge} latency of {clock}")
    return found


def read_results(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path}: missing")
    slacks = {}
    latency_lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "latency" and len(fields) == 2:
                latency_lines.append(fields[1])
                continue
            if fields[0] != "port" or len(fields) != 6 or fields[2] not in CHECKS:
                raise Unreadable(f"{path}:{number}: not understood: {line.rstrip()}")
            _, port, check, slack, far, clock = fields
            if slack == "none":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack not a number: {slack}")
            if (port, check) in slacks:
                raise Unreadable(f"{path}:{number}: {port} {check} given twice")
            slacks[(port, check)] = (value, far, clock)
    return slacks, read_latency(latency_lines, path)


# Comparison

def number(value):
    return "untimed" if value is None else f"{value:.2f}"


def compare_run(bits, directory, run, tolerance, ports=None):
    """Rows (path, model, flat, diff, verdict) and the problems of one run."""
    model_slacks, model_latency = read_results(os.path.join(directory, f"{run}_model.tsv"))
    flat_slacks, flat_latency = read_results(os.path.join(directory, f"{run}_flat.tsv"))
    clocks = sorted({key[0] for key in flat_latency})
    if sorted({key[0] for key in model_latency}) != clocks:
        raise Unreadable(f"{run}: the tops report latency of different clocks")
    rows = []
    problems = []

    # Data ports, setup and hold
    for bit in bits:
        if bit in clocks or (ports and bit not in ports):
            continue
        for check in CHECKS:
            name = f"{bit} {check}"
            missing = [top for top, slacks in (("model", model_slacks), ("flat", flat_slacks))
                       if (bit, check) not in slacks]
            if missing:
                problems.append(f"{name}: no result in the {' and '.join(missing)} top")
                rows.append((name, None, None, None, "MISSING"))
                continue
            model, _, model_clock = model_slacks[(bit, check)]
            flat, _, flat_clock = flat_slacks[(bit, check)]
            if model is None and flat is None:
                rows.append((name, None, None, None, "untimed in both"))
                continue
            if model is None or flat is None:
                problems.append(f"{name}: timed in the {'flat' if model is None else 'model'} top only")
                rows.append((name, model, flat, None, "OUTSIDE"))
                continue
            if model_clock != flat_clock:
                problems.append(f"{name}: clock {model_clock} in the model top, {flat_clock} flat")
            diff = model - flat
            verdict = "OUTSIDE" if abs(diff) > tolerance else ""
            rows.append((name, model, flat, diff, verdict))
    extra = sorted({port for port, _ in list(model_slacks) + list(flat_slacks)} - set(bits))
    if extra:
        problems.append(f"ports that the block lacks: {' '.join(extra)}")

    # Clock ports, insertion delay, left out when only some data ports are compared
    for clock in [] if ports else clocks:
        if clock not in bits:
            problems.append(f"clock {clock} is on no port of the block")
        for edge in ("rise", "fall"):
            for side in ("min", "max"):
                key = (clock, edge, side)
                model, flat = model_latency[key], flat_latency[key]
                diff = model - flat
                verdict = "OUTSIDE" if abs(diff) > tolerance else ""
                rows.append((f"{clock} insertion {edge} {side}", model, flat, diff, verdict))

    for name, _, _, diff, verdict in rows:
        if verdict == "OUTSIDE" and diff is not None:
            problems.append(f"{name}: {diff:+.2f} ps")
    return rows, problems


def write_table(rows, path, run, tolerance):
    width = max(len(row[0]) for row in rows)
    with open(path, "w") as stream:
        stream.write(f"{run}: slack of the Liberty model top less that of the flat top, ps, "
                     f"tolerance {tolerance:.1f} ps; insertion delays in ps\n")
        stream.write(f"{'path':<{width}}  {'model':>9}  {'flat':>9}  {'diff':>8}\n")
        for name, model, flat, diff, verdict in rows:
            shown = "" if diff is None else f"{diff:+.2f}"
            stream.write(f"{name:<{width}}  {number(model):>9}  {number(flat):>9}  {shown:>8}  {verdict}\n".rstrip() + "\n")


def compare(netlist, directory, runs, tolerance, ports=None):
    bits = port_bits(block_ports(netlist))
    unknown = sorted(set(ports or []) - set(bits))
    if unknown:
        raise Unreadable(f"ports that the block lacks: {' '.join(unknown)}")
    failed = False
    summary = []
    notes = []
    for run in runs:
        for suffix in (".txt", ".outside"):
            if os.path.exists(os.path.join(directory, run + suffix)):
                os.remove(os.path.join(directory, run + suffix))
        try:
            rows, problems = compare_run(bits, directory, run, tolerance, ports)
        except Unreadable as error:
            notes.append(f"{run} unreadable: {error}")
            summary.append((run, "-", "-", "-", "-", "-"))
            failed = True
            continue
        write_table(rows, os.path.join(directory, f"{run}.txt"), run, tolerance)
        with open(os.path.join(directory, f"{run}.outside"), "w") as stream:
            stream.writelines(f"{problem}\n" for problem in problems)
        paired = [row for row in rows if row[3] is not None]
        worst = max(paired, key=lambda row: abs(row[3]))
        inside = [abs(row[3]) for row in paired if not row[4]]
        untimed = [row[0] for row in rows if row[4] == "untimed in both"]
        summary.append((run, len(paired), len(untimed), f"{worst[3]:+.2f} ({worst[0]})",
                        f"{max(inside, default=0.0):.2f}", len(problems)))
        if untimed:
            notes.append(f"{run} untimed in both tops: {', '.join(untimed)}")
        notes.extend(f"{run} {problem}" for problem in problems)
        failed |= bool(problems)

    print(f"{'run':<12} {'paths':>6} {'untimed':>8}  {'worst difference':<34} {'worst inside':>12} {'outside':>8}")
    for run, paths, untimed, worst, inside, count in summary:
        print(f"{run:<12} {paths:>6} {untimed:>8}  {worst:<34} {inside:>12} {count:>8}")
    for note in notes:
        print(note)
    print(f"Tables in {directory}/RUN.txt, differences are the model's slack less the flat one, in ps")
    print(f"LIBERTY COMPARE {'FAILED' if failed else 'PASSED'} (tolerance {tolerance:.1f} ps)")
    return 1 if failed else 0


# Damaged copy of a model

def find_group(text, start, opening):
    """Span of the brace group that opens at text[opening]."""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise Unreadable("unbalanced braces")


def timing_groups(text, pin, timing_type):
    match = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not match:
        raise Unreadable(f"no pin {pin}")
    pin_start, pin_end = find_group(text, match.start(), match.end() - 1)
    spans = []
    for group in re.finditer(r"timing\(\)\s*\{", text[pin_start:pin_end]):
        start, end = find_group(text, pin_start + group.start(), pin_start + group.end() - 1)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[start:end]):
            spans.append((start, end))
    if not spans:
        raise Unreadable(f"pin {pin} has no {timing_type} arc")
    return spans


def scale_values(group, factor):
    def scale_table(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group()) * factor:.2f}", match.group(2))
        return match.group(1) + numbers

    return re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\s*)(\([^)]*\))",
                  scale_table, group)


def damage(lib, out, scale, drop):
    with open(lib) as stream:
        text = stream.read()
    pin, timing_type, factor = scale
    for start, end in reversed(timing_groups(text, pin, timing_type)):
        text = text[:start] + scale_values(text[start:end], float(factor)) + text[end:]
    pin, timing_type = drop
    for start, end in reversed(timing_groups(text, pin, timing_type)):
        start = text.rfind("\n", 0, start) + 1
        end = text.find("\n", end) + 1
        text = text[:start] + text[end:]
    with open(out, "w") as stream:
        stream.write(text)
    print(f"{out}: {scale[0]} {scale[1]} tables scaled by {scale[2]}, {drop[0]} {drop[1]} arcs dropped")


def listed_problems(directory, run):
    listed = os.path.join(directory, f"{run}.outside")
    if not os.path.exists(listed):
        raise Unreadable(f"{listed} missing, the comparison did not finish")
    with open(listed) as stream:
        return [line.rstrip("\n") for line in stream]


def control(directory, clean, run, paths):
    """Passes when the damaged run fails on each damaged path and the clean run on none of them."""
    damaged = listed_problems(directory, run)
    undamaged = listed_problems(clean, run)
    failed = False
    for path in paths:
        before = any(problem.startswith(f"{path}:") for problem in undamaged)
        after = [problem[len(path) + 2:] for problem in damaged if problem.startswith(f"{path}:")]
        print(f"{path}: {'outside' if before else 'inside'} the tolerance before the damage, "
              f"{'caught after it: ' + after[0] if after else 'NOT caught after it'}")
        failed |= before or not after
    if failed:
        print("CONTROL FAILED: the comparison does not single out the damaged arcs")
        return 1
    print("CONTROL PASSED: the comparison fails on the damaged model")
    return 0


# One point of a model's clock-to-output tables

def indices(text, template, body):
    """index_1 and index_2 of a table, its own or else its template's."""
    found = {}
    match = re.search(r"lu_table_template\(" + re.escape(template) + r"\)\s*\{([^}]*)\}", text)
    if not match:
        raise Unreadable(f"no table template {template}")
    for source in (match.group(1), body):
        for number in ("1", "2"):
            index = re.search(rf'index_{number}\s*\(\s*"([^"]*)"', source)
            if index:
                found[number] = [float(value) for value in index.group(1).split(",")]
    if "1" not in found or "2" not in found:
        raise Unreadable(f"template {template} is not a table of slew and load")
    variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(1))
    if dict(variables) != {"1": "input_net_transition", "2": "total_output_net_capacitance"}:
        raise Unreadable(f"template {template} has the variables {variables}")
    return found["1"], found["2"]


def between(points, values, point):
    """Linear in one index, and straight on beyond its ends as the timer does."""
    if len(points) == 1:
        return values[0]
    upper = next((number for number, value in enumerate(points) if value >= point), len(points) - 1)
    upper = min(max(upper, 1), len(points) - 1)
    low, high = points[upper - 1], points[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def lookup(slews, loads, values, slew, load):
    if len(values) != len(slews) * len(loads):
        raise Unreadable(f"{len(values)} values for {len(slews)} slews and {len(loads)} loads")
    rows = [between(loads, values[row * len(loads):(row + 1) * len(loads)], load) for row in range(len(slews))]
    return between(slews, rows, slew)


def point(lib, port, edge, slew, load):
    """The model's clock-to-output of PORT at a clock slew and a top load, early and late."""
    with open(lib) as stream:
        text = stream.read()
    match = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{', text)
    if not match:
        raise Unreadable(f"{lib}: no pin {port}")
    pin_start, pin_end = find_group(text, match.start(), match.end() - 1)
    # The load index counts the pin's own capacitance. The timer takes the low end of the edge's
    # range for early times and the high end for late ones.
    pin_text = text[pin_start:pin_end]
    span = re.search(rf"^\s*{edge}_capacitance_range\s*\(\s*([\d.]+)\s*,\s*([\d.]+)\s*\)", pin_text, re.M)
    capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", pin_text, re.M)
    if span:
        own = {"early": float(span.group(1)), "late": float(span.group(2))}
    elif capacitance:
        own = {"early": float(capacitance.group(1)), "late": float(capacitance.group(1))}
    else:
        raise Unreadable(f"{lib}: pin {port} has no capacitance")
    found = 0
    for group in re.finditer(r"timing\(\)\s*\{", pin_text):
        start, end = find_group(text, pin_start + group.start(), pin_start + group.end() - 1)
        arc = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
        if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
            continue
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        table = re.search(rf"cell_{edge}\s*\((\w+)\)\s*\{{([^}}]*)\}}", arc)
        if not related or not table:
            raise Unreadable(f"{lib}: a {kind.group(1)} arc of {port} without a related pin or cell_{edge}")
        if "values" not in table.group(2):
            raise Unreadable(f"{lib}: cell_{edge} of {port} has no values")
        slews, loads = indices(text, table.group(1), table.group(2))
        values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", table.group(2).split("values", 1)[1])]
        # The models hold their early times in the groups with an sdf_cond
        side = "early" if "sdf_cond" in arc else "late"
        total = load + own[side]
        value = lookup(slews, loads, values, slew, total)
        print(f"{port} {edge} from {related.group(1)} {kind.group(1)}, {side}: {value:.2f} ps at {slew:g} ps "
              f"and {total:.4g} fF ({load:g} fF on the port)")
        found += 1
    if not found:
        raise Unreadable(f"{lib}: {port} has no clock-to-output arc")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("netlist")
    top.add_argument("out")
    runs = commands.add_parser("compare")
    runs.add_argument("netlist")
    runs.add_argument("directory")
    runs.add_argument("runs", nargs="+")
    runs.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    runs.add_argument("--ports", nargs="+", help="compare these data ports alone")
    damaged = commands.add_parser("damage")
    damaged.add_argument("lib")
    damaged.add_argument("out")
    damaged.add_argument("--scale", nargs=3, required=True, metavar=("PIN", "TYPE", "FACTOR"))
    damaged.add_argument("--drop", nargs=2, required=True, metavar=("PIN", "TYPE"))
    check = commands.add_parser("control")
    check.add_argument("directory")
    check.add_argument("clean")
    check.add_argument("run")
    check.add_argument("paths", nargs="+")
    table = commands.add_parser("point")
    table.add_argument("lib")
    table.add_argument("port")
    table.add_argument("edge", choices=("rise", "fall"))
    table.add_argument("slew", type=float, help="ps at the clock pin")
    table.add_argument("load", type=float, help="fF on the port")
    arguments = parser.parse_args()
    try:
        if arguments.command == "top":
            write_top(arguments.netlist, arguments.out)
        elif arguments.command == "compare":
            return compare(arguments.netlist, arguments.directory, arguments.runs, arguments.tolerance,
                           arguments.ports)
        elif arguments.command == "damage":
            damage(arguments.lib, arguments.out, arguments.scale, arguments.drop)
        elif arguments.command == "point":
            point(arguments.lib, arguments.port, arguments.edge, arguments.slew, arguments.load)
        else:
            return control(arguments.directory, arguments.clean, arguments.run, arguments.paths)
    except Unreadable as error:
        print(f"{arguments.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
