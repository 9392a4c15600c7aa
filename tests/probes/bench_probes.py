#!/usr/bin/env python3
# Testbench runs with probes

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "designs/ndc_top.json"
BAND_DESIGN = ROOT / "designs/ndc_band.json"
TOP_RTL = ROOT / "rtl/ndc_top.sv"
FLAT_SESSION = ROOT / "flow/checks/flat_session.tcl"
RUNS = ROOT / "tb/runs.txt"
PROBES = ROOT / "tb/ndc_probes.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
GATE_MODEL = ROOT / "tests/models/ICGx4_ASAP7_75t_L.sv"
LINT_OPTIONS = ["-Wno-fatal", "-Wno-lint", "-Wno-style"]

# Band whose nb_in the top ties to 0, as the bind in ndc_probes.sv names it
TIED_BAND = "u_band3"

# Delay band 3's div_rst by one clk_s cycle
LATE_DIVIDER = """    logic band3_div_rst_late;

    always_ff @(posedge clk_root) begin
        band3_div_rst_late <= band_div_rst[3];
    end

    ndc_band u_band3 ("""

# Doctored tops, with the run that shows each
DOCTORS = {
    "late-divider": ("+test=dividers", "band 3 takes div_rst one cycle late"),
    "tied-neighbor": ("+test=workload", "band 3's nb_in is tied to 0x4000 in every lane"),
}


def fail(message):
    print(f"bench-probes: {message}")
    print("bench-probes: FAIL")
    sys.exit(1)


def simulator_command():
    """The simulator command and its random start of the top, from the environment."""
    command = shlex.split(os.environ.get("SIM_RUN", ""))
    start = os.environ.get("SIM_RANDOM_START", "")
    if not command or not start:
        fail("SIM_RUN or SIM_RANDOM_START is not set, run the probe build through make")
    return command, start


def doctored_top(out, doctor):
    text = TOP_RTL.read_text()
    if doctor == "late-divider":
        text, placed = re.subn(r"    ndc_band u_band3 \(", LATE_DIVIDER, text)
        text, wired = re.subn(r"\.div_rst    \(band_div_rst\[3\]\)", ".div_rst    (band3_div_rst_late)", text)
        changed = placed == 1 and wired == 1
    else:
        text, tied = re.subn(r"\.nb_in      \(64'd0\)", ".nb_in      (64'h4000_4000_4000_4000)", text)
        changed = tied == 1
    if not changed:
        fail(f"{TOP_RTL.relative_to(ROOT)} no longer has the band 3 instance that the doctored copy changes")
    path = out / "doctored/ndc_top.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def tied_bands():
    """Band instances of the top whose nb_in is a zero constant."""
    text = TOP_RTL.read_text()
    bands = []
    for name, body in re.findall(r"\bndc_band\s+(\w+)\s*\((.*?)\);", text, re.S):
        wire = re.search(r"\.nb_in\s*\(([^()]*)\)", body)
        if wire is None:
            fail(f"{name} has no nb_in connection in {TOP_RTL.relative_to(ROOT)}")
        if re.fullmatch(r"\s*(\d*'[dhb]|')?0+\s*", wire[1].replace("_", "")):
            bands.append(name)
    return bands


def held_patterns():
    """The patterns of the neighbor term that the flat sessions hold at 0."""
    block = re.search(r"^set neighbor_term \{\n(.*?)^\}", FLAT_SESSION.read_text(), re.M | re.S)
    if block is None:
        fail(f"no neighbor_term list in {FLAT_SESSION.relative_to(ROOT)}")
    patterns = re.findall(r"\{([^{}]+)\}", block[1])
    if not patterns or re.sub(r"\{[^{}]+\}", "", block[1]).strip():
        fail(f"the neighbor_term list of {FLAT_SESSION.relative_to(ROOT)} is not a list of braced patterns")
    return patterns


def descend(node):
    """Every node of a syntax tree, depth first."""
    if isinstance(node, dict):
        yield node
        for value in node.values():
            yield from descend(value)
    elif isinstance(node, list):
        for item in node:
            yield from descend(item)


def bit_suffixes(nodes, address):
    """The index suffixes of every bit of a type, as synthesis names register bits."""
    dtype = nodes[address]
    kind = dtype["type"]
    if kind == "REFDTYPE":
        return bit_suffixes(nodes, dtype["refDTypep"])
    if kind == "UNPACKARRAYDTYPE":
        left, right = map(int, re.fullmatch(r"\[(-?\d+):(-?\d+)\]", dtype["declRange"]).groups())
        step = 1 if right >= left else -1
        inner = bit_suffixes(nodes, dtype["refDTypep"])
        return [f"[{i}]{rest}" for i in range(left, right + step, step) for rest in inner]
    if kind == "BASICDTYPE":
        if "range" not in dtype:
            return [""]
        msb, lsb = map(int, dtype["range"].split(":"))
        step = 1 if msb >= lsb else -1
        return [f"[{bit}]" for bit in range(lsb, msb + step, step)]
    fail(f"a band register has a type that the probe cannot expand ({kind})")


