#!/usr/bin/env python3
# Checks in a DEF that every output port is driven by a cell of its own and that no net reaches two ports.
import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"(?:\\.|[^\s\\;])+|;")  # a backslash escapes the next character, ';' always ends
DRIVES = ("OUTPUT", "INOUT")


def lef_directions(paths):
    """{(cell, pin): direction} of the MACROs of the LEF files."""
    dirs = {}
    for path in paths:
        macro = pin = None
        with open(path) as f:
            for line in f:
                t = line.split("#", 1)[0].split()
                if len(t) < 2:
                    continue
                if t[0] == "MACRO":
                    macro, pin = t[1], None
                elif t[0] == "PIN" and macro:
                    pin = t[1]
                elif t[0] == "DIRECTION" and macro and pin:
                    dirs[(macro, pin)] = t[1]
                elif t[0] == "END" and t[1] == pin:
                    pin = None
                elif t[0] == "END" and t[1] == macro:
                    macro = None
    return dirs


def read_def(path):
    """Returns components {name: cell}, pins {name: (direction, net)} and nets {name: [(comp, pin)]}
    where comp is PIN for a port. Routing is skipped without tokenizing lines that have no ';'."""
    comps, pins, nets = {}, {}, {}
    section, stmt, net, conn, state = None, None, None, None, "idle"
    with open(path) as f:
        for line in f:
            if ";" not in line and (state == "skip" or section is None and stmt not in (None, ["END"])):
                continue
            for tok in TOKEN.findall(line):
                if section is None:  # other statements and sections are skipped up to each ';'
                    if stmt is None and tok in ("COMPONENTS", "PINS", "NETS"):
                        section = tok
                        stmt = []  # the count, up to ';'
                    elif stmt == ["END"] or tok == ";":
                        stmt = None  # END <section> has no ';'
                    elif stmt is None:
                        stmt = [tok]
                    continue
                if state == "skip":
                    if tok == ";":
                        state = "idle"
                elif state == "idle":
                    if stmt is not None:  # section header tail
                        if tok == ";":
                            stmt = None
                    elif tok == "END":
                        state = "end"
                    elif tok == "-":
                        state = "name" if section == "NETS" else "stmt"
                        stmt = [] if section != "NETS" else None
                    else:
                        raise ValueError(f"{section}: unexpected {tok!r}")
                elif state == "end":
                    if tok != section:
                        raise ValueError(f"END {tok} inside {section}")
                    section, state = None, "idle"
                elif state == "stmt":  # COMPONENTS and PINS: collect the whole statement
                    if tok != ";":
                        stmt.append(tok)
                        continue
                    if not stmt:
                        raise ValueError(f"{section}: empty statement")
                    if section == "COMPONENTS":
                        comps[stmt[0]] = stmt[1]
                    else:
                        keys = {stmt[i]: stmt[i + 1] for i in range(1, len(stmt) - 1) if stmt[i - 1] == "+"}
                        pins[stmt[0]] = (keys.get("DIRECTION"), keys.get("NET"))
                    stmt, state = None, "idle"
                elif state == "name":
                    net, state = tok, "conn"
                    nets[net] = []
                elif state == "conn":
                    if conn is not None:
                        if tok == ")":
                            if conn[:1] == ["MUSTJOIN"]:
                                conn = conn[1:]
                            if len(conn) < 2:
                                raise ValueError(f"net {net}: connection {conn}")
                            nets[net].append((conn[0], conn[1]))
                            conn = None
                        elif tok == ";":
                            raise ValueError(f"net {net}: ';' inside a connection")
                        else:
                            conn.append(tok)
                    elif tok == "(":
                        conn = []
                    elif tok == "+":
                        state = "skip"
                    elif tok == ";":
                        state = "idle"
                    else:
                        raise ValueError(f"net {net}: unexpected {tok!r}")
    if section is not None or state != "idle" or stmt not in (None, ["END"]):
        raise ValueError(f"file ends inside {section or 'a statement'}")
    if not pins or not nets:
        raise ValueError("no PINS or no NETS section")
    return comps, pins, nets


