#!/usr/bin/env python3
# Four-state reset simulation of a netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BAND_NETLIST = ROOT / "build/ndc_band/6_final.v"
PACKAGE = ROOT / "rtl/ndc_pkg.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
TESTBENCH = ROOT / "tests/reset/reset_xcheck_tb.sv"
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"reset-xcheck: {message}")
    print("reset-xcheck: FAIL")
    sys.exit(1)


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = (cell, dict((pin, net.strip()) for pin, net in PIN.findall(pins)), match.span())
    return instances


def find_flop(instances, name):
    matches = [instance for instance in instances if instance == name or instance.startswith(name + "$")]
    if len(matches) != 1:
        fail(f"{len(matches)} instances match {name} in the netlist")
    return matches[0]


def drop_reset(text, flop, reset_flop, active):
    """Tie the reset term of one flop's next-state logic to its inactive value."""
    instances = read_instances(text)
    flop = find_flop(instances, flop)
    reset_flop = find_flop(instances, reset_flop)

    # Nets that carry the reset through buffers and inverters, with their inactive values
    loads = {}
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    # QN of the reset register is the held value inverted, so it equals ACTIVE while the reset is off.
    inactive = {instances[reset_flop][1]["QN"]: active}
    queue = deque(inactive)
    while queue:
        net = queue.popleft()
        for name in loads.get(net, []):
            cell, pins, _ = instances[name]
            if re.match(r"(BUF|HB|INV)", cell):
                output = pins["Y"]
                if output not in inactive:
                    inactive[output] = inactive[net] ^ cell.startswith("INV")
                    queue.append(output)

    # Search the next-state cone for the first gate that reads the reset
    queue = deque([instances[flop][1]["D"]])
    seen = set(queue)
    while queue:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or "QN" in instances[name][1]:
            continue
        cell, pins, (start, end) = instances[name]
        for pin, source in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if source in inactive:
                block = re.sub(r"\." + pin + r"\(" + re.escape(source) + r"\s*\)", f".{pin}(1'b{inactive[source]})",
                               text[start:end])
                print(f"reset-xcheck: doctored {cell} {name} pin {pin} of {flop}, reset net {source} "
                      f"tied to its inactive value {inactive[source]}")
                return text[:start] + block + text[end:]
            if source not in seen:
                seen.add(source)
                queue.append(source)
    fail(f"no reset term of {reset_flop} found in the next-state logic of {flop}")


def main():
    parser = argparse.ArgumentParser(description="Run a netlist from X through reset and traffic")
    parser.add_argument("--level", default="ndc_band", choices=["ndc_band", "ndc_top"])
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--cells", nargs="+", type=Path, required=True, help="cell model files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rst-s-lag", type=int, default=10,
                        help="partition only: clk_s cycles from the fall of div_rst to the fall of rst_s")
    parser.add_argument("--drop-reset", nargs=3, metavar=("FLOP", "RESET_FLOP", "ACTIVE"),
                        help="run a doctored copy in which FLOP ignores the reset that RESET_FLOP holds "
                             "(ACTIVE is the value it holds while the reset is asserted)")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.cells = [path.resolve() for path in args.cells]
    start = time.time()

    simulator = os.environ.get("SIM_NETLIST", "").split()
    if not simulator:
        fail("SIM_NETLIST gives no simulator command")
    for model in args.cells + SRAM_MODELS + [PACKAGE]:
        if not model.is_file():
            fail(f"missing model {model}")
    if not BAND_NETLIST.is_file():
        fail(f"missing {BAND_NETLIST.relative_to(ROOT)}")

    # Pick the netlists of the level
    if args.level == "ndc_band":
        netlists = [BAND_NETLIST]
        models = [PACKAGE]
    else:
        candidates = [ROOT / "build/ndc_top" / name for name in ("6_final.v", "4_place.v")]
        present = [path for path in candidates if path.is_file()]
        if not present:
            fail("missing build/ndc_top/6_final.v and 4_place.v")
        netlists = [max(present, key=lambda path: path.stat().st_mtime), BAND_NETLIST]
        models = SRAM_MODELS
    print("reset-xcheck: netlists " + ", ".join(str(path.relative_to(ROOT)) for path in netlists))

    # Doctor the level's own netlist
    args.out.mkdir(parents=True, exist_ok=True)
    if args.drop_reset:
        flop, reset_flop, active = args.drop_reset
        doctored = args.out / f"{netlists[0].stem}_doctored.v"
        doctored.write_text(drop_reset(netlists[0].read_text(), flop, reset_flop, int(active)))
        netlists[0] = doctored

    # Write the file list and run
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*models, TESTBENCH, *netlists, *args.cells]) + "\n")
    top = "reset_xcheck_band_tb" if args.level == "ndc_band" else "reset_xcheck_top_tb"
    command = simulator + ["-f", str(file_list), "--top", top, f"+seed={args.seed}", f"+rst_s_lag={args.rst_s_lag}"]
    print("reset-xcheck: " + " ".join(shlex.quote(word) for word in command))
    passed = False
    log_path = args.out / "simulation.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=args.out)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            passed = passed or line.strip() == "reset: PASS"
        status = process.wait()

    print(f"reset-xcheck: {args.level}, simulator exit {status}, {time.time() - start:.0f} s, log {log_path}")
    if not passed or status != 0:
        print("reset-xcheck: FAIL")
        sys.exit(1)
    print("reset-xcheck: PASS")


if __name__ == "__main__":
    main()
