#!/usr/bin/env python3
# Doctored sign-off reports for the IR check
import json
import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[-1]
report = json.load(open(source))

if kind == "drop":
    # Raise the VDD drop to 3.1%, which takes the sum over 3% whatever the partition's drop
    items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]
    if len(items) != 1:
        sys.exit(f"doctor: no VDD drop in {source}")
    items[0]["text"] = re.sub(r"^[0-9.eE+-]+ %", "3.1 %", items[0]["text"])
    print(f"doctor: VDD drop of {report['name']} raised: {items[0]['text']}")
elif kind == "unload":
    # Take the four partitions' own power out of the top's macro power
    band = json.load(open(sys.argv[3]))
    unloaded = report["figures"]["macro_power_mw"] - 4 * band["figures"]["power_mw"]
    report["figures"]["macro_power_mw"] = unloaded
    print(f"doctor: macro power of {report['name']} lowered to {unloaded:.2f} mW")
elif kind == "regrade":
    # Name another grade's partition figure in the top's power notes
    notes = report["checks"]["power"]["notes"]
    marked = [i for i, note in enumerate(notes) if "ndc_band counts with the" in note]
    if len(marked) != 1:
        sys.exit(f"doctor: no partition figure in the power notes of {source}")
    notes[marked[0]] = re.sub(r"with the [0-9.]+ mW", "with the 9.999 mW", notes[marked[0]])
    print(f"doctor: power note of {report['name']} changed: {notes[marked[0]]}")
else:
    sys.exit(f"doctor: unknown kind {kind}")

json.dump(report, open(target, "w"), indent=1)
