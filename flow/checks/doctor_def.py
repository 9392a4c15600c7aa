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


def main():
    if sys.argv[1] == "--crowd":
        crowd(sys.argv[2], sys.argv[3])
        return
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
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
