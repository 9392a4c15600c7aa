#!/usr/bin/env python3
# Doctored layout for the floorplan check
import re
import sys


def crowd(source, target):
    text = open(source).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    lines = [line for line in section.group(2).splitlines() if "TAPCELL" not in line]

    # Add a copy of every fifth cell, which raises the starting utilization by a fifth
    copies = [re.sub(r"^(\s*- )(\S+)", r"\1\2_doctored", line) for line in lines[::5]]
    count = int(section.group(1)) + len(copies)
    body = section.group(2) + "\n".join(copies) + "\n"
    text = text[:section.start()] + f"COMPONENTS {count} ;\n" + body + text[section.end(2):]
    print(f"doctor: {len(copies)} cells added to the floorplan netlist")
    open(target, "w").write(text)


class Nets:
    """Connections of the NETS section, editable by (instance pin) pair."""

    def __init__(self, text):
        section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
        self.text = text
        self.start, self.end = section.start(1), section.end(1)
        self.entries = re.findall(r"^    - .*?;\n", section.group(1), re.S | re.M)
        self.names = [re.match(r"    - (\S+)", entry).group(1) for entry in self.entries]
        self.masters = dict(re.findall(r"^    - (\S+) (\S+)", text[:section.start()].split("\nCOMPONENTS")[-1], re.M))
        self.index = {}
        for index, entry in enumerate(self.entries):
            for connection in re.findall(r"\( (\S+ \S+) \)", entry.split(" + ")[0]):
                self.index[connection] = index

    def find(self, instance, pin):
        if f"{instance} {pin}" not in self.index:
            raise SystemExit(f"doctor: no net holds {instance} {pin}")
        return self.index[f"{instance} {pin}"]

    def connections(self, index):
        return re.findall(r"\( (\S+) (\S+) \)", self.entries[index].split(" + ")[0])

    def remove(self, index, instance, pin):
        self.entries[index] = self.entries[index].replace(f" ( {instance} {pin} )", "", 1)
        del self.index[f"{instance} {pin}"]

    def add(self, index, instance, pin):
        name = self.names[index]
        self.entries[index] = self.entries[index].replace(f"- {name} ", f"- {name} ( {instance} {pin} ) ", 1)
        self.index[f"{instance} {pin}"] = index

    def write(self):
        return self.text[:self.start] + "".join(self.entries) + self.text[self.end:]


def lockup_latches(text, chain):
    names = re.findall(rf"^    - (scan_lockup_{chain}_(\d+)) DLL\S+", text, re.M)
    if not names:
        raise SystemExit(f"doctor: no lockup latch of chain {chain} in the layout")
    return [name for name, _ in sorted(names, key=lambda name: int(name[1]))]


def next_scan_input(nets, index):
    """Return the net and instance of the scan input that a net reaches, through buffers and inverters."""
    found = []
    queue = [index]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in nets.connections(current):
            if pin == "SI":
                found.append((current, instance))
            elif pin == "A" and re.match(r"(BUF|HB|INV)", nets.masters.get(instance, "")):
                queue.append(nets.find(instance, "Y"))
    if len(found) != 1:
        raise SystemExit(f"doctor: {nets.names[index]} reaches {len(found)} scan inputs, not one")
    return found[0]


def doctor_chains(text):
    nets = Nets(text)

    # Take chain 0's first lockup latch out of the chain, so that two clocks meet directly
    latch = lockup_latches(text, 0)[0]
    data = nets.find(latch, "D")
    output = nets.find(latch, "Q")
    _, capture = next_scan_input(nets, output)
    for instance, pin in nets.connections(output):
        if (instance, pin) != (latch, "Q"):
            nets.remove(output, instance, pin)
            nets.add(data, instance, pin)
    nets.remove(data, latch, "D")
    print(f"doctor: lockup latch {latch} bypassed, {nets.names[data]} now feeds {capture} of the next clock")

    # Put the same latch between the first two flops of the next clock
    launch = nets.find(capture, "QN")
    entry, following = next_scan_input(nets, launch)
    nets.remove(entry, following, "SI")
    nets.add(output, following, "SI")
    nets.add(launch, latch, "D")
    print(f"doctor: lockup latch {latch} moved between {capture} and {following}, both of one clock")

    # End chain 1 on the clk_h flop ahead of its last lockup latch, which leaves the tail off the chain
    latch = lockup_latches(text, 1)[-1]
    data = nets.find(latch, "D")
    port = nets.find("PIN", "scan_out[1]")
    buffer = next(instance for instance, pin in nets.connections(port) if instance != "PIN")
    feed = nets.find(buffer, "A")
    nets.remove(feed, buffer, "A")
    nets.add(data, buffer, "A")
    nets.remove(data, latch, "D")
    print(f"doctor: scan_out[1] now ends on {nets.names[data]}, ahead of lockup latch {latch}")

    # Move chain 1's first flop after its first lockup latch to the head of the chain
    latch = lockup_latches(text, 1)[0]
    entry, moved = next_scan_input(nets, nets.find(latch, "Q"))
    after, successor = next_scan_input(nets, nets.find(moved, "QN"))
    nets.remove(entry, moved, "SI")
    nets.remove(after, successor, "SI")
    nets.add(entry, successor, "SI")
    head = nets.find("PIN", "scan_in[1]")
    head_net, first = next_scan_input(nets, head)
    nets.remove(head_net, first, "SI")
    nets.add(head_net, moved, "SI")
    nets.add(nets.find(moved, "QN"), first, "SI")
    print(f"doctor: {moved} moved from after lockup latch {latch} to the head of chain 1, ahead of {first}")
    return nets.write()


def cut(source, target):
    nets = Nets(open(source).read())

    # Cut chain 0 off its scan output
    port = nets.find("PIN", "scan_out[0]")
    buffer = next(instance for instance, pin in nets.connections(port) if instance != "PIN")
    nets.remove(nets.find(buffer, "A"), buffer, "A")
    print(f"doctor: scan_out[0] cut off chain 0 at its buffer {buffer}")
    open(target, "w").write(nets.write())


def main():
    if sys.argv[1] == "--crowd":
        crowd(sys.argv[2], sys.argv[3])
        return
    if sys.argv[1] == "--cut":
        cut(sys.argv[2], sys.argv[3])
        return
    source, target = sys.argv[1], sys.argv[2]
    text = doctor_chains(open(source).read())
    die_width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))

    # Move the first nb_in pin to the east edge
    pin = re.search(r"(    - (nb_in\[\d+\]) \+ NET .*?\+ PLACED \( )(\d+) (\d+)( \) \w+ ;)", text, re.S)
    text = text[:pin.start(3)] + str(die_width - int(pin.group(3))) + text[pin.end(3):]
    print(f"doctor: pin {pin.group(2)} moved to the east edge")

    # Move the first placed scan flop into the die margin
    cell = re.search(r"(    - (\S+) SDFH\S+ \+ PLACED \( )(\d+ \d+)( \))", text)
    text = text[:cell.start(3)] + "0 0" + text[cell.end(3):]
    print(f"doctor: cell {cell.group(2)} moved to the die corner")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
