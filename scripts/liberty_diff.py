#!/usr/bin/env python3
"""Largest differences between two Liberty models of one block, arc by arc, at the same index values."""

import argparse
import itertools
import re
import sys

TIME_VARIABLES = {
    "input_net_transition": "slew",
    "related_pin_transition": "clock slew",
    "constrained_pin_transition": "data slew",
}
LOAD_VARIABLES = ("total_output_net_capacitance",)
# Points closer than this, in the tables' units, are one point. Rounding alone moves a slew index
# by 0.002 ps between layouts (318.75 and 318.752), and a port load of zero by 0.0002 fF because
# the indices carry four decimals and the pin capacitances six.
SAME_POINT = 0.005


class Unreadable(Exception):
    pass


# Liberty text to nested groups

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:-1] if word.startswith('"') else word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def parse_body(stream, group, path):
    for word in stream:
        if word == "}":
            return group
        if word == ";":
            continue
        following = next(stream, None)
        if following == ":":
            value = next(stream, None)
            if value is None:
                raise Unreadable(f"{path}: attribute {word} has no value")
            group.attributes[word] = value
        elif following == "(":
            arguments = []
            for item in stream:
                if item == ")":
                    break
                if item != ",":
                    arguments.append(item)
            else:
                raise Unreadable(f"{path}: {word}( is not closed")
            after = next(stream, None)
            if after == "{":
                group.groups.append(parse_body(stream, Group(word, arguments), path))
            elif after in (";", None):
                group.attributes[word] = arguments
            elif after == "}":
                group.attributes[word] = arguments
                return group
            else:
                raise Unreadable(f"{path}: unexpected {after!r} after {word}(...)")
        else:
            raise Unreadable(f"{path}: unexpected {following!r} after {word!r}")
    if group.kind != "file":
        raise Unreadable(f"{path}: group {group.kind}({', '.join(group.names)}) is not closed")
    return group


def read_library(path):
    top = parse_body(tokens(path), Group("file", []), path)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# Units, templates and tables

def units(library, path):
    time = library.get("time_unit")
    load = library.get("capacitive_load_unit")
    if not time or not load or len(load) != 2:
        raise Unreadable(f"{path}: no time_unit or capacitive_load_unit")
    time = re.sub(r"^1(?=[a-zA-Z])", "", time)
    load = load[1] if float(load[0]) == 1 else f"{load[0]} {load[1]}"
    return time, load


def numbers(text, what):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unreadable(f"{what}: cannot read {text!r}")


def templates(library, path):
    found = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        axes = []
        for number in (1, 2, 3):
            variable = group.get(f"variable_{number}")
            index = group.get(f"index_{number}")
            if variable is None:
                break
            if index is None or len(index) != 1:
                raise Unreadable(f"{path}: template {group.names[0]} has variable_{number} without index_{number}")
            axes.append((variable, numbers(index[0], f"{path}: template {group.names[0]}")))
        found[group.names[0]] = axes
    return found


class Table:
    def __init__(self, axes, values, capacitance):
        self.axes = axes
        self.values = values
        self.capacitance = capacitance


def read_table(group, library_templates, capacitance, what):
    name = group.names[0] if group.names else "scalar"
    if name == "scalar":
        axes = []
    elif name in library_templates:
        axes = [list(axis) for axis in library_templates[name]]
    else:
        raise Unreadable(f"{what}: no template {name}")
    for number, axis in enumerate(axes, 1):
        own = group.get(f"index_{number}")
        if own:
            axis[1] = numbers(own[0], what)
    rows = group.get("values")
    if rows is None:
        raise Unreadable(f"{what}: no values")
    values = [value for row in rows for value in numbers(row, what)]
    size = 1
    for _, points in axes:
        size *= len(points)
    if len(values) != size:
        raise Unreadable(f"{what}: {len(values)} values for a {' x '.join(str(len(p)) for _, p in axes) or 'scalar'} table")
    return Table([tuple(axis) for axis in axes], values, capacitance)


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield from ((name, child) for name in child.names)
        else:
            yield from pins(child)


def own_capacitance(pin_group, table, side):
    """The pin's own capacitance as the timer adds it to the load, the low end of the edge's range for early times."""
    edge = "rise" if "rise" in table else "fall"
    span = pin_group.get(f"{edge}_capacitance_range")
    if span and len(span) == 2:
        return float(span[0] if side == "early" else span[1])
    value = pin_group.get(f"{edge}_capacitance", pin_group.get("capacitance"))
    return float(value) if value is not None else None


