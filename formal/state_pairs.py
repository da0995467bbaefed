#!/usr/bin/env python3
"""Add state-pair assertions to a flattened two-copy miter.

Reads a flattened design in RTLIL text form, finds every flip-flop and latch of the frozen copy,
pairs it by name with the register of the same name in the mutated copy, and adds one assertion
per register that the two hold the same value in every step. Registers named with --skip get no
pair assertion; the proof must state their relation itself. The result is an RTLIL file.

Every register of either copy must be paired or skipped; any other case is an error, so that the
equality cannot silently cover less state than the miter holds.

Usage: state_pairs.py IN.il OUT.il --top MODULE --pair FROZEN=MUTANT [--pair ...] [--skip NAME ...]
"""

import argparse
import re
import sys

STATE_CELLS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$ff", "$dlatch", "$adlatch", "$dlatchsr",
}


def fail(message):
    print(f"state_pairs: error: {message}", file=sys.stderr)
    sys.exit(1)


def parse_sigspec(text):
    """Split a sigspec into chunks (wire, msb, lsb) or raise on anything else."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed sigspec {text!r}")
        inner = text[1:-1].strip()
        parts = re.findall(r"\\\S+(?: \[\d+(?::\d+)?\])?|\S+", inner)
        chunks = []
        for part in parts:
            chunks.extend(parse_sigspec(part))
        return chunks
    match = re.fullmatch(r"(\\\S+)(?: \[(\d+)(?::(\d+))?\])?", text)
    if not match:
        fail(f"unparsed sigspec {text!r}")
    wire, msb, lsb = match.group(1), match.group(2), match.group(3)
    if msb is None:
        return [(wire, None, None)]
    return [(wire, int(msb), int(lsb) if lsb is not None else int(msb))]


def chunk_text(wire, msb, lsb):
    if msb is None:
        return wire
    if msb == lsb:
        return f"{wire} [{msb}]"
    return f"{wire} [{msb}:{lsb}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pair", action="append", required=True,
                        help="instance path of a frozen copy and of its mutated copy, FROZEN=MUTANT")
    parser.add_argument("--skip", action="append", default=[],
                        help="register by its path inside the copy, or one field of it as 'PATH [MSB:LSB]' "
                             "as the netlist slices it, left unpaired")
    parser.add_argument("--zero-before", metavar="WIRE",
                        help="1-bit register that is 0 only before the first clock edge: every flip-flop of the "
                             "module is asserted to hold its initial value while it is 0, so that no proof step "
                             "starts from a state before the first edge other than the initial one")
    args = parser.parse_args()

    pairs = []
    for item in args.pair:
        if "=" not in item:
            fail(f"--pair needs FROZEN=MUTANT, got {item!r}")
        frozen, mutant = item.split("=", 1)
        pairs.append(("\\" + frozen + ".", "\\" + mutant + "."))

    lines = open(args.input).read().split("\n")
    start = None
    for index, line in enumerate(lines):
        if line == f"module \\{args.top}":
            start = index
            break
    if start is None:
        fail(f"module {args.top} not found")
    end = next((i for i in range(start + 1, len(lines)) if lines[i] == "end"), None)
    if end is None:
        fail(f"module {args.top} has no end")

    widths = {}
    inits = {}
    pending_init = None
    for line in lines[start:end]:
        match = re.match(r"  attribute \\init (\d+)'([01]+)$", line)
        if match:
            pending_init = match.group(2)
            continue
        match = re.match(r"  wire (.*?)(\\\S+)$", line)
        if match:
            width = re.search(r"width (\d+)", match.group(1))
            widths[match.group(2)] = int(width.group(1)) if width else 1
            if pending_init is not None:
                inits[match.group(2)] = pending_init.rjust(widths[match.group(2)], "0")
        if not line.startswith("  attribute "):
            pending_init = None

    # Output chunks of every state cell
    state = []
    flops = []
    cell_type = None
    for line in lines[start:end]:
        match = re.match(r"  cell (\S+) (\S+)$", line)
        if match:
            cell_type = match.group(1)
            continue
        if line == "  end":
            cell_type = None
            continue
        if cell_type in STATE_CELLS:
            match = re.match(r"    connect \\Q (.*)$", line)
            if match:
                chunks = parse_sigspec(match.group(1))
                state.extend(chunks)
                if "latch" not in cell_type:
                    flops.extend(chunks)
    if not state:
        fail("no state cells found")

    def owner(wire):
        for frozen, mutant in pairs:
            if wire.startswith(frozen):
                return "frozen", frozen, mutant
            if wire.startswith(mutant):
                return "mutant", frozen, mutant
        return None, None, None

    # Skipped registers or bit ranges of them, by path inside the copy
    skip = {}
    for item in args.skip:
        match = re.fullmatch(r"(\S+)(?: \[(\d+)(?::(\d+))?\])?", item)
        if not match:
            fail(f"--skip {item!r} is not PATH or PATH [MSB:LSB]")
        msb = match.group(2)
        lsb = match.group(3) if match.group(3) is not None else msb
        bits = None if msb is None else set(range(int(lsb), int(msb) + 1))
        skip[match.group(1)] = bits
    skipped_seen = set()

    frozen_chunks = {}
    mutant_chunks = set()
    for wire, msb, lsb in state:
        side, frozen, mutant = owner(wire)
        if side == "frozen":
            frozen_chunks[(wire, msb, lsb)] = wire.replace(frozen, mutant, 1)
        elif side == "mutant":
            mutant_chunks.add((wire, msb, lsb))

    checks = []
    for (wire, msb, lsb), twin in sorted(frozen_chunks.items(), key=lambda item: str(item[0])):
        frozen = next(f for f, m in pairs if wire.startswith(f))
        name = wire[len(frozen):]
        if twin not in widths:
            fail(f"no register {twin[1:]} for {wire[1:]}")
        if (twin, msb, lsb) not in mutant_chunks:
            fail(f"{chunk_text(twin, msb, lsb)[1:]} is not a register in the mutated copy")
        if widths[twin] != widths[wire]:
            fail(f"{wire[1:]} and {twin[1:]} differ in width")
        mutant_chunks.discard((twin, msb, lsb))
        low, high = (0, widths[wire] - 1) if msb is None else (lsb, msb)
        bits = list(range(high, low - 1, -1))
        if name in skip:
            dropped = set(bits) if skip[name] is None else skip[name] & set(bits)
            if dropped:
                skipped_seen.add(name)
            bits = [b for b in bits if b not in dropped]
        if not bits:
            continue
        checks.append((f"{wire[1:]} [{low if len(bits) == 1 else high}" + ("]" if len(bits) == 1 else f":{low}]"),
                       "{ " + " ".join(f"{wire} [{b}]" for b in bits) + " }",
                       "{ " + " ".join(f"{twin} [{b}]" for b in bits) + " }", len(bits)))

    for name in sorted(set(skip) - skipped_seen):
        fail(f"--skip {name}: no such register bits in the frozen copy")
    for chunk in sorted(mutant_chunks, key=str):
        fail(f"register {chunk_text(*chunk)[1:]} of the mutated copy has no twin")

    added = []
    for number, (name, frozen, mutant, width) in enumerate(checks):
        label = re.sub(r"[^A-Za-z0-9_.\[\]:]", "_", name)
        added += [
            f"  wire $state_pairs$equal${number}",
            f"  cell $eq $state_pairs$eq${number}",
            "    parameter \\A_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {frozen}",
            f"    connect \\B {mutant}",
            f"    connect \\Y $state_pairs$equal${number}",
            "  end",
            f"  attribute \\src \"state pair {label}\"",
            f"  cell $assert \\state_pair.{label}",
            f"    connect \\A $state_pairs$equal${number}",
            "    connect \\EN 1'1",
            "  end",
        ]
    if args.zero_before:
        guard = "\\" + args.zero_before
        if guard not in widths or widths[guard] != 1:
            fail(f"--zero-before {args.zero_before}: no 1-bit wire of that name")
        # The model starts every flip-flop at its init value, and at 0 where it has none. A latch is
        # left out: it is open while the clock is low, so before the first edge it follows its input.
        every = [chunk_text(*chunk) for chunk in flops]
        width = sum((widths[w] if m is None else m - l + 1) for w, m, l in flops)
        start_bits = ""
        for w, m, l in flops:
            bits = inits.get(w, "0" * widths[w])
            low, high = (0, widths[w] - 1) if m is None else (l, m)
            start_bits += bits[len(bits) - 1 - high:len(bits) - low]
        added += [
            "  wire $state_pairs$any_set",
            "  wire $state_pairs$none_set",
            "  wire $state_pairs$initial_or_later",
            "  cell $ne $state_pairs$any_set_cell",
            "    parameter \\A_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A { " + " ".join(every) + " }",
            f"    connect \\B {width}'{start_bits}",
            "    connect \\Y $state_pairs$any_set",
            "  end",
            "  cell $or $state_pairs$initial_check",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {guard}",
            "    connect \\B $state_pairs$none_set",
            "    connect \\Y $state_pairs$initial_or_later",
            "  end",
            "  cell $not $state_pairs$initial_not",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A $state_pairs$any_set",
            "    connect \\Y $state_pairs$none_set",
            "  end",
            "  attribute \\src \"registers at their initial values before the first clock edge\"",
            "  cell $assert \\state_initial_before_start",
            "    connect \\A $state_pairs$initial_or_later",
            "    connect \\EN 1'1",
            "  end",
        ]
    lines[end:end] = added
    open(args.output, "w").write("\n".join(lines))
    print(f"state_pairs: {len(checks)} register pairs asserted equal, bits of {len(skipped_seen)} left "
          "to the proof: " + (", ".join(f"{n}" + ("" if skip[n] is None else f" {sorted(skip[n])}")
                                       for n in sorted(skipped_seen)) or "none"))


if __name__ == "__main__":
    main()
