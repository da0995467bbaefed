#!/usr/bin/env python3
"""Power, area and hold-buffer breakdown of a layout at the testbench's workload activity."""
import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys
import time

from scan_shift_sim import Failure, Netlist, ROOT, log_tail, model_ports, read_liberty, run_simulator, \
    write_cell_models

TESTBENCH = os.path.join(ROOT, "tb", "egc_tb.sv")
RESULT_LINE = re.compile(r"^(case |test |FIGURE |BENCH )")


# Activity

def result_lines(path):
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream if RESULT_LINE.match(line)]


def dump_span(path):
    """First and last time stamps of a VCD file, in its own units."""
    first = None
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        stream.seek(max(0, os.path.getsize(path) - (1 << 20)))
        stamps = re.findall(rb"^#(\d+)", stream.read(), flags=re.M)
    if first is None or not stamps:
        raise Failure("%s holds no time stamps" % path)
    return first, int(stamps[-1])


def write_wrapper(path, top, dump):
    with open(path, "w") as stream:
        stream.write("// Workload testbench with a dump of the netlist's own nets\n")
        stream.write("`timescale 1ns / 1ps\n\n")
        stream.write("module %s;\n\n" % top)
        stream.write("  egc_tb bench ();\n\n")
        stream.write("  initial begin\n")
        stream.write("    $dumpfile(\"%s\");\n" % dump)
        stream.write("    $dumpvars(1, bench.dut);\n")
        stream.write("  end\n\n")
        stream.write("endmodule\n")


