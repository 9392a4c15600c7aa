#!/usr/bin/env python3
# Workload power breakdown

import argparse
import collections
import glob
import gzip
import json
import os
import re
import statistics
import sys
import tomllib

PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPAIR_NAMES = re.compile(r"^(hold|rebuffer|load_slew|max_length|port_buffer|remap|split)\d")
MUX_LEVEL = re.compile(r"^u_\w*mux$")
RARE = 0.01

# Register groups by RTL name, first match wins
GROUPS = {
    "ndc_band": [
        (r"^u_coef\.shadow\b", "coefficient shadow set"),
        (r"^u_coef\.coef\b", "coefficient active set"),
        (r"^u_coef\.(data_q|load_q|apply_q)\b", "kernel pin registers (write and swap)"),
        (r"^u_coef\.", "correction enable"),
        (r"^u_capture\.", "capture writer"),
        (r"^u_divider\.", "clock divider"),
        (r"^u_input\.neighbor\b", "neighbor samples"),
        (r"^u_input\.", "input stage"),
        (r"^u_basis\.neighbor_basis\b", "neighbor term"),
        (r"^u_basis\.", "basis"),
        (r"^u_kernel\.", "kernel datapath"),
    ],
    "ndc_top": [
        (r"^u_trainer\.u_regressors\.u_tone_generator\.", "tone generator"),
        (r"^u_trainer\.", "trainer"),
        (r"^u_capture\.", "capture control"),
        (r"^u_kernel\.(kern_data|kern_load|kern_apply|ram_addr|ram_wdata|ram_ce|ram_we)\b",
         "kernel loader, write and swap data"),
        (r"^u_kernel\.", "kernel loader, control"),
        (r"^u_core\.(kern_|swap_|active_set)", "core registers, kernel write and swap"),
        (r"^u_core\.fit_", "core registers, training set-up"),
        (r"^u_core\.(cap_|capture_)", "core registers, capture set-up"),
        (r"^u_core\.", "core registers, other"),
        (r"^u_apb\.", "APB slave"),
        (r"^u_clock_reset\.", "clocks and resets"),
    ],
}


# Planned clock gates: name, clock, register pattern, and a unit whose logic stops with them
PLANS = {
    "ndc_band": [
        ("B1", "clk_s", r"^u_coef\.data_q\b", None),
        ("B2", "clk_h", r"^u_coef\.shadow\b", None),
        ("B3", "clk_s", r"^u_coef\.coef\b", None),
        ("B4", "clk_s", r"^u_capture\.(first_half|cap_wdata)\b", None),
    ],
    "ndc_top": [
        ("T1", "clk_q", r"^u_trainer\.", "u_trainer"),
        ("T2", "clk_h", r"^u_kernel\.kern_data\b", None),
    ],
}


def fail(message):
    print(f"power-breakdown: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0] if re.search(r"[./]", name) else None


def register_name(name):
    return name.split("$", 1)[0]


# Read the inputs
def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:])
                if len(fields) != 6:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            # Stop at the loop that applies the table, which follows the last entry
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            rates[key] = float(match.group(2))
    return rates


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need(path), "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            marks = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', body))
            for number, mark in enumerate(marks):
                stop = marks[number + 1].start() if number + 1 < len(marks) else len(body)
                chunk = body[mark.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
                if direction:
                    pins[mark.group(2)] = {"direction": direction.group(1),
                                           "clock": re.search(r"\bclock\s*:\s*true", chunk) is not None}
            gate = re.search(r"\bclock_gating_integrated_cell\b", body) is not None
            cells[name] = {"pins": pins, "gate": gate,
                           "sequential": not gate and re.search(r"\b(ff|latch)\s*\(", body) is not None}
    return cells


def split_items(text):
    depth, item, items = 0, "", []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth <= 1:
            items.append(item)
            item = ""
        else:
            item += character
    items.append(item)
    return [part.strip().strip("{}").strip() for part in items if part.strip().strip("{}").strip()]


def read_netlist(path):
    text = open(need(path)).read()
    instances, ports = {}, {}
    body = text.split(";")
    for statement in body:
        statement = statement.strip()
        declaration = re.match(
            r"^(module\s+\w+\s*\(.*?\)\s*)?(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.+)$", statement, re.S)
        if declaration:
            direction, width = declaration.group(2), declaration.group(3)
            name = declaration.group(4).strip()
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "wire", "assign", "endmodule"):
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
            nets = []
            for item in split_items(pin.group(2)):
                if re.match(r"^\d+'[bh]", item):
                    nets.append(None)
                else:
                    nets.append(item.lstrip("\\").strip())
            pins[pin.group(1)] = nets
        instances[name] = {"cell": cell, "pins": pins}
    return instances, ports


