#!/usr/bin/env python3
"""Wires of a metal-only change that keep what still serves: each touched net keeps the paths
that join its own pins, a branch that ran to a pin now on another net is cut off where it
leaves them, and a port net's cut branch goes whole to the net ahead of the port buffer.

The routed DEF written after the connection stage holds the new connectivity and the old wires.
Each routed path of a net (one NEW statement) is a node; two nodes touch where their shapes on
one layer overlap. The script writes a Tcl file that rebuilds the wires of the nets it changes,
for the route stage to source, and a table of what it did.
"""

import argparse
import collections
import re
import sys

import klayout.db as db

ORIENTS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")


def fail(message):
    raise SystemExit(f"wire_splice: {message}")


def read_lef(paths):
    """Routing and cut layers with their widths, vias, and the pin shapes of cells."""
    layers = {}
    vias = {}
    macros = {}
    scale = 1000
    for path in paths:
        block = None
        name = None
        layer = None
        pin = None
        for raw in open(path):
            words = raw.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key == "PROPERTYDEFINITIONS":
                    block, name = "properties", "PROPERTYDEFINITIONS"
                elif key == "LAYER" and len(words) >= 2:
                    block, name = "layer", words[1]
                    layers[name] = {"type": None, "width": 0, "order": len(layers)}
                elif key == "VIA" and len(words) >= 2:
                    block, name, layer = "via", words[1], None
                    vias[name] = []
                elif key == "MACRO":
                    block, name, pin, layer = "macro", words[1], None, None
                    macros[name] = {"size": (0, 0), "pins": {}}
                continue
            if key == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if block == "layer":
                if key == "TYPE":
                    layers[name]["type"] = words[1]
                elif key == "WIDTH" and not layers[name]["width"]:
                    layers[name]["width"] = round(float(words[1]) * scale)
            elif block == "via":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    x1, y1, x2, y2 = (round(float(v) * scale) for v in words[1:5])
                    vias[name].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif block == "macro":
                if key == "SIZE":
                    macros[name]["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
                elif key == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif key == "END" and pin and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin:
                    x1, y1, x2, y2 = (round(float(v) * scale) for v in words[1:5])
                    macros[name]["pins"][pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif key == "POLYGON" and pin:
                    fail(f"{path}: pin {name}/{pin} has a polygon, which is not read")
    return layers, vias, macros


def transform(rect, place, orient, size):
    """A macro's rectangle in the design, by DEF's orientation rules."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orient} is not handled")
    return (box[0] + place[0], box[1] + place[1], box[2] + place[0], box[3] + place[1])


def read_def(path):
    lines = open(path).read().split("\n")
    components = {}
    pins = {}
    block_vias = {}
    nets = {}
    section = None
    index = 0
    tracks = collections.defaultdict(list)
    while index < len(lines):
        line = lines[index].strip()
        head = line.split()[0] if line else ""
        if head == "TRACKS" and section is None:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks[(layer, axis)].append((int(start), int(count), int(step)))
        if head in ("COMPONENTS", "PINS", "NETS", "VIAS"):
            section = head
            index += 1
            continue
        if head == "END" and len(line.split()) > 1 and line.split()[1] == section:
            section = None
            index += 1
            continue
        if section and line.startswith("- "):
            statement = [line]
            start = index
            while not statement[-1].rstrip().endswith(";"):
                index += 1
                statement.append(lines[index].strip())
            text = " ".join(statement)
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, (int(x), int(y)), orient)
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and layer and place:
                    name, layer_name = match.group(1), layer.group(1)
                    x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
                    px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                    if orient != "N":
                        corners = {"S": (-x2, -y2, -x1, -y1), "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2)}
                        if orient not in corners:
                            fail(f"pin {name} has orientation {orient}")
                        x1, y1, x2, y2 = corners[orient]
                    pins[name] = (match.group(2), [(layer_name, (px + x1, py + y1, px + x2, py + y2))])
            elif section == "VIAS":
                name = text.split()[1]
                shapes = []
                for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
                rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+) "
                                 r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*\+ ROWCOL (\d+) (\d+)", text)
                if rule:
                    cx, cy, bottom, cut, top, sx, sy, e1x, e1y, e2x, e2y, rows, columns = rule.groups()
                    cx, cy, sx, sy, e1x, e1y, e2x, e2y, rows, columns = (int(v) for v in (cx, cy, sx, sy, e1x, e1y, e2x, e2y, rows, columns))
                    width = columns * cx + (columns - 1) * sx
                    height = rows * cy + (rows - 1) * sy
                    shapes.append((bottom, (-width // 2 - e1x, -height // 2 - e1y, width // 2 + e1x, height // 2 + e1y)))
                    shapes.append((cut, (-width // 2, -height // 2, width // 2, height // 2)))
                    shapes.append((top, (-width // 2 - e2x, -height // 2 - e2y, width // 2 + e2x, height // 2 + e2y)))
                if shapes:
                    block_vias[name] = shapes
            elif section == "NETS":
                name = text.split()[1].replace("\\", "")
                nets[name] = (start, index)
        index += 1
    return lines, components, pins, block_vias, nets, tracks


def parse_net(lines, span):
    """Connections and routed paths of one NETS statement."""
    text = " ".join(lines[line].strip() for line in range(span[0], span[1] + 1))
    connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
    paths = []
    routed = re.search(r"\+ ROUTED (.*?)(?: \+ (?!ROUTED)[A-Z]+ .*)?;$", text)
    if re.search(r"\+ (NONDEFAULTRULE|SHIELDNET|FIXED|COVER|SHIELD) ", text):
        fail(f"net {text.split()[1]} has a non-default rule or fixed wires, which are not handled")
    if not routed:
        return connections, paths
    for chunk in routed.group(1).split(" NEW "):
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        items = []
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) != 2:
                    fail(f"a point with an extension in net {text.split()[1]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                items.append(("point", x, y))
                last = (x, y)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                items.append(("rect",) + tuple(int(v) for v in tokens[position + 2:close]))
                position = close + 1
            elif re.match(r"^[A-Za-z][\w]*$", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
                items.append(("via", token))
                position += 1
            else:
                fail(f"routing token {token} in net {text.split()[1]} is not handled")
        paths.append((layer, items))
    return connections, paths


class Geometry:
    def __init__(self, layers, vias):
        self.layers = layers
        self.vias = vias
        self.routing = [name for name, layer in sorted(layers.items(), key=lambda item: item[1]["order"])
                        if layer["type"] == "ROUTING"]

    def shapes(self, path):
        """Rectangles of a routed path, layer by layer."""
        layer, items = path
        found = []
        last = None
        for item in items:
            if item[0] == "point":
                point = item[1:]
                if last is not None:
                    half = self.layers[layer]["width"] // 2
                    x1, x2 = sorted((last[0], point[0]))
                    y1, y2 = sorted((last[1], point[1]))
                    found.append((layer, (x1 - half, y1 - half, x2 + half, y2 + half)))
                last = point
            elif item[0] == "rect":
                found.append((layer, (last[0] + item[1], last[1] + item[2], last[0] + item[3], last[1] + item[4])))
            else:
                if item[1] not in self.vias:
                    fail(f"via {item[1]} is in neither the LEF nor the DEF's VIAS")
                via_layers = []
                for via_layer, (x1, y1, x2, y2) in self.vias[item[1]]:
                    found.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                    if self.layers[via_layer]["type"] == "ROUTING" and via_layer != layer:
                        via_layers.append(via_layer)
                if via_layers:
                    layer = via_layers[0]
        if len(found) == 0 and last is not None:
            half = self.layers[layer]["width"] // 2
            found.append((layer, (last[0] - half, last[1] - half, last[0] + half, last[1] + half)))
        return found


def touch(first, second):
    for layer, (ax1, ay1, ax2, ay2) in first:
        for other, (bx1, by1, bx2, by2) in second:
            if layer == other and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                return True
    return False


def path_text(path):
    layer, items = path
    words = [layer]
    for item in items:
        if item[0] == "point":
            words.append(f"{{point {item[1]} {item[2]}}}")
        elif item[0] == "rect":
            words.append(f"{{rect {item[1]} {item[2]} {item[3]} {item[4]}}}")
        else:
            words.append(f"{{via {item[1]}}}")
    return "{" + " ".join(words) + "}"


def tcl_name(name):
    return "{" + name + "}"


def read_obstacles(path, windows, geometry, special_widths=True):
    """Shapes of every net and of the supply nets that fall in the windows, by net."""
    found = collections.defaultdict(list)
    section = None
    net = None

    for raw in open(path):
        line = raw.strip()
        if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
            section = line.split()[0]
            continue
        if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        if line.startswith("- "):
            net = line.split()[1].replace("\\", "")
        for chunk in re.split(r"\+ ROUTED |\bNEW |\+ FIXED |\+ SHIELD \S+ ", line)[1:]:
            tokens = chunk.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            width = None
            if section == "SPECIALNETS" and len(tokens) > 1 and tokens[1].isdigit():
                width = int(tokens[1])
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", chunk))
            resolved = []
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                resolved.append(last)
            if not resolved:
                continue
            xs = [x for x, _ in resolved]
            ys = [y for _, y in resolved]
            if not any(x1 <= max(xs) + 2000 and min(xs) - 2000 <= x2 and y1 <= max(ys) + 2000 and min(ys) - 2000 <= y2
                       for x1, y1, x2, y2 in windows):
                continue
            items = [("point", x, y) for x, y in resolved]
            vias = [word for word in re.sub(r"\([^)]*\)", " ", chunk).split()[1:]
                    if re.match(r"^[A-Za-z]\w*$", word) and word not in ("SHAPE", "RECT", "MASK", "STRIPE", "FOLLOWPIN",
                                                                       "DRCFILL", "RING", "BLOCKWIRE", "COREWIRE", "IOWIRE")]
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", chunk)
            if rect:
                items.append(("rect",) + tuple(int(v) for v in rect.groups()))
            for via in vias:
                items.append(("via", via))
            if width is not None and len(resolved) > 1:
                half = width // 2
                (x1, y1), (x2, y2) = resolved[0], resolved[-1]
                found[net].append([(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))])
                continue
            if any(item[0] == "via" and item[1] not in geometry.vias for item in items):
                continue
            found[net].append(geometry.shapes((layer, items)))
    return found


# Routing direction, side clearance and line-end clearance of the layers that a jog may use, and
# the vias between them
JOG_LAYERS = {"M2": ("H", 18, 18), "M3": ("V", 18, 18), "M4": ("H", 24, 24)}
JOG_VIAS = {("M2", "M3"): "VIA23", ("M3", "M4"): "VIA34"}
CUT_CLEARANCE = 34
CUT_NEIGHBOURS = {"V2": ("V1", "V3"), "V3": ("V2", "V4")}

# A jog may also run on from the end of a branch or target wire by this much
JOG_EXTENSION = 200

# Blockages of the held layers: the free space within this distance of an open net's pins, kept
# this far from every shape of a metal or cut layer. The router keeps its wide-metal spacing
# from a blockage, so a shape at the gap is clear of it, while a new wire or cut beside that
# shape would need its own spacing, its width and the blockage's spacing, which is more.
KEEPOUT_MARGIN = 4000
KEEPOUT_GAP = {"M": 110, "V": 80}


def points_of(path):
    layer, items = path
    points = []
    current = layer
    for item in items:
        if item[0] == "point":
            points.append((current, item[1], item[2]))
        elif item[0] == "via":
            for other in ("M2", "M3", "M4"):
                if (current, other) in JOG_VIAS and JOG_VIAS[(current, other)] == item[1]:
                    points.append((other, points[-1][1], points[-1][2]))
                    current = other
                    break
                if (other, current) in JOG_VIAS and JOG_VIAS[(other, current)] == item[1]:
                    points.append((other, points[-1][1], points[-1][2]))
                    current = other
                    break
    return points


def segments_of(path):
    layer, items = path
    points = [item[1:] for item in items if item[0] == "point"]
    return [(layer, points[i], points[i + 1]) for i in range(len(points) - 1)]


def on_tracks(paths, tracks):
    """Whether every new wire runs on a track of its layer and every new via sits where a track
    of each of its layers crosses."""
    def on(layer, axis, value):
        return any(start <= value < start + count * step and (value - start) % step == 0
                   for start, count, step in tracks.get((layer, axis), []))

    for layer, items in paths:
        points = [item[1:] for item in items if item[0] == "point"]
        vias = [item[1] for item in items if item[0] == "via"]
        if vias:
            x, y = points[0]
            for (low, high), name in JOG_VIAS.items():
                if name == vias[0]:
                    for via_layer in (low, high):
                        axis = "Y" if JOG_LAYERS[via_layer][0] == "H" else "X"
                        if not on(via_layer, axis, y if axis == "Y" else x):
                            return False
            continue
        if len(points) == 2 and layer in JOG_LAYERS:
            if JOG_LAYERS[layer][0] == "H" and not on(layer, "Y", points[0][1]):
                return False
            if JOG_LAYERS[layer][0] == "V" and not on(layer, "X", points[0][0]):
                return False
    return True


def find_jog(frontier_paths, branch_paths, target_paths, obstacles, geometry, accept=None):
    """The shortest straight or L-shaped wire on M2 to M4 from a branch path to a target path, clear
    of every other net's shapes."""
    def wire(layer, start, end):
        if start == end:
            return []
        return [(layer, [("point",) + start, ("point",) + end])]

    def anchors(paths, others):
        """Points where a jog may start: the paths' own points, and the other side's points
        projected onto a segment or onto its run past an end, with the wire that runs it on."""
        found = {}
        for path in paths:
            for point in points_of(path):
                found.setdefault(point, [])
            for layer, start, end in segments_of(path):
                if layer not in JOG_LAYERS:
                    continue
                for other in others:
                    for _, x, y in points_of(other):
                        if start[0] == end[0]:
                            low, high = sorted((start[1], end[1]))
                            if low - JOG_EXTENSION <= y <= high + JOG_EXTENSION:
                                nearest = min(max(y, low), high)
                                found.setdefault((layer, start[0], y), wire(layer, (start[0], nearest), (start[0], y)))
                        if start[1] == end[1]:
                            low, high = sorted((start[0], end[0]))
                            if low - JOG_EXTENSION <= x <= high + JOG_EXTENSION:
                                nearest = min(max(x, low), high)
                                found.setdefault((layer, x, start[1]), wire(layer, (nearest, start[1]), (x, start[1])))
        return [(point, extension) for point, extension in found.items() if point[0] in JOG_LAYERS]

    own = [shape for path in branch_paths + target_paths for shape in geometry.shapes(path)]

    def clear(shapes, segments=()):
        for layer, (x1, y1, x2, y2) in shapes:
            if layer in JOG_LAYERS:
                direction, side, end = JOG_LAYERS[layer]
                # a line end of a new wire keeps the line-end clearance, a via's pad the side one
                if (layer, (x1, y1, x2, y2)) not in segments:
                    end = side
                if direction == "H":
                    box = (x1 - end, y1 - side, x2 + end, y2 + side)
                else:
                    box = (x1 - side, y1 - end, x2 + side, y2 + end)
                near = [shape for other in obstacles for shape in other]
                # the net's own metal either joins the new shape or keeps the same spacing
                for other_layer, (a1, b1, a2, b2) in own:
                    touching = x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2
                    if other_layer == layer and not touching:
                        near.append((other_layer, (a1, b1, a2, b2)))
            else:
                # a new cut keeps its distance from every other cut, the net's own too
                gap = CUT_CLEARANCE
                box = (x1 - gap, y1 - gap, x2 + gap, y2 + gap)
                near = [shape for other in obstacles for shape in other]
                near += [shape for shape in own if shape[1] != (x1, y1, x2, y2)]
            # a new cut stacks on no cut of the layers next to it, which the router takes apart
            neighbours = CUT_NEIGHBOURS.get(layer, ()) if layer not in JOG_LAYERS else ()
            for other_layer, (a1, b1, a2, b2) in near:
                if other_layer == layer and box[0] < a2 and a1 < box[2] and box[1] < b2 and b1 < box[3]:
                    return False
                if other_layer in neighbours and x1 < a2 and a1 < x2 and y1 < b2 and b1 < y2:
                    return False
        return True

    options = []
    for (b_layer, bx, by), b_extension in anchors(frontier_paths, target_paths):
        for (a_layer, ax, ay), a_extension in anchors(target_paths, frontier_paths):
            if (bx, by) == (ax, ay) and b_layer == a_layer:
                return []
            candidates = []
            if b_layer == a_layer:
                direction = JOG_LAYERS[b_layer][0]
                if (direction == "V" and bx == ax) or (direction == "H" and by == ay):
                    candidates.append(wire(b_layer, (bx, by), (ax, ay)))
            for first, second in ((b_layer, a_layer), (a_layer, b_layer)):
                pair = (first, second) if (first, second) in JOG_VIAS else (second, first)
                if pair not in JOG_VIAS or first == second:
                    continue
                # the corner lies on the vertical layer's track and the horizontal layer's row
                vertical = [layer for layer in pair if JOG_LAYERS[layer][0] == "V"][0]
                if vertical == b_layer:
                    corner = (bx, ay)
                else:
                    corner = (ax, by)
                if b_layer == first:
                    paths = wire(b_layer, (bx, by), corner) + wire(a_layer, corner, (ax, ay))
                else:
                    continue
                paths.append((pair[0], [("point",) + corner, ("via", JOG_VIAS[pair])]))
                candidates.append(paths)
            # Two vias: across the rows of one horizontal layer by a piece of M3, or across the
            # tracks of M3 by a piece of M2 or M4
            if b_layer == a_layer and (bx, by) != (ax, ay):
                if JOG_LAYERS[b_layer][0] == "H" and by != ay:
                    via = JOG_VIAS[("M2", "M3")] if b_layer == "M2" else JOG_VIAS[("M3", "M4")]
                    low = "M2" if b_layer == "M2" else "M3"
                    for x in (bx, ax):
                        candidates.append(wire(b_layer, (bx, by), (x, by)) + wire("M3", (x, by), (x, ay))
                                          + wire(b_layer, (x, ay), (ax, ay))
                                          + [(low, [("point", x, by), ("via", via)]), (low, [("point", x, ay), ("via", via)])])
                if JOG_LAYERS[b_layer][0] == "V" and bx != ax:
                    for across, low, via in (("M2", "M2", JOG_VIAS[("M2", "M3")]), ("M4", "M3", JOG_VIAS[("M3", "M4")])):
                        for y in (by, ay):
                            candidates.append(wire("M3", (bx, by), (bx, y)) + wire(across, (bx, y), (ax, y))
                                              + wire("M3", (ax, y), (ax, ay))
                                              + [(low, [("point", bx, y), ("via", via)]), (low, [("point", ax, y), ("via", via)])])
            candidates = [b_extension + a_extension + paths for paths in candidates]
            for paths in candidates:
                length = sum(abs(items[0][1] - items[1][1]) + abs(items[0][2] - items[1][2])
                             for layer, items in paths if items[1][0] == "point")
                options.append((length, len(paths), paths))
    for length, _, paths in sorted(options, key=lambda option: (option[0], option[1])):
        if length > 3000:
            break
        shapes = [shape for path in paths for shape in geometry.shapes(path)]
        segments = {shape for path in paths if all(item[0] == "point" for item in path[1])
                    for shape in geometry.shapes(path)}
        if not on_tracks(paths, geometry.tracks):
            continue
        if clear(shapes, segments) and (accept is None or accept(paths)):
            return paths
    return None


def connected(paths, pins, geometry):
    """Whether the paths join every pin that they are meant to, as one piece."""
    shapes = [geometry.shapes(path) for path in paths]
    count = len(shapes)
    if not pins:
        return True
    nodes = list(range(count)) + [("pin", key) for key in pins]
    links = collections.defaultdict(set)
    for first in range(count):
        for second in range(first + 1, count):
            if touch(shapes[first], shapes[second]):
                links[first].add(second)
                links[second].add(first)
        for key, key_shapes in pins.items():
            if touch(shapes[first], key_shapes):
                links[first].add(("pin", key))
                links[("pin", key)].add(first)
    start = ("pin", next(iter(pins)))
    seen = {start}
    stack = [start]
    while stack:
        node = stack.pop()
        for other in links[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return all(("pin", key) in seen for key in pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF after the connection stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the connection stage changed")
    parser.add_argument("--moves", help="port_moves.tsv: branches of these port nets go to the input nets")
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-table", required=True)
    parser.add_argument("--out-open", required=True, help="nets that the router must still join")
    parser.add_argument("--out-keepout", required=True, help="blockages of the held layers for the router's run")
    parser.add_argument("--held-layers", nargs="*", default=[], help="layers that the change must leave as they are")
    args = parser.parse_args()

    layers, lef_vias, macros = read_lef(args.lef)
    lines, components, bterms, block_vias, nets, tracks = read_def(args.def_file)
    geometry = Geometry(layers, {**lef_vias, **block_vias})
    geometry.tracks = tracks
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    if not touched:
        fail(f"{args.touched} names no net")
    reroot = {}
    if args.moves:
        for line in open(args.moves):
            if line.startswith("#") or not line.strip():
                continue
            port, buffer, port_net, input_net = line.rstrip("\n").split("\t")[:4]
            reroot[port_net] = (input_net, port, buffer)

    # Pins of every cell on a touched net, each with its shapes and its net now
    pin_net = {}
    parsed = {}
    for name in touched:
        if name not in nets:
            continue
        parsed[name] = parse_net(lines, nets[name])
        for inst, pin in parsed[name][0]:
            pin_net[(inst, pin)] = name
    cells = {inst for inst, pin in pin_net if inst != "PIN"}
    pin_shapes = {}
    for inst in cells:
        if inst not in components:
            fail(f"cell {inst} is not placed in the DEF")
        master, place, orient = components[inst]
        if master not in macros:
            fail(f"no LEF view of {master}")
        for pin, shapes in macros[master]["pins"].items():
            pin_shapes[(inst, pin)] = [(layer, transform(rect, place, orient, macros[master]["size"]))
                                       for layer, rect in shapes]
    for key in [key for key in pin_net if key[0] == "PIN"]:
        if key[1] not in bterms:
            fail(f"port {key[1]} has no pin shape in the DEF")
        pin_shapes[key] = bterms[key[1]][1]

    rebuilt = {}
    added = collections.defaultdict(list)
    frontier = {}
    branch_of = {}
    report = []
    for name in touched:
        if name not in parsed:
            report.append((name, "gone", 0, 0, 0, ""))
            continue
        connections, paths = parsed[name]
        own = set(connections)
        if not paths:
            report.append((name, "unrouted", 0, 0, 0, ""))
            continue
        shapes = [geometry.shapes(path) for path in paths]
        count = len(paths)
        neighbours = [set() for _ in range(count)]
        for first in range(count):
            for second in range(first + 1, count):
                if touch(shapes[first], shapes[second]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)

        # Which paths land on which pins: the net's own, and pins now on other nets
        landing = collections.defaultdict(set)
        for key, key_shapes in pin_shapes.items():
            for node in range(count):
                if touch(shapes[node], key_shapes):
                    landing[node].add(key)
        foreign = {key for node in landing for key in landing[node] if key not in own
                   and key[1] not in ("VDD", "VSS")}

        # Paths that join the own pins: a tree grown from one pin, and the paths back from every other
        roots = [[node for node in range(count) if key in landing[node]] for key in sorted(own)]
        roots = [nodes for nodes in roots if nodes]
        kept = set()
        if roots:
            parent = {node: None for node in roots[0]}
            queue = collections.deque(roots[0])
            while queue:
                node = queue.popleft()
                for other in sorted(neighbours[node]):
                    if other not in parent:
                        parent[other] = node
                        queue.append(other)
            for nodes in roots:
                reached = [node for node in nodes if node in parent]
                if not reached:
                    continue
                node = reached[0]
                while node is not None:
                    kept.add(node)
                    node = parent[node]
        rest = [node for node in range(count) if node not in kept]

        # Components off the kept tree, by the pins they land on
        seen = set()
        branches = []
        for start in rest:
            if start in seen:
                continue
            component = set()
            stack = [start]
            while stack:
                node = stack.pop()
                if node in component:
                    continue
                component.add(node)
                stack.extend(other for other in neighbours[node] if other not in kept and other not in component)
            seen |= component
            branches.append(component)
        cut = set()
        moved = set()
        for component in branches:
            lands = {key for node in component for key in landing[node]} & foreign
            if not lands:
                continue
            target_nets = {pin_net.get(key) for key in lands}
            if name in reroot and target_nets == {reroot[name][0]}:
                # The branch goes whole to the input net, less the paths that touch the kept tree
                attach = {node for node in component if neighbours[node] & kept}
                whole = component - attach
                pieces = []
                left = set(whole)
                while left:
                    piece = set()
                    stack = [left.pop()]
                    while stack:
                        node = stack.pop()
                        piece.add(node)
                        for other in neighbours[node]:
                            if other in left:
                                left.discard(other)
                                stack.append(other)
                    pieces.append(piece)
                for piece in pieces:
                    if {key for node in piece for key in landing[node]} & lands:
                        moved |= piece
                    else:
                        cut |= piece
                cut |= attach

                # A via left hanging by the cut goes too, so that the jog can land where it stood
                pruned = True
                while pruned:
                    pruned = False
                    for node in sorted(moved):
                        is_via = any(item[0] == "via" for item in paths[node][1])
                        if is_via and len(neighbours[node] & moved) <= 1 and not landing[node]:
                            moved.discard(node)
                            cut.add(node)
                            pruned = True
                frontier[name] = [paths[node] for node in sorted(moved) if neighbours[node] & cut]
                branch_of[name] = [paths[node] for node in sorted(moved)]
            else:
                cut |= component
        if not cut and not moved:
            report.append((name, "kept", count, 0, 0, ""))
            continue
        rebuilt[name] = [paths[node] for node in range(count) if node not in cut and node not in moved]
        if moved:
            added[reroot[name][0]].extend(paths[node] for node in sorted(moved))
        target = reroot[name][0] if moved else ""
        report.append((name, "spliced", count, len(cut), len(moved), target))

    # Nets that take a moved branch keep their own paths too
    for name in added:
        if name not in rebuilt:
            if name not in nets:
                fail(f"net {name} is not in the DEF")
            rebuilt[name] = parse_net(lines, nets[name])[1]

    # Each moved branch joins its new net by a jog beside the port buffer, where both nets meet
    # the buffer's pins, so that no layer above the jog changes
    windows = []
    for port_net, (input_net, port, buffer) in reroot.items():
        if port_net in frontier:
            x, y = components[buffer][1]
            windows.append((x - 3000, y - 3000, x + 3000, y + 3000))
    obstacles = read_obstacles(args.def_file, windows, geometry) if windows else {}
    jogs = {}
    missed = []
    for port_net, (input_net, port, buffer) in sorted(reroot.items()):
        if port_net not in frontier:
            continue
        x, y = components[buffer][1]
        near = [path for path in rebuilt[input_net]
                if any(abs(px - x) < 3000 and abs(py - y) < 3000 for _, px, py in points_of(path))]
        others = [shapes for net, net_shapes in obstacles.items() if net not in (port_net, input_net)
                  for shapes in net_shapes]
        others += [geometry.shapes(path) for path in rebuilt[port_net]]
        jog = find_jog(frontier[port_net], branch_of[port_net], near, others, geometry)
        if jog is None:
            missed.append((port_net, input_net, port))
            continue
        added[input_net].extend(jog)
        jogs[port_net] = jog

    # Where the buffer's surroundings leave no room, the jog may join the two nets wherever they
    # pass each other, and the branch's end at the buffer stays on the input net as a stub
    if missed:
        boxes = []
        for port_net, input_net, port in missed:
            xs = [px for path in branch_of[port_net] + rebuilt[input_net] for _, px, py in points_of(path)]
            ys = [py for path in branch_of[port_net] + rebuilt[input_net] for _, px, py in points_of(path)]
            boxes.append((min(xs) - 1000, min(ys) - 1000, max(xs) + 1000, max(ys) + 1000))
        wide = read_obstacles(args.def_file, boxes, geometry)
        for port_net, input_net, port in missed:
            others = [shapes for net, net_shapes in wide.items() if net not in (port_net, input_net)
                      for shapes in net_shapes]
            others += [geometry.shapes(path) for path in rebuilt[port_net]]
            loads = {key: pin_shapes[key] for key in pin_shapes if pin_net.get(key) == input_net}
            branch = branch_of[port_net]

            def stub(jog, branch=branch, loads=loads):
                """Branch paths that the jog leaves hanging: those pruned as leaves that reach no load."""
                shapes = [geometry.shapes(path) for path in branch]
                jog_shapes = [shape for path in jog for shape in geometry.shapes(path)]
                links = collections.defaultdict(set)
                for first in range(len(branch)):
                    if touch(shapes[first], jog_shapes):
                        links["jog"].add(first)
                        links[first].add("jog")
                    for second in range(first + 1, len(branch)):
                        if touch(shapes[first], shapes[second]):
                            links[first].add(second)
                            links[second].add(first)
                serving = {node for node in range(len(branch))
                           if any(touch(shapes[node], key_shapes) for key_shapes in loads.values())}
                hanging = set()
                pruned = True
                while pruned:
                    pruned = False
                    for node in range(len(branch)):
                        if node in hanging or node in serving:
                            continue
                        if len(links[node] - hanging) <= 1:
                            hanging.add(node)
                            pruned = True
                return sorted(hanging)

            def keeps_held(jog, branch=branch):
                return not any(layer in args.held_layers for node in stub(jog)
                               for layer, _ in geometry.shapes(branch[node]))

            jog = find_jog(branch, branch, rebuilt[input_net], others, geometry, accept=keeps_held)
            if jog is None:
                print(f"wire_splice: no jog found for {port} ({port_net} to {input_net}); the router joins it")
                continue
            # the part of the branch between the buffer and the jog goes, since it serves no pin
            hanging = stub(jog)
            kept_branch = [path for node, path in enumerate(branch) if node not in hanging]
            added[input_net] = [path for path in added[input_net] if path not in branch] + kept_branch + jog
            print(f"wire_splice: {port} joins {input_net} away from its buffer, {len(hanging)} paths of its "
                  f"branch left out")
            jogs[port_net] = jog

    # A branch wire that the jog meets short of its end is cut back to the jog, since the
    # router takes a wire end that leads nowhere for a fault and lays the net anew
    trimmed = 0
    for port_net, jog in jogs.items():
        input_net = reroot[port_net][0]
        jog_points = {(x, y) for path in jog for _, x, y in points_of(path)}
        others = [path for path in added[input_net] + rebuilt[input_net] if path not in jog]
        keys = {key: pin_shapes[key] for key in pin_shapes if pin_net.get(key) == input_net}
        for index, path in enumerate(added[input_net]):
            segments = segments_of(path)
            if path in jog or len(segments) != 1 or len(path[1]) != 2:
                continue
            layer, start, end = segments[0]
            inside = [point for point in jog_points if point != start and point != end
                      and min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
                      and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
                      and (start[0] == end[0] == point[0] or start[1] == end[1] == point[1])]
            if len(inside) != 1:
                continue
            point = inside[0]
            for keep, drop in ((start, end), (end, start)):
                # the part past the jog must touch no other wire, via or pin of the net
                half = geometry.layers[layer]["width"] // 2
                x1, x2 = sorted((point[0], drop[0]))
                y1, y2 = sorted((point[1], drop[1]))
                if x1 == x2:
                    y1, y2 = (y1 + half + 1, y2 + half) if drop[1] > point[1] else (y1 - half, y2 - half - 1)
                else:
                    x1, x2 = (x1 + half + 1, x2 + half) if drop[0] > point[0] else (x1 - half, x2 - half - 1)
                past = [(layer, (x1 - half, y1 - half, x2 + half, y2 + half) if x1 == x2 else (x1, y1 - half, x2, y2 + half))]
                touched_past = any(touch(past, geometry.shapes(other)) for other in others if other is not path)
                touched_past = touched_past or any(touch(past, key_shapes) for key_shapes in keys.values())
                if not touched_past:
                    added[input_net][index] = (layer, [("point",) + keep, ("point",) + point])
                    trimmed += 1
                    break
    if trimmed:
        print(f"wire_splice: {trimmed} branch wires cut back to their jogs")

    # Nets that the router must still join: every pin not reached by its kept paths
    open_nets = []
    for name in touched:
        if name not in nets:
            continue
        pins = {key: pin_shapes[key] for key in parsed[name][0] if key in pin_shapes}
        paths = rebuilt.get(name, parsed[name][1]) + added.get(name, [])
        if not connected(paths, pins, geometry):
            open_nets.append(name)
    with open(args.out_open, "w") as out:
        out.write("\n".join(open_nets) + ("\n" if open_nets else ""))

    # Around the pins of the open nets, the free space of the held layers is blocked for the
    # router's run, so that it joins those nets below them. Tiles that hold a shape of any net
    # stay open, so no wire is blocked.
    blocked = 0
    with open(args.out_keepout, "w") as out:
        out.write("# Written by scripts/wire_splice.py: free space of the held layers around the open nets\n")
        windows = []
        for name in open_nets:
            boxes = [box for key in parsed[name][0] if key in pin_shapes for _, box in pin_shapes[key]]
            if boxes:
                windows.append((min(b[0] for b in boxes) - KEEPOUT_MARGIN, min(b[1] for b in boxes) - KEEPOUT_MARGIN,
                                max(b[2] for b in boxes) + KEEPOUT_MARGIN, max(b[3] for b in boxes) + KEEPOUT_MARGIN))
        if windows and args.held_layers:
            existing = read_obstacles(args.def_file, windows, geometry)
            area = db.Region()
            for box in windows:
                area.insert(db.Box(*box))
            area.merge()
            for layer in args.held_layers:
                taken = db.Region()
                for net_shapes in existing.values():
                    for shapes in net_shapes:
                        for shape_layer, box in shapes:
                            if shape_layer == layer:
                                taken.insert(db.Box(*box))
                free = area - taken.sized(KEEPOUT_GAP[layer[0]])
                for piece in free.decompose_trapezoids_to_region(db.TrapezoidDecompositionMode.TD_htrapezoids.to_i()).each():
                    box = piece.bbox()
                    out.write(f"keep_out {layer} {box.left} {box.bottom} {box.right} {box.top}\n")
                    blocked += 1
    print(f"wire_splice: {blocked} blockages on the held layers around {len(open_nets)} open nets")

    with open(args.out_tcl, "w") as out:
        out.write("# Written by scripts/wire_splice.py: wires of the nets that the change splices, for\n")
        out.write("# rebuild_wire and append_wire in the route stage\n")
        spliced = {row[0] for row in report if row[1] == "spliced"}
        for name in sorted(rebuilt):
            # a net that only gains paths keeps its wire as it is and takes them at its end
            if name in spliced:
                paths = rebuilt[name] + added.get(name, [])
                out.write(f"rebuild_wire {tcl_name(name)} {{\n")
            else:
                paths = added.get(name, [])
                out.write(f"append_wire {tcl_name(name)} {{\n")
            for path in paths:
                out.write(f"  {path_text(path)}\n")
            out.write("}\n")
    with open(args.out_table, "w") as out:
        out.write("# net\twhat\tpaths\tcut\tmoved\tmoved to\tjog\tjoined (written by scripts/wire_splice.py)\n")
        for row in report:
            jog = " ".join(path_text(path) for path in jogs.get(row[0], []))
            out.write("\t".join(str(value) for value in row) + f"\t{jog or '-'}\t{'open' if row[0] in open_nets else 'joined'}\n")
    spliced = [row for row in report if row[1] == "spliced"]
    print(f"wire_splice: {len(touched)} touched nets, {len(spliced)} spliced, "
          f"{sum(row[3] for row in spliced)} paths cut, {sum(row[4] for row in spliced)} paths moved onto "
          f"{len(added)} input nets, {len(jogs)} jogs drawn, {len(rebuilt)} wires rebuilt, {len(open_nets)} nets left open "
          f"for the router")
    return 0


if __name__ == "__main__":
    sys.exit(main())
