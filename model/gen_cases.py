#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsu_model as bsu  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PRB = 12

# Runs of a repeated block this long or longer are written as loop blocks
FOLD_PERIOD = 4
FOLD_LINES = 64


def fold(items, key=lambda item: item):
    """Splits items into (repeat, block) pieces, folding long runs of a repeated block."""
    pieces = []
    index = 0
    keys = [key(item) for item in items]
    while index < len(items):
        best = None
        for period in range(1, FOLD_PERIOD + 1):
            block = keys[index:index + period]
            if len(block) < period:
                break
            repeat = 1
            while keys[index + repeat * period:index + (repeat + 1) * period] == block:
                repeat += 1
            if repeat > 1 and period * repeat >= FOLD_LINES and (best is None or period * repeat > best[0] * best[1]):
                best = (period, repeat)
        if best is None:
            pieces.append((1, items[index:index + 1]))
            index += 1
        else:
            period, repeat = best
            pieces.append((repeat, items[index:index + period]))
            index += period * repeat
    return pieces


def loop_lines(pieces, render):
    lines = []
    for repeat, block in pieces:
        if repeat > 1:
            lines.append(f"loop {repeat}")
        for item in block:
            lines += render(item)
        if repeat > 1:
            lines.append("next")
    return lines


class Case:
    def __init__(self, name, summary, lanes, seed, overruns=False):
        self.name = name
        self.overruns = overruns
        self.summary = summary
        self.lanes = lanes
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = bsu.BsuModel(lanes)
        self.lines = []
        self.notes = []
        self.ready("on")
        self.idle(4)

    # Stimulus lines

    def idle(self, cycles):
        if cycles <= 0:
            return
        self.model.idle(cycles)
        if self.lines and self.lines[-1].startswith("x "):
            cycles += int(self.lines[-1].split()[1])
            self.lines.pop()
        self.lines.append(f"x {cycles}")

    def sample(self, slot, symbol, panel, carrier, subband, ports):
        tag = bsu.pack_tag(slot, symbol, panel, carrier, subband)
        word = bsu.pack_ports(ports)
        self.model.sample(tag, word)
        self.lines.append(f"s {tag:03x} {word:0128x}")

    def settle(self):
        last = self.model.last_sample_cycle
        if last is not None and self.model.cycle - last < bsu.SAMPLE_GUARD:
            self.idle(bsu.SAMPLE_GUARD - (self.model.cycle - last))

    def write(self, address, data):
        self.settle()
        self.model.write(address, data)
        self.lines.append(f"w {address:02x} {data:08x}")

    def read(self, address, mask=0xFFFFFFFF):
        self.settle()
        values, known = self.model.read(address)
        mask &= known
        if len(values) == 1:
            self.lines.append(f"r {address:02x} {values[0] & mask:08x} {mask:08x}")
        elif len(values) == 2 and mask == 0xFFFFFFFF:
            self.lines.append(f"r2 {address:02x} {values[0]:08x} {values[1]:08x}")
        else:
            raise bsu.ModelError(f"read of {address:02x} has {len(values)} possible values")

    def write_background(self, address, data):
        self.model.write_background(address, data)
        self.lines.append(f"wb {address:02x} {data:08x}")

    def read_either(self, address, first, second):
        self.settle()
        self.model.read(address)
        self.lines.append(f"r2 {address:02x} {first:08x} {second:08x}")

    def ready(self, mode, percent=None):
        if mode == "random":
            self.model.set_sink(mode, percent)
            self.lines.append(f"ready random {percent}")
        else:
            self.model.set_sink(mode)
            self.lines.append(f"ready {mode}")

    def reset(self, cycles):
        self.model.compute_reset(cycles)
        self.lines.append(f"rst {cycles}")

    def config_reset(self, phase):
        self.lines.append(f"crst {phase}")

    def wait_selector(self):
        """Idles until the window under selection has surely been reported."""
        pending = self.model.pending
        if pending is None:
            return
        rate = self.model.rate()
        if rate == 0:
            raise bsu.ModelError("waiting for the selector while the sink is off")
        remaining = self.model.budget(pending) - pending.work
        self.idle(math.ceil(remaining / rate) + 1)
        assert self.model.pending is None

    def drain(self):
        pending = self.model.pending
        cycles = 100
        if pending is not None:
            rate = max(self.model.rate(), 0.5)
            cycles += math.ceil((self.model.budget(pending) - pending.work) / rate)
        self.model.drain()
        self.lines.append(f"drain {cycles}")

    def finish(self):
        self.idle(16)
        self.model.finish()
        for kind, window in self.model.events:
            if kind == "window" and window.cut_by == "overrun" and not self.overruns:
                raise bsu.ModelError(f"case {self.name}: window {window.number} is overrun")
        self.lines.append("end")

    # Files

    def header(self, what):
        lines = [f"# {what} for case {self.name}, generated by model/gen_cases.py "
                 f"from model/bsu_model.py (LANES {self.lanes}, seed {self.seed})."]
        lines += [f"# {line}" for line in self.summary]
        lines += [f"# {line}" for line in self.notes]
        return lines

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        stimulus = self.header("Stimulus") + loop_lines(fold(self.lines), lambda line: [line])
        with open(os.path.join(folder, "stim.txt"), "w") as handle:
            handle.write("\n".join(stimulus) + "\n")

        beamspace = self.header("Expected beamspace samples")
        beamspace.append("# Samples that a compute reset catches in flight are listed too.")
        samples = [f"{tag:03x} {word:0128x}" for tag, word in self.model.beamspace_out]
        beamspace += loop_lines(fold(samples), lambda line: [line])
        with open(os.path.join(folder, "bs.txt"), "w") as handle:
            handle.write("\n".join(beamspace) + "\n")

        # Window numbers are left out of the comparison, since a loop block repeats those of its first pass.
        def window_key(event):
            kind, window = event
            if kind == "segment":
                return ("segment",)
            return (window.flag, tuple(window.reports))

        def window_lines(event):
            kind, window = event
            if kind == "segment":
                return ["segment"]
            return ([f"window {window.number} {len(window.reports)} {window.flag}"]
                    + [f"{word:016x}" for word in window.reports])

        reports = self.header("Expected reports")
        reports += loop_lines(fold(self.model.events, window_key), window_lines)
        with open(os.path.join(folder, "rpt.txt"), "w") as handle:
            handle.write("\n".join(reports) + "\n")


