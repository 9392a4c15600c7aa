#!/usr/bin/env python3
# Testbench runs with the divider and coefficient probes

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "designs/ndc_top.json"
RUNS = ROOT / "tb/runs.txt"
PROBES = ROOT / "tb/ndc_probes.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]

# Delay band 3's div_rst by one clk_s cycle
LATE_DIVIDER = """    logic band3_div_rst_late;

    always_ff @(posedge clk_root) begin
        band3_div_rst_late <= band_div_rst[3];
    end

    ndc_band u_band3 ("""


def fail(message):
    print(f"bench-probes: {message}")
    print("bench-probes: FAIL")
    sys.exit(1)


def doctored_top(out):
    text = (ROOT / "rtl/ndc_top.sv").read_text()
    text, placed = re.subn(r"    ndc_band u_band3 \(", LATE_DIVIDER, text)
    text, wired = re.subn(r"\.div_rst    \(band_div_rst\[3\]\)", ".div_rst    (band3_div_rst_late)", text)
    if placed != 1 or wired != 1:
        fail("rtl/ndc_top.sv no longer has the band 3 instance that the doctored copy changes")
    path = out / "doctored/ndc_top.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def build(out, doctor):
    design = json.loads(DESIGN.read_text())
    rtl = [ROOT / name for name in design["files"]]
    if doctor:
        top = doctored_top(out)
        rtl = [top if path.name == "ndc_top.sv" else path for path in rtl]
    bench = [ROOT / name for name in design["bench"]["files"]]
    sources = rtl + SRAM_MODELS + bench + [PROBES]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"),
               f"-I{ROOT / 'tb'}"] + [str(path) for path in sources]
    print(f"bench-probes: building the testbench with {PROBES.name}{' on a doctored top' if doctor else ''} in {out}")
    with open(out / "build.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        fail(f"the build failed, see {out / 'build.log'}")
    return out / "obj" / f"V{design['bench']['top']}"


def verdict(text):
    """None for a pass, else the reason."""

    # Drop the simulator's closing report
    body = text.split("\n- ", 1)[0] if "BENCH PASS" in text else text
    lines = [line for line in body.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    if "BENCH FAIL" in text or not lines or lines[-1].strip() != "BENCH PASS":
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        return errors[0] if errors else "no BENCH PASS"
    compared = re.search(r"^probes: dividers compared on (\d+) clk_s cycles", text, re.M)
    if not compared or int(compared[1]) == 0:
        return "the probes compared no cycle"
    return None


def run(program, out, plusargs, seed):
    name = plusargs.replace("+", "").replace("=", "_").replace(" ", ".")
    log = out / f"{name}.log"
    started = time.time()
    done = subprocess.run([str(program), *plusargs.split(), "+probes", "+verilator+rand+reset+2",
                           f"+verilator+seed+{seed}"], cwd=ROOT, capture_output=True, text=True)
    log.write_text(done.stdout + done.stderr)
    reason = verdict(done.stdout) or (f"exit status {done.returncode}" if done.returncode else None)
    summary = re.search(r"^probes: .*$", done.stdout, re.M)
    return plusargs, reason, time.time() - started, summary[0] if summary else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--doctor", action="store_true", help="delay band 3's div_rst by one cycle, which the run must fail")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    args.out.mkdir(parents=True, exist_ok=True)

    program = build(args.out, args.doctor)
    runs = [line.strip() for line in RUNS.read_text().splitlines() if line.strip()]
    if args.doctor:
        runs = ["+test=dividers"]

    # Run every line of runs.txt from a random register state
    results = []
    with ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run, program, args.out, plusargs, args.seed) for plusargs in runs]
        for job in as_completed(jobs):
            plusargs, reason, seconds, summary = job.result()
            print(f"bench-probes: {plusargs:<20} {'PASS' if reason is None else 'FAIL'}  {seconds:5.1f} s  "
                  f"{reason or summary}")
            results.append(job.result())
    failed = sum(reason is not None for _, reason, _, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")

    if args.doctor:
        probe_error = any(reason and "probe:" in reason for _, reason, _, _ in results)
        if not probe_error:
            fail("the doctored top passed, or failed without a probe error")
        print("bench-probes: the probes failed the doctored top, as they must")
        return
    if failed:
        fail(f"{failed} runs failed")
    print("bench-probes: PASS")


if __name__ == "__main__":
    main()
