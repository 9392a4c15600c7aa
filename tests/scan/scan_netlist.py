# Scan chains and netlist edits

import re
from dataclasses import dataclass


class NetlistError(Exception):
    pass


@dataclass
class Element:
    name: str
    kind: str
    bit: int
    clock: str
    leaf: str


# Header of the chain report of the scan stage, and that of release 1.1
REPORT_HEADER = "chain element bit instance kind clock leaf x_um y_um"
OLD_REPORT_HEADER = "chain position flop clock inverted x_um y_um"

PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERTING_CELLS = re.compile(r"^INV")
LOCKUP_CELLS = re.compile(r"^DLL")
FLOP_CELLS = re.compile(r"^SDF")


def read_report(report):
    """Return each chain's elements in shift order, flops and lockup latches."""
    chains = {}
    with open(report) as lines:
        header = next(lines, "").split()
        if header == REPORT_HEADER.split():
            layout = "new"
        elif header == OLD_REPORT_HEADER.split():
            layout = "old"
        else:
            raise NetlistError(f"{report} has the header '{' '.join(header)}', not '{REPORT_HEADER}'")
        for number, line in enumerate(lines, 2):
            words = line.split()
            if not words:
                continue
            try:
                if layout == "new":
                    chain, element, bit, name, kind, clock, leaf = words[:7]
                    float(words[7]), float(words[8])
                    if kind not in ("flop", "lockup") or (kind == "flop") == (bit == "-"):
                        raise ValueError(kind)
                    entry = (int(element), Element(name.replace("\\", ""), kind,
                                                   -1 if bit == "-" else int(bit), clock, leaf))
                else:
                    chain, position, name, clock, _inverted = words[:5]
                    entry = (int(position), Element(name.replace("\\", ""), "flop", int(position), clock, ""))
            except (ValueError, IndexError):
                raise NetlistError(f"{report}:{number}: unparsed line: {line.strip()[:80]}")
            chains.setdefault(int(chain), []).append(entry)

    # Check the numbering
    result = {}
    for chain, entries in chains.items():
        entries.sort(key=lambda entry: entry[0])
        if [position for position, _ in entries] != list(range(len(entries))):
            raise NetlistError(f"{report}: chain {chain} skips or repeats a position")
        elements = [element for _, element in entries]
        bits = [element.bit for element in elements if element.kind == "flop"]
        if bits != list(range(len(bits))):
            raise NetlistError(f"{report}: chain {chain} skips or repeats a flop bit")
        result[chain] = elements
    return result


def verilog_name(name):
    """Return an instance or net name as the netlist writes it, escaped when it needs to be."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"\n\s*\w+\s+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(.*?\);", text, re.S)
    if not match:
        raise NetlistError(f"no instance {name} in the netlist")
    return match.start(), match.end()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise NetlistError(f"{name} has no single {pin} pin")
    return text[:start] + block + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise NetlistError(f"{name} has no {pin} pin")
    return match.group(1).strip()


def set_cell(text, name, cell):
    start, end = instance_span(text, name)
    block = re.sub(r"^(\s*)\w+", lambda match: match.group(1) + cell, text[start:end], count=1)
    return text[:start] + block + text[end:]


class Netlist:
    """Pins of every cell of the first module of a netlist, and the driver of every net."""

    def __init__(self, text):
        body = re.search(r"\bmodule\b.*?;(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise NetlistError("the netlist holds no module")
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body.group(1), re.S | re.M):
            cell, name, connections = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", connections):
                if net:
                    pins[pin] = net.lstrip("\\").strip()
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in ("Y", "Q", "QN", "GCLK", "H", "L"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;",
                                         body.group(1), re.M):
            self.driver[target.strip().lstrip("\\")] = ("assign", source.strip().lstrip("\\"))

    def source(self, net):
        """Follow a net back through buffers and inverters, and return its source and the inversions on the way."""
        inversions = 0
        through = []
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                return ("port", net), inversions, through
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if PASS_CELLS.match(cell) or INVERTING_CELLS.match(cell):
                inversions += 1 if INVERTING_CELLS.match(cell) else 0
                through.append(name)
                net = self.pins[name].get("A")
                if net is None:
                    return ("open", name), inversions, through
                continue
            return (name, pin), inversions, through
        raise NetlistError(f"the net {net} loops through buffers")


def check_chain(netlist, elements, scan_in, scan_out):
    """Check one chain of the report against the netlist, and return the faults and each flop's inversion."""
    faults = []
    inverted = []
    parity = 0
    previous = ("port", scan_in)
    previous_flop = None
    for element in elements:
        cell = netlist.cells.get(element.name)
        if cell is None:
            faults.append(f"{element.name} is not in the netlist")
            break
        pins = netlist.pins[element.name]
        clock = pins.get("CLK", "")
        if element.leaf and clock != element.leaf:
            faults.append(f"{element.name} has CLK on {clock or 'nothing'}, the report says {element.leaf}")
        if element.kind == "flop":
            if not FLOP_CELLS.match(cell):
                faults.append(f"{element.name} is a {cell}, not a scan flop")
            data = pins.get("SI")
        else:
            if not LOCKUP_CELLS.match(cell):
                faults.append(f"{element.name} is a {cell}, not a latch transparent while its clock is low")
            if previous_flop is None:
                faults.append(f"{element.name} has no flop ahead of it")
            elif clock != netlist.pins[previous_flop].get("CLK"):
                faults.append(f"{element.name} has CLK on {clock or 'nothing'}, not on "
                              f"{netlist.pins[previous_flop].get('CLK')} of {previous_flop} ahead of it")
            data = pins.get("D")
        source, inversions, _ = (("open", element.name), 0, []) if data is None else netlist.source(data)
        if source != previous:
            faults.append(f"{element.name} {'SI' if element.kind == 'flop' else 'D'} comes from "
                          f"{'/'.join(source)}, not from {'/'.join(previous)}")
        parity ^= inversions & 1
        if element.kind == "flop":
            inverted.append(parity)
            parity ^= 1
            previous = (element.name, "QN")
            previous_flop = element.name
        else:
            previous = (element.name, "Q")
    source, inversions, _ = netlist.source(scan_out)
    if source != previous:
        faults.append(f"{scan_out} comes from {'/'.join(source)}, not from {'/'.join(previous)}")
    return faults, inverted, parity ^ (inversions & 1)
