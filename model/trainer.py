#!/usr/bin/env python3
"""Bit-exact model of the trainer"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from basis import basis_terms  # noqa: E402

TONES = 4
TONE_COLUMNS = 2 * TONES
COEF_W = 10
COEF_MIN = -(1 << (COEF_W - 1))
COEF_MAX = (1 << (COEF_W - 1)) - 1

ELEMENT_W = 32
ELEMENT_FRACTION = 28
ELEMENT_MIN = -(1 << (ELEMENT_W - 1))
ELEMENT_MAX = (1 << (ELEMENT_W - 1)) - 1
INPUT_SHIFT = ELEMENT_FRACTION - 15

MANTISSA_W = 16
DIAGONAL_W = 28
QUOTIENT_BITS = 15
WEIGHT_FLUSH = -62

LAMBDA_FRACTION = 10
LAMBDA_FLOOR = 1
RELEASE_VALUE = 1 << 14
RELEASE_SHIFT = LAMBDA_FRACTION - 2
FLOOR_EXPONENT = -(LAMBDA_FRACTION + DIAGONAL_W - 1)
LENGTH_MIN = 16
LENGTH_MAX = 2048
COEF_SHIFT = ELEMENT_FRACTION - 14

SINE_ENTRIES = 256
SINE_PEAK = 32767
PHASE_MASK = (1 << 32) - 1


def sine_table():
    """Quarter wave at half-step offsets, so mirrored lookups need no rounding"""
    return [round(SINE_PEAK * math.sin(2 * math.pi * (k + 0.5) / (4 * SINE_ENTRIES)))
            for k in range(SINE_ENTRIES)]


SINE = sine_table()


def tone(phase):
    """Cosine and sine of a 32-bit phase: table point plus a first-order correction"""
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & (SINE_ENTRIES - 1)
    offset = ((phase >> 11) & 0x7FF) - 1024
    if quadrant & 1:
        index = SINE_ENTRIES - 1 - index
    sine_point = SINE[index]
    cosine_point = SINE[SINE_ENTRIES - 1 - index]
    if quadrant & 2:
        sine_point = -sine_point
    if (quadrant ^ (quadrant >> 1)) & 1:
        cosine_point = -cosine_point
    step = 6 * offset + (offset >> 2) + (offset >> 5)
    sine_value = sine_point + shift_round(step * (cosine_point >> 6), 15)
    cosine_value = cosine_point - shift_round(step * (sine_point >> 6), 15)
    return (saturate(cosine_value, -SINE_PEAK, SINE_PEAK), saturate(sine_value, -SINE_PEAK, SINE_PEAK))


def saturate(value, low, high):
    return max(low, min(high, value))


def saturate_element(value):
    return saturate(value, ELEMENT_MIN, ELEMENT_MAX)


def magnitude_bits(value):
    """Bits of a two's complement value below its sign bit that carry information"""
    return value.bit_length() if value >= 0 else (~value).bit_length()


def normalize(value, width=MANTISSA_W):
    """Mantissa m and shift k with value ~ m * 2**k, m a normalized signed width-bit value

    The dropped bits are truncated (floor).  Zero gives m = 0.
    """
    shift = magnitude_bits(value) - (width - 1)
    if shift > 0:
        return value >> shift, shift
    return value << -shift, shift


def shift_round(value, shift):
    """value * 2**-shift, rounded half up"""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


class Flags:
    def __init__(self):
        self.saturated = False

    def element(self, value):
        result = saturate_element(value)
        if result != value:
            self.saturated = True
        return result


def rotate_step(element, pivot_mantissa, pivot_exponent, factor, flags):
    """Internal cell, first half: element - pivot * factor"""
    factor_mantissa, factor_shift = normalize(factor)
    product = pivot_mantissa * factor_mantissa
    return flags.element(element - shift_round(product, -(pivot_exponent + factor_shift)))


