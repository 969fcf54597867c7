#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# wire_changes.py : wires and layers that an ECO changed
# ------------------------------------------------------------------------------

"""List the nets whose wiring differs between two DEFs of one design.

Each net's routing is cut into its path elements (a wire on a layer between
points, or a via at a point), and the elements that only one DEF holds are
the change. The report gives every changed net with the layers of its
changed elements, and the totals, for the run record.
"""

import argparse
import collections
import re
import sys


# ==============================================================================
# DEF reading
# ==============================================================================

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        sys.exit(f"wire_changes.py: no {name} section")
    return text[start.end():end.start()]


def nets_of(text, name):
    nets = {}
    for body in section(text, name).split("\n    - ")[1:]:
        net = body.split(None, 1)[0]
        nets[net] = body
    return nets


def pins_of(body):
    head = re.split(r"\+ (ROUTED|USE|SOURCE|FIXED|COVER)", body, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


# A routing statement is a run of paths, each opened by ROUTED or NEW and a
# layer. A path is kept as its words, with each * written out, and a via in
# it stands for its two metals and its cut.
def elements(body):
    found = collections.Counter()
    for path in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
        words = re.sub(r"\+ (USE|SOURCE|WEIGHT)\b.*", "", path, flags=re.S).replace(";", " ").split()
        resolved = []
        last = None
        index = 0
        while index < len(words):
            if words[index] == "(" and index + 2 < len(words) and words[index + 1] != ")":
                x, y = words[index + 1], words[index + 2]
                if last:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                last = (x, y)
                resolved += ["(", x, y]
                index += 3
            else:
                resolved.append(words[index])
                index += 1
        if resolved:
            found[" ".join(resolved)] += 1
    return found


def element_layers(element, via_layers):
    words = element.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in via_layers:
            layers.update(via_layers[word])
    return layers


def via_layer_names(text):
    names = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "VIAS"), re.M | re.S):
            layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                names[match.group(1)] = set(layers[0])
    return names


# ==============================================================================
# Comparison
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()

    texts = {}
    for role, path in (("start", args.start), ("final", args.final)):
        with open(path) as handle:
            texts[role] = handle.read()

    # The kit's own vias are named VIAnm, from Mn to Mm through cut Vn.
    vias = {f"VIA{low}{low + 1}": {f"M{low}", f"V{low}", f"M{low + 1}"} for low in range(1, 9)}
    for role in texts:
        vias.update(via_layer_names(texts[role]))

    lines = []
    totals = collections.Counter()
    changed_nets = 0
    repinned = 0
    for kind in ("NETS", "SPECIALNETS"):
        start = nets_of(texts["start"], kind)
        final = nets_of(texts["final"], kind)
        for net in sorted(set(start) | set(final)):
            before = elements(start.get(net, ""))
            after = elements(final.get(net, ""))
            if before == after:
                continue
            removed = before - after
            added = after - before
            layers = collections.Counter()
            for element, count in list(removed.items()) + list(added.items()):
                for layer in element_layers(element, vias):
                    layers[layer] += count
                    totals[layer] += count
            pins_changed = pins_of(start.get(net, "")) != pins_of(final.get(net, ""))
            repinned += pins_changed
            changed_nets += 1
            state = "new" if net not in start else "gone" if net not in final else \
                    "pins changed" if pins_changed else "pins unchanged"
            lines.append(f"{kind:<11} {net:<40} {state:<15} +{sum(added.values()):<4} "
                         f"-{sum(removed.values()):<4} {' '.join(sorted(layers))}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"nets with changed wiring: {changed_nets}, {repinned} of them with changed pins\n")
        handle.write("changed elements by layer: " +
                     ", ".join(f"{layer} {count}" for layer, count in sorted(totals.items())) + "\n")
    print(f"wires: {changed_nets} nets with changed wiring, {repinned} of them with changed pins")
    print("wires: changed layers " + " ".join(sorted(totals)))


if __name__ == "__main__":
    main()
