#!/usr/bin/env python3
"""Hold gap between the flow's repair sessions and sign-off, split by cause."""

import argparse
import os
import shlex
import statistics
import sys

import subprocess

NEAR = 30.0

# View of each repair pass, as it stands and with the proposed fixes
PASSES = [
    ("functional repair", "func", "corners=SS,FF", "estimate_rules=1 timer_inputs=1"),
    ("shift repair", "shift", "corners=FF", "estimate_rules=1 timer_inputs=1"),
    ("route repair", "func", "corners=SS,FF parasitics=global", "timer_inputs=1"),
    ("functional ECO", "func", "corners=SS,FF parasitics=flow spef_once=1", "spef_once=0 timer_inputs=1"),
    ("functional ECO, each corner", "func", "corners=SS,FF parasitics=flow", "timer_inputs=1"),
    ("shift ECO", "shift", "corners=FF parasitics=flow", "timer_inputs=1"),
]

# Steps from each repair pass's view to sign-off's, one setting at a time
STEPS = [
    ("estimates on extraction rules", "estimate_rules=1"),
    ("flow's extraction", "parasitics=flow"),
    ("sign-off's extraction", "parasitics=signoff"),
    ("fast corner alone", "corners=FF"),
    ("own partition view", "macro_views=corner"),
    ("constraints' derates only", "flow_derate=0"),
    ("sign-off's gate arcs", "seq_liberty=signoff"),
    ("gate test enable free", "gate_case=0"),
    ("sign-off's session", "session=signoff"),
    ("inputs timed one by one", "timer_inputs=1"),
]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def stats(values):
    return [statistics.median(values), percentile(values, 0.99), max(values), min(values)]


def merge(settings, change):
    """Settings with the words of change put in, each replacing its key."""
    words = dict(word.split("=", 1) for word in settings.split())
    words.update(word.split("=", 1) for word in change.split())
    return " ".join(f"{key}={value}" for key, value in sorted(words.items()))


def read_view(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"hold-gap: {path}:{number} is not an endpoint line")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold-gap: {path} holds no endpoint")
    return slacks


def read_signoff(path):
    """Hold and removal slack of each endpoint in sign-off's own facts, in ps."""
    if not os.path.exists(path):
        sys.exit(f"hold-gap: {path} is missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                sys.exit(f"hold-gap: {path}: short slack line")
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"hold-gap: {path} holds no hold slack")
    return slacks