# Sample data

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def to_ports(h_values, v_values):
    return [(clip16(h.real), clip16(h.imag), clip16(v.real), clip16(v.imag))
            for h, v in zip(h_values, v_values)]


def zero_ports():
    return [(0, 0, 0, 0)] * 8


def steering(direction):
    return [cmath.exp(2j * math.pi * port * direction / 8) for port in range(8)]


class Channel:
    """Two paths per (panel, carrier, subband), slow over subcarriers, plus noise."""

    def __init__(self, rng, amplitude):
        self.paths = []
        for strength in (1.0, rng.uniform(0.2, 0.6)):
            direction = rng.uniform(0, 8)
            gain = amplitude * strength * cmath.exp(2j * math.pi * rng.random())
            cross = rng.uniform(0.3, 1.2) * cmath.exp(2j * math.pi * rng.random())
            delay = rng.uniform(-0.02, 0.02)
            self.paths.append((steering(direction), gain, gain * cross, delay))
        self.noise = amplitude * 0.08
        self.subcarrier = 0

    def draw(self, rng):
        h_values = [complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise)) for _ in range(8)]
        v_values = [complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise)) for _ in range(8)]
        for vector, h_gain, v_gain, delay in self.paths:
            turn = cmath.exp(2j * math.pi * delay * self.subcarrier)
            for port in range(8):
                h_values[port] += h_gain * turn * vector[port]
                v_values[port] += v_gain * turn * vector[port]
        self.subcarrier += 1
        return to_ports(h_values, v_values)


def beam_ports(beams, shift=8):
    """Ports whose beams reach the lanes as the given 8-bit values at this shift.

    beams maps a beam index to its lane values (hI, hQ, vI, vQ). The ports are
    rounded, so the beams carry a small error that the lane rounding removes.
    """
    scale = (1 << shift) / 8
    h_values = [0j] * 8
    v_values = [0j] * 8
    for beam, (h_i, h_q, v_i, v_q) in beams.items():
        vector = steering(beam)
        for port in range(8):
            h_values[port] += scale * complex(h_i, h_q) * vector[port]
            v_values[port] += scale * complex(v_i, v_q) * vector[port]
    return to_ports(h_values, v_values)


def uniform_ports(h_i, h_q, v_i, v_q):
    """Only port 0 driven, so every beam carries exactly these values."""
    return [(h_i, h_q, v_i, v_q)] + [(0, 0, 0, 0)] * 7


def addresses():
    for panel in range(2):
        for carrier in range(4):
            for subband in range(9):
                yield panel, carrier, subband


# Cases

def case_workload(lanes):
    summary = [
        "Sustained traffic at one sample per cycle. Four SRS occasions with in_slot toggling,",
        "two symbols each, both panels and four carriers. The occasions hop over the subbands",
        "(0-1, 2-3, 4-5, 6-8), so every (panel, carrier, subband) is reported once.",
        "Each occasion waits for the selector's worst case (200 cycles per entry) before the",
        "next close. SHIFT is 8 on panel 0 and 7 on panel 1. The last window closes by CMD.CLOSE.",
    ]
    case = Case("workload", summary, lanes, seed=101)
    rng = case.rng
    hops = [(0, 1), (2, 3), (4, 5), (6, 7, 8)]
    amplitude = {0: 1800.0, 1: 900.0}
    cut = {}
    channels = {}
    for panel, carrier, subband in addresses():
        cut[panel, carrier, subband] = 1 if subband in hops[0] else rng.randint(2, 6)
        channels[panel, carrier, subband] = Channel(rng, amplitude[panel])

    case.notes.append("Cut in PRB of 12 subcarriers per subband, same in both symbols:")
    for panel in range(2):
        for carrier in range(4):
            sizes = " ".join(str(cut[panel, carrier, subband]) for subband in range(9))
            case.notes.append(f"  panel {panel} carrier {carrier}, subbands 0-8: {sizes}")

    case.write(bsu.ADDR_SHIFT, 0x0708)
    case.read(bsu.ADDR_SHIFT)
    for occasion, hop in enumerate(hops):
        slot = occasion % 2
        if occasion:
            case.wait_selector()
        for symbol in (2 * occasion, 2 * occasion + 1):
            for panel in range(2):
                for carrier in range(4):
                    for subband in hop:
                        address = (panel, carrier, subband)
                        for _ in range(PRB * cut[address]):
                            ports = channels[address].draw(rng)
                            case.sample(slot, symbol & 15, panel, carrier, subband, ports)
            case.idle(rng.randint(4, 24))

    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_STATUS)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


