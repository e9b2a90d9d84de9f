#!/usr/bin/env python3
"""Print the fine delay coefficient table as a SystemVerilog case statement."""

from fractions import Fraction
import math

SCALE = 16384
STEPS = 16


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


def literal(value):
    if not -(1 << 15) <= value < (1 << 15):
        raise ValueError(f"coefficient {value} does not fit 16 bits")
    return f"16'h{value & 0xFFFF:04x}"


def main():
    print("      // tap order {c3, c2, c1, c0}")
    print("      case (frac)")
    for frac in range(STEPS):
        taps = coefficients(frac)
        words = ", ".join(literal(c) for c in reversed(taps))
        print(f"        4'd{frac}: lagrange = {{{words}}};")
    print("      endcase")


if __name__ == "__main__":
    main()
