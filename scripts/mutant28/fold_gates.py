#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fold_gates.py : turn clock gates into flip-flop enables
# ------------------------------------------------------------------------------
"""Rewrite a flattened Yosys JSON netlist for a single-clock formal model.

Every instance of the clock gate module is removed, and each flip-flop that its
gated clock drives gets the gate's enable and the free-running clock instead.
An integrated gate latches its enable while the clock is low, so the flip-flop
loads exactly in the cycles where the enable was high before the edge, which is
what an enable flip-flop does. The scan enable of every gate must be the
constant 0 of functional mode.
"""

import argparse
import json
import sys


def fail(message):
    print(f"fold_gates: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flattened netlist in Yosys JSON")
    parser.add_argument("output", help="rewritten netlist in Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", default="cre_clock_gate")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top}")
    cells = module["cells"]

    # Gates by their gated clock bit
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != args.gate:
            continue
        pins = cell["connections"]
        for pin in ("clk", "enable", "scan_en", "gated_clk"):
            if len(pins.get(pin, [])) != 1:
                fail(f"{name}: pin {pin} is not one bit")
        if pins["scan_en"] != ["0"]:
            fail(f"{name}: scan_en is not tied to 0")
        gated = pins["gated_clk"][0]
        if not isinstance(gated, int):
            fail(f"{name}: gated clock is a constant")
        gates[gated] = name
    if not gates:
        fail(f"no instance of {args.gate} in {args.top}")

    # Every load of a gated clock must be a flip-flop's clock pin
    loads = {gated: 0 for gated in gates}
    for name, cell in cells.items():
        if cell["type"] == args.gate:
            continue
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) != "input":
                continue
            for bit in bits:
                if bit not in gates:
                    continue
                if cell["type"] != "$dff" or pin != "CLK":
                    fail(f"{name}: pin {pin} of a {cell['type']} is driven by {gates[bit]}")
                loads[bit] += 1

    for name, port in module["ports"].items():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            fail(f"port {name} is a gated clock")

    for gated, count in loads.items():
        if count == 0:
            fail(f"{gates[gated]} drives no flip-flop")

    # Rewrite the loads
    folded = 0
    for name, cell in cells.items():
        if cell["type"] != "$dff":
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        gate = cells[gates[clock]]["connections"]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = list(gate["clk"])
        cell["connections"]["EN"] = list(gate["enable"])
        cell["port_directions"]["EN"] = "input"
        folded += 1

    for name in set(gates.values()):
        del cells[name]

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"fold_gates: {len(gates)} clock gates folded into {folded} flip-flops")


if __name__ == "__main__":
    main()