def case_slot_constant(lanes):
    summary = [
        "in_slot stays 0. IDLE is 800 cycles. Occasion A (window 0) closes by the idle time.",
        "Occasion B (window 1) begins with the tag of A's last sample, five samples after A's",
        "last start: it must start a new subband in window 1 without STATUS.SHORT. B closes by",
        "CMD.CLOSE. Then a second CMD.CLOSE and an idle time with nothing accepted must both",
        "be ignored, so occasion C, which revisits A's addresses, is written into window 0",
        "from empty entries. C closes by the idle time.",
    ]
    case = Case("slot_constant", summary, lanes, seed=202)
    rng = case.rng
    idle_time = 800
    case.write(bsu.ADDR_IDLE, idle_time)
    case.read(bsu.ADDR_IDLE)
    channels = {address: Channel(rng, 1500.0) for address in addresses()}
    plan_a = [(0, 0, 3, 2), (0, 1, 4, 1), (1, 2, 0, 1)]

    # Occasion A
    for symbol in (4, 5):
        for panel, carrier, subband, size in plan_a:
            count = PRB * size
            if symbol == 5 and (panel, carrier, subband) == plan_a[-1][:3]:
                count = 5
            for _ in range(count):
                case.sample(0, symbol, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
        case.idle(rng.randint(10, 40))
    last = (0, 5) + plan_a[-1][:3]
    case.idle(idle_time + 100)
    case.read(bsu.ADDR_STATUS)
    case.wait_selector()

    # Occasion B, same tag first
    plan_b = [(1, 2, 0, 2), (0, 3, 8, 1), (1, 0, 5, 2)]
    for index, (panel, carrier, subband, size) in enumerate(plan_b):
        tag = last if index == 0 else (0, 5, panel, carrier, subband)
        for _ in range(PRB * size):
            case.sample(*tag, channels[tag[2:]].draw(rng))
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_STATUS)

    # Empty closes
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_STATUS)
    case.wait_selector()
    case.idle(idle_time + 100)
    case.read(bsu.ADDR_STATUS)

    # Occasion C on A's addresses
    for symbol in (4, 5):
        for panel, carrier, subband, size in plan_a:
            for _ in range(PRB * size):
                case.sample(0, symbol, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
        case.idle(rng.randint(10, 40))
    case.idle(idle_time + 100)
    case.read(bsu.ADDR_STATUS)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


def case_ready_random(lanes):
    summary = [
        "Normal traffic over four windows (in_slot toggling) while the report sink is",
        "random at 25 to 50 percent, with 'off' stretches of 300 to 800 cycles while",
        "reports are pending. The selector's worst case is waited for before every close.",
    ]
    case = Case("ready_random", summary, lanes, seed=303)
    rng = case.rng
    channels = {address: Channel(rng, 1600.0) for address in addresses()}
    pool = list(addresses())
    rng.shuffle(pool)
    stalls = {1: ("random", 50, 0), 2: ("random", 25, 700), 3: ("random", 50, 600)}

    case.ready("random", 50)
    for occasion in range(4):
        slot = occasion % 2
        chosen = sorted(pool[3 * occasion:3 * occasion + 3])
        if occasion:
            mode, percent, off = stalls[occasion]
            if off:
                case.ready("off")
                case.idle(off)
            case.ready(mode, percent)
            case.wait_selector()
        for symbol in (0, 1):
            for panel, carrier, subband in chosen:
                for _ in range(PRB * rng.randint(1, 2)):
                    case.sample(slot, symbol, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
            case.idle(rng.randint(6, 20))

    case.ready("off")
    case.idle(300)
    case.ready("random", 50)
    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.ready("off")
    case.idle(800)
    case.ready("random", 30)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


def case_subband_symbol(lanes):
    summary = [
        "Window 0: one subband per symbol back to back on one address (continuations,",
        "including one of 5 samples), then A-B-A with exactly 12 samples each.",
        "Window 1: a start after 11 samples (STATUS.SHORT), subbands 9 to 15",
        "(STATUS.RANGE), a subband with CTRL.ENABLE at 0, and W1C of both bits.",
    ]
    case = Case("subband_symbol", summary, lanes, seed=404)
    rng = case.rng
    channels = {address: Channel(rng, 1500.0) for address in addresses()}

    def run(slot, symbol, panel, carrier, subband, count):
        for _ in range(count):
            channel = channels.get((panel, carrier, subband)) or channels[panel, carrier, subband % 9]
            case.sample(slot, symbol, panel, carrier, subband, channel.draw(rng))

    # Continuations
    run(0, 0, 0, 1, 2, 14)
    run(0, 1, 0, 1, 2, 13)
    run(0, 2, 0, 1, 2, 5)
    run(0, 3, 0, 1, 2, 12)

    # A-B-A at the minimum spacing
    run(0, 3, 1, 3, 7, 12)
    run(0, 3, 0, 0, 4, 12)
    run(0, 3, 1, 3, 7, 12)
    run(0, 4, 0, 1, 2, 12)
    case.read(bsu.ADDR_STATUS)

    # SHORT and RANGE
    run(1, 0, 0, 2, 1, 12)
    run(1, 0, 0, 2, 2, 11)
    run(1, 0, 0, 2, 3, 13)
    case.read(bsu.ADDR_STATUS)
    for subband in (9, 15, 12):
        run(1, 0, 1, 1, subband, 12)
    run(1, 0, 1, 1, 8, 12)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_SHORT)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_RANGE | bsu.STATUS_WINDOW | bsu.STATUS_OPEN)
    case.read(bsu.ADDR_STATUS)

    # Disabled subband, then enabled again
    case.write(bsu.ADDR_CTRL, 0)
    run(1, 1, 1, 2, 6, 12)
    case.write(bsu.ADDR_CTRL, 1)
    run(1, 1, 1, 2, 5, 12)
    run(1, 1, 0, 2, 1, 12)
    case.read(bsu.ADDR_STATUS)

    # Window 1 closes by in_slot: back to slot 0
    case.wait_selector()
    run(0, 5, 0, 1, 2, 12)
    run(0, 5, 0, 1, 3, 12)
    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


