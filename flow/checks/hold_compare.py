#!/usr/bin/env python3
"""Hold buffers of two builds side by side, one level at a time.

Reads the hold_buffers_summary.tsv that hold_buffers.tcl writes for each level of each side
and prints, for each level, the hold buffers by pass and kind and a table of totals with the
change and the percentage fall from before to after. Power that one side did not measure is
reported as not measured, never as a zero.
"""

import argparse
import sys
from pathlib import Path

PASSES = [("tree", "tree stage or stitch"), ("func", "functional"), ("shift", "shift"), ("route", "route"),
          ("eco", "ECO"), ("finish", "finish"), ("all", "all")]
KINDS = [("all", "all"), ("SI", "SI"), ("D", "D"), ("mixed", "mixed"), ("other", "other"),
         ("pscan", "of other, partition scan")]


def fail(message):
    print(f"hold-compare: FAIL {message}")
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line {line[:80]}")
        figures[fields[0]] = fields[1]
    return figures


def number(figures, key):
    value = figures.get(key)
    if value is None:
        fail(f"{figures.get('level', '?')}: no {key} in the summary")
    return None if value == "none" else float(value)


def count(value):
    return f"{value:,.0f}"


def table(title, header, rows, out):
    widths = [len(cell) for cell in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("-" * width for width in widths)
    lines = ["", title, rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
    lines.append(rule)
    for line in lines:
        print(line)
        out.append(line)


def change_row(label, before, after, form):
    """A row of item, before, after, change and fall; None is a figure that was not measured."""
    if before is None or after is None:
        shown = [form(before) if before is not None else "not measured",
                 form(after) if after is not None else "not measured"]
        return [label, *shown, "-", "-"]
    change = after - before
    fall = f"{100.0 * (before - after) / before:.1f}%" if before else "-"
    sign = "+" if change > 0 else ""
    return [label, form(before), form(after), sign + form(change), fall]


def level_tables(level, before, after, out):
    rows = []
    for key, title in PASSES:
        pairs = [(number(before, f"holds {key} {kind}"), number(after, f"holds {key} {kind}")) for kind, _ in KINDS]
        if key in ("tree", "finish") and all(b == 0 and a == 0 for b, a in pairs):
            continue
        rows.append([title] + [f"{count(b)} -> {count(a)}" for b, a in pairs])
    table(f"{level}: hold buffers by pass and kind, before -> after (partition scan is part of other)",
          ["pass"] + [title for _, title in KINDS], rows, out)

    def uw(value):
        return f"{value * 1e6:,.2f}"

    def um2(value):
        return f"{value:,.2f}"

    def share(part, whole):
        return None if part is None or whole is None or whole == 0 else 100.0 * part / whole

    def pct(value):
        return f"{value:.1f}%"

    items = [
        ("standard cells (no taps, fill, decaps)", "cells", count),
        ("taps", "taps", count),
        ("fill and decaps", "fill_decaps", count),
        ("standard-cell area um2", "cell_area_um2", um2),
        ("standard-cell power uW", "cell_power_w", uw),
        ("hold buffers", "holds all all", count),
        ("hold buffer area um2", "hold_area_um2", um2),
        ("hold buffer power uW", "hold_power_w", uw),
        ("scan-path hold buffers (SI or mixed)", "scan_holds", count),
        ("  area um2", "scan_area_um2", um2),
        ("  power uW", "scan_power_w", uw),
        ("scan-path hold buffers, partition scan pins too", "scan_wide_holds", count),
        ("  area um2", "scan_wide_area_um2", um2),
        ("  power uW", "scan_wide_power_w", uw),
        ("hold buffers on chain hops", "hop_holds", count),
        ("lockup latches", "lockup_latches", count),
    ]
    rows = [change_row(label, number(before, key), number(after, key), form) for label, key, form in items]
    for label, part, whole in [("hold buffer share of cells", "holds all all", "cells"),
                               ("hold buffer share of area", "hold_area_um2", "cell_area_um2"),
                               ("hold buffer share of power", "hold_power_w", "cell_power_w")]:
        b = share(number(before, part), number(before, whole))
        a = share(number(after, part), number(after, whole))
        row = change_row(label, b, a, pct)
        if b is not None and a is not None:
            row[3] = f"{a - b:+.1f} points"
            row[4] = "-"
        rows.append(row)
    table(f"{level}: totals, before and after, with the change and the percentage fall",
          ["item", "before", "after", "change", "fall"], rows, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    out = []
    for level in args.levels.split():
        before = read_summary(args.before / level / "hold_buffers_summary.tsv")
        after = read_summary(args.after / level / "hold_buffers_summary.tsv")
        for side, figures in (("before", before), ("after", after)):
            line = (f"{level} {side}: release {figures['flow']} build {figures['build']}, "
                    f"power {figures['power_table']}")
            print(line)
            out.append(line)
        level_tables(level, before, after, out)
        print()
        out.append("")
    args.out.write_text("\n".join(out) + "\n")
    print(f"hold-compare: report in {args.out}")


if __name__ == "__main__":
    main()