def update_step(factor, weight_mantissa, weight_exponent, element, flags):
    """Internal cell, second half: factor + weight * element"""
    element_mantissa, element_shift = normalize(element)
    product = weight_mantissa * element_mantissa
    return flags.element(factor + shift_round(product, -(weight_exponent + element_shift)))


def diagonal_add(diagonal, increment, increment_exponent):
    """Floating sum of the stored diagonal and a signed increment, truncated

    Returns the new diagonal and False when the sum is not positive, in which case the
    diagonal keeps its value.
    """
    mantissa, exponent = diagonal
    if increment == 0:
        return (mantissa, exponent), True
    increment_mantissa, shift = normalize(abs(increment), DIAGONAL_W + 1)
    increment_exponent += shift
    if exponent >= increment_exponent:
        aligned = increment_mantissa >> (exponent - increment_exponent)
        total = mantissa - aligned if increment < 0 else mantissa + aligned
        total_exponent = exponent
    elif increment < 0:
        return (mantissa, exponent), False
    else:
        total = increment_mantissa + (mantissa >> (increment_exponent - exponent))
        total_exponent = increment_exponent
    if total <= 0:
        return (mantissa, exponent), False
    if total >> DIAGONAL_W:
        total >>= 1
        total_exponent += 1
    while not total >> (DIAGONAL_W - 1):
        total <<= 1
        total_exponent -= 1
    return (total, total_exponent), True


def divide(numerator, denominator):
    """Quotient of two positive values normalized near 2**27, as 15 bits and a shift

    numerator / denominator ~ quotient * 2**-(14 + extra)
    """
    if numerator == 0:
        return 0, 0
    extra = 1 if numerator < denominator else 0
    quotient = (numerator << (QUOTIENT_BITS - 1 + extra)) // denominator
    return min(quotient, (1 << QUOTIENT_BITS) - 1), extra


def boundary_step(pivot, diagonal, weight, touched=False):
    """Boundary cell for one row and one incoming row

    pivot: element value (Q3.28).  diagonal: (28-bit mantissa, exponent).
    weight: (mantissa, exponent) of the incoming row weight.  touched: an earlier row of
    this release row had a nonzero increment.
    Returns the pivot and rotation weight as (mantissa, exponent) pairs, the new
    diagonal, the new incoming row weight, the new touched flag and the error flag.
    """
    pivot_mantissa, pivot_shift = normalize(pivot)
    pivot_exponent = pivot_shift - ELEMENT_FRACTION
    weight_mantissa, weight_exponent = weight

    # Weighted pivot t = weight * pivot
    scaled_mantissa, scaled_shift = normalize(weight_mantissa * pivot_mantissa)
    scaled_exponent = scaled_shift + weight_exponent + pivot_exponent

    # New diagonal d' = d + t * pivot
    increment = scaled_mantissa * pivot_mantissa
    new_diagonal, positive = diagonal_add(diagonal, increment, scaled_exponent + pivot_exponent)

    # Stop a release row that would take a diagonal below the floor
    below = increment < 0 and (not positive or new_diagonal[1] < FLOOR_EXPONENT)
    if below:
        new_diagonal = diagonal
    first = increment < 0 and not touched

    # Rotation weights c = d / d' and s = t / d'
    cosine_quotient, cosine_extra = divide(diagonal[0], new_diagonal[0])
    cosine_exponent = diagonal[1] - new_diagonal[1] - (QUOTIENT_BITS - 1) - cosine_extra
    sine_quotient, sine_extra = divide(abs(scaled_mantissa) << (DIAGONAL_W - MANTISSA_W + 1),
                                       new_diagonal[0])
    sine_mantissa = -sine_quotient if scaled_mantissa < 0 else sine_quotient
    sine_exponent = (scaled_exponent - (DIAGONAL_W - MANTISSA_W + 1) - new_diagonal[1]
                     - (QUOTIENT_BITS - 1) - sine_extra)

    # New row weight w' = w * c, flushed to zero below 2**-48
    new_weight_mantissa, new_weight_shift = normalize(weight_mantissa * cosine_quotient)
    new_weight_exponent = new_weight_shift + weight_exponent + cosine_exponent
    if below or new_weight_mantissa == 0 or new_weight_exponent < WEIGHT_FLUSH:
        new_weight = (0, 0)
    else:
        new_weight = (new_weight_mantissa, new_weight_exponent)

    # Leave the released row's own elements, which nothing reads again
    if below or first:
        sine_mantissa = 0

    return ((pivot_mantissa, pivot_exponent), (sine_mantissa, sine_exponent),
            new_diagonal, new_weight, touched or increment < 0, below and touched)


