#!/usr/bin/env python3
# Scan capture through every clock gate of a level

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

from scan_netlist import Netlist, NetlistError, check_chain, read_report, set_pin

ROOT = Path(__file__).resolve().parents[2]
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
TESTBENCH = ROOT / "tests/scan/scan_capture_tb.sv"
SEED = 1
TIMEOUT = 900
KSET_W = 90

# Clock gate cells in the order in which the testbench records them
GATES = {
    "ndc_band": {"data": "u_coef.u_data_gate.u_cell", "shadow": "u_coef.u_shadow_gate.u_cell",
                 "coef": "u_coef.u_coef_gate.u_cell", "pack": "u_capture.u_pack_gate.u_cell"},
    "ndc_top": {"trainer": "u_trainer.u_gate.u_cell", "read": "u_kernel.u_read_gate.u_cell"},
}

# Pins that each case holds, least significant first, as the testbench packs them
PINS = {
    "ndc_band": [("kern_apply", 1), ("kern_load", 1), ("rst_s", 1), ("div_rst", 1), ("cap_start", 1),
                 ("din_valid", 1), ("din", 64), ("kern_data", KSET_W)],
    "ndc_top": [("rst_n", 1), ("presetn", 1), ("hold_rdata", 1), ("kernel0_rdata", 64), ("kernel1_rdata", 64)],
}

# Chain ports of each level
PORTS = {"ndc_band": (0, 1), "ndc_top": (8, 9)}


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


def ones(width):
    return (1 << width) - 1


def case(name, gate, load, pins, expect, sources, enable=None):
    return {"name": name, "gate": gate, "capture": True, "load": load, "pins": pins, "expect": expect,
            "sources": sources, "enable": enable}