def band_registers(out):
    """Every register bit of the band RTL, named as synthesis keeps it."""

    # Read the band's syntax tree with the open simulator, because the simulator writes none
    design = json.loads(BAND_DESIGN.read_text())
    folder = out / "band_tree"
    command = ["verilator", "--json-only", "--top-module", design["top"], "--Mdir", str(folder), *LINT_OPTIONS,
               *[str(ROOT / name) for name in design["files"]], str(GATE_MODEL)]
    with open(out / "band_tree.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    tree_file = folder / f"V{design['top']}.tree.json"
    if done.returncode or not tree_file.exists():
        fail(f"the band RTL did not elaborate, see {out / 'band_tree.log'}")
    tree = json.loads(tree_file.read_text())
    nodes = {node["addr"]: node for node in descend(tree) if "addr" in node}
    registers = []

    # Take the variables that nonblocking assignments write, through instances and generate blocks
    def visit(items, written, prefix):
        for item in items:
            if item["type"] == "VAR" and item["addr"] in written:
                registers.extend(prefix + item["name"] + suffix for suffix in bit_suffixes(nodes, item["dtypep"]))
            elif item["type"] == "CELL":
                visit_module(nodes[item["modp"]], prefix + item["name"] + ".")
            elif item["type"] == "GENBLOCK":
                visit(item.get("itemsp", []), written, prefix + item["name"] + ".")

    def visit_module(module, prefix):
        written = {reference["varp"] for assignment in descend(module) if assignment.get("type") == "ASSIGNDLY"
                   for reference in descend(assignment.get("lhsp", []))
                   if reference.get("type") == "VARREF" and reference.get("access") == "WR"}
        visit(module.get("stmtsp", []), written, prefix)

    top = [module for module in tree["modulesp"] if module.get("origName") == design["top"]]
    if len(top) != 1:
        fail(f"the band RTL has {len(top)} modules named {design['top']}")
    visit_module(top[0], "")
    return registers


def neighbor_term(out):
    """Write the probe's list of the held registers and return their number."""
    bands = tied_bands()
    if bands != [TIED_BAND]:
        fail(f"the top ties nb_in to 0 in {', '.join(bands) or 'no band'}, the probe checks {TIED_BAND} alone")

    # Match the band's registers as the flat sessions do, each by its first pattern
    patterns = held_patterns()
    matched = {pattern: [] for pattern in patterns}
    for name in band_registers(out):
        for pattern in patterns:
            if re.search(pattern, name):
                matched[pattern].append(name)
                break
    for pattern in patterns:
        if not matched[pattern]:
            fail(f"no register of the band matches {pattern}")
        print(f"bench-probes: {pattern:<34} {len(matched[pattern]):4d} registers")
    names = [name for pattern in patterns for name in matched[pattern]]
    print(f"bench-probes: {TIED_BAND} neighbor term, {len(names)} registers matched by the neighbor_term list of "
          f"{FLAT_SESSION.relative_to(ROOT)}")

    # Write the list, bit 0 first in the names and last in the concatenation
    path = out / "include/ndc_neighbor_term.svh"
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"// {TIED_BAND} neighbor term",
             f"// Generated by {Path(__file__).relative_to(ROOT)} from the neighbor_term list of "
             f"{FLAT_SESSION.relative_to(ROOT)}.",
             f"`define NEIGHBOR_REGISTERS {len(names)}",
             "`define NEIGHBOR_TERM { \\"]
    lines += [f"    {TIED_BAND}.{name}{',' if position else ''} \\"
              for position, name in reversed(list(enumerate(names)))]
    lines += ["}", "`define NEIGHBOR_NAMES '{ \\"]
    lines += [f'    "{name}"{"," if position < len(names) - 1 else ""} \\' for position, name in enumerate(names)]
    lines += ["}", ""]
    path.write_text("\n".join(lines))
    return len(names)


def file_list(out, doctor):
    """Write the sources of the probe build to a file list and return it with the top."""
    design = json.loads(DESIGN.read_text())
    rtl = [ROOT / name for name in design["files"]]
    if doctor:
        top = doctored_top(out, doctor)
        rtl = [top if path.name == "ndc_top.sv" else path for path in rtl]
    bench = [ROOT / name for name in design["bench"]["files"]]
    path = out / "files.f"
    path.write_text("\n".join(str(name.resolve()) for name in rtl + [GATE_MODEL] + SRAM_MODELS + bench + [PROBES]) + "\n")
    return path, design["bench"]["top"]


