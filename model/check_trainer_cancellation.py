#!/usr/bin/env python3
"""Trainer cancellation on multitone captures"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import band  # noqa: E402
import trainer  # noqa: E402
from basis import basis_terms, round8, saturate16  # noqa: E402

LENGTH = 2048
BANDS = 4
INCREMENTS = [0x0A3D70A4, 0x1EB851EC, 0x33333333]
AMPLITUDE = (6400, 9600)
COEFFICIENT_LIMIT = 100
NOISE_LIMIT = 57
SHOWN = 240


def replica(coefficients, window):
    return band.scale(band.kernel_sum(coefficients, window), True)


def distort(clean, neighbor, coefficients, taps):
    """Samples x with x = clean + replica(x), the replica taken on x itself

    Each sample is searched over 8-bit levels near the clean value, so that its own basis
    terms give the replica that it carries. Returns the samples and the count of misses.
    """
    own = []
    previous = [(0, 0, 0)] * taps
    misses = 0
    for value, other in zip(clean, neighbor):
        start = round8(saturate16(value))
        chosen = None
        for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            level = max(-127, min(127, start + step))
            terms = basis_terms(level << 8, other)
            sample = saturate16(value + replica(coefficients, [terms] + previous[:taps - 1]))
            if round8(sample) == level:
                chosen = sample
                break
        if chosen is None:
            misses += 1
            chosen = saturate16(value)
        own.append(chosen)
        previous = [basis_terms(chosen, other)] + previous[:taps - 1]
    return own, misses


def corrected(own, neighbor, coefficients, taps):
    """Band output with the kernel applied"""
    output = []
    previous = [(0, 0, 0)] * taps
    for sample, other in zip(own, neighbor):
        window = [basis_terms(sample, other)] + previous[:taps - 1]
        output.append(saturate16(sample - replica(coefficients, window)))
        previous = window
    return output


def capture(rng, taps):
    """Four bands of three tones, noise and the distortion of known kernels, band 3 first"""
    tones = [[0] * LENGTH for _ in range(BANDS)]
    noise = [[0] * LENGTH for _ in range(BANDS)]
    kernels = []
    samples = [None] * BANDS
    for index in reversed(range(BANDS)):
        for increment in INCREMENTS:
            amplitude = rng.uniform(*AMPLITUDE)
            phase = rng.uniform(0.0, 2.0 * math.pi)
            for n in range(LENGTH):
                tones[index][n] += amplitude * math.cos(2.0 * math.pi * increment * n / 2 ** 32 + phase)
        noise[index] = [rng.randint(-NOISE_LIMIT, NOISE_LIMIT) for _ in range(LENGTH)]
        kernel = [[rng.randint(-COEFFICIENT_LIMIT, COEFFICIENT_LIMIT) for _ in range(taps)] for _ in range(3)]
        kernels.insert(0, kernel)
        clean = [round(tone) + value for tone, value in zip(tones[index], noise[index])]
        neighbor = samples[index + 1] if index + 1 < BANDS else [0] * LENGTH
        samples[index], misses = distort(clean, neighbor, kernel, taps)
        if misses:
            print(f"cancellation: band {index}, {misses} samples could not carry the replica exactly")
    return tones, noise, kernels, samples


def power(values):
    return sum(value * value for value in values) / len(values)


def main():
    parser = argparse.ArgumentParser(description="Trainer cancellation check")
    parser.add_argument("--taps", type=int, default=trainer.package_taps())
    parser.add_argument("--lambda", dest="lam", type=lambda text: int(text, 0), default=0x400)
    parser.add_argument("--captures", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on the fitted coefficients (a bad input for the check)")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    failures = 0
    for run in range(args.captures):
        fitted = run % 3
        tones, noise, kernels, samples = capture(rng, args.taps)
        own = samples[fitted]
        neighbor = samples[fitted + 1]
        coefficients, word, error = trainer.fit(own, neighbor, LENGTH, args.lam, 0x7, INCREMENTS + [0], args.taps)
        coefficients = [round(value * args.scale) for value in coefficients]
        grouped = [coefficients[term * args.taps:(term + 1) * args.taps] for term in range(3)]
        output = corrected(own, neighbor, grouped, args.taps)

        # Compare the last samples with the clean tones
        window = range(LENGTH - SHOWN, LENGTH)
        before = power([own[n] - tones[fitted][n] for n in window])
        after = power([output[n] - tones[fitted][n] for n in window])
        left = power([output[n] - tones[fitted][n] - noise[fitted][n] for n in window])
        carried = power([own[n] - tones[fitted][n] - noise[fitted][n] for n in window])
        known = [value for term in kernels[fitted] for value in term]
        print(f"cancellation: capture {run} band {fitted} known {known} fitted {coefficients} error {int(error)}")
        print(f"cancellation: capture {run} distortion and noise {before:.0f} LSB^2 before, {after:.0f} after "
              f"({100.0 * after / before:.1f}%), distortion left {100.0 * left / carried:.1f}%")
        if error or after >= before:
            failures += 1
    if failures:
        print(f"cancellation: FAIL, {failures} of {args.captures} fits added distortion or ended with an error")
        sys.exit(1)
    print(f"cancellation: PASS, {args.captures} fits at lambda {args.lam:#x}")


if __name__ == "__main__":
    main()
