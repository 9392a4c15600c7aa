#!/usr/bin/env python3
# Output port removal
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    ports = sys.argv[3:]
    text = open(source).read()

    # Find the top module header and declarations
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of the netlist")
        kept = ", ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;",
                              lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        print(f"remove_ports: {port} removed")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
