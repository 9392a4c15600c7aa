#!/usr/bin/env python3
# Scan shift simulation of a routed netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_netlist import NetlistError, get_pin, missing_flops, read_chains, set_pin

ROOT = Path(__file__).resolve().parents[2]
BAND_NETLIST = ROOT / "build/ndc_band/6_final.v"
BAND_REPORT = ROOT / "build/ndc_band/reports/5_1_scan_chains.rpt"
TOP_REPORT = ROOT / "build/ndc_top/reports/5_1_scan_chains.rpt"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"


def fail(message):
    print(f"scan-shift: {message}")
    print("scan-shift: FAIL")
    sys.exit(1)


def chain_polarity(flops):
    # Every scan flop stores its input and drives QN, so the output inverts once more than the last flop holds.
    return 1 - flops[-1][1]


def check_report(chains, netlist_text, report):
    missing = missing_flops(chains, netlist_text)
    if missing:
        fail(f"{len(missing)} flops of {report} are not in the netlist, first {missing[0]}")
    count = sum(len(flops) for flops in chains.values())
    print(f"scan-shift: {report.name} lists {len(chains)} chains of {count} flops, all found in the netlist")


def break_chains(text, chains):
    """Cut the scan input of one flop in chain 0 and swap two flops' scan inputs in chain 1."""
    cut = chains[0][len(chains[0]) // 2][0]
    text = set_pin(text, cut, "SI", "1'b0")
    print(f"scan-shift: chain 0 cut at {cut}, its scan input tied low")
    first = chains[1][len(chains[1]) // 3][0]
    second = chains[1][len(chains[1]) // 3 + 5][0]
    first_net = get_pin(text, first, "SI")
    second_net = get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    print(f"scan-shift: chain 1 scan inputs of {first} and {second} swapped")
    return text


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--level", default="ndc_band", choices=["ndc_band", "ndc_top"])
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--cells", nargs="+", type=Path, required=True, help="cell model files")
    parser.add_argument("--break-chains", action="store_true", help="run a doctored copy with two broken chains")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.cells = [path.resolve() for path in args.cells]
    start = time.time()

    simulator = os.environ.get("SIM_NETLIST", "").split()
    if not simulator:
        fail("SIM_NETLIST gives no simulator command")
    for model in args.cells + SRAM_MODELS:
        if not model.is_file():
            fail(f"missing model {model}")
    for needed in (BAND_NETLIST, BAND_REPORT):
        if not needed.is_file():
            fail(f"missing {needed.relative_to(ROOT)}")

    # Expected chains of the partition
    band_chains = read_chains(BAND_REPORT)
    band_text = BAND_NETLIST.read_text()
    check_report(band_chains, band_text, BAND_REPORT)
    args.out.mkdir(parents=True, exist_ok=True)
    if args.break_chains:
        band_text = break_chains(band_text, band_chains)
        band_netlist = args.out / "ndc_band_doctored.v"
        band_netlist.write_text(band_text)
    else:
        band_netlist = BAND_NETLIST

    # Expected chains of the level
    # The top's chain 2N+j runs through chain j of band N, and chains 9:8 are the top's own.
    expected = {}
    unstitched = []
    if args.level == "ndc_band":
        netlists = [band_netlist]
        models = []
        for chain, flops in band_chains.items():
            expected[chain] = (f"band chain {chain}", len(flops), chain_polarity(flops))
    else:
        candidates = [ROOT / "build/ndc_top" / name for name in ("6_final.v", "4_place.v")]
        present = [path for path in candidates if path.is_file()]
        if not present:
            fail("missing build/ndc_top/6_final.v and 4_place.v")
        top_netlist = max(present, key=lambda path: path.stat().st_mtime)
        netlists = [top_netlist, band_netlist]
        models = SRAM_MODELS
        for band in range(4):
            for chain, flops in band_chains.items():
                expected[2 * band + chain] = (f"u_band{band} chain {chain}", len(flops), chain_polarity(flops))
        if top_netlist.name == "4_place.v":
            print("scan-shift: chains 9:8 are stitched after placement, so 4_place.v carries only the bands' chains")
            unstitched = [8, 9]
        elif not TOP_REPORT.is_file():
            fail(f"missing {TOP_REPORT.relative_to(ROOT)}")
        else:
            top_chains = read_chains(TOP_REPORT)
            check_report(top_chains, top_netlist.read_text(), TOP_REPORT)
            for chain, flops in top_chains.items():
                port = chain if chain >= 8 else 8 + chain
                expected[port] = (f"top chain {chain}", len(flops), chain_polarity(flops))
    print("scan-shift: netlists " + ", ".join(str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)
                                              for path in netlists))

    # Write the file list and run
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(str(path) for path in [TESTBENCH, *models, *netlists, *args.cells]) + "\n")
    top = "scan_shift_band_tb" if args.level == "ndc_band" else "scan_shift_top_tb"
    plusargs = [f"+length{chain}={length}" for chain, (_, length, _) in expected.items()]
    plusargs += [f"+invert{chain}={polarity}" for chain, (_, _, polarity) in expected.items()]
    command = simulator + ["-f", str(file_list), "--top", top] + plusargs
    print("scan-shift: " + " ".join(shlex.quote(word) for word in command))
    results = {}
    log_path = args.out / "simulation.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.out)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            match = re.match(r"chain (\d+) length \d+ measured (\S+) polarity \S+ measured (\S+) .* (PASS|FAIL)$",
                             line.strip())
            if match:
                results[int(match.group(1))] = match.group(4, 2, 3)
        status = process.wait()

    # Summarize each chain
    print()
    print(f"{'chain':>5}  {'through':<18} {'length':>6} {'measured':>8}  {'polarity':<9} {'measured':<9}  result")
    for chain, (source, length, polarity) in sorted(expected.items()):
        result, measured, measured_polarity = results.get(chain, ("FAIL", "-", "-"))
        print(f"{chain:>5}  {source:<18} {length:>6} {measured:>8}  {'inverting' if polarity else 'true':<9} "
              f"{measured_polarity:<9}  {result}")
    for chain in unstitched:
        print(f"{chain:>5}  {'top':<18} {'-':>6} {'-':>8}  {'-':<9} {'-':<9}  not stitched")
    failed = [chain for chain in expected if results.get(chain, ("FAIL",))[0] != "PASS"]
    print(f"scan-shift: {len(expected)} chains, {len(failed)} failed, simulator exit {status}, "
          f"{time.time() - start:.0f} s, log {log_path}")
    if failed or status != 0:
        print("scan-shift: FAIL")
        sys.exit(1)
    print("scan-shift: PASS")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        fail(str(error))