def dft_tie_samples(rng, count):
    """Port vectors whose odd beams end exactly on .5 before the rounding."""
    found = []
    while len(found) < count:
        ports = []
        for port in range(8):
            if port % 2:
                ports.append(tuple(4096 * rng.randint(-3, 3) + 2048 * rng.choice((0, 0, 1)) for _ in range(4)))
            else:
                ports.append(tuple(rng.randint(-3000, 3000) for _ in range(4)))
        exact = bsu.dft_exact([(p[0], p[1]) for p in ports]) + bsu.dft_exact([(p[2], p[3]) for p in ports])
        parts = [value for pair in exact for value in pair]
        ties = [value for value in parts if abs(value) % 32768 == 16384 and abs(value) < 32767 * 32768]
        if any(value > 0 for value in ties) and any(value < 0 for value in ties) and len(ties) >= 6:
            found.append(ports)
    return found


def saturation_samples():
    full = 32767
    samples = [
        [(full, full, -32768, -32768)] * 8,
        [(full, -32768, -32768, full)] * 8,
    ]
    ramp = steering(3)
    h_values = [32767 * value for value in ramp]
    v_values = [-32767 * value * 1j for value in ramp]
    samples.append(to_ports(h_values, v_values))
    ramp = steering(6)
    samples.append(to_ports([30000 * value for value in ramp], [20000 * value for value in ramp]))
    return samples


def shifted_phase_samples(rng):
    """Twelve samples whose top beam's co-phase changes if x and y are taken before the shift."""
    while True:
        large = (rng.randint(100, 127), rng.randint(100, 127), rng.randint(-127, 127), rng.randint(-127, 127))
        small = tuple(rng.randint(-20, 20) for _ in range(4))
        samples = [beam_ports({5: large, 1: (30, 0, 0, 0)})] * 11 + [beam_ports({5: small, 1: (30, 0, 0, 0)})]
        sums = (0, 0, 0, 0)
        for ports in samples:
            sums = bsu.accumulate(sums, bsu.lane_terms(bsu.beamspace(ports)[5], 8))
        shift = max(bsu.normalization_shift({0: sums}), 1)
        if bsu.co_phase(sums, shift) != bsu.co_phase(sums, 0):
            return samples


LANE_VALUES = {
    0: [(127, -128, 128, -129), (200, -300, 5, -5), (0, 1, -1, 126)],
    1: [(1, -1, 3, -3), (255, -255, -257, 254), (5, -5, 2, -2)],
    7: [(64, -64, 192, -192), (16320, -16320, -16448, 63), (-63, 65, -65, 320)],
    8: [(128, -128, 384, -384), (32640, -32640, -32768, 32767), (-127, 127, 640, -640)],
}


