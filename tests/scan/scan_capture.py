#!/usr/bin/env python3
# Scan capture through the band's clock gates

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

from scan_netlist import NetlistError, missing_flops, read_chains, set_pin

ROOT = Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build/ndc_band/6_final.v"
REPORT = ROOT / "build/ndc_band/reports/5_1_scan_chains.rpt"
TESTBENCH = ROOT / "tests/scan/scan_capture_tb.sv"
GATES = {"coef": "u_coef.u_coef_gate.u_cell", "pack": "u_capture.u_pack_gate.u_cell"}
SEED = 1
TIMEOUT = 900


class Unjudged(Exception):
    pass


def register_bits(name, width=None):
    return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def bit_values(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


def assign(target, name, value, width=None):
    names = register_bits(name, width)
    values = [value] if width is None else bit_values(value, width)
    target.update(zip(names, values))


def build_cases(flops):
    """Return the cases in run order as dicts of load, capture pins and expected values."""
    generator = random.Random(SEED)
    active = generator.getrandbits(90)
    shadow = active ^ ((1 << 90) - 1)
    first_half = generator.getrandbits(64)
    raw = first_half ^ ((1 << 64) - 1)
    word = ((raw << 64) | first_half) ^ ((1 << 128) - 1)
    quiet_pins = {"kern_apply": 0, "kern_load": 0, "rst_s": 0, "div_rst": 0, "cap_start": 0, "din_valid": 0, "din": 0}
    cases = []

    # Return every flop without a capture
    load = {flop: generator.getrandbits(1) for flop in flops}
    cases.append({"name": "load-check", "gate": "-", "capture": False, "load": load, "pins": quiet_pins,
                  "expect": {"every flop": dict(load)}, "sources": "-"})

    # Active set behind the coefficient gate
    # The pins hold apply_q, rst, load_q and rst_h at their loaded values, so no source moves on the capture edge.
    for apply_q in (0, 1):
        load = {}
        assign(load, "u_coef.coef", active, 90)
        assign(load, "u_coef.shadow", shadow, 90)
        assign(load, "u_coef.apply_q", apply_q)
        assign(load, "u_divider.rst", 0)
        assign(load, "u_coef.load_q", 0)
        assign(load, "u_divider.rst_h", 0)
        expect = {"u_coef.coef": {}, "enable sources": {}}
        assign(expect["u_coef.coef"], "u_coef.coef", shadow if apply_q else active, 90)
        assign(expect["enable sources"], "u_coef.apply_q", apply_q)
        assign(expect["enable sources"], "u_divider.rst", 0)
        cases.append({"name": "coef-open" if apply_q else "coef-closed", "gate": "coef", "capture": True,
                      "load": load, "pins": dict(quiet_pins, kern_apply=apply_q), "expect": expect,
                      "sources": f"apply_q {apply_q}, rst 0"})

    # Packing registers behind the capture packing gate
    # phase 0 is held across the edge by div_rst_q, while phase 1 toggles to 0 on it. din holds raw, so selected
    # (raw, with source 0) is the same before and after the edge.
    for busy in (0, 1):
        for phase in (0, 1):
            load = {}
            assign(load, "u_capture.first_half", first_half, 64)
            assign(load, "u_capture.cap_wdata", word, 128)
            assign(load, "u_input.raw", raw, 64)
            assign(load, "u_capture.busy", busy)
            for name in ("u_capture.start_q", "u_capture.armed", "u_divider.rst", "u_divider.rst_h",
                         "u_capture.source"):
                assign(load, name, 0)
            assign(load, "u_capture.count", 0, 8)
            assign(load, "u_divider.phase", phase)
            assign(load, "u_divider.div_rst_q", 1 - phase)
            expect = {"u_capture.first_half": {}, "u_capture.cap_wdata": {}, "enable sources": {}}
            loads_first = busy and phase == 0
            loads_word = busy and phase == 1
            assign(expect["u_capture.first_half"], "u_capture.first_half", raw if loads_first else first_half, 64)
            assign(expect["u_capture.cap_wdata"], "u_capture.cap_wdata",
                   ((raw << 64) | first_half) if loads_word else word, 128)
            assign(expect["enable sources"], "u_capture.busy", busy)
            for name in ("u_capture.start_q", "u_capture.armed", "u_divider.rst"):
                assign(expect["enable sources"], name, 0)
            cases.append({"name": f"pack-{'open' if busy else 'closed'}-phase{phase}", "gate": "pack",
                          "capture": True, "load": load,
                          "pins": dict(quiet_pins, div_rst=1 - phase, din_valid=1, din=raw), "expect": expect,
                          "sources": f"busy {busy}, start_q 0, armed 0, rst 0, phase {phase}"})
    return cases


def load_streams(chains, shifts, load):
    """Return the scan_in bits of each chain, first shift first."""
    streams = []
    for chain in sorted(chains):
        flops = chains[chain]
        bits = []
        for shift in range(shifts):
            position = shifts - 1 - shift
            if position < len(flops):
                name, inverted = flops[position]
                bits.append(str(load.get(name, 0) ^ inverted))
            else:
                bits.append("0")
        streams.append("".join(bits))
    return streams


def decode_unload(flops, bits):
    """Return each flop's captured value from the scan_out bits, None where unknown."""
    length = len(flops)
    last_inverted = flops[-1][1]
    values = {}
    for position, (name, inverted) in enumerate(flops):
        bit = bits[length - 1 - position]
        values[name] = None if bit not in "01" else int(bit) ^ inverted ^ last_inverted ^ 1
    return values


def run(args):
    start = time.time()
    simulator = os.environ.get("SIM_NETLIST", "").split()
    if not simulator:
        raise Unjudged("SIM_NETLIST gives no simulator command")
    for model in args.cells:
        if not model.is_file():
            raise Unjudged(f"missing model {model}")
    for needed in (NETLIST, REPORT):
        if not needed.is_file():
            raise Unjudged(f"missing {os.path.relpath(needed, ROOT)}")

    # Read the chains
    # Flops are named by register bit, without the cell's suffix from synthesis.
    report_chains = read_chains(REPORT)
    text = NETLIST.read_text()
    missing = missing_flops(report_chains, text)
    if missing:
        raise Unjudged(f"{len(missing)} flops of the chain report are not in the netlist, first {missing[0]}")
    if sorted(report_chains) != [0, 1]:
        raise Unjudged(f"the chain report lists chains {sorted(report_chains)}, not 0 and 1")
    chains = {chain: [(flop.split("$")[0], inverted) for flop, inverted in flops]
              for chain, flops in report_chains.items()}
    flops = [name for chain in sorted(chains) for name, _ in chains[chain]]
    shifts = max(len(chain) for chain in chains.values())
    print(f"scan-capture: {REPORT.name} lists chains of {len(chains[0])} and {len(chains[1])} flops, "
          f"all found in the netlist")

    # Doctor the gates
    args.out.mkdir(parents=True, exist_ok=True)
    netlist = NETLIST
    if args.tie_enable:
        for gate in GATES.values():
            text = set_pin(text, gate, "ENA", "1'b0")
            print(f"scan-capture: {gate} has its ENA pin tied low")
        netlist = args.out / "ndc_band_doctored.v"
        netlist.write_text(text)

    # Write the cases
    cases = build_cases(flops)
    known = set(flops)
    for case in cases:
        named = list(case["load"]) + [name for group in case["expect"].values() for name in group]
        absent = [name for name in named if name not in known]
        if absent:
            raise Unjudged(f"case {case['name']} names {len(absent)} register bits that no chain holds, "
                           f"first {absent[0]}")
    case_path = args.out / "cases.txt"
    with open(case_path, "w") as case_file:
        case_file.write(f"{len(cases)} {shifts}\n")
        for case in cases:
            pins = case["pins"]
            case_file.write(f"{case['name']} {int(case['capture'])} {pins['kern_apply']} {pins['kern_load']} "
                            f"{pins['rst_s']} {pins['div_rst']} {pins['cap_start']} {pins['din_valid']} "
                            f"{pins['din']:016x}\n")
            for stream in load_streams(chains, shifts, case["load"]):
                case_file.write(stream + "\n")
    print(f"scan-capture: {len(cases)} cases of {shifts} load and {shifts} unload shifts in {case_path.name}")

    # Simulate
    unload_path = args.out / "unload.txt"
    unload_path.unlink(missing_ok=True)
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(str(path) for path in [TESTBENCH, netlist, *args.cells]) + "\n")
    command = simulator + ["-f", str(file_list), "--top", "scan_capture_tb", f"+cases={case_path}",
                           f"+unload={unload_path}"]
    print("scan-capture: " + " ".join(shlex.quote(word) for word in command))
    log_path = args.out / "simulation.log"
    simulated = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=args.out, start_new_session=True)
        timer = threading.Timer(TIMEOUT, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
        status = process.wait()
        timer.cancel()
    if time.time() - simulated >= TIMEOUT:
        raise Unjudged(f"the simulation was stopped after {TIMEOUT} s")
    if status != 0:
        raise Unjudged(f"the simulator exited with {status}, log {log_path}")
    if not unload_path.is_file():
        raise Unjudged(f"the simulation wrote no {unload_path.name}")

    # Read the unloads
    captured = {}
    gates = {}
    for line in unload_path.read_text().splitlines():
        match = re.fullmatch(r"unload (\S+) ([01]) ([01x]+)", line)
        gate_match = re.fullmatch(r"gates (\S+) ([01xz]) (\d+) ([01xz]) (\d+)", line)
        if match:
            name, chain, bits = match.group(1), int(match.group(2)), match.group(3)
            if len(bits) != shifts:
                raise Unjudged(f"case {name} chain {chain} unloaded {len(bits)} bits, not {shifts}")
            captured.setdefault(name, {}).update(decode_unload(chains[chain], bits))
        elif gate_match:
            gates[gate_match.group(1)] = gate_match.group(2, 3, 4, 5)
        else:
            raise Unjudged(f"unparsed line in {unload_path.name}: {line[:60]}")
    for case in cases:
        if case["name"] not in captured or len(captured[case["name"]]) != len(flops):
            raise Unjudged(f"case {case['name']} was not unloaded from both chains")

    # Judge each case
    # The load check must return every flop, or no capture case can be judged.
    results = []
    for case in cases:
        values = captured[case["name"]]
        groups = []
        failed = False
        for group, expected in case["expect"].items():
            wrong = [name for name, value in expected.items() if values[name] != value]
            unknown = [name for name in wrong if values[name] is None]
            failed = failed or bool(wrong)
            if wrong:
                groups.append(f"{group} {len(wrong)} of {len(expected)} wrong"
                              + (f" ({len(unknown)} unknown)" if unknown else "") + f", first {wrong[0]}")
            else:
                groups.append(f"{group} {len(expected)} right")
        if case["name"] == "load-check" and failed:
            raise Unjudged("the load check did not return every flop: " + "; ".join(groups))
        enable, pulses = "-", "-"
        if case["gate"] in ("coef", "pack"):
            seen = gates.get(case["name"])
            if seen is None:
                raise Unjudged(f"case {case['name']} has no gate record")
            enable, pulses = (seen[0], seen[1]) if case["gate"] == "coef" else (seen[2], seen[3])
        judged = {name for group in case["expect"].values() for name in group}
        changed = sum(1 for name in flops if name not in judged and values[name] != case["load"].get(name, 0))
        if case["capture"]:
            groups.append(f"{changed} other flops changed")
        results.append((case, enable, pulses, groups, "FAIL" if failed else "PASS"))
        print(f"scan-capture: {case['name']}: {'; '.join(groups)}: {'FAIL' if failed else 'PASS'}")

    # Summarize
    print()
    print(f"{'case':<20} {'sources':<46} {'ENA':>3} {'pulses':>6}  result")
    for case, enable, pulses, _groups, result in results:
        print(f"{case['name']:<20} {case['sources']:<46} {enable:>3} {pulses:>6}  {result}")
    failed = [case["name"] for case, *_rest, result in results if result != "PASS"]
    print(f"scan-capture: {len(results)} cases, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else "") + f", {time.time() - start:.0f} s, log {log_path}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Capture through the band's clock gates in its routed netlist")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--cells", nargs="+", type=Path, required=True, help="cell model files")
    parser.add_argument("--tie-enable", action="store_true", help="run a doctored copy whose two gates have ENA tied low")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.cells = [path.resolve() for path in args.cells]
    try:
        passed = run(args)
    except (Unjudged, NetlistError) as error:
        print(f"scan-capture: {error}")
        print("scan-capture: FAIL, the run could not be judged")
        sys.exit(2)
    except Exception as error:
        # Exit with 2 on a crash, because the doctored run passes on a judged failure's 1.
        print(f"scan-capture: {type(error).__name__}: {error}")
        print("scan-capture: FAIL, the run could not be judged")
        sys.exit(2)
    print(f"scan-capture: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