def band_cases(flops, generator):
    """Return the partition's cases in run order."""
    quiet = {"kern_apply": 0, "kern_load": 0, "rst_s": 0, "div_rst": 0, "cap_start": 0, "din_valid": 0, "din": 0,
             "kern_data": 0}
    cases = []

    # Return every flop without a capture
    load = {flop: generator.getrandbits(1) for flop in flops}
    cases.append({"name": "load-check", "gate": "-", "capture": False, "load": load, "pins": quiet,
                  "expect": {"every flop": dict(load)}, "sources": "-", "enable": None})

    # Kernel data behind the data gate
    # phase toggles on the edge whatever the case, so only kern_load, a pin, is held as a source.
    data = generator.getrandbits(KSET_W)
    for phase, kern_load in ((1, 0), (0, 1), (1, 1)):
        opened = phase and kern_load
        load = {}
        assign(load, "u_coef.data_q", data, KSET_W)
        assign(load, "u_divider.phase", phase)
        assign(load, "u_divider.div_rst_q", 1 - phase)
        expect = {"u_coef.data_q": {}}
        assign(expect["u_coef.data_q"], "u_coef.data_q", data ^ ones(KSET_W) if opened else data, KSET_W)
        name = "data-open" if opened else f"data-closed-phase{phase}"
        cases.append(case(name, "data", load,
                          dict(quiet, kern_load=kern_load, div_rst=1 - phase, kern_data=data ^ ones(KSET_W)),
                          expect, f"phase {phase}, kern_load {kern_load}"))

    # Shadow set behind the shadow gate
    # phase is held at 0 by div_rst, so load_q and rst_h hold and the data gate stays closed.
    data = generator.getrandbits(KSET_W)
    for load_q, rst_h in ((0, 0), (1, 0), (0, 1)):
        shadow = ones(KSET_W) if rst_h else data ^ ones(KSET_W)
        load = {}
        assign(load, "u_coef.data_q", data, KSET_W)
        assign(load, "u_coef.shadow", shadow, KSET_W)
        assign(load, "u_coef.load_q", load_q)
        assign(load, "u_divider.rst_h", rst_h)
        assign(load, "u_divider.phase", 0)
        assign(load, "u_divider.div_rst_q", 1)
        expect = {"u_coef.shadow": {}, "enable sources": {}}
        assign(expect["u_coef.shadow"], "u_coef.shadow", 0 if rst_h else data if load_q else shadow, KSET_W)
        assign(expect["enable sources"], "u_coef.load_q", load_q)
        assign(expect["enable sources"], "u_divider.rst_h", rst_h)
        name = "shadow-open-reset" if rst_h else "shadow-open-load" if load_q else "shadow-closed"
        cases.append(case(name, "shadow", load, dict(quiet, div_rst=1, rst_s=rst_h), expect,
                          f"load_q {load_q}, rst_h {rst_h}"))

    # Active set behind the coefficient gate
    # The pins hold apply_q and rst at their loaded values, so no source moves on the capture edge.
    active = generator.getrandbits(KSET_W)
    shadow = active ^ ones(KSET_W)
    for apply_q, rst in ((0, 0), (1, 0), (0, 1)):
        load = {}
        assign(load, "u_coef.coef", ones(KSET_W) if rst else active, KSET_W)
        assign(load, "u_coef.shadow", shadow, KSET_W)
        assign(load, "u_coef.apply_q", apply_q)
        assign(load, "u_divider.rst", rst)
        assign(load, "u_coef.load_q", 0)
        assign(load, "u_divider.rst_h", 0)
        expect = {"u_coef.coef": {}, "enable sources": {}}
        assign(expect["u_coef.coef"], "u_coef.coef", 0 if rst else shadow if apply_q else active, KSET_W)
        assign(expect["enable sources"], "u_coef.apply_q", apply_q)
        assign(expect["enable sources"], "u_divider.rst", rst)
        name = "coef-open-reset" if rst else "coef-open" if apply_q else "coef-closed"
        cases.append(case(name, "coef", load, dict(quiet, kern_apply=apply_q, rst_s=rst), expect,
                          f"apply_q {apply_q}, rst {rst}"))

    # Packing registers behind the capture packing gate
    # phase 0 is held across the edge by div_rst_q, while phase 1 toggles to 0 on it. din holds raw, so selected
    # (raw, with source 0) is the same before and after the edge.
    first_half = generator.getrandbits(64)
    raw = first_half ^ ones(64)
    word = ((raw << 64) | first_half) ^ ones(128)
    variants = [("closed-phase0", {}, 0), ("closed-phase1", {}, 1), ("open-phase0", {"busy": 1}, 0),
                ("open-phase1", {"busy": 1}, 1), ("open-start", {"start_q": 1}, 0), ("open-armed", {"armed": 1}, 0)]
    for label, sources, phase in variants:
        opened = bool(sources)
        load = {}
        assign(load, "u_capture.first_half", first_half, 64)
        assign(load, "u_capture.cap_wdata", word, 128)
        assign(load, "u_input.raw", raw, 64)
        for name in ("busy", "start_q", "armed"):
            assign(load, f"u_capture.{name}", sources.get(name, 0))
        for name in ("u_divider.rst", "u_divider.rst_h", "u_capture.source"):
            assign(load, name, 0)
        assign(load, "u_capture.count", 0, 8)
        assign(load, "u_divider.phase", phase)
        assign(load, "u_divider.div_rst_q", 1 - phase)
        expect = {"u_capture.first_half": {}, "u_capture.cap_wdata": {}}
        assign(expect["u_capture.first_half"], "u_capture.first_half",
               raw if opened and phase == 0 else first_half, 64)
        assign(expect["u_capture.cap_wdata"], "u_capture.cap_wdata",
               ((raw << 64) | first_half) if opened and phase == 1 else word, 128)
        if label.startswith("open-phase") or label.startswith("closed"):
            expect["enable sources"] = {}
            for name in ("busy", "start_q", "armed"):
                assign(expect["enable sources"], f"u_capture.{name}", sources.get(name, 0))
            assign(expect["enable sources"], "u_divider.rst", 0)
        described = ", ".join(f"{name} {sources.get(name, 0)}" for name in ("busy", "start_q", "armed"))
        cases.append(case(f"pack-{label}", "pack", load,
                          dict(quiet, div_rst=1 - phase, din_valid=1, din=raw), expect,
                          f"{described}, rst 0, phase {phase}"))
    return cases