def case_rounding(lanes):
    summary = [
        "Window 0: DFT outputs that end exactly on .5 (both signs) and 16-bit saturation",
        "at SHIFT 8, then lane rounding ties and 8-bit saturation at panel-0 shifts 0, 1, 7",
        "and 8 and after a write of 15, which is stored as 8. Lane samples drive port 0 only,",
        "so every beam carries the same value and the beams tie in the ranking.",
        "Window 1: co-phase j, -j, and ties between x, y, -x and -y, ties between beams, and",
        "one entry whose co-phase is decided by x and y after the normalization shift.",
    ]
    case = Case("rounding", summary, lanes, seed=505)
    rng = case.rng
    free = iter(addresses())

    def subband(slot, symbol, samples):
        panel, carrier, number = next(free)
        for ports in samples:
            case.sample(slot, symbol, panel, carrier, number, ports)

    # DFT ties and saturation
    ties = dft_tie_samples(rng, 36)
    for start in range(0, 36, 12):
        subband(0, 0, ties[start:start + 12])
    saturated = saturation_samples()
    subband(0, 0, saturated + saturated + saturated)

    # Lane ties and saturation per shift
    for shift, written in ((0, 0), (1, 1), (7, 7), (8, 8), (8, 15)):
        case.write(bsu.ADDR_SHIFT, 0x800 | written)
        case.read(bsu.ADDR_SHIFT)
        values = LANE_VALUES[shift]
        subband(0, 1, [uniform_ports(*values[0]), uniform_ports(*values[1])] + [zero_ports()] * 10)
        subband(0, 1, [uniform_ports(*values[2])] + [zero_ports()] * 11)
    case.write(bsu.ADDR_SHIFT, 0x808)

    # Co-phase and ties between beams
    phase_entries = [
        {3: (0, 40, 40, 0), 6: (0, -30, 30, 0)},
        {1: (30, 30, 30, 0), 5: (-20, 20, 20, 0)},
        {2: (-25, -25, 25, 0), 7: (15, -15, 15, 0)},
        {0: (50, 0, 0, 0), 4: (-35, 0, 35, 0)},
        {5: (0, -45, 45, 0), 2: (0, 20, 0, -20)},
    ]
    tie_entries = [
        {2: (40, 10, 20, -30), 5: (40, 10, 20, -30)},
        {6: (30, 20, -10, 25), 1: (30, 20, -10, 25), 7: (30, 20, -10, 25)},
        {0: (60, 0, 0, 0), 3: (20, 5, 5, 20), 4: (20, 5, 5, 20)},
        {7: (50, 0, 0, 0), 3: (0, 50, 0, 0), 1: (30, 40, 0, 0), 6: (-40, 30, 0, 0)},
    ]
    case.wait_selector()
    for entry in phase_entries + tie_entries:
        subband(1, 2, [beam_ports(entry)] * 12)
    subband(1, 2, shifted_phase_samples(rng))
    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.finish()
    return case


def case_overrun(lanes):
    summary = [
        "The sink is off while window 0 (6 entries) is reported and window 1 closes by",
        "CMD.CLOSE, so window 0 is overrun: only the report on the pins and possibly the one",
        "behind it arrive, STATUS.OVERRUN is set and DROPS is 5 or 4. Then STATUS.OVERRUN",
        "is cleared by W1C, DROPS by a write, and window 2 is reported in full.",
    ]
    case = Case("overrun", summary, lanes, seed=606, overruns=True)
    rng = case.rng
    channels = {address: Channel(rng, 1500.0) for address in addresses()}
    pool = list(addresses())
    rng.shuffle(pool)
    case.ready("off")

    def occasion(slot, chosen):
        for symbol in (0, 1):
            for panel, carrier, subband in sorted(chosen):
                for _ in range(PRB):
                    case.sample(slot, symbol, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
            case.idle(10)

    occasion(0, pool[0:6])
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_STATUS)
    occasion(1, pool[6:9])
    case.idle(700)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_STATUS)
    case.read(bsu.ADDR_DROPS)
    case.idle(300)
    case.ready("on")
    case.wait_selector()
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_OVERRUN)
    case.read(bsu.ADDR_STATUS)
    case.read(bsu.ADDR_DROPS)
    case.write(bsu.ADDR_DROPS, 0x1234)
    case.read(bsu.ADDR_DROPS)

    occasion(0, pool[9:12])
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.read(bsu.ADDR_DROPS)
    case.finish()
    return case


COMMON_BEAMS = (0, 1, 2, 5, 6, 7)


def exact_beam_ports(beams):
    """beam_ports at shift 8, checked to reach the lanes exactly as given."""
    ports = beam_ports(beams)
    reached = bsu.beamspace(ports)
    for beam, values in beams.items():
        if tuple(bsu.lane_round(value, 8) for value in reached[beam]) != tuple(values):
            raise bsu.ModelError(f"beam {beam} does not reach the lanes as {values}")
    return ports


def entry_sums(ports, count, lanes):
    sums = {}
    beams = bsu.beamspace(ports)
    for beam in bsu.LANE_BEAMS[lanes]:
        terms = bsu.lane_terms(beams[beam], 8)
        total = (0, 0, 0, 0)
        for _ in range(count):
            total = bsu.accumulate(total, terms)
        sums[beam] = total
    return sums


