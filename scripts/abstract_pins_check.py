#!/usr/bin/env python3
# Checks that a built abstract LEF has the reference abstract's size and signal pins, shape for shape.
import argparse
import sys

SUPPLY = ("POWER", "GROUND")
BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")  # top-level blocks closed by END <same word>


def tokens(path):
    with open(path) as f:
        for line in f:
            yield from line.split("#", 1)[0].split()


def um(text):
    try:
        return round(float(text) * 1e6)  # exact to 1e-6 um
    except (ValueError, OverflowError):
        raise ValueError(f"number expected, found {text!r}") from None


def statement(toks):
    """Tokens up to the closing ';' (excluded)."""
    out = []
    for t in toks:
        if t == ";":
            return out
        out.append(t)
    raise ValueError("file ends inside a statement")


def read_port(toks, name, pin):
    layer = None
    for t in toks:
        if t == "END":
            return
        words = statement(toks)
        if t == "LAYER":
            layer = words[0] if words else None
        elif t in ("RECT", "POLYGON"):
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or (t == "RECT" and len(words) != 4) or len(words) % 2:
                raise ValueError(f"{t} of pin {name} without a layer or with {len(words)} numbers")
            pin["shapes"].add((layer, t, tuple(um(w) for w in words)))
        elif t == "VIA":
            pin["shapes"].add((None, "VIA", tuple(words)))
    raise ValueError(f"file ends inside pin {name}")


def read_pin(toks, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    for t in toks:
        if t == "END":
            end = next(toks, None)
            if end != name:
                raise ValueError(f"pin {name} closed by END {end}")
            return pin
        if t == "PORT":
            read_port(toks, name, pin)
            continue
        words = statement(toks)
        if t == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif t == "USE":
            pin["use"] = words[0] if words else None
    raise ValueError(f"file ends inside pin {name}")


def read_lef(path):
    """Returns (macro name, (width, height), {pin name: pin}) of the one MACRO of an abstract LEF."""
    toks = tokens(path)
    macros = []
    for t in toks:
        if t in BLOCKS:
            for u in toks:
                if u == "END" and next(toks, None) == t:
                    break
        elif t == "MACRO":
            name, size, pins = next(toks, None), None, {}
            for u in toks:
                if u == "END" and (nxt := next(toks, None)) == name:
                    break
                if u == "END":
                    raise ValueError(f"unexpected END {nxt} in macro {name}")
                if u == "PIN":
                    pin_name = next(toks, None)
                    if pin_name in pins:
                        raise ValueError(f"pin {pin_name} appears twice")
                    pins[pin_name] = read_pin(toks, pin_name)
                elif u == "OBS":
                    for v in toks:
                        if v == "END":
                            break
                else:
                    words = statement(toks)
                    if u == "SIZE":
                        if len(words) != 3 or words[1] != "BY":
                            raise ValueError(f"SIZE {' '.join(words)}")
                        size = (um(words[0]), um(words[2]))
            else:
                raise ValueError(f"file ends inside macro {name}")
            macros.append((name, size, pins))
        elif t not in ("END", "LIBRARY"):
            statement(toks)
    if len(macros) != 1:
        raise ValueError(f"{len(macros)} MACROs, expected one")
    if macros[0][1] is None or not macros[0][2]:
        raise ValueError(f"macro {macros[0][0]} has no SIZE or no pins")
    return macros[0]


def fmt(shape):
    layer, kind, nums = shape
    text = " ".join(str(n) if kind == "VIA" else f"{n / 1e6:g}" for n in nums)
    return f"{layer} {kind} {text}"


def main():
    parser = argparse.ArgumentParser(description="Compares the size and signal pins of two abstract LEFs.")
    parser.add_argument("built", help="abstract LEF built from the layout")
    parser.add_argument("reference", help="reference abstract LEF, e.g. views/derivative/egc.lef")
    args = parser.parse_args()
    try:
        bname, bsize, bpins = read_lef(args.built)
        rname, rsize, rpins = read_lef(args.reference)
    except (OSError, ValueError) as err:
        print(f"abstract_pins_check: FAIL: cannot read the abstracts: {err}")
        return 2
    diffs = []
    if bname != rname:
        diffs.append(f"MACRO name: built {bname}, reference {rname}")
    if bsize != rsize:
        diffs.append("SIZE: built %g BY %g, reference %g BY %g" % tuple(v / 1e6 for v in bsize + rsize))
    compared = 0
    skipped = {side: sum(p["use"] in SUPPLY for p in pins.values())
               for side, pins in (("built", bpins), ("reference", rpins))}
    for name in sorted(set(bpins) | set(rpins)):
        b, r = bpins.get(name), rpins.get(name)
        if b and r and b["use"] in SUPPLY and r["use"] in SUPPLY:
            continue
        if b is None or r is None:
            side = "built" if r is None else "reference"
            if (b or r)["use"] not in SUPPLY:
                diffs.append(f"pin {name}: only in the {side} abstract")
            continue
        if (b["use"] in SUPPLY) != (r["use"] in SUPPLY):
            diffs.append(f"pin {name}: USE built {b['use']}, reference {r['use']}")
            continue
        compared += 1
        if b["direction"] != r["direction"]:
            diffs.append(f"pin {name}: DIRECTION built {b['direction']}, reference {r['direction']}")
        for shape in sorted(b["shapes"] - r["shapes"], key=str):
            diffs.append(f"pin {name}: shape only in built: {fmt(shape)}")
        for shape in sorted(r["shapes"] - b["shapes"], key=str):
            diffs.append(f"pin {name}: shape only in reference: {fmt(shape)}")
    for line in diffs:
        print(line)
    verdict = "FAIL" if diffs else "ok"
    print(f"abstract_pins_check: {verdict}: {compared} signal pins compared, power/ground pins skipped"
          f" {skipped['built']} built {skipped['reference']} reference, {len(diffs)} difference(s)")
    return 1 if diffs else 0


if __name__ == "__main__":
    sys.exit(main())