def main():
    parser = argparse.ArgumentParser(description="Checks that output ports are driven by cells of their own.")
    parser.add_argument("def_file", metavar="DEF", help="layout DEF")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(f"{platform}/lef/*.lef")),
                        help="LEF files giving the cells' pin directions (default: the platform's)")
    args = parser.parse_args()
    try:
        dirs = lef_directions(args.lef)
        comps, pins, nets = read_def(args.def_file)
    except (OSError, ValueError) as err:
        print(f"port_nets_check: FAIL: cannot read the inputs: {err}")
        return 2
    if not dirs:
        print("port_nets_check: FAIL: no cell pin directions in the LEF files")
        return 2

    # The ports of each net, from the PINS section and from the nets' PIN entries alike
    ports = {}
    mismatched = []
    for name, (_, net) in pins.items():
        if net is not None:
            ports.setdefault(net, set()).add(name)
    for net, conns in nets.items():
        for comp, pin in conns:
            if comp == "PIN":
                ports.setdefault(net, set()).add(pin)
                if pin not in pins or pins[pin][1] != net:
                    mismatched.append(f"port {pin}: on net {net} in NETS, on {pins.get(pin, (0, None))[1]} in PINS")
    for name, (_, net) in pins.items():
        if net in nets and ("PIN", name) not in nets[net]:
            mismatched.append(f"port {name}: on net {net} in PINS, not among the net's connections")

    def describe(net):
        port_text = " ".join(f"{p}({pins.get(p, ('?',))[0]})" for p in sorted(ports.get(net, ())))
        cells = [f"{c}/{p}" + ("*" if dirs.get((comps.get(c), p)) in DRIVES else "")
                 for c, p in nets.get(net, []) if c != "PIN"]
        return f"net {net}: ports {port_text}; cell pins {' '.join(cells) or '(none)'}"

    shared, not_alone, undriven, unknown = [], [], [], []
    for net in sorted(ports):
        if len(ports[net]) > 1:
            shared.append(describe(net))
        if not any(pins.get(p, (None,))[0] == "OUTPUT" for p in ports[net]):
            continue
        if net not in nets:
            undriven.append(f"net {net}: ports {' '.join(sorted(ports[net]))}; not in NETS")
            continue
        cells = [(c, p) for c, p in nets[net] if c != "PIN"]
        missing = [f"{c}/{p}" for c, p in cells if (comps.get(c), p) not in dirs]
        if missing:
            unknown.append(f"net {net}: no direction known for {' '.join(missing)}")
        if not any(dirs.get((comps.get(c), p)) in DRIVES for c, p in cells):
            undriven.append(describe(net))
        elif len(cells) > 1:
            not_alone.append(describe(net))
    for name, (direction, net) in sorted(pins.items()):
        if direction == "OUTPUT" and net is None:
            undriven.append(f"port {name}: no net")

    groups = [("nets reaching two or more ports", shared),
              ("output ports whose driver also drives other pins", not_alone),
              ("output ports with no cell driver", undriven),
              ("cell pins of unknown direction", unknown),
              ("ports whose PINS and NETS entries disagree", mismatched)]
    for title, lines in groups:
        if lines:
            print(f"{title} ({len(lines)}):")
            for line in lines:
                print(f"  {line}")
    outputs = sum(d == "OUTPUT" for d, _ in pins.values())
    failures = sum(len(lines) for _, lines in groups)
    counts = ", ".join(f"{len(lines)} {title}" for title, lines in groups)
    print(f"port_nets_check: {'FAIL' if failures else 'ok'}: {len(pins)} ports ({outputs} outputs)"
          f" on {len(ports)} nets of {len(nets)}; {counts} (* marks a driver)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
