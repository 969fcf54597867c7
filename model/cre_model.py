# -----------------------------------------------------------------------------
# cre_model.py : bit-exact reference model of the reduction slice
# -----------------------------------------------------------------------------

import collections


# =============================================================================
# Formats and constants
# =============================================================================

FORMAT_BF16     = 0
FORMAT_E4M3     = 1
FORMAT_E5M2     = 2
FORMAT_RESERVED = 3

ELEMENTS        = 32
COLLECTIVES     = 16
DEFAULT_SLOTS   = 64

CANONICAL_NAN   = 0x7FC0_0000
NEGATIVE_ZERO   = 0x8000_0000
POSITIVE_INF    = 0x7F80_0000

# Every binary32 number is an integer multiple of the smallest subnormal,
# 2**-149, so finite values are carried as a sign and an integer magnitude in
# that unit. Sums are then exact until the final rounding.
UNIT_EXPONENT   = -149

# Fraction bits and exponent bias
FP32_LAYOUT     = (23, 127)
BF16_LAYOUT     = (7, 127)
E4M3_LAYOUT     = (3, 7)
E5M2_LAYOUT     = (2, 15)

# Rounding and special-case events seen since the last clear
events = collections.Counter()


# =============================================================================
# Exact rounding of a magnitude
# =============================================================================

def round_magnitude(magnitude, fraction_bits, bias):
    """Round magnitude * 2**-149 to a binary format with RNE, subnormals kept.

    Returns (biased exponent, fraction, rounding) with the exponent unbounded
    above; rounding is "exact", "tie" or "inexact". Overflow is for the caller.
    """
    if magnitude == 0:
        return 0, 0, "exact"

    minimum_exponent = 1 - bias
    exponent = max(magnitude.bit_length() - 1 + UNIT_EXPONENT, minimum_exponent)
    shift = exponent - fraction_bits - UNIT_EXPONENT

    rounding = "exact"
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        remainder = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if remainder == half:
            rounding = "tie"
            significand += significand & 1
        elif remainder:
            rounding = "inexact"
            if remainder > half:
                significand += 1

    if significand >> (fraction_bits + 1):
        significand >>= 1
        exponent += 1

    if significand >> fraction_bits == 0:
        return 0, significand, rounding
    return exponent + bias, significand - (1 << fraction_bits), rounding


# =============================================================================
# Binary32 encode, decode and add
# =============================================================================

def decode_fp32(value):
    """Return (kind, sign, magnitude), kind one of "finite", "inf", "nan"."""
    sign = (value >> 31) & 1
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7F_FFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0
    if exponent == 0:
        return "finite", sign, fraction
    return "finite", sign, (fraction | 0x80_0000) << (exponent - 1)


def encode_fp32(sign, magnitude):
    """Round sign and magnitude (unit 2**-149) to binary32, overflow to infinity."""
    exponent, fraction, rounding = round_magnitude(magnitude, *FP32_LAYOUT)
    if rounding != "exact":
        events["add " + rounding] += 1
    if exponent >= 0xFF:
        events["add overflow"] += 1
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | (exponent << 23) | fraction


def fp32_add(a, b):
    """IEEE 754 binary32 a + b, RNE, subnormals kept, canonical NaN."""
    kind_a, sign_a, magnitude_a = decode_fp32(a)
    kind_b, sign_b, magnitude_b = decode_fp32(b)

    # NaN and infinity
    if kind_a == "nan" or kind_b == "nan":
        events["add nan operand"] += 1
        return CANONICAL_NAN
    if kind_a == "inf" and kind_b == "inf":
        if sign_a != sign_b:
            events["add inf minus inf"] += 1
            return CANONICAL_NAN
        return a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b

    # Exact sum
    total = (-magnitude_a if sign_a else magnitude_a) + (-magnitude_b if sign_b else magnitude_b)

    # An exact zero is +0 under RNE unless both operands are -0
    if total == 0:
        if magnitude_a or magnitude_b:
            events["add cancel"] += 1
        if sign_a and sign_b:
            return NEGATIVE_ZERO
        return 0

    return encode_fp32(1 if total < 0 else 0, abs(total))


# =============================================================================
# Upcast to binary32
# =============================================================================

