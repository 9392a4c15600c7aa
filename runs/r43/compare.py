"""Before-and-after table of two releases, by level and grade.

Each column is LABEL=BUILD:GRADE:FLAT, where BUILD is a build folder that holds signoff/,
GRADE is 1125 or 1250 and FLAT is the folder of that grade's flat timing, target and crossing
logs. The table is written as reStructuredText on standard output, and every figure that a
report lacks stops the script.

    python3 runs/r43/compare.py LABEL=BUILD:GRADE:FLAT [...]
"""

import json
import re
import sys
from pathlib import Path

LEVELS = ("ndc_band", "ndc_top")


def fail(message):
    sys.exit(f"compare: {message}")


def report(build, level, grade):
    name = level + ("_1250" if grade == "1250" else "")
    path = Path(build) / "signoff" / name / "report.json"
    if not path.exists():
        fail(f"{path} is missing")
    data = json.loads(path.read_text())
    if data.get("name") != name:
        fail(f"{path} is the report of {data.get('name')}")
    return data


def lines(path, prefix):
    if not Path(path).exists():
        fail(f"{path} is missing")
    found = [line for line in Path(path).read_text().splitlines() if line.startswith(prefix)]
    if not found:
        fail(f"no '{prefix}' line in {path}")
    return found


def flat_worst(flat, mode, corner, check):
    values = []
    for line in lines(Path(flat) / f"flat_{mode}_{corner}.log", "flat:  "):
        match = re.match(rf"flat:\s+(\S.*?)\s+{check}\s+WNS\s+(-?[0-9.]+) ps", line)
        if match:
            values.append(float(match.group(2)))
    if not values:
        fail(f"no {check} WNS in {flat}/flat_{mode}_{corner}.log")
    return min(values)


def target(flat, pattern, verdicts=None):
    values = []
    for line in lines(Path(flat) / "targets_flat.log", "targets: "):
        match = re.match(rf"targets: ({pattern})\s+(PASS|FAIL)\s+(-?[0-9.]+)", line)
        if match:
            values.append(float(match.group(3)))
            if verdicts is not None:
                verdicts.append(match.group(2))
    if not values:
        fail(f"no '{pattern}' in {flat}/targets_flat.log")
    return values


def slvt(flat, level):
    key = "top" if level == "ndc_top" else "u_band0"
    verdicts = []
    share = target(flat, f"SLVT share {key}", verdicts)[0]
    return f"{share:.1f}%" + (" (FAIL)" if "FAIL" in verdicts else "")


def crossing(flat):
    worst = None
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        for line in lines(Path(flat) / f"crossing_flat_{corner}.log", "crossing:   "):
            match = re.search(rf"{check}\s+\d+ \+\s+\d+ ends\s+(-?[0-9.]+)", line)
            if match and (worst is None or float(match.group(1)) < worst[0]):
                words = line.split()
                worst = (float(match.group(1)), check, words[1], words[3])
    if worst is None:
        fail(f"no pair in {flat}/crossing_flat_SS.log")
    return f"{worst[0]:+.1f} ({worst[1]}, {worst[2]} to {worst[3]})"


def column(spec):
    label, rest = spec.split("=", 1)
    build, grade, flat = rest.split(":")
    rows = {}
    for level in LEVELS:
        data = report(build, level, grade)
        figures = data["figures"]
        short = "partition" if level == "ndc_band" else "top"
        rows[f"sign-off, {short}"] = data["verdict"]
        rows[f"setup, {short} (ps)"] = f"{figures['setup_slack_ns'] * 1000:+.1f}"
        rows[f"hold, {short} (ps)"] = f"{figures['hold_slack_ns'] * 1000:+.1f}"
        rows[f"SLVT share, {short}"] = slvt(flat, level)
        rows[f"placed cells, {short}"] = f"{figures['placed_cells']:,}"
        rows[f"standard-cell area, {short} (um²)"] = f"{figures['cell_area_um2']:,.1f}"
        rows[f"workload power, {short} (mW)"] = f"{figures['power_mw']:.3f}"
    rows["flat func setup at SS (ps)"] = f"{flat_worst(flat, 'func', 'SS', 'setup'):+.1f}"
    rows["flat func hold at FF (ps)"] = f"{flat_worst(flat, 'func', 'FF', 'hold'):+.1f}"
    rows["flat shift hold at FF (ps)"] = f"{flat_worst(flat, 'shift', 'FF', 'hold'):+.1f}"
    rows["worst crossing (ps)"] = crossing(flat)
    rows["worst skew (ps)"] = f"{max(target(flat, 'skew [^P]*?')):.1f}"
    rows["clk_s insertion (ps)"] = f"{target(flat, 'insertion clk_s')[0]:.1f}"
    rows["divided clocks' insertion (ps)"] = f"{max(target(flat, 'insertion [a-z0-9_]*clk_[hq]')):.1f}"
    return label, rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = [column(spec) for spec in sys.argv[1:]]
    names = list(columns[0][1])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for label, _ in columns:
        print(f"     - {label}")
    for name in names:
        print(f"   * - {name}")
        for _, rows in columns:
            print(f"     - {rows[name]}")


if __name__ == "__main__":
    main()
