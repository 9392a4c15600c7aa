#!/usr/bin/env python3
"""Band unit vectors from the band model"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import band  # noqa: E402

SETTLE = 30
EXTREMES = [0x7FFF, 0x8000, 0x7F80, 0x7F7F, 0x807F, 0x8080, 0x0000, 0xFFFF, 0x0080, 0xFF80]


class Stimulus:
    def __init__(self, taps, seed):
        self.taps = taps
        self.random = random.Random(seed)
        self.model = band.Band(taps)
        self.rows = []
        self.pins = {"rst_s": 1, "div_rst": 0, "din": 0, "din_valid": 0, "nb_in": 0,
                     "kern_data": 0, "kern_load": 0, "kern_apply": 0,
                     "cap_start": 0, "cap_source": 0, "corr_enable": 1}
        self.pulses = {}

    def sample(self):
        if self.random.random() < 0.15:
            return self.random.choice(EXTREMES)
        return self.random.getrandbits(16)

    def lanes(self):
        return band.join_lanes([self.sample() for _ in range(band.LANES)])

    def coefficients(self, extreme=False):
        limit = 1 << (band.COEF_W - 1)
        pick = (lambda: self.random.choice([-limit, limit - 1])) if extreme else \
            (lambda: self.random.randrange(-limit, limit))
        return band.join_coefficients([[pick() for _ in range(self.taps)] for _ in range(3)], self.taps)

    def half_rate_pulse(self, name, cycles=2):
        """Hold a pin for one clk_h period, starting on the next mid-period edge"""
        self.pulses[name] = cycles

    def run(self, cycles, valid_rate=0.85):
        for _ in range(cycles):
            pins = dict(self.pins)
            pins["din_valid"] = int(self.random.random() < valid_rate)
            pins["din"] = self.lanes()
            pins["nb_in"] = self.lanes()
            for name in list(self.pulses):
                if self.pulses[name] == 2 and self.model.phase != 1:
                    continue
                pins[name] = 1
                self.pulses[name] -= 1
                if self.pulses[name] == 0:
                    del self.pulses[name]
            if not pins["kern_load"]:
                pins["kern_data"] = self.random.getrandbits(band.COEF_W * 3 * self.taps)
            outputs = self.model.step(pins)
            self.rows.append((pins, outputs, len(self.rows) >= SETTLE))
            self.pins["kern_apply"] = 0

    def load_kernel(self, kset):
        self.pins["kern_data"] = kset
        self.half_rate_pulse("kern_load")
        self.run(4)

    def apply_kernel(self):
        self.pins["kern_apply"] = 1
        self.run(1)


def scenario(stimulus):
    # Reset in the sequencer's order
    stimulus.pins.update(rst_s=1, div_rst=0)
    stimulus.run(10)
    stimulus.pins.update(div_rst=1)
    stimulus.run(6)
    stimulus.pins.update(div_rst=0)
    stimulus.run(12)
    stimulus.pins.update(rst_s=0)
    stimulus.run(40)

    # Load and apply a kernel
    stimulus.load_kernel(stimulus.coefficients())
    stimulus.run(20)
    stimulus.apply_kernel()
    stimulus.run(200, valid_rate=0.7)

    # Toggle correction
    stimulus.pins["corr_enable"] = 0
    stimulus.run(30)
    stimulus.pins["corr_enable"] = 1
    stimulus.run(30, valid_rate=1.0)

    # Capture raw input, with a second start while busy
    stimulus.pins["cap_source"] = 0
    stimulus.half_rate_pulse("cap_start")
    stimulus.run(100)
    stimulus.half_rate_pulse("cap_start")
    stimulus.run(460)

    # Full-scale kernel, applied while another set loads
    stimulus.load_kernel(stimulus.coefficients(extreme=True))
    stimulus.apply_kernel()
    stimulus.load_kernel(stimulus.coefficients())
    stimulus.run(3)
    stimulus.apply_kernel()
    stimulus.run(100)

    # Capture the corrected output
    stimulus.pins["cap_source"] = 1
    stimulus.half_rate_pulse("cap_start")
    stimulus.run(300, valid_rate=0.5)

    # Reset alone in mid-capture and mid-traffic
    stimulus.pins["rst_s"] = 1
    stimulus.run(17)
    stimulus.pins["rst_s"] = 0
    stimulus.run(60)

    # Capture after the reset, then a last kernel
    stimulus.half_rate_pulse("cap_start")
    stimulus.run(40)
    stimulus.load_kernel(stimulus.coefficients(extreme=True))
    stimulus.apply_kernel()
    stimulus.run(560)


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=band.TAPS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "band_unit"))
    args = parser.parse_args()

    stimulus = Stimulus(args.taps, args.seed)
    scenario(stimulus)

    kset_w = band.COEF_W * 3 * args.taps
    data_w = band.LANES * band.SAMPLE_W
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stim, \
            open(os.path.join(args.out, "expected.hex"), "w") as expect:
        for pins, outputs, check in stimulus.rows:
            stim.write("%x\n" % pack([
                (check, 1), (pins["rst_s"], 1), (pins["div_rst"], 1), (pins["din_valid"], 1),
                (pins["kern_load"], 1), (pins["kern_apply"], 1), (pins["cap_start"], 1),
                (pins["cap_source"], 1), (pins["corr_enable"], 1), (pins["kern_data"], kset_w),
                (pins["nb_in"], data_w), (pins["din"], data_w)]))
            expect.write("%x\n" % pack([
                (outputs["dout_valid"], 1), (outputs["cap_we"], 1), (outputs["cap_ce"], 1),
                (outputs["cap_addr"], 8), (outputs["nb_out"], data_w), (outputs["dout"], data_w),
                (outputs["cap_wdata"], 2 * data_w)]))

    rows = stimulus.rows
    print("wrote %d cycles to %s (taps %d, seed %d)" % (len(rows), args.out, args.taps, args.seed))
    print("valid outputs %d, capture writes %d, kernel applies %d" % (
        sum(o["dout_valid"] for _, o, _ in rows), sum(o["cap_we"] for _, o, _ in rows),
        sum(p["kern_apply"] for p, _, _ in rows)))


if __name__ == "__main__":
    main()