def case_long_sums(lanes):
    summary = [
        "Long subbands at SHIFT 8. Subbands 0 to 7 give normalization shifts 8 to 15: each holds",
        "2^(s-1) samples of a beam at H = -128 - j128, so its Rhh reaches exactly 2^(14+s), the",
        "lowest sum that needs shift s. The last subband runs 65,800 samples over two symbols",
        "(a continuation). Beam 0 has H = -128 - j128 and V = 127 - j128, so Rhh saturates at",
        "2^31 - 1 after 65,536 samples and Im Rhv at -2^31 after 65,794, and beam 5 saturates Rvv",
        "and Im Rhv the other way. That entry needs shift 16.",
    ]
    case = Case("long_sums", summary, lanes, seed=1010)
    rng = case.rng

    def random_beam(limit):
        return tuple(rng.randint(-limit, limit) for _ in range(4))

    for index, shift in enumerate(range(8, 16)):
        dominant = COMMON_BEAMS[index % 6]
        other = COMMON_BEAMS[(index + 3) % 6]
        beams = {dominant: (-128, -128) + random_beam(127)[:2], other: random_beam(90)}
        ports = exact_beam_ports(beams)
        count = 1 << (shift - 1)
        if bsu.normalization_shift(entry_sums(ports, count, lanes)) != shift:
            raise bsu.ModelError(f"subband {index} misses normalization shift {shift}")
        address = (index % 2, (index // 2) % 4, index)
        for _ in range(count):
            case.sample(0, 0, *address, ports)

    saturating = exact_beam_ports({0: (-128, -128, 127, -128), 5: (127, -128, -128, -128), 2: (60, -30, -20, 90)})
    if bsu.normalization_shift(entry_sums(saturating, 65800, lanes)) != 16:
        raise bsu.ModelError("the saturated subband misses normalization shift 16")
    for symbol, count in ((0, 40000), (1, 25800)):
        for _ in range(count):
            case.sample(0, symbol, 1, 3, 8, saturating)

    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


def case_restart(lanes):
    summary = [
        "Restarts of a subband right after a subband 9 to 15 of one to three samples. In window 0,",
        "A-X-A restarts A before A's sums have reached its entry (X of 1, 2 and 3 samples, and 1",
        "sample with 2 empty cycles), and A-X-B with B already written seeds B from its entry in",
        "the cycle that A's write-back is due (X of 3 samples, or 1 or 2 samples with empty cycles",
        "up to 3 cycles). In window 1 the same with the rules at their limits: A of 9 samples and",
        "X of 3 (RANGE, no SHORT, and B accepted 12 samples after A), A of 10 and X of 1 followed",
        "by a SHORT start, and a restart that takes the panel shift written after X.",
    ]
    case = Case("restart", summary, lanes, seed=1111)
    case.model.rule_order = True
    rng = case.rng
    channels = {address: Channel(rng, 1500.0) for address in addresses()}

    def run(slot, symbol, panel, carrier, subband, count, gap=0):
        for _ in range(count):
            channel = channels[panel, carrier, subband % 9]
            case.sample(slot, symbol, panel, carrier, subband, channel.draw(rng))
        case.idle(gap)

    a = (0, 1, 4)
    b = (1, 2, 6)
    c = (0, 3, 0)

    # Window 0: restarts and seed reads against write-backs
    case.write(bsu.ADDR_SHIFT, 0x0706)
    run(0, 0, *b, 12)
    for count, gap in ((1, 0), (2, 0), (3, 0), (1, 2)):
        run(0, 0, *a, 12)
        run(0, 0, 0, 1, 9 + count, count, gap)
    run(0, 0, *a, 12)
    for symbol, (count, gap) in enumerate(((3, 0), (1, 2), (2, 1), (3, 0)), start=1):
        run(0, symbol, *a, 12 + symbol)
        run(0, symbol, 1, 0, 15, count, gap)
        run(0, symbol, *b, 12)
        run(0, symbol, 0, 2, 13, count, gap)
        run(0, symbol, *c, 12)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_RANGE)

    # Window 1: the same at the limits of the start rules
    run(1, 0, *b, 12)
    run(1, 0, *a, 9)
    run(1, 0, 0, 1, 9, 3)
    run(1, 0, *b, 12)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_RANGE)
    run(1, 1, *a, 10)
    run(1, 1, 1, 1, 11, 1)
    run(1, 1, *c, 12)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_SHORT | bsu.STATUS_RANGE)
    run(1, 1, *b, 14)
    run(1, 1, *a, 12)
    run(1, 1, 1, 3, 12, 2)
    case.write(bsu.ADDR_SHIFT, 0x0806)
    run(1, 1, *a, 12)
    run(1, 1, *b, 12)
    case.read(bsu.ADDR_STATUS)
    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


def case_drops(lanes):
    summary = [
        "in_slot toggles on every sample, so every sample closes the window of the one before and",
        "is the only subband of a new window. From the second close on, each close overruns the",
        "selector and drops one report. Run 1 has 65,600 such samples, so DROPS saturates at",
        "0xFFFF, which a write of DROPS then clears. Run 2 has 400 samples and a background write",
        "of DROPS lands in their midst, in a cycle with a drop, so the counter restarts from that",
        "drop. The last sample of each run has its own address, so that the report of the last",
        "window, which arrives, stands out from the ones that were dropped.",
    ]
    case = Case("drops", summary, lanes, seed=1212, overruns=True)
    rng = case.rng
    ports = beam_ports({0: (90, -40, 30, 70), 5: (-60, 20, 100, -10), 7: (10, 110, -50, 40)})
    last_ports = beam_ports({1: (80, 80, -80, 20), 6: (-30, 50, 70, 0)})

    def alternate(first_slot, count, background_at=None):
        for index in range(count):
            if index == background_at:
                case.write_background(bsu.ADDR_DROPS, 0)
            if index == count - 1:
                case.sample((first_slot + index) % 2, 3, 1, 2, 7, last_ports)
            else:
                case.sample((first_slot + index) % 2, 3, 0, 1, 4, ports)

    alternate(0, 65600)
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.read(bsu.ADDR_DROPS)
    case.write(bsu.ADDR_DROPS, 0)
    case.read(bsu.ADDR_DROPS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_OVERRUN)
    case.read(bsu.ADDR_STATUS)

    alternate(rng.randint(0, 1), 400, background_at=150)
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.read(bsu.ADDR_DROPS)
    case.finish()
    return case


