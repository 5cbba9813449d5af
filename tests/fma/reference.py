#!/usr/bin/env python3
"""Exact FP32 fused multiply-add reference and test vector writer for the FMA pipe."""

import argparse
import random

CANONICAL_NAN = 0x7FC00000
NV = 8
OF = 4
UF = 2
NX = 1

# every finite operand and result is a whole number of 2**-SCALE
SCALE = 300


def fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    _, e, f = fields(x)
    return e == 0xFF and f != 0


def is_snan(x):
    return is_nan(x) and not (x >> 22) & 1


def is_inf(x):
    _, e, f = fields(x)
    return e == 0xFF and f == 0


def is_zero(x):
    return x & 0x7FFFFFFF == 0


def scaled(x):
    """Magnitude of a finite value in units of 2**-SCALE."""
    _, e, f = fields(x)
    if e == 0:
        return f << (SCALE - 149)
    return (f | 1 << 23) << (e - 150 + SCALE)


def round_magnitude(mag, ulp_exp):
    """Round mag (units of 2**-SCALE) to a multiple of 2**ulp_exp, ties to even."""
    shift = ulp_exp + SCALE
    if shift <= 0:
        return mag << -shift, False
    q, r = divmod(mag, 1 << shift)
    half = 1 << (shift - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q, r != 0


def encode(sign, mag):
    """Round a nonzero exact magnitude to binary32; returns (bits, flags)."""
    top = mag.bit_length() - 1 - SCALE
    ulp_exp = max(top - 23, -149)
    q, inexact = round_magnitude(mag, ulp_exp)

    # tininess after rounding, with the exponent range unbounded
    q_wide, _ = round_magnitude(mag, top - 23)
    tiny = top < -126 and q_wide < (1 << (-126 - (top - 23)))

    flags = 0
    if inexact:
        flags |= NX
    if tiny and inexact:
        flags |= UF

    while q >= 1 << 24:
        q >>= 1
        ulp_exp += 1
    if q < 1 << 23:
        bits = q
    else:
        exp_field = ulp_exp + 150
        if exp_field >= 255:
            return sign << 31 | 0x7F800000, OF | NX
        bits = exp_field << 23 | (q - (1 << 23))
    return sign << 31 | bits, flags


def fma(a, b, c, neg_product, neg_addend):
    sign_product = (a >> 31) ^ (b >> 31) ^ neg_product
    sign_addend = (c >> 31) ^ neg_addend
    inf_times_zero = (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b))

    if is_nan(a) or is_nan(b) or is_nan(c):
        invalid = is_snan(a) or is_snan(b) or is_snan(c) or inf_times_zero
        return CANONICAL_NAN, NV if invalid else 0
    if inf_times_zero:
        return CANONICAL_NAN, NV

    product_inf = is_inf(a) or is_inf(b)
    if product_inf and is_inf(c) and sign_product != sign_addend:
        return CANONICAL_NAN, NV
    if product_inf:
        return sign_product << 31 | 0x7F800000, 0
    if is_inf(c):
        return sign_addend << 31 | 0x7F800000, 0

    product = scaled(a) * scaled(b) >> SCALE
    assert product * (1 << SCALE) == scaled(a) * scaled(b)
    total = (-product if sign_product else product) + (-scaled(c) if sign_addend else scaled(c))
    if total == 0:
        return (sign_product & sign_addend) << 31, 0
    return encode(int(total < 0), abs(total))


