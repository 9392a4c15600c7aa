#!/usr/bin/env python3
"""Clock tree estimate, clock cells and trunk layers of both levels."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_gap import read_def_wires  # noqa: E402

GAP_LIMIT = 10.0
TRUNK_SHARE_LIMIT = 5.0
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
REPORTS = os.environ.get("CLOCK_REPORTS", "build/ndc_band/reports build/ndc_top/reports").split()
FIGURES = r"(none|[-0-9.]+ [-0-9.]+ [-0-9.]+)"
ESTIMATE = re.compile(r"^clock estimate +(\S+) +(\S+) +(\S+) tree " + FIGURES + " routed " + FIGURES)
CHANGED = re.compile(r"^clock cells changed after the tree stage (\d+)(?:: (.*))?$")

failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"targets: {name:44s} {'PASS' if passed else 'FAIL'}  {detail}")
    if not passed:
        failures += 1


def check_estimate(level, mode, corner, path):
    groups = 0
    worst = None
    with open(path) as handle:
        for line in handle:
            match = ESTIMATE.match(line.rstrip("\n"))
            if not match:
                continue
            clock, kind, name, tree, routed = match.groups()
            groups += 1
            label = f"{level} {mode} {corner} {clock} {kind} {name}"
            if tree == "none" or routed == "none":
                verdict(f"clock estimate {clock} {kind}", False,
                        f"{label} is only in the {'routed layout' if tree == 'none' else 'tree stage'}")
                continue
            gaps = [float(r) - float(t) for r, t in zip(routed.split(), tree.split())]
            gap = max(abs(value) for value in gaps)
            if worst is None or gap > worst[0]:
                worst = (gap, label, gaps)
            if gap > GAP_LIMIT:
                verdict(f"clock estimate {clock} {kind}", False,
                        f"{label}: routed less tree {gaps[0]:+.1f} mean, {gaps[1]:+.1f} earliest, "
                        f"{gaps[2]:+.1f} latest, limit {GAP_LIMIT:.0f} ps")
    if groups == 0:
        verdict(f"clock estimate {level} {mode} {corner}", False, f"{path} has no clock estimate lines")
    elif worst is not None:
        verdict(f"clock estimate {level} {mode} {corner}", worst[0] <= GAP_LIMIT,
                f"{groups} groups, worst {worst[1]}: {worst[2][0]:+.1f} mean, {worst[2][1]:+.1f} earliest, "
                f"{worst[2][2]:+.1f} latest, limit {GAP_LIMIT:.0f} ps")


def check_cells(level, mode, path):
    changed = None
    with open(path) as handle:
        for line in handle:
            match = CHANGED.match(line.rstrip("\n"))
            if match:
                changed = (int(match.group(1)), match.group(2) or "")
    if changed is None:
        verdict(f"clock cells after the tree {level} {mode}", False, f"{path} has no count of clock cells")
    else:
        detail = f"{changed[0]} cells on clock nets added, removed, resized or moved"
        verdict(f"clock cells after the tree {level} {mode}", changed[0] == 0,
                detail + (f": {changed[1]}" if changed[1] else ""))


def check_trunk_layers(level, mode, folder):
    nets_file = os.path.join(folder, f"6_final_clock_nets_{mode}.txt")
    def_file = os.path.join(os.path.dirname(folder.rstrip("/")), "6_final.def")
    for path in (nets_file, def_file):
        if not os.path.exists(path):
            verdict(f"trunk layers {level} {mode}", False, f"{path} is missing, so nothing was measured")
            return
    lowest = None
    trunks = set()
    with open(nets_file) as handle:
        for line in handle:
            if line.startswith("# lowest clock layer"):
                lowest = line.split()[-1]
            elif line.strip():
                net, kind = line.split()
                if kind == "trunk":
                    trunks.add(net.replace("\\", ""))
    if lowest not in LAYERS or not trunks:
        verdict(f"trunk layers {level} {mode}", False, f"{nets_file} names no clock layer or no trunk net")
        return
    wires = read_def_wires(def_file, trunks)
    below = LAYERS[:LAYERS.index(lowest)]
    total = sum(sum(lengths.values()) for lengths, vias in wires.values())
    off = sum(sum(lengths[layer] for layer in below) for lengths, vias in wires.values())
    worst = max(wires, key=lambda net: sum(wires[net][0][layer] for layer in below), default=None)
    share = 100.0 * off / total if total else 100.0
    detail = (f"{off:.1f} of {total:.1f} um of {len(wires)} trunk nets below {lowest} ({share:.1f}%), "
              f"limit {TRUNK_SHARE_LIMIT:.0f}%")
    if worst is not None:
        detail += f", most on {worst} ({sum(wires[worst][0][layer] for layer in below):.1f} um)"
    verdict(f"trunk layers {level} {mode}", len(wires) == len(trunks) and share <= TRUNK_SHARE_LIMIT,
            detail if len(wires) == len(trunks) else f"{len(trunks) - len(wires)} trunk nets have no routed wire")


for folder in REPORTS:
    level = os.path.basename(os.path.dirname(folder.rstrip("/")))
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = os.path.join(folder, f"6_final_{mode}_{corner}.rpt")
            if not os.path.exists(path):
                verdict(f"clock estimate {level} {mode} {corner}", False,
                        f"{path} is missing, so nothing was measured")
                continue
            print(f"targets: reading {path}")
            check_estimate(level, mode, corner, path)
            if corner == "SS":
                check_cells(level, mode, path)
        check_trunk_layers(level, mode, folder)

print(f"targets: {'every clock target met' if failures == 0 else f'{failures} clock targets missed'}")
sys.exit(1 if failures else 0)
