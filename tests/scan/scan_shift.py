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

from scan_netlist import Netlist, NetlistError, check_chain, get_pin, instance_span, read_report, set_cell, set_pin

ROOT = Path(__file__).resolve().parents[2]
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"


def fail(message):
    # Exit with 2 when the run cannot be judged, because the doctored runs pass only on a judged failure's 1.
    print(f"scan-shift: {message}")
    print("scan-shift: FAIL, the run could not be judged")
    sys.exit(2)


def show(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def check_report(chains, netlist, report):
    missing = [element.name for elements in chains.values() for element in elements if element.name not in netlist.cells]
    count = sum(1 for elements in chains.values() for element in elements if element.kind == "flop")
    latches = sum(1 for elements in chains.values() for element in elements if element.kind == "lockup")
    print(f"scan-shift: {report.name} lists {len(chains)} chains of {count} flops and {latches} lockup latches, "
          + (f"{len(missing)} not in the netlist, first {missing[0]}" if missing else "all found in the netlist"))


def check_connections(netlist, chains, ports, label):
    """Compare each chain of the report with the netlist's scan path, and return the failed chains and polarities."""
    failed = []
    polarities = {}
    for chain, elements in sorted(chains.items()):
        scan_in, scan_out = ports[chain]
        faults, _inverted, polarity = check_chain(netlist, elements, scan_in, scan_out)
        # A miswired chain has no traced polarity, so it is taken from the report, one inversion a flop.
        polarities[chain] = polarity if not faults else sum(1 for element in elements if element.kind == "flop") % 2
        latches = sum(1 for element in elements if element.kind == "lockup")
        if faults:
            failed.append(chain)
            print(f"scan-shift: {label} chain {chain} ({scan_in} to {scan_out}) connections FAIL, {len(faults)} faults")
            for fault in faults[:5]:
                print(f"scan-shift:   {fault}")
        else:
            print(f"scan-shift: {label} chain {chain} ({scan_in} to {scan_out}) connections pass, "
                  f"{len(elements) - latches} flops and {latches} lockup latches as the report lists them")
    return failed, polarities


def lockups(elements):
    return [(index, element) for index, element in enumerate(elements) if element.kind == "lockup"]


def break_chains(text, chains):
    """Cut the scan input of one flop in chain 0 and swap two flops' scan inputs in chain 1."""
    flops = {chain: [element.name for element in elements if element.kind == "flop"] for chain, elements in chains.items()}
    cut = flops[0][len(flops[0]) // 2]
    text = set_pin(text, cut, "SI", "1'b0")
    print(f"scan-shift: chain 0 cut at {cut}, its scan input tied low")
    first = flops[1][len(flops[1]) // 3]
    second = flops[1][len(flops[1]) // 3 + 5]
    first_net = get_pin(text, first, "SI")
    second_net = get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    print(f"scan-shift: chain 1 scan inputs of {first} and {second} swapped")
    return text


def break_lockups(text, chains):
    """Tie the clock of chain 0's first lockup latch high, and cut the data input of chain 1's."""
    if not lockups(chains[0]) or not lockups(chains[1]):
        raise NetlistError("the chain report lists no lockup latch in chain 0 or chain 1")
    closed = lockups(chains[0])[0][1].name
    text = set_pin(text, closed, "CLK", "1'b1")
    print(f"scan-shift: chain 0 lockup latch {closed} has its clock tied high, so it never opens")
    cut = lockups(chains[1])[0][1].name
    text = set_pin(text, cut, "D", "1'b0")
    print(f"scan-shift: chain 1 lockup latch {cut} has its data input tied low")
    return text


def misclock_lockups(text, chains):
    """Move chain 0's first lockup latch to the next flop's clock, and make chain 1's open while its clock is high."""
    if not lockups(chains[0]) or not lockups(chains[1]):
        raise NetlistError("the chain report lists no lockup latch in chain 0 or chain 1")
    index, latch = lockups(chains[0])[0]
    capture = chains[0][index + 1].name
    net = get_pin(text, capture, "CLK")
    text = set_pin(text, latch.name, "CLK", net)
    print(f"scan-shift: chain 0 lockup latch {latch.name} moved to {net}, the clock of {capture} after it")
    latch = lockups(chains[1])[0][1].name
    cell = re.search(r"\n\s*(\w+)\s+" + re.escape(latch) + r"\s*\(", text).group(1)
    text = set_cell(text, latch, cell.replace("DLL", "DHL"))
    print(f"scan-shift: chain 1 lockup latch {latch} swapped from {cell} to {cell.replace('DLL', 'DHL')}")
    return text


def bypass_lockups(text, chains):
    """Take out the first lockup latch of each chain and join the flops on either side of it."""
    for chain in (0, 1):
        if not lockups(chains[chain]):
            raise NetlistError(f"the chain report lists no lockup latch in chain {chain}")
        index, latch = lockups(chains[chain])[0]
        capture = chains[chain][index + 1].name
        text = set_pin(text, capture, "SI", get_pin(text, latch.name, "D"))
        start, end = instance_span(text, latch.name)
        text = text[:start] + text[end:]
        print(f"scan-shift: chain {chain} lockup latch {latch.name} taken out, {capture} joined to the flop ahead of it")
    return text


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--level", default="ndc_band", choices=["ndc_band", "ndc_top"])
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--cells", nargs="+", type=Path, required=True, help="cell model files")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder of both levels")
    parser.add_argument("--chain-report", default="5_2_scan_chains.rpt", help="name of the scan stage's chain report")
    doctors = parser.add_mutually_exclusive_group()
    doctors.add_argument("--break-chains", action="store_true", help="run a doctored copy with two broken chains")
    doctors.add_argument("--break-lockups", action="store_true",
                         help="run a doctored copy with one lockup latch never open and one cut off")
    doctors.add_argument("--bypass-lockups", action="store_true",
                         help="run a doctored copy without the first lockup latch of each chain")
    doctors.add_argument("--misclock-lockups", action="store_true",
                         help="run a doctored copy with one lockup latch on the wrong clock and one on the wrong phase")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.build = args.build.resolve()
    args.cells = [path.resolve() for path in args.cells]
    start = time.time()

    simulator = os.environ.get("SIM_NETLIST", "").split()
    if not simulator:
        fail("SIM_NETLIST gives no simulator command")
    for model in args.cells + SRAM_MODELS:
        if not model.is_file():
            fail(f"missing model {model}")
    band_netlist = args.build / "ndc_band/6_final.v"
    band_report = args.build / "ndc_band/reports" / args.chain_report
    top_report = args.build / "ndc_top/reports" / args.chain_report
    for needed in (band_netlist, band_report):
        if not needed.is_file():
            fail(f"missing {show(needed)}")

    # Expected chains of the partition
    band_chains = read_report(band_report)
    if sorted(band_chains) != [0, 1]:
        fail(f"{band_report.name} lists chains {sorted(band_chains)}, not 0 and 1")
    band_text = band_netlist.read_text()
    check_report(band_chains, Netlist(band_text), band_report)
    args.out.mkdir(parents=True, exist_ok=True)
    doctor = break_chains if args.break_chains else break_lockups if args.break_lockups else \
        bypass_lockups if args.bypass_lockups else misclock_lockups if args.misclock_lockups else None
    if doctor:
        band_text = doctor(band_text, band_chains)
        band_netlist = args.out / "ndc_band_doctored.v"
        band_netlist.write_text(band_text)

    # Check the report against the partition's scan path
    band_ports = {chain: (f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in (0, 1)}
    miswired, band_polarity = check_connections(Netlist(band_text), band_chains, band_ports, "ndc_band")

    # Expected chains of the level
    # The top's port 2N+j carries chain j of band N, and ports 9:8 the top's own chains.
    expected = {}
    unstitched = []
    band_flops = {chain: sum(1 for element in elements if element.kind == "flop")
                  for chain, elements in band_chains.items()}
    if args.level == "ndc_band":
        netlists = [band_netlist]
        models = []
        for chain in band_chains:
            expected[chain] = (f"band chain {chain}", band_flops[chain], band_polarity[chain])
    else:
        candidates = [args.build / "ndc_top" / name for name in ("6_final.v", "5_2_scan.v", "4_place.v")]
        present = [path for path in candidates if path.is_file()]
        if not present:
            fail("missing build/ndc_top/6_final.v, 5_2_scan.v and 4_place.v")
        top_netlist = max(present, key=lambda path: path.stat().st_mtime)
        netlists = [top_netlist, band_netlist]
        models = SRAM_MODELS
        miswired = [2 * band + chain for band in range(4) for chain in miswired]
        for band in range(4):
            for chain in band_chains:
                expected[2 * band + chain] = (f"u_band{band} chain {chain}", band_flops[chain], band_polarity[chain])
        if top_netlist.name == "4_place.v":
            print("scan-shift: the top's chains are stitched after placement, so 4_place.v carries only the bands' chains")
            unstitched = [8, 9]
        elif not top_report.is_file():
            fail(f"missing {show(top_report)}")
        else:
            top_chains = read_report(top_report)
            if sorted(top_chains) != [0, 1]:
                fail(f"{top_report.name} lists chains {sorted(top_chains)}, not 0 and 1")
            top_parsed = Netlist(top_netlist.read_text())
            check_report(top_chains, top_parsed, top_report)
            top_ports = {chain: (f"scan_in[{8 + chain}]", f"scan_out[{8 + chain}]") for chain in (0, 1)}
            failed, top_polarity = check_connections(top_parsed, top_chains, top_ports, "ndc_top")
            miswired += [8 + chain for chain in failed]
            for chain, elements in top_chains.items():
                flops = sum(1 for element in elements if element.kind == "flop")
                expected[8 + chain] = (f"top chain {chain}", flops, top_polarity[chain])
    print("scan-shift: netlists " + ", ".join(show(path) for path in netlists))

    # Write the file list and run
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(str(path) for path in [TESTBENCH, *models, *netlists, *args.cells]) + "\n")
    top = "scan_shift_band_tb" if args.level == "ndc_band" else "scan_shift_top_tb"
    plusargs = [f"+length{chain}={length}" for chain, (_, length, _) in expected.items()]
    plusargs += [f"+invert{chain}={polarity}" for chain, (_, _, polarity) in expected.items()]
    command = simulator + ["-f", str(file_list), "--top", top] + plusargs
    print("scan-shift: " + " ".join(shlex.quote(word) for word in command))
    results = {}
    latch_model = None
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
            model = re.match(r"latch model: .* (PASS|FAIL)$", line.strip())
            if model:
                latch_model = model.group(1) if latch_model in (None, "PASS") else latch_model
        status = process.wait()

    # Summarize each chain
    print()
    print(f"{'chain':>5}  {'through':<18} {'length':>6} {'measured':>8}  {'polarity':<9} {'measured':<9}  "
          f"{'wiring':<7} result")
    for chain, (source, length, polarity) in sorted(expected.items()):
        result, measured, measured_polarity = results.get(chain, ("FAIL", "-", "-"))
        wiring = "FAIL" if chain in miswired else "pass"
        print(f"{chain:>5}  {source:<18} {length:>6} {measured:>8}  {'inverting' if polarity else 'true':<9} "
              f"{measured_polarity:<9}  {wiring:<7} {'FAIL' if wiring == 'FAIL' else result}")
    for chain in unstitched:
        print(f"{chain:>5}  {'top':<18} {'-':>6} {'-':>8}  {'-':<9} {'-':<9}  {'-':<7} not stitched")
    failed = [chain for chain in expected if results.get(chain, ("FAIL",))[0] != "PASS"]
    print(f"scan-shift: lockup latch model {latch_model or 'not run'}")
    print(f"scan-shift: {len(expected)} chains, {len(failed)} failed in the simulation, {len(miswired)} "
          f"with connections unlike the report, simulator exit {status}, {time.time() - start:.0f} s, log {log_path}")
    if failed or miswired or status != 0 or latch_model != "PASS":
        print("scan-shift: FAIL")
        sys.exit(1)
    print("scan-shift: PASS")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        fail(str(error))
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