def activity(arguments):
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    models = arguments.models.split()
    liberty = read_liberty(arguments.liberty.split(), netlist.masters())
    cells_path = os.path.join(out, "cells.v")
    write_cell_models(cells_path, liberty, netlist.masters(), set(model_ports(models)))

    # A dump left from an earlier run would pass for this one's
    dump = os.path.join(out, "workload.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    wrapper = os.path.join(out, arguments.top + ".sv")
    write_wrapper(wrapper, arguments.top, dump)
    with open(os.path.join(out, "files.f"), "w") as stream:
        for path in [cells_path] + [os.path.abspath(model) for model in models] + \
                    [os.path.abspath(arguments.netlist), TESTBENCH, wrapper]:
            stream.write(path + "\n")

    log_path = os.path.join(out, "sim.log")
    status = run_simulator(arguments.simulate, log_path)
    lines = result_lines(log_path)
    if status != 0 or "BENCH PASS" not in lines:
        raise Failure("simulator exit %d: %s" % (status, log_tail(log_path)))
    reference = result_lines(arguments.reference)
    if "BENCH PASS" not in reference:
        raise Failure("the RTL run did not pass: %s" % log_tail(arguments.reference))
    if lines != reference:
        different = next(index for index in range(max(len(lines), len(reference)))
                         if index >= len(lines) or index >= len(reference) or lines[index] != reference[index])
        raise Failure("netlist and RTL differ at result line %d: %r against %r" % (
            different + 1, lines[different] if different < len(lines) else "",
            reference[different] if different < len(reference) else ""))
    if not os.path.exists(dump):
        raise Failure("the simulator wrote no dump")
    first, last = dump_span(dump)
    summary = "activity PASS  netlist BENCH PASS with the RTL's %d result lines, dump %.0f MB from %d to %d ps (%.0f s)" % (
        len(lines), os.path.getsize(dump) / 1e6, first, last, time.time() - start)
    with open(os.path.join(out, "activity.txt"), "w") as stream:
        stream.write(summary + "\n")
        stream.write("dump %d %d\n" % (first, last))
    print(summary)


# Reading the layout tool's output

def clean(name):
    return name.replace("\\", "")


def read_tsv(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        raise Failure("%s is empty" % path)
    return rows


def read_power(path):
    with open(path) as stream:
        entries = json.load(stream)
    return {clean(entry["name"]): (entry["internal"], entry["switching"], entry["leakage"]) for entry in entries}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_record(path):
    chains = collections.defaultdict(list)
    current = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("chain"):
                current = int(fields[1])
            elif current is not None:
                chains[current].append(clean(fields[0]))
    return chains


# Groups

POWER_GROUPS = [
    "SRAM macros",
    "Clock tree buffers and inverters",
    "Clock gates",
    "Register clock pins",
    "Registers",
    "Accumulator file registers",
    "Accumulator file logic",
    "Hold buffers",
    "Setup repair buffers",
    "Port buffers",
    "Other logic",
]
AREA_ONLY_GROUPS = ["Taps", "Fill and decap"]


def cell_group(cell):
    name, master = cell["name"], cell["master"]
    if cell["memory"] == "1":
        return "SRAM macros"
    if master.startswith("TAPCELL"):
        return "Taps"
    if master.startswith(("FILLER", "DECAP")):
        return "Fill and decap"
    if cell["clock_gate"] == "1":
        return "Clock gates"
    if cell["clock_tree"] == "1":
        return "Clock tree buffers and inverters"
    if name.startswith("hold"):
        return "Hold buffers"
    if name.startswith("rebuffer"):
        return "Setup repair buffers"
    if name.startswith("port_buffer"):
        return "Port buffers"
    if name.startswith("u_acc."):
        return "Accumulator file registers" if cell["sequential"] == "1" else "Accumulator file logic"
    if cell["sequential"] == "1":
        return "Registers"
    return "Other logic"


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not match:
        return "SRAM" if master.startswith("fakeram") else "other"
    return {"L": "LVT", "SL": "SLVT", "R": "RVT"}.get(match.group(1), match.group(1))


def unit_group(name):
    """First level of an instance name, with the macros and ports apart."""
    name = clean(name)
    if "/" not in name:
        return "ports"
    instance = name.rsplit("/", 1)[0]
    if instance.endswith("u_macro"):
        return "SRAM"
    return instance.split(".")[0] if "." in instance else "top"


def end_group(name):
    name = clean(name)
    group = unit_group(name)
    pin = name.rsplit("/", 1)[-1]
    if group == "SRAM":
        return "SRAM " + re.sub(r"\[\d+\]$", "", pin)
    if pin == "ENA":
        return group + " clock gate"
    if pin == "SI":
        return group + " scan input"
    return group


# Tables

def table(headers, rows):
    """Plain text table, the first column left and the rest right aligned."""
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def milliwatts(value):
    return "%.3f" % (value * 1e3)


def median(values):
    return "%.1f" % statistics.median(values) if values else "-"


def quartiles(values):
    low, middle, high = statistics.quantiles(values, n=4)
    return "quartiles %.1f, %.1f and %.1f ps, least %.1f ps" % (low, middle, high, min(values))


def power_tables(folder, report):
    cells = read_tsv(os.path.join(folder, "cells.tsv"))
    power = read_power(os.path.join(folder, "power.json"))
    clock_only = read_power(os.path.join(folder, "clock_pins.json"))
    for cell in cells:
        cell["name"] = clean(cell["name"])
        cell["group"] = cell_group(cell)
    missing = [cell["name"] for cell in cells if cell["name"] not in power]
    if missing:
        raise Failure("%d cells have no power, first %s" % (len(missing), missing[0]))
    clocked = [cell for cell in cells if (cell["sequential"] == "1" or cell["memory"] == "1") and cell["clock_gate"] == "0"]
    if len(clock_only) != len(clocked) or any(cell["name"] not in clock_only for cell in clocked):
        raise Failure("the clock-only pass covers %d cells, the registers and macros are %d" % (
            len(clock_only), len(clocked)))

    sums = {group: [0.0, 0.0, 0.0] for group in POWER_GROUPS + AREA_ONLY_GROUPS}
    counts = collections.Counter()
    areas = collections.Counter()
    flavours = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    gating = collections.defaultdict(lambda: [0, 0.0])
    registers = 0
    for cell in cells:
        group = cell["group"]
        internal, switching, leakage = power[cell["name"]]
        clock_internal = clock_only[cell["name"]][0] if cell["name"] in clock_only else 0.0
        gate = "behind clock gates" if cell["gated"] == "1" else "ungated"
        if group == "SRAM macros":
            gating["SRAM clock pins, " + gate][0] += 1
            gating["SRAM clock pins, " + gate][1] += clock_internal
        elif cell["name"] in clock_only:
            registers += 1
            sums["Register clock pins"][0] += clock_internal
            internal -= clock_internal
            gating["Register clock pins, " + gate][0] += 1
            gating["Register clock pins, " + gate][1] += clock_internal
        elif group in ("Clock tree buffers and inverters", "Clock gates"):
            key = "Clock gates" if group == "Clock gates" else "Tree buffers and inverters, " + gate
            gating[key][0] += 1
            gating[key][1] += internal + switching + leakage
        for index, value in enumerate((internal, switching, leakage)):
            sums[group][index] += value
        counts[group] += 1
        areas[group] += float(cell["footprint"] if group in AREA_ONLY_GROUPS else cell["area"])
        if group not in AREA_ONLY_GROUPS:
            entry = flavours[flavour(cell["master"])]
            entry[0] += 1
            entry[1] += float(cell["area"])
            entry[2] += sum(power[cell["name"]][:2])
            entry[3] += power[cell["name"]][2]
    counts["Register clock pins"] = registers

    total = [sum(sums[group][index] for group in POWER_GROUPS) for index in range(3)]
    grand = sum(total)
    with open(os.path.join(folder, "groups.rpt")) as stream:
        match = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", stream.read(), flags=re.M)
    if not match:
        raise Failure("no total in the power report")
    reported = float(match.group(4))
    if abs(grand - reported) > 1e-3 * reported:
        raise Failure("the cells add up to %.4f mW, the power report says %.4f mW" % (grand * 1e3, reported * 1e3))

    rows = []
    for group in POWER_GROUPS:
        internal, switching, leakage = sums[group]
        rows.append([group, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(internal + switching + leakage), "%.1f" % (100 * (internal + switching + leakage) / grand)])
    logic = [sum(sums[group][index] for group in POWER_GROUPS[1:]) for index in range(3)]
    rows.append(["Logic (all but the SRAMs)"] + [milliwatts(value) for value in logic] +
                [milliwatts(sum(logic)), "%.1f" % (100 * sum(logic) / grand)])
    rows.append(["Total"] + [milliwatts(value) for value in total] + [milliwatts(grand), "100.0"])
    report.append("Power by group at TT, workload activity (mW)\n")
    report.append(table(["Group", "Internal", "Switching", "Leakage", "Total", "Share %"], rows))
    report.append("\nThe cells add up to the power report's total of %.3f mW. Register clock pins: internal power "
                  "of the %d registers with every pin but the clock held still at its own duty." % (
                      reported * 1e3, registers))

    report.append("\nClock network by gating (mW)\n")
    rows = [[key, gating[key][0], milliwatts(gating[key][1])] for key in sorted(gating)]
    report.append(table(["Part", "Cells", "Power"], rows))
    report.append("SRAM clock pins: internal power of the macros with every pin but the clock held still.")

    dynamic = total[0] + total[1]
    report.append("\nLeakage against dynamic power by cell flavour, without taps and fill (mW)\n")
    rows = []
    for name in sorted(flavours, key=lambda key: -flavours[key][0]):
        count, area, dynamic_power, leakage = flavours[name]
        rows.append([name, count, "%.1f" % area, milliwatts(dynamic_power), milliwatts(leakage),
                     "%.1f" % (100 * leakage / (dynamic_power + leakage))])
    rows.append(["Total", sum(entry[0] for entry in flavours.values()), "%.1f" % sum(entry[1] for entry in flavours.values()),
                 milliwatts(dynamic), milliwatts(total[2]), "%.1f" % (100 * total[2] / grand)])
    report.append(table(["Flavour", "Cells", "Area um2", "Dynamic", "Leakage", "Leakage %"], rows))

    report.append("\nCell area and count by group (taps and fill by their outline)\n")
    standard = sum(areas[group] for group in POWER_GROUPS[1:])
    rows = []
    for group in POWER_GROUPS + AREA_ONLY_GROUPS:
        if group == "Register clock pins":
            continue
        share = "%.1f" % (100 * areas[group] / standard) if group in POWER_GROUPS[1:] else "-"
        rows.append([group, counts[group], "%.1f" % areas[group], share])
    rows.append(["Standard cells without taps and fill",
                 sum(counts[group] for group in POWER_GROUPS[1:] if group != "Register clock pins"),
                 "%.1f" % standard, "100.0"])
    report.append(table(["Group", "Cells", "Area um2", "Share of standard cells %"], rows))


def step_kind(step):
    if step["launch"].startswith("scan_in") or step["capture"].startswith("scan_out"):
        return "port"
    if step["launch_net"] == step["capture_net"]:
        return "same leaf"
    if step["launch_gates"] != step["capture_gates"]:
        return "clock gate"
    if step["launch_parent"] == step["capture_parent"]:
        return "sibling leaf"
    return "other leaf"


def path_figures(path, margin):
    """Skew, data delay without the hold buffers, hold requirement and cause of one early path."""
    launch, capture, crpr = float(path["launch"]), float(path["capture"]), float(path["crpr"])
    skew = capture + crpr - launch
    requirement = float(path["required"]) - capture - crpr
    data = float(path["arrival"]) - launch - float(path["hold_delay"])
    without = data - skew - requirement
    if without >= margin:
        cause = "met without"
    elif skew <= 0:
        cause = "short path"
    elif data - requirement >= margin:
        cause = "skew"
    else:
        cause = "both"
    return skew, data, requirement, without, cause


CAUSES = ["skew", "short path", "both", "met without"]


def read_names(path):
    with open(path) as stream:
        return {clean(line.strip()) for line in stream if line.strip()}


STAGES = ["repair on placement", "repair on global routes", "after global routing"]


def hold_tables(final_func, final_shift, before_func, before_shift, stage_names, record, margin, out, report):
    holds = {clean(row["name"]): row for row in read_tsv(os.path.join(final_func, "holds.tsv"))}
    repaired, routed = stage_names
    stage_of = {name: STAGES[0] if name in repaired else STAGES[1] if name in routed else STAGES[2] for name in holds}
    steps = read_tsv(os.path.join(final_shift, "steps.tsv"))
    shift_ends = {clean(row["endpoint"]): row for row in read_tsv(os.path.join(final_shift, "ends.tsv"))}
    before_shift_ends = {clean(row["endpoint"]): row for row in read_tsv(os.path.join(before_shift, "ends.tsv"))}
    before_func_ends = {clean(row["endpoint"]): row for row in read_tsv(os.path.join(before_func, "ends.tsv"))}
    before_steps = read_tsv(os.path.join(before_shift, "steps.tsv"))

    # The chains of both layouts against the record of the reorder stage
    chains = collections.defaultdict(list)
    for step in steps:
        if not step["capture"].startswith("scan_out"):
            chains[int(step["chain"])].append(clean(step["capture"]))
    before_chains = collections.defaultdict(list)
    for step in before_steps:
        if not step["capture"].startswith("scan_out"):
            before_chains[int(step["chain"])].append(clean(step["capture"]))
    if dict(chains) != dict(record) or dict(before_chains) != dict(record):
        raise Failure("the chains traced in the layouts differ from the scan chain record")

    # Shift paths: the hold buffers that the walk back from each scan input meets
    step_of = {}
    for step in steps:
        step["cell_list"] = [] if step["cells"] == "-" else [clean(cell) for cell in step["cells"].split(",")]
        step["kind"] = step_kind(step)
        for cell in step["cell_list"]:
            if cell.startswith("hold"):
                step_of[cell] = step
    unknown = sorted(set(step_of) - set(holds))
    if unknown:
        raise Failure("hold buffers %s are on scan steps but not in the layout" % ", ".join(unknown[:3]))

    shift_only, mixed, functional = [], [], []
    for name, row in holds.items():
        ends = [clean(end) for end in row["ends"].split()]
        if name in step_of:
            step = step_of[name]
            others = [end for end in ends if not end.endswith("/SI") and end.split("/")[0] not in step["cell_list"]
                      and end != clean(step["capture"])]
            (mixed if others else shift_only).append(name)
        else:
            functional.append(name)
    report.append("\nHold buffers: %d, of them %d on shift paths only, %d on shift paths that also feed functional pins, "
                  "%d on functional paths only" % (len(holds), len(shift_only), len(mixed), len(functional)))

    # Shift steps by kind
    kinds = ["same leaf", "sibling leaf", "other leaf", "clock gate", "port"]
    by_kind = {kind: [] for kind in kinds}
    step_rows = []
    for step in steps:
        endpoint = clean(step["capture"]) if step["capture"].startswith("scan_out") else clean(step["capture"]) + "/SI"
        path = shift_ends.get(endpoint)
        before = before_shift_ends.get(endpoint)
        if path is None or before is None:
            raise Failure("no early path ends at %s in shift mode" % endpoint)
        skew, data, requirement, without, cause = path_figures(path, margin)
        before_skew = path_figures(before, margin)[0]
        holds_here = len([cell for cell in step["cell_list"] if cell.startswith("hold")])
        entry = {"step": step, "holds": holds_here, "skew": skew, "cause": cause, "slack": float(path["slack"]),
                 "before_slack": float(before["slack"]), "before_skew": before_skew}
        by_kind[step["kind"]].append(entry)
        step_rows.append([step["chain"], step["position"], clean(step["launch"]), clean(step["capture"]), step["kind"],
                          holds_here, "%.1f" % skew, "%.1f" % data, "%.1f" % requirement, "%.1f" % without, cause,
                          path["slack"], before["slack"], "%.1f" % before_skew])
    with open(os.path.join(out, "scan_steps.tsv"), "w") as stream:
        stream.write("chain\tposition\tlaunch\tcapture\tkind\tholds\tskew\tdata_without_holds\trequirement\t"
                     "slack_without_holds\tcause\tslack\tslack_before_repair\tskew_before_repair\n")
        for row in step_rows:
            stream.write("\t".join(str(value) for value in row) + "\n")

    report.append("\nShift paths by scan step, shift mode at FF (skew = capture less launch clock arrival, with "
                  "reconvergence credit, ps)\n")
    rows = []
    for kind in kinds:
        entries = by_kind[kind]
        buffered = [entry for entry in entries if entry["holds"]]
        rows.append([kind, len(entries), len(buffered), sum(entry["holds"] for entry in entries),
                     median([entry["skew"] for entry in entries]),
                     "%.1f" % max(entry["skew"] for entry in entries) if entries else "-",
                     median([entry["skew"] for entry in buffered]),
                     len([entry for entry in entries if entry["before_slack"] < margin])])
    rows.append(["Total", len(steps), sum(row[2] for row in rows), sum(row[3] for row in rows), "", "", "",
                 sum(row[7] for row in rows)])
    report.append(table(["Step", "Steps", "With buffers", "Buffers", "Skew median", "Skew max",
                         "Skew median, buffered", "Below margin before repair"], rows))
    buffered = [entry for kind in kinds for entry in by_kind[kind] if entry["holds"]]
    causes = collections.Counter(entry["cause"] for entry in buffered)
    report.append("Buffered steps by cause: " + ", ".join("%s %d" % (cause, causes[cause]) for cause in CAUSES))
    report.append("Hold slack of the buffered steps: " + quartiles([entry["slack"] for entry in buffered]))
    cause_of = {}
    for kind in kinds:
        for entry in by_kind[kind]:
            for cell in entry["step"]["cell_list"]:
                if cell.startswith("hold"):
                    cause_of[cell] = entry["cause"]

    # Functional paths: the worst early path through each buffer, in the functional mode
    endpoints = {}
    pairs = collections.defaultdict(lambda: {"buffers": 0, "ends": set()})
    unpathed = []
    for name in functional + mixed:
        row = holds[name]
        if row["endpoint"] == "-":
            unpathed.append(name)
            continue
        endpoint = clean(row["endpoint"])
        key = (unit_group(row["startpoint"]), end_group(endpoint))
        pairs[key]["buffers"] += 1
        pairs[key]["ends"].add(endpoint)
        if endpoint not in endpoints or float(row["slack"]) < float(endpoints[endpoint]["slack"]):
            endpoints[endpoint] = row
    if unpathed:
        raise Failure("no timed path passes hold buffers %s" % ", ".join(unpathed[:3]))

    figures = {}
    end_rows = []
    for endpoint, row in endpoints.items():
        skew, data, requirement, without, cause = path_figures(row, margin)
        before = before_func_ends.get(endpoint)
        before_slack = float(before["slack"]) if before else None
        figures[endpoint] = (skew, data, requirement, without, cause, before_slack)
        end_rows.append([endpoint, clean(row["startpoint"]), unit_group(row["startpoint"]), end_group(endpoint),
                         "%.1f" % float(row["launch"]), "%.1f" % float(row["capture"]), "%.1f" % skew, "%.1f" % data,
                         "%.1f" % requirement, row["holds"], row["hold_delay"], row["slack"], "%.1f" % without, cause,
                         "-" if before is None else before["slack"]])
    with open(os.path.join(out, "repaired_endpoints.tsv"), "w") as stream:
        stream.write("endpoint\tstartpoint\tstart_group\tend_group\tlaunch\tcapture\tskew\tdata_without_holds\t"
                     "requirement\tholds\thold_delay\tslack\tslack_without_holds\tcause\tslack_before_repair\n")
        for row in sorted(end_rows):
            stream.write("\t".join(str(value) for value in row) + "\n")

    report.append("\nFunctional hold buffers by start and end group, functional mode with scan enable free at FF "
                  "(medians over the repaired endpoints, ps)\n")
    rows = []
    ordered = sorted(pairs.items(), key=lambda item: (-item[1]["buffers"], item[0]))
    for (start, end), entry in ordered:
        values = [figures[endpoint] for endpoint in entry["ends"]]
        causes = collections.Counter(value[4] for value in values)
        rows.append(["%s to %s" % (start, end), entry["buffers"], len(entry["ends"]),
                     median([value[0] for value in values]), median([value[1] for value in values]),
                     median([value[2] for value in values])] + [causes[cause] for cause in CAUSES] +
                    [len([value for value in values if value[5] is not None and value[5] < margin])])
    all_values = list(figures.values())
    causes = collections.Counter(value[4] for value in all_values)
    rows.append(["Total", sum(entry["buffers"] for entry in pairs.values()), len(figures),
                 median([value[0] for value in all_values]), median([value[1] for value in all_values]),
                 median([value[2] for value in all_values])] + [causes[cause] for cause in CAUSES] +
                [len([value for value in all_values if value[5] is not None and value[5] < margin])])
    report.append(table(["Start to end", "Buffers", "Ends", "Skew", "Data", "Hold req."] +
                        [cause.capitalize() for cause in CAUSES] + ["Below margin before"], rows))
    report.append("Data: path delay from the launch clock pin without the hold buffers' own delay. Hold req.: "
                  "hold time and uncertainty. Met without: the path would keep %s ps without its buffers." % margin)
    report.append("Hold slack of the repaired endpoints: " + quartiles([float(row["slack"]) for row in endpoints.values()]))

    # SRAM inputs by macro: its clock against the clocks that launch into it
    macros = collections.defaultdict(lambda: {"buffers": 0, "rows": []})
    for name in functional + mixed:
        endpoint = clean(holds[name]["endpoint"])
        if unit_group(endpoint) == "SRAM":
            macros[endpoint.rsplit("/", 1)[0]]["buffers"] += 1
    for endpoint, row in endpoints.items():
        if unit_group(endpoint) == "SRAM":
            macros[endpoint.rsplit("/", 1)[0]]["rows"].append(row)
    report.append("\nHold buffers at SRAM inputs by macro, FF (medians over its repaired inputs, ps)\n")
    rows = []
    for macro in sorted(macros):
        entry = macros[macro]
        rows.append([macro, entry["buffers"], len(entry["rows"]),
                     median([float(row["capture"]) for row in entry["rows"]]),
                     median([float(row["launch"]) for row in entry["rows"]]),
                     median([path_figures(row, margin)[0] for row in entry["rows"]])])
    rows.append(["Total", sum(row[1] for row in rows), sum(row[2] for row in rows), "", "", ""])
    report.append(table(["Macro", "Buffers", "Inputs", "Clock pin, late", "Launch clock, early", "Skew"], rows))

    # When each buffer was added, and whether its path still needs it
    for name in functional:
        cause_of[name] = figures[clean(holds[name]["endpoint"])][4]
    report.append("\nHold buffers by the stage that added them\n")
    rows = []
    for stage in STAGES:
        names = [name for name in holds if stage_of[name] == stage]
        shift = [name for name in names if name in step_of]
        rows.append([stage, len(names), len(shift), len(names) - len(shift),
                     len([name for name in shift if cause_of[name] == "met without"]),
                     len([name for name in names if name not in step_of and cause_of[name] == "met without"])])
    rows.append(["Total"] + [sum(row[column] for row in rows) for column in range(1, 6)])
    report.append(table(["Stage", "Buffers", "Shift", "Functional", "Shift, met without", "Functional, met without"],
                        rows))
    with open(os.path.join(out, "unneeded_holds.txt"), "w") as stream:
        for name in sorted(name for name in holds if cause_of[name] == "met without"):
            stream.write(name + "\n")


def tables(arguments):
    report = []
    with open(os.path.join(arguments.activity, "activity.txt")) as stream:
        summary, span = stream.read().splitlines()
    first, last = (int(value) for value in span.split()[1:])
    figures = " ".join(line for line in result_lines(os.path.join(arguments.activity, "sim.log"))
                       if line.startswith(("FIGURE", "BENCH")))
    sources = dict(line.split("\t") for line in open(os.path.join(arguments.power, "nets.tsv")).read().splitlines())
    nets = sum(int(count) for count in sources.values())
    dumped = int(sources.get("vcd", 0))
    clocked = int(sources.get("clock", 0))
    report.append("Workload activity: netlist simulation without cell delays, %s" % figures)
    report.append("Dump read from %d to %d ps (%.1f us)" % (first, last, (last - first) / 1e6))
    report.append("Nets with activity from the dump: %d of %d (%.2f%%), ungated clock nets at the clock's rate: %d, "
                  "others: %d" % (dumped, nets, 100.0 * dumped / nets, clocked, nets - dumped - clocked))
    report.append("")
    power_tables(arguments.power, report)
    settings = read_settings(arguments.settings.split())
    margin = float(settings["hold_margin"])
    hold_tables(arguments.final_func, arguments.final_shift, arguments.before_func, arguments.before_shift,
                (read_names(arguments.repair_holds), read_names(arguments.route_holds)), read_record(arguments.record),
                margin, arguments.out, report)
    text = "\n".join(report) + "\n"
    with open(os.path.join(arguments.out, "breakdown.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")


def trial(arguments):
    with open(arguments.holds) as stream:
        names = set(stream.read().split())
    count = len(names)
    cells = {clean(cell["name"]): cell for cell in read_tsv(os.path.join(arguments.power, "cells.tsv"))}
    power = read_power(os.path.join(arguments.power, "power.json"))
    area = sum(float(cells[name]["area"]) for name in names)
    watts = sum(sum(power[name]) for name in names)
    rows = {row["netlist"]: row for row in read_tsv(arguments.result)}
    if set(rows) != {"kept", "removed"}:
        raise Failure("%s lacks a netlist" % arguments.result)
    removed = int(rows["kept"]["hold_buffers"]) - int(rows["removed"]["hold_buffers"])
    if removed != count:
        raise Failure("%d of the %d hold buffers were taken out" % (removed, count))
    lines = ["", "Trial: the %d buffers marked met without (%.1f um2, %.3f mW at TT) taken out, FF, functional mode "
                 "with scan enable free, wires estimated from placement" % (count, area, watts * 1e3), ""]
    lines.append(table(["Netlist", "Hold buffers", "Ends below margin", "Ends below 0", "Worst slack ps"],
                       [[name, rows[name]["hold_buffers"], rows[name]["below_margin"], rows[name]["below_zero"],
                         rows[name]["worst"]] for name in ("kept", "removed")]))
    text = "\n".join(lines) + "\n"
    with open(arguments.summary, "a") as stream:
        stream.write(text)
    print(text, end="")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("activity", help="simulate the workload on the netlist and dump its nets")
    run.add_argument("--netlist", required=True)
    run.add_argument("--liberty", required=True, help="standard-cell Liberty files, space separated")
    run.add_argument("--models", required=True, help="models of the macros and the clock gate")
    run.add_argument("--top", required=True, help="name of the wrapper around the testbench")
    run.add_argument("--reference", required=True, help="log of the same run on the RTL")
    run.add_argument("--out", required=True)
    run.add_argument("--simulate", required=True, help="simulator command, which reads OUT/files.f")
    tabulate = commands.add_parser("tables", help="tables from the layout tool's output")
    tabulate.add_argument("--activity", required=True)
    tabulate.add_argument("--power", required=True)
    tabulate.add_argument("--final-func", required=True)
    tabulate.add_argument("--final-shift", required=True)
    tabulate.add_argument("--before-func", required=True)
    tabulate.add_argument("--before-shift", required=True)
    tabulate.add_argument("--repair-holds", required=True, help="hold buffers of the repair stage's database")
    tabulate.add_argument("--route-holds", required=True, help="hold buffers of the global route stage's database")
    tabulate.add_argument("--record", required=True, help="scan chain record of the reorder stage")
    tabulate.add_argument("--settings", required=True, help="layout settings files, in the order they are read")
    tabulate.add_argument("--out", required=True)
    check = commands.add_parser("trial", help="add the removal trial to the summary")
    check.add_argument("--holds", required=True, help="hold buffers taken out")
    check.add_argument("--power", required=True, help="output of the power step")
    check.add_argument("--result", required=True)
    check.add_argument("--summary", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        if arguments.command == "activity":
            activity(arguments)
        elif arguments.command == "tables":
            tables(arguments)
        else:
            trial(arguments)
    except Failure as failure:
        print("breakdown FAIL  %s" % failure)
        sys.exit(1)


if __name__ == "__main__":
    main()