def verdict(text, registers):
    """None for a pass, else the reason."""

    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("FIGURE ")]
    if "BENCH FAIL" in text or not lines or lines[-1].strip() != "BENCH PASS":
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        return errors[0] if errors else "no BENCH PASS"

    # Check that both probes worked
    compared = re.search(r"^probes: dividers compared on (\d+) clk_s cycles", text, re.M)
    if not compared or int(compared[1]) == 0:
        return "the probes compared no cycle"
    neighbor = re.search(r"^probes: neighbor term, (\d+) registers checked on (\d+) clk_s cycles", text, re.M)
    if not neighbor or int(neighbor[2]) == 0:
        return "the neighbor probe checked no cycle"
    if int(neighbor[1]) != registers:
        return f"the neighbor probe checked {neighbor[1]} registers of {registers}"
    return None


def run(command, out, plusargs, registers):
    name = plusargs.replace("+", "").replace("=", "_").replace(" ", ".")
    log = out / f"{name}.log"
    started = time.time()
    done = subprocess.run(command + plusargs.split() + ["+probes"], cwd=ROOT, capture_output=True, text=True)
    log.write_text(done.stdout + done.stderr)
    reason = verdict(done.stdout, registers) or (f"exit status {done.returncode}" if done.returncode else None)
    if reason == "no BENCH PASS":
        reason += f", exit status {done.returncode}, see {log}"
    dividers = re.search(r"^probes: dividers compared on (\d+)", done.stdout, re.M)
    neighbor = re.search(r"^probes: neighbor term, \d+ registers checked on (\d+)", done.stdout, re.M)
    cycles = [int(dividers[1]) if dividers else 0, int(neighbor[1]) if neighbor else 0]
    probe_errors = [line for line in done.stdout.splitlines() if line.startswith("ERROR") and " probe: " in line]
    return plusargs, reason, time.time() - started, cycles, probe_errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--doctor", choices=sorted(DOCTORS),
                        help="run on a doctored top, which one probe must fail")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    args.out.mkdir(parents=True, exist_ok=True)

    simulator, start = simulator_command()
    registers = neighbor_term(args.out)
    files, top = file_list(args.out, args.doctor)
    runs = [line.strip() for line in RUNS.read_text().splitlines() if line.strip()]
    if args.doctor:
        runs = [DOCTORS[args.doctor][0]]

    # Run every line of runs.txt from a random register state of the top
    # The simulator compiles and runs in one call, so each run compiles the testbench again.
    start = start.replace("{seed}", str(args.seed)).replace("{unit}", "ndc_top")
    command = simulator + [f"+incdir+{ROOT / 'tb'}", f"+incdir+{args.out.resolve() / 'include'}", "-f",
                           str(files.resolve()), "--top-module", top] + shlex.split(start)
    print(f"bench-probes: simulating the testbench with {PROBES.name}{' on a doctored top' if args.doctor else ''} "
          f"in {args.out}, {len(runs)} runs")
    print("bench-probes: " + " ".join(shlex.quote(word) for word in command + ["PLUSARGS", "+probes"]))
    results = []
    with ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run, command, args.out, plusargs, registers) for plusargs in runs]
        for job in as_completed(jobs):
            plusargs, reason, seconds, cycles, _ = job.result()
            summary = f"dividers on {cycles[0]} cycles, neighbor term on {cycles[1]} cycles"
            print(f"bench-probes: {plusargs:<20} {'PASS' if reason is None else 'FAIL'}  {seconds:5.1f} s  "
                  f"{reason or summary}")
            results.append(job.result())
    failed = sum(result[1] is not None for result in results)
    print(f"{len(results) - failed} passed, {failed} failed")

    # Check that the right probe failed a doctored top
    if args.doctor:
        errors = [line for result in results for line in result[4]]
        neighbor_errors = [line for line in errors if "probe: neighbor term" in line]
        expected = neighbor_errors if args.doctor == "tied-neighbor" else \
            [line for line in errors if line not in neighbor_errors]
        if not expected:
            fail(f"the top where {DOCTORS[args.doctor][1]} passed, or failed without the probe error")
        print(f"bench-probes: where {DOCTORS[args.doctor][1]}, the first probe error is: {expected[0]}")
        print("bench-probes: the probes failed the doctored top, as they must")
        return
    if failed:
        fail(f"{failed} runs failed")
    print(f"bench-probes: {TIED_BAND} neighbor term, {registers} registers at 0 on "
          f"{sum(result[3][1] for result in results)} clk_s cycles over {len(results)} runs")
    print("bench-probes: PASS")


if __name__ == "__main__":
    main()
