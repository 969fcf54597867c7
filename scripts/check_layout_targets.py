#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_layout_targets.py : utilization, aspect ratio and SLVT share
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# The specification's targets
START_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
MAX_ASPECT_RATIO = 1.3
MAX_SLVT_SHARE = 0.32

SLVT_SUFFIX = "_ASAP7_75t_SL"


def read_lef(paths):
    """Class and size in um of every macro and site of the LEF files."""
    masters, sites = {}, {}
    for path in paths:
        name, table = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, table = words[1], masters if words[0] == "MACRO" else sites
                    table[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS":
                    table[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    table[name]["width"] = float(words[1])
                    table[name]["height"] = float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    if not masters:
        sys.exit("layout targets: the LEF files define no macro")
    return masters, sites


def read_def(path, masters, sites):
    """Die and core boxes in um and the master of every component."""
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        sys.exit(f"layout targets: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            sys.exit(f"layout targets: no LEF for site {site}")
        width = (int(count_x) - 1) * int(step_x) / scale + sites[site]["width"]
        height = (int(count_y) - 1) * int(step_y) / scale + sites[site]["height"]
        rows.append((int(x) / scale, int(y) / scale, width, height))
    if not rows:
        sys.exit(f"layout targets: {path} has no rows")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"layout targets: {path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        sys.exit(f"layout targets: {path} declares {section.group(1)} components and lists {len(components)}")
    unknown = sorted(set(components) - set(masters))
    if unknown:
        sys.exit(f"layout targets: no LEF for {', '.join(unknown[:10])}")
    return die_box, rows, components


def read_netlist(path, masters):
    """Masters of the cell instances in a flat Verilog netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in masters:
                found.append(match.group(1))
    if not found:
        sys.exit(f"layout targets: {path} instantiates no cell of the LEF files")
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the final layout against the specification's layout targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that sized the outline")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of every master")
    args = parser.parse_args()

    for path in [args.def_file, args.netlist, *args.lef]:
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"layout targets: cannot read {path}: {error.strerror}")

    masters, sites = read_lef(args.lef)
    die, rows, components = read_def(args.def_file, masters, sites)
    synthesized = read_netlist(args.netlist, masters)

    # Outline
    core_left = min(row[0] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_right = max(row[0] + row[2] for row in rows)
    core_top = max(row[1] + row[3] for row in rows)
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = max(die_width, die_height) / min(die_width, die_height)

    def area(names):
        return sum(masters[name]["width"] * masters[name]["height"] for name in names)

    # Utilization counts cells, taps and macros, without fill.
    kinds = {name: masters[name]["class"] for name in set(components) | set(synthesized)}
    placed = [name for name in components if not kinds[name].startswith("CORE SPACER")]
    final_utilization = area(placed) / (core_width * core_height)
    start_utilization = area(synthesized) / (core_width * core_height)

    # The SLVT share counts logic cells alone: no macro, tap or fill.
    logic = [name for name in components if kinds[name] == "CORE"]
    slvt = [name for name in logic if name.endswith(SLVT_SUFFIX)]
    if not logic:
        sys.exit("layout targets: the DEF places no logic cell")
    slvt_share = len(slvt) / len(logic)

    checks = [
        ("aspect ratio", f"{aspect:.3f}", f"at most {MAX_ASPECT_RATIO}", aspect <= MAX_ASPECT_RATIO),
        ("starting utilization", f"{100 * start_utilization:.1f}%",
         f"{100 * START_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point",
         abs(start_utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE),
        ("SLVT share", f"{100 * slvt_share:.1f}% ({len(slvt)} of {len(logic)})", f"at most {100 * MAX_SLVT_SHARE:.0f}%",
         slvt_share <= MAX_SLVT_SHARE),
    ]

    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    print(f"final utilization {100 * final_utilization:.1f}% (cells, taps and macros over the core)")
    print(f"{'target':<22} {'measured':<26} {'limit':<26} result")
    failed = 0
    for name, measured, limit, passed in checks:
        print(f"{name:<22} {measured:<26} {limit:<26} {'pass' if passed else 'FAIL'}")
        failed += not passed
    print(f"layout targets: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
