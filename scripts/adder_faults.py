#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# adder_faults.py : stuck-at faults of the lane adders' larger operand
# -----------------------------------------------------------------------------

"""Count which stuck-at faults of a1_big a case's results reveal.

Each fault holds one bit of a1_big (the larger significand in the adder's A1
register) of one lane at 0 or 1. The case's beats are run through the
reference model with the RTL adder's arithmetic in that lane, and the fault
is reached when any output beat differs from the fault-free run. Element i of
a chunk is added in lane i mod 8.
"""

import argparse
import pathlib
import random
import sys

LANES = 8


# =============================================================================
# Adder of rtl/cre_fp32_add.sv
# =============================================================================

def rtl_add(a, b, bit=None, stuck=0):
    a_exponent = (a >> 23) & 0xFF
    b_exponent = (b >> 23) & 0xFF
    a_effective = a_exponent or 1
    b_effective = b_exponent or 1
    a_significand = ((a_exponent != 0) << 23) | (a & 0x7F_FFFF)
    b_significand = ((b_exponent != 0) << 23) | (b & 0x7F_FFFF)
    a_nan = a_exponent == 0xFF and (a & 0x7F_FFFF) != 0
    b_nan = b_exponent == 0xFF and (b & 0x7F_FFFF) != 0
    a_inf = a_exponent == 0xFF and (a & 0x7F_FFFF) == 0
    b_inf = b_exponent == 0xFF and (b & 0x7F_FFFF) == 0
    nan = a_nan or b_nan or (a_inf and b_inf and (a >> 31) != (b >> 31))
    infinite = a_inf or b_inf

    # A1: swap and align
    a_larger = (a & 0x7FFF_FFFF) >= (b & 0x7FFF_FFFF)
    if a_larger:
        sign, exponent, big, small = a >> 31, a_effective, a_significand, b_significand
        difference = (a_effective - b_effective) & 0xFF
    else:
        sign, exponent, big, small = b >> 31, b_effective, b_significand, a_significand
        difference = (b_effective - a_effective) & 0xFF
    shift = 31 if difference >> 5 else difference
    zero_sign = (a >> 31) & (b >> 31)
    subtract = (a >> 31) != (b >> 31)
    aligned = small << 3
    sticky = aligned & ((1 << shift) - 1) != 0
    aligned = (aligned >> shift) | sticky

    if bit is not None:
        big = (big | (1 << bit)) if stuck else (big & ~(1 << bit))

    # A2: add and count
    big_extended = big << 3
    small_extended = (aligned ^ 0xFFF_FFFF) if subtract else aligned
    total = (big_extended + small_extended + subtract) & 0xFFF_FFFF
    limit = 0x800_0000 >> exponent
    marked = total | limit
    count = 27 - (marked.bit_length() - 1)

    # A3: normalize and round
    normalized = (total << count) & 0xFFF_FFFF
    base = (exponent - count) & 0xFF
    guard = (normalized >> 3) & 1
    round_up = guard and ((normalized & 7) != 0 or (normalized >> 4) & 1)
    rounded = ((base << 23) + (normalized >> 4) + round_up) & 0xFFFF_FFFF
    if nan:
        return 0x7FC0_0000
    if infinite or (rounded >> 23) >= 0xFF:
        return (sign << 31) | 0x7F80_0000
    if total == 0:
        return zero_sign << 31
    return (sign << 31) | (rounded & 0x7FFF_FFFF)


# =============================================================================
# Model runs
# =============================================================================

def run(model, case, lane=None, bit=None, stuck=0):
    """Output beats of one case, with one lane's adder faulty."""

    class FaultySlice(model.Slice):
        def add(self, number, elements):
            slot = self.slots[number]
            for index, element in enumerate(elements):
                value = model.upcast(element, slot.format)
                if index % LANES == lane:
                    slot.partials[index] = rtl_add(value, slot.partials[index], bit, stuck)
                else:
                    slot.partials[index] = rtl_add(value, slot.partials[index])

    chunks = FaultySlice(case.expected_counts, case.slots)
    for beat in case.beats:
        chunks.accept(beat)
    return [(beat.tuser, beat.tdata) for beat in chunks.output]


def self_check(model, cases, seed=1):
    """The adder against the model's exact sum, on random operands and on
    every addition of the cases."""
    rng = random.Random(seed)
    pairs = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(200000)]
    pairs += [(rng.getrandbits(16) << 16, rng.getrandbits(32)) for _ in range(200000)]
    for a, b in pairs:
        if rtl_add(a, b) != model.fp32_add(a, b):
            sys.exit("adder_faults: %08x + %08x: %08x against the model's %08x"
                     % (a, b, rtl_add(a, b), model.fp32_add(a, b)))
    for case in cases:
        if run(model, case) != [(beat.tuser, beat.tdata) for beat in case.output]:
            sys.exit("adder_faults: %s differs from the model without a fault" % case.name)
    return len(pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", type=pathlib.Path, required=True, help="folder of cre_model.py and gen_cases.py")
    parser.add_argument("--slots", type=int, default=64)
    parser.add_argument("--case", default="distance")
    parser.add_argument("--bits", type=int, default=16, help="low bits of a1_big to fault (default 16)")
    arguments = parser.parse_args()

    sys.path.insert(0, str(arguments.model))
    import cre_model as model
    import gen_cases

    cases = []
    for builder in gen_cases.BUILDERS:
        built = builder(arguments.slots) if builder in gen_cases.SIZED_BUILDERS else builder()
        for case in built:
            if case.name == arguments.case:
                case.run()
                cases.append(case)
    if not cases:
        sys.exit("adder_faults: no case %s" % arguments.case)
    checked = self_check(model, cases)
    print("adder: equal to the model on %d random sums and on every sum of %s" % (checked, arguments.case))

    unreached = []
    for case in cases:
        good = run(model, case)
        for stuck in (0, 1):
            for lane in range(LANES):
                for bit in range(arguments.bits):
                    if run(model, case, lane, bit, stuck) == good:
                        unreached.append((stuck, lane, bit))
    total = 2 * LANES * arguments.bits
    print("faults of a1_big[%d:0], 8 lanes, stuck at 0 and 1: %d of %d reached"
          % (arguments.bits - 1, total - len(unreached), total))
    for stuck, lane, bit in unreached:
        print("unreached: lane %d a1_big[%d] stuck at %d" % (lane, bit, stuck))
    return 1 if unreached else 0


if __name__ == "__main__":
    sys.exit(main())
