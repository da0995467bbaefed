#!/usr/bin/env python3
"""Reach of the free spare cells of a final layout from every register, by unit."""

import argparse
import gzip
import math
import os
import re
import statistics
import sys

SPARE_NAME = re.compile(r"^(spare_[a-z]+[0-9]+)_")
SPARE_KINDS = ("SDFHx1", "NAND2x1", "NOR2x1", "INVx1", "AO22x1", "AOI21x1", "OAI21x1", "XOR2x1", "BUFx2",
               "HB1xp67", "TIEHIx1", "TIELOx1")
LOGIC_KINDS = ("NAND2x1", "NOR2x1", "INVx1", "AOI21x1", "OAI21x1")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_PORTS = ("core_clk", "cfg_clk")

# Units in the order of the specification's data flow, then whatever else holds registers
UNIT_ORDER = ("u_ingress", "u_park", "u_sort", "u_gather", "u_pipe0", "u_pipe1", "u_acc", "u_egress", "u_regs",
              "u_cfg")

# The accumulator file's cells and the 10 um bins of its density limit, as the spare stage keeps clear
FILE_PREFIX = "u_acc."
FILE_BIN_UM = 10.0


def fail(message):
    raise SystemExit(f"spare_reach: {message}")


def open_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unescape(name):
    return name.replace("\\", "")


def kind_of(master):
    return master.split("_")[0]


