#!/usr/bin/env python3
"""Trainer unit vectors from the trainer model"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import trainer  # noqa: E402
from basis import saturate16  # noqa: E402
from check_trainer_cancellation import INCREMENTS, capture  # noqa: E402

CAPTURE = 2048


def multitone(tones, rng, noise, extremes=0.0):
    samples = []
    for n in range(CAPTURE):
        value = sum(amplitude * math.cos(2 * math.pi * increment * n / 2 ** 32 + phase)
                    for increment, amplitude, phase in tones)
        sample = saturate16(round(32768 * value + rng.gauss(0.0, noise)))
        if rng.random() < extremes:
            sample = rng.choice([32767, -32768, 32640, -32640])
        samples.append(sample)
    return samples


def fits(rng, taps):
    """Six short fits (three tones, band 3 with two tones at the lambda floor, clipped samples,
    three tones at the smallest and at a truncated release weight, a repeated tone whose
    release stops at the floor) and a full-length fit of distorted tones at lambda 1.0
    """
    tones = [(0x0A3D70A4, 0.22, 0.3), (0x1EB851EC, 0.18, 1.9), (0x33333333, 0.15, -0.7)]
    upper = [(0x147AE148, 0.25, 0.8), (0x2E147AE1, 0.2, -2.1)]
    yield dict(own=multitone(tones, rng, 30.0), neighbor=multitone(upper, rng, 30.0),
               length=24, lam=0x0400, enable=0x7, increments=[tone[0] for tone in tones] + [0])
    yield dict(own=multitone(tones[:2], rng, 30.0), neighbor=[0] * CAPTURE,
               length=16, lam=0x0000, enable=0x3, increments=[tone[0] for tone in tones[:2]] + [0x11111111, 0])
    yield dict(own=multitone(tones, rng, 300.0, 0.1), neighbor=multitone(upper, rng, 30.0, 0.1),
               length=40, lam=0x0010, enable=0xF, increments=[tone[0] for tone in tones] + [0x40000000])
    yield dict(own=multitone(tones, rng, 30.0), neighbor=multitone(upper, rng, 30.0),
               length=24, lam=0x0002, enable=0x7, increments=[tone[0] for tone in tones] + [0])
    loud = [(increment, 2 * amplitude, phase) for increment, amplitude, phase in tones]
    yield dict(own=multitone(loud, rng, 300.0, 0.05), neighbor=multitone(upper, rng, 30.0),
               length=64, lam=0xFFFE, enable=0x7, increments=[tone[0] for tone in tones] + [0])
    yield dict(own=multitone(loud, rng, 300.0, 0.05), neighbor=multitone(upper, rng, 30.0),
               length=32, lam=0xFFFF, enable=0xF, increments=[tone[0] for tone in tones] + [tones[0][0]])
    _, _, _, samples = capture(rng, taps)
    yield dict(own=samples[0], neighbor=samples[1], length=CAPTURE, lam=0x0400, enable=0x7,
               increments=INCREMENTS + [0])


def main():
    parser = argparse.ArgumentParser(description="Trainer unit vectors")
    parser.add_argument("--taps", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    samples = []
    config = []
    for index, fit in enumerate(fits(rng, args.taps)):
        coefficients, word, error = trainer.fit(fit["own"], fit["neighbor"], fit["length"], fit["lam"],
                                                fit["enable"], fit["increments"], args.taps)
        print(f"make_vectors: fit {index} length {fit['length']} coefficients {coefficients} error {int(error)}")
        samples += [((nb & 0xFFFF) << 16) | (own & 0xFFFF) for own, nb in zip(fit["own"], fit["neighbor"])]
        config += [fit["length"], fit["lam"], fit["enable"]] + fit["increments"] + [word, int(error)]

    with open(os.path.join(args.out, "samples.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in samples)
    with open(os.path.join(args.out, "config.hex"), "w") as handle:
        handle.writelines(f"{value:x}\n" for value in config)
    print(f"make_vectors: wrote {len(config) // 9} fits to {args.out}")


if __name__ == "__main__":
    main()
