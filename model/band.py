"""Bit-exact model of one band and of the four-band chain"""

from basis import basis_terms, saturate16

TAPS = 2
COEF_W = 10
SAMPLE_W = 16
LANES = 4
KERNEL_SHIFT = 6
LATENCY = 11
WORDS = 256

# Pipeline stages, counted from the din register (stage 1)
ALIGN_STAGE = 3
PRODUCT_STAGE = 7
REPLICA_STAGE = 9

SAMPLE_MASK = (1 << SAMPLE_W) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split_lanes(word):
    return [to_signed(word >> (SAMPLE_W * lane), SAMPLE_W) for lane in range(LANES)]


def join_lanes(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & SAMPLE_MASK) << (SAMPLE_W * lane)
    return word


def split_coefficients(kset, taps=TAPS):
    """Coefficient [term][tap], term 0 square, 1 cube, 2 neighbor product"""
    return [[to_signed(kset >> (COEF_W * (term * taps + tap)), COEF_W) for tap in range(taps)]
            for term in range(3)]


def join_coefficients(coefficients, taps=TAPS):
    kset = 0
    for term in range(3):
        for tap in range(taps):
            kset |= (coefficients[term][tap] & ((1 << COEF_W) - 1)) << (COEF_W * (term * taps + tap))
    return kset


def kernel_sum(coefficients, window):
    """Sum of coefficient times basis, window[k] holding the terms of sample n-k"""
    total = 0
    for term in range(3):
        for tap, coefficient in enumerate(coefficients[term]):
            total += coefficient * window[tap][term]
    return total


def scale(total, enable):
    if not enable:
        return 0
    return (total + (1 << (KERNEL_SHIFT - 1))) >> KERNEL_SHIFT


class Sample:
    """One input cycle of four lanes in flight through the band"""

    def __init__(self, own, valid):
        self.own = own
        self.valid = valid
        self.stage = 1
        self.terms = None
        self.sums = None
        self.replicas = None


class Band:
    """One band, stepped once per clk_s edge with test_mode low

    step() takes the pins sampled at an edge and returns the output pins
    right after it. Registers start at zero, whereas the hardware starts
    unknown, so outputs agree only after a reset of at least 16 cycles.
    """

    def __init__(self, taps=TAPS):
        self.taps = taps

        # Pin registers
        self.rst = 0
        self.div_rst = 0
        self.apply = 0
        self.corr_en = 0

        # Pin registers loaded mid-period
        self.rst_h = 0
        self.start = 0
        self.source_pin = 0
        self.load = 0
        self.data = 0

        # Divider, high in the first clk_s cycle of each clk_h period
        self.phase = 0

        # Coefficient sets
        self.shadow = 0
        self.active = 0

        # Capture writer
        self.armed = 0
        self.busy = 0
        self.source = 0
        self.count = 0
        self.first_half = 0

        # Datapath
        self.in_flight = []
        self.previous_terms = [(0, 0, 0)] * LANES
        self.raw = 0
        self.outputs = {"nb_out": 0, "dout": 0, "dout_valid": 0,
                        "cap_addr": 0, "cap_wdata": 0, "cap_we": 0, "cap_ce": 0}

    def step(self, pins):
        before = self.outputs
        outputs = dict(before)
        clk_h_edge = self.phase == 0 and not self.div_rst
        mid_period = self.phase == 1

        # Run the clk_h logic
        armed, busy, source, count = self.armed, self.busy, self.source, self.count
        shadow = self.shadow
        if clk_h_edge and self.rst_h:
            armed, busy, source, count = 0, 0, 0, 0
            shadow = 0
        elif clk_h_edge:
            if self.armed:
                armed, busy = 0, 1
            elif self.busy:
                count = (self.count + 1) % WORDS
                busy = int(self.count != WORDS - 1)
            elif self.start:
                armed, source = 1, self.source_pin
            if self.load:
                shadow = self.data

        # Pack capture words over two clk_s cycles
        # The packing registers are clocked only from a capture start to the last word, and in
        # reset, behind their clock gate.
        selected = before["dout"] if self.source else self.raw
        first_half = self.first_half
        packing = self.start or self.armed or self.busy or self.rst
        if packing and mid_period:
            outputs["cap_wdata"] = (selected << (LANES * SAMPLE_W)) | self.first_half
        elif packing:
            first_half = selected
        outputs["cap_addr"] = self.count
        outputs["cap_we"] = self.busy
        outputs["cap_ce"] = outputs["cap_we"]

        # Copy the shadow set on apply
        active = self.active
        if self.rst:
            active = 0
        elif self.apply:
            active = self.shadow

        # Advance samples in flight, dropping their valid in reset
        for sample in self.in_flight:
            sample.stage += 1
            sample.valid = sample.valid and not self.rst
        valid = bool(pins["din_valid"]) and not self.rst
        entry = Sample(split_lanes(pins["din"]) if valid else [0] * LANES, valid)
        self.in_flight.append(entry)

        # Compute each step at the stage whose registers it reads
        coefficients = split_coefficients(self.active, self.taps)
        for sample in self.in_flight:
            if sample.stage == ALIGN_STAGE:
                neighbor = split_lanes(pins["nb_in"])
                sample.terms = [basis_terms(own, other) for own, other in zip(sample.own, neighbor)]
            elif sample.stage == PRODUCT_STAGE:
                history = self.previous_terms + sample.terms
                sample.sums = [kernel_sum(coefficients, [history[LANES + lane - tap] for tap in range(self.taps)])
                               for lane in range(LANES)]
                self.previous_terms = sample.terms
            elif sample.stage == REPLICA_STAGE:
                sample.replicas = [scale(total, self.corr_en) for total in sample.sums]

        # Drive dout
        outputs["dout"] = 0
        outputs["dout_valid"] = 0
        if self.in_flight[0].stage == LATENCY:
            done = self.in_flight.pop(0)
            if done.valid:
                outputs["dout_valid"] = 1
                outputs["dout"] = join_lanes([saturate16(own - rep) for own, rep in zip(done.own, done.replicas)])
        outputs["nb_out"] = self.raw
        self.raw = join_lanes(entry.own)

        # Register pins
        if mid_period:
            self.rst_h = pins["rst_s"]
            self.start = pins["cap_start"]
            self.source_pin = pins["cap_source"]
            self.load = pins["kern_load"]
            if pins["kern_load"]:
                self.data = pins["kern_data"]
        self.apply = pins["kern_apply"]
        self.corr_en = pins["corr_enable"]
        self.rst = pins["rst_s"]
        self.phase = 0 if self.div_rst else 1 - self.phase
        self.div_rst = pins["div_rst"]

        # Commit
        self.armed, self.busy, self.source, self.count = armed, busy, source, count
        self.shadow = shadow
        self.active = active
        self.first_half = first_half
        self.outputs = outputs
        return dict(outputs)


class Chain:
    """Four bands, band k taking the nb_out of band k+1 and band 3 a zero nb_in"""

    def __init__(self, taps=TAPS):
        self.bands = [Band(taps) for _ in range(4)]

    def step(self, pins):
        """pins[k] holds band k's inputs without nb_in"""
        neighbors = [band.outputs["nb_out"] for band in self.bands[1:]] + [0]
        return [band.step(dict(band_pins, nb_in=neighbor))
                for band, band_pins, neighbor in zip(self.bands, pins, neighbors)]