def pack(sign, exp_field, frac):
    return (sign & 1) << 31 | (exp_field & 0xFF) << 23 | (frac & 0x7FFFFF)


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.vectors = []

    def frac(self):
        r = self.rng
        kind = r.randrange(6)
        if kind == 0:
            return 0
        if kind == 1:
            return 0x7FFFFF
        if kind == 2:
            # a short significand, so products are often exact
            return r.getrandbits(r.randrange(1, 8)) << r.randrange(16, 23) & 0x7FFFFF
        if kind == 3:
            return 0x7FFFFF ^ (1 << r.randrange(23))
        return r.getrandbits(23)

    def normal(self, lo=1, hi=254):
        r = self.rng
        return pack(r.getrandbits(1), r.randint(lo, hi), self.frac())

    def subnormal(self):
        r = self.rng
        return pack(r.getrandbits(1), 0, r.getrandbits(r.randint(1, 23)) or 1)

    def special(self):
        r = self.rng
        sign = r.getrandbits(1)
        choice = r.randrange(6)
        if choice == 0:
            return pack(sign, 0, 0)
        if choice == 1:
            return pack(sign, 0xFF, 0)
        if choice == 2:
            return pack(sign, 0xFF, 1 << 22 | r.getrandbits(22))
        if choice == 3:
            return pack(sign, 0xFF, r.getrandbits(22) or 1)
        if choice == 4:
            return self.subnormal()
        return self.normal()

    def add(self, a, b, c, neg_product=None, neg_addend=None, active=None):
        r = self.rng
        if neg_product is None:
            neg_product = r.getrandbits(1)
        if neg_addend is None:
            neg_addend = r.getrandbits(1)
        if active is None:
            active = int(r.random() > 0.1)
        self.vectors.append((a, b, c, neg_product, neg_addend, active))

    def addend_near(self, a, b, offset):
        """An addend whose exponent is offset from the exact product's."""
        _, ea, _ = fields(a)
        _, eb, _ = fields(b)
        exp_field = max(ea, 1) + max(eb, 1) - 127 + offset
        if exp_field < 0:
            exp_field = 0
        if exp_field > 254:
            exp_field = 254
        return pack(self.rng.getrandbits(1), exp_field, self.frac())

    def directed(self):
        values = [
            0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
            0x7FC00000, 0xFFC00001, 0x7F800001, 0xFFA00000, 0x00000001, 0x80000001,
            0x007FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x40000000, 0x3F000000,
        ]
        for a in values:
            for b in values:
                for c in values:
                    for neg_product in (0, 1):
                        for neg_addend in (0, 1):
                            self.add(a, b, c, neg_product, neg_addend, 1)

    def random_cases(self, count):
        r = self.rng
        for _ in range(count):
            kind = r.randrange(12)
            if kind == 0:
                a, b, c = r.getrandbits(32), r.getrandbits(32), r.getrandbits(32)
            elif kind == 1:
                a, b, c = self.normal(), self.normal(), self.normal()
            elif kind == 2:
                # product and addend close together, for cancellation
                a, b = self.normal(64, 190), self.normal(64, 190)
                c = self.addend_near(a, b, r.randint(-3, 3))
            elif kind == 3:
                # near overflow
                a = self.normal(180, 254)
                b = pack(r.getrandbits(1), 254 + 127 - (a >> 23 & 0xFF) + r.randint(-2, 2), self.frac())
                c = self.addend_near(a, b, r.randint(-30, 2))
            elif kind == 4:
                # near underflow, subnormal results
                a = self.normal(1, 126)
                b = pack(r.getrandbits(1), max(1, 127 - (a >> 23 & 0xFF) + r.randint(-26, 2)), self.frac())
                c = r.choice([self.subnormal(), self.addend_near(a, b, r.randint(-3, 3)), pack(r.getrandbits(1), 0, 0)])
            elif kind == 5:
                # subnormal inputs
                a = self.subnormal()
                b = r.choice([self.normal(), self.normal(200, 254), self.subnormal()])
                c = r.choice([self.subnormal(), self.addend_near(a, b, r.randint(-30, 30)), self.normal()])
            elif kind == 6:
                # exact cancellation of a short product
                a = pack(r.getrandbits(1), r.randint(20, 230), r.getrandbits(11) << 12)
                b = pack(r.getrandbits(1), r.randint(20, 230), r.getrandbits(11) << 12)
                product, _ = fma(a, b, 0, 0, 0)
                c = product ^ (r.getrandbits(1) << 31)
            elif kind == 7:
                # halfway cases: an exact short product plus half of its ulp
                a = pack(r.getrandbits(1), r.randint(60, 190), r.getrandbits(11) << 12)
                b = pack(r.getrandbits(1), r.randint(60, 190), r.getrandbits(11) << 12)
                product, _ = fma(a, b, 0, 0, 0)
                exp_field = (product >> 23 & 0xFF) - 24 + r.randint(-1, 0)
                c = pack(r.getrandbits(1), max(exp_field, 1), r.choice([0, 0, 1, 0x7FFFFF]))
            elif kind == 8:
                # addend far above or far below the product
                a, b = self.normal(40, 200), self.normal(40, 200)
                c = self.addend_near(a, b, r.choice([-1, 1]) * r.randint(20, 80))
            elif kind == 9:
                a, b, c = self.special(), self.special(), self.special()
            elif kind == 10:
                # halfway on subnormal results
                a = pack(r.getrandbits(1), r.randint(100, 126), r.getrandbits(11) << 12)
                b = pack(r.getrandbits(1), r.randint(1, 30), r.getrandbits(11) << 12)
                c = r.choice([self.subnormal(), pack(0, 0, 0), pack(1, 0, 0), pack(r.getrandbits(1), 1, 0)])
            else:
                a, b = self.special(), self.normal()
                c = self.special()
                if r.getrandbits(1):
                    a, b = b, a
            self.add(a, b, c)

    def write(self, path):
        with open(path, "w") as out:
            for a, b, c, neg_product, neg_addend, active in self.vectors:
                result, flags = fma(a, b, c, neg_product, neg_addend)
                if not active:
                    flags = 0
                control = neg_product << 6 | neg_addend << 5 | active << 4 | flags
                out.write(f"{a:08x}{b:08x}{c:08x}{result:08x}{control:08x}\n")


