"""Cross-check of fp32.fma against a rounding by nearest-neighbour search on fractions."""

import random
import struct
import sys
from fractions import Fraction

import fp32

MAX_FINITE = 0x7F7FFFFF


def value(bits):
    sign, exponent, fraction = fp32.fields(bits)
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def neighbours(bits):
    for step in range(-2, 3):
        candidate = (bits & 0x7FFFFFFF) + step
        if 0 <= candidate <= MAX_FINITE:
            yield candidate


def reference_round(exact):
    """Nearest binary32 (ties to even) by searching around the double's image."""
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    limit = value(MAX_FINITE) + Fraction(2) ** (127 - 24)
    if magnitude >= limit:
        return (sign << 31) | 0x7F800000
    approx = float(magnitude)
    try:
        start = struct.unpack("<I", struct.pack("<f", approx))[0]
    except OverflowError:
        start = MAX_FINITE
    start = min(start, MAX_FINITE)
    best = None
    for candidate in neighbours(start):
        distance = abs(value(candidate) - magnitude)
        key = (distance, candidate & 1)
        if best is None or key < best[0]:
            best = (key, candidate)
    return (sign << 31) | best[1]


def reference_flags(exact, bits):
    flags = 0
    if fp32.is_inf(bits) or value(bits & 0x7FFFFFFF) != abs(exact):
        flags |= fp32.NX
    if fp32.is_inf(bits):
        flags |= fp32.OF
    # tininess after rounding to 24 bits with unbounded exponent
    magnitude = abs(exact)
    if magnitude != 0 and flags & fp32.NX:
        top = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
        while Fraction(2) ** top > magnitude:
            top -= 1
        while Fraction(2) ** (top + 1) <= magnitude:
            top += 1
        unit = Fraction(2) ** (top - 23)
        scaled = magnitude / unit
        floor = scaled.numerator // scaled.denominator
        rest = scaled - floor
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor & 1):
            floor += 1
        if floor * unit < Fraction(2) ** -126:
            flags |= fp32.UF
    return flags


def random_operand(generator):
    kind = generator.randrange(8)
    sign = generator.randrange(2) << 31
    if kind == 0:
        return sign | generator.randrange(1, 1 << 23)
    if kind == 1:
        return sign | (generator.choice([1, 2, 3, 250, 251, 252, 253, 254]) << 23) | generator.randrange(1 << 23)
    if kind == 2:
        return sign
    return sign | (generator.randrange(100, 154) << 23) | generator.randrange(1 << 23)


def main():
    generator = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    failures = 0
    count = 20000
    for _ in range(count):
        a = random_operand(generator)
        b = random_operand(generator)
        c = random_operand(generator)
        if generator.randrange(4) == 0:
            c = (a ^ 0x80000000) if generator.randrange(2) else c
        exact = value(a) * value(b) + value(c)
        bits, flags = fp32.fma(a, b, c)
        if exact == 0:
            continue
        expected = reference_round(exact)
        expected_flags = reference_flags(exact, expected)
        if bits != expected or flags != expected_flags:
            failures += 1
            if failures < 10:
                print(f"fma {a:08x} {b:08x} {c:08x}: got {bits:08x}/{flags:x} expected {expected:08x}/{expected_flags:x}")
    print(f"{count} cases, {failures} mismatches")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
