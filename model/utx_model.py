# Giulianova-UTX reference model

import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def package_constant(name):
    text = (ROOT / "rtl" / "utx_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} is not defined in rtl/utx_pkg.sv")
    return int(match.group(1))


RRC_SPAN = package_constant("RRC_SPAN")
LEAD_FIXED = package_constant("LEAD_FIXED")
TICK_CYCLES = 13
SAMPLES_PER_TICK = 10
ROLL_OFF = 0.25
TAPS = 24
CHANNELS = 4
UNITY = 0x4000
IDLE_SYMBOLS = 40
ID_VALUE = 0x55545801
MASK32 = 0xFFFFFFFF
HALF_RANGE = 1 << 31


class ModelError(Exception):
    pass


class TimingAmbiguity(ModelError):
    pass


# Arithmetic

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_away(x):
    magnitude = int(math.floor(abs(x) + 0.5))
    return magnitude if x >= 0 else -magnitude


# Tables

def rrc_pulse(t):
    beta = ROLL_OFF
    if t == 0:
        return 1 - beta + 4 * beta / math.pi
    edge = 1 / (4 * beta)
    if abs(abs(t) - edge) < 1e-12:
        angle = math.pi / (4 * beta)
        return beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(angle)
                                      + (1 - 2 / math.pi) * math.cos(angle))
    numerator = math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))
    denominator = math.pi * t * (1 - (4 * beta * t) ** 2)
    return numerator / denominator


def rrc_table(span=RRC_SPAN):
    return [round_half_away(8192 * rrc_pulse((i - 64 * span) / 128)) for i in range(128 * span)]


