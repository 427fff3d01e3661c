"""Bit-exact reference model of Pinega-BSU as seen at its ports."""

import functools
import math

# Arithmetic constants
TWIDDLE = 23170
FRACTION_BITS = 15
ENTRY_LIMIT = 200
SPACING = 12

LANE_BEAMS = {
    8: (0, 1, 2, 3, 4, 5, 6, 7),
    7: (0, 1, 2, 3, 5, 6, 7),
    6: (0, 1, 2, 5, 6, 7),
}

# Register map
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_SHIFT = 0x02
ADDR_IDLE = 0x03
ADDR_CMD = 0x04
ADDR_STATUS = 0x05
ADDR_DROPS = 0x06
BLOCK_ID = 0x42535501

STATUS_SHORT = 1 << 0
STATUS_RANGE = 1 << 1
STATUS_OVERRUN = 1 << 2
STATUS_WINDOW = 1 << 8
STATUS_BUSY = 1 << 9
STATUS_OPEN = 1 << 10

# Timing assumptions of the vectors. A register access is taken to last
# between 0 and ACCESS_CYCLES cycles of clk, and nothing that depends on its
# exact length may lie within IDLE_MARGIN cycles of an idle close.
ACCESS_CYCLES = 200
IDLE_MARGIN = 400
SAMPLE_GUARD = 16
COUNT_GUARD = 16
SELECTOR_START = 64
RESET_GUARD = 64

# rst_n passes two synchronizing flops, so the compute domain takes a reset at
# the third rising edge of clk after the pin falls. The samples of the first two
# edges are still taken and are lost in flight.
RESET_TAKEN = 3
CUT_MINIMUM = 600


class ModelError(Exception):
    pass


