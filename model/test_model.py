#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py : self-test of the reference model
# -----------------------------------------------------------------------------

import bisect
import fractions
import random
import struct
import sys

import cre_model as model
from cre_model import FORMAT_BF16, FORMAT_E4M3, FORMAT_E5M2


Fraction = fractions.Fraction


# =============================================================================
# Reference values (IEEE 754 binary32, OCP 8-bit floating point)
# =============================================================================

def test_binary32_addition():
    add = model.fp32_add
    assert add(0x3F80_0000, 0x3F80_0000) == 0x4000_0000          # 1.0 + 1.0 = 2.0
    assert add(0x3DCC_CCCD, 0x3E4C_CCCD) == 0x3E99_999A          # 0.1 + 0.2 = 0.3
    assert add(0x3F80_0000, 0x3380_0000) == 0x3F80_0000          # 1 + 2**-24, tie to even
    assert add(0x3F80_0001, 0x3380_0000) == 0x3F80_0002          # tie, odd rounds up
    assert add(0x4B80_0000, 0xBF80_0000) == 0x4B7F_FFFF          # 2**24 - 1
    assert add(0x7F7F_FFFF, 0x7F7F_FFFF) == 0x7F80_0000          # overflow
    assert add(0x7F7F_FFFF, 0x7300_0000) == 0x7F80_0000          # max + half ulp overflows
    assert add(0x7F7F_FFFF, 0x72FF_FFFF) == 0x7F7F_FFFF


def test_binary32_subnormals():
    add = model.fp32_add
    assert add(0x0000_0001, 0x0000_0001) == 0x0000_0002
    assert add(0x007F_FFFF, 0x0000_0001) == 0x0080_0000          # into the normal range
    assert add(0x0080_0000, 0x8000_0001) == 0x007F_FFFF          # out of it
    assert add(0x8000_0003, 0x0000_0001) == 0x8000_0002


def test_binary32_zeros_and_specials():
    add = model.fp32_add
    assert add(0x8000_0000, 0x8000_0000) == 0x8000_0000          # -0 + -0
    assert add(0x0000_0000, 0x8000_0000) == 0x0000_0000
    assert add(0x3F80_0000, 0xBF80_0000) == 0x0000_0000          # x + (-x)
    assert add(0x8000_0000, 0xC040_0000) == 0xC040_0000
    assert add(0x7F80_0000, 0xFF80_0000) == 0x7FC0_0000          # inf - inf
    assert add(0xFF80_0000, 0x7F7F_FFFF) == 0xFF80_0000
    assert add(0x7FA0_0001, 0x3F80_0000) == 0x7FC0_0000          # NaN canonical
    assert add(0xFFC0_0000, 0x7F80_0000) == 0x7FC0_0000


def test_upcast_reference_values():
    up = model.upcast
    assert up(0x7E, FORMAT_E4M3) == 0x43E0_0000                  # 448
    assert up(0xFE, FORMAT_E4M3) == 0xC3E0_0000
    assert up(0x7F, FORMAT_E4M3) == 0x7FC0_0000                  # NaN
    assert up(0xFF, FORMAT_E4M3) == 0x7FC0_0000
    assert up(0x38, FORMAT_E4M3) == 0x3F80_0000                  # 1.0
    assert up(0x08, FORMAT_E4M3) == 0x3C80_0000                  # 2**-6
    assert up(0x01, FORMAT_E4M3) == 0x3B00_0000                  # 2**-9
    assert up(0x80, FORMAT_E4M3) == 0x8000_0000
    assert up(0x7C, FORMAT_E5M2) == 0x7F80_0000                  # infinity
    assert up(0xFC, FORMAT_E5M2) == 0xFF80_0000
    assert up(0x7D, FORMAT_E5M2) == 0x7FC0_0000
    assert up(0x7B, FORMAT_E5M2) == 0x4760_0000                  # 57344
    assert up(0x3C, FORMAT_E5M2) == 0x3F80_0000
    assert up(0x04, FORMAT_E5M2) == 0x3880_0000                  # 2**-14
    assert up(0x01, FORMAT_E5M2) == 0x3780_0000                  # 2**-16
    assert up(0x3F80, FORMAT_BF16) == 0x3F80_0000
    assert up(0x0001, FORMAT_BF16) == 0x0001_0000


