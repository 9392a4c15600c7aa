#!/usr/bin/env python3
# Lock-step runs of release 1.1 against release 1.0

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import make_reference

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
DESIGN = ROOT / "designs/ndc_top.json"
WRAPPER = HERE / "ndc_top_lockstep.sv"
MODELS = [ROOT / "tests/models/ICGx4_ASAP7_75t_L.sv", ROOT / "tb/models/fakeram_256x128.sv",
          ROOT / "tb/models/fakeram_256x64.sv"]
SUMMARY = re.compile(r"lockstep: summary cycles_compared (\d+) idle_cycles_compared (\d+) "
                     r"kernel_writes_compared (\d+) fits (\d+) read_data_diverged (\d) mismatches (\d+)")
DIVERGED = re.compile(r"lockstep: cycle (\d+) an access ended differently while a fit ran")
FIT = re.compile(r"lockstep: fit (\d+) starts 1.0 (\d+) 1.1 (\d+), ends 1.0 (\d+) 1.1 (\d+), shift (-?\d+) cycles")


def fail(message):
    print(f"lockstep: {message}")
    sys.exit(2)


def simulator_command():
    command = shlex.split(os.environ.get("SIM_RTL", ""))
    if not command:
        fail("SIM_RTL gives no simulator command")
    return command


def port_list(text):
    """The port declarations of the first module in text, without comments or spacing."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+ndc_top\b.*?\((.*?)\);", text, flags=re.DOTALL)
    if not match:
        fail("no port list of ndc_top found")
    return " ".join(match.group(1).split())


def check_ports():
    if port_list((ROOT / "rtl/ndc_top.sv").read_text()) != port_list(WRAPPER.read_text()):
        fail("the ports of the lock-step top differ from those of rtl/ndc_top.sv")
    print("lockstep: the lock-step top has the ports of rtl/ndc_top.sv")


def simulate(name, file_list, top, plusargs, out):
    """Run one simulation from the project root, echo its lines, and return them with the exit status."""
    command = simulator_command() + [f"+incdir+{ROOT / 'tb'}", "-f", str(file_list), "--top-module", top] + plusargs
    print(f"lockstep: {name}: " + " ".join(shlex.quote(word) for word in command), flush=True)
    lines = []
    with open(out / f"{name}.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if "warning:" not in line:
                print(f"  {line}", end="", flush=True)
        status = process.wait()
    return lines, status


def judge(name, lines, status):
    """One run's figures and its result: PASS, MISMATCH, or ERROR when the comparison is incomplete."""
    summaries = [SUMMARY.search(line) for line in lines]
    summaries = [match for match in summaries if match]
    fits = [FIT.search(line) for line in lines]
    fits = [match for match in fits if match]
    diverged = [DIVERGED.search(line) for line in lines]
    diverged = [match.group(1) for match in diverged if match]
    figures = {"run": name, "cycles": "-", "idle": "-", "writes": "-", "fits": "-", "shifts": "-", "diverged": "-",
               "mismatches": "-"}
    if len(summaries) != 1:
        return figures, "ERROR", "no lock-step summary"
    cycles, idle, writes, fit_count, read_diverged, mismatches = (int(value) for value in summaries[0].groups())
    figures.update(cycles=cycles, idle=idle, writes=writes, fits=fit_count, mismatches=mismatches,
                   shifts=" ".join(match.group(6) for match in fits) or "-", diverged=" ".join(diverged) or "-")
    if mismatches:
        return figures, "MISMATCH", f"{mismatches} mismatches"
    problems = []
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    if status != 0:
        problems.append(f"simulator exit {status}")
    if any(line.upper().startswith(("ERROR", "FATAL")) for line in lines):
        problems.append("an error was printed")
    if read_diverged != len(diverged):
        problems.append("read data divergence reported inconsistently")
    if cycles == 0:
        problems.append("no cycle compared")
    if name.startswith("train") and fit_count == 0:
        problems.append("no fit seen")
    if fit_count and idle == 0:
        problems.append("no idle cycle compared after the fit")
    if problems:
        return figures, "ERROR", ", ".join(problems)
    return figures, "PASS", ""


def main():
    parser = argparse.ArgumentParser(description="lock-step runs of release 1.1 against release 1.0")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs to take, all when none is named")
    parser.add_argument("--doctor", choices=sorted(make_reference.DOCTORS), help="break one gate enable in 1.1")
    parser.add_argument("--reference", default=make_reference.RELEASE_1_0,
                        help="commit of the reference release, release 1.0 unless given")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Write both copies and the file list
    check_ports()
    old_files, new_files = make_reference.make(out, args.doctor, args.reference)
    design = json.loads(DESIGN.read_text())
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    for path in MODELS + bench_files + [WRAPPER]:
        if not path.is_file():
            fail(f"{path.relative_to(ROOT)} is missing")
    file_list = out / "lockstep.f"
    file_list.write_text("\n".join(str(path) for path in old_files + new_files + MODELS + [WRAPPER] + bench_files) + "\n")

    # Run the bench's runs
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if args.runs:
        runs = [run for run in runs if run.split("=", 1)[1] in args.runs]
        if len(runs) != len(args.runs):
            fail(f"unknown run among {' '.join(args.runs)}")
    results = []
    for run in runs:
        name = run.split("=", 1)[1]
        run_start = time.time()
        lines, status = simulate(name, file_list, design["bench"]["top"], shlex.split(run) + [f"+period_ns={period}"], out)
        figures, result, reason = judge(name, lines, status)
        figures["seconds"] = f"{time.time() - run_start:.1f}"
        results.append((figures, result, reason))
        print(f"lockstep: {name}: {result} {reason}".rstrip(), flush=True)

    # Summarize
    print()
    print(f"lockstep: {'run':<14} {'cycles':>8} {'idle':>7} {'writes':>7} {'fits':>5} {'shifts':<14} "
          f"{'read data from':<15} {'mismatches':>10} {'s':>5}  result")
    for figures, result, reason in results:
        print(f"lockstep: {figures['run']:<14} {figures['cycles']:>8} {figures['idle']:>7} {figures['writes']:>7} "
              f"{figures['fits']:>5} {figures['shifts']:<14} {figures['diverged']:<15} {figures['mismatches']:>10} "
              f"{figures['seconds']:>5}  {result} {reason}".rstrip())
    passed = sum(result == "PASS" for _, result, _ in results)
    print(f"lockstep: {time.time() - start:.0f} s, logs in {out}")
    print(f"{passed} passed, {len(results) - passed} failed")
    if any(result == "ERROR" for _, result, _ in results) or not results:
        sys.exit(2)
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    # Keep exit status 1 for mismatches alone, so that a crash never passes the doctored run
    try:
        main()
    except Exception as error:
        print(f"lockstep: {type(error).__name__}: {error}")
        sys.exit(2)
