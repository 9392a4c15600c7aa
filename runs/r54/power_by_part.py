#!/usr/bin/env python3
# Workload power of the block by part, from the top's sign-off reports at each grade

import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib

GRADES = (("1125", "ndc_top"), ("1250", "ndc_top_1250"))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPEATER_CELL = re.compile(r"^(BUF|HB|INV)")
CLOCK_NAMES = re.compile(r"^(clkbuf|divider_|pclk_delay|clk_h_delay)|^u_clock_reset\.u_\w*mux/"
                         r"|^u_clock_reset\.(half|quarter|h_phase|q_phase)\$")
HOP_PORTS = re.compile(r"^band\d_din(_valid)?(\[\d+\])?$")

# Units of the top's registers
UNITS = [
    (r"^u_trainer\.", "trainer"),
    (r"^u_(core|apb)\.", "register file"),
    (r"^u_kernel\.", "loader"),
    (r"^u_capture\.", "capture control"),
    (r"^u_clock_reset\.", "resets"),
    (r"^scan_", "scan and test mode"),
]
ROWS = ["clock network", "trainer", "register file", "loader", "capture control", "resets",
        "long-hop repeaters, din and din_valid ports to the partitions", "long-hop repeaters, hub registers to the partitions",
        "repeaters on the partitions' outputs (dout, neighbour, capture data)", "scan and test mode", "shared logic", "ties and fill"]