def test_rounding_reference_values():
    rnd = model.round_result
    assert rnd(0x3F80_8000, FORMAT_BF16) == 0x3F80                # tie to even, down
    assert rnd(0x3F81_8000, FORMAT_BF16) == 0x3F82                # tie to even, up
    assert rnd(0x3F80_8001, FORMAT_BF16) == 0x3F81
    assert rnd(0x7F7F_8000, FORMAT_BF16) == 0x7F80                # overflow by the tie
    assert rnd(0x0000_8000, FORMAT_BF16) == 0x0000                # subnormal tie
    assert rnd(0x0001_8000, FORMAT_BF16) == 0x0002
    assert rnd(0x7FC0_0000, FORMAT_BF16) == 0x7FC0
    assert rnd(0x43E0_0000, FORMAT_E4M3) == 0x7E                  # 448
    assert rnd(0x4460_0000, FORMAT_E4M3) == 0x7E                  # 896 saturates
    assert rnd(0xFF80_0000, FORMAT_E4M3) == 0xFE
    assert rnd(0x43E8_0000, FORMAT_E4M3) == 0x7E                  # 464
    assert rnd(0x7FC0_0000, FORMAT_E4M3) == 0x7F
    assert rnd(0x4008_0000, FORMAT_E4M3) == 0x40                  # 2.125, tie to 2.0
    assert rnd(0x4018_0000, FORMAT_E4M3) == 0x42                  # 2.375, tie to 2.5
    assert rnd(0xBA80_0000, FORMAT_E4M3) == 0x80                  # -2**-10 to -0
    assert rnd(0x3B40_0000, FORMAT_E4M3) == 0x02                  # 1.5 * 2**-9 ties to 2**-8
    assert rnd(0x3AC0_0000, FORMAT_E4M3) == 0x01                  # 0.75 * 2**-9 to 2**-9
    assert rnd(0x4770_0000, FORMAT_E5M2) == 0x7C                  # 61440 ties to infinity
    assert rnd(0x4768_0000, FORMAT_E5M2) == 0x7B                  # 59392 to 57344
    assert rnd(0x7FC0_0000, FORMAT_E5M2) == 0x7E
    assert rnd(0x3700_0000, FORMAT_E5M2) == 0x00                  # 2**-17 to +0
    assert rnd(0x8000_0000, FORMAT_E5M2) == 0x80


# =============================================================================
# Independent checks
# =============================================================================

def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def fp32_bits(value):
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF80_0000 if value < 0 else 0x7F80_0000


def fp32_fraction(bits):
    kind, sign, magnitude = model.decode_fp32(bits)
    return (-1 if sign else 1) * Fraction(magnitude, 2 ** 149)


def random_fp32(generator):
    exponent = generator.choice([0, 1, 2, 126, 127, 128, 253, 254, generator.randrange(255)])
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def test_addition_against_binary64():
    # The binary64 sum of two binary32 numbers, rounded once more, is the
    # correctly rounded binary32 sum because 53 >= 2 * 24 + 2.
    generator = random.Random(754)
    for _ in range(20000):
        a = random_fp32(generator)
        b = random_fp32(generator)
        if generator.random() < 0.3:
            b = (b & 0x807F_FFFF) | (a & 0x7F80_0000)
        if generator.random() < 0.1:
            b ^= 0x8000_0000
        expected = fp32_bits(fp32_value(a) + fp32_value(b))
        if (expected & 0x7F80_0000) == 0x7F80_0000 and expected & 0x7F_FFFF:
            expected = 0x7FC0_0000
        assert model.fp32_add(a, b) == expected, "%08x + %08x" % (a, b)


def test_upcast_exhaustive():
    for code in range(256):
        sign = -1 if code & 0x80 else 1
        exponent = (code >> 3) & 0xF
        mantissa = code & 0x7
        if exponent == 0xF and mantissa == 0x7:
            assert model.upcast(code, FORMAT_E4M3) == 0x7FC0_0000
        else:
            if exponent:
                value = sign * Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)
            else:
                value = sign * Fraction(mantissa, 8) * Fraction(2) ** -6
            bits = model.upcast(code, FORMAT_E4M3)
            assert fp32_fraction(bits) == value and bits >> 31 == code >> 7, hex(code)

        exponent = (code >> 2) & 0x1F
        mantissa = code & 0x3
        bits = model.upcast(code, FORMAT_E5M2)
        if exponent == 0x1F:
            assert bits == ((0xFF80_0000 if sign < 0 else 0x7F80_0000) if mantissa == 0 else 0x7FC0_0000)
        else:
            if exponent:
                value = sign * Fraction(4 + mantissa, 4) * Fraction(2) ** (exponent - 15)
            else:
                value = sign * Fraction(mantissa, 4) * Fraction(2) ** -14
            assert fp32_fraction(bits) == value and bits >> 31 == code >> 7, hex(code)


def nearest_table(data_format):
    """Positive finite codes and their values, with infinity as the next step."""
    width = 16 if data_format == FORMAT_BF16 else 8
    table = []
    for code in range(1 << (width - 1)):
        bits = model.upcast(code, data_format)
        if (bits & 0x7F80_0000) == 0x7F80_0000:
            continue
        table.append((fp32_fraction(bits), code))
    if data_format == FORMAT_BF16:
        table.append((Fraction(2) ** 128, 0x7F80))
    elif data_format == FORMAT_E5M2:
        table.append((Fraction(2) ** 16, 0x7C))
    table.sort()
    return table


