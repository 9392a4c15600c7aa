#!/usr/bin/env python3
# Static IR drop of both levels
import json
import os
import re
import sys
import time

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
PARTITIONS = 4

# Take the grade's sign-off reports and SRAM power
# The SRAMs' power scales with the clock: 3.0 and 1.5 mW a macro at 1,125 MHz, 3.34 and 1.67 mW
# at 1,250 MHz.
GRADES = {"1125": ("", 4 * 3.0 + 2 * 1.5), "1250": ("_1250", 4 * 3.34 + 2 * 1.67)}
GRADE = os.environ.get("NDC_GRADE", "")
if GRADE not in GRADES:
    sys.exit(f"targets: NDC_GRADE is '{GRADE}', not one of {', '.join(GRADES)}")
SUFFIX, SRAM_MW = GRADES[GRADE]
REPORTS = {
    "ndc_band": os.environ.get("IR_BAND_REPORT", f"build/signoff/ndc_band{SUFFIX}/report.json"),
    "ndc_top": os.environ.get("IR_TOP_REPORT", f"build/signoff/ndc_top{SUFFIX}/report.json"),
}
print(f"targets: grade {GRADE} MHz")
failures = 0


def verdict(name, passed, detail):
    global failures
    print(f"targets: {name:30} {'PASS' if passed else 'FAIL'}  {detail}")
    failures += not passed


def read_report(level, path):
    if not os.path.exists(path):
        print(f"targets: report of {level:9} {path} is missing")
        return None
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    print(f"targets: report of {level:9} {path} ({stamp})")
    try:
        report = json.load(open(path))
    except ValueError as error:
        print(f"targets: report of {level} is not JSON: {error}")
        return None
    if report.get("name") != level + SUFFIX:
        print(f"targets: {path} is the report of {report.get('name')}, not of {level}{SUFFIX}")
        return None
    return report


def read_drops(level, report):
    # An ir check that errored or did not run has no items, so its rails stay unmeasured
    check = report["checks"].get("ir") if report else None
    if check is None or check.get("status") not in ("pass", "fail"):
        status = "no report" if report is None else "not run" if check is None else check.get("status")
        print(f"targets: ir of {level} has no drop ({status})")
        return {}
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            print(f"targets: ir item {item['name']} of {level} is not read: {item.get('text')}")
            return {}
        drops[item["name"][len("drop/"):]] = float(match.group(1))
        print(f"targets: ir of {level:9} {item['name']:9} {item['text']} ({item['status']})")
    return drops


reports = {level: read_report(level, path) for level, path in REPORTS.items()}
drops = {level: read_drops(level, report) for level, report in reports.items()}

# Require the partitions' own power in the top's load
# Sign-off takes a partition's power from the partition's own run on the same GDS. Without that
# run it takes the partition's Liberty view, which states no power, and only a note says so.
figures = [reports[level]["figures"].get(name) if reports[level] else None
           for level, name in (("ndc_band", "power_mw"), ("ndc_top", "macro_power_mw"))]
if None in figures:
    verdict("partition load ndc_top", False, "power figures missing from the reports")
else:
    band_mw, macro_mw = figures
    least_mw = PARTITIONS * band_mw + SRAM_MW
    verdict("partition load ndc_top", macro_mw >= least_mw,
            f"macro power {macro_mw:.2f} mW, at least {least_mw:.2f} mW "
            f"({PARTITIONS} x {band_mw:.3f} mW of ndc_band and {SRAM_MW:g} mW of assumed SRAM power, "
            f"to which the SRAMs' own views add)")

# Require the partition figure of the same grade in the top's power
# Sign-off names the figure it took for each partition in a note of the top's power check, and
# takes the newest partition run unless the configuration names the grade's own report.
if reports["ndc_band"] and reports["ndc_top"]:
    band_mw = reports["ndc_band"]["figures"].get("power_mw")
    notes = reports["ndc_top"]["checks"].get("power", {}).get("notes", [])
    taken = [float(match.group(1)) for note in notes
             for match in [re.search(r"ndc_band counts with the ([0-9.]+) mW", note)] if match]
    if band_mw is None or len(taken) != 1:
        verdict("partition power grade ndc_top", False, "the top's power names no partition figure")
    else:
        verdict("partition power grade ndc_top", abs(taken[0] - band_mw) < 0.0005,
                f"each ndc_band at {taken[0]:.3f} mW, the grade's partition run {band_mw:.3f} mW")

# Add the levels' drops on each rail
for rail in RAILS:
    parts = [drops[level].get(rail) for level in REPORTS]
    if None in parts:
        missing = " and ".join(level for level, part in zip(REPORTS, parts) if part is None)
        verdict(f"ir {rail}", False, f"not measured in {missing}")
        continue
    terms = " + ".join(f"{part:.3f}% {level}" for level, part in zip(REPORTS, parts))
    verdict(f"ir {rail}", sum(parts) <= LIMIT_PCT, f"{sum(parts):.3f}% ({terms}), limit {LIMIT_PCT:g}%")

if failures:
    print(f"targets: {failures} checks failed")
    sys.exit(1)
print("targets: every check passed")
