#!/usr/bin/env python3
# Timing model check against the routed partition

import argparse
import sys

SHOWN = ["din[0]", "din[63]", "din_valid", "nb_in[63]", "kern_data[89]", "kern_apply", "rst_s",
         "scan_en", "dout[0]", "dout[63]", "dout_valid", "nb_out[0]", "cap_wdata[127]", "cap_we",
         "scan_out[1]"]


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check-views: FAIL {path} cannot be read ({error.strerror})")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 4:
            sys.exit(f"check-views: FAIL {path}:{number} cannot be parsed: {line!r}")
        condition, port, quantity, value = words
        if value != "none":
            try:
                value = float(value)
            except ValueError:
                sys.exit(f"check-views: FAIL {path}:{number} has no number: {line!r}")
        table[(condition, port, quantity)] = value
    if not table:
        sys.exit(f"check-views: FAIL {path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    layout = read_table(args.layout)
    model = read_table(args.model)
    print(f"check-views: {args.label}, model {args.model} against layout {args.layout}, "
          f"tolerance {args.tolerance} ps")

    # Compare every entry, and fail where either side lacks one
    failures = []
    compared = 0
    worst = {}
    for key in sorted(set(layout) | set(model)):
        condition, port, quantity = key
        if key not in layout or key not in model:
            failures.append(f"{condition} {port} {quantity} is only in the "
                            f"{'layout' if key in layout else 'model'} table")
            continue
        truth, value = layout[key], model[key]
        if truth == "none" and value == "none":
            continue
        if "none" in (truth, value):
            shown = [entry if entry == "none" else f"{entry:.2f} ps" for entry in (truth, value)]
            failures.append(f"{condition} {port} {quantity}: layout {shown[0]}, model {shown[1]}")
            continue
        compared += 1
        difference = value - truth
        kind = (condition, quantity.split("_")[0])
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, quantity)
        if abs(difference) > args.tolerance:
            failures.append(f"{condition} {port} {quantity}: layout {truth:.2f} ps, model {value:.2f} ps, "
                            f"off by {difference:+.2f} ps")
    if compared == 0:
        sys.exit("check-views: FAIL no port has timing on both sides")

    # Show a few ports of each group
    print(f"{'condition':>10} {'pin':<16} {'quantity':<10} {'layout':>9} {'model':>9} {'diff':>7}")
    for condition in sorted({key[0] for key in layout}):
        for port in SHOWN:
            for quantity in ("setup_rise", "setup_fall", "hold_rise", "hold_fall",
                             "max_rise", "max_fall", "min_rise", "min_fall"):
                key = (condition, port, quantity)
                if key in layout and key in model and "none" not in (layout[key], model[key]):
                    print(f"{condition:>10} {port:<16} {quantity:<10} {layout[key]:9.2f} {model[key]:9.2f} "
                          f"{model[key] - layout[key]:+7.2f}")

    # Report the worst difference of each kind
    for (condition, kind), (difference, port, quantity) in sorted(worst.items()):
        print(f"check-views: {condition} worst {kind:<5} difference {difference:+.2f} ps at {port} {quantity}")
    for failure in failures[:40]:
        print(f"check-views: FAIL {failure}")
    if len(failures) > 40:
        print(f"check-views: ... {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"check-views: {verdict} {args.label}, {compared} values compared, {len(failures)} outside "
          f"{args.tolerance} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