def initial_diagonal(lam):
    lam = max(lam, LAMBDA_FLOOR)
    mantissa, shift = normalize(lam, DIAGONAL_W + 1)
    return mantissa, shift - LAMBDA_FRACTION


def column_count(taps):
    return TONE_COLUMNS + 3 * taps + 1


class Factor:
    """Unit-diagonal factor: diagonal weights d[i] and elements r[i][j], j > i"""

    def __init__(self, taps, lam):
        self.taps = taps
        self.rows = TONE_COLUMNS + 3 * taps
        self.diagonal = [initial_diagonal(lam) for _ in range(self.rows)]
        self.elements = [[0] * (self.rows + 1) for _ in range(self.rows)]
        self.flags = Flags()

    def rotate(self, row, weight=(1 << (MANTISSA_W - 2), -(MANTISSA_W - 2))):
        """Rotate one incoming row (rows + 1 values in Q3.28) of the given weight into the factor"""
        x = list(row)
        touched = False
        for i in range(self.rows):
            pivot, rotation, self.diagonal[i], weight, touched, error = boundary_step(
                x[i], self.diagonal[i], weight, touched)
            if error:
                self.flags.saturated = True
            for j in range(i + 1, self.rows + 1):
                x[j] = rotate_step(x[j], pivot[0], pivot[1], self.elements[i][j], self.flags)
                self.elements[i][j] = update_step(self.elements[i][j], rotation[0], rotation[1],
                                                  x[j], self.flags)

    def solve(self):
        """Back-substitution for the basis rows, last row first"""
        first = TONE_COLUMNS
        solution = {}
        for i in range(self.rows - 1, first - 1, -1):
            accumulator = self.elements[i][self.rows]
            for j in range(i + 1, self.rows):
                mantissa, shift = normalize(solution[j])
                accumulator = rotate_step(accumulator, mantissa, shift - ELEMENT_FRACTION,
                                          self.elements[i][j], self.flags)
            solution[i] = accumulator
        return [solution[i] for i in range(first, self.rows)]


def quantize(solution, flags):
    coefficients = []
    for value in solution:
        rounded = shift_round(value, COEF_SHIFT)
        coefficient = saturate(rounded, COEF_MIN, COEF_MAX)
        if coefficient != rounded:
            flags.saturated = True
        coefficients.append(coefficient)
    return coefficients


def kernel_word(coefficients):
    word = 0
    for index, coefficient in enumerate(coefficients):
        word |= (coefficient & ((1 << COEF_W) - 1)) << (COEF_W * index)
    return word


def regressor_row(phases, tone_enable, history, own, taps):
    """Incoming row in Q3.28: tones, basis terms by term then tap, target"""
    values = []
    for index in range(TONES):
        enabled = (tone_enable >> index) & 1
        cosine_value, sine_value = tone(phases[index]) if enabled else (0, 0)
        values.append(cosine_value)
        values.append(sine_value)
    for term in range(3):
        for tap in range(taps):
            values.append(history[tap][term] << 8)
    values.append(own)
    return [value << INPUT_SHIFT for value in values]


def release_weight(lam):
    """Negative weight that takes lambda down to the floor on a release row of 0.5

    The amount lambda - 1 keeps 15 bits, so the floor itself releases nothing.
    """
    amount = max(lam, LAMBDA_FLOOR) - LAMBDA_FLOOR
    if amount >> (MANTISSA_W - 1):
        return -(amount >> 1), 1 - RELEASE_SHIFT
    return -amount, -RELEASE_SHIFT


