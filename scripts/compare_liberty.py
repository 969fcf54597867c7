#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_liberty.py : timing arcs of two Liberty views side by side
# ------------------------------------------------------------------------------

"""Hold a release's Liberty view to an earlier release's.

Every table of every timing arc of every pin must agree within --limit-ps.
Arcs are paired by pin, related pin, type, sense and condition. Where the
later view indexes a table otherwise, it is read at the earlier view's index
points, linearly as the timer reads it. An arc or table that only one view
has fails.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            end = stream.index(";", position)
            stack[-1].attributes[word] = " ".join(stream[position + 2:end])
            position = end + 1
            continue
        if following != "(":
            sys.exit(f"compare_liberty.py: {path}: cannot read at '{word} {following}'")
        end = stream.index(")", position)
        args = [item.strip('"') for item in stream[position + 2:end] if item != ","]
        if stream[end + 1] == "{":
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attributes[word] = args
            position = end + 2 if stream[end + 1] == ";" else end + 1
    if len(stack) != 1:
        sys.exit(f"compare_liberty.py: {path}: unbalanced braces")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        sys.exit(f"compare_liberty.py: {path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(args):
    return [float(value) for item in args for value in item.split(",") if value.strip()]


def time_scale(library, path):
    unit = library.attributes.get("time_unit", '"1ns"').strip('"')
    match = re.fullmatch(r"(\d+(?:\.\d*)?)(ps|ns)", unit)
    if not match:
        sys.exit(f"compare_liberty.py: {path}: time unit '{unit}' is not read")
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


# ==============================================================================
# Tables
# ==============================================================================

class Table:
    def __init__(self, group, templates, scale):
        template = templates.get(group.args[0] if group.args else "", Group("", []))
        self.variables = tuple(template.attributes.get(f"variable_{n}") for n in (1, 2))
        self.indices = []
        for n in (1, 2):
            name = f"index_{n}"
            source = group.attributes.get(name, template.attributes.get(name))
            if source is not None:
                self.indices.append(numbers(source))
        rows = [numbers([row]) for row in group.attributes.get("values", [])]
        self.values = [[value * scale for value in row] for row in rows]

    def at(self, point):
        # Linear in each index and extended past the ends, as the timer reads a table.
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[0])
        column = [interpolate(self.indices[1], row, point[1]) for row in self.values]
        return interpolate(self.indices[0], column, point[0])

    def points(self):
        if not self.indices:
            return [((), self.values[0][0])]
        if len(self.indices) == 1:
            return [((x,), value) for x, value in zip(self.indices[0], self.values[0])]
        return [((x, y), value)
                for x, row in zip(self.indices[0], self.values)
                for y, value in zip(self.indices[1], row)]


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < x:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# ==============================================================================
# Arcs
# ==============================================================================

ARC_KEYS = ("related_pin", "related_bus_pins", "timing_type", "timing_sense", "sdf_cond", "when")


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child.args[0], child
        elif child.kind in ("bus", "bundle"):
            yield from pins(child)


def arcs(path):
    library = parse(path)
    scale = time_scale(library, path)
    templates = {group.args[0]: group for group in library.groups if group.kind.endswith("_template")}
    found = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        for pin_name, pin in pins(cell):
            seen = {}
            for timing in (group for group in pin.groups if group.kind == "timing"):
                key = tuple(timing.attributes.get(name, "").strip('"') for name in ARC_KEYS)
                seen[key] = seen.get(key, 0) + 1
                label = " ".join(f"{name}={value}" for name, value in zip(ARC_KEYS, key) if value)
                arc = f"{cell.args[0]}/{pin_name} [{label}]"
                if seen[key] > 1:
                    arc += f" #{seen[key]}"
                for table in (group for group in timing.groups if "values" in group.attributes):
                    found[(arc, table.kind)] = Table(table, templates, scale)
    return found, scale


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="Liberty view of the earlier release")
    parser.add_argument("--actual", required=True, help="Liberty view of the later release")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--title", default="liberty")
    args = parser.parse_args()

    reference, reference_scale = arcs(args.reference)
    actual, actual_scale = arcs(args.actual)
    if not reference:
        sys.exit(f"compare_liberty.py: {args.reference} has no timing table")
    # The indices are compared as written, so both views must count time alike.
    if actual_scale != reference_scale:
        sys.exit("compare_liberty.py: the two views have different time units")

    failures = []
    largest = (0.0, "")
    regridded = 0
    for key, table in reference.items():
        name = f"{key[0]} {key[1]}"
        other = actual.get(key)
        if other is None:
            failures.append(f"{name}: missing")
            continue
        if other.variables != table.variables or len(other.indices) != len(table.indices):
            failures.append(f"{name}: indexed by {other.variables}, not {table.variables}")
            continue
        if other.indices != table.indices:
            regridded += 1
        for point, value in table.points():
            difference = abs(other.at(point) - value)
            if difference > largest[0]:
                largest = (difference, name)
            if difference > args.limit_ps:
                where = ", ".join(f"{x:g}" for x in point)
                failures.append(f"{name} at ({where}): {other.at(point):.3f} ps against {value:.3f} ps")
    for key in actual:
        if key not in reference:
            failures.append(f"{key[0]} {key[1]}: not in the earlier view")

    arc_count = len({key[0] for key in reference})
    print(f"{args.title}: {arc_count} arcs, {len(reference)} tables ({regridded} on another grid), "
          f"largest difference {largest[0]:.3f} ps (limit {args.limit_ps:.1f})"
          + (f" at {largest[1]}" if largest[1] else ""))
    if failures:
        print("\n".join(failures[:20]))
        if len(failures) > 20:
            print(f"... and {len(failures) - 20} more")
        sys.exit(f"{args.title}: {len(failures)} differences above the limit or unmatched")


if __name__ == "__main__":
    main()
