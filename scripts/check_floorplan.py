#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


# ==============================================================================
# Settings, LEF and DEF readers
# ==============================================================================

# Settings that a grade may give, and their values when absent. The floorplan
# rounds the macro block to the placement grid and the track steps, which moves
# its centre by up to 0.64 um in x and half a row (1.08 um) in y. The band of
# the utilization before scan reaches two points above the 54% target, because
# placement repair adds buffers to the synthesized cells.
OPTIONAL_SETTINGS = {
    "macro_block_offset":     [0.0, 0.0],
    "macro_block_tolerance":  [1.0, 1.1],
    "start_utilization_band": [0.535, 0.560],
}

SPARE_PREFIX = "spare_"


# Later files override earlier ones, as in the layout stages.
def read_settings(paths):
    settings = dict(OPTIONAL_SETTINGS)
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
                continue
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_numbers(settings, name, count):
    try:
        numbers = [float(value) for value in settings[name]]
    except (KeyError, TypeError, ValueError):
        numbers = []
    if len(numbers) != count:
        shape = "box of four numbers" if count == 4 else f"list of {count} numbers"
        raise SystemExit(f"floorplan check: {name} in the settings is not a {shape}")
    return numbers


class Lef:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.pins = defaultdict(dict)
        self.routing_layers = []
        self.grid = None

    def read(self, path):
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MANUFACTURINGGRID":
                self.grid = float(words[1])
            elif key == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                self.routing_layers.append(layer)
            elif key == "MACRO":
                macro, layer = words[1], None
            elif macro and key == "SIZE":
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and key == "CLASS" and pin is None:
                self.classes[macro] = words[1]
            elif macro and key == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and key == "DIRECTION":
                self.pins[macro][pin]["direction"] = words[1]
            elif pin and key == "USE":
                self.pins[macro][pin]["use"] = words[1]
            elif key == "END" and len(words) == 2:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [item.split() for item in re.split(r";\s*\n", body.group(1)) if item.strip().startswith("-")]


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


# Orientations of the settings by their DEF names, and the side that the
# macro's pins face in each
DEF_ORIENTATIONS = {
    "R0": "N", "R90": "W", "R180": "S", "R270": "E",
    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW",
}
MACRO_PIN_SIDES = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
        if not die:
            raise SystemExit(f"floorplan check: {path} has no DIEAREA of two corners")
        self.die_dbu = [int(v) for v in die.groups()]
        self.die = [v / self.dbu for v in self.die_dbu]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu))

        self.components = {}
        for words in def_statements(text, "COMPONENTS"):
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    entry["status"] = word
                    if word != "UNPLACED":
                        entry["x"] = int(words[index + 2]) / self.dbu
                        entry["y"] = int(words[index + 3]) / self.dbu
                        entry["orient"] = words[index + 5]
            self.components[words[1]] = entry

        self.pins = {}
        for words in def_statements(text, "PINS"):
            entry = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
            layers = []
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    rect = [int(words[index + k]) for k in (3, 4, 7, 8)]
                    layers.append((words[index + 1], rect))
                    index += 9
                    continue
                elif word in ("PLACED", "FIXED", "COVER"):
                    origin = (int(words[index + 2]), int(words[index + 3]))
                    transform = ORIENTATIONS[words[index + 5]]
                    for layer, rect in layers:
                        corners = [transform(rect[0], rect[1]), transform(rect[2], rect[3])]
                        xs = [origin[0] + c[0] for c in corners]
                        ys = [origin[1] + c[1] for c in corners]
                        entry["shapes"].append((layer, [min(xs) / self.dbu, min(ys) / self.dbu,
                                                        max(xs) / self.dbu, max(ys) / self.dbu]))
                    layers = []
                index += 1
            self.pins[words[1]] = entry

        self.nets = {}
        for words in def_statements(text, "NETS"):
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]))
            self.nets[words[1]] = connections

        self.pin_net = {}
        for net, connections in self.nets.items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net