def release_row(column, tone_enable, taps):
    """Row of 0.5 in one enabled tone column"""
    values = [0] * column_count(taps)
    if (tone_enable >> (column // 2)) & 1:
        values[column] = RELEASE_VALUE
    return [value << INPUT_SHIFT for value in values]


def penalties(lam, tone_enable, taps):
    """Weight on each squared solution value: the floor on enabled tones, lambda elsewhere"""
    basis = max(lam, LAMBDA_FLOOR) / (1 << LAMBDA_FRACTION)
    release = -release_weight(lam)[0] * 2.0 ** release_weight(lam)[1] * 0.25
    tones = [basis - release if (tone_enable >> (column // 2)) & 1 else basis for column in range(TONE_COLUMNS)]
    return tones + [basis] * (3 * taps)


def fit(own, neighbor, length, lam, tone_enable, tone_increments, taps):
    """Fit one band.  Returns (coefficients, kernel word, error flag)."""
    length = saturate(length, LENGTH_MIN, LENGTH_MAX)
    factor = Factor(taps, lam)
    phases = [0] * TONES
    history = [(0, 0, 0)] * taps
    for n in range(length):
        history = [basis_terms(own[n], neighbor[n])] + history[:-1]
        if n >= taps - 1:
            factor.rotate(regressor_row(phases, tone_enable, history, own[n], taps))
        phases = [(phase + increment) & PHASE_MASK
                  for phase, increment in zip(phases, tone_increments)]
    weight = release_weight(lam)
    for column in range(TONE_COLUMNS):
        factor.rotate(release_row(column, tone_enable, taps), weight)
    coefficients = quantize(factor.solve(), factor.flags)
    return coefficients, kernel_word(coefficients), factor.flags.saturated


def package_taps():
    """TAPS as the RTL package sets it"""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "ndc_pkg.sv")
    with open(path) as handle:
        for line in handle:
            if "localparam int TAPS" in line:
                return int(line.split("=")[1].strip(" ;\n"))
    raise ValueError("no TAPS in " + path)


def read_samples(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                value = int(text, 16) & 0xFFFF
                samples.append(value - 0x10000 if value & 0x8000 else value)
    return samples


def main():
    parser = argparse.ArgumentParser(description="Trainer fit, bit exact")
    parser.add_argument("--own", required=True, help="own samples, one 16-bit hex value a line")
    parser.add_argument("--neighbor", help="neighbor samples (zero when left out)")
    parser.add_argument("--length", type=int, default=LENGTH_MAX)
    parser.add_argument("--lambda", dest="lam", type=lambda text: int(text, 0), default=1 << LAMBDA_FRACTION)
    parser.add_argument("--tone-enable", type=lambda text: int(text, 0), default=0xF)
    parser.add_argument("--tone-increments", default="0,0,0,0",
                        help="four phase increments, comma separated")
    parser.add_argument("--taps", type=int, default=package_taps())
    args = parser.parse_args()

    own = read_samples(args.own)
    neighbor = read_samples(args.neighbor) if args.neighbor else [0] * len(own)
    increments = [int(text, 0) & PHASE_MASK for text in args.tone_increments.split(",")]
    if len(increments) != TONES:
        parser.error("four tone increments are needed")
    length = saturate(args.length, LENGTH_MIN, LENGTH_MAX)
    if len(own) < length or len(neighbor) < length:
        parser.error("fewer samples than the fit length")

    coefficients, word, error = fit(own, neighbor, length, args.lam, args.tone_enable, increments,
                                    args.taps)
    for index, coefficient in enumerate(coefficients):
        print(f"COEF {index} {coefficient}")
    print(f"ERROR {int(error)}")
    print(f"KERNEL {word:0{(30 * args.taps + 3) // 4}x}")


if __name__ == "__main__":
    main()