def fail(message):
    print(f"power-by-part: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def read_text(path):
    need(path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Read the arguments
parser = argparse.ArgumentParser(description="Workload power of the block by part")
parser.add_argument("--build", default="build", help="the build folder of the run (build/)")
parser.add_argument("--configs", default="signoff", help="the sign-off configurations")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
parser.add_argument("--run", default="R50", help="run name for the table captions")
parser.add_argument("--commit", default="9872259", help="commit for the table captions")
parser.add_argument("--out", help="RST file to write (default: standard output)")
args = parser.parse_args()
signoff_dir = os.path.join(args.build, "signoff")


def build_path(path):
    # Map the reports' build/ paths
    return os.path.join(args.build, path[len("build/"):]) if path.startswith("build/") else path


def config_power(name):
    # Read power.macro_mw through the included files
    found, todo = {}, [os.path.join(args.configs, f"{name}.toml")]
    while todo:
        data = tomllib.loads(read_text(todo.pop()))
        include = data.get("include", [])
        todo += [os.path.join(os.path.dirname(args.configs), path) for path in ([include] if isinstance(include, str) else include)]
        found.update(data.get("power", {}).get("macro_mw", {}))
    return found


# Read the pin directions
print("power-by-part: reading pin directions")
direction = {}
lefs = [os.path.join(args.platform, "lef", name) for name in sorted(os.listdir(os.path.join(args.platform, "lef")))
        if name.endswith(".lef") and "tech" not in name]
lefs.append(os.path.join(args.build, "ndc_band", "views", "ndc_band.lef"))
for lef in lefs:
    macro = pin = None
    for line in read_text(lef).splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and macro and pin:
            direction[macro, pin] = words[1].lower()
            pin = None

# Read the top's cells, ports and nets
top_def = need(os.path.join(args.build, "ndc_top", "6_final.def"))
print(f"power-by-part: reading {top_def}")
with open(top_def, "rb") as handle:
    def_digest = hashlib.sha256(handle.read()).hexdigest()
cell_of, port_dir, nets = {}, {}, {}
section, header, name = None, None, None
with open(top_def) as handle:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and stripped.startswith("- "):
            words = stripped.split()
            cell_of[words[1].replace("\\", "")] = words[2]
        elif section == "PINS" and stripped.startswith("- "):
            words = stripped.split()
            way = re.search(r"\+ DIRECTION (\w+)", stripped)
            port_dir[words[1].replace("\\", "")] = way[1].lower() if way else None
        elif section == "PINS" and "+ DIRECTION" in stripped and port_dir:
            last = next(reversed(port_dir))
            port_dir[last] = re.search(r"\+ DIRECTION (\w+)", stripped)[1].lower()
        elif section == "NETS":
            if stripped.startswith("- "):
                name, header = stripped.split()[1].replace("\\", ""), stripped
            elif header is not None and not stripped.startswith(("+", "NEW")):
                header += " " + stripped
            else:
                header = header if header is None else header + " +"
            if header is not None and (" + " in header or header.endswith(";")):
                head = re.split(r" \+ |;$", header)[0]
                nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                header = None
if not cell_of or not nets:
    fail(f"no components or nets read from {top_def}")
print(f"power-by-part: {len(cell_of)} instances, {len(port_dir)} ports, {len(nets)} nets")

# Find the drivers and loads of each net
driver, loads, out_nets, in_nets = {}, collections.defaultdict(list), collections.defaultdict(list), collections.defaultdict(list)
for net, pins in nets.items():
    for inst, pin in pins:
        if inst == "PIN":
            way = port_dir.get(pin)
            if way == "input":
                driver[net] = ("PIN", pin)
            else:
                loads[net].append(("PIN", pin))
            continue
        cell = cell_of.get(inst)
        if cell is None:
            fail(f"net {net} names instance {inst}, which the layout does not place")
        way = direction.get((cell, pin))
        if way is None:
            fail(f"no direction for pin {pin} of {cell} in the LEF files")
        if way == "output":
            driver[net] = (inst, pin)
            out_nets[inst].append(net)
        else:
            loads[net].append((inst, pin))
            in_nets[inst].append(net)

macros = {inst for inst, cell in cell_of.items() if cell == "ndc_band" or cell.startswith("fakeram")}
bands = {inst for inst, cell in cell_of.items() if cell == "ndc_band"}


def unit_of_register(inst):
    for pattern, unit in UNITS:
        if re.match(pattern, inst):
            return unit
    return "shared logic"


# Take the registers from sign-off's groups
registers = set(re.findall(r"^GROUP sequential (\S+)$", read_text(os.path.join(signoff_dir, GRADES[0][1], "power", "clocks.log")), re.M))
if not registers:
    fail("the top's power/clocks.log lists no registers")


def is_register(inst):
    return inst in registers


# Trace the repeater chains into the partitions
print("power-by-part: tracing the repeater chains into and out of the partitions")
HOP_DIN, HOP_HUB = "long-hop repeaters, din and din_valid ports to the partitions", "long-hop repeaters, hub registers to the partitions"
HOP_OUT, HOP_SCAN = "repeaters on the partitions' outputs (dout, neighbour, capture data)", "scan and test mode"
hop_of = {}
hop_origin = collections.Counter()
for band in sorted(bands):
    for net in in_nets[band]:
        chain, current = [], net
        while current in driver and driver[current][0] not in macros and driver[current][0] != "PIN" \
                and REPEATER_CELL.match(cell_of[driver[current][0]]) and not CLOCK_NAMES.match(driver[current][0]):
            inst = driver[current][0]
            chain.append(inst)
            ins = in_nets[inst]
            if len(ins) != 1:
                break
            current = ins[0]
        source = driver.get(current, ("", ""))
        if source[0] == "PIN":
            kind = HOP_DIN if HOP_PORTS.match(source[1]) else HOP_SCAN if re.match(r"^(scan_|test_mode)", source[1]) else None
            origin = re.sub(r"^band\d_|\[\d+\]$", "", source[1])
        elif source[0] in macros:
            kind, origin = HOP_OUT, "partition output"
        elif source[0] and is_register(source[0]):
            kind, origin = HOP_HUB, unit_of_register(source[0])
        else:
            kind, origin = None, "logic"
        for inst in chain:
            if kind and inst not in hop_of:
                hop_of[inst] = kind
                hop_origin[kind, origin] += 1
# Trace the repeater chains out of the partitions
for band in sorted(bands):
    for net in out_nets[band]:
        todo = [net]
        while todo:
            current = todo.pop()
            for inst, pin in loads[current]:
                if inst in ("PIN",) or inst in macros or not REPEATER_CELL.match(cell_of[inst]) or inst in hop_of:
                    continue
                hop_of[inst] = HOP_OUT
                hop_origin[HOP_OUT, "partition output"] += 1
                todo += out_nets[inst]
for (kind, origin), count in sorted(hop_origin.items()):
    print(f"power-by-part: {count:5d} repeater cells, {kind}, from {origin}")

# Assign the logic to units by its cones
print("power-by-part: assigning logic to units by its cone")
memo_forward, memo_backward = {}, {}


def cone(inst, memo, step):
    # Collect the units of the first registers
    if inst in memo:
        return memo[inst]
    memo[inst] = frozenset()
    stack, seen, found = [inst], {inst}, set()
    while stack:
        current = stack.pop()
        for nxt in step(current):
            if nxt == "PIN" or nxt in macros:
                continue
            if is_register(nxt) or CLOCK_NAMES.match(nxt):
                found.add("clock network" if CLOCK_NAMES.match(nxt) else unit_of_register(nxt))
            elif nxt in memo and nxt != inst and memo[nxt]:
                found |= memo[nxt]
            elif nxt not in seen:
                seen.add(nxt)
                stack.append(nxt)
    memo[inst] = frozenset(found)
    return memo[inst]


def fanout(inst):
    return [load for net in out_nets[inst] for load, _ in loads[net]]


def fanin(inst):
    return [driver[net][0] for net in in_nets[inst] if net in driver]


clock_group = {}
results = []
for grade, config in GRADES:
    # Read the grade's figures
    folder = os.path.join(signoff_dir, config)
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{config}/report.json has no figure {key}")
    if report.get("inputs", {}).get("build/ndc_top/6_final.def") != def_digest:
        fail(f"{top_def} is not the layout that {config} signed off")
    level = next((item for item in report["checks"].get("levels", {}).get("items", []) if item["name"] == "ndc_band"), None)
    if level is None or not level["text"].endswith("says PASS"):
        fail(f"{config}/report.json names no partition run that says PASS")
    band_report_path = level["text"].split()[0]
    band_report = json.loads(read_text(build_path(band_report_path)))
    band = {key: band_report["figures"][key] for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}
    note = next((text for text in report["checks"]["power"].get("notes", []) if text.startswith("each ndc_band counts with")), "")
    if f"{band['power_mw']:.4g} mW" not in note:
        fail(f"{config}: the power note '{note}' does not give the figure of {band_report_path}")
    assumed = config_power(config)
    print(f"power-by-part: {config}: {figures['power_mw']:.4f} mW, partition from {band_report_path} ({band['power_mw']:.4f} mW), SRAMs assumed {assumed}")

    # Read the instance table
    table = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(table).splitlines()
    if tuple(lines[0].split("\t")) != COLUMNS:
        fail(f"{table} has the columns {lines[0].split()}, not {COLUMNS}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{table} line {number} has {len(fields)} columns")
        try:
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{table} line {number} is not read: {line[:80]}")
        if abs(sum(rows[fields[0]][1:4]) - rows[fields[0]][4]) > 1e-6 * abs(rows[fields[0]][4]) + 1e-15:
            fail(f"{table} line {number}: internal, switching and leakage do not add to total_w")
    if rows.keys() != cell_of.keys():
        fail(f"{table} and {top_def} name different instances ({len(rows.keys() ^ cell_of.keys())} differ)")
    clocks = read_text(os.path.join(folder, "power", "clocks.log"))
    clock_group = {name for name in re.findall(r"^GROUP clock (\S+)$", clocks, re.M)}
    if not clock_group:
        fail(f"{config}/power/clocks.log lists no clock cells")

    # Group each instance
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    shared = collections.Counter()
    for inst, (cell, internal, switching, leakage, total) in rows.items():
        if inst in bands:
            if total != 0:
                fail(f"{inst} carries {total} W in {table}; the partition's run is added on top")
            continue
        if cell.startswith("fakeram"):
            part = "SRAMs, Liberty view"
        elif PHYSICAL.match(cell) or cell.startswith("TIE"):
            part = "ties and fill"
        elif inst in clock_group or CLOCK_NAMES.match(inst) or cell.startswith("ICG"):
            part = "clock network"
        elif inst in hop_of:
            part = hop_of[inst]
        elif is_register(inst):
            part = unit_of_register(inst)
        else:
            ahead = cone(inst, memo_forward, fanout)
            behind = cone(inst, memo_backward, fanin)
            reached = ahead if len(ahead) == 1 else behind if len(behind) == 1 else ahead & behind if len(ahead & behind) == 1 else ahead
            part = next(iter(reached)) if len(reached) == 1 else "shared logic"
            if part == "shared logic":
                shared[" + ".join(sorted(ahead | behind)) or "none"] += total
        entry = sums[part]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += total
        entry[4] += 1
    if shared:
        print(f"power-by-part: {config}: shared logic by units reached (mW): " +
              ", ".join(f"{key} {watts * 1e3:.4f}" for key, watts in shared.most_common(6)))

    # Add the assumed SRAM power
    sram_names = sorted({cell for cell in cell_of.values() if cell.startswith("fakeram")})
    added_sram = 0.0
    for cell in sram_names:
        if cell not in assumed:
            fail(f"no power.macro_mw for {cell} in the configuration {config}")
        added_sram += assumed[cell] * sum(1 for inst in cell_of if cell_of[inst] == cell)
    copies = len(bands)
    results.append({
        "grade": grade, "config": config, "report": report, "band": band, "band_report": band_report_path,
        "copies": copies, "sums": sums, "added_sram": added_sram,
        "sram_counts": {cell: sum(1 for inst in cell_of if cell_of[inst] == cell) for cell in sram_names}, "assumed": assumed,
    })

    # Compare the sum with sign-off's figure
    cells_mw = sum(entry[3] for entry in sums.values()) * 1e3
    total_mw = cells_mw + added_sram + copies * band["power_mw"]
    print(f"power-by-part: {config}: instances {cells_mw:.4f} + SRAMs assumed {added_sram:.4f} + {copies} x {band['power_mw']:.4f} = {total_mw:.4f} mW, sign-off {figures['power_mw']:.4f} mW")
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{config}: the parts add to {total_mw:.4f} mW, sign-off gives {figures['power_mw']:.4f} mW")
    macro_mw = (sums["SRAMs, Liberty view"][3] * 1e3 + added_sram + copies * band["power_mw"])
    if abs(macro_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        fail(f"{config}: SRAMs and partitions add to {macro_mw:.4f} mW, sign-off's macro power is {figures['macro_power_mw']:.4f} mW")


# Round each column to the microwatt
# Remainders go to the largest fractions, so that the rounded rows add to the rounded total.
def rounded(values, total):
    scaled = [value * 1000 for value in values]
    floors = [int(value // 1) for value in scaled]
    left = round(total * 1000) - sum(floors)
    order = sorted(range(len(values)), key=lambda index: scaled[index] - floors[index], reverse=True)
    for index in order[:max(0, left)]:
        floors[index] += 1
    return [value / 1000 for value in floors]


def shown(value):
    return "" if value is None else f"{value:,.3f}"


# Write the RST tables
out = []
for result in results:
    grade, band, sums, report = result["grade"], result["band"], result["sums"], result["report"]
    own_path = os.path.join(signoff_dir, result["config"].replace("ndc_top", "ndc_band"), "report.json")
    own = json.loads(read_text(own_path))["figures"]["power_mw"]
    counted_from = result["band_report"].split("/")[-2]
    rows = []
    for part in ROWS:
        entry = sums.get(part)
        if entry and entry[4]:
            rows.append((f"top cells, {part}", entry[4], *(watts * 1e3 for watts in entry[:4])))
    top_cells = sum(entry[3] for key, entry in sums.items() if key != "SRAMs, Liberty view") * 1e3
    sram = sums["SRAMs, Liberty view"]
    counts = " and ".join(f"{count} x {result['assumed'][cell]:g} mW" for cell, count in result["sram_counts"].items())
    rows.append(("SRAMs, their Liberty view (clock pin and leakage)", sram[4], *(watts * 1e3 for watts in sram[:4])))
    rows.append((f"SRAMs, assumed power that sign-off adds ({counts})", sum(result["sram_counts"].values()), None, None, None, result["added_sram"]))
    rows.append((f"partitions, {result['copies']} x {band['power_mw']:.3f} mW of the run {counted_from}",
                 result["copies"], *(result["copies"] * band[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"))))
    total = report["figures"]["power_mw"]
    totals = rounded([row[5] for row in rows], total)
    if abs(sum(totals) - round(total, 3)) > 5e-7:
        fail(f"{result['config']}: the rounded rows add to {sum(totals):.3f} mW, not {total:.3f} mW")
    out += [f".. list-table:: Workload power of the block at {int(grade):,} MHz by part (run {args.run}, commit {args.commit}, "
            f"sign-off configuration {result['config']})", "   :header-rows: 1", "   :widths: 46 10 11 11 11 11", "",
            "   * - Part", "     - Instances", "     - Internal (mW)", "     - Switching (mW)", "     - Leakage (mW)", "     - Total (mW)"]
    for row, total_shown in zip(rows, totals):
        out += [f"   * - {row[0]}", f"     - {row[1]:,}"] + [f"     - {shown(value)}" if value is not None else "     -" for value in row[2:5]] + [f"     - {total_shown:,.3f}"]
    out += ["   * - block (sign-off's power_mw)", "     -",
            f"     - {report['figures']['internal_power_mw'] + result['copies'] * band['internal_power_mw']:,.3f}",
            f"     - {report['figures']['switching_power_mw'] + result['copies'] * band['switching_power_mw']:,.3f}",
            f"     - {report['figures']['leakage_power_mw'] + result['copies'] * band['leakage_power_mw']:,.3f}",
            f"     - {total:,.3f}", ""]
    out += [f"The top's own cells draw {top_cells:,.3f} mW in all and the SRAMs "
            f"{sram[3] * 1e3 + result['added_sram']:,.3f} mW. Each total is the unrounded sum of its part "
            f"rounded to the microwatt, with the remainders given to the largest fractions, so the column adds to "
            f"sign-off's {total:,.3f} mW. The split columns leave out the assumed SRAM power, which sign-off adds "
            f"as one figure."]
    if counted_from != result["config"].replace("ndc_top", "ndc_band"):
        out += [f"The partitions count with the figure of the run {counted_from} ({band['power_mw']:.3f} mW), not with "
                f"that of the partition's run at this grade ({own:.3f} mW). With the latter the block would draw "
                f"{total - result['copies'] * (band['power_mw'] - own):,.3f} mW."]
    out += [""]
out += ["The top's cells are grouped on the routed layout. The clock network holds every cell whose output carries a clock "
        "in sign-off's timing session, the dividers, the clock muxes with their bypass delay buffers and the clock gates. "
        "The long-hop repeaters are the buffers and inverters of the chains that end at a partition's input pin and start "
        "at a din or din_valid port of the block or at a register of the top (a hub register). The repeaters on the "
        "partitions' outputs are the chains from a partition's output pin to the dout ports, the neighbouring partition "
        "and the capture SRAMs. A register counts with its unit by instance name (trainer u_trainer, register file "
        "u_core and u_apb, loader u_kernel, capture control u_capture, resets u_clock_reset). Other logic counts with "
        "the unit of the first registers that its fan-out reaches, or those of its fan-in where the fan-out reaches "
        "several units, and shared logic reaches several units both ways.", ""]
text = "\n".join(out)
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"power-by-part: wrote {args.out}")
else:
    print(text)
print("power-by-part: PASS, every grade adds to sign-off's figure within 0.01 mW")