# Size and pin directions of every LEF macro
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}, "supply": set()}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[macro]["supply"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


# Components and net connections of a DEF. A line of either section that does not fit the forms
# below stops the report, so that no cell or pin is silently left out.
COMPONENT = re.compile(
    r"- (\S+) (\S+)((?: \+ (?:SOURCE \w+|(?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) F?[NSEW]|UNPLACED|WEIGHT \d+"
    r"|HALO(?: SOFT)? \d+ \d+ \d+ \d+))*) ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])")
CONNECTIONS = r"((?: \( \S+ \S+ \)(?: \+ SYNTHESIZED)?)*)"
NET_OPTIONS = r"((?: \+ (?:USE \w+|NONDEFAULTRULE \S+|SOURCE \w+|WEIGHT \d+))*)"
NET_START = re.compile(r"- (\S+)" + CONNECTIONS + NET_OPTIONS + r"( ;)?")
NET_MORE = re.compile(CONNECTIONS + NET_OPTIONS + r"( ;)?")
NET_TAIL = re.compile(NET_OPTIONS + r"( ;)?")
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ROUTE_ITEM = rf"(?:{POINT}|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL {POINT}|MASK \d+|[A-Za-z_][\w\[\]$.]*)"
ROUTE = re.compile(rf"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \w+(?: \d+)?(?: \+ SHAPE \w+)?"
                   rf"(?: TAPER| TAPERRULE \S+| STYLE \d+)*(?: {ROUTE_ITEM})*( ;)?")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = ""
    statement_line = 0
    net = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            text = " ".join(line.split())
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif re.fullmatch(r"(COMPONENTS|NETS) \d+ ;", text):
                    section = text.split()[0]
                    declared[section] = int(text.split()[1])
                continue
            if text == f"END {section}":
                if statement or net:
                    fail(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if not text:
                continue

            if section == "COMPONENTS":
                if not statement:
                    statement_line = number
                statement = f"{statement} {text}".strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.fullmatch(statement)
                if not match:
                    fail(f"{path}:{statement_line}: component not understood: {statement[:120]}")
                place = PLACEMENT.search(match.group(3))
                components[unescape(match.group(1))] = (match.group(2), place and (
                    int(place.group(1)), int(place.group(2)), place.group(3)))
                statement = ""
                continue

            if text.startswith("- "):
                if net:
                    fail(f"{path}:{number}: net {net} has no closing ';'")
                match = NET_START.fullmatch(text)
                if not match:
                    fail(f"{path}:{number}: net line not understood: {text[:120]}")
                net = unescape(match.group(1))
                nets[net] = [(unescape(a), b) for a, b in CONNECTION.findall(match.group(2))]
                closed = match.group(4)
            elif net and text.startswith("("):
                match = NET_MORE.fullmatch(" " + text)
                if not match:
                    fail(f"{path}:{number}: net line not understood: {text[:120]}")
                nets[net].extend((unescape(a), b) for a, b in CONNECTION.findall(match.group(1)))
                closed = match.group(3)
            elif net and (text.startswith("NEW ") or text.startswith("+ ")):
                match = ROUTE.fullmatch(text) or NET_TAIL.fullmatch(" " + text)
                if not match:
                    fail(f"{path}:{number}: net line not understood: {text[:120]}")
                closed = text.endswith(";")
            else:
                fail(f"{path}:{number}: line not understood in NETS: {text[:120]}")
            if closed:
                net = None

    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            fail(f"{path}: no {section} section")
        if declared[section] != count:
            fail(f"{path}: {section} declares {declared[section]} and holds {count}")
    for net, connections in nets.items():
        for cell, pin in connections:
            if cell != "PIN" and cell not in components:
                fail(f"{path}: net {net} reaches {cell}/{pin}, which is not a component")
    return units, components, nets


def centre(name, components, masters, units):
    master, place = components[name]
    if not place:
        fail(f"{name} is not placed")
    if master not in masters or not masters[master]["size"]:
        fail(f"no LEF size for {master} ({name})")
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient.lstrip("F") in ("E", "W"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2, width, height


def direction(master, pin, masters):
    if master not in masters:
        fail(f"no LEF macro {master}")
    if pin not in masters[master]["pins"]:
        fail(f"LEF macro {master} has no direction for pin {pin}")
    return masters[master]["pins"][pin]


# A register's clock is traced back from its clock pin through the tree's buffers, inverters and
# clock gates to a port. The trace gives up at a cell with more than one other input.
def trace_clock(name, components, pins, nets, masters):
    net = pins.get((name, "CLK"))
    seen = set()
    while net and net not in seen:
        seen.add(net)
        ports = [pin for cell, pin in nets[net] if cell == "PIN"]
        if ports:
            return ports[0]
        drivers = [(cell, pin) for cell, pin in nets[net]
                   if cell != "PIN" and direction(components[cell][0], pin, masters) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        cell = drivers[0][0]
        master = components[cell][0]
        inputs = [pin for pin, kind in masters[master]["pins"].items()
                  if kind == "INPUT" and pin not in masters[master]["supply"]]
        follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        net = pins.get((cell, follow)) if follow else None
    return None


def read_spares(path, components):
    spares = {}
    with open_text(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}:{number}: expected name master group clock x y")
            name, master, group, clock = fields[:4]
            if name not in components:
                fail(f"{path}:{number}: spare {name} is not in the DEF")
            if components[name][0] != master:
                fail(f"{path}:{number}: spare {name} is a {components[name][0]} in the DEF, not a {master}")
            match = SPARE_NAME.match(name)
            if not match or match.group(1) != group or kind_of(master) not in SPARE_KINDS:
                fail(f"{path}:{number}: {name} ({master}) is not a cell of spare group {group}")
            spares[name] = {"master": master, "kind": kind_of(master), "group": group, "clock": clock}
    if not spares:
        fail(f"{path}: no spare cells")
    strays = sorted(name for name in components if SPARE_NAME.match(name) and name not in spares)
    if strays:
        fail(f"{len(strays)} spare cells of the DEF are not in {path}: {' '.join(strays[:4])}")
    return spares


# The lists are read in the order given, oldest revision first. A line whose third word is
# retie_PIN records one pin put back on its group's tie: the spare keeps its other pins and its
# output, so it stays in use.
def read_used(paths, spares, components):
    listed = {}
    for path in paths:
        with open_text(path) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                name = words[0]
                if name not in components:
                    fail(f"{path}:{number}: {name} is not in the DEF")
                if name not in spares:
                    fail(f"{path}:{number}: {name} is not in the spare list")
                listed.setdefault(name, path)
    return listed


# A spare gate is in use when an input has left its group's ties or its output drives a pin. A
# spare flop is in use when D has left the low tie, because its clock, scan pins and QN always
# belong to the tree and the chain.
def used_in_def(name, spare, components, pins, nets, masters):
    master = spare["master"]
    group = spare["group"]
    ties = (f"{group}_low", f"{group}_high")
    if spare["kind"] == "SDFHx1":
        net = pins.get((name, "D"))
        return None if net == ties[0] else f"D on {net or 'no net'}"
    for pin, kind in masters[master]["pins"].items():
        if pin in masters[master]["supply"]:
            continue
        net = pins.get((name, pin))
        if kind == "OUTPUT":
            loads = [c for c in nets.get(net, []) if c != (name, pin)]
            if loads:
                return f"{pin} drives {loads[0][0]}/{loads[0][1]}"
        elif net not in ties:
            return f"{pin} on {net or 'no net'}"
    return None


def median(values):
    return statistics.median(values) if values else None


def um(value):
    return "none" if value is None else f"{value:.1f}"


def rst_table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="final DEF")
    parser.add_argument("--spares", required=True, help="spare list of the base layout")
    parser.add_argument("--used", nargs="*", default=[], help="lists of spares in use, first word the name")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", help="reStructuredText tables, also printed")
    parser.add_argument("--tsv", help="one row a unit")
    parser.add_argument("--free", help="the spare list's lines of the spares still free")
    args = parser.parse_args()

    for path in [args.placed, args.spares, *args.used, *args.lef]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    masters = read_lef(args.lef)
    units, components, nets = read_def(args.placed)
    pins = {}
    for net, connections in nets.items():
        for connection in connections:
            pins[connection] = net
    spares = read_spares(args.spares, components)
    listed = read_used(args.used, spares, components)

    # Spares in use, from the DEF and from the lists
    found = {}
    for name, spare in spares.items():
        if spare["kind"] in ("TIEHIx1", "TIELOx1"):
            continue
        reason = used_in_def(name, spare, components, pins, nets, masters)
        if reason:
            found[name] = reason
    used = set(found) | set(listed)
    listed_free = sorted(name for name in listed if name not in found)
    unlisted_used = sorted(name for name in found if name not in listed) if args.used else []

    # The spares still free, in the spare list's own format
    if args.free:
        with open(args.free, "w") as out, open_text(args.spares) as table:
            out.write(f"# Spare cells still free in {args.placed} (written by scripts/spare_reach.py)\n")
            for line in table:
                if line.startswith("#") or not line.strip():
                    out.write(line)
                elif line.split()[0] not in used:
                    out.write(line)

    # Spare flops on their clocks
    free_flops = []
    for name, spare in spares.items():
        if spare["kind"] != "SDFHx1":
            continue
        clock = trace_clock(name, components, pins, nets, masters)
        if clock != spare["clock"]:
            fail(f"spare flop {name} is on {clock or 'no traceable clock'} in the DEF, on {spare['clock']} in the list")
        if name not in used:
            x, y = centre(name, components, masters, units)[:2]
            free_flops.append((name, clock, x, y))
    free_gates = []
    for name, spare in spares.items():
        if spare["kind"] in LOGIC_KINDS and name not in used:
            x, y = centre(name, components, masters, units)[:2]
            free_gates.append((name, spare["group"], x, y))

    # The accumulator file's bins
    file_bins = set()
    for name in components:
        if not name.startswith(FILE_PREFIX):
            continue
        x, y, width, height = centre(name, components, masters, units)
        x1, y1, x2, y2 = x - width / 2, y - height / 2, x + width / 2, y + height / 2
        column = int(x1 / FILE_BIN_UM)
        while column * FILE_BIN_UM < x2:
            row = int(y1 / FILE_BIN_UM)
            while row * FILE_BIN_UM < y2:
                file_bins.add((column, row))
                row += 1
            column += 1

    # Every register against the nearest free flop on its clock and the nearest free logic gate
    registers = []
    untraced = 0
    for name, (master, _) in components.items():
        if not REGISTER.match(master) or SPARE_NAME.match(name):
            continue
        clock = trace_clock(name, components, pins, nets, masters)
        untraced += clock is None
        x, y = centre(name, components, masters, units)[:2]
        flops = [f for f in free_flops if clock is None or f[1] == clock]
        flop = min(flops, key=lambda f: math.hypot(f[2] - x, f[3] - y), default=None)
        gate = min(free_gates, key=lambda g: math.hypot(g[2] - x, g[3] - y), default=None)
        unit = name.split(".")[0] if "." in name else "top level"
        registers.append({
            "name": name, "unit": unit, "clock": clock or "untraced",
            "in_file_bins": (int(x / FILE_BIN_UM), int(y / FILE_BIN_UM)) in file_bins,
            "flop": flop and (flop[0], math.hypot(flop[2] - x, flop[3] - y)),
            "gate": gate and (gate[1], math.hypot(gate[2] - x, gate[3] - y)),
        })
    if not registers:
        fail(f"{args.placed}: no registers")

    found_units = {r["unit"] for r in registers}
    order = [u for u in UNIT_ORDER if u in found_units] + sorted(found_units - set(UNIT_ORDER))
    missing = [u for u in UNIT_ORDER if u not in found_units]
    if missing:
        fail(f"{args.placed}: no registers in {' '.join(missing)}")
    sets = [(unit, [r for r in registers if r["unit"] == unit]) for unit in order]
    sets.append(("in the accumulator file's bins", [r for r in registers if r["in_file_bins"]]))
    sets.append(("all registers", registers))

    rows = []
    tsv = ["unit\tregisters\tclocks\tflop_median_um\tflop_worst_um\tflop_worst_register\tflop_worst_spare"
           "\tgate_median_um\tgate_worst_um\tgate_worst_register\tgate_worst_group"]
    for label, members in sets:
        clocks = ", ".join(sorted({r["clock"] for r in members}))
        flop_values = [r["flop"][1] for r in members if r["flop"]]
        gate_values = [r["gate"][1] for r in members if r["gate"]]
        worst_flop = max((r for r in members if r["flop"]), key=lambda r: r["flop"][1], default=None)
        worst_gate = max((r for r in members if r["gate"]), key=lambda r: r["gate"][1], default=None)
        if len(flop_values) < len(members):
            flop_cells = (um(median(flop_values)) + f" ({len(members) - len(flop_values)} none)"
                          if flop_values else "none")
        else:
            flop_cells = um(median(flop_values))
        rows.append([label, f"{len(members):,}", clocks, flop_cells, um(max(flop_values, default=None)),
                     um(median(gate_values)), um(max(gate_values, default=None))])
        tsv.append("\t".join([
            label, str(len(members)), clocks, um(median(flop_values)), um(max(flop_values, default=None)),
            worst_flop["name"] if worst_flop else "-", worst_flop["flop"][0] if worst_flop else "-",
            um(median(gate_values)), um(max(gate_values, default=None)),
            worst_gate["name"] if worst_gate else "-", worst_gate["gate"][0] if worst_gate else "-"]))

    # Spares left, by kind
    groups = sorted({s["group"] for s in spares.values()})
    groups_with_gates = len({g[1] for g in free_gates})
    kind_rows = []
    for kind in SPARE_KINDS:
        names = [n for n, s in spares.items() if s["kind"] == kind]
        if kind in ("TIEHIx1", "TIELOx1"):
            kind_rows.append([kind, len(names), "ties", "-"])
            continue
        taken = [n for n in names if n in used]
        kind_rows.append([kind, len(names), len(taken), len(names) - len(taken)])
    flops_by_clock = {clock: sum(1 for f in free_flops if f[1] == clock) for clock in CLOCK_PORTS}

    out = [f"Spare reach of {args.placed}", ""]
    out.append(f"{len(groups)} spare groups, {groups_with_gates} of them with a free NAND2, NOR2, INV, AOI21 or "
               f"OAI21. Free spare flops: " + ", ".join(f"{n} on {c}" for c, n in flops_by_clock.items()) + ".")
    out.append(f"Spares in use: {len(used)} ({len(found)} by the DEF's connectivity, {len(listed)} listed"
               + (f" in {len(args.used)} list{'s' if len(args.used) > 1 else ''}" if args.used else ", no list given")
               + ").")
    out.append("")
    out.extend(rst_table(["Spare kind", "Cells", "In use", "Free"], kind_rows))
    out.append("")
    out.append("Distances are in um, centre to centre, to the nearest free spare flop on the register's own clock "
               "and to the nearest free NAND2, NOR2, INV, AOI21 or OAI21 of any group.")
    out.append("")
    out.extend(rst_table(["Unit", "Registers", "Clock", "Flop, median", "Flop, worst", "Gate, median", "Gate, worst"],
                         rows))
    if used:
        out.append("")
        in_use = [[name, found.get(name, "free"), "yes" if name in listed else "no"] for name in sorted(used)]
        out.extend(rst_table(["Spare in use", "In the DEF", "Listed"], in_use))
    if untraced:
        out.append("")
        out.append(f"{untraced} registers have no clock traceable to a port and are measured against every free flop.")
    if args.used:
        out.append("")
        out.append(f"Cross-check with the lists: listed but free in the DEF, {len(listed_free)}"
                   + (f" ({' '.join(listed_free[:6])})" if listed_free else "")
                   + f". In use in the DEF but in no list, {len(unlisted_used)}"
                   + (f" ({' '.join(unlisted_used[:6])})" if unlisted_used else "") + ".")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.table:
        with open(args.table, "w") as table:
            table.write(text)
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("\n".join(tsv) + "\n")


if __name__ == "__main__":
    main()
