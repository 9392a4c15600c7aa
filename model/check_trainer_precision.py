#!/usr/bin/env python3
"""Trainer precision against double-precision least squares"""

import argparse
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trainer  # noqa: E402
from basis import basis_terms, saturate16  # noqa: E402

LENGTH = 2048
NOISE_DBFS = -60.0
FULL_SCALE = 32768

# Tone increments, amplitudes and the kernel range of the captures
OWN_INCREMENTS = [0x0A3D70A4, 0x1EB851EC, 0x33333333]
NEIGHBOR_INCREMENTS = [0x147AE148, 0x2E147AE1]
AMPLITUDE = (0.15, 0.25)
COEFFICIENT_LIMIT = 60


def multitone(tones, n):
    total = 0.0
    for increment, amplitude, phase in tones:
        total += amplitude * math.cos(2 * math.pi * increment * n / 2 ** 32 + phase)
    return total * FULL_SCALE


def random_tones(rng, increments):
    return [(increment, rng.uniform(*AMPLITUDE), rng.uniform(-math.pi, math.pi)) for increment in increments]


def synthesize(coefficients, taps, rng):
    """Own capture with the kernel's distortion built in, and a neighbor capture"""
    noise_rms = FULL_SCALE * 10 ** (NOISE_DBFS / 20)
    own_tones = random_tones(rng, OWN_INCREMENTS)
    neighbor_tones = random_tones(rng, NEIGHBOR_INCREMENTS)
    clean = [multitone(own_tones, n) + rng.gauss(0.0, noise_rms) for n in range(LENGTH)]
    neighbor = [saturate16(round(multitone(neighbor_tones, n))) for n in range(LENGTH)]

    # Iterate until the distortion of the captured samples reproduces them
    own = [saturate16(round(value)) for value in clean]
    for _ in range(8):
        terms = [basis_terms(own[n], neighbor[n]) for n in range(LENGTH)]
        updated = []
        for n in range(LENGTH):
            distortion = 0.0
            for term in range(3):
                for tap in range(taps):
                    if n - tap >= 0:
                        distortion += coefficients[term * taps + tap] * terms[n - tap][term] / 64
            updated.append(saturate16(round(clean[n] + distortion)))
        if updated == own:
            break
        own = updated
    return own, neighbor


def reference_fit(own, neighbor, lam, tone_enable, increments, taps):
    """Same rows and regularization, solved in double precision"""
    rows = []
    history = [(0, 0, 0)] * taps
    phases = [0] * trainer.TONES
    targets = []
    for n in range(LENGTH):
        history = [basis_terms(own[n], neighbor[n])] + history[:-1]
        if n >= taps - 1:
            row = trainer.regressor_row(phases, tone_enable, history, own[n], taps)
            rows.append([value / 2 ** trainer.ELEMENT_FRACTION for value in row[:-1]])
            targets.append(row[-1] / 2 ** trainer.ELEMENT_FRACTION)
        phases = [(phase + increment) & trainer.PHASE_MASK for phase, increment in zip(phases, increments)]
    matrix = numpy.array(rows)
    target = numpy.array(targets)
    normal = matrix.T @ matrix + numpy.diag(trainer.penalties(lam, tone_enable, taps))
    solution = numpy.linalg.solve(normal, matrix.T @ target)
    return solution[trainer.TONE_COLUMNS:] * 2 ** 14


def main():
    parser = argparse.ArgumentParser(description="Trainer precision check")
    parser.add_argument("--taps", type=int, default=trainer.package_taps())
    parser.add_argument("--lambda", dest="lam", type=lambda text: int(text, 0), default=1 << trainer.LAMBDA_FRACTION)
    parser.add_argument("--captures", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on the fitted coefficients (a bad input for the check)")
    args = parser.parse_args()

    taps = args.taps
    increments = OWN_INCREMENTS + [0]
    tone_enable = 0x7
    rng = random.Random(args.seed)
    worst = 0.0
    for capture in range(args.captures):
        known = [rng.randint(-COEFFICIENT_LIMIT, COEFFICIENT_LIMIT) for _ in range(3 * taps)]
        print(f"precision: capture {capture}, {LENGTH} samples, noise {NOISE_DBFS:.0f} dBFS, TAPS {taps}, "
              f"lambda {args.lam:#x}")
        own, neighbor = synthesize(known, taps, rng)
        coefficients, word, error = trainer.fit(own, neighbor, LENGTH, args.lam, tone_enable, increments, taps)
        coefficients = [round(value * args.scale) for value in coefficients]
        reference = reference_fit(own, neighbor, args.lam, tone_enable, increments, taps)

        print(f"{'coef':>4} {'known':>6} {'double':>10} {'model':>6} {'error':>7}")
        largest = 0.0
        for index, (model_value, exact) in enumerate(zip(coefficients, reference)):
            difference = model_value - exact
            largest = max(largest, abs(difference))
            print(f"{index:>4} {known[index]:>6} {exact:>10.3f} {model_value:>6} {difference:>7.3f}")
        print(f"precision: capture {capture}, kernel word {word:x}, saturation flag {int(error)}, "
              f"largest error {largest:.3f} quantization steps")
        if error:
            largest = math.inf
        worst = max(worst, largest)
    print(f"precision: largest error over {args.captures} captures {worst:.3f} quantization steps")
    if worst > 1.0:
        print("precision: FAIL")
        sys.exit(1)
    print("precision: PASS")


if __name__ == "__main__":
    main()
