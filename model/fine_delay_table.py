#!/usr/bin/env python3
"""Print the fine delay coefficient table as a SystemVerilog case statement."""

from fractions import Fraction
import math

SCALE = 16384
STEPS = 16
DIGITS = 8

# the RTL registers digits 0 to 5 of c0 and c3, and digits 0 to 6 and a once bit for digit 7
# of c1 and c2, and sizes the products for these ranges (27 and 30 bits)
RANGES = ((-2047, 2047), (0, 16384), (0, 16384), (-2047, 2047))


# exact rationals, halves rounded up
def coefficients(frac):
    d = 1 + Fraction(frac, STEPS)
    exact = (
        -(d - 1) * (d - 2) * (d - 3) / 6,
        d * (d - 2) * (d - 3) / 2,
        -d * (d - 1) * (d - 3) / 2,
        d * (d - 1) * (d - 2) / 6,
    )
    return [math.floor(c * SCALE + Fraction(1, 2)) for c in exact]


# radix-4 (Booth) digits of a 16-bit signed value, lowest first
def digits(value):
    if not -(1 << 15) <= value < (1 << 15):
        raise ValueError(f"coefficient {value} does not fit 16 bits")
    word = (value & 0xFFFF) << 1
    result = []
    for i in range(DIGITS):
        window = (word >> (2 * i)) & 7
        result.append((window & 1) + ((window >> 1) & 1) - 2 * (window >> 2))
    assert sum(d << (2 * i) for i, d in enumerate(result)) == value
    return result


# masks {negate, twice, once}, one bit a digit
def literal(value):
    negate = twice = once = 0
    for i, d in enumerate(digits(value)):
        negate |= (d < 0) << i
        twice |= (abs(d) == 2) << i
        once |= (abs(d) == 1) << i
    return f"24'h{negate:02x}{twice:02x}{once:02x}"


def main():
    for frac in range(STEPS):
        for tap, (value, (low, high)) in enumerate(zip(coefficients(frac), RANGES)):
            if not low <= value <= high:
                raise ValueError(f"c{tap} = {value} at frac {frac} is outside [{low}, {high}]")
    print("      // tap order {c3, c2, c1, c0}, each as digit masks {negate, twice, once}")
    print("      case (frac)")
    for frac in range(STEPS):
        taps = coefficients(frac)
        words = ", ".join(literal(c) for c in reversed(taps))
        print(f"        4'd{frac}: lagrange = {{{words}}};")
    print("      endcase")


if __name__ == "__main__":
    main()
