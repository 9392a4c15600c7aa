#!/usr/bin/env python3
# Crossing tests on the RTL

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
DESIGN = ROOT / "designs/ndc_top.json"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
GATE_MODEL = ROOT / "tests/models/ICGx4_ASAP7_75t_L.sv"
CAPTURE_RTL = ["ndc_pkg", "ndc_clock_mux", "ndc_clock_gate", "ndc_sync", "ndc_reset_sequencer", "ndc_clock_reset",
               "ndc_capture_control", "ndc_band_divider", "ndc_input_stage", "ndc_basis", "ndc_coef_regs",
               "ndc_kernel", "ndc_capture_writer", "ndc_band", "ndc_ram_capture"]
CAPTURE_CASES = ["full_capture", "reset_even_edge", "reset_odd_edge"]

# Summary lines that the monitor prints, one for each watched group and one for the dividers
JUDGED_GROUPS = 29
NOTED_GROUPS = 11


def simulator_command():
    command = shlex.split(os.environ.get("SIM_RUN", ""))
    if not command:
        print("crossing: SIM_RUN gives no simulator command")
        sys.exit(1)
    return command


def simulate(name, files, top, plusargs, out):
    """Run one simulation from the project root, echo its lines, and return them with the exit status."""
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / f"{name}.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    command = simulator_command() + [f"+incdir+{ROOT / 'tb'}", "-f", str(file_list), "--top-module", top] + plusargs
    print(f"crossing: {name}: " + " ".join(shlex.quote(word) for word in command), flush=True)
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


def doctored_writer(out):
    """Write a capture writer that loads cap_wdata on the clk_h edge, as before commit 7136045."""
    text = (ROOT / "rtl/ndc_capture_writer.sv").read_text()
    swapped = text.replace("if (!phase) begin\n            first_half", "if (phase) begin\n            first_half", 1)
    swapped = swapped.replace("if (phase) begin\n            cap_wdata", "if (!phase) begin\n            cap_wdata", 1)
    if swapped == text or swapped.count("if (!phase)") != 1:
        print("crossing: the capture writer no longer has the expected phase enables, so it cannot be doctored")
        sys.exit(1)
    path = out / "ndc_capture_writer.sv"
    path.write_text(swapped)
    print(f"crossing: doctored capture writer {path}, cap_wdata loaded on clk_h edges")
    return path


def rtl_files(names, writer):
    files = [ROOT / f"rtl/{name}.sv" for name in names]
    return [writer if path.name == "ndc_capture_writer.sv" else path for path in files]


def capture_reset(out, writer):
    """The capture path with a core reset on each divider phase; one result for each case."""
    files = rtl_files(CAPTURE_RTL, writer) + [GATE_MODEL] + SRAM_MODELS[:1] + [HERE / "tb_capture_reset.sv"]
    lines, status = simulate("capture_reset", files, "tb_capture_reset", [], out)
    results = {}
    for case in CAPTURE_CASES:
        verdicts = [line for line in lines if line.startswith(f"{case}: PASS") or line.startswith(f"{case}: FAIL")]
        results[f"capture_reset {case}"] = verdicts[0].split()[1].rstrip(",") if verdicts else "MISSING"
    if status != 0 and all(result == "PASS" for result in results.values()):
        results["capture_reset exit"] = f"FAIL, simulator exit {status}"
    return results


def bench_runs(out, writer, only):
    """Every run of the top-level testbench with the crossing monitor bound into the design."""
    design = json.loads(DESIGN.read_text())
    files = [ROOT / name for name in design["files"]]
    files = [writer if path.name == "ndc_capture_writer.sv" else path for path in files]
    files += [GATE_MODEL] + SRAM_MODELS + [ROOT / name for name in design["bench"]["files"]] + [HERE / "crossing_monitor.sv"]
    runs = [line.strip() for line in (ROOT / "tb/runs.txt").read_text().splitlines() if line.strip()]
    if only:
        runs = [run for run in runs if run.split("=", 1)[1] in only]
    results = {}
    for run in runs:
        name = run.split("=", 1)[1]
        lines, status = simulate(f"bench_{name}", files, design["bench"]["top"], [run], out)
        judged = [line for line in lines if re.match(r"crossing: .* judged  phase", line)]
        noted = [line for line in lines if re.match(r"crossing: .* noted   phase", line)]
        violations = sum(int(line.rsplit(" ", 1)[1]) for line in judged)
        misaligned = [line for line in lines if re.match(r"crossing: band dividers out of phase .* on \d+ cycles", line)]
        problems = []
        if "BENCH PASS" not in lines:
            problems.append("no BENCH PASS")
        if status != 0:
            problems.append(f"simulator exit {status}")
        if len(judged) != JUDGED_GROUPS or len(noted) != NOTED_GROUPS or len(misaligned) != 1:
            problems.append(f"{len(judged)} judged and {len(noted)} noted groups reported, "
                            f"not {JUDGED_GROUPS} and {NOTED_GROUPS}")
        if violations:
            problems.append(f"{violations} crossing violations")
        if misaligned and not misaligned[0].endswith(" 0 cycles"):
            problems.append("band dividers out of phase")
        results[f"bench {name}"] = "FAIL, " + ", ".join(problems) if problems else "PASS"
    return results


def main():
    parser = argparse.ArgumentParser(description="crossing tests on the RTL")
    parser.add_argument("--test", choices=["capture-reset", "bench"], nargs="+", required=True)
    parser.add_argument("--runs", nargs="*", default=[], help="bench runs to take, all when none is named")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--doctor", action="store_true", help="run on a capture writer that loads cap_wdata late")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    writer = doctored_writer(args.out) if args.doctor else ROOT / "rtl/ndc_capture_writer.sv"
    results = {}
    if "capture-reset" in args.test:
        results.update(capture_reset(args.out, writer))
    if "bench" in args.test:
        results.update(bench_runs(args.out, writer, args.runs))

    # Summarize
    print()
    for name, result in results.items():
        print(f"crossing: {name:<34} {result}")
    failed = [name for name, result in results.items() if result != "PASS"]
    print(f"crossing: {time.time() - start:.0f} s, logs in {args.out}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
