#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_abstract.py : abstract LEF held to the final DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Orientation of a DEF pin: (x, y) to the die's frame
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

SUPPLY_LAYER = "M9"


def fail(message):
    sys.exit(f"abstract check: {message}")


def normal(rect):
    x1, y1, x2, y2 = rect
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ==============================================================================
# LEF
# ==============================================================================

def read_lef(path, units):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]

    def dbu(value):
        return round(float(value) * units)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (dbu(origin.group(1)) or dbu(origin.group(2))):
        fail(f"{path}: macro {name} has an ORIGIN off zero, which this check does not take")

    def shapes(block):
        found = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{path}: a RECT of {name} stands before any LAYER")
                numbers = [word for word in words[1:] if word != "MASK"]
                if len(numbers) == 5:
                    numbers = numbers[1:]
                if len(numbers) != 4:
                    fail(f"{path}: unread RECT line '{line.strip()}'")
                found.append((layer, normal(tuple(dbu(value) for value in numbers))))
            elif words[0] in ("POLYGON", "VIA", "PATH"):
                fail(f"{path}: {words[0]} shapes are not read by this check")
        return found

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        pins[pin] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": sorted(shapes(pin_body)),
        }
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "name": name,
        "size": (dbu(size.group(1)), dbu(size.group(2))),
        "pins": pins,
        "obstructions": shapes(obstructions.group(1)) if obstructions else [],
    }


# ==============================================================================
# DEF
# ==============================================================================

def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")

    pins = {}
    for entry in section(text, "PINS", path).split(";"):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: unread pin entry '{entry.strip()[:60]}'")
        pin = {"use": "SIGNAL", "direction": "", "shapes": []}
        ports = [[]]
        placement = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "PORT":
                    if ports[-1]:
                        ports.append([])
                    index += 2
                    continue
                if key == "LAYER":
                    layer = words[index + 2]
                    numbers = [value for value in words[index + 3:index + 9] if re.fullmatch(r"-?\d+", value)]
                    if len(numbers) < 4:
                        fail(f"{path}: unread LAYER of pin {words[1]}")
                    ports[-1].append(("shape", layer, tuple(int(value) for value in numbers[:4])))
                    index += 3
                    continue
                if key in ("PLACED", "FIXED", "COVER"):
                    x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 4]
                    if orientation not in ORIENTATIONS:
                        fail(f"{path}: pin {words[1]} has orientation {orientation}")
                    ports[-1].append(("place", x, y, orientation))
                    index += 5
                    continue
                if key == "USE":
                    pin["use"] = words[index + 2]
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2]
            index += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                fail(f"{path}: a port of pin {words[1]} has {len(places)} placements")
            _, x, y, orientation = places[0]
            turn = ORIENTATIONS[orientation]
            for item in port:
                if item[0] != "shape":
                    continue
                _, layer, (x1, y1, x2, y2) = item
                a, b = turn(x1, y1)
                c, d = turn(x2, y2)
                pin["shapes"].append((layer, normal((a + x, b + y, c + x, d + y))))
        pin["shapes"].sort()
        pins[words[1]] = pin

    layers = set()
    for name in ("NETS", "SPECIALNETS"):
        wiring = section(text, name, path)
        layers.update(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+)\b", wiring))
        layers.update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(M\d+)\b", wiring))
    if re.search(r"^COMPONENTS\s+[1-9]", text, re.M):
        layers.add("M1")
    for pin in pins.values():
        layers.update(layer for layer, _ in pin["shapes"])

    x1, y1, x2, y2 = (int(value) for value in die.groups())
    return {"units": int(units.group(1)), "die": normal((x1, y1, x2, y2)), "pins": pins, "layers": layers}


# ==============================================================================
# Checks
# ==============================================================================

def uncovered_area(die, rects):
    """Area of the die left out by the union of the rectangles."""
    xs = sorted({die[0], die[2]} | {value for rect in rects for value in (rect[0], rect[2]) if die[0] < value < die[2]})
    ys = sorted({die[1], die[3]} | {value for rect in rects for value in (rect[1], rect[3]) if die[1] < value < die[3]})
    open_area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            covered = any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3]
                          for rect in rects)
            if not covered:
                open_area += (right - left) * (top - bottom)
    return open_area


def on_edge(rect, die):
    return rect[0] <= die[0] or rect[1] <= die[1] or rect[2] >= die[2] or rect[3] >= die[3]


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract LEF of a block to its final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file)
    abstract = read_lef(args.lef, layout["units"])
    die = layout["die"]
    failures = []

    if die[:2] != (0, 0):
        failures.append(f"the die starts at {die[:2]}, not at the origin")
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["size"] != (width, height):
        failures.append(f"SIZE is {abstract['size']}, the die {width, height} (database units)")

    for name in sorted(set(layout["pins"]) - set(abstract["pins"])):
        failures.append(f"pin {name} is missing from the abstract")
    for name in sorted(set(abstract["pins"]) - set(layout["pins"])):
        failures.append(f"pin {name} of the abstract is not in the layout")

    signal_pins = supply_pins = 0
    for name in sorted(set(layout["pins"]) & set(abstract["pins"])):
        placed, drawn = layout["pins"][name], abstract["pins"][name]
        if placed["shapes"] != drawn["shapes"]:
            failures.append(f"pin {name}: {drawn['shapes'][:2]} in the abstract, {placed['shapes'][:2]} in the layout")
        if placed["use"] != drawn["use"] or placed["direction"] != drawn["direction"]:
            failures.append(f"pin {name}: {drawn['use']} {drawn['direction']} in the abstract, "
                            f"{placed['use']} {placed['direction']} in the layout")
        if drawn["use"] in ("POWER", "GROUND"):
            supply_pins += 1
            if not drawn["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in drawn["shapes"]):
                failures.append(f"supply pin {name} has shapes off {SUPPLY_LAYER}")
        else:
            signal_pins += 1
            if not drawn["shapes"] or not all(on_edge(rect, die) for _, rect in drawn["shapes"]):
                failures.append(f"signal pin {name} does not reach the die's edge")

    obstructions = {}
    for layer, rect in abstract["obstructions"]:
        obstructions.setdefault(layer, []).append(rect)
    metals = sorted(layout["layers"], key=lambda layer: int(layer[1:]))
    for layer in metals:
        open_area = uncovered_area(die, obstructions.get(layer, []))
        if open_area:
            failures.append(f"{layer} is used by the block, but {open_area / layout['units'] ** 2:.3f} um2 "
                            f"of the die has no obstruction on it")

    print(f"abstract check: {abstract['name']} {width / layout['units']:g} x {height / layout['units']:g} um, "
          f"{signal_pins} signal and {supply_pins} supply pins, obstructions over {' '.join(metals)}")
    if failures:
        for failure in failures[:20]:
            print(f"  FAIL {failure}")
        if len(failures) > 20:
            print(f"  ... and {len(failures) - 20} more")
        print(f"abstract check: FAILED, {len(failures)} faults")
        return 1
    print("abstract check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