def read_arcs(path):
    """Every table of every timing group, keyed by pin, related pin, timing type, side and table."""
    library = read_library(path)
    library_templates = templates(library, path)
    arcs = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        for pin, pin_group in pins(cell):
            for timing in (group for group in pin_group.groups if group.kind == "timing"):
                related = timing.get("related_pin", "")
                kind = timing.get("timing_type", "combinational")
                # The flow writes its early times in the groups with an sdf_cond
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for table in timing.groups:
                    if "values" not in table.attributes:
                        continue
                    what = f"{path}: {pin} {kind} {table.kind}"
                    number = 0
                    while (pin, related, kind, side, table.kind, number) in arcs:
                        number += 1
                    arcs[(pin, related, kind, side, table.kind, number)] = read_table(
                        table, library_templates, own_capacitance(pin_group, table.kind, side), what)
    return arcs, units(library, path)


# Tables on common points

def interpolate(points, value):
    """Lower index and weight of VALUE between two points of an axis, which must cover it."""
    if len(points) == 1:
        return 0, 0.0
    for number in range(len(points) - 1):
        low, high = points[number], points[number + 1]
        if value <= high + SAME_POINT or number == len(points) - 2:
            weight = (value - low) / (high - low)
            return number, min(max(weight, 0.0), 1.0)
    raise AssertionError


def evaluate(table, point):
    """Multilinear value of TABLE at POINT, one coordinate per axis, inside its range."""
    corners = [interpolate(points, value) for (_, points), value in zip(table.axes, point)]
    strides = []
    stride = 1
    for _, points in reversed(table.axes):
        strides.insert(0, stride)
        stride *= len(points)
    total = 0.0
    for steps in itertools.product((0, 1), repeat=len(corners)):
        weight = 1.0
        offset = 0
        for (lower, fraction), step, stride_here, (_, points) in zip(corners, steps, strides, table.axes):
            weight *= fraction if step else 1.0 - fraction
            offset += min(lower + step, len(points) - 1) * stride_here
        if weight:
            total += weight * table.values[offset]
    return total


def on_grid(points, value):
    return any(abs(point - value) <= SAME_POINT for point in points)


def shifted(table, port_load, key):
    """Axes of TABLE, with each load index less the pin's own capacitance if PORT_LOAD."""
    axes = []
    for variable, points in table.axes:
        if port_load and variable in LOAD_VARIABLES:
            if table.capacitance is None:
                raise Unreadable(f"{arc_name(key)}: a load index on a pin without capacitance")
            points = [point - table.capacitance for point in points]
        axes.append((variable, points))
    return Table(axes, table.values, table.capacitance)


class Result:
    def __init__(self, key):
        self.key = key
        self.worst = 0.0
        self.point = ()
        self.base_value = self.changed_value = None
        self.interpolated = []
        self.common = []
        self.outside = []
        self.axes = []
        self.regridded = False
        self.reason = None


def compare(key, base, changed, port_load):
    result = Result(key)
    base = shifted(base, port_load, key)
    changed = shifted(changed, port_load, key)
    base_variables = [variable for variable, _ in base.axes]
    changed_variables = [variable for variable, _ in changed.axes]
    if sorted(base_variables) != sorted(changed_variables):
        result.reason = f"variables differ ({', '.join(base_variables) or 'scalar'} against " \
                        f"{', '.join(changed_variables) or 'scalar'})"
        return result

    # The changed table's axes in the base's order
    order = [changed_variables.index(variable) for variable in base_variables]

    # Common points: both grids, within the range that both cover
    for (variable, base_points), position in zip(base.axes, order):
        changed_points = changed.axes[position][1]
        low = max(min(base_points), min(changed_points))
        high = min(max(base_points), max(changed_points))
        if low > high + SAME_POINT:
            result.reason = f"no common {variable} ({min(base_points):g} to {max(base_points):g} against " \
                            f"{min(changed_points):g} to {max(changed_points):g})"
            return result
        union = sorted(set(base_points) | set(changed_points))
        points = []
        for value in union:
            if low - SAME_POINT <= value <= high + SAME_POINT and not on_grid(points, value):
                points.append(value)
        result.common.append(points)
        if len(base_points) != len(changed_points) or not all(
                on_grid(changed_points, value) for value in base_points):
            result.regridded = True
        for side, own, other in (("base", base_points, changed_points), ("changed", changed_points, base_points)):
            for value in own:
                if value < min(other) - SAME_POINT or value > max(other) + SAME_POINT:
                    result.outside.append((side, variable, value, min(other), max(other)))

    # Largest difference on the common points. Both tables are multilinear between the points of
    # either grid, so their difference is largest at one of these points.
    for point in itertools.product(*result.common):
        changed_point = [None] * len(point)
        for value, position in zip(point, order):
            changed_point[position] = value
        base_value = evaluate(base, point)
        changed_value = evaluate(changed, changed_point)
        if result.base_value is None or abs(changed_value - base_value) > abs(result.worst):
            result.worst = changed_value - base_value
            result.point = point
            result.base_value = base_value
            result.changed_value = changed_value
            result.interpolated = [
                side for side, table in (("base", base), ("changed", changed))
                if not all(on_grid(points, value) for (_, points), value in
                           zip(table.axes, point if table is base else changed_point))]
    result.axes = base_variables
    return result


