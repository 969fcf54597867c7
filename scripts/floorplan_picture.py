#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_picture.py : final layout coloured by unit
# ------------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict, deque

import numpy
import klayout.db as kdb


# ==============================================================================
# Units
# ==============================================================================

UNITS = ["input", "lanes", "send", "ring"]

UNIT_LABELS = {
    "input": "INPUT, SLOT TABLE",
    "lanes": "LANES",
    "send":  "SEND, OUTPUT BUFFER",
    "ring":  "RING, REGISTER FILE",
}

# Registers and clock gates keep their RTL path, so the prefix names the unit.
# The top-level reset retiming flops are named after the unit they feed, and
# the release 1.1 patch cells serve the send path.
NAME_RULES = [
    (r"u_in\.|u_slot_table\.|u_row_issue\.|(in|table|issue)_reset_n_q\b", "input"),
    (r"g_lane\[",                                                           "lanes"),
    (r"u_send\.|send_reset_n_q\b|eco_sat_",                                 "send"),
    (r"u_ring_node\.|u_regs\.|u_core_reset_sync\.|regs_reset_n_q\b",        "ring"),
    (r"g_group\[",                                                          "macro"),
]

PORT_RULES = [
    (r"s_axis_", "input"),
    (r"m_axis_", "send"),
    (r"ring_(in|out)_|ring_rst_n", "ring"),
]

# Clock tree, spare cells, taps and fill stay out of the units
CLOCK_NAMES = re.compile(r"clkbuf_|macro_clock_buffer")
SPARE_NAMES = re.compile(r"spare_")
TAP_MASTERS = re.compile(r"TAPCELL")
FILL_MASTERS = re.compile(r"FILLER")

# Synthesized logic has no path in its name, and neither have the buffers of
# timing repair, so both are attributed through their nets. A name of any
# other form stops the script rather than go unattributed.
NET_ATTRIBUTED_NAMES = re.compile(r"_\d+_(_\d+)?$|(hold|rebuffer|input|output|remap|load_slew)\d+$")


def name_unit(name, rules):
    plain = name.replace("\\", "")
    for pattern, unit in rules:
        if re.match(pattern, plain):
            return unit
    return None


# ==============================================================================
# LEF and DEF readers
# ==============================================================================

def fail(message):
    sys.exit(f"floorplan picture: {message}")


def read_lef(paths):
    masters = {}
    macro = pin = None
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "outputs": set(), "class": ""}
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and not pin:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[macro]["outputs"].add(pin)
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not masters:
        fail("the LEF files define no cell")
    return masters


