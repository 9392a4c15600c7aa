#!/usr/bin/env python3
"""Set the tree stage's estimate of one clock path beside the routed arrival, pin by pin."""

import sys


def read(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"clock-path: {path}: unparsed line: {line.rstrip()}")
            rows.append(fields)
    if not rows:
        sys.exit(f"clock-path: {path} has no pins")
    return rows


def main():
    estimate, routed = read(sys.argv[1]), read(sys.argv[2])
    # A mux can carry one clock on two inputs, and the later one is taken, so the input pin
    # may differ between the two; its cell may not.
    def cells(rows):
        return [row[0].rsplit("/", 1)[0] for row in rows]
    if cells(estimate) != cells(routed):
        sys.exit("clock-path: the estimate and the routed layout take different paths; "
                 "a cell on the path changed after the tree stage")
    print(f"{'pin':56s} {'estimate':>9s} {'routed':>9s} {'gap':>7s}  cell, place (um)")
    for (name, early, net, master, place), late in zip(estimate, routed):
        gap = float(late[1]) - float(early)
        where = f"{master}, {place}" if master else ("clock port" if net == "port" else f"net {net}")
        if late[0] != name:
            name = f"{name} ({late[0].rsplit('/', 1)[1]} routed)"
        print(f"{name:56s} {float(early):9.1f} {float(late[1]):9.1f} {gap:+7.1f}  {where}")


if __name__ == "__main__":
    main()