# Report

def number(value):
    return f"{round(value, 4) + 0.0:g}"


def axis_name(variable, time_unit, load_unit, port_load):
    if variable in TIME_VARIABLES:
        return TIME_VARIABLES[variable], time_unit
    if variable in LOAD_VARIABLES:
        return ("port load" if port_load else "load"), load_unit
    return variable, ""


def arc_name(key):
    pin, related, kind, side, table, _ = key
    arc = f"{pin} from {related}" if related else pin
    return f"{arc} ({kind}, {side}, {table})"


def describe(result, time_unit, load_unit, port_load):
    line = f"{result.worst:+9.2f}  {arc_name(result.key)}"
    if result.axes:
        where = []
        for variable, value in zip(result.axes, result.point):
            name, unit = axis_name(variable, time_unit, load_unit, port_load)
            where.append(f"{name} {number(value)} {unit}".rstrip())
        line += " at " + ", ".join(where)
    line += f", {result.base_value:.2f} to {result.changed_value:.2f}"
    if result.axes:
        shape = " x ".join(str(len(points)) for points in result.common)
        line += f"; {shape} points"
        if result.interpolated:
            line += ", " + " and ".join(result.interpolated) + " interpolated"
    lines = [line]
    outside = {}
    for model, variable, value, low, high in result.outside:
        outside.setdefault((model, variable, low, high), []).append(number(value))
    for (model, variable, low, high), values in outside.items():
        name, unit = axis_name(variable, time_unit, load_unit, port_load)
        other = "changed" if model == "base" else "base"
        points = " and ".join(values) if len(values) < 3 else ", ".join(values[:-1]) + " and " + values[-1]
        lines.append(f"{'':11}not compared: {model} points at {name} {points} {unit}, outside the {other}'s "
                     f"{number(low)} to {number(high)} {unit}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in the library's time unit")
    parser.add_argument("--most", type=int, default=10)
    parser.add_argument("--port-load", action="store_true",
                        help="compare load indices less each model's pin capacitance, that is the load on the port")
    args = parser.parse_args()
    try:
        base, (time_unit, load_unit) = read_arcs(args.base)
        changed, changed_units = read_arcs(args.changed)
        if changed_units != (time_unit, load_unit):
            raise Unreadable(f"units differ: {time_unit}, {load_unit} against {changed_units[0]}, {changed_units[1]}")
        if not base or not changed:
            raise Unreadable("no timing tables read")
        results = [compare(key, base[key], changed[key], args.port_load) for key in sorted(set(base) & set(changed))]
    except (Unreadable, OSError) as error:
        print(f"liberty_diff: {error}")
        return 2

    missing = sorted(set(base) ^ set(changed))
    unmatched = [result for result in results if result.reason]
    compared = [result for result in results if not result.reason]
    compared.sort(key=lambda result: -abs(result.worst))
    over = [result for result in compared if abs(result.worst) > args.tolerance]
    regridded = [result for result in compared if result.regridded]
    print(f"{len(compared)} tables compared, {len(over)} differ by more than {args.tolerance}, "
          f"{len(missing)} in one model only, {len(unmatched)} not comparable, "
          f"{len(regridded)} compared on different index points")
    basis = "the load on the port (index less the pin capacitance)" if args.port_load else "the index values"
    print(f"  changed minus base in {time_unit}, largest on the points of both tables within the range both cover, "
          f"at {basis}")
    for result in compared[:args.most]:
        for line in describe(result, time_unit, load_unit, args.port_load):
            print("  " + line)
    for result in unmatched:
        print(f"  not comparable: {arc_name(result.key)}, {result.reason}")
    for key in missing:
        print(f"  only in the {'base' if key in base else 'changed'} model: {arc_name(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
