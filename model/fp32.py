"""IEEE 754 binary32 fused multiply-add, computed exactly with integers."""

CANONICAL_NAN = 0x7FC00000

NV = 8
OF = 4
UF = 2
NX = 1

MIN_EXP = -126
PRECISION = 24


def fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0xFF and fraction != 0


def is_snan(bits):
    return is_nan(bits) and not (bits >> 22) & 1


def is_inf(bits):
    _, exponent, fraction = fields(bits)
    return exponent == 0xFF and fraction == 0


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def decode(bits):
    """Finite value as (sign, integer significand, exponent of its unit bit)."""
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        return sign, fraction, MIN_EXP - 23
    return sign, fraction | 0x800000, exponent - 127 - 23


def round_nearest_even(magnitude, shift):
    """magnitude >> shift with ties to even, and whether bits were lost."""
    if shift <= 0:
        return magnitude << -shift, False
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    return kept, rest != 0


def round_to_binary32(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to binary32 bits and flags."""
    top = exponent + magnitude.bit_length() - 1

    # tininess after rounding, with the exponent range unbounded
    wide, _ = round_nearest_even(magnitude, top - (PRECISION - 1) - exponent)
    wide_top = top + (1 if wide >> PRECISION else 0)
    tiny = wide_top < MIN_EXP

    quantum = max(top, MIN_EXP) - (PRECISION - 1)
    kept, inexact = round_nearest_even(magnitude, quantum - exponent)
    flags = NX if inexact else 0
    if tiny and inexact:
        flags |= UF

    if kept >> PRECISION:
        kept >>= 1
        quantum += 1
    if kept == 0:
        return sign << 31, flags
    if kept < (1 << (PRECISION - 1)):
        return (sign << 31) | kept, flags

    biased = quantum + (PRECISION - 1) + 127
    if biased >= 0xFF:
        return (sign << 31) | 0x7F800000, flags | OF | NX
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF), flags


def fma(a, b, c, negate_product=False, negate_addend=False):
    """(-1)^np * a * b + (-1)^na * c, rounded once; returns (bits, flags)."""
    if negate_product:
        a ^= 0x80000000
    if negate_addend:
        c ^= 0x80000000

    # invalid and NaN cases
    invalid = is_snan(a) or is_snan(b) or is_snan(c)
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        invalid = True
    if is_nan(a) or is_nan(b) or is_nan(c) or invalid:
        return CANONICAL_NAN, NV if invalid else 0

    product_sign = (a >> 31) ^ (b >> 31)
    addend_sign = c >> 31
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and is_inf(c) and product_sign != addend_sign:
        return CANONICAL_NAN, NV
    if product_inf:
        return (product_sign << 31) | 0x7F800000, 0
    if is_inf(c):
        return c, 0

    # exact sum of finite operands
    _, a_mag, a_exp = decode(a)
    _, b_mag, b_exp = decode(b)
    _, c_mag, c_exp = decode(c)
    product = a_mag * b_mag
    product_exp = a_exp + b_exp
    low = min(product_exp, c_exp)
    total = (-product if product_sign else product) << (product_exp - low)
    total += (-c_mag if addend_sign else c_mag) << (c_exp - low)

    if total == 0:
        if product == 0 and c_mag == 0 and product_sign == addend_sign:
            return product_sign << 31, 0
        return 0, 0
    if total < 0:
        return round_to_binary32(1, -total, low)
    return round_to_binary32(0, total, low)
