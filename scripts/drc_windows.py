#!/usr/bin/env python3
"""Squares of the die that the sign-off's DRC draws checked, and what the others hold."""

import argparse
import collections
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import splice_windows as windows_io  # noqa: E402

windows_io.PROGRAM = "drc_windows"
fail = windows_io.fail

# The sign-off checks a fifth of the windows of a die, and at least this many
MIN_DRAWN = 36

# A window file also holds the tap nearest to its window, which may lie outside it. On a sparse
# square (die corners, macro edges) the other shapes are too few for splice_windows.py's margin,
# so the window is taken as the one square that every shape touches but a single tap.
TAP_UM = 1.0

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# Stock markers by class, as run 033 sorted them
CLASSES = {
    "cells": ("LIG.LISD.S.7", "LIG.S.4-5", "M1.S.2", "V0.S.1"),
    "spacing": ("M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5"),
    "via width": ("V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2", "V6.M7.AUX.2"),
}
CLASS_OF = {rule: kind for kind, rules in CLASSES.items() for rule in rules}


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def die_area(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    return windows_io.die_area(path)


def square_at(x, y, xs, ys):
    column = min(max(int(np.searchsorted(xs, x, side="right")) - 1, 0), len(xs) - 2)
    line = min(max(int(np.searchsorted(ys, y, side="right")) - 1, 0), len(ys) - 2)
    return column, line


def name(square):
    return f"({square[0]}, {square[1]})"


# Final DEF

def read_lef_cells(paths):
    """Size and class of every macro of the LEF files."""
    cells = {}
    for path in paths:
        current = None
        for line in windows_io.read(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
                cells[current] = {"class": None, "size": None}
            elif current and words[:1] == ["CLASS"]:
                cells[current]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif current and words[:1] == ["SIZE"] and len(words) >= 4:
                cells[current]["size"] = (float(words[1]), float(words[3]))
            elif current and words == ["END", current]:
                current = None
    if not cells:
        fail("the LEF files define no cell")
    return cells


def statements(lines, section):
    """Statements of one DEF section, each as one string."""
    inside = False
    current = []
    for line in lines:
        text = line.strip()
        if not inside:
            inside = text.startswith(section + " ")
            continue
        if text.startswith("END " + section):
            if current:
                fail(f"{section}: statement without its ';' at the end of the section")
            return
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    if not inside:
        fail(f"the DEF has no {section} section")
    fail(f"the DEF's {section} section has no END")


def add_segment(wire, layer, start, end, xs, ys, units):
    (xa, ya), (xb, yb) = start, end
    if xa != xb and ya != yb:
        fail(f"diagonal wire on {layer} from {start} to {end}")
    if ya == yb:
        low, high, fixed, edges, along_x = min(xa, xb), max(xa, xb), ya, xs, True
    else:
        low, high, fixed, edges, along_x = min(ya, yb), max(ya, yb), xa, ys, False
    low, high, fixed = low / units, high / units, fixed / units
    cuts = [low] + [edge for edge in edges[1:-1] if low < edge < high] + [high]
    for first, second in zip(cuts, cuts[1:]):
        middle = (first + second) / 2
        square = square_at(middle, fixed, xs, ys) if along_x else square_at(fixed, middle, xs, ys)
        wire[square][layer] += second - first


def read_wires(lines, xs, ys, units):
    """Length of signal and clock wire by square and layer, in um."""
    wire = collections.defaultdict(lambda: collections.defaultdict(float))
    nets = 0
    for statement in statements(lines, "NETS"):
        nets += 1
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = last = None
        routing = virtual = False
        at = 0
        while at < len(tokens):
            token = tokens[at]
            if token == "+":
                routing = at + 1 < len(tokens) and tokens[at + 1] in ROUTE_STARTS
                at += 2
                if routing:
                    layer, last = tokens[at], None
                    at += 1
                continue
            if not routing:
                at += 1
                continue
            if token == "NEW":
                layer, last = tokens[at + 1], None
                at += 2
            elif token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                    fail(f"net {tokens[1]}: unreadable point {' '.join(values)}")
                point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in range(2))
                if last is not None and not virtual:
                    add_segment(wire, layer, last, point, xs, ys, units)
                last, virtual = point, False
                at = close + 1
            elif token == "RECT":
                at = tokens.index(")", at) + 1
            elif token == "VIRTUAL":
                virtual = True
                at += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            else:
                # a via or TAPER; the point stays where it is
                at += 1
    if not nets:
        fail("the DEF's NETS section holds no net")
    return wire


def read_cells(lines, cells, xs, ys, units):
    """Placed cells by square, fill, decaps and taps aside, and the share of each square under macros."""
    counts = collections.Counter()
    macro_area = collections.defaultdict(float)
    placed = 0
    for statement in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            if "+ UNPLACED" in statement or "+ COVER" in statement:
                fail(f"component not placed: {statement[:60]}")
            fail(f"unreadable component: {statement[:60]}")
        instance, master, x, y, orient = match.groups()
        if master not in cells or cells[master]["size"] is None:
            fail(f"{instance}: cell {master} is in no LEF given")
        width, height = cells[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        kind = cells[master]["class"] or ""
        placed += 1
        if kind.startswith("BLOCK"):
            for column in range(len(xs) - 1):
                for line in range(len(ys) - 1):
                    dx = min(x + width, xs[column + 1]) - max(x, xs[column])
                    dy = min(y + height, ys[line + 1]) - max(y, ys[line])
                    if dx > 0 and dy > 0:
                        macro_area[(column, line)] += dx * dy
        elif kind not in ("CORE SPACER", "CORE WELLTAP"):
            counts[square_at(x + width / 2, y + height / 2, xs, ys)] += 1
    if not placed:
        fail("the DEF's COMPONENTS section holds no cell")
    return counts, macro_area


def read_layout(def_path, lef_paths):
    die, units = die_area(def_path)
    xs, ys = windows_io.die_squares(die)
    lines = windows_io.read(def_path).splitlines()
    wire = read_wires(lines, xs, ys, units)
    counts, macro_area = read_cells(lines, read_lef_cells(lef_paths), xs, ys, units)
    return {"die": die, "xs": xs, "ys": ys, "wire": wire, "cells": counts, "macro_area": macro_area}


# Draws

def expected_windows(xs, ys):
    total = (len(xs) - 1) * (len(ys) - 1)
    return total if total <= MIN_DRAWN else max(MIN_DRAWN, math.ceil(total / 5))


def fit_window(path, xs, ys):
    boxes = windows_io.file_boxes(path)
    slack = windows_io.SLACK_UM
    columns, lines = len(xs) - 1, len(ys) - 1

    # the run of columns and lines that each shape touches, and how many shapes touch each square
    first_column = np.clip(np.searchsorted(xs[1:] + slack, boxes[:, 0], side="left"), 0, columns)
    last_column = np.clip(np.searchsorted(xs[:-1] - slack, boxes[:, 2], side="right") - 1, -1, columns - 1)
    first_line = np.clip(np.searchsorted(ys[1:] + slack, boxes[:, 1], side="left"), 0, lines)
    last_line = np.clip(np.searchsorted(ys[:-1] - slack, boxes[:, 3], side="right") - 1, -1, lines - 1)
    real = (first_column <= last_column) & (first_line <= last_line)
    steps = np.zeros((columns + 1, lines + 1))
    for weight, at_column, at_line in ((1, first_column, first_line), (-1, last_column + 1, first_line),
                                       (-1, first_column, last_line + 1), (1, last_column + 1, last_line + 1)):
        np.add.at(steps, (at_column[real], at_line[real]), weight)
    missed_counts = len(boxes) - steps.cumsum(axis=0).cumsum(axis=1)[:columns, :lines]

    fits = []
    for column, line in zip(*np.nonzero(missed_counts <= windows_io.STRAY_SHAPES)):
        missed = boxes[(last_column < column) | (first_column > column) | (last_line < line) | (first_line > line)]
        if len(missed) == 0 or (missed[:, 2].max() - missed[:, 0].min() <= TAP_UM
                                and missed[:, 3].max() - missed[:, 1].min() <= TAP_UM):
            fits.append((int(column), int(line)))
    if len(fits) != 1:
        fail(f"{path}: {len(fits)} squares hold all of its {len(boxes)} shapes but a tap: "
             + (" ".join(name(square) for square in fits) or "none"))
    return fits[0]


def read_windows(folder, count, xs, ys):
    windows = {}
    for index in range(count):
        path = os.path.join(folder, "drc", f"window{index}.gds")
        square = fit_window(path, xs, ys)
        if square in windows.values():
            fail(f"{path}: square {name(square)} is drawn twice")
        windows[index] = square
    return windows


def read_partial(folder, die, count):
    """Squares of a draw whose deck may still be running, from its window files alone."""
    xs, ys = windows_io.die_squares(die)
    if count is None:
        count = expected_windows(xs, ys)
    missing = [index for index in range(count)
               if not os.path.exists(os.path.join(folder, "drc", f"window{index}.gds"))]
    if missing:
        fail(f"{folder}: {len(missing)} of {count} window files missing, window{missing[0]}.gds first")
    if os.path.exists(os.path.join(folder, "drc", f"window{count}.gds")):
        fail(f"{folder}: more window files than {count}")
    return read_windows(folder, count, xs, ys)


def read_drawn(path):
    """A table written by the draw command: window file, column, line."""
    windows = {}
    for number, line in enumerate(windows_io.read(path).splitlines(), 1):
        match = re.fullmatch(r"window(\d+)\t(\d+)\t(\d+)", line)
        if not match:
            fail(f"{path}:{number}: unparsed line {line[:40]!r}")
        windows[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(windows) != list(range(len(windows))) or len(set(windows.values())) != len(windows):
        fail(f"{path}: window files missing or a square drawn twice")
    return windows


# A worker of a pool must return its failure, since SystemExit there would hang the pool
def partial_squares(folder, die, count):
    try:
        if os.path.isfile(folder):
            windows = read_drawn(folder)
            if len(windows) != (count or expected_windows(*windows_io.die_squares(die))):
                fail(f"{folder}: {len(windows)} windows")
            return windows
        return read_partial(folder, die, count)
    except SystemExit as error:
        return str(error)


def read_whole(label, folder, die, digests):
    """A finished draw, held to the layout's GDS and DEF by the digests in its report."""
    run = windows_io.read_run(label, folder, die, read_windows)
    inputs = json.loads(windows_io.read(os.path.join(folder, "report.json"))).get("inputs", {})
    for kind, digest in digests.items():
        found = [path for path, value in inputs.items() if path.endswith(kind) and value == digest]
        if not found:
            fail(f"{folder}: its report lists no {kind} input with SHA-256 {digest[:8]}...")
    return run


def whole_run(label, folder, die, digests):
    try:
        return read_whole(label, folder, die, digests)
    except SystemExit as error:
        return str(error)


def read_covered(path):
    """Squares of a cover table, each with the passing draws that checked it."""
    checked = {}
    lines = windows_io.read(path).splitlines()
    if not lines or not lines[0].startswith("column\trow\t") or not lines[0].endswith("\tpassed\tfailed"):
        fail(f"{path} is not a table of drc_windows.py cover")
    width = len(lines[0].split("\t"))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != width or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed row")
        checked[(int(fields[0]), int(fields[1]))] = [] if fields[-2] == "-" else fields[-2].split(",")
    if not checked:
        fail(f"{path} holds no square")
    return checked


def same_squares(checked, xs, ys, path):
    if set(checked) != {(column, line) for column in range(len(xs) - 1) for line in range(len(ys) - 1)}:
        fail(f"{path} is not a table of this die's squares")


def parse_runs(texts):
    runs = []
    for text in texts:
        if "=" not in text:
            fail(f"--run {text}: LABEL=FOLDER expected")
        runs.append(tuple(text.split("=", 1)))
    labels = [label for label, _ in runs]
    if len(set(labels)) != len(labels):
        fail("a draw's label is given twice")
    return runs


def layer_names(wire):
    return sorted({layer for square in wire.values() for layer in square},
                  key=lambda layer: (re.sub(r"\d", "", layer), int(re.sub(r"\D", "", layer) or 0)))


# Commands

def command_draw(args):
    die, _ = die_area(args.def_path)
    if args.partial:
        found = read_partial(args.folder, die, args.windows)
    else:
        found = windows_io.read_run("draw", args.folder, die, read_windows)["windows"]
    text = "".join(f"window{index}\t{square[0]}\t{square[1]}\n" for index, square in sorted(found.items()))
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    print(f"drc_windows: {args.folder}: {len(found)} windows")
    return 0


def command_cover(args):
    layout = read_layout(args.def_path, args.lef)
    xs, ys = layout["xs"], layout["ys"]
    digests = {".gds": sha256(args.gds), ".def": sha256(args.def_path)}
    squares = [(column, line) for column in range(len(xs) - 1) for line in range(len(ys) - 1)]

    passed = collections.defaultdict(list)
    failed = collections.defaultdict(list)
    for path in args.covered or []:
        checked = read_covered(path)
        same_squares(checked, xs, ys, path)
        for square, labels in checked.items():
            passed[square] += labels
    unclassed = []
    runs = parse_runs(args.run or [])
    if not runs and not args.covered:
        fail("no draw given: --run or --covered")
    earlier = {label for labels in passed.values() for label in labels}
    if earlier & {label for label, _ in runs}:
        fail(f"draws {' '.join(sorted(earlier & {label for label, _ in runs}))} are in an earlier table too")
    with multiprocessing.Pool(args.jobs) as pool:
        found = pool.starmap(whole_run, [(label, folder, layout["die"], digests) for label, folder in runs])
    for result in found:
        if isinstance(result, str):
            raise SystemExit(result)
    for (label, folder), run in zip(runs, found):
        counts = collections.Counter(rule for rule, _ in run["markers"])
        rules = " ".join(f"{rule}={count}{'' if rule in run['judged'] else '(stock)'}"
                         for rule, count in sorted(counts.items()))
        print(f"drc_windows: {label}: drc {run['status']}, verdict {run['verdict']}, "
              f"{len(run['windows'])} of {run['total']} windows, {sum(counts.values())} markers: {rules or 'none'}")
        kinds = collections.Counter()
        for rule, (x1, y1, x2, y2) in run["markers"]:
            if rule in CLASS_OF and rule not in run["judged"]:
                kinds[CLASS_OF[rule]] += 1
                continue
            kinds["judged" if rule in run["judged"] else "other stock"] += 1
            square = square_at((x1 + x2) / 2, (y1 + y2) / 2, xs, ys)
            unclassed.append((label, rule, "judged" if rule in run["judged"] else "stock", square, (x1, y1, x2, y2)))
        print(f"drc_windows: {label}: by class: "
              + ", ".join(f"{kind} {kinds[kind]}" for kind in list(CLASSES) + ["other stock", "judged"]))
        target = passed if run["status"] == "pass" else failed
        for square in run["windows"].values():
            target[square].append(label)

    layers = layer_names(layout["wire"])
    header = ["column", "row", "x1", "y1", "x2", "y2", "wire_um"] + [f"{layer}_um" for layer in layers] \
        + ["cells", "macro_pct", "passed", "failed"]
    rows = []
    for square in squares:
        column, line = square
        wire = layout["wire"].get(square, {})
        area = (xs[column + 1] - xs[column]) * (ys[line + 1] - ys[line])
        rows.append([str(column), str(line), f"{xs[column]:.3f}", f"{ys[line]:.3f}", f"{xs[column + 1]:.3f}",
                     f"{ys[line + 1]:.3f}", f"{sum(wire.values()):.1f}"]
                    + [f"{wire.get(layer, 0.0):.1f}" for layer in layers]
                    + [str(layout["cells"].get(square, 0)), f"{100 * layout['macro_area'].get(square, 0.0) / area:.0f}",
                       ",".join(passed.get(square, [])) or "-", ",".join(failed.get(square, [])) or "-"])
    text = "\n".join("\t".join(row) for row in [header] + rows) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)

    for label, rule, kind, square, box in unclassed:
        print(f"drc_windows: {label}: {rule} ({kind}, outside the classes) in square {name(square)} at "
              + " ".join(f"{value:.3f}" for value in box))

    left = [row for row in rows if row[-2] == "-"]
    total_wire = sum(float(row[6]) for row in rows)
    left_wire = sum(float(row[6]) for row in left)
    cells = sum(int(row[-4]) for row in rows)
    left_cells = sum(int(row[-4]) for row in left)
    print(f"drc_windows: {len(squares) - len(left)} of {len(squares)} squares checked by passing draws; "
          f"{len(left)} left with {left_wire:.1f} of {total_wire:.1f} um of wire and {left_cells} of {cells} cells")
    if failed:
        print(f"drc_windows: {len(failed)} squares drawn by failing draws")
    for row in sorted(left, key=lambda row: -float(row[6]))[:args.show]:
        print(f"drc_windows: left ({row[0]}, {row[1]}): {row[6]} um, {row[-4]} cells, {row[-3]}% macro")
    return 0


def command_screen(args):
    checked = read_covered(args.covered)
    die, _ = die_area(args.def_path)
    xs, ys = windows_io.die_squares(die)
    same_squares(checked, xs, ys, args.covered)
    covered = {square for square, labels in checked.items() if labels}
    squares = set(checked)

    runs = parse_runs(args.run)
    with multiprocessing.Pool(args.jobs) as pool:
        found = pool.starmap(partial_squares, [(folder, die, args.windows) for _, folder in runs])
    for result in found:
        if isinstance(result, str):
            raise SystemExit(result)
    draws = {label: set(windows.values()) for (label, _), windows in zip(runs, found)}
    for label, drawn in draws.items():
        new = sorted(drawn - covered)
        print(f"drc_windows: {label}: {len(drawn)} squares, {len(new)} not yet checked: "
              + (" ".join(name(square) for square in new) or "none"))

    # greedy order of the draws by what each adds to those before it
    reached = set(covered)
    order = []
    waiting = dict(draws)
    while waiting:
        label = max(waiting, key=lambda key: (len(waiting[key] - reached), -list(draws).index(key)))
        gain = len(waiting.pop(label) - reached)
        if gain == 0:
            break
        reached |= draws[label]
        order.append(f"{label}+{gain}")
    print(f"drc_windows: {len(covered)} of {len(squares)} squares checked; in order of gain: "
          f"{' '.join(order) or 'none adds a square'}; {len(reached)} with all of them")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="the square of each window file of one draw")
    draw.add_argument("folder", help="the sign-off's output folder of the draw")
    draw.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die")
    draw.add_argument("--partial", action="store_true", help="read the window files alone, not the report")
    draw.add_argument("--windows", type=int, help="window files of a partial draw; default a fifth of the squares")
    draw.add_argument("--out", help="table of the window files and their squares, which screen also reads")

    cover = commands.add_parser("cover", help="squares checked by whole draws, and what the rest hold")
    cover.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    cover.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    cover.add_argument("--gds", required=True, help="the GDS that every draw must have read")
    cover.add_argument("--run", action="append", metavar="LABEL=FOLDER")
    cover.add_argument("--covered", action="append", help="an earlier table of cover, whose passing draws count too")
    cover.add_argument("--out", help="table of every square")
    cover.add_argument("--show", type=int, default=10, help="squares left to print, most wire first")
    cover.add_argument("--jobs", type=int, default=1, help="draws read side by side")

    screen = commands.add_parser("screen", help="squares that partial draws add to a cover table")
    screen.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die")
    screen.add_argument("--covered", required=True, help="table written by cover")
    screen.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a partial draw's folder, or the table that draw wrote of it")
    screen.add_argument("--windows", type=int, help="window files of each draw; default a fifth of the squares")
    screen.add_argument("--jobs", type=int, default=1, help="draws read side by side")

    args = parser.parse_args()
    return {"draw": command_draw, "cover": command_cover, "screen": command_screen}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
