"""Constant tables of the MER datapath"""

import math
from fractions import Fraction


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


# reciprocal seed, indexed by the 8 bits below the leading one of P
RECIP = [round_half_up(Fraction(2 ** 24) / (256 + i + Fraction(1, 2))) for i in range(256)]

# mantissa part of 2560*log10, indexed by 6 bits below the leading one
T = [round(2560 * math.log10(1 + (j + 0.5) / 64)) for j in range(64)]

# CORDIC step angles, 65536 = one turn
A = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]

# one step of a doubling in the log scale
LOG2_STEP = 771


def axis_energy(bits):
    if bits == 0:
        return 0
    return (4 ** bits - 1) // 3 * 4 ** (11 - bits)


def axis_bits(loading):
    return (loading + 1) >> 1, loading >> 1


def symbol_energy(class_index):
    if class_index == 0:
        return 1024 ** 2
    bits_i, bits_q = axis_bits(class_index)
    return axis_energy(bits_i) + axis_energy(bits_q)


# 2560*log10(16*Es) per class: 0 = pilot or probe, 1..12 = loading
KB = [round(2560 * math.log10(16 * symbol_energy(c))) for c in range(13)]
