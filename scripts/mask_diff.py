#!/usr/bin/env python3
"""Metal and via layers whose shapes differ between two routed DEFs of the same cells: the masks
that a metal-only change would cut anew. A mask is the layer's shapes whatever their nets, so a
wire that moves from one net to another without moving changes no mask; such nets are listed
apart."""

import argparse
import re
import sys


def via_layers(def_path, lef_paths):
    """Layers of every via, its cut and both metal pads, from the LEF's and the DEF's own via
    definitions."""
    layers = {}
    for path in lef_paths:
        via = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = []
            elif via and len(words) >= 2 and words[0] == "LAYER":
                layers[via].append(words[1])
            elif via and words[:2] == ["END", via]:
                via = None
    inside = False
    via = None
    for line in open(def_path):
        if line.startswith("VIAS"):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                via = match.group(1)
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if via and match:
                layers[via] = list(match.groups())
    return layers


def net_shapes(path, section="NETS"):
    """Wire segments and vias of every net, by layer, with the DEF's '*' resolved."""
    shapes = {}
    inside = False
    net = None
    text = []
    for line in open(path):
        if line.startswith(section + " "):
            inside = True
            continue
        if inside and line.startswith("END " + section):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
            shapes[net] = set()
        if net is None:
            continue
        for element in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", line)[1:] if \
                re.search(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", line) else []:
            words = element.replace(";", "").split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element)
            rect = tuple(re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element))
            element = re.sub(r"RECT\s*\([^)]*\)", "RECT", element)
            resolved = []
            last = None
            for x, y in points:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                last = (x, y)
                resolved.append(last)
            tail = re.sub(r"\([^)]*\)", " ", element).split()[1:]
            via = [word for word in tail if not re.match(r"^[+;]|^\d+$|^(MASK|RECT|STYLE|SHAPE|TAPER)$", word) and word != layer]
            shapes[net].add((layer, tuple(resolved), tuple(via) + rect))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("final", help="routed DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the vias' layers")
    args = parser.parse_args()

    layers = via_layers(args.final, args.lef)

    def layers_of(layer, points, via):
        found = [layer] if len(points) > 1 or not via or any(isinstance(item, tuple) for item in via) else []
        for name in via:
            if isinstance(name, tuple) or name == "RECT":
                continue
            if not layers.get(name):
                raise SystemExit(f"via {name} has no layers in the LEF or the DEF")
            found.extend(layers[name])
        return found

    changed = {}
    masks = {}
    changed_nets = 0
    moved_nets = set()
    for section in ("NETS", "SPECIALNETS"):
        before = net_shapes(args.start, section)
        after = net_shapes(args.final, section)
        owners_before = {}
        owners_after = {}
        for net, shapes in before.items():
            for shape in shapes:
                owners_before.setdefault(shape, set()).add(net)
        for net, shapes in after.items():
            for shape in shapes:
                owners_after.setdefault(shape, set()).add(net)
        for net in set(before) | set(after):
            old = before.get(net, set())
            new = after.get(net, set())
            if old == new:
                continue
            changed_nets += 1
            for shape in old ^ new:
                for layer in layers_of(*shape):
                    changed.setdefault(layer, set()).add(net)
                if shape in owners_before and shape in owners_after:
                    moved_nets.add(net)

        # Shapes drawn or taken away, whatever their nets
        for shape in set(owners_before) ^ set(owners_after):
            nets = owners_before.get(shape, set()) | owners_after.get(shape, set())
            for layer in layers_of(*shape):
                masks.setdefault(layer, set()).update(nets)

    order = lambda name: (int(re.sub(r"\D", "", name) or 0), name.startswith("V"))
    print(f"nets whose wires or vias changed: {changed_nets}")
    for layer in sorted(changed, key=order):
        print(f"  {layer}: {len(changed[layer])} nets")
    print(f"nets that took over shapes of another net unmoved: {len(moved_nets)}")
    print("masks whose shapes changed, with the nets that drew or lost them:")
    for layer in sorted(masks, key=order):
        print(f"  {layer}: {' '.join(sorted(masks[layer]))}")
    print("masks changed: " + (" ".join(sorted(masks, key=order)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