# Integer arithmetic

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties away from zero."""
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


# Tags

def pack_tag(slot, symbol, panel, carrier, subband):
    return (slot << 11) | (symbol << 7) | (panel << 6) | (carrier << 4) | subband


def unpack_tag(tag):
    return (tag >> 11) & 1, (tag >> 7) & 15, (tag >> 6) & 1, (tag >> 4) & 3, tag & 15


# Sample words

def pack_ports(ports):
    """ports: eight (hI, hQ, vI, vQ) tuples, port 0 first."""
    word = 0
    for index, group in enumerate(ports):
        for lane, value in enumerate(group):
            word |= to_field(value, 16) << (64 * index + 16 * lane)
    return word


def unpack_ports(word):
    return [tuple(signed(word >> (64 * index + 16 * lane), 16) for lane in range(4))
            for index in range(8)]


# Spatial DFT

def twiddle(power):
    """W^power scaled by 2^15 as (real, imaginary) integers."""
    return (
        (32768, 0),
        (TWIDDLE, -TWIDDLE),
        (0, -32768),
        (-TWIDDLE, -TWIDDLE),
        (-32768, 0),
        (-TWIDDLE, TWIDDLE),
        (0, 32768),
        (TWIDDLE, TWIDDLE),
    )[power % 8]


def dft_exact(values):
    """Unnormalized 8-point DFT, each part as the integer S of S / 2^15."""
    beams = []
    for beam in range(8):
        real = 0
        imag = 0
        for port, (a, b) in enumerate(values):
            wr, wi = twiddle(port * beam)
            real += a * wr - b * wi
            imag += a * wi + b * wr
        beams.append((real, imag))
    return beams


def dft(values):
    return [(saturate(round_shift(real, FRACTION_BITS), 16),
             saturate(round_shift(imag, FRACTION_BITS), 16))
            for real, imag in dft_exact(values)]


def beamspace(ports):
    """Eight (hI, hQ, vI, vQ) beams from eight (hI, hQ, vI, vQ) ports."""
    h_beams = dft([(p[0], p[1]) for p in ports])
    v_beams = dft([(p[2], p[3]) for p in ports])
    return [h + v for h, v in zip(h_beams, v_beams)]


def beamspace_word(word):
    return pack_ports(beamspace(unpack_ports(word)))


@functools.lru_cache(maxsize=4096)
def beamspace_cached(word):
    """Beams of a sample word; long cases repeat the same words many times."""
    return tuple(beamspace(unpack_ports(word)))


# Beam lanes

def lane_round(value, shift):
    return saturate(round_shift(value, shift), 8)


def lane_terms(beam, shift):
    h_i, h_q, v_i, v_q = (lane_round(value, shift) for value in beam)
    return (h_i * h_i + h_q * h_q,
            v_i * v_i + v_q * v_q,
            h_i * v_i + h_q * v_q,
            h_q * v_i - h_i * v_q)


def accumulate(sums, terms):
    return tuple(saturate(total + term, 32) for total, term in zip(sums, terms))


# Selector

def normalization_shift(entry):
    for shift in range(17):
        if all(-32768 <= (value >> shift) <= 32767 for sums in entry.values() for value in sums):
            return shift
    raise ModelError("no normalization shift fits")


def eigen_metric(sums, shift):
    a, d, x, y = (value >> shift for value in sums)
    return (a + d) + math.isqrt((a - d) ** 2 + 4 * (x * x + y * y))


def co_phase(sums, shift):
    x = sums[2] >> shift
    y = sums[3] >> shift
    candidates = (x, y, -x, -y)
    return candidates.index(max(candidates))


def select(entry):
    """entry: beam -> (Rhh, Rvv, Re Rhv, Im Rhv). Returns the report fields."""
    shift = normalization_shift(entry)
    ranked = sorted(entry, key=lambda beam: (-eigen_metric(entry[beam], shift), beam))
    first, second = ranked[0], ranked[1]
    return {
        "shift": shift,
        "first": first,
        "first_phase": co_phase(entry[first], shift),
        "first_metric": eigen_metric(entry[first], shift),
        "second": second,
        "second_phase": co_phase(entry[second], shift),
        "second_metric": eigen_metric(entry[second], shift),
    }


def report_word(window, panel, carrier, subband, fields):
    return (subband
            | carrier << 4
            | panel << 6
            | window << 7
            | fields["shift"] << 8
            | fields["first"] << 13
            | fields["first_phase"] << 16
            | fields["second"] << 18
            | fields["second_phase"] << 21
            | fields["first_metric"] << 24
            | fields["second_metric"] << 44)


# Block

class Window:
    def __init__(self, number, reports, closed_at):
        self.number = number
        self.reports = reports
        self.closed_at = closed_at
        self.flag = None
        self.cut_by = None
        self.work = 0.0
        self.sink_off_throughout = True


class BsuModel:
    """Cycle-counted model of the block driven by the operations of a stimulus file.

    Register accesses and drains take no cycles here, so every rule that would
    depend on their real length is checked and raises ModelError instead.
    """

    def __init__(self, lanes=8):
        if lanes not in LANE_BEAMS:
            raise ModelError(f"LANES must be 6, 7 or 8, not {lanes}")
        self.lanes = lanes
        self.beams = LANE_BEAMS[lanes]
        self.cycle = 0
        self.reset_from = 0
        self.reset_until = 0
        self.reset_taken = True
        self.access_in_reset = False
        self.sink = ("on", 100)
        self.beamspace_out = []
        self.events = []
        self.window_count = 0
        self.pending = None
        self.background_until = None
        # A range or disabled start within 12 samples of the last accepted one must set no SHORT.
        # Cases that test this order set rule_order.
        self.rule_order = False
        self.reset_compute_domain()

    # State

    def reset_compute_domain(self):
        self.ctrl = 1
        self.shift = 0x808
        self.idle_time = 0
        self.status = 0
        self.drops = {0}
        self.overrun = {0}
        self.window = 0
        self.entries = [{}, {}]
        self.open = False
        self.current = None
        self.last_tag = None
        self.last_slot = None
        self.after_close = True
        self.first_start_pending = True
        self.samples = 0
        self.last_accepted_start = None
        self.idle_count = 0
        self.idle_accesses = 0
        self.idle_known = True
        self.last_sample_cycle = None
        self.last_close_cycle = None

    def panel_shift(self, panel):
        return (self.shift >> (8 * panel)) & 15

    # Selector bookkeeping

    def rate(self):
        """Selector progress per cycle, counted against its worst case."""
        mode, percent = self.sink
        if mode == "on":
            return 1.0
        if mode == "off" or percent <= 0:
            return 0.0
        if percent >= 100:
            return 1.0
        # With a random sink each report may wait for ready. We allow the wait
        # that is exceeded with a probability below 1e-9 per report.
        wait = math.ceil(math.log(1e-9) / math.log(1 - percent / 100))
        return ENTRY_LIMIT / (ENTRY_LIMIT + wait)

    def budget(self, window):
        return SELECTOR_START + ENTRY_LIMIT * len(window.reports)

    def advance_selector(self):
        if self.pending is None:
            return
        self.pending.work += self.rate()
        if self.sink[0] != "off":
            self.pending.sink_off_throughout = False
        if self.pending.work >= self.budget(self.pending):
            self.pending.flag = "full"
            self.pending = None

    def busy_state(self):
        """0 or 1 when STATUS.BUSY is certain, None otherwise."""
        if self.pending is None:
            return 0
        waited = self.cycle - self.pending.closed_at
        if self.pending.sink_off_throughout and len(self.pending.reports) >= 3 and waited >= SAMPLE_GUARD:
            return 1
        return None

    def cut_pending(self):
        """A close meets an unfinished selector: the older window is overrun."""
        window = self.pending
        window.flag = "prefix"
        window.cut_by = "overrun"
        count = len(window.reports)
        waited = self.cycle - window.closed_at
        if window.sink_off_throughout and count >= 3 and waited >= CUT_MINIMUM:
            # Only the report on the pins and the one behind it can be formed.
            self.drops = {min(0xFFFF, drops + count - kept) for drops in self.drops for kept in (1, 2)}
            self.overrun = {1}
        else:
            self.drops = None
            self.overrun = None
        self.pending = None

    # Closes

    def end_subband(self):
        if self.current is not None:
            self.entries[self.window][self.current["address"]] = self.current["sums"]
            self.current = None

    def close(self):
        if not self.open:
            return
        if not self.reset_taken:
            raise ModelError(f"cycle {self.cycle}: close between the fall of rst_n and the reset")
        self.end_subband()
        entries = self.entries[self.window]
        reports = []
        for address in sorted(entries):
            panel, carrier, subband = address
            fields = select(entries[address])
            reports.append(report_word(self.window, panel, carrier, subband, fields))
        if self.pending is not None:
            self.cut_pending()
        window = Window(self.window_count, reports, self.cycle)
        self.window_count += 1
        self.events.append(("window", window))
        self.pending = window
        self.window ^= 1
        self.entries[self.window] = {}
        self.open = False
        self.after_close = True
        self.first_start_pending = True
        self.last_close_cycle = self.cycle

    # Operations

    def in_reset(self):
        """rst_n has fallen and the compute domain has not left the reset yet."""
        return self.cycle <= self.reset_until

    def domain_in_reset(self):
        return self.reset_from <= self.cycle <= self.reset_until

    def tick(self):
        self.cycle += 1
        if self.cycle == self.reset_from:
            self.take_reset()
        self.advance_selector()

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick()
            if self.domain_in_reset():
                continue
            self.idle_count += 1
            if self.idle_time and self.idle_count == self.idle_time and self.idle_known:
                self.close()

    def check_idle_end(self):
        if not (self.open and self.idle_time and self.idle_count):
            return
        if not self.idle_known:
            raise ModelError(f"cycle {self.cycle}: sample after a drain with an idle close pending")
        lowest = self.idle_count
        highest = self.idle_count + ACCESS_CYCLES * self.idle_accesses
        if lowest - COUNT_GUARD < self.idle_time <= highest + COUNT_GUARD:
            raise ModelError(f"cycle {self.cycle}: idle run of {lowest} to {highest} cycles "
                             f"too close to IDLE = {self.idle_time}")

    def sample(self, tag, word):
        self.tick()
        if self.in_reset() and self.access_in_reset:
            raise ModelError(f"cycle {self.cycle}: sample after an access during a reset")
        if self.domain_in_reset():
            return
        self.check_idle_end()
        self.idle_count = 0
        self.idle_accesses = 0
        self.idle_known = True
        self.last_sample_cycle = self.cycle

        slot, symbol, panel, carrier, subband = unpack_tag(tag)
        if self.last_slot is not None and slot != self.last_slot:
            self.close()
        self.last_slot = slot

        beams = beamspace_cached(word)
        self.beamspace_out.append((tag, pack_ports(beams)))

        if self.after_close or tag != self.last_tag:
            self.start(panel, carrier, subband)
        self.after_close = False
        self.last_tag = tag
        self.samples += 1

        if self.current is not None:
            shift = self.current["shift"]
            sums = self.current["sums"]
            for beam in self.beams:
                sums[beam] = accumulate(sums[beam], lane_terms(beams[beam], shift))

    def start(self, panel, carrier, subband):
        address = (panel, carrier, subband)
        if self.current is not None and self.current["address"] == address and not self.after_close:
            # Whether a continuation takes the settings anew is not specified.
            if self.panel_shift(panel) != self.current["shift"] or not (self.ctrl & 1):
                raise ModelError(f"cycle {self.cycle}: settings changed before a continuation")
            return

        self.end_subband()
        first = self.first_start_pending
        self.first_start_pending = False
        since = None if self.last_accepted_start is None else self.samples - self.last_accepted_start

        if subband >= 9 or not (self.ctrl & 1):
            if subband >= 9:
                self.status |= STATUS_RANGE
            self.check_exemption(first)
            # The rules are taken in order, so such a start never sets SHORT.
            # Unless a case sets rule_order, the vectors keep it 12 samples clear of the last accepted start.
            if not first and since is not None and since < SPACING and not self.rule_order:
                raise ModelError(f"cycle {self.cycle}: start not accumulated {since} samples "
                                 f"after the last accepted start")
            return
        if not first and since is not None and since < SPACING:
            self.status |= STATUS_SHORT
            return

        seed = self.entries[self.window].get(address)
        sums = dict(seed) if seed is not None else {beam: (0, 0, 0, 0) for beam in self.beams}
        self.current = {"address": address, "shift": self.panel_shift(panel), "sums": sums}
        self.last_accepted_start = self.samples
        self.open = True

    def check_exemption(self, first):
        # The exemption belongs to the first start after a close. When that start
        # is not accepted, the next one would be judged differently by a reading
        # that carries the exemption on, so the vectors must avoid the case.
        if first and self.last_accepted_start is not None:
            since = self.samples - self.last_accepted_start
            if since < SPACING:
                raise ModelError(f"cycle {self.cycle}: first start after a close is not accepted "
                                 f"and the last accepted start is only {since} samples back")

    def check_access(self, what):
        if self.background_until is not None and self.cycle < self.background_until:
            raise ModelError(f"cycle {self.cycle}: {what} while a background write may still run")
        if self.last_sample_cycle is not None and self.cycle - self.last_sample_cycle < SAMPLE_GUARD:
            raise ModelError(f"cycle {self.cycle}: {what} only {self.cycle - self.last_sample_cycle} "
                             f"cycles after a sample")
        # An access that meets a compute reset is served after it, even one that
        # comes before the domain has taken the reset.
        if self.in_reset():
            self.take_reset()
            self.access_in_reset = True
        if self.open and self.idle_time and self.idle_count:
            lowest = self.idle_count
            highest = self.idle_count + ACCESS_CYCLES * self.idle_accesses
            if lowest - IDLE_MARGIN < self.idle_time <= highest + IDLE_MARGIN:
                raise ModelError(f"cycle {self.cycle}: {what} within {IDLE_MARGIN} cycles "
                                 f"of an idle close")
        self.idle_accesses += 1

    def write(self, address, data):
        self.check_access(f"write to {address:02x}")
        if address == ADDR_CTRL:
            self.ctrl = data & 1
        elif address == ADDR_SHIFT:
            low = min(data & 15, 8)
            high = min((data >> 8) & 15, 8)
            self.shift = low | high << 8
        elif address == ADDR_IDLE:
            value = data & 0xFFFFF
            if value and self.open and self.idle_count:
                highest = self.idle_count + ACCESS_CYCLES * self.idle_accesses
                if value <= highest + IDLE_MARGIN:
                    raise ModelError(f"cycle {self.cycle}: IDLE = {value} written after "
                                     f"{self.idle_count} idle cycles")
            self.idle_time = value
        elif address == ADDR_CMD:
            if data & 1:
                self.close()
        elif address == ADDR_STATUS:
            self.status &= ~(data & (STATUS_SHORT | STATUS_RANGE))
            if data & STATUS_OVERRUN:
                self.overrun = {0}
        elif address == ADDR_DROPS:
            self.drops = {0}

    def write_background(self, address, data):
        """A write that runs while samples go on, so the cycle it takes effect in is not known."""
        if address != ADDR_DROPS:
            raise ModelError(f"cycle {self.cycle}: background write to {address:02x}")
        if self.idle_time:
            raise ModelError(f"cycle {self.cycle}: background write with the idle close on")
        self.background_until = self.cycle + ACCESS_CYCLES
        self.drops = None

    def read(self, address):
        """Returns the possible values and the mask of the bits that are certain."""
        self.check_access(f"read of {address:02x}")
        full = 0xFFFFFFFF
        if address == ADDR_ID:
            return [BLOCK_ID], full
        if address == ADDR_CTRL:
            return [self.ctrl], full
        if address == ADDR_SHIFT:
            return [self.shift], full
        if address == ADDR_IDLE:
            return [self.idle_time], full
        if address == ADDR_STATUS:
            value = self.status | (self.window << 8) | (int(self.open) << 10)
            mask = full
            busy = self.busy_state()
            if busy is None:
                mask &= ~STATUS_BUSY
            elif busy:
                value |= STATUS_BUSY
            if self.overrun is None:
                mask &= ~STATUS_OVERRUN
            elif 1 in self.overrun:
                value |= STATUS_OVERRUN
            return [value], mask
        if address == ADDR_DROPS:
            if self.drops is None:
                return [0], 0
            return sorted(self.drops), full
        return [0], full

    def set_sink(self, mode, percent=100):
        self.sink = (mode, percent)

    def drain(self):
        if self.open and self.idle_time:
            raise ModelError(f"cycle {self.cycle}: drain while an idle close is pending")
        if self.pending is not None:
            self.pending.flag = "full"
            self.pending = None
        self.idle_known = False
        self.last_close_cycle = None

    def drain_cycles(self):
        """Worst-case cycles for the pending window, for the drain line."""
        if self.pending is None:
            return 0
        return self.budget(self.pending) + ENTRY_LIMIT

    def compute_reset(self, cycles):
        """rst_n is low for the next cycles edges, from the next cycle on."""
        if cycles < 1:
            raise ModelError(f"cycle {self.cycle}: compute reset of {cycles} cycles")
        if self.last_close_cycle is not None and self.cycle - self.last_close_cycle < RESET_GUARD:
            raise ModelError(f"cycle {self.cycle}: compute reset right after a close")
        self.reset_from = self.cycle + RESET_TAKEN
        self.reset_until = self.cycle + cycles + 2
        self.reset_taken = False
        self.access_in_reset = False

    def take_reset(self):
        if self.reset_taken:
            return
        self.reset_taken = True
        if self.pending is not None:
            self.pending.flag = "prefix"
            self.pending.cut_by = "reset"
            self.pending = None
        self.events.append(("segment", None))
        self.reset_compute_domain()

    def finish(self):
        if self.pending is not None:
            raise ModelError("case ends before the last window is drained")
        for kind, window in self.events:
            if kind == "window" and window.flag is None:
                raise ModelError(f"window {window.number} has no flag")
