#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# copy_design.py : design description of the patched copy
# ------------------------------------------------------------------------------

"""Rewrite design.json of a patched copy so that its paths name the copy.

Sign-off reads every path of a design description from the project's root,
so the copy's files, bench, data and model are prefixed with the copy's
folder, and each bench run is told where the copy's vectors lie. The
specification stays the project's own, which describes the current release.
"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--spec", required=True, help="specification of the current release")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, for a speed grade")
    parser.add_argument("--sdc", action="append", default=[], metavar="FILE",
                        help="the flow's constraints, for a speed grade")
    args = parser.parse_args()

    copy = pathlib.Path(args.copy)
    path = copy / "design.json"
    design = json.loads(path.read_text())

    def moved(name):
        target = copy / name
        if not target.exists():
            sys.exit(f"copy_design.py: {name} is missing from {copy}")
        return str(target)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["spec"] = args.spec

    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"copy_design.py: cannot set clock {setting}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    if args.sdc:
        for name in args.sdc:
            if not pathlib.Path(name).exists():
                sys.exit(f"copy_design.py: {name} is missing")
        design["flow"]["sdc"] = args.sdc

    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
