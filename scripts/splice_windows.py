#!/usr/bin/env python3
"""Sign-off DRC windows that hold the splice's jogs and cut ends, and the markers near them."""

import argparse
import collections
import json
import math
import os
import re
import sys

import numpy as np
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_splice  # noqa: E402

# The sign-off cuts the die into squares of about this size
WINDOW_UM = 10.0

# Each window file holds every shape that reaches its window, whole, so its shapes all lie on the
# window and a small margin. The square that they miss least, with this much slack, is the window.
# A file also holds the tap nearest to its window (32 shapes here), which may lie outside it.
SLACK_UM = 1.0
STRAY_SHAPES = 100
CLEAR_MARGIN = 300

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^(\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")


# scripts that import this one set their own name here
PROGRAM = "splice_windows"


def fail(message):
    raise SystemExit(f"{PROGRAM}: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Splice tables

def split_braces(text, where):
    """Top-level {...} groups of a Tcl list."""
    groups = []
    depth = 0
    start = None
    for index, char in enumerate(text):
        if char == "{":
            if depth == 0:
                start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                fail(f"{where}: unbalanced braces")
            if depth == 0:
                groups.append(text[start:index])
        elif depth == 0 and not char.isspace():
            fail(f"{where}: text outside braces: {text[index:index + 20]!r}")
    if depth != 0:
        fail(f"{where}: unbalanced braces")
    return groups


def parse_path(text, where):
    words = text.split(None, 1)
    if len(words) != 2:
        fail(f"{where}: path {text!r} has no items")
    items = []
    for item in split_braces(words[1], where):
        kind, *values = item.split()
        if kind == "point" and len(values) == 2:
            items.append(("point", int(values[0]), int(values[1])))
        elif kind == "rect" and len(values) == 4:
            items.append(("rect",) + tuple(int(value) for value in values))
        elif kind == "via" and len(values) == 1:
            items.append(("via", values[0]))
        else:
            fail(f"{where}: item {item!r} is not a point, rect or via")
    return (words[0], tuple(items))


def read_table(path):
    """Rows of splice.tsv: net, what, moved to, jog paths."""
    rows = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number}: {len(fields)} fields, not 8")
        net, what, _, _, _, target, jog, _ = fields
        if what not in ("spliced", "kept", "unrouted", "gone"):
            fail(f"{path}:{number}: unknown state {what!r}")
        paths = [] if jog == "-" else [parse_path(text, f"{path}:{number}") for text in split_braces(jog, f"{path}:{number}")]
        rows.append({"net": net, "what": what, "target": target, "jog": paths})
    if not rows:
        fail(f"{path} holds no row")
    return rows


def read_wires(path):
    """Nets of splice.tcl, each with its verb and its paths."""
    wires = {}
    current = None
    for number, line in enumerate(read(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^(rebuild_wire|append_wire) \{(.+)\} \{$", text)
        if match:
            current = match.group(2)
            wires[current] = (match.group(1), [])
        elif text == "}":
            current = None
        elif current is not None and text.startswith("{"):
            wires[current][1].append(parse_path(text[1:-1], f"{path}:{number}"))
        else:
            fail(f"{path}:{number}: unparsed line {text[:40]!r}")
    if not wires:
        fail(f"{path} names no wire")
    return wires


# Items

def bounds(shapes):
    return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


def overlaps(first, second):
    """Boxes where two sets of shapes meet on one layer."""
    found = []
    for layer, (ax1, ay1, ax2, ay2) in first:
        for other, (bx1, by1, bx2, by2) in second:
            if layer == other and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                found.append((layer, (max(ax1, bx1), max(ay1, by1), min(ax2, bx2), min(ay2, by2))))
    return found


def merge(boxes):
    """Boxes that touch, joined."""
    groups = []
    for box in boxes:
        joined = [group for group in groups if group[0] <= box[2] and box[0] <= group[2]
                  and group[1] <= box[3] and box[1] <= group[3]]
        for group in joined:
            groups.remove(group)
            box = (min(box[0], group[0]), min(box[1], group[1]), max(box[2], group[2]), max(box[3], group[3]))
        groups.append(box)
    return sorted(groups)


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
            and (start[0] == end[0] == point[0] or start[1] == end[1] == point[1]))


def splice_items(args):
    rows = read_table(args.table)
    wires = read_wires(args.wires)
    layers, vias, _ = wire_splice.read_lef(args.lef)
    lines, _, _, block_vias, nets, _ = wire_splice.read_def(args.splice_def)
    geometry = wire_splice.Geometry(layers, {**vias, **block_vias})

    def original(name):
        if name not in nets:
            fail(f"net {name} is not in {args.splice_def}")
        return [(layer, tuple(items)) for layer, items in wire_splice.parse_net(lines, nets[name])[1]]

    def now(name):
        verb, paths = wires[name]
        return paths if verb == "rebuild_wire" else original(name) + paths

    items = []

    # Jogs
    jog_paths = set()
    for row in rows:
        if not row["jog"]:
            continue
        target = row["target"]
        if target not in wires:
            fail(f"jog of {row['net']}: splice.tcl has no wire of {target}")
        missing = [path for path in row["jog"] if path not in wires[target][1]]
        if missing:
            fail(f"jog of {row['net']}: {len(missing)} of its paths are not in the wire of {target}")
        jog_paths.update(row["jog"])
        shapes = [shape for path in row["jog"] for shape in geometry.shapes(path)]
        items.append({"kind": "jog", "net": target, "from": row["net"],
                      "layer": "/".join(sorted({layer for layer, _ in shapes if layer.startswith("M")})),
                      "box": bounds(shapes), "shapes": [box for _, box in shapes]})

    # Cut ends: where a removed path met one that stays, on this net or on the net that took
    # its branch, and where a branch wire was cut back to its jog
    for row in rows:
        if row["what"] != "spliced":
            continue
        name, target = row["net"], row["target"]
        if name not in wires or wires[name][0] != "rebuild_wire":
            fail(f"spliced net {name} is not rebuilt in splice.tcl")
        before = original(name) + (original(target) if target else [])
        staying = [(name, path) for path in now(name)] + ([(target, path) for path in now(target)] if target else [])
        staying = [(net, path) for net, path in staying if path not in jog_paths]

        ends = collections.defaultdict(list)
        shortened = set()
        for net, path in staying:
            if path in before:
                continue
            points = [item[1:] for item in path[1] if item[0] == "point"]
            wider = [old for old in original(name) if old[0] == path[0] and len(old[1]) == 2
                     and all(item[0] == "point" for item in old[1])
                     and len({item[1:] for item in old[1]} & set(points)) == 1
                     and all(on_segment(point, old[1][0][1:], old[1][1][1:]) for point in points)]
            if len(points) != 2 or len(path[1]) != 2 or len(wider) != 1:
                fail(f"path {path} of {net} is neither in the splice's input nor a jog nor a wire cut back")
            shortened.add(wider[0])
            end = [point for point in points if point not in {item[1:] for item in wider[0][1]}][0]
            half = layers[path[0]]["width"] // 2
            ends[("cut back", net, path[0])].append((end[0] - half, end[1] - half, end[0] + half, end[1] + half))

        stay_set = {path for _, path in staying}
        removed = [path for path in original(name) if path not in stay_set and path not in shortened]
        for path in removed:
            shapes = geometry.shapes(path)
            for net, other in staying:
                for layer, box in overlaps(shapes, geometry.shapes(other)):
                    if layer.startswith("M"):
                        ends[("cut end", net, layer)].append(box)

        # overlaps of one end with a wire and with its via pad count once
        for (kind, net, layer), boxes in sorted(ends.items()):
            for box in merge(boxes):
                items.append({"kind": kind, "net": net, "from": name, "layer": layer, "box": box, "shapes": [box]})

    if not any(item["kind"] == "jog" for item in items):
        fail(f"{args.table} names no jog")
    return items


# Windows of a sign-off run

def die_area(path):
    """The die in um, and the DEF's units per um."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return tuple(int(value) / units for value in match.groups()), units
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no UNITS or DIEAREA ahead of its cells")


def file_boxes(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        fail(f"{path} holds no shape")
    return np.array(boxes, dtype=float) * layout.dbu


def die_squares(die):
    """Edges of the window squares over the die, in um."""
    x1, y1, x2, y2 = die
    columns, lines = math.ceil((x2 - x1) / WINDOW_UM), math.ceil((y2 - y1) / WINDOW_UM)
    return np.linspace(x1, x2, columns + 1), np.linspace(y1, y2, lines + 1)


def read_windows(folder, drawn, xs, ys):
    """The square of each of the first window files of a DRC folder."""
    squares = [(column, line) for column in range(len(xs) - 1) for line in range(len(ys) - 1)]
    low_x = np.array([xs[column] for column, _ in squares]) - SLACK_UM
    high_x = np.array([xs[column + 1] for column, _ in squares]) + SLACK_UM
    low_y = np.array([ys[line] for _, line in squares]) - SLACK_UM
    high_y = np.array([ys[line + 1] for _, line in squares]) + SLACK_UM

    windows = {}
    for index in range(drawn):
        path = os.path.join(folder, "drc", f"window{index}.gds")
        boxes = file_boxes(path)
        misses = np.array([np.count_nonzero((boxes[:, 2] < low_x[at]) | (boxes[:, 0] > high_x[at])
                                            | (boxes[:, 3] < low_y[at]) | (boxes[:, 1] > high_y[at]))
                           for at in range(len(squares))])
        order = np.argsort(misses)
        best, second = misses[order[0]], misses[order[1]]
        if best > STRAY_SHAPES or second < best + CLEAR_MARGIN:
            fail(f"{path}: no single square holds its shapes ({best} and {second} of {len(boxes)} missed)")
        square = squares[order[0]]
        if square in windows.values():
            fail(f"{path}: square {square} is drawn twice")
        windows[index] = square
    return windows


def read_run(label, folder, die, reader=None):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc or "status" not in drc:
        fail(f"{report_path} has no DRC check")
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [match for match in notes if match]
    if len(notes) != 1:
        fail(f"{report_path}: no note of the windows drawn")
    drawn, total = int(notes[0].group(1)), int(notes[0].group(2))

    xs, ys = die_squares(die)
    columns, lines = len(xs) - 1, len(ys) - 1
    if columns * lines != total:
        fail(f"{report_path}: {total} windows, but the die gives {columns} x {lines}")
    windows = (reader or read_windows)(folder, drawn, xs, ys)
    if os.path.exists(os.path.join(folder, "drc", f"window{drawn}.gds")):
        fail(f"{folder}: more window files than the {drawn} of the note")

    # markers, and which rules the sign-off judged
    markers = []
    for number, line in enumerate(read(os.path.join(folder, "drc", "violations.txt")).splitlines(), 1):
        match = MARKER.match(line.strip())
        if not match:
            fail(f"{folder}/drc/violations.txt:{number}: unparsed line {line[:40]!r}")
        markers.append((match.group(1), tuple(float(value) for value in match.groups()[1:])))
    judged = {item["name"][5:] for item in drc.get("items", []) if item["name"].startswith("rule/")}
    stock = sum(1 for rule, _ in markers if rule not in judged)
    figure = drc.get("figures", {}).get("drc_stock_markers", {}).get("value")
    if figure is None or int(figure) != stock:
        fail(f"{report_path}: {stock} markers in unjudged rules, but drc_stock_markers is {figure}")

    return {"label": label, "verdict": report.get("verdict"), "status": drc["status"], "windows": windows,
            "squares": (xs, ys), "markers": markers, "judged": judged, "total": total}


def squares_of(box, xs, ys):
    x1, y1, x2, y2 = box
    columns = [at for at in range(len(xs) - 1) if xs[at] <= x2 and x1 <= xs[at + 1]]
    lines = [at for at in range(len(ys) - 1) if ys[at] <= y2 and y1 <= ys[at + 1]]
    return [(column, line) for column in columns for line in lines]


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--splice-def", required=True, help="the connection stage's DEF that the splice read")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="splice.tsv")
    parser.add_argument("--wires", required=True, help="splice.tcl")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off run with DRC; repeat for each draw")
    parser.add_argument("--near", type=float, default=0.5, help="um from an item within which a marker is listed")
    parser.add_argument("--out", help="table of the items and their windows")
    args = parser.parse_args()

    items = splice_items(args)
    die, units = die_area(args.splice_def)
    runs = []
    for text in args.run:
        if "=" not in text:
            fail(f"--run {text}: LABEL=FOLDER expected")
        label, folder = text.split("=", 1)
        runs.append(read_run(label, folder, die))
    xs, ys = runs[0]["squares"]

    # items against windows
    rows = []
    unchecked = []
    for item in items:
        box = tuple(value / units for value in item["box"])
        shapes = [tuple(value / units for value in shape) for shape in item["shapes"]]
        squares = squares_of(box, xs, ys)
        held = []
        for run in runs:
            drawn = {square: index for index, square in run["windows"].items()}
            if all(square in drawn for square in squares):
                held.append(f"{run['label']}:" + "+".join(f"window{drawn[square]}" for square in squares))
        covered = all(any(square in run["windows"].values() for run in runs) for square in squares)
        if not covered:
            unchecked.append(item)
        near = []
        for run in runs:
            closest = {}
            for rule, marker in run["markers"]:
                gap = min(distance(shape, marker) for shape in shapes)
                if gap <= args.near:
                    count, least = closest.get(rule, (0, gap))
                    closest[rule] = (count + 1, min(least, gap))
            near += [f"{run['label']}:{rule}x{count}@{least:.3f}" for rule, (count, least) in sorted(closest.items())]
        rows.append((item["kind"], item["net"], item["from"], item["layer"],
                     " ".join(f"{value:.3f}" for value in box),
                     " ".join(f"c{column}r{line}" for column, line in squares),
                     " ".join(held) or "-", " ".join(near) or "-"))

    header = ("kind", "net", "spliced net", "layer", "box um", "squares", "held by", "markers near")
    text = "\n".join("\t".join(row) for row in [header] + rows) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)

    for run in runs:
        counts = collections.Counter(rule for rule, _ in run["markers"])
        rules = " ".join(f"{rule}={count}{'' if rule in run['judged'] else '(stock)'}"
                         for rule, count in sorted(counts.items()))
        print(f"splice_windows: {run['label']}: drc {run['status']}, verdict {run['verdict']}, "
              f"{len(run['windows'])} of {run['total']} windows, {sum(counts.values())} markers: {rules or 'none'}")
    kinds = collections.Counter(item["kind"] for item in items)
    summary = ", ".join(f"{count} {kind}s" for kind, count in sorted(kinds.items()))
    if unchecked:
        names = " ".join(f"{item['kind']}:{item['net']}" for item in unchecked)
        fail(f"{summary}; {len(unchecked)} in no checked window: {names}")
    print(f"splice_windows: {summary}; every one in a checked window of {len(runs)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