def upcast(element, data_format):
    """Exact conversion of one BF16, E4M3 or E5M2 element to binary32."""
    if data_format == FORMAT_BF16:
        return (element & 0xFFFF) << 16

    sign = (element >> 7) & 1

    if data_format == FORMAT_E4M3:
        exponent = (element >> 3) & 0xF
        fraction = element & 0x7
        if exponent == 0xF and fraction == 0x7:
            events["upcast nan"] += 1
            return CANONICAL_NAN
        if exponent == 0:
            return encode_fp32(sign, fraction << (-9 - UNIT_EXPONENT))
        return encode_fp32(sign, (fraction | 0x8) << (exponent - 10 - UNIT_EXPONENT))

    if data_format == FORMAT_E5M2:
        exponent = (element >> 2) & 0x1F
        fraction = element & 0x3
        if exponent == 0x1F:
            if fraction:
                events["upcast nan"] += 1
                return CANONICAL_NAN
            return (sign << 31) | POSITIVE_INF
        if exponent == 0:
            return encode_fp32(sign, fraction << (-16 - UNIT_EXPONENT))
        return encode_fp32(sign, (fraction | 0x4) << (exponent - 17 - UNIT_EXPONENT))

    raise ValueError("no upcast for format %d" % data_format)


# =============================================================================
# Rounding of a result
# =============================================================================

def round_result(value, data_format):
    """Round a binary32 partial to the chunk's format.

    BF16 and E5M2 overflow to infinity, E4M3 saturates to 448. NaN gives
    0x7FC0, 0x7E and 0x7F. The sign of a zero result is kept.
    """
    kind, sign, magnitude = decode_fp32(value)

    if data_format == FORMAT_BF16:
        if kind == "nan":
            return 0x7FC0
        if kind == "inf":
            return (sign << 15) | 0x7F80
        exponent, fraction, rounding = round_magnitude(magnitude, *BF16_LAYOUT)
        note_rounding(rounding, exponent, fraction, magnitude)
        if exponent >= 0xFF:
            events["round overflow"] += 1
            return (sign << 15) | 0x7F80
        return (sign << 15) | (exponent << 7) | fraction

    if data_format == FORMAT_E5M2:
        if kind == "nan":
            return 0x7E
        if kind == "inf":
            return (sign << 7) | 0x7C
        exponent, fraction, rounding = round_magnitude(magnitude, *E5M2_LAYOUT)
        note_rounding(rounding, exponent, fraction, magnitude)
        if exponent >= 0x1F:
            events["round overflow"] += 1
            return (sign << 7) | 0x7C
        return (sign << 7) | (exponent << 2) | fraction

    if data_format == FORMAT_E4M3:
        if kind == "nan":
            return 0x7F
        if kind == "inf":
            events["round saturate"] += 1
            return (sign << 7) | 0x7E
        exponent, fraction, rounding = round_magnitude(magnitude, *E4M3_LAYOUT)
        note_rounding(rounding, exponent, fraction, magnitude)
        if exponent > 0xF or (exponent == 0xF and fraction == 0x7):
            events["round saturate"] += 1
            return (sign << 7) | 0x7E
        return (sign << 7) | (exponent << 3) | fraction

    raise ValueError("no rounding for format %d" % data_format)


def note_rounding(rounding, exponent, fraction, magnitude):
    if rounding != "exact":
        events["round " + rounding] += 1
    if exponent == 0 and fraction:
        events["round subnormal"] += 1
    if exponent == 0 and fraction == 0 and magnitude:
        events["round underflow to zero"] += 1


# =============================================================================
# Stream beats and packing
# =============================================================================

def pack_tuser(data_format, offset, collective):
    return (data_format << 20) | (offset << 4) | collective


def unpack_tuser(tuser):
    return (tuser >> 20) & 0x3, (tuser >> 4) & 0xFFFF, tuser & 0xF


def element_width(data_format):
    return 16 if data_format == FORMAT_BF16 else 8


def pack_elements(elements, width):
    data = 0
    for index, element in enumerate(elements):
        data |= (element & ((1 << width) - 1)) << (width * index)
    return data


def unpack_elements(data, width, count):
    mask = (1 << width) - 1
    return [(data >> (width * index)) & mask for index in range(count)]


class Beat:
    """One transfer on either stream; gap is the idle time before it is offered."""

    def __init__(self, tuser, tdata, tlast, gap=0):
        self.tuser = tuser
        self.tdata = tdata
        self.tlast = tlast
        self.gap = gap

    def line(self):
        """The 288-bit vector line as 72 hex digits."""
        word = (self.gap << 280) | (self.tlast << 278) | (self.tuser << 256) | self.tdata
        return "%072x" % word


def chunk_beats(data_format, offset, collective, elements, gaps=(0, 0)):
    """Beats of one contribution: two for BF16, one for FP8."""
    tuser = pack_tuser(data_format, offset, collective)
    width = element_width(data_format)
    if data_format == FORMAT_BF16:
        return [Beat(tuser, pack_elements(elements[:16], 16), 0, gaps[0]),
                Beat(tuser, pack_elements(elements[16:], 16), 1, gaps[1])]
    return [Beat(tuser, pack_elements(elements, width), 1, gaps[0])]