def case_reset_compute(lanes):
    summary = [
        "rst_n alone: (1) in mid-traffic while window 0 is being reported and window 1",
        "is written, (2) with a register read and write arriving during the reset, and (3) with a",
        "sample, then (4) an access, in the first cycle after the reset ends. The windows after each",
        "reset reuse the addresses before it and must start from empty entries and the reset",
        "values of the registers. The domain takes each reset at the third rising edge of clk",
        "after rst_n falls and leaves it at the second edge after rst_n rises, so samples at the",
        "first two edges after the fall are taken and then lost in flight.",
    ]
    case = Case("reset_compute", summary, lanes, seed=707)
    rng = case.rng
    channels = {address: Channel(rng, 1500.0) for address in addresses()}
    chosen = [(0, 0, 1), (0, 2, 5), (1, 1, 8), (1, 3, 0)]

    def occasion(slot, symbols=(0, 1), size=1):
        for symbol in symbols:
            for panel, carrier, subband in chosen:
                for _ in range(PRB * size):
                    case.sample(slot, symbol, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
            case.idle(8)

    case.write(bsu.ADDR_SHIFT, 0x0707)
    case.write(bsu.ADDR_IDLE, 5000)
    case.write(bsu.ADDR_CTRL, 1)
    occasion(0)
    occasion(1, symbols=(0,))
    case.idle(100)
    case.notes.append("Reset 1 in mid-traffic: rst 5 with samples running through it. The first")
    case.notes.append("sample after it has the tag of the samples before it and must start a subband.")
    case.notes.append("The two samples taken before the reset reaches the domain are lost in flight.")
    for panel, carrier, subband in chosen[:2]:
        for _ in range(PRB):
            case.sample(1, 1, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
    case.reset(5)
    for index in (1, 1, 2, 3, 0):
        panel, carrier, subband = chosen[index]
        count = 7 if case.model.cycle < case.model.reset_until else PRB
        for _ in range(count):
            case.sample(1, 1, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
    case.idle(20)
    for address in (bsu.ADDR_CTRL, bsu.ADDR_SHIFT, bsu.ADDR_IDLE, bsu.ADDR_STATUS, bsu.ADDR_DROPS):
        case.read(address)
    occasion(0)
    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.drain()

    case.notes.append("Reset 2: a read and a write arrive during rst 6 and are served after it.")
    occasion(1)
    case.idle(100)
    case.reset(6)
    case.idle(2)
    case.read(bsu.ADDR_SHIFT)
    case.write(bsu.ADDR_SHIFT, 0x0806)
    case.idle(10)
    case.read(bsu.ADDR_SHIFT)
    case.read(bsu.ADDR_STATUS)
    occasion(0)
    case.wait_selector()

    case.notes.append("Reset 3: rst 4, then the first sample exactly 6 cycles later.")
    occasion(1, symbols=(0,))
    case.idle(100)
    case.reset(4)
    case.idle(6)
    occasion(0)
    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.drain()

    case.notes.append("Reset 4: rst 4, then an access exactly 6 cycles later.")
    case.reset(4)
    case.idle(6)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_IDLE, 3000)
    case.read(bsu.ADDR_IDLE)
    occasion(1)
    case.wait_selector()
    case.write(bsu.ADDR_CMD, 1)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


def case_reset_config(lanes):
    summary = [
        "cfg_rst_n alone in each phase of a register access (req, ack, drop) on reads and",
        "writes, and 'now' in mid-traffic while reports flow. A SHIFT write from 7 to 8 cut",
        "by the reset must leave 7 or 8. An access follows each reset at once. The compute",
        "domain runs on unaffected. At the end, a read and a write have cfg_req raised during the",
        "reset and held through its release ('crst hold'): they must be acknowledged exactly as an",
        "access raised in the first cycle after the reset. The register port takes cfg_rst_n at",
        "the third rising edge of each of its clocks after the fall, so cfg_ack and cfg_rdata go",
        "low at the third cfg_clk edge.",
    ]
    case = Case("reset_config", summary, lanes, seed=808)
    rng = case.rng
    channels = {address: Channel(rng, 1500.0) for address in addresses()}
    chosen = [(0, 1, 1), (0, 3, 6), (1, 0, 2)]

    def occasion(slot, reset_at=None):
        count = 0
        for symbol in (2, 3):
            for panel, carrier, subband in chosen:
                for _ in range(PRB):
                    if count == reset_at:
                        case.config_reset("now")
                    count += 1
                    case.sample(slot, symbol, panel, carrier, subband, channels[panel, carrier, subband].draw(rng))
            case.idle(12)

    case.write(bsu.ADDR_SHIFT, 0x0707)
    case.read(bsu.ADDR_SHIFT)

    case.config_reset("req")
    case.write(bsu.ADDR_SHIFT, 0x0708)
    case.read_either(bsu.ADDR_SHIFT, 0x0707, 0x0708)
    case.config_reset("ack")
    case.write(bsu.ADDR_SHIFT, 0x0808)
    case.read_either(bsu.ADDR_SHIFT, 0x0708, 0x0808)
    case.config_reset("drop")
    case.write(bsu.ADDR_IDLE, 0x00000BB8)
    case.read_either(bsu.ADDR_IDLE, 0, 0xBB8)
    case.write(bsu.ADDR_IDLE, 0)
    case.write(bsu.ADDR_SHIFT, 0x0808)
    case.config_reset("req")
    case.read(bsu.ADDR_ID)
    case.config_reset("ack")
    case.read(bsu.ADDR_SHIFT)
    case.config_reset("drop")
    case.read(bsu.ADDR_CTRL)
    case.config_reset("now")
    case.read(bsu.ADDR_STATUS)

    occasion(0, reset_at=30)
    case.wait_selector()
    occasion(1, reset_at=50)
    case.config_reset("now")
    case.write(bsu.ADDR_SHIFT, 0x0707)
    case.wait_selector()
    occasion(0)
    case.wait_selector()
    case.config_reset("drop")
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_STATUS)
    case.drain()
    case.read(bsu.ADDR_SHIFT)

    # Requests held through the release
    case.config_reset("now")
    case.read(bsu.ADDR_ID)
    case.config_reset("hold")
    case.read(bsu.ADDR_SHIFT)
    case.config_reset("hold")
    case.write(bsu.ADDR_SHIFT, 0x0605)
    case.read(bsu.ADDR_SHIFT)
    case.finish()
    return case


def case_registers(lanes):
    summary = [
        "Reset value, read and write of every register, write-only CMD, W1C in STATUS,",
        "the clamp of SHIFT, the width of IDLE, DROPS clear on write, and unmapped addresses.",
    ]
    case = Case("registers", summary, lanes, seed=909)
    rng = case.rng
    unmapped = (0x07, 0x08, 0x10, 0x3F, 0x80, 0xFF)

    # Reset values
    for address in range(7):
        case.read(address)
    for address in unmapped:
        case.read(address)

    # Read and write
    case.write(bsu.ADDR_ID, 0xFFFFFFFF)
    case.read(bsu.ADDR_ID)
    for value in (0xFFFFFFFF, 0x00000000, 0xFFFFFFFE, 0x00000001):
        case.write(bsu.ADDR_CTRL, value)
        case.read(bsu.ADDR_CTRL)
    for value in (0x00000305, 0xFFFFFFFF, 0x00000F00, 0x00000009, 0x12345678, 0x00000000, 0x00000808):
        case.write(bsu.ADDR_SHIFT, value)
        case.read(bsu.ADDR_SHIFT)
    for value in (0xFFFFFFFF, 0x00012345, 0xABC00001, 0x00000000):
        case.write(bsu.ADDR_IDLE, value)
        case.read(bsu.ADDR_IDLE)
    case.write(bsu.ADDR_CMD, 0xFFFFFFFE)
    case.read(bsu.ADDR_CMD)
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_CMD)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_DROPS, 0xFFFFFFFF)
    case.read(bsu.ADDR_DROPS)
    for address in unmapped:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in range(7):
        case.read(address)

    # STATUS from traffic
    channel = Channel(rng, 1500.0)
    for subband, count in ((0, 12), (1, 5), (2, 12), (11, 12)):
        for _ in range(count):
            case.sample(0, 0, 0, 0, subband, channel.draw(rng))
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, 0xFFFFFFF8)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_RANGE)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_STATUS, bsu.STATUS_SHORT | bsu.STATUS_OVERRUN)
    case.read(bsu.ADDR_STATUS)
    case.write(bsu.ADDR_CMD, 1)
    case.read(bsu.ADDR_STATUS)
    case.read(bsu.ADDR_CMD)
    case.drain()
    case.read(bsu.ADDR_STATUS)
    case.finish()
    return case


CASES = {
    "workload": case_workload,
    "slot_constant": case_slot_constant,
    "ready_random": case_ready_random,
    "subband_symbol": case_subband_symbol,
    "rounding": case_rounding,
    "overrun": case_overrun,
    "reset_compute": case_reset_compute,
    "reset_config": case_reset_config,
    "registers": case_registers,
    "long_sums": case_long_sums,
    "restart": case_restart,
    "drops": case_drops,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8, choices=(6, 7, 8))
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        case = CASES[name](arguments.lanes)
        case.write_files(os.path.join(arguments.out, name))
        windows = sum(1 for kind, _ in case.model.events if kind == "window")
        print(f"{name}: {case.model.cycle} cycles, {len(case.model.beamspace_out)} samples, "
              f"{windows} windows")


if __name__ == "__main__":
    main()