# ==============================================================================
# Common checks
# ==============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def macro_tiles(design, master):
    tiles = {}
    for name, component in design.components.items():
        if component["master"] != master:
            continue
        numbers = re.findall(r"\d+", re.sub(r"1r1w|\d+x\d+", "", name))
        if len(numbers) != 2:
            raise SystemExit(f"cannot read group and index from macro instance {name}")
        tiles[(int(numbers[0]), int(numbers[1]))] = name
    return tiles


def check_outline(design, lef, settings, report):
    core_x = [row[0] for row in design.rows] + [row[0] + row[2] for row in design.rows]
    core_y = [row[1] for row in design.rows]
    row_height = lef.sizes[settings["tap_master"]][1]
    core = [min(core_x), min(core_y), max(core_x), max(core_y) + row_height]
    width = core[2] - core[0]
    height = core[3] - core[1]
    core_area = width * height

    placed_area = 0.0
    starting_area = 0.0
    spare_count = 0
    spare_area = 0.0
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = lef.sizes[master][0] * lef.sizes[master][1]
        placed_area += area
        if name.startswith(SPARE_PREFIX):
            spare_count += 1
            spare_area += area
            continue
        # Scan flops count at the size of the flop they replaced.
        swapped = re.sub(r"^SDFHx(\d+)_", r"DFFHQNx\1_", master)
        starting_area += lef.sizes[swapped][0] * lef.sizes[swapped][1] if swapped in lef.sizes else area

    starting = starting_area / core_area
    placed = placed_area / core_area
    aspect = max(width, height) / min(width, height)
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    die_aspect = max(die_width, die_height) / min(die_width, die_height)

    print(f"core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    print(f"spare cells {spare_count}, {spare_area:.1f} um2, counted as placed but not before scan")

    # The outline is frozen, so the die and the rows' extent must equal the
    # settings' boxes to the database unit.
    def corners(box):
        return " ".join(f"{value:.3f}" for value in box)

    frozen_die = read_numbers(settings, "die_area", 4)
    frozen_core = read_numbers(settings, "core_area", 4)
    report.check(design.die_dbu == [round(value * design.dbu) for value in frozen_die],
                 f"die box {corners(design.die)} um, frozen outline {corners(frozen_die)} um")
    report.check([round(value * design.dbu) for value in core] == [round(value * design.dbu) for value in frozen_core],
                 f"core box of the rows {corners(core)} um, frozen outline {corners(frozen_core)} um")

    low, high = read_numbers(settings, "start_utilization_band", 2)
    report.check(low <= starting <= high,
                 f"utilization before scan {100 * starting:.2f}% within {100 * low:.1f}% to {100 * high:.1f}%")
    report.check(placed <= settings["place_density"],
                 f"placed utilization {100 * placed:.2f}% within {100 * settings['place_density']:.0f}%")
    report.check(aspect <= settings["max_aspect_ratio"] and die_aspect <= settings["max_aspect_ratio"],
                 f"aspect ratio core {aspect:.3f}, die {die_aspect:.3f} within {settings['max_aspect_ratio']}")
    return core


def check_macros(design, lef, settings, core, report):
    master = settings["macro_master"]
    width, height = lef.sizes[master]
    tiles = macro_tiles(design, master)
    expected = {(group, index) for group in (0, 1) for index in range(4)}
    report.check(set(tiles) == expected, f"{len(tiles)} macros, one for each group and index")
    if set(tiles) != expected:
        return

    boxes = {}
    for key, name in tiles.items():
        component = design.components[name]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        boxes[key] = box
        group, index = key
        on_grid = all(abs(v / lef.grid - round(v / lef.grid)) < 1e-6 for v in box[:2])
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(component["status"] == "FIXED" and on_grid and inside,
                     f"macro {group}.{index} fixed, on the manufacturing grid and inside the core")
    return boxes


def check_keepouts(design, lef, settings, boxes, report):
    halo_x = settings["macro_row_halo_x"]
    halo_y = settings["macro_row_halo_y"]
    master = settings["macro_master"]
    intruders = []
    for name, component in design.components.items():
        if component["master"] == master or component["x"] is None:
            continue
        width, height = lef.sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for box in boxes.values():
            if (cell[0] < box[2] + halo_x - 1e-6 and box[0] - halo_x < cell[2] - 1e-6 and
                    cell[1] < box[3] + halo_y - 1e-6 and box[1] - halo_y < cell[3] - 1e-6):
                intruders.append(name)
    report.check(not intruders, f"no cell within the macro keep-outs ({len(intruders)} found"
                                f"{', such as ' + intruders[0] if intruders else ''})")

    short = [row for row in design.rows if row[2] < settings["min_row_length"] - 1e-6]
    report.check(not short, f"no row shorter than {settings['min_row_length']} um ({len(short)} found)")


def check_pins(design, settings, core, limits, lef, report):
    die = design.die
    middle = (die[1] + die[3]) / 2
    span = settings["stream_pin_share"] * (core[3] - core[1]) / 2
    stream_layers = set(settings["stream_pin_layers"])
    top = lef.routing_layers.index(limits["routing"]["top_layer"])

    def edge(shape):
        rect = shape[1]
        if abs(rect[0] - die[0]) < 1e-6:
            return "west"
        if abs(rect[2] - die[2]) < 1e-6:
            return "east"
        if abs(rect[1] - die[1]) < 1e-6:
            return "south"
        if abs(rect[3] - die[3]) < 1e-6:
            return "north"
        return "inside"

    groups = defaultdict(list)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(all(layer == "M9" for layer, _ in pin["shapes"]) and pin["shapes"],
                         f"supply pin {name} on M9")
            continue
        if not pin["shapes"]:
            report.check(False, f"pin {name} is placed")
            continue
        layer, rect = pin["shapes"][0]
        side = edge(pin["shapes"][0])
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if name.startswith("s_axis_"):
            ok = side == "west" and layer in stream_layers and abs(centre[1] - middle) <= span
            groups["s_axis_* west, M4/M6, middle of the edge"].append((name, ok))
        elif name.startswith("m_axis_"):
            ok = side == "east" and layer in stream_layers and abs(centre[1] - middle) <= span
            groups["m_axis_* east, M4/M6, middle of the edge"].append((name, ok))
        else:
            ok = side == "south"
            groups["ring, scan, clock and reset pins south"].append((name, ok))
        groups[f"signal pins at or below {limits['routing']['top_layer']}"].append(
            (name, lef.routing_layers.index(layer) <= top))
        if name == "clk":
            offset = centre[0] - (die[0] + die[2]) / 2
            report.check(side == "south" and abs(offset) <= 1.0,
                         f"clk at the middle of the south edge (off by {offset:.3f} um)")

    for text, results in groups.items():
        wrong = [name for name, ok in results if not ok]
        report.check(not wrong, f"{text}: {len(results) - len(wrong)} of {len(results)}"
                                f"{', wrong: ' + ' '.join(wrong[:4]) if wrong else ''}")


def check_layers(settings, limits, report):
    top = limits["routing"]["top_layer"]
    report.check(settings["max_signal_layer"] == top,
                 f"flow routes signals up to {settings['max_signal_layer']}, the limit is {top}")


# ==============================================================================
# Macro arrangement of the settings
# ==============================================================================

def check_arrangement(design, settings, core, boxes, report):
    tiles = macro_tiles(design, settings["macro_master"])
    orientations = [DEF_ORIENTATIONS.get(value) for value in settings.get("macro_orientations", [])]
    if len(orientations) != 2 or None in orientations:
        raise SystemExit("floorplan check: macro_orientations in the settings is not one orientation for each group")
    for (group, index), name in sorted(tiles.items()):
        found = design.components[name]["orient"]
        wanted = orientations[group]
        facing = f" (pins facing {MACRO_PIN_SIDES[wanted]})" if wanted in MACRO_PIN_SIDES else ""
        report.check(found == wanted, f"macro {group}.{index} orientation {found}, wanted {wanted}{facing}")

    centre_x = (boxes[(1, 0)][2] + boxes[(0, 2)][0]) / 2
    for index in range(4):
        west, east = boxes[(0, index)], boxes[(1, index)]
        channel = east[0] - west[2]
        report.check(channel >= settings["lane_channel_width"] - 0.1,
                     f"tile {index}: lanes between macros in a {channel:.2f} um channel")
        half_ok = (east[2] <= centre_x + 0.01) if index < 2 else (west[0] >= centre_x - 0.01)
        report.check(half_ok, f"tile {index} in the {'west' if index < 2 else 'east'} half")

    wanted = settings["macro_stack_gap"]
    for group in (0, 1):
        for pair in ((0, 1), (2, 3)):
            lower, upper = sorted((boxes[(group, pair[0])], boxes[(group, pair[1])]), key=lambda box: box[1])
            gap = upper[1] - lower[3]
            stacked = abs(lower[0] - upper[0]) < 1e-3 and abs(gap - wanted) < 1e-3
            report.check(stacked, f"macros {group}.{pair[0]} and {group}.{pair[1]} stacked in one column "
                                  f"(gap {gap:.3f} um, set {wanted:.3f} um)")

    gap = boxes[(0, 2)][0] - boxes[(1, 0)][2]
    wanted = settings["macro_back_gap"]
    report.check(abs(gap - wanted) < 1e-3, f"middle columns back to back (gap {gap:.3f} um, set {wanted:.3f} um)")

    block = (min(b[0] for b in boxes.values()), min(b[1] for b in boxes.values()),
             max(b[2] for b in boxes.values()), max(b[3] for b in boxes.values()))
    offset_x = (block[0] + block[2]) / 2 - (core[0] + core[2]) / 2
    offset_y = (block[1] + block[3]) / 2 - (core[1] + core[3]) / 2
    wanted_x, wanted_y = read_numbers(settings, "macro_block_offset", 2)
    tolerance_x, tolerance_y = read_numbers(settings, "macro_block_tolerance", 2)
    report.check(abs(offset_x - wanted_x) <= tolerance_x and abs(offset_y - wanted_y) <= tolerance_y,
                 f"macro block {offset_x:.2f}, {offset_y:.2f} um from the core centre, "
                 f"set {wanted_x:.2f}, {wanted_y:.2f} um within {tolerance_x:.2f}, {tolerance_y:.2f} um")


# ==============================================================================
# Scan chains
# ==============================================================================

class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.drivers = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("port", pin)
                    else:
                        self.loads[net].append(("port", pin))
                    continue
                master = design.components[owner]["master"]
                direction = lef.pins[master].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, inst):
        return self.design.components[inst]["master"]

    def inputs(self, inst):
        pins = self.lef.pins[self.master(inst)]
        return [p for p, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    def output_net(self, inst):
        pins = self.lef.pins[self.master(inst)]
        for pin, info in pins.items():
            if info["direction"] == "OUTPUT":
                return self.design.pin_net.get((inst, pin))
        return None

    def trace_back(self, inst, pin):
        net = self.design.pin_net.get((inst, pin))
        while net is not None:
            driver = self.drivers.get(net)
            if driver is None:
                return ("none", None)
            owner, driver_pin = driver
            if owner == "port":
                return ("port", driver_pin)
            if self.master(owner).startswith("ICG"):
                net = self.design.pin_net.get((owner, "CLK"))
            elif len(self.inputs(owner)) == 1:
                net = self.design.pin_net.get((owner, self.inputs(owner)[0]))
            else:
                return ("cell", owner)
        return ("none", None)

    def next_scan_input(self, net, depth=6):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        targets = []
        frontier = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for current in frontier:
                if current is None or current in seen:
                    continue
                seen.add(current)
                for owner, pin in self.loads.get(current, []):
                    if owner == "port":
                        if pin.startswith("scan_out"):
                            targets.append((owner, pin))
                    elif pin == "SI":
                        targets.append((owner, pin))
                    elif len(self.inputs(owner)) == 1 and not self.master(owner).startswith("SDFH"):
                        following.append(self.output_net(owner))
            frontier = following
        return targets


def check_chains(design, lef, settings, report):
    netlist = Netlist(design, lef)
    flops = [name for name, c in design.components.items() if c["master"].startswith("SDFH")]
    plain = [name for name, c in design.components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    report.check(not plain, f"every flop is a scan flop ({len(plain)} are not)")

    domain = {}
    for flop in flops:
        kind, root = netlist.trace_back(flop, "CLK")
        domain[flop] = root if kind == "port" else None
    unknown = [f for f, d in domain.items() if d not in ("clk", "ring_clk")]
    report.check(not unknown, f"every scan flop clocked from clk or ring_clk ({len(unknown)} are not)")

    def first_stage(flop):
        kind, source = netlist.trace_back(flop, "D")
        if kind == "port":
            return source in ("rst_n", "ring_rst_n")
        if kind == "cell" and netlist.master(source).startswith("SDFH"):
            return domain.get(source) != domain.get(flop)
        return False

    clock_chains = int(settings["scan_clock_chains"])
    total = clock_chains + int(settings["scan_ring_chains"])
    chained = {}
    lengths = []
    for chain in range(total):
        port = f"scan_in[{chain}]"
        net = design.pins.get(port, {}).get("net")
        order = []
        ending = None
        while net is not None:
            targets = netlist.next_scan_input(net)
            if len(targets) != 1:
                break
            owner, pin = targets[0]
            if owner == "port":
                ending = pin
                break
            if owner in chained or owner in order:
                break
            order.append(owner)
            net = design.pin_net.get((owner, "QN"))
        complete = ending == f"scan_out[{chain}]"
        report.check(complete and order, f"chain {chain}: {port} to scan_out[{chain}] through {len(order)} flops")
        for flop in order:
            chained[flop] = chain
        wanted = "clk" if chain < clock_chains else "ring_clk"
        wrong = [f for f in order if domain.get(f) != wanted]
        report.check(not wrong, f"chain {chain}: every flop in the {wanted} domain ({len(wrong)} are not)")
        if order:
            report.check(not first_stage(order[-1]),
                         f"chain {chain}: ends on {order[-1]}, not on a synchronizer's first stage")
        if chain < clock_chains:
            lengths.append(len(order))

    missing = [f for f in flops if f not in chained]
    report.check(not missing, f"every scan flop in a chain ({len(missing)} are not)")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.check(spread <= settings["scan_max_imbalance"],
                     f"clk chains balanced within {100 * settings['scan_max_imbalance']:.0f}% "
                     f"({min(lengths)} to {max(lengths)} flops)")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", default="signoff/otter_cre.limits.toml")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    lef = Lef()
    platform = Path(args.platform)
    lef.read(platform / "lef" / "asap7_tech_1x_201209.lef")
    for vt in settings["cell_vts"]:
        lef.read(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    lef.read(platform / "lef" / f"{settings['macro_master']}.lef")
    design = Def(args.def_file)

    report = Report()
    check_layers(settings, limits, report)
    core = check_outline(design, lef, settings, report)
    boxes = check_macros(design, lef, settings, core, report)
    if boxes:
        check_arrangement(design, settings, core, boxes, report)
        check_keepouts(design, lef, settings, boxes, report)
    check_pins(design, settings, core, limits, lef, report)
    check_chains(design, lef, settings, report)

    if report.failures:
        print(f"floorplan check: {report.failures} failed")
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