def sine_table():
    return [round_half_away(16383 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]


SINE = sine_table()
RRC = rrc_table()


def nco_sin(angle):
    angle &= 1023
    quadrant = angle >> 8
    index = angle & 255
    if quadrant & 1:
        index = 255 - index
    value = SINE[index]
    return -value if quadrant & 2 else value


def nco_cos(angle):
    return nco_sin(angle + 256)


# Mapper

# bits per axis (I, Q) for each modulation code
MODULATION_BITS = {0: (1, 1), 1: (2, 1), 2: (2, 2), 3: (3, 2), 4: (3, 3)}
LEVELS_ONE = {0: 5, 1: -5}
LEVELS_ONE_QPSK1 = {0: 7, 1: -7}
LEVELS_TWO = {0b00: -6, 0b01: -2, 0b11: 2, 0b10: 6}
LEVELS_THREE = {0b000: -7, 0b001: -5, 0b011: -3, 0b010: -1,
                0b110: 1, 0b111: 3, 0b101: 5, 0b100: 7}


def axis_level(bits, width, qpsk1=False):
    if width == 1:
        return (LEVELS_ONE_QPSK1 if qpsk1 else LEVELS_ONE)[bits]
    if width == 2:
        return LEVELS_TWO[bits]
    return LEVELS_THREE[bits]


class Profile:
    def __init__(self, value):
        self.modulation = value & 7
        self.qpsk1 = (value >> 3) & 1
        self.preamble_bits = (value >> 4) & 0xFFF
        if self.modulation not in MODULATION_BITS:
            raise ModelError(f"modulation code {self.modulation} is not defined")
        if self.preamble_bits & 1:
            raise ModelError("preamble length must be even")

    @staticmethod
    def encode(modulation, qpsk1, preamble_bits):
        return (modulation & 7) | ((qpsk1 & 1) << 3) | ((preamble_bits & 0xFFF) << 4)


def map_burst(words, profile):
    """Return the symbols of a burst as (I, Q, last_word) with last_word the
    payload word that holds the symbol's last bit."""
    total = 32 * len(words)
    if profile.preamble_bits > total:
        raise ModelError("preamble longer than the payload")

    def bit(position):
        if position >= total:
            return 0
        return (words[position >> 5] >> (31 - (position & 31))) & 1

    def take(position, width):
        value = 0
        for offset in range(width):
            value = (value << 1) | bit(position + offset)
        return value

    symbols = []
    position = 0

    # map the preamble
    while position < profile.preamble_bits:
        level_i = axis_level(take(position, 1), 1, profile.qpsk1)
        level_q = axis_level(take(position + 1, 1), 1, profile.qpsk1)
        position += 2
        symbols.append((level_i, level_q, min(position - 1, total - 1) >> 5))

    # map the data, the last symbol completed with zero bits
    width_i, width_q = MODULATION_BITS[profile.modulation]
    while position < total:
        level_i = axis_level(take(position, width_i), width_i)
        level_q = axis_level(take(position + width_i, width_q), width_q)
        position += width_i + width_q
        symbols.append((level_i, level_q, min(position - 1, total - 1) >> 5))
    return symbols


# Spreader

def base_sequence():
    state = [1, 0, 0, 0, 0, 0, 0]
    while len(state) < 127:
        state.append(state[-1] ^ state[-7])
    return [1 - 2 * bit for bit in state]


BASE = base_sequence()


def code_chip(code, chip):
    if code == 0 or chip == 127:
        return 1
    return BASE[(chip + code - 1) % 127]


CODES = [[code_chip(code, chip) for chip in range(128)] for code in range(128)]


def hop_code(position_code, interval_number):
    if position_code == 0:
        return 0
    return 1 + ((position_code - 1 + interval_number) % 127)


def spread_interval(symbols, interval_number):
    """Spread 128 (I, Q) symbols of one interval into 128 complex chips."""
    chips_i = [0] * 128
    chips_q = [0] * 128
    for position_code, (level_i, level_q) in enumerate(symbols):
        if level_i == 0 and level_q == 0:
            continue
        code = CODES[hop_code(position_code, interval_number)]
        for chip in range(128):
            if code[chip] > 0:
                chips_i[chip] += level_i
                chips_q[chip] += level_q
            else:
                chips_i[chip] -= level_i
                chips_q[chip] -= level_q
    return list(zip(chips_i, chips_q))


# Pre-equalizer

def identity_taps(main_tap):
    taps = [(0, 0)] * TAPS
    taps[main_tap] = (UNITY, 0)
    return tuple(taps)


def coefficient_word(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def coefficient_value(word):
    return (wrap_signed(word, 16), wrap_signed(word >> 16, 16))


def equalize(chips, tap_sets):
    """y[n] for every chip entry, tap_sets[n] being the set in use for it, and
    the count of saturated outputs."""
    output = []
    clipped = 0
    for index, taps in enumerate(tap_sets):
        acc_re = 0
        acc_im = 0
        for t, (c_re, c_im) in enumerate(taps):
            if c_re == 0 and c_im == 0:
                continue
            source = index - t
            if source < 0:
                continue
            x_re, x_im = chips[source]
            acc_re += c_re * x_re - c_im * x_im
            acc_im += c_re * x_im + c_im * x_re
        value_re = (acc_re + (1 << 13)) >> 14
        value_im = (acc_im + (1 << 13)) >> 14
        result = (saturate(value_re, 12), saturate(value_im, 12))
        if result != (value_re, value_im):
            clipped += 1
        output.append(result)
    return output, clipped


# Fixed interpolator and NCO

def fixed_interpolator(values):
    """Three combs at the input rate, then three integrators on 20 bits at
    five times the rate; returns five outputs for each input. Each integrator
    adds its input of the same sample, which gives the 6-sample group delay."""
    output = []
    comb = [0, 0, 0]
    integrator = [0, 0, 0]
    for value in values:
        difference = value
        for stage in range(3):
            difference, comb[stage] = difference - comb[stage], difference
        for r in range(5):
            if r == 0:
                integrator[0] = wrap_signed(integrator[0] + difference, 20)
            integrator[1] = wrap_signed(integrator[1] + integrator[0], 20)
            integrator[2] = wrap_signed(integrator[2] + integrator[1], 20)
            output.append(saturate(integrator[2] >> 5, 14))
    return output


def channel_output(value_i, value_q, theta, gain):
    angle = theta >> 22
    product = (value_i * nco_cos(angle) - value_q * nco_sin(angle) + (1 << 13)) >> 14
    return saturate((product * gain + (1 << 10)) >> 11, 14)


def summer(samples):
    return saturate(sum(samples) >> 2, 12)


# Register map

def decode_ch_cfg(value):
    return {
        "mode": value & 1,
        "k": (value >> 1) & 7,
        "size": (value >> 4) & 7,
        "mt": (value >> 7) & 31,
        "eq": (value >> 12) & 1,
    }


def encode_ch_cfg(mode, k, size=0, mt=0, eq=0):
    return (mode & 1) | ((k & 7) << 1) | ((size & 7) << 4) | ((mt & 31) << 7) | ((eq & 1) << 12)


def lead_ticks(k, mt):
    return LEAD_FIXED + ((RRC_SPAN // 2 + 1 + mt) << (k + 1))


def symbol_ticks(k):
    return 1 << (k + 1)


def frame_ticks(k, size):
    return (1 << size) * 128 * symbol_ticks(k)


ADDR_ID = 0x000
ADDR_IRQ_STATUS = 0x008
ADDR_IRQ_ENABLE = 0x00C
ADDR_TIMESTAMP = 0x010
ADDR_BIST_STATUS = 0x014


def top_channel_address(channel, offset):
    return 0x100 + 0x20 * channel + offset


def channel_address(channel, register):
    return 0x800 + 0x200 * channel + 4 * register


TOP_CH_CFG = 0x00
TOP_TIMING_OFFSET = 0x04
TOP_QUEUE_LEVEL = 0x08
TOP_LATE_COUNT = 0x0C
TOP_FRAMING_COUNT = 0x10

REG_CH_CFG = 0x00
REG_CARRIER = 0x02
REG_FREQ_OFFSET = 0x03
REG_GAIN = 0x04
REG_EQ_CTRL = 0x05
REG_STATUS = 0x06
REG_PROFILE = 0x08
REG_SHADOW = 0x40
REG_ACTIVE = 0x60

STATUS_UNDERRUN = 1
STATUS_FRAME = 2
STATUS_REFUSED = 4


# Internal timing bounds, in core cycles. The early run takes the fastest
# hardware that the interface allows and the late run a slow one, and a case is
# accepted only when both give the same samples and register values.
INTERNAL_TIMING = {
    "early": {"header": 1, "judge": 0, "word": 0, "symbol": 0, "clear": 0, "drain": 0, "tdma_read": 0},
    "late": {"header": 12, "judge": 13, "word": 24, "symbol": 13, "clear": 1, "drain": 3, "tdma_read": 26},
}


# The register block takes a TIMING_OFFSET write at the end of phase 9 or 10 of a tick, once the
# write has been held by the end of phase 8, so the next tick's judgements are the first to read
# it. The early run takes the write in the earliest window that it could meet and the late run in
# the latest, each with a margin for how the model's cycles line up with the tick's phases.
OFFSET_HELD_PHASE = 8
OFFSET_TAKE_PHASE = {"early": 9, "late": 10}
OFFSET_MARGIN = 3


def offset_take_cycle(cycle, timing):
    """Cycle at whose end a TIMING_OFFSET write, presented in the given cycle, changes the register."""
    held = cycle - OFFSET_MARGIN if timing == "early" else cycle + OFFSET_MARGIN
    tick = -(-(held - OFFSET_HELD_PHASE) // TICK_CYCLES)
    return tick * TICK_CYCLES + OFFSET_TAKE_PHASE[timing]


def is_offset_write(action):
    address = action.get("address", 0)
    return action["kind"] == "write" and 0x100 <= address < 0x180 and address & 0x1F == TOP_TIMING_OFFSET


def bus_order(actions, timing):
    """Move each TIMING_OFFSET write to the cycle in which it is taken. The bench waits for its
    response, so every action after it in the case is held until then."""
    ordered = []
    taken = None
    for action in actions:
        cycle = action["cycle"]
        if taken is not None and cycle <= taken:
            cycle = taken + 1
        if is_offset_write(action):
            cycle = offset_take_cycle(cycle, timing)
            taken = cycle if taken is None else max(taken, cycle)
        ordered.append(dict(action, cycle=cycle))
    return ordered


class Burst:
    def __init__(self, channel, start, header_cycle):
        self.channel = channel
        self.start = start
        self.header_cycle = header_cycle
        self.length = 0
        self.profile_index = 0
        self.first_symbol = 0
        self.words = []
        self.word_cycles = []
        self.state = "queued"

    def describe(self):
        return f"channel {self.channel} burst for {self.start}"


def ingress_events(beats):
    """Apply the ingress framing rules to the beats in the order taken.
    beats: (cycle, tdest, data, keep, last). Returns timed events, each
    (cycle, kind, tdest, argument), the header events carrying their bursts."""
    events = []
    packets = [None] * CHANNELS
    for cycle, tdest, data, keep, last in beats:
        mask = 0
        for byte in range(4):
            if (keep >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        data &= mask
        packet = packets[tdest]

        # take header beat 0
        if packet is None:
            if last:
                events.append((cycle, "runt", tdest, None))
                events.append((cycle, "packet_end", tdest, None))
            else:
                packets[tdest] = {"start": data, "beat": 1, "burst": None, "discard": False}
            continue
        beat = packet["beat"]
        packet["beat"] = beat + 1

        # drop beats past the length
        if packet["discard"]:
            if last:
                packets[tdest] = None
                events.append((cycle, "packet_end", tdest, None))
            continue

        # take header beat 1
        if beat == 1:
            if data & 0xF8008800:
                raise ModelError("reserved descriptor bits set")
            burst = Burst(tdest, packet["start"], cycle)
            burst.length = data & 0x7FF
            burst.profile_index = (data >> 12) & 7
            burst.first_symbol = (data >> 16) & 0x7FF
            packet["burst"] = burst
            events.append((cycle, "header", tdest, burst))
            if last:
                pad_packet(events, burst, cycle)
                packets[tdest] = None
            continue

        # store payload
        burst = packet["burst"]
        if len(burst.words) >= burst.length:
            # Count a long packet at its first extra beat, not at its tlast.
            events.append((cycle, "long", tdest, None))
            packet["discard"] = True
            if last:
                packets[tdest] = None
                events.append((cycle, "packet_end", tdest, None))
            continue
        burst.words.append(data)
        burst.word_cycles.append(cycle)
        if last:
            pad_packet(events, burst, cycle)
            packets[tdest] = None
    for tdest, packet in enumerate(packets):
        if packet is not None and not packet["discard"]:
            burst = packet["burst"]
            if burst is None or len(burst.words) < burst.length:
                raise ModelError(f"queue {tdest} packet never completed")
    return events


def pad_packet(events, burst, cycle):
    missing = burst.length - len(burst.words)
    if missing > 0:
        events.append((cycle, "short", burst.channel, None))
        for index in range(missing):
            burst.words.append(0)
            burst.word_cycles.append(cycle + 1 + index)
    events.append((cycle + max(missing, 0), "packet_end", burst.channel, None))


class Anchor:
    def __init__(self, tick, base, k, fraction):
        self.tick = tick
        self.base = base
        self.k = k
        self.fraction = fraction


class ChannelState:
    def __init__(self, index):
        self.index = index

        # top registers
        self.ch_cfg = 0
        self.timing_offset = 0
        self.late_count = 0
        self.framing = [0, 0, 0]

        # channel registers
        self.carrier = 0
        self.freq_offset = 0
        self.gain = 0
        self.profiles = [0] * 8
        self.banks = [[None] * TAPS, [None] * TAPS]
        # Bank 0 is taken as active after reset.
        self.active_bank = 0
        self.commit_pending = False
        self.status = 0
        self.status_events = []

        # queue and scheduler
        self.open_packets = 0
        self.queue = []
        self.free_cycle = 0

        # chain configuration of the burst in use
        self.chain_mt = 0
        self.chain_eq = 0

        # S-CDMA frames, placed and phased by the offset of the last S-CDMA release
        self.frame_fraction = 0
        self.grid_ticks = None
        self.fill = None
        self.fill_bursts = []
        self.idle_start_tick = None

        # idle tracking
        self.last_due_cycle = None
        self.busy_until_cycle = 0

        # chip stream
        self.anchor = None
        self.anchors = []
        self.chips = []
        self.tap_sets = []
        self.chip_source = None
        self.last_chip_tick = None

        # NCO and gain
        self.nco_events = []
        self.gain_events = [(0, 0)]

    @property
    def config(self):
        return decode_ch_cfg(self.ch_cfg)

    @property
    def offset_ticks(self):
        return self.timing_offset >> 5

    @property
    def offset_fraction(self):
        return self.timing_offset & 31

    @property
    def frame_offset_ticks(self):
        # The grid follows the register until the first S-CDMA release after reset or after a switch to S-CDMA.
        return self.offset_ticks if self.grid_ticks is None else self.grid_ticks

    def set_status(self, bits, cycle):
        self.status_events.append((cycle, bits))


class Modulator:
    """Runs one case at one timing bound. actions: dicts with kind ("write",
    "read", "beat") and cycle, plus address and data, or tdest, data, keep and
    last. last_symbol picks the reading of the S-CDMA idle rule."""

    def __init__(self, actions, end_tick, timing="late", last_symbol="frame"):
        self.actions = sorted(bus_order(actions, timing), key=lambda action: action["cycle"])
        self.last_symbol = last_symbol
        self.end_tick = end_tick
        self.timing = INTERNAL_TIMING[timing]
        self.timing_name = timing
        self.channels = [ChannelState(c) for c in range(CHANNELS)]
        self.irq_status = 0
        self.irq_enable = 0
        self.reads = []
        self.log = []
        self.tick = 0
        self.bursts = []
        self.statistics = {"saturated_dac": 0, "saturated_preeq": 0, "saturated_interp": 0}

    # Run

    def run(self):
        beats = [(action["cycle"], action["tdest"], action["data"], action["keep"], action["last"])
                 for action in self.actions if action["kind"] == "beat"]
        events = ingress_events(beats)
        timeline = [(action["cycle"], 1, index, action) for index, action in enumerate(self.actions)
                    if action["kind"] != "beat"]
        timeline += [(event[0], 0, index, event) for index, event in enumerate(events)]
        timeline.sort(key=lambda item: (item[0], item[1], item[2]))
        cursor = 0
        for tick in range(self.end_tick):
            self.tick = tick
            tick_cycle = tick * TICK_CYCLES
            while cursor < len(timeline) and timeline[cursor][0] < tick_cycle:
                _, order, _, item = timeline[cursor]
                if order == 0:
                    self.ingress_event(item)
                else:
                    self.apply(item)
                cursor += 1
            for channel in self.channels:
                self.apply_status(channel, tick_cycle)
                self.channel_tick(channel, tick)
        if cursor < len(timeline):
            raise ModelError("actions remain after the last tick")
        return self

    def note(self, text):
        self.log.append(f"tick {self.tick}: {text}")

    def apply_status(self, channel, cycle):
        remaining = []
        for when, bits in channel.status_events:
            if when < cycle:
                channel.status |= bits
            else:
                remaining.append((when, bits))
        channel.status_events = remaining

    # Ingress events

    def ingress_event(self, event):
        cycle, kind, tdest, argument = event
        channel = self.channels[tdest]
        if kind == "header":
            channel.queue.append(argument)
            channel.open_packets += 1
            self.bursts.append(argument)
        elif kind == "packet_end":
            channel.open_packets = max(channel.open_packets - 1, 0)
        elif kind == "runt":
            channel.framing[2] += 1
            self.irq_status |= 1 << tdest
            self.note(f"queue {tdest} runt packet discarded")
        elif kind == "short":
            channel.framing[0] += 1
            self.irq_status |= 1 << tdest
            self.note(f"queue {tdest} short packet padded")
        elif kind == "long":
            channel.framing[1] += 1
            self.irq_status |= 1 << tdest
            self.note(f"queue {tdest} long packet cut")

    # Actions

    def apply(self, action):
        kind = action["kind"]
        if kind == "write":
            self.register_write(action["address"], action["data"], action["cycle"])
        elif kind == "read":
            self.reads.append(self.register_read(action["address"], action["cycle"]))
        else:
            raise ModelError(f"unknown action {kind}")

    # Registers

    def register_write(self, address, data, cycle):
        data &= MASK32
        if address == ADDR_IRQ_STATUS:
            self.irq_status &= ~(data & 0x30FF)
            return
        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 0x3FFF
            return
        if address == ADDR_TIMESTAMP:
            raise ModelError("the model keeps the timestamp equal to the tick count")
        if 0x100 <= address < 0x180:
            channel = self.channels[(address - 0x100) >> 5]
            offset = address & 0x1F
            if offset == TOP_CH_CFG:
                channel.ch_cfg = data & 0x1FFF
                self.frame_grid_restart(channel)
                if channel.config["mode"] == 0:
                    channel.grid_ticks = None
            elif offset == TOP_TIMING_OFFSET:
                # Take the write at any time. Bursts latch the offset at release, and an S-CDMA grid that
                # still follows the register has no burst in its frames.
                channel.timing_offset = data
            return
        if 0x800 <= address < 0x1000:
            channel = self.channels[(address - 0x800) >> 9]
            register = ((address - 0x800) & 0x1FF) >> 2
            self.channel_write(channel, register, data, cycle)

    def channel_write(self, channel, register, data, cycle):
        if register == REG_CARRIER:
            channel.carrier = data
        elif register == REG_FREQ_OFFSET:
            channel.freq_offset = data
        elif register == REG_GAIN:
            channel.gain = data & 0xFFF
            channel.gain_events.append((cycle, channel.gain))
        elif register == REG_EQ_CTRL:
            if data & 1:
                self.commit(channel, cycle)
        elif register == REG_STATUS:
            channel.status &= ~(data & 7)
        elif REG_PROFILE <= register < REG_PROFILE + 8:
            channel.profiles[register - REG_PROFILE] = data & 0xFFFF
        elif REG_SHADOW <= register < REG_SHADOW + TAPS:
            self.check_commit_observation(channel, cycle)
            if channel.commit_pending:
                channel.status |= STATUS_REFUSED
                self.note(f"channel {channel.index} shadow write refused")
            else:
                channel.banks[1 - channel.active_bank][register - REG_SHADOW] = data

    def register_read(self, address, cycle):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_IRQ_STATUS:
            return self.irq_status_value()
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_TIMESTAMP:
            raise ModelError("TIMESTAMP depends on the exact read cycle")
        if address == ADDR_BIST_STATUS:
            # No BIST runs in a case, so done and fail read as after reset.
            return 0
        if 0x100 <= address < 0x180:
            channel = self.channels[(address - 0x100) >> 5]
            offset = address & 0x1F
            if offset == TOP_CH_CFG:
                return channel.ch_cfg
            if offset == TOP_TIMING_OFFSET:
                return channel.timing_offset
            if offset == TOP_QUEUE_LEVEL:
                return self.queue_level(channel, cycle)
            if offset == TOP_LATE_COUNT:
                return min(channel.late_count, 0xFFFF)
            if offset == TOP_FRAMING_COUNT:
                short, long, runt = (min(count, 255) for count in channel.framing)
                return short | (long << 8) | (runt << 16)
            return 0
        if 0x800 <= address < 0x1000:
            channel = self.channels[(address - 0x800) >> 9]
            register = ((address - 0x800) & 0x1FF) >> 2
            return self.channel_read(channel, register, cycle)
        return 0

    def channel_read(self, channel, register, cycle):
        if register == REG_CH_CFG:
            return channel.ch_cfg
        if register == REG_CARRIER:
            return channel.carrier
        if register == REG_FREQ_OFFSET:
            return channel.freq_offset
        if register == REG_GAIN:
            return channel.gain
        if register == REG_EQ_CTRL:
            self.check_commit_observation(channel, cycle)
            return int(channel.commit_pending) | (channel.active_bank << 1)
        if register == REG_STATUS:
            if any(abs(when - cycle) < 4 * TICK_CYCLES for when, _ in channel.status_events):
                raise TimingAmbiguity(f"channel {channel.index} STATUS read as a bit is being set")
            return channel.status
        if REG_PROFILE <= register < REG_PROFILE + 8:
            return channel.profiles[register - REG_PROFILE]
        if REG_SHADOW <= register < REG_SHADOW + TAPS:
            self.check_commit_observation(channel, cycle)
            value = channel.banks[1 - channel.active_bank][register - REG_SHADOW]
            if value is None:
                raise ModelError(f"channel {channel.index} shadow tap {register - REG_SHADOW} was never written")
            return value
        if REG_ACTIVE <= register < REG_ACTIVE + TAPS:
            self.check_commit_observation(channel, cycle)
            value = channel.banks[channel.active_bank][register - REG_ACTIVE]
            if value is None:
                raise ModelError(f"channel {channel.index} active tap {register - REG_ACTIVE} was never written")
            return value
        return 0

    def irq_status_value(self):
        value = self.irq_status & 0x30FF
        for channel in self.channels:
            if channel.status:
                value |= 1 << (8 + channel.index)
        return value

    def queue_level(self, channel, cycle):
        if channel.open_packets == 0 and not channel.queue and channel.free_cycle < cycle:
            return 0
        raise TimingAmbiguity(f"QUEUE_LEVEL of channel {channel.index} depends on cycle timing")

    # Coefficient commit

    def channel_idle(self, channel, cycle):
        """Idle test of the commit and NCO rules. Raises when the answer rests
        on a few cycles. Symbol periods since reset are counted at the current
        rate code, so cases keep clear of the limit at every rate."""
        period = TICK_CYCLES * symbol_ticks(channel.config["k"])
        if channel.busy_until_cycle > cycle or channel.fill_bursts:
            return False
        reference = channel.last_due_cycle if channel.last_due_cycle is not None else 0
        distance = cycle - reference - IDLE_SYMBOLS * period
        if abs(distance) < 3 * period:
            raise TimingAmbiguity(f"channel {channel.index} idle test within 3 symbol periods of its limit")
        return distance > 0

    def commit(self, channel, cycle):
        self.check_commit_observation(channel, cycle)
        if channel.commit_pending:
            return
        if self.channel_idle(channel, cycle):
            channel.active_bank ^= 1
            self.note(f"channel {channel.index} commit while idle, bank {channel.active_bank}")
        else:
            channel.commit_pending = True
            self.note(f"channel {channel.index} commit pending")

    def check_commit_observation(self, channel, cycle):
        # A commit left pending while the channel goes idle swaps either then or
        # at the next burst start, so the model refuses to observe it between.
        if channel.commit_pending and channel.last_due_cycle is not None:
            period = TICK_CYCLES * symbol_ticks(channel.config["k"])
            if (not channel.fill_bursts and channel.busy_until_cycle <= cycle
                    and cycle - channel.last_due_cycle > (IDLE_SYMBOLS - 3) * period):
                raise TimingAmbiguity(f"channel {channel.index} pending commit observed after the channel went idle")

    def burst_start(self, channel, tick, idle):
        # A pending commit takes effect from chip 0 of the new anchor, so every
        # output of the new burst uses the new set.
        if channel.commit_pending:
            channel.commit_pending = False
            channel.active_bank ^= 1
            self.note(f"channel {channel.index} commit at burst start, bank {channel.active_bank}")
        if idle:
            increment = (channel.carrier + channel.freq_offset) & MASK32
            channel.nco_events.append((SAMPLES_PER_TICK * (tick + LEAD_FIXED), increment))
            self.note(f"channel {channel.index} NCO cleared, increment {increment:#x}")

    def current_taps(self, channel):
        if not channel.chain_eq:
            return identity_taps(channel.chain_mt)
        bank = channel.banks[channel.active_bank]
        if any(value is None for value in bank):
            raise ModelError(f"channel {channel.index} pre-equalizer on with an unwritten active set")
        return tuple(coefficient_value(value) for value in bank)

    # Tick

    def channel_tick(self, channel, tick):
        if channel.config["mode"] == 1:
            self.frame_tick(channel, tick)
        self.judge(channel, tick)
        self.chip_tick(channel, tick)

    def frame_grid_restart(self, channel):
        if channel.fill_bursts or channel.busy_until_cycle > self.tick * TICK_CYCLES:
            raise ModelError(f"channel {channel.index} configuration changed while busy")
        channel.fill = None

    def frame_tick(self, channel, tick):
        config = channel.config
        length = frame_ticks(config["k"], config["size"])
        lead = lead_ticks(config["k"], config["mt"])
        if (tick + channel.frame_offset_ticks + lead) % length != 0:
            return
        cycle = tick * TICK_CYCLES
        launched = channel.fill
        bursts = channel.fill_bursts
        channel.fill_bursts = []
        intervals = 1 << config["size"]

        # end the fill frame
        for burst in bursts:
            self.finish_fill_burst(channel, burst, launched, cycle)

        # launch the filled buffer
        # A frame that no burst wrote sends zero, since every fill frame starts
        # with its words cleared. It keeps the fraction of the frame before it,
        # because that frame's last chips are still in the interpolator.
        frame_chips = None
        if bursts:
            first = bursts[0]
            channel.chain_mt = first.mt
            channel.chain_eq = first.eq
            idle = self.channel_idle(channel, cycle)
            channel.idle_start_tick = tick if idle else None
            self.burst_start(channel, tick, idle)
            interval_ticks = 128 * symbol_ticks(config["k"])
            first_interval = (tick + channel.frame_offset_ticks + lead) // interval_ticks
            frame_chips = []
            for interval in range(intervals):
                frame_chips.extend(spread_interval(launched[128 * interval:128 * (interval + 1)],
                                                   (first_interval + interval) & 0xFFFF))
            # The last S-CDMA symbol is taken as due with the frame's last chip.
            # The "interval" rule takes the end of the last written interval.
            last_chip = intervals * 128 - 1
            if self.last_symbol == "interval":
                last_position = max(burst.first_symbol + burst.written - 1 for burst in bursts)
                last_chip = min(last_chip, (last_position // 128) * 128 + 127)
            channel.last_due_cycle = cycle + 26 + last_chip * 26 * (1 << config["k"])
            channel.busy_until_cycle = channel.last_due_cycle
            for burst in bursts:
                self.note(f"{burst.describe()} on air from tick {tick}, {burst.written} symbols")

        def source(index, chips=frame_chips):
            if chips is None or index >= len(chips):
                return (0, 0)
            return chips[index]

        self.set_anchor(channel, tick, config["k"], channel.frame_fraction, source)

        # start the next fill frame
        channel.fill = [(0, 0)] * (intervals * 128)

    def finish_fill_burst(self, channel, burst, frame, swap_cycle):
        written = 0
        for index, write_cycle in enumerate(burst.write_cycles):
            if abs(write_cycle - swap_cycle) < 2 * TICK_CYCLES:
                raise TimingAmbiguity(f"{burst.describe()} symbol {index} written within two ticks of the swap")
            if write_cycle >= swap_cycle:
                break
            written = index + 1
        for index in range(written):
            level_i, level_q, _ = burst.symbols[index]
            frame[burst.first_symbol + index] = (level_i, level_q)
        burst.written = written
        burst.state = "launched"
        if written < len(burst.symbols):
            channel.set_status(STATUS_FRAME, min(swap_cycle, burst.cut_cycle))
            self.note(f"{burst.describe()} ended after {written} of {len(burst.symbols)} symbols")
            last_word = max(burst.word_cycles) if burst.word_cycles else burst.header_cycle
            channel.free_cycle = max(channel.free_cycle, max(swap_cycle, last_word) + self.timing["drain"] * burst.length)

    def judge(self, channel, tick):
        if not channel.queue:
            return
        burst = channel.queue[0]
        cycle = tick * TICK_CYCLES
        ready = max(burst.header_cycle + self.timing["header"], channel.free_cycle) + self.timing["judge"]
        if ready > cycle:
            return
        config = channel.config
        lead = lead_ticks(config["k"], config["mt"])
        if config["mode"] == 0:
            release = (burst.start - lead - channel.offset_ticks) & MASK32
            difference = (tick - release) & MASK32
            if difference == 0:
                self.release_tdma(channel, burst, tick)
            elif difference < HALF_RANGE:
                self.drop(channel, burst, cycle)
        else:
            length = frame_ticks(config["k"], config["size"])
            release = (burst.start - length - lead - channel.offset_ticks) & MASK32
            difference = (tick - release) & MASK32
            grid_release = (burst.start - length - lead - channel.frame_offset_ticks) & MASK32
            grid_difference = (tick - grid_release) & MASK32
            if burst.start % length != 0:
                self.drop(channel, burst, cycle)
            elif difference < length:
                # Release only inside the fill frame on the grid in use too, so that a moved Oi neither skips
                # the next boundary nor brings back one that has passed. Otherwise the burst waits.
                if grid_difference < length:
                    self.release_scdma(channel, burst, tick)
            elif difference < HALF_RANGE:
                self.drop(channel, burst, cycle)

    def latch(self, channel, burst):
        config = channel.config
        burst.k = config["k"]
        burst.mt = config["mt"]
        burst.eq = config["eq"]
        burst.fraction = channel.offset_fraction
        burst.profile = Profile(channel.profiles[burst.profile_index])
        burst.symbols = map_burst(burst.words, burst.profile) if burst.length else []

    def release_tdma(self, channel, burst, tick):
        cycle = tick * TICK_CYCLES
        self.latch(channel, burst)
        if channel.busy_until_cycle > cycle:
            raise ModelError(f"{burst.describe()} released while the previous burst is on air")
        idle = self.channel_idle(channel, cycle)
        channel.chain_mt = burst.mt
        channel.chain_eq = burst.eq
        self.burst_start(channel, tick, idle)
        burst.state = "released"
        self.note(f"{burst.describe()} released, {len(burst.symbols)} symbols")

        # check each symbol's deadline
        period_cycles = 26 * (1 << burst.k)
        usable = len(burst.symbols)
        for index, (_, _, word) in enumerate(burst.symbols):
            due = cycle + 26 + index * period_cycles
            arrival = burst.word_cycles[word] + self.timing["word"]
            if arrival > due:
                if burst.word_cycles[word] - due < 2 * TICK_CYCLES + 24:
                    raise TimingAmbiguity(f"{burst.describe()} word {word} arrives at its deadline")
                usable = index
                channel.set_status(STATUS_UNDERRUN, due)
                self.note(f"{burst.describe()} underrun at symbol {index}")
                break
        symbols = [(level_i, level_q) for level_i, level_q, _ in burst.symbols[:usable]]
        count = len(burst.symbols)
        last_due = cycle + 26 + max(count - 1, 0) * period_cycles
        channel.last_due_cycle = last_due
        channel.busy_until_cycle = last_due
        last_word = max(burst.word_cycles) if burst.word_cycles else cycle
        done = max(cycle, last_word)
        if self.timing_name == "late":
            done = max(done, last_due + self.timing["tdma_read"])
        channel.free_cycle = done
        channel.queue.pop(0)

        def source(index, symbols=symbols):
            if index >= len(symbols):
                return (0, 0)
            return (64 * symbols[index][0], 64 * symbols[index][1])

        self.set_anchor(channel, tick, burst.k, burst.fraction, source, tdma=True)

    def release_scdma(self, channel, burst, tick):
        cycle = tick * TICK_CYCLES
        if channel.fill is None:
            raise ModelError(f"{burst.describe()} released before the channel's first frame boundary")
        # The idle test at a burst start does not count a burst released on the
        # same tick, so the model refuses a case that depends on it.
        if channel.idle_start_tick == tick:
            raise TimingAmbiguity(f"{burst.describe()} released on the tick of an idle burst start")
        self.latch(channel, burst)
        config = channel.config

        # The frame takes the whole offset of the last burst released into it. TDMA bursts leave it alone.
        channel.frame_fraction = burst.fraction
        channel.grid_ticks = channel.offset_ticks
        capacity = (1 << config["size"]) * 128
        burst.state = "released"
        clear_cycles = self.timing["clear"] * (1 << config["size"]) * 16
        start_cycle = cycle + clear_cycles
        write_cycles = []
        burst.cut_cycle = 1 << 62
        for index, (_, _, word) in enumerate(burst.symbols):
            write_cycle = max(start_cycle + self.timing["symbol"] * (index + 1),
                              burst.word_cycles[word] + self.timing["word"])
            if burst.first_symbol + index >= capacity:
                burst.cut_cycle = write_cycle
                channel.set_status(STATUS_FRAME, write_cycle)
                self.note(f"{burst.describe()} reaches position {capacity} at symbol {index}")
                break
            write_cycles.append(write_cycle)
        burst.write_cycles = write_cycles
        last_word = max(burst.word_cycles) if burst.word_cycles else cycle
        done = max([cycle, last_word] + write_cycles)
        channel.free_cycle = done + self.timing["drain"] * burst.length
        channel.queue.pop(0)
        channel.fill_bursts.append(burst)
        self.note(f"{burst.describe()} released into the fill frame, {len(burst.symbols)} symbols")

    def drop(self, channel, burst, cycle):
        burst.state = "dropped"
        channel.late_count += 1
        self.irq_status |= 1 << (4 + channel.index)
        self.note(f"{burst.describe()} dropped")
        last_word = max(burst.word_cycles) if burst.word_cycles else cycle
        channel.free_cycle = max(cycle, last_word) + self.timing["drain"] * (burst.length + 2)
        channel.queue.pop(0)

    # Chip stream

    def set_anchor(self, channel, tick, k, fraction, source, tdma=False):
        # Take back the previous stream's symbol entered on the tick before a
        # TDMA anchor. It would be due at the mapper one tick after the new
        # sync_tick, which restarts the symbol clock, so it is never sent.
        # S-CDMA keeps every chip entered before its anchor.
        if tdma and channel.last_chip_tick == tick - 1:
            channel.chips.pop()
            channel.tap_sets.pop()
            channel.last_chip_tick = None

        anchor = Anchor(tick, len(channel.chips), k, fraction)
        channel.anchor = anchor
        channel.anchors.append(anchor)
        channel.chip_source = source

    def chip_tick(self, channel, tick):
        anchor = channel.anchor
        if anchor is None:
            return
        period = symbol_ticks(anchor.k)
        offset = tick - anchor.tick
        if offset % period:
            return
        channel.chips.append(channel.chip_source(offset // period))
        channel.tap_sets.append(self.current_taps(channel))
        channel.last_chip_tick = tick

    # Signal chain

    def interpolate(self, channel, y_values, slot_first, slot_end):
        interp_i = []
        interp_q = []
        anchors = channel.anchors
        position = 0
        count = len(y_values)
        for slot in range(slot_first, slot_end):
            while position + 1 < len(anchors) and slot >= 2 * (anchors[position + 1].tick + LEAD_FIXED):
                position += 1
            anchor = anchors[position]
            e = slot - 2 * (anchor.tick + LEAD_FIXED)
            k = anchor.k
            p_value = (e << (5 - k)) - 128 + ((anchor.fraction << 1) >> k)
            newest = p_value >> 7
            phase = p_value & 127
            acc_i = 0
            acc_q = 0
            for m in range(RRC_SPAN):
                index = anchor.base + newest - m
                if index < 0:
                    continue
                if index >= count:
                    raise ModelError(f"channel {channel.index} chip {index} is past the end of the run")
                coefficient = RRC[phase + 128 * m]
                y_i, y_q = y_values[index]
                acc_i += y_i * coefficient
                acc_q += y_q * coefficient
            value_i = (acc_i + (1 << 12)) >> 13
            value_q = (acc_q + (1 << 12)) >> 13
            clipped_i = saturate(value_i, 14)
            clipped_q = saturate(value_q, 14)
            if clipped_i != value_i or clipped_q != value_q:
                self.statistics["saturated_interp"] += 1
            interp_i.append(clipped_i)
            interp_q.append(clipped_q)
        return interp_i, interp_q

    def channel_samples(self, channel, sample_end):
        if not channel.anchors:
            return None
        y_values, clipped = equalize(channel.chips, channel.tap_sets)
        self.statistics["saturated_preeq"] += clipped
        slot_first = 2 * (channel.anchors[0].tick + LEAD_FIXED)
        slot_end = (sample_end + 4) // 5
        interp_i, interp_q = self.interpolate(channel, y_values, slot_first, slot_end)

        fixed_i = fixed_interpolator(interp_i)
        fixed_q = fixed_interpolator(interp_q)

        # NCO and gain
        samples = [0] * sample_end
        nco_events = dict(channel.nco_events)
        gain_events = sorted(channel.gain_events)
        gain_index = 0
        gain = 0
        theta = 0
        increment = 0
        first = 5 * slot_first
        for sample in range(first, min(sample_end, first + len(fixed_i))):
            if sample in nco_events:
                theta = 0
                increment = nco_events[sample]
            sample_cycle = (sample // SAMPLES_PER_TICK) * TICK_CYCLES
            while gain_index < len(gain_events) and gain_events[gain_index][0] <= sample_cycle:
                gain = gain_events[gain_index][1]
                gain_index += 1
            samples[sample] = channel_output(fixed_i[sample - first], fixed_q[sample - first], theta, gain)
            theta = (theta + increment) & MASK32
        return samples

    def dac_samples(self, sample_end=None):
        if sample_end is None:
            sample_end = SAMPLES_PER_TICK * self.end_tick
        per_channel = [self.channel_samples(channel, sample_end) for channel in self.channels]
        active = [samples for samples in per_channel if samples is not None]
        output = [0] * sample_end
        for sample in range(sample_end):
            values = [samples[sample] for samples in active]
            output[sample] = summer(values)
            if abs(sum(values) >> 2) > 2047:
                self.statistics["saturated_dac"] += 1
        return output
