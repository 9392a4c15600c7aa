#!/usr/bin/env python3
# Test-mode entry and exit runs

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "designs/ndc_top.json"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
GATE_MODEL = ROOT / "tests/models/ICGx4_ASAP7_75t_L.sv"
TESTBENCH = ROOT / "tests/mode/tb_mode_change.sv"
SWEEP = range(0, 41)
DEFAULT_K = 20


# Exit status 1 is a judged failure, 2 a run that could not be judged
def fail(message):
    print(f"mode: {message}")
    print("mode: BROKEN")
    sys.exit(2)


def simulator_command(variable):
    command = shlex.split(os.environ.get(variable, ""))
    if not command:
        fail(f"{variable} gives no simulator command")
    return command


def simulate(command, name, plusargs, out, echo=True):
    """Run one simulation, keep its log, and return its lines and exit status."""
    full = command + plusargs
    if echo:
        print("mode: " + " ".join(shlex.quote(word) for word in full), flush=True)
    lines = []
    with open(out / f"{name}.log", "w") as log:
        process = subprocess.Popen(full, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo and "warning:" not in line:
                print(f"  {line}", end="", flush=True)
        status = process.wait()
    return lines, status


def verdicts(lines, phase):
    """Return the quiet or loud verdict of each round's change of one phase."""
    found = [re.match(rf"mode: round (\d+) {phase} k \d+ (quiet|loud)$", line) for line in lines]
    return [match.group(2) for match in found if match]


def judge(lines, status):
    passed = any(line.startswith("mode: PASS") for line in lines)
    failed = any(line.startswith("mode: FAIL") for line in lines)
    if passed and status == 0:
        return "PASS"
    if failed and status != 0:
        return "FAIL"
    return f"BROKEN, simulator exit {status} and {'a PASS' if passed else 'a FAIL' if failed else 'no'} line"


def spans(values):
    """Write a sorted list of integers as ranges."""
    parts = []
    for value in values:
        if parts and value == parts[-1][1] + 1:
            parts[-1][1] = value
        else:
            parts.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low} to {high}" for low, high in parts) or "none"


def window(quiet):
    """The run of quiet K that holds the default K."""
    if DEFAULT_K not in quiet:
        return None
    low = high = DEFAULT_K
    while low - 1 in quiet:
        low -= 1
    while high + 1 in quiet:
        high += 1
    return low, high


def sweep(command, out, expected):
    """Run every K of the sweep at entry and at exit, with the other K at its default."""
    results = {"entry": {}, "exit": {}}
    for phase, other in (("entry", "k_exit"), ("exit", "k_entry")):
        print(f"mode: sweeping k_{phase} over {SWEEP.start} to {SWEEP.stop - 1} with {other}={DEFAULT_K}", flush=True)
        for k in SWEEP:
            lines, status = simulate(command, f"sweep_{phase}_{k}", [f"+k_{phase}={k}", f"+{other}={DEFAULT_K}"],
                                     out, echo=False)
            rounds = verdicts(lines, phase)
            if not rounds or judge(lines, status).startswith("BROKEN"):
                fail(f"sweep run k_{phase}={k} gave no verdict, simulator exit {status}")
            results[phase][k] = "quiet" if all(verdict == "quiet" for verdict in rounds) else \
                f"loud in rounds {','.join(str(index + 1) for index, verdict in enumerate(rounds) if verdict == 'loud')}"

    print()
    print(f"{'K':>3}  {'entry':<24} exit")
    for k in SWEEP:
        print(f"{k:>3}  {results['entry'][k]:<24} {results['exit'][k]}")
    problems = 0
    for phase in ("entry", "exit"):
        quiet = [k for k in SWEEP if results[phase][k] == "quiet"]
        found = window(set(quiet))
        print(f"mode: {phase} quiet for K = {spans(quiet)}")
        if found:
            print(f"mode: {phase} window {found[0]} to {found[1]}")
            if expected and list(found) != expected:
                print(f"mode: {phase} window is not the expected {expected[0]} to {expected[1]}")
                problems += 1
        else:
            print(f"mode: {phase} has no quiet window around K = {DEFAULT_K}")
            problems += 1
    return problems == 0


def main():
    parser = argparse.ArgumentParser(description="Enter and leave test mode and judge every clock mux")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--doctor", action="store_true", help="leave test mode without the reset window")
    parser.add_argument("--sweep", action="store_true", help="run K from 0 to 40 at entry and exit")
    parser.add_argument("--netlist", nargs=2, type=Path, metavar=("TOP", "BAND"),
                        help="run on the top and partition netlists instead of the RTL")
    parser.add_argument("--window", nargs=2, type=int, metavar=("LOW", "HIGH"),
                        help="quiet window that the sweep must find at entry and exit")
    parser.add_argument("--cells", nargs="+", type=Path, default=[], help="cell model files of a netlist run")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the testbench")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Sources of the run
    if args.netlist:
        command = simulator_command("SIM_NETLIST")
        netlists = [path.resolve() for path in args.netlist]
        cells = [path.resolve() for path in args.cells]
        if not cells:
            fail("a netlist run needs the cell models")
        for needed in netlists + cells:
            if not needed.is_file():
                fail(f"missing {needed}")
        files = [TESTBENCH] + SRAM_MODELS + netlists + cells
        command += ["+define+NETLIST"]
        print("mode: netlists " + ", ".join(str(path) for path in netlists))
    else:
        command = simulator_command("SIM_RUN")
        design = json.loads(DESIGN.read_text())
        files = [ROOT / name for name in design["files"]] + [GATE_MODEL] + SRAM_MODELS + [TESTBENCH]
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command += ["-f", str(file_list), "--top-module", "tb_mode_change"]

    if args.sweep:
        good = sweep(command, args.out, args.window)
        print(f"mode: sweep of {2 * len(SWEEP)} runs took {time.time() - start:.0f} s, logs in {args.out}")
        print("mode: PASS" if good else "mode: FAIL")
        sys.exit(0 if good else 1)

    plusargs = list(args.plusargs) + (["+exit_skip_window"] if args.doctor else [])
    lines, status = simulate(command, "doctored" if args.doctor else "mode_change", plusargs, args.out)
    result = judge(lines, status)
    print(f"mode: {result}, {time.time() - start:.0f} s, log in {args.out}")
    sys.exit({"PASS": 0, "FAIL": 1}.get(result, 2))


if __name__ == "__main__":
    main()