def read_macro_power(config):
    extra, seen, pending = {}, set(), [config]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(need(path), "rb") as handle:
            data = tomllib.load(handle)
        include = data.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        extra.update(data.get("power", {}).get("macro_mw", {}))
    return extra


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="power of a level's layout by unit and kind")
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of hardened blocks")
    parser.add_argument("--partition", help="sign-off report of the partition, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = f"{flow_home}/platforms/asap7/lib/NLDM"
    args.liberty += sorted(glob.glob(f"{kit}/asap7sc7p5t_*_TT_*.lib*"))
    args.liberty += sorted(glob.glob(f"{kit}/fakeram_256x*.lib"))

    print(f"power-breakdown: {args.level}, reading {args.signoff}")
    power = read_instances(f"{args.signoff}/power/instances.tsv")
    rates = read_activity(f"{args.signoff}/activity/activity.tcl")
    report = json.load(open(need(f"{args.signoff}/report.json")))
    signoff_mw = report.get("figures", {}).get("power_mw")
    if signoff_mw is None:
        fail(f"{args.signoff}/report.json has no power_mw figure")
    print(f"power-breakdown: {len(power)} instances, {len(rates)} activity entries")

    netlist, ports = read_netlist(args.netlist)
    print(f"power-breakdown: {len(netlist)} instances in {args.netlist}")
    library = read_liberty(args.liberty, {item["cell"] for item in netlist.values()})

    # Check that both views hold the same cells
    # Fill, taps and edge cells are not in the netlist, so each must draw nothing.
    missing = sorted(set(netlist) - set(power))
    if missing:
        fail(f"{len(missing)} netlist instances have no power, e.g. {missing[:3]}")
    for name in set(power) - set(netlist):
        if not PHYSICAL_CELLS.match(power[name]["cell"]) or power[name]["total"] != 0:
            fail(f"{name} ({power[name]['cell']}) has power but is not in the netlist")
        netlist[name] = {"cell": power[name]["cell"], "pins": {}}
    for name, item in netlist.items():
        if item["cell"] != power[name]["cell"]:
            fail(f"{name} is {item['cell']} in the netlist and {power[name]['cell']} in instances.tsv")
        if item["cell"] not in library and not PHYSICAL_CELLS.match(item["cell"]):
            fail(f"no Liberty view of {item['cell']} ({name})")

    # Build the net graph
    drivers, loads = {}, collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, item in netlist.items():
        pins = library.get(item["cell"], {"pins": {}})["pins"]
        for pin, nets in item["pins"].items():
            if pin not in pins:
                if PHYSICAL_CELLS.match(item["cell"]):
                    continue
                fail(f"{item['cell']} has no pin {pin} in Liberty ({name})")
            for net in nets:
                if net is None:
                    continue
                if pins[pin]["direction"] == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def is_register(name):
        return library.get(netlist[name]["cell"], {}).get("sequential", False)

    def is_gate(name):
        return library.get(netlist[name]["cell"], {}).get("gate", False)

    def is_macro(name):
        return netlist[name]["cell"] in ("ndc_band",) or netlist[name]["cell"].startswith("fakeram")

    def clock_pin(name, pin):
        if name == "port":
            return False
        return library.get(netlist[name]["cell"], {"pins": {}})["pins"].get(pin, {}).get("clock", False)

    def in_mux(name):
        parts = re.split(r"[./]", name)
        return any(MUX_LEVEL.match(part) for part in parts[:-1])

    def outputs(name):
        pins = library[netlist[name]["cell"]]["pins"]
        return [net for pin, nets in netlist[name]["pins"].items() if pins[pin]["direction"] == "output"
                for net in nets if net]

    def inputs(name):
        pins = library[netlist[name]["cell"]]["pins"]
        return [net for pin, nets in netlist[name]["pins"].items() if pins[pin]["direction"] != "output"
                for net in nets if net]

    # Trace the clock network back from every clock pin
    # A clock mux's select is the net that the mux inverts, and the trace stops there so that
    # test_mode buffers stay out of the clock network.
    mux_selects = set()
    for name, item in netlist.items():
        if in_mux(name) and len(inputs(name)) == 1:
            mux_selects.update(inputs(name))
    clock_cells, clock_nets = set(), set()
    pending = [net for net, items in loads.items() for name, pin in items if clock_pin(name, pin)]
    while pending:
        net = pending.pop()
        if net in clock_nets or net in mux_selects:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        if not driver or driver[0] == "port" or is_register(driver[0]) or is_macro(driver[0]):
            continue
        name = driver[0]
        if is_gate(name):
            clock_cells.add(name)
            pending.extend(net for pin, nets in netlist[name]["pins"].items() if clock_pin(name, pin)
                           for net in nets if net)
        elif len(inputs(name)) == 1 or in_mux(name):
            clock_cells.add(name)
            pending.extend(inputs(name))
    clock_cells.update(name for name in netlist if in_mux(name))
    clock_drivers = {drivers[net][0] for net in clock_nets
                     if net in drivers and drivers[net][0] != "port" and is_register(drivers[net][0])}
    print(f"power-breakdown: clock network of {len(clock_cells)} cells on {len(clock_nets)} nets")

    # Kind of each instance
    kinds = {}
    for name, item in netlist.items():
        cell = item["cell"]
        if PHYSICAL_CELLS.match(cell):
            kinds[name] = "physical"
        elif cell == "ndc_band":
            kinds[name] = "partition"
        elif cell.startswith("fakeram"):
            kinds[name] = "sram"
        elif is_register(name):
            kinds[name] = "register"
        elif name in clock_cells:
            kinds[name] = "clock"
        elif cell in library:
            kinds[name] = "combinational"
        else:
            fail(f"cannot classify {name} ({cell})")

    # Sinks below each clock cell
    sinks_below = {}

    def sinks_of(name):
        if name in sinks_below:
            return sinks_below[name]
        sinks = set()
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                if load == "port":
                    continue
                if load in clock_cells and (is_gate(load) or not clock_pin(load, pin)):
                    sinks |= sinks_of(load)
                elif clock_pin(load, pin):
                    sinks.add(load)
        sinks_below[name] = sinks
        return sinks

    sys.setrecursionlimit(100000)

    # Unit of each instance
    units = {}
    for name in netlist:
        if kinds[name] == "physical":
            continue
        unit = unit_of(name)
        if kinds[name] in ("partition", "sram"):
            unit = unit or name
        if unit:
            units[name] = unit
    how = collections.Counter()
    for name in clock_cells:
        if name in units:
            continue
        owners = {units.get(sink, "?") for sink in sinks_of(name)}
        units[name] = owners.pop() if len(owners) == 1 else "clock tree (shared)"
        how["clock, one unit" if units[name] != "clock tree (shared)" else "clock, shared"] += 1

    # Data cells take the unit of their nearest named loads, by majority
    def spread(forward):
        open_cells = [name for name in netlist if name not in units and kinds[name] != "physical"]
        while open_cells:
            decided = {}
            for name in open_cells:
                votes = collections.Counter()
                if forward:
                    for net in outputs(name):
                        for load, pin in loads.get(net, []):
                            if load != "port" and load in units and units[load] != "clock tree (shared)":
                                votes[units[load]] += 1
                else:
                    for net in inputs(name):
                        driver = drivers.get(net)
                        if driver and driver[0] != "port" and driver[0] in units:
                            votes[units[driver[0]]] += 1
                if votes:
                    ranked = votes.most_common()
                    decided[name] = ranked[0][0]
                    how[("by loads" if forward else "by drivers")
                        + (", one unit" if len(ranked) == 1 else ", majority")] += 1
            if not decided:
                break
            units.update(decided)
            open_cells = [name for name in open_cells if name not in decided]
        return open_cells

    left = spread(True)
    if left:
        left = spread(False)
    for name in left:
        units[name] = "repair buffers" if REPAIR_NAMES.match(name) else "glue logic"
        how["no named load or driver"] += 1
    placed = ", ".join(f"{rule} {count}" for rule, count in sorted(how.items()))
    print(f"power-breakdown: cells without hierarchy placed {placed}")

    # Macro power that instances.tsv leaves out
    assumed = read_macro_power(args.config)
    partition_mw = 0.0
    if any(kinds[name] == "partition" for name in netlist):
        if not args.partition:
            fail("the level holds partitions, and no --partition report was given")
        partition_mw = json.load(open(need(args.partition))).get("figures", {}).get("power_mw")
        if partition_mw is None:
            fail(f"{args.partition} has no power_mw figure")
    extra_w = {}
    for name in netlist:
        if kinds[name] == "partition":
            extra_w[name] = partition_mw * 1e-3
        elif kinds[name] == "sram":
            if netlist[name]["cell"] not in assumed:
                fail(f"no power.macro_mw for {netlist[name]['cell']} in {args.config}")
            extra_w[name] = assumed[netlist[name]["cell"]] * 1e-3

    # Clock rate and hold state of each register
    def rate(name, pin):
        key = f"{name.replace('/', '.')}.{pin}"
        if key not in rates:
            fail(f"no activity for {key}")
        return rates[key]

    registers = [name for name in netlist if kinds[name] == "register"]
    clock_rate, held, quiet, toggles = {}, {}, {}, {}
    for name in registers:
        pins = netlist[name]["pins"]
        clock = [pin for pin in pins if clock_pin(name, pin)]
        cell_pins = library[netlist[name]["cell"]]["pins"]
        data_out = [pin for pin in pins if cell_pins[pin]["direction"] == "output"]
        if len(clock) != 1 or not data_out:
            fail(f"cannot find the clock and output pins of {name}")
        clock_rate[name] = rate(name, clock[0]) / 2
        held[name] = all(rate(name, pin) == 0 for pin in data_out)
        toggled = max(rate(name, pin) for pin in data_out)
        toggles[name] = toggled / clock_rate[name] if clock_rate[name] else 0.0
        quiet[name] = held[name] and all(rate(name, pin) == 0 for pin in pins
                                         if pin not in clock and pin not in data_out)

    # Estimate the clock-pin power of each register
    # A register whose inputs and output are all still draws internal power at its clock pin
    # alone, so those registers give the energy per clock cycle of their cell.
    samples = collections.defaultdict(list)
    for name in registers:
        if quiet[name] and clock_rate[name] > 0:
            samples[netlist[name]["cell"]].append(power[name]["internal"] / clock_rate[name])
    energy = {cell: statistics.median(values) for cell, values in samples.items() if len(values) >= 3}
    if not energy:
        fail("no still register to estimate the clock-pin power from")
    pooled = statistics.median(v for values in samples.values() for v in values)
    clock_part = {}
    for name in registers:
        per_cycle = energy.get(netlist[name]["cell"], pooled)
        clock_part[name] = min(power[name]["internal"], per_cycle * clock_rate[name])

    # Leaf share of clock tree power, pro rata over the sinks of each leaf net
    leaf_share = collections.defaultdict(float)
    leaf_of = {}
    for name in clock_cells:
        for net in outputs(name):
            sinks = [load for load, pin in loads.get(net, []) if clock_pin(load, pin)]
            if not sinks:
                continue
            share = (power[name]["internal"] + power[name]["switching"]) / len(loads[net])
            for sink in sinks:
                leaf_share[sink] += share
                leaf_of[sink] = net

    # Power by unit
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name in netlist:
        if kinds[name] == "physical":
            continue
        row = by_unit[units[name]]
        row["cells"] += 1
        for field in ("internal", "switching", "leakage"):
            row[field] += power[name][field]
        row["macro"] += extra_w.get(name, 0.0)
    total_w = sum(row["internal"] + row["switching"] + row["leakage"] + row["macro"]
                  for row in by_unit.values())
    cells_w = sum(item["total"] for item in power.values())

    # Power by kind
    by_kind = collections.defaultdict(lambda: collections.Counter())

    def add(kind, count, internal=0.0, switching=0.0):
        by_kind[kind]["cells"] += count
        by_kind[kind]["internal"] += internal
        by_kind[kind]["switching"] += switching

    leakage_w = 0.0
    for name in netlist:
        kind = kinds[name]
        item = power[name]
        leakage_w += item["leakage"]
        if kind == "physical":
            continue
        if kind == "register":
            add("register, clock pin (estimated)", 1, clock_part[name])
            if name in clock_drivers:
                add("register, rest", 0, item["internal"] - clock_part[name])
                add("clock network", 0, 0.0, item["switching"])
            else:
                add("register, rest", 0, item["internal"] - clock_part[name], item["switching"])
        elif kind == "clock":
            add("clock network", 1, item["internal"], item["switching"])
        elif kind == "sram":
            add("SRAM macros, Liberty", 1, item["internal"], item["switching"])
            add("SRAM macros, assumed (power.macro_mw)", 0, extra_w[name])
        elif kind == "partition":
            add("partitions, own run", 1, extra_w[name])
        else:
            add("combinational", 1, item["internal"], item["switching"])
    kind_total = sum(row["internal"] + row["switching"] for row in by_kind.values()) + leakage_w

    # Own power of the level
    partitions_w = sum(w for name, w in extra_w.items() if kinds[name] == "partition")
    srams_w = sum(power[name]["total"] + extra_w[name] for name in netlist if kinds[name] == "sram")
    own_w = total_w - partitions_w - srams_w

    # Registers that hold through the run, by group
    patterns = [(re.compile(pattern), label) for pattern, label in GROUPS[args.level]]

    def group_of(name):
        base = register_name(name)
        for pattern, label in patterns:
            if pattern.search(base):
                return label
        return f"other registers of {units[name]}"

    gate_per_cycle = energy.get("SDFHx1_ASAP7_75t_R", pooled)
    groups = collections.OrderedDict()
    for _, label in patterns:
        groups.setdefault(label, collections.Counter())
    for name in registers:
        row = groups.setdefault(group_of(name), collections.Counter())
        row["count"] += 1
        row["power"] += power[name]["total"]
        if not held[name] and toggles[name] < RARE:
            row["rare"] += 1
            row["rare_saving"] += clock_part[name] + leaf_share.get(name, 0.0)
        if held[name]:
            row["held"] += 1
            row["held_power"] += power[name]["total"]
            row["clock_pin"] += clock_part[name]
            row["leaf"] += leaf_share.get(name, 0.0)
            row["rate"] = max(row["rate"], clock_rate[name])
    for label, row in groups.items():
        leaves = {leaf_of[name] for name in registers
                  if held[name] and name in leaf_of and group_of(name) == label}
        row["gates"] = len(leaves)
        row["gate"] = len(leaves) * gate_per_cycle * row["rate"]
        row["saving"] = max(0.0, row["clock_pin"] + row["leaf"] - row["gate"]) if row["held"] else 0.0

    held_units = collections.defaultdict(lambda: collections.Counter())
    for name in registers:
        row = held_units[units[name]]
        row["count"] += 1
        row["held"] += held[name]
        row["held_power"] += power[name]["total"] if held[name] else 0.0

    # Write the report
    text = []
    title = f"Power breakdown of {args.level}"
    text.append(f"{title}\n{'=' * len(title)}\n")
    text.append("Generated by ``flow/checks/power_breakdown.py`` from sign-off's ``power/instances.tsv``\n"
                "and ``activity/activity.tcl`` and the final netlist. Figures are in mW at TT on the\n"
                "power check's run.\n")
    text.append("By unit\n-------\n")
    rows = []
    for unit, row in sorted(by_unit.items(), key=lambda x: -(x[1]["internal"] + x[1]["switching"]
                                                             + x[1]["leakage"] + x[1]["macro"])):
        total = row["internal"] + row["switching"] + row["leakage"] + row["macro"]
        rows.append([unit, row["cells"], mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]),
                     mw(row["macro"]), mw(total)])
    rows.append(["total", sum(r["cells"] for r in by_unit.values()), "", "", "", "", mw(total_w)])
    text.append(table(["unit", "cells", "internal", "switching", "leakage", "macro", "total"], rows,
                      [28, 10, 12, 12, 12, 12, 14]))
    text.append(f"\nCells without hierarchy: {placed}.\n")

    text.append("By kind\n-------\n")
    order = ["clock network", "register, clock pin (estimated)", "register, rest", "combinational",
             "SRAM macros, Liberty", "SRAM macros, assumed (power.macro_mw)", "partitions, own run"]
    rows = []
    for kind in order:
        if kind in by_kind:
            row = by_kind[kind]
            rows.append([kind, row["cells"], mw(row["internal"]), mw(row["switching"]),
                         mw(row["internal"] + row["switching"])])
    rows.append(["leakage, all cells", "", "", "", mw(leakage_w)])
    rows.append(["total", "", "", "", mw(kind_total)])
    text.append(table(["kind", "cells", "internal", "switching", "total"], rows, [40, 12, 16, 16, 16]))

    text.append("\nRegisters that hold through the run\n-----------------------------------\n")
    rows = []
    for unit, row in sorted(held_units.items()):
        rows.append([unit, row["count"], row["held"], f"{100 * row['held'] / row['count']:.1f}",
                     mw(row["held_power"])])
    text.append(table(["unit", "registers", "held", "held %", "held power"], rows, [30, 15, 15, 15, 25]))
    text.append("")
    rows = []
    for label, row in groups.items():
        if not row["count"]:
            continue
        rows.append([label, row["count"], row["held"], f"{100 * row['held'] / row['count']:.1f}",
                     mw(row["held_power"]), mw(row["clock_pin"]), mw(row["leaf"]), row["rare"]])
    text.append(table(["group", "registers", "held", "held %", "held power", "clock pin", "leaf clock",
                       "rarely loaded"], rows, [30, 10, 8, 8, 11, 10, 10, 13]))

    text.append("\nPredicted saving of clock gates\n-------------------------------\n")
    rows, saving_w, rare_w = [], 0.0, 0.0
    for label, row in groups.items():
        if not row["held"] and not row["rare"]:
            continue
        saving_w += row["saving"]
        rare_w += row["rare_saving"]
        rows.append([label, row["held"], row["gates"], mw(row["clock_pin"] + row["leaf"]), mw(row["gate"]),
                     mw(row["saving"]), f"{100 * row['saving'] / own_w:.2f}", mw(row["rare_saving"])])
    rows.append(["total", sum(r["held"] for r in groups.values()), sum(r["gates"] for r in groups.values()),
                 "", "", mw(saving_w), f"{100 * saving_w / own_w:.2f}", mw(rare_w)])
    text.append(table(["group", "held", "gates", "behind gate", "gates' own", "saving", "% of own",
                       "rarely loaded, ungated"], rows, [28, 8, 8, 11, 11, 9, 9, 16]))
    text.append(f"\nA register is held when its output never toggles in the run, and rarely loaded when it "
                f"toggles in fewer than {100 * RARE:g}% of its clock cycles. The last column is the clock-pin "
                f"and leaf clock power of the rarely loaded registers of the group, which an enable-driven "
                f"gate could also save, less the cycles in which they load.\n")
    # Predicted saving of the planned gates
    # On the workload a planned gate stays closed but for a few loads, so its registers lose
    # their whole dynamic power, clock pin and output toggles alike, and their share of the
    # leaf clock buffers. A gate whose unit stops as a whole also stops that unit's logic.
    text.append("\nPredicted saving of the planned gates\n-------------------------------------\n")
    rows, plan_w, group_rows = [], 0.0, []
    for gate, clock, pattern, unit in PLANS[args.level]:
        expression = re.compile(pattern)
        members = [name for name in registers if expression.search(register_name(name))]
        if not members:
            fail(f"the planned gate {gate} matches no register ({pattern})")
        dynamic = sum(power[name]["internal"] + power[name]["switching"] for name in members)
        leaf = sum(leaf_share.get(name, 0.0) for name in members)
        logic = 0.0
        if unit:
            logic = sum(power[name]["internal"] + power[name]["switching"] for name in netlist
                        if kinds[name] == "combinational" and units.get(name) == unit)
        cost = gate_per_cycle * max(clock_rate[name] for name in members)
        saving = dynamic + leaf + logic - cost
        plan_w += saving
        # Clock cells that serve the group alone above its leaves: the gate, its tree and any
        # delay ahead of it, once the gate is built
        group = set(members)
        upper = 0.0
        for name in clock_cells:
            below = sinks_of(name)
            leaf_driver = any(clock_pin(load, pin) and kinds.get(load) == "register"
                              for net in outputs(name) for load, pin in loads.get(net, []) if load != "port")
            if below and below <= group and not leaf_driver:
                upper += power[name]["internal"] + power[name]["switching"]
        group_rows.append([gate, clock, len(members), mw(dynamic), mw(leaf), mw(upper),
                           mw(dynamic + leaf + upper)])
        rows.append([gate, clock, len(members), mw(dynamic), mw(leaf), mw(logic), mw(cost), mw(saving),
                     f"{100 * saving / own_w:.2f}"])
    rows.append(["total", "", "", "", "", "", "", mw(plan_w), f"{100 * plan_w / own_w:.2f}"])
    text.append(table(["gate", "clock", "registers", "registers", "leaf clock", "logic", "gate",
                       "saving", "% of own"], rows, [6, 7, 10, 10, 11, 9, 8, 9, 9]))
    text.append("\nThe registers column is their whole dynamic power on the run, the gate column one scan "
                "flop's clock-pin power at the gate's clock rate.\n")
    text.append("\nClock network and register power of the gated groups\n"
                "-----------------------------------------------------\n")
    text.append(table(["gate", "clock", "registers", "registers", "leaf clock", "gate and tree", "total"],
                      group_rows, [6, 7, 10, 11, 11, 13, 10]))
    text.append("\nThe gate and tree column holds the clock cells that serve the group alone above its leaf "
                "buffers: the gate, its tree and any delay ahead of it. It is empty before the gates are "
                "built.\n")

    text.append(f"\nThe level's own power is {mw(own_w)} mW "
                f"(total {mw(total_w)}, less partitions {mw(partitions_w)} and SRAMs {mw(srams_w)}).\n")

    text.append("Agreement with sign-off\n-----------------------\n")
    difference = total_w * 1e3 - signoff_mw
    text.append(f"Cells in instances.tsv {mw(cells_w)}, partitions {mw(partitions_w)}, assumed SRAM power "
                f"{mw(sum(w for n, w in extra_w.items() if kinds[n] == 'sram'))}: total {total_w * 1e3:.4f} mW "
                f"against sign-off's power_mw {signoff_mw:.4f} mW ({difference:+.4f} mW).\n")
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"power-breakdown: wrote {args.out}")
    print(f"power-breakdown: by kind {kind_total * 1e3:.4f} mW, by unit {total_w * 1e3:.4f} mW, "
          f"sign-off {signoff_mw:.4f} mW ({difference:+.4f} mW)")
    print(f"power-breakdown: own power {own_w * 1e3:.3f} mW, predicted saving {saving_w * 1e3:.3f} mW "
          f"({100 * saving_w / own_w:.2f}%)")
    print(f"power-breakdown: planned gates save {plan_w * 1e3:.3f} mW ({100 * plan_w / own_w:.2f}% of own)")
    if abs(difference) > 0.0005 or abs(kind_total - total_w) > 5e-7:
        fail("the breakdown does not add up to sign-off's power")
    print(f"power-breakdown: {args.level} PASS")


if __name__ == "__main__":
    main()