def sections(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    section = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                yield section, None, int(words[1])
            elif section and words[0] == "END" and words[1:2] == [section]:
                yield section, None, None
                section = None
            else:
                yield section, line, words


def read_def(path, masters):
    design = {"units": None, "die": None, "rows": [], "components": {}, "ports": {}, "pin_places": {}, "nets": []}
    declared = {}
    finished = set()
    net = port = None
    supply = in_connections = False

    for section, line, words in sections(path):
        if line is None:
            if words is not None:
                declared[section] = words
            else:
                finished.add(section)
            continue

        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            continue

        if section == "COMPONENTS":
            if words[0] != "-":
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                fail(f"unplaced or unreadable component: {line.strip()}")
            name, master, x, y, orient = match.groups()
            if master not in masters or masters[master]["size"] is None:
                fail(f"no LEF size for {master} ({name})")
            design["components"][name] = (master, int(x), int(y), orient)

        elif section == "PINS":
            if words[0] == "-":
                port = words[1]
                match = re.search(r"\+ DIRECTION (\w+)", line)
                if not match:
                    fail(f"pin without direction: {line.strip()}")
                design["ports"][port] = match.group(1)
                supply = re.search(r"\+ USE (POWER|GROUND)", line)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and not supply:
                design["pin_places"][port] = (int(match.group(1)), int(match.group(2)))

        elif section == "NETS":
            if words[0] == "-":
                net = {"name": words[1], "pins": [], "clock": False}
                design["nets"].append(net)
                in_connections = True
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            else:
                text = line
            if not in_connections:
                continue
            head, plus, tail = text.partition("+")
            net["pins"].extend(re.findall(r"\( (\S+) (\S+) \)", head))
            if plus:
                in_connections = False
                net["clock"] = bool(re.search(r"\bUSE CLOCK\b", tail))

    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared or section not in finished:
            fail(f"{path} has no complete {section} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        fail(f"{path} has no UNITS, DIEAREA or ROW")
    counts = {"COMPONENTS": len(design["components"]), "PINS": len(design["ports"]), "NETS": len(design["nets"])}
    for section, count in counts.items():
        if count != declared[section]:
            fail(f"{path} declares {declared[section]} {section.lower()} and lists {count}")
    return design


# ==============================================================================
# Attribution
# ==============================================================================

def attribute(design, masters):
    components = design["components"]
    kinds = {}
    for name, (master, *_) in components.items():
        unit = name_unit(name, NAME_RULES)
        if masters[master]["class"].startswith("BLOCK"):
            kinds[name] = ("macro", "name")
        elif FILL_MASTERS.search(master):
            kinds[name] = ("fill", "fill")
        elif TAP_MASTERS.search(master):
            kinds[name] = ("other", "tap")
        elif CLOCK_NAMES.match(name):
            kinds[name] = ("other", "clock tree")
        elif SPARE_NAMES.match(name):
            kinds[name] = ("other", "spare")
        elif unit == "macro":
            kinds[name] = ("other", "macro tie")
        elif unit:
            kinds[name] = (unit, "name")
        elif NET_ATTRIBUTED_NAMES.search(name):
            kinds[name] = (None, None)
        else:
            fail(f"no rule for cell {name} ({master})")

    # Fan-out and fan-in graphs over signal nets
    pending = [name for name, kind in kinds.items() if kind[0] is None]
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for net in design["nets"]:
        if net["clock"]:
            continue
        sources, loads = [], []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if pin not in design["ports"]:
                    fail(f"net {net['name']} names an unknown port {pin}")
                port = ("port", name_unit(pin, PORT_RULES))
                (sources if design["ports"][pin] == "INPUT" else loads).append(port)
                continue
            if instance not in components:
                fail(f"net {net['name']} names an unknown instance {instance}")
            outputs = masters[components[instance][0]]["outputs"]
            (sources if pin in outputs else loads).append(("cell", instance))
        for source in sources:
            for load in loads:
                if source[0] == "cell":
                    sinks[source[1]].append(load)
                if load[0] == "cell":
                    drivers[load[1]].append(source)

    def fixed_share(node):
        kind, value = node
        unit = value if kind == "port" else kinds[value][0]
        return {unit: 1.0} if unit in UNITS else {}

    def mean(shares):
        shares = [share for share in shares if share]
        total = defaultdict(float)
        for share in shares:
            for unit, weight in share.items():
                total[unit] += weight / len(shares)
        return dict(total)

    # Sources before loads
    successors = {name: [node[1] for node in sinks[name] if node[0] == "cell" and kinds[node[1]][0] is None]
                  for name in pending}
    indegree = defaultdict(int)
    for name in pending:
        for successor in successors[name]:
            indegree[successor] += 1
    queue = deque(name for name in pending if indegree[name] == 0)
    sequence = []
    while queue:
        name = queue.popleft()
        sequence.append(name)
        for successor in successors[name]:
            indegree[successor] -= 1
            if indegree[successor] == 0:
                queue.append(successor)
    if len(sequence) != len(pending):
        fail(f"combinational loop, {len(pending) - len(sequence)} cells left unordered")

    # A logic cell belongs to the unit whose registers it feeds, each load
    # counting once. Cells that feed only macros or scan outputs take the unit
    # of their own drivers instead.
    def propagate(graph, shares, names):
        for name in names:
            if name not in shares:
                shares[name] = mean(shares.get(node[1], {}) if node[0] == "cell" and kinds[node[1]][0] is None
                                    else fixed_share(node) for node in graph[name])

    fanout = {}
    propagate(sinks, fanout, reversed(sequence))
    fanin = {name: share for name, share in fanout.items() if share}
    propagate(drivers, fanin, sequence)

    shared = 0
    for name in pending:
        if fanout[name]:
            share, basis = fanout[name], "fan-out"
        elif fanin[name]:
            share, basis = fanin[name], "fan-in"
        else:
            kinds[name] = ("other", "unattributed")
            continue
        unit = max(UNITS, key=lambda unit: share.get(unit, 0.0))
        kinds[name] = (unit, basis)
        shared += len(share) > 1
    return kinds, shared


# ==============================================================================
# Drawing
# ==============================================================================

DIE_PIXELS = 680
MARGIN = 16
SUBSAMPLE = 4
SMOOTHING = 2
DENSITY_STEPS = (0.15, 0.4)
TITLE_HEIGHT = 26
TEXT_HEIGHT = 22
PIN_LENGTH = 8

WHITE = (255, 255, 255)
INK = (32, 32, 32)
CORE = (236, 236, 236)
CORE_LINE = (150, 150, 150)
MACRO_FILL = (255, 244, 190)
COLOURS = {
    "input": (0, 114, 178),
    "lanes": (230, 159, 0),
    "send":  (0, 158, 115),
    "ring":  (204, 121, 167),
    "other": (150, 150, 150),
}

LEGEND = [
    [(COLOURS["input"], UNIT_LABELS["input"]), (COLOURS["lanes"], UNIT_LABELS["lanes"])],
    [(COLOURS["send"], UNIT_LABELS["send"]), (MACRO_FILL, "MACROS")],
    [(COLOURS["ring"], UNIT_LABELS["ring"]), (COLOURS["other"], "CLOCK, TAPS, TIES")],
    [(None, "MACRO G0 M1 IS G_GROUP[0].G_MACRO[1]")],
]
LEGEND_COLUMN = 372
MARK = (213, 0, 0)
MARK_RADIUS = 2


def box_sum(counts, radius):
    padded = numpy.pad(counts, ((0, 0), (radius, radius), (radius, radius)))
    rows, columns = counts.shape[1:]
    total = numpy.zeros_like(counts)
    for down in range(2 * radius + 1):
        for across in range(2 * radius + 1):
            total += padded[:, down:down + rows, across:across + columns]
    return total


def text_mask(text, height):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    step = generator.height() // height
    columns = region.bbox().right // step + 1
    raster = region.rasterize(kdb.Point(0, 0), kdb.Vector(step, step), columns, height)
    coverage = numpy.array(raster, dtype=float)[::-1] / step ** 2
    return numpy.round(numpy.clip(coverage, 0, 1) * 3) / 3


def blend(canvas, top, left, mask, colour):
    rows, columns = mask.shape
    if top < 0 or left < 0 or top + rows > canvas.shape[0] or left + columns > canvas.shape[1]:
        fail(f"text of {columns} x {rows} pixels at ({left}, {top}) runs off the picture")
    patch = canvas[top:top + rows, left:left + columns].astype(float)
    alpha = mask[:, :, None]
    canvas[top:top + rows, left:left + columns] = numpy.round(patch * (1 - alpha) + numpy.array(colour) * alpha)


def fill_box(canvas, top, left, bottom, right, colour):
    canvas[top:bottom, left:right] = colour


def frame(canvas, top, left, bottom, right, colour, width):
    fill_box(canvas, top, left, top + width, right, colour)
    fill_box(canvas, bottom - width, left, bottom, right, colour)
    fill_box(canvas, top, left, bottom, left + width, colour)
    fill_box(canvas, top, right - width, bottom, right, colour)


def footprint(masters, master, orient, units):
    width, height = (round(size * units) for size in masters[master]["size"])
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def draw(design, masters, kinds, title, marked=(), mark_label=""):
    die_left, die_bottom, die_right, die_top = design["die"]
    units = design["units"]
    scale = DIE_PIXELS / (die_right - die_left)
    die_height = round((die_top - die_bottom) * scale)
    die_top_pixel = MARGIN + TITLE_HEIGHT + 8 + PIN_LENGTH
    legend_top = die_top_pixel + die_height + PIN_LENGTH + 12
    legend = LEGEND + ([[(MARK, mark_label)]] if marked else [])
    height = legend_top + len(legend) * (TEXT_HEIGHT + 8) + MARGIN
    width = DIE_PIXELS + 2 * (MARGIN + PIN_LENGTH)
    die_left_pixel = MARGIN + PIN_LENGTH
    canvas = numpy.empty((height, width, 3), dtype=numpy.uint8)
    canvas[:] = WHITE

    def pixel_x(x):
        return die_left_pixel + round((x - die_left) * scale)

    def pixel_y(y):
        return die_top_pixel + die_height - round((y - die_bottom) * scale)

    # Core rows
    row_bottoms = sorted({y for _, y, _ in design["rows"]})
    core_left = min(x for x, _, _ in design["rows"])
    core_right = max(right for _, _, right in design["rows"])
    core_bottom = row_bottoms[0]
    core_top = row_bottoms[-1] + (row_bottoms[-1] - row_bottoms[-2])
    core = (pixel_y(core_top), pixel_x(core_left), pixel_y(core_bottom), pixel_x(core_right))
    fill_box(canvas, *core, CORE)

    # Standard cells at four samples a pixel
    classes = UNITS + ["other"]
    fine_scale = scale * SUBSAMPLE
    fine = numpy.zeros((die_height * SUBSAMPLE, DIE_PIXELS * SUBSAMPLE), dtype=numpy.uint8)
    for name, (master, x, y, orient) in design["components"].items():
        unit = kinds[name][0]
        if unit not in classes:
            continue
        cell_width, cell_height = footprint(masters, master, orient, units)
        left = round((x - die_left) * fine_scale)
        right = round((x + cell_width - die_left) * fine_scale)
        bottom = fine.shape[0] - round((y - die_bottom) * fine_scale)
        top = fine.shape[0] - round((y + cell_height - die_bottom) * fine_scale)
        fine[top:bottom, left:right] = classes.index(unit) + 1

    # A row is about 1.6 pixels high, so single pixels would show stripes. Each
    # pixel takes the main unit and the cell density of the area around it.
    blocks = fine.reshape(die_height, SUBSAMPLE, DIE_PIXELS, SUBSAMPLE)
    counts = numpy.stack([(blocks == index + 1).sum(axis=(1, 3)) for index in range(len(classes))])
    counts = box_sum(counts, SMOOTHING)
    covered = counts.sum(axis=0) / (SUBSAMPLE * (2 * SMOOTHING + 1)) ** 2
    dominant = counts.argmax(axis=0)
    alpha = numpy.select([covered < DENSITY_STEPS[0], covered < DENSITY_STEPS[1]], [0.0, 0.5], 1.0)[:, :, None]
    palette = numpy.array([COLOURS[name] for name in classes], dtype=float)
    window = (slice(die_top_pixel, die_top_pixel + die_height), slice(die_left_pixel, die_left_pixel + DIE_PIXELS))
    canvas[window] = numpy.round(canvas[window] * (1 - alpha) + palette[dominant] * alpha)

    # Outlines and pins
    frame(canvas, core[0], core[1], core[2] + 1, core[3] + 1, CORE_LINE, 1)
    frame(canvas, die_top_pixel, die_left_pixel, die_top_pixel + die_height, die_left_pixel + DIE_PIXELS, INK, 2)
    for name, (x, y) in design["pin_places"].items():
        colour = COLOURS.get(name_unit(name, PORT_RULES), INK)
        column, row = pixel_x(x), pixel_y(y)
        edges = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        edge = min(edges, key=edges.get)
        if edges[edge] > units:
            fail(f"pin {name} lies more than 1 um inside the die edge")
        if edge == "west":
            fill_box(canvas, row - 1, column - PIN_LENGTH, row + 1, column, colour)
        elif edge == "east":
            fill_box(canvas, row - 1, column, row + 1, column + PIN_LENGTH, colour)
        elif edge == "south":
            fill_box(canvas, row, column - 1, row + PIN_LENGTH, column + 1, colour)
        else:
            fill_box(canvas, row - PIN_LENGTH, column - 1, row, column + 1, colour)

    # Macros with their group and index
    for name, (master, x, y, orient) in design["components"].items():
        if kinds[name][0] != "macro":
            continue
        match = re.match(r"g_group\[(\d+)\]\.g_macro\[(\d+)\]", name.replace("\\", ""))
        if not match:
            fail(f"macro {name} has no group and index")
        macro_width, macro_height = footprint(masters, master, orient, units)
        top, left, bottom, right = pixel_y(y + macro_height), pixel_x(x), pixel_y(y), pixel_x(x + macro_width)
        fill_box(canvas, top, left, bottom, right, MACRO_FILL)
        frame(canvas, top, left, bottom, right, INK, 2)
        for offset, text in ((-TEXT_HEIGHT - 3, f"G{match.group(1)}"), (3, f"M{match.group(2)}")):
            mask = text_mask(text, TEXT_HEIGHT)
            blend(canvas, (top + bottom) // 2 + offset, (left + right - mask.shape[1]) // 2, mask, INK)

    # Marked cells, drawn over everything else so that single cells show
    for name in marked:
        master, x, y, orient = design["components"][name]
        cell_width, cell_height = footprint(masters, master, orient, units)
        row, column = pixel_y(y + cell_height / 2), pixel_x(x + cell_width / 2)
        fill_box(canvas, row - MARK_RADIUS, column - MARK_RADIUS, row + MARK_RADIUS + 1, column + MARK_RADIUS + 1, MARK)

    # Title and legend
    blend(canvas, MARGIN, MARGIN, text_mask(title, TITLE_HEIGHT), INK)
    for row, entries in enumerate(legend):
        top = legend_top + row * (TEXT_HEIGHT + 8)
        for column, (colour, label) in enumerate(entries):
            left = MARGIN + column * LEGEND_COLUMN
            if colour is not None:
                fill_box(canvas, top + 1, left, top + TEXT_HEIGHT - 1, left + 26, colour)
                frame(canvas, top + 1, left, top + TEXT_HEIGHT - 1, left + 26, INK, 1)
            mask = text_mask(label, TEXT_HEIGHT)
            if column + 1 < len(entries) and left + 34 + mask.shape[1] > left + LEGEND_COLUMN - 8:
                fail(f"legend label {label} runs into the next column")
            blend(canvas, top, left + 34, mask, INK)
    return canvas


# ==============================================================================
# PNG writer
# ==============================================================================

def write_png(path, canvas, notes):
    colours, indices = numpy.unique(canvas.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        fail(f"the picture has {len(colours)} colours, more than a palette holds")
    height, width, _ = canvas.shape
    indices = indices.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", colours.astype(numpy.uint8).tobytes()))
        for key, value in notes.items():
            handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the final layout with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True, help="run that made the layout, named in the title")
    parser.add_argument("--design", default="otter_cre", help="design named in the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark", help="prefix of the instances to mark, such as an ECO's cells")
    parser.add_argument("--mark-list", help="file that names the instances to mark, one a line")
    parser.add_argument("--mark-label", default="MARKED CELLS", help="legend entry of the marked cells")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file, masters)
    kinds, shared = attribute(design, masters)

    # Cells and area by group and basis
    table = defaultdict(lambda: [0, 0.0])
    for name, (master, *_) in design["components"].items():
        width, height = masters[master]["size"]
        for key in (kinds[name], (kinds[name][0], "total")):
            table[key][0] += 1
            table[key][1] += width * height
    print(f"{'group':<8} {'basis':<14} {'cells':>8} {'area_um2':>10}")
    rows = sorted(table.items(), key=lambda item: (item[0][1] == "total", item[0][1]))
    for group in UNITS + ["macro", "other", "fill"]:
        for (name, basis), (count, area) in rows:
            if name == group:
                print(f"{group:<8} {basis:<14} {count:>8} {area:>10.1f}")
    print(f"{shared} cells attributed through nets touch more than one unit and go to the largest")

    marked = []
    if args.mark:
        marked = sorted(name for name in design["components"] if name.replace("\\", "").startswith(args.mark))
        if not marked:
            fail(f"no instance starts with {args.mark}")
        print(f"{len(marked)} instances marked")
    if args.mark_list:
        wanted = set(open(args.mark_list).read().split())
        marked = sorted(name for name in design["components"] if name.replace("\\", "") in wanted)
        if len(marked) != len(wanted):
            fail(f"{len(wanted) - len(marked)} instances of {args.mark_list} are not in the design")
        print(f"{len(marked)} instances marked")
    canvas = draw(design, masters, kinds, f"{args.design.upper()} FINAL LAYOUT, RUN {args.run.upper()}", marked, args.mark_label)
    write_png(args.out, canvas, {
        "Title": f"{args.design} floorplan, final layout of run {args.run}",
        "Software": "scripts/floorplan_picture.py",
        "Comment": "Generated by scripts/floorplan_picture.py from the final DEF. Do not edit.",
    })
    print(f"picture: {args.out}, {canvas.shape[1]} x {canvas.shape[0]} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
