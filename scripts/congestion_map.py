#!/usr/bin/env python3
"""Picture of routing demand per gcell from the global router's guides.

Each net adds one to every gcell that one of its guide boxes covers on a layer. The picture shows
that count over the tracks that the layer adjustment leaves in a gcell, for one layer or the
busiest of several, with the macros outlined and the edges of the congestion report marked.
"""
import argparse
import re
import struct
import sys
import zlib


def read_guides(path, layers):
    boxes = []
    net = 0
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net += 1
            elif len(fields) == 5 and fields[4] in layers:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                boxes.append((x1, y1, x2, y2, fields[4], net))
    if not boxes:
        sys.exit(f"{path}: no guide on {', '.join(layers)}")
    return boxes


def read_def(path):
    die = None
    macros = []
    pitches = {}
    component = re.compile(r"\s+- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("TRACKS"):
                fields = line.split()
                pitches.setdefault(fields[-2], int(fields[6]))
            else:
                found = component.match(line)
                if found:
                    macros.append((found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, macros, pitches


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_report(path):
    edges = []
    with open(path) as report:
        for line in report:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                edges.append(tuple(float(value) for value in found.groups()))
    return edges


def colour(ratio):
    # dark blue at no demand, through green and yellow, to red at the adjusted capacity
    ratio = max(0.0, min(ratio, 1.0))
    stops = [(0.0, (10, 10, 60)), (0.4, (20, 140, 80)), (0.75, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--report", help="congestion report of the same route")
    parser.add_argument("--layers", nargs="+", default=["M6"])
    parser.add_argument("--adjustment", type=float, required=True, help="share of tracks held back")
    parser.add_argument("--gcell", type=int, default=570, help="gcell size in database units")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--crop", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window to draw, in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, macros, pitches = read_def(arguments.def_path)
    sizes = macro_sizes(arguments.lef)
    boxes = read_guides(arguments.guides, arguments.layers)
    columns = -(-die[0] // arguments.gcell)
    rows = -(-die[1] // arguments.gcell)
    first_column, first_row, last_column, last_row = 0, 0, columns, rows
    if arguments.crop:
        x1, y1, x2, y2 = (round(value * arguments.dbu) for value in arguments.crop)
        first_column, first_row = x1 // arguments.gcell, y1 // arguments.gcell
        last_column, last_row = min(columns, -(-x2 // arguments.gcell)), min(rows, -(-y2 // arguments.gcell))

    demand = {layer: [[0] * columns for _ in range(rows)] for layer in arguments.layers}
    counted = {layer: [[0] * columns for _ in range(rows)] for layer in arguments.layers}
    for x1, y1, x2, y2, layer, net in boxes:
        for row in range(y1 // arguments.gcell, min(rows, -(-y2 // arguments.gcell))):
            for column in range(x1 // arguments.gcell, min(columns, -(-x2 // arguments.gcell))):
                if counted[layer][row][column] != net:
                    counted[layer][row][column] = net
                    demand[layer][row][column] += 1

    capacity = {}
    for layer in arguments.layers:
        if layer not in pitches:
            sys.exit(f"{arguments.def_path}: no tracks on {layer}")
        capacity[layer] = arguments.gcell / pitches[layer] * (1.0 - arguments.adjustment)

    scale = arguments.scale
    width = (last_column - first_column) * scale
    height = (last_row - first_row) * scale
    pixels = bytearray(width * height * 3)
    busiest = 0.0
    full = 0
    for row in range(first_row, last_row):
        for column in range(first_column, last_column):
            ratio = max(demand[layer][row][column] / capacity[layer] for layer in arguments.layers)
            busiest = max(busiest, ratio)
            full += ratio >= 1.0
            rgb = colour(ratio)
            for dy in range(scale):
                line = (height - 1 - ((row - first_row) * scale + dy)) * width
                for dx in range(scale):
                    at = (line + (column - first_column) * scale + dx) * 3
                    pixels[at:at + 3] = bytes(rgb)

    def mark(x1, y1, x2, y2, rgb):
        left = int(x1 * scale / arguments.gcell) - first_column * scale
        right = int(x2 * scale / arguments.gcell) - first_column * scale
        bottom = int(y1 * scale / arguments.gcell) - first_row * scale
        top = int(y2 * scale / arguments.gcell) - first_row * scale
        for x in range(max(0, left), min(width - 1, right) + 1):
            for y in (bottom, top):
                if 0 <= y < height:
                    at = ((height - 1 - y) * width + x) * 3
                    pixels[at:at + 3] = bytes(rgb)
        for y in range(max(0, bottom), min(height - 1, top) + 1):
            for x in (left, right):
                if 0 <= x < width:
                    at = ((height - 1 - y) * width + x) * 3
                    pixels[at:at + 3] = bytes(rgb)

    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        macro_width, macro_height = (round(value * arguments.dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        mark(x, y, x + macro_width, y + macro_height, (255, 255, 255))

    edges = read_report(arguments.report) if arguments.report else []
    for x1, y1, x2, y2 in edges:
        grow = arguments.gcell
        mark(x1 * arguments.dbu - grow, y1 * arguments.dbu - grow, x2 * arguments.dbu + grow, y2 * arguments.dbu + grow,
             (255, 0, 255))

    write_png(arguments.out, width, height, pixels)
    print(f"{arguments.out}: {last_column - first_column} x {last_row - first_row} gcells drawn, busiest at "
          f"{busiest:.2f} of the adjusted capacity, {full} at or above it, {len(edges)} edges marked from the report")


if __name__ == "__main__":
    main()