class Views:
    """Runs each distinct view once and keeps its slacks."""

    def __init__(self, args):
        self.args = args
        self.done = {}

    def get(self, level, mode, settings, tool="pnr"):
        key = (level, mode, settings, tool)
        if key in self.done:
            return self.done[key]
        args = self.args
        name = f"{level}_{mode}_{len([k for k in self.done if k[:2] == (level, mode)])}"
        out = os.path.join(args.out, name + ".tsv")
        log = os.path.join(args.out, name + ".log")
        print(f"hold-gap: {name}: {settings} ({tool})", flush=True)
        env = dict(os.environ, GAP_LEVEL=level, GAP_MODE=mode, GAP_BUILD=args.build, GAP_SIGNOFF=args.signoff,
                   GAP_VIEW=settings, GAP_OUT=out, TIMER_INPUTS=args.timer_inputs,
                   TIMER_ESTIMATES=args.timer_estimates, FLOW_DIR="flow", LEVEL_DIR=f"flow/{level}",
                   THREADS=str(args.threads))
        if os.path.exists(out):
            os.remove(out)
        command = args.pnr if tool == "pnr" else args.sta
        with open(log, "w") as handle:
            status = subprocess.call(shlex.split(command) + ["flow/checks/hold_gap.tcl"], env=env, stdout=handle,
                                     stderr=subprocess.STDOUT)
        if status != 0 or not os.path.exists(out):
            with open(log) as handle:
                for text in handle:
                    if text.startswith(("Error", "hold-gap:", "[ERROR")):
                        print(text.rstrip())
            sys.exit(f"hold-gap: the session {name} failed, see {log}")
        self.done[key] = read_view(out)
        return self.done[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the router's command line")
    parser.add_argument("--sta", required=True, help="sign-off's timer command line")
    parser.add_argument("--timer-inputs", required=True, help="the router's setting for gate inputs")
    parser.add_argument("--timer-estimates", required=True, help="the router's setting for estimates")
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default="ndc_band ndc_top")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in (args.timer_inputs, args.timer_estimates):
        if not os.path.exists(path):
            sys.exit(f"hold-gap: {path} is missing")
    views = Views(args)
    report = open(os.path.join(args.out, "hold_gap.rpt"), "w")

    def line(text=""):
        print(text, flush=True)
        report.write(text + "\n")

    header = f"  {'':30s} {'median':>7s} {'p99':>7s} {'max':>7s} {'min':>7s} {'worst':>7s}"
    for level in args.levels.split():
        signoff = {mode: read_signoff(os.path.join(args.signoff, level, "timing", mode, "FF", "sta.tsv"))
                   for mode in ("func", "shift")}

        # Step from each repair pass to sign-off
        for mode, start in (("func", PASSES[0][2]), ("shift", PASSES[1][2])):
            chain = [("repair view", start, "pnr")]
            settings = start
            for name, change in STEPS:
                new = merge(settings, change)
                if new != settings:
                    settings = new
                    chain.append((name, settings, "pnr"))
            # Sign-off's timer reads its own copy of the layout, since the router's database is newer
            chain.append(("sign-off's timer", merge(settings, "timer_inputs=0 estimate_rules=0 layout=signoff"), "sta"))
            slacks = [(name, views.get(level, mode, settings, tool)) for name, settings, tool in chain]
            facts = signoff[mode]
            flow = slacks[0][1]
            near = sorted(pin for pin in set(flow) | set(facts)
                          if flow.get(pin, 1e9) < NEAR or facts.get(pin, 1e9) < NEAR)
            missing = [pin for pin in near if pin not in facts or any(pin not in view for _, view in slacks)]
            if len(missing) > 0.01 * len(near):
                sys.exit(f"hold-gap: {level} {mode}: {len(missing)} of {len(near)} endpoints absent from a view")
            common = [pin for pin in near if pin not in missing]
            line(f"{level} {mode}, change of FF hold slack in ps at each step from the repair view to sign-off,")
            line(f"  over {len(common)} endpoints under {NEAR:.0f} ps in either ({len(missing)} absent from a view)")
            line(header)
            line(f"  {'repair view':30s} {'':31s} {min(flow[pin] for pin in common):7.1f}")
            for (name, view), (_, previous) in zip(slacks[1:], slacks[:-1]):
                values = stats([view[pin] - previous[pin] for pin in common])
                line(f"  {name:30s} " + " ".join(f"{value:7.1f}" for value in values)
                     + f" {min(view[pin] for pin in common):7.1f}")
            last = slacks[-1][1]
            values = stats([facts[pin] - last[pin] for pin in common])
            residual = max(abs(value) for value in values)
            line(f"  {'sign-off against its timer':30s} " + " ".join(f"{value:7.1f}" for value in values)
                 + f" {min(facts[pin] for pin in common):7.1f}")
            values = stats([facts[pin] - flow[pin] for pin in common])
            line(f"  {'whole gap':30s} " + " ".join(f"{value:7.1f}" for value in values))
            if residual > 0.5:
                sys.exit(f"hold-gap: {level} {mode}: the sign-off session here is {residual:.1f} ps off sign-off's facts")
            line()

        # Gap of each pass, now and with the fixes
        line(f"{level}, flow's FF hold slack less sign-off's in ps (positive where the flow sees more),")
        line(f"  over the endpoints under {NEAR:.0f} ps in the pass's view or sign-off's")
        line(f"  {'pass':28s} {'view':6s} {'ends':>6s} {'median':>7s} {'p99':>7s} {'max':>7s} {'min':>7s}")
        for name, mode, now, fix in PASSES:
            facts = signoff[mode]
            for label, settings in (("now", now), ("fixed", merge(now, fix))):
                view = views.get(level, mode, settings)
                near = [pin for pin in view if pin in facts and (view[pin] < NEAR or facts[pin] < NEAR)]
                values = stats([view[pin] - facts[pin] for pin in near])
                line(f"  {name:28s} {label:6s} {len(near):6d} " + " ".join(f"{value:7.1f}" for value in values))
        line()
    report.close()


if __name__ == "__main__":
    main()