def nearest_code(table, values, magnitude):
    index = bisect.bisect_left(values, magnitude)
    if index == len(values):
        return table[-1][1]
    if values[index] == magnitude or index == 0:
        return table[index][1]
    below = magnitude - values[index - 1]
    above = values[index] - magnitude
    if below < above or (below == above and table[index - 1][1] % 2 == 0):
        return table[index - 1][1]
    return table[index][1]


def test_rounding_against_nearest_search():
    generator = random.Random(8)
    for data_format, sign_bit in ((FORMAT_BF16, 15), (FORMAT_E4M3, 7), (FORMAT_E5M2, 7)):
        table = nearest_table(data_format)
        values = [value for value, _ in table]
        low, high = (0, 255) if data_format == FORMAT_BF16 else (90, 150)
        for _ in range(3000):
            exponent = generator.randint(low, high)
            fraction = generator.getrandbits(23)
            if generator.random() < 0.3:
                fraction &= ~0x3FFF if data_format == FORMAT_BF16 else ~0x7_FFFF
            bits = (generator.getrandbits(1) << 31) | (exponent << 23) | fraction
            if exponent == 0xFF:
                continue
            code = nearest_code(table, values, abs(fp32_fraction(bits)))
            if data_format == FORMAT_E4M3 and code == 0x7F:
                code = 0x7E
            expected = code | ((bits >> 31) << sign_bit)
            assert model.round_result(bits, data_format) == expected, "%08x %d" % (bits, data_format)


# =============================================================================
# Chunk level
# =============================================================================

def test_slice_sum_and_packing():
    counts = [0] * 16
    counts[1] = 2
    counts[0] = 1
    chunks = model.Slice(counts)
    elements = [0x38] * 32
    for beat in model.chunk_beats(FORMAT_E4M3, 0x1234, 1, elements):
        chunks.accept(beat)
    assert chunks.output == []
    for beat in model.chunk_beats(FORMAT_E4M3, 0x1234, 1, [0x40] * 32):
        chunks.accept(beat)
    assert len(chunks.output) == 1
    beat = chunks.output[0]
    assert beat.tuser == (1 << 20) | (0x1234 << 4) | 1 and beat.tlast == 1
    assert beat.tdata == int("44" * 32, 16)                       # 1 + 2 = 3

    for beat in model.chunk_beats(FORMAT_BF16, 7, 0, [0x8000] * 16 + [0x0001] * 16):
        chunks.accept(beat)
    first, second = chunks.output[1:]
    assert (first.tlast, second.tlast) == (0, 1)
    assert first.tdata == int("8000" * 16, 16) and second.tdata == int("0001" * 16, 16)
    assert chunks.counts_line() == "0003000200000000"


def test_slice_count_captured_at_allocation():
    counts = [0] * 16
    counts[3] = 2
    chunks = model.Slice(counts)
    chunks.accept(model.chunk_beats(FORMAT_E5M2, 9, 3, [0x3C] * 32)[0])
    chunks.expected_counts[3] = 3
    chunks.accept(model.chunk_beats(FORMAT_E5M2, 9, 3, [0x3C] * 32)[0])
    assert len(chunks.output) == 1 and chunks.output[0].tdata == int("40" * 32, 16)
    for _ in range(3):
        chunks.accept(model.chunk_beats(FORMAT_E5M2, 9, 3, [0xBC] * 32)[0])
    assert len(chunks.output) == 2 and chunks.output[1].tdata == int("c2" * 32, 16)


def test_slice_framing_and_drops():
    counts = [0] * 16
    counts[0] = 1
    chunks = model.Slice(counts)
    tuser_bf16 = model.pack_tuser(FORMAT_BF16, 5, 0)
    tuser_e4m3 = model.pack_tuser(FORMAT_E4M3, 5, 0)
    sequence = [
        model.Beat(model.pack_tuser(3, 5, 0), 0, 1),                 # reserved
        model.Beat(model.pack_tuser(FORMAT_E4M3, 5, 2), 0, 1),       # count 0
        model.Beat(tuser_e4m3, 0, 0),                                # FP8 without tlast
        model.Beat(tuser_e4m3, 0, 1),                                #   discarded
        model.Beat(tuser_bf16, 0, 1),                                # BF16 first with tlast
        model.Beat(tuser_bf16, 0x3F80, 0),
        model.Beat(tuser_bf16, 0x3F80, 0),                           # second without tlast
        model.Beat(tuser_e4m3, 0, 1),                                #   discarded
    ]
    for beat in sequence:
        chunks.accept(beat)
    assert chunks.counts_line() == "0001000100020003"
    assert [beat.tdata for beat in chunks.output] == [0x3F80, 0x3F80]


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
