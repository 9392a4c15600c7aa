#!/usr/bin/env python3
"""Clock tree estimate against the routed trees of one level."""

import argparse
import collections
import os
import re
import sys

SECTIONS = ("root", "trunk", "leaf")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def fail(message):
    print(f"clock-gap: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < columns:
                fail(f"{path}:{number} has {len(fields)} fields, not {columns}")
            rows.append(fields)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


class Variant:
    """One checkpoint under one kind of parasitics."""

    def __init__(self, directory, tag):
        self.tag = tag
        self.groups = {}
        for clock, kind, name, count, mean, least, most in read_table(f"{directory}/{tag}_groups.tsv", 7):
            self.groups[(clock, kind, name)] = (int(count), float(mean), float(least), float(most))
        self.members = {}
        for clock, kind, name, pins in read_table(f"{directory}/{tag}_members.tsv", 4):
            self.members[(clock, kind, name)] = [plain(pin) for pin in pins.split()]
        self.stages = {}
        for load, parent, net, driver, ref, delay, slew in read_table(f"{directory}/{tag}_stages.tsv", 7):
            self.stages[plain(load)] = {
                "parent": None if parent == "-" else plain(parent),
                "net": plain(net), "driver": plain(driver), "ref": ref,
                "delay": float(delay), "slew": float(slew)}
        self.nets = {}
        for fields in read_table(f"{directory}/{tag}_nets.tsv", 4):
            points = []
            if len(fields) > 4 and fields[4]:
                for point in fields[4].split():
                    x, y = point.split(",")
                    points.append((int(x), int(y)))
            self.nets[plain(fields[0])] = {
                "wire": float(fields[1]), "pins": float(fields[2]), "fanout": int(fields[3]), "points": points}
        self.cells = {}
        for name, ref, x, y in read_table(f"{directory}/{tag}_cells.tsv", 4):
            self.cells[plain(name)] = (ref, float(x), float(y))

    def path(self, sink):
        """Stages from a sink up to its port, sink first."""
        stages = []
        load = sink
        while load is not None and load in self.stages:
            stages.append(load)
            load = self.stages[load]["parent"]
        return stages

    def sections(self, sink):
        """Section of each stage of a sink's path.

        The stage into the sink is the leaf. Above it the tree's buffers and gates are the trunk,
        up to the first cell that is none of these (a root mux, a divider, its inverter, a port)
        or a delay or divider buffer ahead of a tree root, which starts the root section.
        """
        labels = {}
        in_root = False
        for index, load in enumerate(self.path(sink)):
            stage = self.stages[load]
            ref = stage["ref"]
            if index == 0:
                labels[load] = "leaf"
                continue
            tree_cell = re.match(r"(BUF|ICG)", ref) and not re.search(r"delay|divider", stage["driver"])
            if not tree_cell:
                in_root = True
            labels[load] = "root" if in_root else "trunk"
        return labels


def steiner_estimate(points):
    """Length of a rectilinear spanning tree over the pins, in microns."""
    if len(points) < 2:
        return 0.0
    remaining = list(points[1:])
    tree = [points[0]]
    total = 0
    nearest = [abs(p[0] - tree[0][0]) + abs(p[1] - tree[0][1]) for p in remaining]
    while remaining:
        index = min(range(len(remaining)), key=nearest.__getitem__)
        total += nearest[index]
        point = remaining.pop(index)
        nearest.pop(index)
        for other in range(len(remaining)):
            distance = abs(remaining[other][0] - point[0]) + abs(remaining[other][1] - point[1])
            if distance < nearest[other]:
                nearest[other] = distance
    return total / 1000.0


def read_def_wires(path, wanted):
    """Routed length by layer and via count of the wanted nets."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    units = 1000.0
    wires = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for statement in text[start:end].split(";"):
        tokens = statement.split()
        if "-" not in tokens:
            continue
        name = plain(tokens[tokens.index("-") + 1])
        if name not in wanted:
            continue
        lengths = collections.Counter()
        vias = 0
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "VIRTUAL":
                close = tokens.index(")", index)
                values = tokens[index + 2:close]
                last = (int(values[0]), int(values[1]))
                index = close + 1
                continue
            if token == "MASK":
                index += 2
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
                continue
            if layer is not None and last is not None and re.match(r"^[A-Za-z_]", token) \
                    and token not in ("RECT", "MASK", "VIRTUAL", "+", "SHAPE", "USE", "STYLE"):
                if not token.startswith("M") or not token[1:].isdigit():
                    vias += 1
            index += 1
        wires[name] = (lengths, vias)
    return wires


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tree", required=True, help="tag of the tree stage's estimate")
    parser.add_argument("--estimate", required=True, help="tag of the routed checkpoint's estimate")
    parser.add_argument("--rules", required=True, help="tag of the routed checkpoint's estimate on the rules")
    parser.add_argument("--extract", required=True, help="tag of the routed checkpoint's extraction")
    parser.add_argument("--final", required=True, help="tag of the final layout's extraction")
    parser.add_argument("--wire-capacitance", type=float, default=0.171593,
                        help="the estimate's clock wire capacitance in fF/um")
    args = parser.parse_args()

    print(f"clock-gap: {args.level}, reading {args.dir}")
    variants = {}
    for role in ("tree", "estimate", "rules", "extract", "final"):
        tag = getattr(args, role)
        variants[role] = Variant(args.dir, tag)
        print(f"clock-gap: {role:8s} {tag}, {len(variants[role].groups)} sink groups, "
              f"{len(variants[role].stages)} stages")
    tree, estimate, rules, extract, final = (variants[role] for role in
                                             ("tree", "estimate", "rules", "extract", "final"))

    # Insertion by sink group
    print()
    print("Insertion by sink group, ps at SS before derate: tree stage and final layout as mean, least and most, "
          "the routed checkpoint's as mean")
    print(f"{'clock':8s} {'kind':9s} {'group':36s} {'sinks':>5s}  {'tree estimate':>20s}  {'route est':>9s}  "
          f"{'rules':>6s}  {'extr':>6s}  {'final':>20s}  {'tree-final':>11s}")
    for key in list(tree.groups) + [key for key in final.groups if key not in tree.groups]:
        count = (tree.groups.get(key) or final.groups[key])[0]
        row = [f"{key[0]:8s} {key[1]:9s} {key[2][:36]:36s} {count:5d}"]
        row.append("{:6.1f} {:6.1f} {:6.1f}".format(*tree.groups[key][1:]) if key in tree.groups else f"{'-':>20s}")
        for variant, width in ((estimate, 9), (rules, 6), (extract, 6)):
            row.append(f"{variant.groups[key][1]:{width}.1f}" if key in variant.groups else f"{'-':>{width}s}")
        row.append("{:6.1f} {:6.1f} {:6.1f}".format(*final.groups[key][1:]) if key in final.groups else f"{'-':>20s}")
        gap = "-"
        if key in final.groups and key in tree.groups:
            gap = f"{tree.groups[key][1] - final.groups[key][1]:+5.1f} {tree.groups[key][3] - final.groups[key][3]:+5.1f}"
        row.append(f"{gap:>11s}")
        print("  ".join(row))

    # Gap by section on the routed checkpoint
    print()
    print("Gap of the estimate by tree section on the routed checkpoint, ps (mean over the group's sinks)")
    print(f"{'clock':8s} {'kind':9s} {'group':36s} " + " ".join(
        f"{section + ' est/extr':>17s} {'gap':>6s} {'rules':>6s}" for section in SECTIONS))
    for key, sinks in extract.members.items():
        if key not in estimate.members or key not in rules.members:
            continue
        sums = {role: collections.defaultdict(list) for role in ("estimate", "rules", "extract")}
        for sink in sinks:
            labels = extract.sections(sink)
            for role, variant in (("estimate", estimate), ("rules", rules), ("extract", extract)):
                totals = dict.fromkeys(SECTIONS, 0.0)
                for load, section in labels.items():
                    if load in variant.stages:
                        totals[section] += variant.stages[load]["delay"]
                for section in SECTIONS:
                    sums[role][section].append(totals[section])
        cells = []
        for section in SECTIONS:
            est = mean(sums["estimate"][section])
            ext = mean(sums["extract"][section])
            rul = mean(sums["rules"][section])
            cells.append(f"{est:8.1f}/{ext:8.1f} {est - ext:+6.1f} {rul - ext:+6.1f}")
        print(f"{key[0]:8s} {key[1]:9s} {key[2][:36]:36s} " + " ".join(cells))

    # Causes by section
    section_nets = {section: set() for section in SECTIONS}
    for key, sinks in extract.members.items():
        for sink in sinks:
            for load, section in extract.sections(sink).items():
                section_nets[section].add(extract.stages[load]["net"])
    wanted = set().union(*section_nets.values())
    wires = read_def_wires(args.def_file, wanted)
    missing = sorted(net for net in wanted if net not in wires)
    print()
    print("Causes by tree section on the routed checkpoint")
    print(f"{'section':7s} {'nets':>5s} {'routed um':>10s} {'spanning um':>11s} {'ratio':>6s} "
          + " ".join(f"{layer:>5s}" for layer in LAYERS)
          + f" {'vias/net':>8s} {'C est fF/um':>11s} {'C extr fF/um':>12s} {'wire fF est/extr':>17s} "
          f"{'load slew est/extr':>19s}")
    for section in SECTIONS:
        nets = sorted(net for net in section_nets[section] if net in wires)
        routed = sum(sum(wires[net][0].values()) for net in nets)
        spanning = sum(steiner_estimate(estimate.nets[net]["points"]) for net in nets if net in estimate.nets)
        by_layer = collections.Counter()
        for net in nets:
            by_layer.update(wires[net][0])
        vias = mean(wires[net][1] for net in nets)
        wire_est = sum(estimate.nets[net]["wire"] for net in nets if net in estimate.nets)
        wire_ext = sum(extract.nets[net]["wire"] for net in nets if net in extract.nets)
        loads = [load for load, stage in extract.stages.items() if stage["net"] in section_nets[section]]
        slew_est = mean(estimate.stages[load]["slew"] for load in loads if load in estimate.stages)
        slew_ext = mean(extract.stages[load]["slew"] for load in loads)
        shares = " ".join(f"{100.0 * by_layer[layer] / routed if routed else 0.0:4.0f}%" for layer in LAYERS)
        print(f"{section:7s} {len(nets):5d} {routed:10.1f} {spanning:11.1f} "
              f"{routed / spanning if spanning else float('nan'):6.2f} {shares} {vias:8.1f} "
              f"{wire_est / spanning if spanning else float('nan'):11.3f} "
              f"{wire_ext / routed if routed else float('nan'):12.3f} {wire_est:8.1f}/{wire_ext:8.1f} "
              f"{slew_est:9.1f}/{slew_ext:9.1f}")
    if missing:
        print(f"clock-gap: {len(missing)} clock nets have no routed wire in {args.def_file}: "
              + ", ".join(missing[:5]))

    # Cells on clock nets added after routing
    print()
    added = sorted(set(final.cells) - set(extract.cells))
    print(f"Cells on clock nets in the final layout that the routed checkpoint lacks: {len(added)}")
    for name in added:
        ref, x, y = final.cells[name]
        below = [sink for sinks in final.members.values() for sink in sinks
                 if any(final.stages[load]["driver"] == name for load in final.path(sink))]
        before = [sum(extract.stages[load]["delay"] for load in extract.path(sink)) for sink in below
                  if sink in extract.stages]
        after = [sum(final.stages[load]["delay"] for load in final.path(sink)) for sink in below]
        print(f"  {name:40s} {ref:22s} at ({x:7.2f}, {y:7.2f}) um, {len(below):5d} sinks, "
              f"mean arrival {mean(before):6.1f} -> {mean(after):6.1f} ps")
    print("clock-gap: done")


if __name__ == "__main__":
    main()