def self_check():
    # a few results known by hand
    cases = [
        ((0x3F800000, 0x3F800000, 0x3F800000, 0, 0), (0x40000000, 0)),
        ((0x3F800000, 0x3F800000, 0x3F800000, 0, 1), (0x00000000, 0)),
        ((0x80000000, 0x3F800000, 0x80000000, 0, 0), (0x80000000, 0)),
        ((0x7F800000, 0x00000000, 0x7FC00000, 0, 0), (CANONICAL_NAN, NV)),
        ((0x7F800000, 0x3F800000, 0x7F800000, 0, 1), (CANONICAL_NAN, NV)),
        ((0x7F7FFFFF, 0x40000000, 0x00000000, 0, 0), (0x7F800000, OF | NX)),
        ((0x00800000, 0x3F000000, 0x80000000, 0, 0), (0x00400000, 0)),
        ((0x00800001, 0x3F000000, 0x00000000, 0, 0), (0x00400000, UF | NX)),
        ((0x3F800001, 0x3F800001, 0x00000000, 0, 0), (0x3F800002, NX)),
        ((0x7FA00000, 0x3F800000, 0x3F800000, 0, 0), (CANONICAL_NAN, NV)),
    ]
    for args, expected in cases:
        got = fma(*args)
        assert got == expected, (args, [hex(v) for v in got], [hex(v) for v in expected])
    # just under 2**-126: rounds up to it at full precision, so not tiny
    assert fma(0x007FFFFF, 0x3F800001, 0x00000000, 0, 0) == (0x00800000, NX)
    # 2**-126 - 7 * 2**-153 rounds up to 2**-126 but is tiny after rounding
    assert fma(0x32E00000, 0x01000000, 0x00800000, 1, 0) == (0x00800000, UF | NX)

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--random", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    self_check()
    generator = Generator(args.seed)
    generator.directed()
    generator.random_cases(args.random)
    for _ in range(args.random):
        r = generator.rng
        generator.add(r.getrandbits(32), r.getrandbits(32), r.getrandbits(32))
    generator.write(args.out)
    print(f"{len(generator.vectors)} vectors")


if __name__ == "__main__":
    main()
