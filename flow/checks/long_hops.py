#!/usr/bin/env python3
# Long hops of the top by group

import argparse
import collections
import csv
import re
import sys


def read_sessions(labels):
    sessions = {}
    for label in labels:
        name, path = label.split("=", 1)
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            sys.exit(f"long-hops: {path} holds no hops")
        for column in ("group", "source", "sink", "distance_um", "delay_ps", "setup_slack_ps", "hold_slack_ps"):
            if column not in rows[0]:
                sys.exit(f"long-hops: {path} has no column {column}")
        sessions[name] = rows
        print(f"long-hops: {len(rows)} hops of session {name} from {path}")
    return sessions


# Read the routed length of each net by layer from a DEF
def read_routes(def_path, wanted):
    routes = {}
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^\s*NETS\s+\d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    routes[name] = layer_lengths(text)
    missing = wanted - routes.keys()
    if missing:
        sys.exit(f"long-hops: {len(missing)} nets not found in {def_path}, such as {sorted(missing)[0]}")
    print(f"long-hops: routes of {len(routes)} nets read from {def_path}")
    return routes


def layer_lengths(text):
    lengths = collections.Counter()
    for segment in re.split(r"\+ ROUTED|NEW", text)[1:]:
        match = re.match(r"\s*(M\d+)", segment)
        if not match:
            continue
        layer = match.group(1)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = float(x), float(y)
            last = (x, y)
    return lengths


def number(text):
    return float(text) if text not in ("", None) else None


def compare(estimate_path, routed_path, pattern, limit, column):
    # Compare the worst delay of each group on the estimate and on the routed layout
    worst = []
    for path in (estimate_path, routed_path):
        rows = read_sessions([f"{path}={path}"])[path]
        delays = {}
        for row in rows:
            if re.fullmatch(pattern, row["group"]) and row.get(column):
                delays[row["group"]] = max(delays.get(row["group"], -1e9), float(row[column]))
        worst.append(delays)
    groups = sorted(set(worst[0]) | set(worst[1]))
    if not groups:
        sys.exit(f"long-hops: no group matches {pattern}")
    failures = 0
    for group in groups:
        estimate, routed = worst[0].get(group), worst[1].get(group)
        if estimate is None or routed is None:
            print(f"long-hops: {group:16} FAIL  timed in one of the two layouts only")
            failures += 1
            continue
        passed = abs(routed - estimate) <= limit
        failures += not passed
        print(f"long-hops: {group:16} {'PASS' if passed else 'FAIL'}  estimate at placement {estimate:.1f} ps, "
              f"routed {routed:.1f} ps, gap {routed - estimate:+.1f} ps, limit {limit:g} ps")
    sys.exit(1 if failures else 0)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--compare":
        compare(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), sys.argv[6])
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", required=True, help="GRADE:CORNER=TSV")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--signoff", action="append", default=[], help="GRADE=sign-off timing table at SS")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--note", help="first line of the table, after a #")
    args = parser.parse_args()
    sessions = read_sessions(args.session)
    grades = sorted({name.split(":")[0] for name in sessions})
    first = next(iter(sessions.values()))

    # Read routed layers of the long hops
    routes = {}
    if args.def_path:
        wanted = set()
        for row in first:
            if max(float(row["distance_um"]), float(row.get("wire_um") or 0)) > args.min_length:
                wanted.update(row["nets"].split(","))
        routes = read_routes(args.def_path, wanted)

    # Sum each group over its hops
    groups = collections.OrderedDict()
    for row in first:
        group = groups.setdefault(row["group"], {
            "hops": 0, "distance": 0.0, "wire": 0.0, "layers": collections.Counter(), "repeaters": [],
            "instances": {}})
        group["hops"] += 1
        group["distance"] = max(group["distance"], float(row["distance_um"]))
        group["wire"] = max(group["wire"], float(row["wire_um"] or 0))
        group["repeaters"].append(int(row["repeaters"]))
        for instance, cell in zip(filter(None, row["instances"].split(",")), filter(None, row["cells"].split(","))):
            group["instances"][instance] = cell
        for net in row["nets"].split(","):
            for layer, length in routes.get(net, {}).items():
                group["layers"][layer] += length / args.dbu
    for name, rows in sessions.items():
        grade, corner = name.split(":")
        for row in rows:
            group = groups.get(row["group"])
            if group is None:
                sys.exit(f"long-hops: group {row['group']} of session {name} is not in the first session")
            if corner == "SS":
                for key, column in (("delay", "delay_ps"), ("setup", "setup_slack_ps")):
                    value = number(row[column])
                    if value is None:
                        continue
                    field = f"{key} {grade}"
                    if key == "delay":
                        group[field] = max(group.get(field, value), value)
                    else:
                        group[field] = min(group.get(field, value), value)
            else:
                value = number(row["hold_slack_ps"])
                if value is not None:
                    field = f"hold {grade}"
                    group[field] = min(group.get(field, value), value)

    # Read sign-off's setup slack of each sink
    # Its timing table has one row for each endpoint with its worst slack in ns.
    for item in args.signoff:
        grade, path = item.split("=", 1)
        slack = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "max" and fields[2] in ("setup", "output setup"):
                    slack[fields[5]] = 1000.0 * float(fields[4])
        if not slack:
            sys.exit(f"long-hops: no setup slack in {path}")
        for row in first:
            value = slack.get(row["sink"])
            if value is None:
                continue
            group = groups[row["group"]]
            field = f"signoff {grade}"
            group[field] = min(group.get(field, value), value)
        print(f"long-hops: sign-off's setup slack of {len(slack)} endpoints at {grade} MHz from {path}")
    signoff_grades = [item.split("=", 1)[0] for item in args.signoff]

    # Write the long groups
    columns = ["group", "hops", "distance_um", "wire_um", "layers", "repeaters", "cells"]
    for grade in grades:
        columns += [f"delay_ss_{grade}_ps", f"setup_{grade}_ps", f"hold_{grade}_ps"]
    columns += [f"signoff_setup_{grade}_ps" for grade in signoff_grades]
    long_groups = 0
    with open(args.tsv, "w") as handle:
        if args.note:
            handle.write(f"# {args.note}\n")
        handle.write("\t".join(columns) + "\n")
        for name, group in groups.items():
            if max(group["distance"], group["wire"]) <= args.min_length:
                continue
            long_groups += 1
            total = sum(group["layers"].values())
            layers = " ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(group["layers"].items())
                              ) if total else "unrouted"
            cells = collections.Counter(group["instances"].values())
            cells = " ".join(f"{cell.replace('_ASAP7_75t', '')} {count}" for cell, count in cells.most_common())
            values = [name, str(group["hops"]), f"{group['distance']:.1f}", f"{group['wire']:.1f}", layers,
                      f"{min(group['repeaters'])}-{max(group['repeaters'])}", cells or "none"]
            for grade in grades:
                for key in ("delay", "setup", "hold"):
                    value = group.get(f"{key} {grade}")
                    values.append("" if value is None else f"{value:.1f}")
            for grade in signoff_grades:
                value = group.get(f"signoff {grade}")
                values.append("" if value is None else f"{value:.1f}")
            handle.write("\t".join(values) + "\n")
    print(f"long-hops: {long_groups} of {len(groups)} groups run further than {args.min_length:.0f} um, "
          f"written to {args.tsv}")


if __name__ == "__main__":
    main()
