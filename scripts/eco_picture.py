# Picture of a functional ECO from the final DEF: every placed cell in grey, the macros outlined
# and the cells that the ECO added in red, with the wires of the nets it touched in blue if a
# list of them is given. Run by KLayout:
#   klayout -zz -r scripts/eco_picture.py -rd def_file=DEF -rd lefs="LEF ..." -rd cells=TSV
#     -rd prefix=eco_NAME_ -rd out=PNG [-rd area="x1 y1 x2 y2"] [-rd nets=LIST]
import re

import pya

sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

added = set()
for line in open(cells):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "register":
        added.add(fields[1])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("egc")
logic = layout.layer(1, 0)
macros = layout.layer(2, 0)
new = layout.layer(3, 0)
die = None
units = 1000.0
inside = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
        if name.startswith(prefix) or name.replace("\\", "") in added:
            top.shapes(new).insert(box)
        elif master.startswith("fakeram"):
            top.shapes(macros).insert(box)
        else:
            top.shapes(logic).insert(box)

# Wires of the touched nets, drawn wider than they are so that they show at this scale
wires = layout.layer(4, 0)
touched = set()
if "nets" in globals() and nets:
    touched = {line.strip() for line in open(nets) if line.strip()}
    inside = False
    current = None
    for line in open(def_file):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
        if current not in touched:
            continue
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", line))
        last = None
        resolved = []
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            resolved.append(last)
        half = int(0.25 * units)
        for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
            top.shapes(wires).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
for layer, fill, frame in ((logic, "#c8c8c8", "#c8c8c8"), (macros, "#ffffff", "#404040"), (wires, "#1f4fd0", "#1f4fd0"),
                           (new, "#e00000", "#e00000")):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
if "area" in globals() and area:
    x1, y1, x2, y2 = [float(value) for value in area.split()]
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_box(pya.DBox(die.left / units, die.bottom / units, die.right / units, die.top / units))
view.save_image(out, 800, 680)
print(f"{out}: {top.shapes(new).size()} added cells, {len(touched)} touched nets drawn")