def top_cases(flops, generator):
    """Return the top's cases in run order."""
    quiet = {"rst_n": 1, "presetn": 1, "hold_rdata": 0, "kernel0_rdata": 0, "kernel1_rdata": 0}
    cases = []

    # Return every flop without a capture
    load = {flop: generator.getrandbits(1) for flop in flops}
    cases.append({"name": "load-check", "gate": "-", "capture": False, "load": load, "pins": quiet,
                  "expect": {"every flop": dict(load)}, "sources": "-", "enable": None})

    # Trainer behind its gate
    # rst_trainer reloads top_rst_s_2 on h_phase, so both are loaded alike. fit_start reloads fit_pending in
    # its window, so both are loaded alike too. The slot counter counts on every edge of the gated clock.
    trainer = [flop for flop in flops if flop.startswith("u_trainer.")]
    slot = 5
    variants = [("closed", {}), ("open-start", {"start": 1}), ("open-busy", {"busy": 1}), ("open-done", {"done": 1}),
                ("open-reset", {"reset": 1})]
    for label, sources in variants:
        load = {flop: generator.getrandbits(1) for flop in trainer} if label == "closed" else {}
        assign(load, "u_trainer.u_control.state", sources.get("busy", 0), 4)
        assign(load, "u_trainer.u_control.done", sources.get("done", 0))
        assign(load, "u_trainer.u_control.slot", slot, 7)
        for name in ("u_core.fit_start", "u_core.fit_pending"):
            assign(load, name, sources.get("start", 0))
        for name in ("u_clock_reset.rst_trainer", "u_clock_reset.top_rst_s_2"):
            assign(load, name, sources.get("reset", 0))
        if label == "closed":
            expect = {"u_trainer": {flop: load[flop] for flop in trainer}}
        else:
            expect = {"u_trainer.u_control.slot": {}}
            assign(expect["u_trainer.u_control.slot"], "u_trainer.u_control.slot", 0 if sources.get("reset") else slot + 1, 7)
        if label in ("open-done", "open-reset"):
            expect["u_trainer.u_control.done"] = {"u_trainer.u_control.done": 0}
        expect["enable sources"] = {}
        for name in ("u_core.fit_start", "u_clock_reset.rst_trainer"):
            assign(expect["enable sources"], name, load[name])
        described = ", ".join(f"{name} {sources.get(name, 0)}" for name in ("start", "busy", "done", "reset"))
        cases.append(case(f"trainer-{label}", "trainer", load, dict(quiet), expect, described))

    # Kernel swap data behind the read gate
    # The kernel memories' read data is forced for the capture, because the memory model reads unknown
    # without a read on the edge before. read_sent and sent_index are loaded like read_back and back_index,
    # so both hold across the edge.
    words = [generator.getrandbits(64), generator.getrandbits(64)]
    for label, read_back, index in (("closed", 0, 0), ("open-word0", 1, 0), ("open-word1", 1, 3)):
        word, odd = index >> 1, index & 1
        width = min(64, KSET_W - 64 * word)
        loaded = {}
        for band in (odd, 2 + odd):
            if read_back:
                start = band * KSET_W + 64 * word
                for bit in range(width):
                    loaded[f"u_kernel.kern_data[{start + bit}]"] = (words[band // 2] >> bit) & 1
        kern_data = generator.getrandbits(4 * KSET_W)
        load = {}
        assign(load, "u_kernel.kern_data", kern_data, 4 * KSET_W)
        for name, value in loaded.items():
            load[name] = 1 - value
        for name in ("u_kernel.read_back", "u_kernel.read_sent"):
            assign(load, name, read_back)
        for name in ("u_kernel.back_index", "u_kernel.sent_index"):
            assign(load, name, index, 2)
        for name in ("u_clock_reset.rst_kernel_h", "u_clock_reset.top_rst_s_2"):
            assign(load, name, 0)
        expect = {"u_kernel.kern_data": {name: loaded.get(name, load[name])
                                         for name in register_bits("u_kernel.kern_data", 4 * KSET_W)},
                  "enable sources": {"u_kernel.read_back": read_back}}
        cases.append(case(f"read-{label}", "read", load,
                          dict(quiet, hold_rdata=1, kernel0_rdata=words[0], kernel1_rdata=words[1]), expect,
                          f"read_back {read_back}, back_index {index}"))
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


def decode_unload(flops, bits, polarity):
    """Return each flop's captured value from the scan_out bits, None where unknown."""
    length = len(flops)
    values = {}
    for position, (name, inverted) in enumerate(flops):
        bit = bits[length - 1 - position]
        # The flop's value reaches scan_out through the same inversions as scan_in reaches the chain's output,
        # less those that came before it.
        values[name] = None if bit not in "01" else int(bit) ^ inverted ^ polarity
    return values


def pack_pins(level, pins):
    value = 0
    offset = 0
    for name, width in PINS[level]:
        value |= (pins[name] & ones(width)) << offset
        offset += width
    return value, offset


def run(args):
    start = time.time()
    level = args.level
    simulator = os.environ.get("SIM_NETLIST", "").split()
    if not simulator:
        raise Unjudged("SIM_NETLIST gives no simulator command")
    for model in args.cells + SRAM_MODELS:
        if not model.is_file():
            raise Unjudged(f"missing model {model}")
    band_netlist = args.build / "ndc_band/6_final.v"
    netlist_path = args.build / level / "6_final.v"
    report = args.build / level / "reports" / args.chain_report
    for needed in {band_netlist, netlist_path, report}:
        if not needed.is_file():
            raise Unjudged(f"missing {needed}")

    # Read the chains and check them against the netlist
    # Flops are named by register bit, without the cell's suffix from synthesis.
    elements = read_report(report)
    if sorted(elements) != [0, 1]:
        raise Unjudged(f"the chain report lists chains {sorted(elements)}, not 0 and 1")
    text = netlist_path.read_text()
    netlist = Netlist(text)
    missing = [element.name for chain in elements.values() for element in chain if element.name not in netlist.cells]
    if missing:
        raise Unjudged(f"{len(missing)} instances of the chain report are not in the netlist, first {missing[0]}")
    chains = {}
    polarities = {}
    for chain, chain_elements in elements.items():
        port = PORTS[level][chain]
        faults, inverted, polarity = check_chain(netlist, chain_elements, f"scan_in[{port}]", f"scan_out[{port}]")
        if faults:
            raise Unjudged(f"chain {chain} is not wired as the report lists it: {faults[0]}")
        flops = [element.name for element in chain_elements if element.kind == "flop"]
        chains[chain] = [(name.split("$")[0], parity) for name, parity in zip(flops, inverted)]
        polarities[chain] = polarity
    flops = [name for chain in sorted(chains) for name, _ in chains[chain]]
    shifts = max(len(chain) for chain in chains.values())
    print(f"scan-capture: {report.name} lists chains of {len(chains[0])} and {len(chains[1])} flops, "
          f"wired as listed in {netlist_path.name}")

    # Doctor the gates
    args.out.mkdir(parents=True, exist_ok=True)
    if args.tie_enable:
        for gate in GATES[level].values():
            text = set_pin(text, gate, "ENA", "1'b0")
            print(f"scan-capture: {gate} has its ENA pin tied low")
        netlist_path = args.out / f"{level}_doctored.v"
        netlist_path.write_text(text)

    # Write the cases
    generator = random.Random(SEED)
    cases = band_cases(flops, generator) if level == "ndc_band" else top_cases(flops, generator)
    known = set(flops)
    for entry in cases:
        named = list(entry["load"]) + [name for group in entry["expect"].values() for name in group]
        absent = [name for name in named if name not in known]
        if absent:
            raise Unjudged(f"case {entry['name']} names {len(absent)} register bits that no chain holds, "
                           f"first {absent[0]}")
    case_path = args.out / "cases.txt"
    with open(case_path, "w") as case_file:
        case_file.write(f"{len(cases)} {shifts}\n")
        for entry in cases:
            value, width = pack_pins(level, entry["pins"])
            case_file.write(f"{entry['name']} {int(entry['capture'])} {value:0{(width + 3) // 4}x}\n")
            for stream in load_streams(chains, shifts, entry["load"]):
                case_file.write(stream + "\n")
    print(f"scan-capture: {len(cases)} cases of {shifts} load and {shifts} unload shifts in {case_path.name}")

    # Simulate
    unload_path = args.out / "unload.txt"
    unload_path.unlink(missing_ok=True)
    file_list = args.out / "files.f"
    sources = [TESTBENCH, netlist_path] + ([band_netlist, *SRAM_MODELS] if level == "ndc_top" else []) + args.cells
    file_list.write_text("\n".join(str(path) for path in sources) + "\n")
    top = "scan_capture_band_tb" if level == "ndc_band" else "scan_capture_top_tb"
    command = simulator + ["-f", str(file_list), "--top", top, f"+cases={case_path}", f"+unload={unload_path}"]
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
    gate_names = list(GATES[level])
    captured = {}
    gates = {}
    for line in unload_path.read_text().splitlines():
        match = re.fullmatch(r"unload (\S+) ([01]) ([01x]+)", line)
        gate_match = re.fullmatch(r"gates (\S+)((?: [01xz] \d+)+)", line)
        if match:
            name, chain, bits = match.group(1), int(match.group(2)), match.group(3)
            if len(bits) != shifts:
                raise Unjudged(f"case {name} chain {chain} unloaded {len(bits)} bits, not {shifts}")
            captured.setdefault(name, {}).update(decode_unload(chains[chain], bits, polarities[chain]))
        elif gate_match:
            words = gate_match.group(2).split()
            if len(words) != 2 * len(gate_names):
                raise Unjudged(f"case {gate_match.group(1)} records {len(words) // 2} gates, not {len(gate_names)}")
            gates[gate_match.group(1)] = {gate: (words[2 * index], words[2 * index + 1])
                                          for index, gate in enumerate(gate_names)}
        else:
            raise Unjudged(f"unparsed line in {unload_path.name}: {line[:60]}")
    for entry in cases:
        if entry["name"] not in captured or len(captured[entry["name"]]) != len(flops):
            raise Unjudged(f"case {entry['name']} was not unloaded from both chains")

    # Judge each case
    # The load check must return every flop, or no capture case can be judged. The gate under test must have
    # latched its enable and given one pulse when open and none when closed.
    results = []
    for entry in cases:
        values = captured[entry["name"]]
        groups = []
        failed = False
        for group, expected in entry["expect"].items():
            wrong = [name for name, value in expected.items() if values[name] != value]
            unknown = [name for name in wrong if values[name] is None]
            failed = failed or bool(wrong)
            if wrong:
                groups.append(f"{group} {len(wrong)} of {len(expected)} wrong"
                              + (f" ({len(unknown)} unknown)" if unknown else "") + f", first {wrong[0]}")
            else:
                groups.append(f"{group} {len(expected)} right")
        if entry["name"] == "load-check" and failed:
            raise Unjudged("the load check did not return every flop: " + "; ".join(groups))
        enable, pulses = "-", "-"
        if entry["gate"] != "-":
            seen = gates.get(entry["name"])
            if seen is None:
                raise Unjudged(f"case {entry['name']} has no gate record")
            enable, pulses = seen[entry["gate"]]
            opened = "-open" in entry["name"]
            if (enable, pulses) != (str(int(opened)), str(int(opened))):
                failed = True
                groups.append(f"gate {entry['gate']} ENA {enable} with {pulses} pulses, not {int(opened)} and "
                              f"{int(opened)}")
        judged = {name for group in entry["expect"].values() for name in group}
        changed = sum(1 for name in flops if name not in judged and values[name] != entry["load"].get(name, 0))
        if entry["capture"]:
            groups.append(f"{changed} other flops changed")
        result = "FAIL" if failed else "PASS"
        results.append((entry, enable, pulses, sum(len(group) for group in entry["expect"].values()), result))
        print(f"scan-capture: {entry['name']}: {'; '.join(groups)}: {result}")

    # Summarize
    print()
    print(f"{'case':<22} {'sources':<44} {'judged':>6} {'ENA':>3} {'pulses':>6}  result")
    for entry, enable, pulses, judged, result in results:
        print(f"{entry['name']:<22} {entry['sources']:<44} {judged:>6} {enable:>3} {pulses:>6}  {result}")
    failed = [entry["name"] for entry, *_rest, result in results if result != "PASS"]
    print(f"scan-capture: {level}, {len(results)} cases, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else "") + f", {time.time() - start:.0f} s, log {log_path}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Capture through every clock gate of a level in its routed netlist")
    parser.add_argument("--level", default="ndc_band", choices=["ndc_band", "ndc_top"])
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--cells", nargs="+", type=Path, required=True, help="cell model files")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder of both levels")
    parser.add_argument("--chain-report", default="5_2_scan_chains.rpt", help="name of the scan stage's chain report")
    parser.add_argument("--tie-enable", action="store_true", help="run a doctored copy whose gates have ENA tied low")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.build = args.build.resolve()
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
