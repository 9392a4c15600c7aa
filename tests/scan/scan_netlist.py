# Scan chains and netlist edits

import re


class NetlistError(Exception):
    pass


def read_chains(report):
    """Return each chain's flops in shift order as (name, inverted) pairs."""
    chains = {}
    with open(report) as lines:
        next(lines)
        for line in lines:
            chain, position, flop, _clock, inverted = line.split()[:5]
            chains.setdefault(int(chain), []).append((int(position), flop.replace("\\", ""), int(inverted)))
    return {chain: [(flop, inverted) for _, flop, inverted in sorted(flops)] for chain, flops in chains.items()}


def missing_flops(chains, netlist_text):
    return [flop for flops in chains.values() for flop, _ in flops if f"\\{flop} " not in netlist_text]


def instance_span(text, name):
    match = re.search(r"\n\s*\w+\s+" + re.escape("\\" + name) + r"\s*\(.*?\);", text, re.S)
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