def result_beats(tuser, results):
    """Output beats of one rounded result, packed as the input."""
    data_format = unpack_tuser(tuser)[0]
    if data_format == FORMAT_BF16:
        return [Beat(tuser, pack_elements(results[:16], 16), 0),
                Beat(tuser, pack_elements(results[16:], 16), 1)]
    return [Beat(tuser, pack_elements(results, 8), 1)]


# =============================================================================
# Slot table, framing and send order
# =============================================================================

class TableFull(Exception):
    """A new chunk met a table without a free slot: the input would hold."""


class Slot:
    def __init__(self, collective, offset, data_format, expected):
        self.collective = collective
        self.offset = offset
        self.format = data_format
        self.expected = expected
        self.arrived = 0
        self.closed = False
        self.partials = [NEGATIVE_ZERO] * ELEMENTS


class Slice:
    """Order-exact model of one slice at the chunk level.

    Each beat is processed when it is accepted. A closed slot is sent and
    freed as soon as its last contribution is added, so slot numbers match the
    hardware only while sends keep up with completions; results, their order
    and the counters do not depend on that.
    """

    def __init__(self, expected_counts, slots=DEFAULT_SLOTS):
        self.expected_counts = list(expected_counts)
        self.slots = [None] * slots
        self.state = "first"
        self.pending = None
        self.output = []
        self.counters = collections.OrderedDict(
            [("accepted", 0), ("sent", 0), ("dropped", 0), ("framing", 0)])
        self.most_open = 0

    # Table access
    def open_slots(self):
        return sum(1 for slot in self.slots if slot is not None)

    def find(self, collective, offset):
        for number, slot in enumerate(self.slots):
            if slot is not None and not slot.closed and slot.collective == collective and slot.offset == offset:
                return number
        return None

    def allocate(self, collective, offset, data_format, expected):
        for number, slot in enumerate(self.slots):
            if slot is None:
                self.slots[number] = Slot(collective, offset, data_format, expected)
                return number
        raise TableFull("no free slot for collective %d offset 0x%04x" % (collective, offset))

    # Input beats
    def accept(self, beat):
        if self.state == "discard":
            if beat.tlast:
                self.state = "first"
            return
        if self.state == "second":
            self.second_beat(beat)
            return
        self.first_beat(beat)

    def first_beat(self, beat):
        data_format, offset, collective = unpack_tuser(beat.tuser)

        # Reserved format: the chunk ends at the next tlast
        if data_format == FORMAT_RESERVED:
            self.drop(beat)
            return

        # tlast must match the format
        if (data_format == FORMAT_BF16) == bool(beat.tlast):
            self.counters["framing"] += 1
            if not beat.tlast:
                self.state = "discard"
            return

        # Lookup
        number = self.find(collective, offset)
        if number is None:
            expected = self.expected_counts[collective]
            if expected == 0:
                self.drop(beat)
                return
            number = self.allocate(collective, offset, data_format, expected)
        elif self.slots[number].format != data_format:
            self.drop(beat)
            return

        slot = self.slots[number]
        slot.arrived += 1
        last = slot.arrived == slot.expected
        if last:
            slot.closed = True
        self.counters["accepted"] += 1
        self.most_open = max(self.most_open, self.open_slots())

        if data_format == FORMAT_BF16:
            self.pending = (number, last, unpack_elements(beat.tdata, 16, 16))
            self.state = "second"
            return

        self.add(number, unpack_elements(beat.tdata, 8, ELEMENTS))
        if last:
            self.send(number)

    def second_beat(self, beat):
        number, last, elements = self.pending
        self.pending = None
        self.state = "first"
        self.add(number, elements + unpack_elements(beat.tdata, 16, 16))

        # A missing tlast still completes the contribution
        if not beat.tlast:
            self.counters["framing"] += 1
            self.state = "discard"
        if last:
            self.send(number)

    def drop(self, beat):
        self.counters["dropped"] += 1
        if not beat.tlast:
            self.state = "discard"

    # Lanes
    def add(self, number, elements):
        slot = self.slots[number]
        for index, element in enumerate(elements):
            slot.partials[index] = fp32_add(slot.partials[index], upcast(element, slot.format))

    # Send path
    def send(self, number):
        slot = self.slots[number]
        results = [round_result(partial, slot.format) for partial in slot.partials]
        tuser = pack_tuser(slot.format, slot.offset, slot.collective)
        self.output.extend(result_beats(tuser, results))
        self.counters["sent"] += 1
        self.slots[number] = None

    # Ring commands
    def abort(self, collective):
        """Free every open slot of one collective; closed slots are already sent."""
        freed = 0
        for number, slot in enumerate(self.slots):
            if slot is not None and not slot.closed and slot.collective == collective:
                self.slots[number] = None
                freed += 1
        return freed

    def counts_line(self):
        return "".join("%04x" % (value & 0xFFFF) for value in self.counters.values())
