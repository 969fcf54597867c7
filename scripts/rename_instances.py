#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rename_instances.py : netlist copy with instances renamed by a map
# ------------------------------------------------------------------------------

"""Rename instances of a flat Verilog netlist as a map gives them.

Each map line holds an instance of the netlist and the register bit of the
RTL that it stands for, such as 'spare_08_flop_0  u_regs.peak_q[2]'. The copy
names the instance as synthesis names that register bit, so that the
equivalence proof pairs the two. Every instance of the map must be found
exactly once, and no new name may be taken already.
"""

import argparse
import re
import sys


def read_map(path):
    pairs = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"rename_instances.py: {path}:{number}: expected two names, got '{line}'")
        pairs.append(words)
    if not pairs:
        sys.exit(f"rename_instances.py: {path} maps nothing")
    return pairs


def register_name(bit):
    return "\\" + bit + "$_DFF_P_ "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for instance, bit in read_map(args.map):
        new = register_name(bit)
        if new.strip() in text:
            sys.exit(f"rename_instances.py: {new.strip()} is already in {args.netlist}")
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + new + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"rename_instances.py: instance {instance} found {count} times in {args.netlist}")
        print(f"rename: {instance} -> {new.strip()}")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
