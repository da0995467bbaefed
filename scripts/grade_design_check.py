#!/usr/bin/env python3
# Checks that a speed grade's design file differs from the base design file only where a grade may.
import argparse
import difflib
import json
import os
import sys

GRADE_PERIOD_NS = 0.833
CLOCK_PORT = "core_clk"
GRADE_RTL = "rtl/grade1200/"


def show(value):
    return json.dumps(value, sort_keys=True)


def same_scalar(a, b):
    if isinstance(a, bool) or isinstance(b, bool):
        return type(a) is type(b) and a == b
    if isinstance(a, (int, float)) and isinstance(b, (int, float)):
        return a == b
    return type(a) is type(b) and a == b


def compare(path, a, b, diffs, skip=()):
    """Appends a line for each difference between a (base) and b (grade) below path."""
    if isinstance(a, dict) and isinstance(b, dict):
        for key in list(a) + [k for k in b if k not in a]:
            sub = f"{path}.{key}" if path else key
            if sub in skip:
                continue
            if key not in b:
                diffs.append(f"{sub}: base {show(a[key])}, grade (missing)")
            elif key not in a:
                diffs.append(f"{sub}: base (missing), grade {show(b[key])}")
            else:
                compare(sub, a[key], b[key], diffs, skip)
    elif isinstance(a, list) and isinstance(b, list):
        if len(a) == len(b):
            for i, (x, y) in enumerate(zip(a, b)):
                compare(f"{path}[{i}]", x, y, diffs, skip)
            return
        ops = difflib.SequenceMatcher(None, [show(x) for x in a], [show(y) for y in b], autojunk=False)
        for tag, i1, i2, j1, j2 in ops.get_opcodes():
            if tag == "equal":
                continue
            common = min(i2 - i1, j2 - j1) if tag == "replace" else 0
            for k in range(common):
                compare(f"{path}[{i1 + k}]", a[i1 + k], b[j1 + k], diffs, skip)
            for i in range(i1 + common, i2):
                diffs.append(f"{path}[{i}]: base {show(a[i])}, grade (missing)")
            for j in range(j1 + common, j2):
                diffs.append(f"{path}[{j}]: base (missing), grade {show(b[j])}")
    elif not same_scalar(a, b):
        diffs.append(f"{path}: base {show(a)}, grade {show(b)}")


def core_clock(design):
    clocks = design.get("clocks")
    hits = [i for i, c in enumerate(clocks if isinstance(clocks, list) else [])
            if isinstance(c, dict) and c.get("port") == CLOCK_PORT]
    return hits[0] if len(hits) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Compares a speed grade design file with the base one.")
    parser.add_argument("base", help="design.json of the released layouts")
    parser.add_argument("grade", help="design file of the speed grade")
    parser.add_argument("--root", help="project root, where the design files lie below it")
    args = parser.parse_args()
    try:
        with open(args.base) as f:
            base = json.load(f)
        with open(args.grade) as f:
            grade = json.load(f)
    except (OSError, ValueError) as err:
        print(f"grade_design_check: FAIL: cannot read the design files: {err}")
        return 2
    if not isinstance(base, dict) or not isinstance(grade, dict):
        print("grade_design_check: FAIL: a design file is not a JSON object")
        return 2
    # Paths are relative to the project root, which holds the base design file unless named
    root = os.path.abspath(args.root) if args.root else os.path.dirname(os.path.abspath(args.base))
    diffs, skip = [], {"flow.sdc", "files"}

    # (a) the core clock of the grade runs at the grade's period, in the same place in the list
    bi, gi = core_clock(base), core_clock(grade)
    if bi is None or gi is None or bi != gi:
        diffs.append(f"clocks: base {CLOCK_PORT} entry at {bi}, grade at {gi} (need one each, same place)")
    else:
        for key in ("period_ns", "target_ns"):
            path = f"clocks[{gi}].{key}"
            skip.add(path)
            value = grade["clocks"][gi].get(key)
            if not same_scalar(value, GRADE_PERIOD_NS):
                diffs.append(f"{path}: base {show(base['clocks'][bi].get(key))}, grade {show(value)}"
                             f" (grade must be {GRADE_PERIOD_NS})")

    # (b) the grade's constraints are files of its own, and they exist
    bsdc = base.get("flow", {}).get("sdc") if isinstance(base.get("flow"), dict) else None
    gsdc = grade.get("flow", {}).get("sdc") if isinstance(grade.get("flow"), dict) else None
    if not (isinstance(gsdc, list) and gsdc and all(isinstance(s, str) for s in gsdc)):
        diffs.append(f"flow.sdc: base {show(bsdc)}, grade {show(gsdc)} (grade must list files)")
    else:
        for i, sdc in enumerate(gsdc):
            if isinstance(bsdc, list) and sdc in bsdc:
                diffs.append(f"flow.sdc[{i}]: base {show(bsdc)}, grade {show(sdc)} (not a file of the grade)")
            elif not os.path.isfile(os.path.join(root, sdc)):
                diffs.append(f"flow.sdc[{i}]: base {show(bsdc)}, grade {show(sdc)} (no such file)")

    # (c) a grade may replace an RTL file by its own rtl/grade1200/ file of the same name, in place
    bfiles, gfiles = base.get("files"), grade.get("files")
    if not (isinstance(bfiles, list) and isinstance(gfiles, list) and len(bfiles) == len(gfiles)):
        compare("files", bfiles, gfiles, diffs)
    else:
        for i, (b, g) in enumerate(zip(bfiles, gfiles)):
            own = (isinstance(b, str) and isinstance(g, str) and b.startswith("rtl/")
                   and "/" not in b[4:] and g == GRADE_RTL + b[4:])
            if own and not os.path.isfile(os.path.join(root, g)):
                diffs.append(f"files[{i}]: base {show(b)}, grade {show(g)} (no such file)")
            elif not own:
                compare(f"files[{i}]", b, g, diffs)

    compare("", base, grade, diffs, skip)
    for line in diffs:
        print(line)
    if diffs:
        print(f"grade_design_check: FAIL: {len(diffs)} difference(s) of {args.grade} from {args.base}")
        return 1
    print(f"grade_design_check: ok: {args.grade} differs from {args.base} only by the grade's clock,"
          f" constraints and RTL files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
