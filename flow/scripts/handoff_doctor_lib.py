#!/usr/bin/env python3
# Doctored timing model

import re
import sys

# Add a delay to every clock-to-output table of one pin
source, target, pin, delay = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"doctor: {source} has no pin {pin}")
end = text.find("\n    pin(", start + 1)
end = len(text) if end < 0 else end


def shift(match):
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group()) + delay:.2f}",
                     match.group(2))
    return match.group(1) + numbers


block, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shift, text[start:end])
if count == 0:
    sys.exit(f"doctor: pin {pin} of {source} has no delay table")
open(target, "w").write(text[:start] + block + text[end:])
print(f"doctor: {count} delay tables of {pin} moved by {delay:+g} ps in {target}")
