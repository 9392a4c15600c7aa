#!/usr/bin/env python3
# Trainer precision and cancellation over many captures
import argparse
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PRECISION_SEEDS = range(10, 18)
CANCELLATION_SEEDS = range(20, 28)
CAPTURES = 25


def run(command, log):
    with open(log, "w") as stream:
        subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, check=False)
    return log


def parse(log, pattern):
    text = Path(log).read_text()
    found = re.findall(pattern, text)
    if len(found) != CAPTURES:
        sys.exit(f"tail: {log} holds {len(found)} capture lines, not {CAPTURES}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--lambdas", default="0x400,0x100")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    model = Path(__file__).resolve().parents[2] / "model"

    # Queue every check
    jobs = []
    for lam in args.lambdas.split(","):
        for taps in (1, 2, 3):
            for seed in PRECISION_SEEDS:
                jobs.append((f"precision_{lam}_t{taps}_s{seed}.log",
                             ["python3", str(model / "check_trainer_precision.py"), "--captures", str(CAPTURES),
                              "--seed", str(seed), "--taps", str(taps), "--lambda", lam]))
        for seed in CANCELLATION_SEEDS:
            jobs.append((f"cancellation_{lam}_s{seed}.log",
                         ["python3", str(model / "check_trainer_cancellation.py"), "--captures", str(CAPTURES),
                          "--seed", str(seed), "--lambda", lam]))
    print(f"tail: {len(jobs)} runs of {CAPTURES} captures, {args.jobs} at a time", flush=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        for log in pool.map(lambda job: run(job[1], out / job[0]), jobs):
            print(f"tail: done {log.name}", flush=True)

    # Summarize per lambda
    print("lambda  check         TAPS  captures  largest  over_one_step  median  fit_errors")
    for lam in args.lambdas.split(","):
        for taps in (1, 2, 3):
            errors, flags = [], 0
            for seed in PRECISION_SEEDS:
                found = parse(out / f"precision_{lam}_t{taps}_s{seed}.log",
                              r"saturation flag (\d), largest error ([\d.]+) quantization steps")
                errors += [float(error) for _, error in found]
                flags += sum(flag != "0" for flag, _ in found)
            print(f"{lam:6}  precision     {taps:4}  {len(errors):8}  {max(errors):7.3f}  "
                  f"{sum(error > 1 for error in errors):13}  {statistics.median(errors):6.3f}  {flags:10}")
        ratios, left, flags = [], [], 0
        for seed in CANCELLATION_SEEDS:
            log = out / f"cancellation_{lam}_s{seed}.log"
            found = parse(log, r"before, \d+ after \(([\d.]+)%\), distortion left ([\d.]+)%")
            ratios += [float(ratio) for ratio, _ in found]
            left += [float(share) for _, share in found]
            flags += len(re.findall(r" error 1$", log.read_text(), re.MULTILINE))
        print(f"{lam:6}  cancellation     3  {len(left):8}  left {min(left):.1f} to {max(left):.1f}%, "
              f"median {statistics.median(left):.1f}%, largest after/before {max(ratios):.1f}%, "
              f"fits that added distortion {sum(share > 100 for share in left)}, fit errors {flags}")


if __name__ == "__main__":
    main()
