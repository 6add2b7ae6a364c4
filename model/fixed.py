# Fixed-point helpers

import math


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def clamp0(value):
    return max(value, 0)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def round_half_up(value):
    return math.floor(value + 0.5)


# Twiddle ROM, 12-bit signed
COS_ROM = tuple(round_half_up(1024 * math.cos(2 * math.pi * k / 32)) for k in range(32))
SIN_ROM = tuple(round_half_up(1024 * math.sin(2 * math.pi * k / 32)) for k in range(32))


def cmul(a, k):
    real, imag = a
    c = COS_ROM[k]
    s = SIN_ROM[k]
    return ((real * c - imag * s) >> 10, (real * s + imag * c) >> 10)


# Logarithm mantissa table
LOG2_TABLE = tuple(round_half_up(256 * math.log2(1 + f / 64)) for f in range(64))


def log2q(x):
    if x < 1:
        raise ValueError("log2q needs x >= 1")
    lead = x.bit_length() - 1
    if lead >= 6:
        frac = (x >> (lead - 6)) & 63
    else:
        frac = (x << (6 - lead)) & 63
    return 256 * lead + LOG2_TABLE[frac]
