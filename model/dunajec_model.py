import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ELEMENTS = 16
LAGS = 32
FULL_SCALE = (1 << 32) - 1
MASK32 = 0xFFFFFFFF
EPOCH_WORDS_PER_BEAM = 40
VERSION = 0x02

# OPCODES
WRITE = 0x01
READ = 0x02
RESET_CORE = 0x03
RESET_SMP = 0x04
RESET_FAB = 0x05
SET_RATE = 0x06
OVERFLOW = 0x07
STALL = 0x08
END = 0x09
HOLD_MAPS = 0x0A

# REGISTERS
REG_ID = 0x00
REG_CTRL = 0x04
REG_EPOCH_WORDS = 0x08
REG_MAP_CFG = 0x0C
REG_BEAM_UPDATE = 0x10
REG_ALIGNED = 0x14
REG_STATUS = 0x18
REG_MAP_VALID = 0x1C
REG_MAP_RELEASE = 0x20
REG_EPOCH_COUNT = 0x24
REG_LOAD_EPOCH = 0x28
REG_MAP_COUNT = 0x2C
REG_FAULT_COUNT = 0x30
REG_LOAD_AT = 0x34
MODEL_BASE = 0x200
MODEL_WORDS = 64
CAL_BASE_WORD = 48
READOUT_BASE = 0x2000
READOUT_END = 0x4000
READOUT_STRIDE = 0x800

CTRL_ENABLE = 0x01
CTRL_RATE = 0x02
CTRL_MAP_MODE = 0x04
CTRL_IRQ_EN = 0x08
CTRL_NH_SHIFT = 4
CTRL_FAULT_IRQ_EN = 0x40

FLAG_OVERFLOW = 0x1
FLAG_UNDERFLOW = 0x2
FLAG_EPOCH_ERROR = 0x4
FLAG_FIFO_RESET = 0x8
FLAG_RESTART = 0x10
STICKY_MASK = 0x1F
STATUS_RUNNING = 1 << 8
STATUS_TIMING = (1 << 9) | (1 << 16) | (1 << 17)

# CORE TIMING
# A word takes four core cycles in both rates. The bound of 900 cycles for a weight
# pass holds at BEAMS = 8 and is scaled with BEAMS here.
PASS_CYCLES_PER_BEAM = 900 / 8
READOUT_CYCLES_PER_BEAM = 32
MAP_PASS_CYCLES_PER_BEAM = 96
CYCLES_PER_WORD = 4
RESTART_WORDS = 16

RATE_W = 0
RATE_N = 1


class ModelError(Exception):
    pass


# TABLES
T_QUARTER = [32, 32, 31, 31, 30, 28, 27, 25, 23, 20, 18, 15, 12, 9, 6, 3, 0]
C_EIGHTH = [15, 14, 13, 12, 10, 7, 4, 1]
NH10 = tuple(int(bit) for bit in "0000110101")
NH20 = tuple(int(bit) for bit in "00000100110101001110")


def _cosine_table():
    table = [0] * 64
    for k in range(17):
        table[k] = T_QUARTER[k]
        table[32 - k] = -T_QUARTER[k]
    for k in range(33, 64):
        table[k] = table[64 - k]
    return table


def _carrier_table():
    table = [0] * 32
    for k in range(8):
        table[k] = C_EIGHTH[k]
        table[15 - k] = -C_EIGHTH[k]
    for k in range(16, 32):
        table[k] = table[31 - k]
    return table


T = np.array(_cosine_table(), dtype=np.int64)
C = np.array(_carrier_table(), dtype=np.int64)
S = np.array([C[(k - 8) % 32] for k in range(32)], dtype=np.int64)


# ARITHMETIC
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def weights(px, py, cal_words):
    """Complex weights of one beam for one epoch (wI, wQ, each 16 values)."""
    w_i = np.zeros(ELEMENTS, dtype=np.int64)
    w_q = np.zeros(ELEMENTS, dtype=np.int64)
    for e in range(ELEMENTS):
        cal = cal_words[e] & 0xFFFF
        amp = (cal_words[e] >> 16) & 0x1F
        phi = ((e % 4) * px + (e // 4) * py + cal) & 0xFFFF
        k = ((phi + 512) >> 10) % 64
        w_i[e] = (amp * int(T[k]) + 16) >> 5
        w_q[e] = (amp * int(T[(k - 16) % 64]) + 16) >> 5
    return w_i, w_q


def beam_sum(x_i, x_q, w_i, w_q):
    p_i = x_i @ w_i - x_q @ w_q
    p_q = x_q @ w_i + x_i @ w_q
    return sat((p_i + 16) >> 5, 8), sat((p_q + 16) >> 5, 8)


def carrier_wipe(b_i, b_q, theta):
    k = (theta >> 27) & 31
    cos = C[k]
    sin = S[k]
    w_i = b_i * cos + b_q * sin
    w_q = b_q * cos - b_i * sin
    return sat((w_i + 64) >> 7, 4), sat((w_q + 64) >> 7, 4)


def correlate(x_i, x_q, signs):
    """Lag sums for one epoch; signs[j] belongs to word j - 31 of the epoch."""
    count = len(x_i)
    windows = np.lib.stride_tricks.sliding_window_view(signs, count)[::-1]
    return windows @ x_i, windows @ x_q


def block_power(dumps_i, dumps_q, shift):
    """Four Doppler bins of one block; dumps have shape (4, addresses)."""
    x0i, x1i, x2i, x3i = (dumps_i[s].astype(np.int64) for s in range(4))
    x0q, x1q, x2q, x3q = (dumps_q[s].astype(np.int64) for s in range(4))
    bins = [
        (x0i + x1i + x2i + x3i, x0q + x1q + x2q + x3q),
        (x0i + x1q - x2i - x3q, x0q - x1i - x2q + x3i),
        (x0i - x1i + x2i - x3i, x0q - x1q + x2q - x3q),
        (x0i - x1q - x2i + x3q, x0q + x1i - x2q - x3i),
    ]
    return np.stack([(re * re + im * im) >> shift for re, im in bins])


def pack_dump(dump_i, dump_q):
    return ((dump_q.astype(np.int64) & 0xFFFF) << 16) | (dump_i.astype(np.int64) & 0xFFFF)


# CODE GENERATORS
@dataclass(frozen=True)
class CodeSpec:
    stages: int
    length: int
    r1_taps: tuple
    r2_taps: tuple
    r1_restarts: tuple
    secondary: tuple
    secondary_length: int   # 0 holds the index

    @property
    def ones(self):
        return (1 << self.stages) - 1


L5_SPEC = dict(stages=13, length=10230, r1_taps=(9, 10, 12, 13),
               r2_taps=(1, 3, 4, 6, 7, 8, 12, 13), r1_restarts=(0, 8190))
CA_SPEC = dict(stages=10, length=1023, r1_taps=(3, 10), r2_taps=(2, 3, 6, 8, 9, 10),
               r1_restarts=(0,))


def code_spec(rate, nh_sel=0):
    if rate == RATE_N:
        return CodeSpec(secondary=(), secondary_length=0, **CA_SPEC)
    secondary = {1: NH10, 2: NH20}.get(nh_sel, ())
    return CodeSpec(secondary=secondary, secondary_length=10 if nh_sel == 1 else 20, **L5_SPEC)


def _tap_mask(taps):
    return sum(1 << (t - 1) for t in taps)


class CodeGenerator:
    """Chip state of one code generator, advanced one chip at a time."""

    def __init__(self, spec, index, r1, r2, r2init, h):
        self.spec = spec
        self.index = index
        self.r1 = r1 & spec.ones
        self.r2 = r2 & spec.ones
        self.r2init = r2init & spec.ones
        self.h = h
        self._r1_mask = _tap_mask(spec.r1_taps)
        self._r2_mask = _tap_mask(spec.r2_taps)
        self._top = spec.stages - 1

    def state(self):
        return (self.index, self.r1, self.r2, self.r2init, self.h)

    def chip(self):
        secondary = self.spec.secondary
        nh = secondary[self.h] if self.h < len(secondary) else 0
        return ((self.r1 >> self._top) ^ (self.r2 >> self._top) ^ nh) & 1

    def advance(self):
        spec = self.spec
        ones = spec.ones
        self.index = self.index + 1 if self.index + 1 < spec.length else 0
        if self.index in spec.r1_restarts:
            self.r1 = ones
        else:
            feedback = (self.r1 & self._r1_mask).bit_count() & 1
            self.r1 = ((self.r1 << 1) & ones) | feedback
        if self.index == 0:
            self.r2 = self.r2init
            if spec.secondary_length:
                self.h = self.h + 1 if self.h + 1 < spec.secondary_length else 0
        else:
            feedback = (self.r2 & self._r2_mask).bit_count() & 1
            self.r2 = ((self.r2 << 1) & ones) | feedback

    def chips(self, count):
        out = np.empty(count, dtype=np.int8)
        for m in range(count):
            out[m] = self.chip()
            self.advance()
        return out


def ca_r2init(delay):
    """G2 start value for a C/A code whose G2 is delayed by the given chips."""
    g2 = CodeGenerator(code_spec(RATE_N), 0, 0x3FF, 0x3FF, 0x3FF, 0)
    sequence = []
    for _ in range(1023):
        sequence.append((g2.r2 >> 9) & 1)
        g2.advance()
    value = 0
    for k in range(10):
        value |= sequence[(k - delay) % 1023] << (9 - k)
    return value


class ChipSource:
    """Chips of a loaded code generator, extended as far as asked."""

    def __init__(self, generator):
        self.generator = generator
        self.sequence = np.zeros(0, dtype=np.int8)

    def upto(self, count):
        if count > len(self.sequence):
            extra = self.generator.chips(count - len(self.sequence))
            self.sequence = np.concatenate([self.sequence, extra])
        return self.sequence[:count]


def code_signs(load, first, last):
    """Signs (+1, -1) of chips c(n) for word offsets first..last-1 from the load strobe."""
    offsets = np.arange(first, last, dtype=np.int64)
    live = offsets >= 0
    carries = (load.q0 + np.where(live, offsets, 0) * load.r) >> 32
    chips = load.chips.upto(int(carries.max()) + 1)[carries]
    chips = np.where(live, chips, 0)
    return 1 - 2 * chips.astype(np.int64)


# MODEL WORDS
def pack_model(px, py, dpx, dpy, f, theta0, r, q0, i0, r1, r2, r2init, h0):
    word0 = (px & 0xFFFF) | (py & 0xFFFF) << 16 | (dpx & 0xFFFF) << 32 | (dpy & 0xFFFF) << 48
    word1 = (f & MASK32) | (theta0 & MASK32) << 32
    word2 = (r & MASK32) | (q0 & MASK32) << 32
    word3 = ((i0 & 0x3FFF) | (r1 & 0x1FFF) << 14 | (r2 & 0x1FFF) << 27
             | (r2init & 0x1FFF) << 40 | (h0 & 0x1F) << 53)
    return [word0, word1, word2, word3]


def pack_cal(cal, amp):
    return (cal & 0xFFFF) | (amp & 0x1F) << 16


# STREAM AND COMMANDS
@dataclass
class Stream:
    epoch: np.ndarray   # (words,) 0 or 1
    x_i: np.ndarray     # (words, 16) -8..7
    x_q: np.ndarray

    def __len__(self):
        return len(self.epoch)


@dataclass
class Command:
    index: int
    opcode: int
    argument: int = 0
    mask: int = 0
    address: int = 0
    data: int = 0
    note: str = ""

    def line(self):
        value = ((self.index & MASK32) << 128 | (self.opcode & 0xFF) << 120
                 | (self.argument & 0xFFFFFF) << 96 | (self.mask & MASK32) << 64
                 | (self.address & MASK32) << 32 | (self.data & MASK32))
        return f"{value:040x}"

    @classmethod
    def parse(cls, line):
        value = int(line, 16)
        return cls(index=value >> 128, opcode=(value >> 120) & 0xFF,
                   argument=(value >> 96) & 0xFFFFFF, mask=(value >> 64) & MASK32,
                   address=(value >> 32) & MASK32, data=value & MASK32)


@dataclass
class Load:
    index: int          # stream index of the strobe that applied it
    number: int         # its strobe number
    rate: int
    nh_sel: int
    f: int
    theta0: int
    r: int
    q0: int
    chips: ChipSource
    state: tuple = None     # chip state at the load (i, R1, R2, R2init, h)


@dataclass
class Map:
    valid: int
    sat: bool
    dump_mode: bool
    values: np.ndarray  # (4, beams * 32) uint32, zero for invalid beams
    strobe_index: int
    strobe_number: int
    blocks: list = field(default_factory=list)


@dataclass
class Epoch:
    open_index: int
    close_index: int
    number: int         # strobe number that opened it
    mask: int
    dump_i: np.ndarray
    dump_q: np.ndarray
    bank: list = field(default_factory=list)
    loads: list = field(default_factory=list)


@dataclass
class Result:
    maps: list
    reads: list         # (value, mask) for each READ, in command order
    epochs: list        # every accepted epoch
    loads: list         # (beam, stream index, strobe number)
    strobes: list       # (stream index, strobe number) of every processed strobe
    commits: list       # stream index of every strobe that committed a block
    completions: list   # stream index of every strobe that started the readout of slot 3
    publications: list  # (strobe index, valid mask, held until strobe index or None)
    drops: list         # stream index of every strobe whose map was dropped
    faults: list        # (stream index, flags)
    hazards: list       # events whose outcome depends on cycle timing


@dataclass
class Opening:
    index: int
    number: int
    mask: int           # beams aligned at the opening strobe
    bank: list
    loads: list


# CORE MODEL
class DunajecModel:
    """Word-level model of the core: words and host commands in, maps and register values out."""

    def __init__(self, beams=8, strict=True, version=VERSION):
        if beams not in (4, 8, 12):
            raise ValueError("BEAMS must be 4, 8 or 12")
        self.beams = beams
        self.version = version
        self.beam_mask = (1 << beams) - 1
        self.addresses = beams * LAGS
        self.min_epoch_words = EPOCH_WORDS_PER_BEAM * beams
        self.pass_words = math.ceil(PASS_CYCLES_PER_BEAM * beams / CYCLES_PER_WORD)
        self.readout_words = READOUT_CYCLES_PER_BEAM * beams // CYCLES_PER_WORD
        self.map_pass_words = math.ceil((MAP_PASS_CYCLES_PER_BEAM * beams + 20) / CYCLES_PER_WORD)
        self.stream_rate = RATE_W
        self.maps = []
        self.reads = []
        self.epochs = []
        self.loads_log = []
        self.strobes = []
        self.commits = []
        self.completions = []
        self.publications = []
        self.drops = []
        self.faults = []
        self.strict = strict
        self.hazards = []
        self.reset_core()

    # RESET
    def reset_core(self):
        self.ctrl = 0
        self.epoch_words = 40920
        self.map_blocks = 250
        self.map_shift = 0
        self.load_at = 0
        self.pending = 0
        self.aligned = 0
        self.sticky = 0
        self.epoch_count = 0
        self.load_epoch = 0
        self.maps_published = 0
        self.maps_dropped = 0
        self.fault_count = 0
        self.memory = [[None, None] for _ in range(MODEL_WORDS)]
        self.state = "idle"
        self.resume_index = -1
        self.steering = [[0, 0, 0, 0] for _ in range(self.beams)]
        self.steering_known = [True] * self.beams
        self.armed = {}
        self.load = [None] * self.beams
        self.bank = [None] * self.beams
        self.next_bank = [None] * self.beams
        self.pass_index = None
        self.open = None
        self.words = 0
        self.epoch_bad = False
        self.length_fault = False
        self.readout = None
        self.completion = None
        self.block = []
        self._clear_map()
        self.ready = False
        self.map_valid = 0
        self.map_sat = False
        self.hold_request = None
        self.hold_remaining = None

    def _clear_map(self):
        self.map_done = 0
        self.map_sums = None
        self.map_mask = self.beam_mask
        self.map_flag = False
        self.map_bound = 0
        self.map_unknown = 0
        self.map_blocks_log = []

    @property
    def rate(self):
        return 1 if self.ctrl & CTRL_RATE else 0

    @property
    def nh_sel(self):
        return (self.ctrl >> CTRL_NH_SHIFT) & 3

    @property
    def dump_mode(self):
        return bool(self.ctrl & CTRL_MAP_MODE)

    # RUN
    def run(self, stream, commands):
        self.stream = stream
        self.x_i = stream.x_i.astype(np.int64)
        self.x_q = stream.x_q.astype(np.int64)
        by_index = {}
        for command in commands:
            by_index.setdefault(command.index, []).append(command)
        epoch = stream.epoch
        for index in range(len(stream)):
            self._word(index, bool(epoch[index]))
            for command in by_index.get(index, ()):
                self._command(command, index)
            if self.state != "idle" and self.stream_rate == RATE_W and self.rate == RATE_N:
                self._overrun(index)
        return Result(self.maps, self.reads, self.epochs, self.loads_log, self.strobes,
                      self.commits, self.completions, self.publications, self.drops, self.faults,
                      self.hazards)

    def _word(self, index, epoch_bit):
        self._settle(index)
        if self.state == "seek":
            if epoch_bit and index > self.resume_index:
                self.state = "run"
                self.open = None
                self._strobe(index)
            return
        if self.state != "run":
            return
        if epoch_bit:
            self._strobe(index)
            return
        if self.words >= self.epoch_words and not self.length_fault:
            self.length_fault = True
            self._fault(index, FLAG_EPOCH_ERROR, restart=False)
        self.words += 1

    def _strobe(self, index):
        self.epoch_count = (self.epoch_count + 1) & MASK32
        number = self.epoch_count
        self.strobes.append((index, number))

        # CLOSE THE EPOCH
        opening = self.open
        if opening is not None and self.words < self.epoch_words:
            self._fault(index, FLAG_EPOCH_ERROR, restart=False)
        elif (opening is not None and self.words == self.epoch_words and not self.epoch_bad
              and opening.mask):
            if len(self.block) == 3:
                self.completion = index
                self.completions.append(index)
            self.readout = self._epoch(index)
        else:
            self.block = []

        # SWAP AND PASS
        if self.pass_index is not None and index - self.pass_index < self.pass_words:
            self._strobe_in_pass(number)
        else:
            self.bank = self.next_bank
            for beam, load in self.armed.items():
                load.index = index
                load.number = number
                self.load[beam] = load
                self.aligned |= 1 << beam
                self.load_epoch = number
                self.loads_log.append((beam, index, number))
            self.armed = {}
            self._weight_pass(number)
        self.pass_index = index

        self.open = Opening(index, number, self.aligned, list(self.bank), list(self.load))
        self.words = 1
        self.epoch_bad = False
        self.length_fault = False

    def _strobe_in_pass(self, number):
        # The specification gives no lower bound for a pass, so such a strobe may or may
        # not start one. Only the steering and weights of unaligned beams depend on it.
        if self._takes(number) or self.armed or self.aligned:
            raise ModelError(f"strobe {number} may fall in a weight pass while loads are due")
        self.bank = [None] * self.beams
        self.next_bank = [None] * self.beams
        self.steering_known = [False] * self.beams

    def _takes(self, number):
        # LOAD_AT at or before the next strobe, by the signed 32-bit difference
        ahead = (self.load_at - number - 1) & MASK32
        return self.pending if self.load_at == 0 or ahead == 0 or ahead >= 1 << 31 else 0

    def _weight_pass(self, number):
        taken = self._takes(number)
        self.pending &= ~taken
        cal = [self.memory[CAL_BASE_WORD + e] for e in range(ELEMENTS)]
        cal_known = all(lo is not None for lo, _ in cal)
        cal_words = [lo if lo is not None else 0 for lo, _ in cal]
        self.next_bank = [None] * self.beams
        for beam in range(self.beams):
            if taken >> beam & 1:
                words = [self._memory_word(4 * beam + w) for w in range(4)]
                if words[0] is None:
                    self.steering_known[beam] = False
                else:
                    w0 = words[0]
                    self.steering[beam] = [w0 & 0xFFFF, w0 >> 16 & 0xFFFF,
                                           w0 >> 32 & 0xFFFF, w0 >> 48 & 0xFFFF]
                    self.steering_known[beam] = True
                self.armed[beam] = self._arm(words)
            else:
                px, py, dpx, dpy = self.steering[beam]
                self.steering[beam] = [(px + dpx) & 0xFFFF, (py + dpy) & 0xFFFF, dpx, dpy]
            if cal_known and self.steering_known[beam]:
                px, py = self.steering[beam][:2]
                self.next_bank[beam] = weights(px, py, cal_words)

    def _memory_word(self, word):
        lo, hi = self.memory[word]
        if lo is None or hi is None:
            return None
        return lo | hi << 32

    def _arm(self, words):
        if any(w is None for w in words[1:]):
            return Load(-1, 0, self.rate, self.nh_sel, 0, 0, 0, 0, None)
        w1, w2, w3 = words[1:]
        spec = code_spec(self.rate, self.nh_sel)
        generator = CodeGenerator(spec, w3 & 0x3FFF, w3 >> 14 & 0x1FFF, w3 >> 27 & 0x1FFF,
                                  w3 >> 40 & 0x1FFF, w3 >> 53 & 0x1F)
        return Load(-1, 0, self.rate, self.nh_sel, w1 & MASK32, w1 >> 32, w2 & MASK32, w2 >> 32,
                    ChipSource(generator), generator.state())

    def _epoch(self, close_index):
        opening = self.open
        dump_i = np.zeros((self.beams, LAGS), dtype=np.int64)
        dump_q = np.zeros((self.beams, LAGS), dtype=np.int64)
        for beam in range(self.beams):
            if not opening.mask >> beam & 1:
                continue
            load = opening.loads[beam]
            bank = opening.bank[beam]
            if load.chips is None or bank is None:
                raise ModelError(f"beam {beam} is aligned with undefined model or calibration words")
            if load.rate != self.rate or load.nh_sel != self.nh_sel:
                raise ModelError(f"beam {beam}: code changed while aligned")
            dump_i[beam], dump_q[beam] = self._beam_epoch(load, bank, opening.index, close_index)
        epoch = Epoch(opening.index, close_index, opening.number, opening.mask, dump_i, dump_q,
                      opening.bank, opening.loads)
        self.epochs.append(epoch)
        return epoch

    def _beam_epoch(self, load, bank, first, last):
        w_i, w_q = bank
        b_i, b_q = beam_sum(self.x_i[first:last], self.x_q[first:last], w_i, w_q)
        offsets = np.arange(first - load.index, last - load.index, dtype=np.int64)
        theta = (load.theta0 + offsets * load.f) & MASK32
        x_i, x_q = carrier_wipe(b_i, b_q, theta)
        signs = code_signs(load, first - load.index - (LAGS - 1), last - load.index)
        acc_i, acc_q = correlate(x_i, x_q, signs)
        return sat(acc_i, 16), sat(acc_q, 16)

    # MAPS
    def _settle(self, index):
        if self.readout is not None and index - self.readout.close_index >= self.readout_words:
            epoch = self.readout
            self.readout = None
            self._store(epoch)

    def _check_commit(self, index, what, after=None):
        # Near the end of the readout of slot 3 the outcome depends on cycle timing.
        if self.completion is None:
            return
        offset = index - self.completion
        low = self.readout_words * 3 // 4
        high = self.readout_words * 3 // 2 if after is None else self.readout_words + after
        if low <= offset < high:
            self._hazard(f"word {index}: {what} near the end of the readout that completes a block")

    def _hazard(self, text):
        if self.strict:
            raise ModelError(text)
        self.hazards.append(text)

    def _store(self, epoch):
        self.block.append(epoch)
        if len(self.block) == 4:
            block = self.block
            self.block = []
            self.commits.append(epoch.close_index)
            self._map_pass(block, epoch.close_index, self.epoch_count)

    def _map_pass(self, block, index, number):
        mask = self.beam_mask
        for epoch in block:
            mask &= epoch.mask
        dumps_i = np.stack([e.dump_i.reshape(-1) for e in block])
        dumps_q = np.stack([e.dump_q.reshape(-1) for e in block])
        if self.dump_mode:
            values = pack_dump(dumps_i, dumps_q)
            self._clear_map()
            self._publish(values, mask, False, index, number, [block])
            return

        power = block_power(dumps_i, dumps_q, self.map_shift)
        words = max(e.close_index - e.open_index for e in block)
        bound = (2 * (4 * min(32767, 8 * words)) ** 2) >> self.map_shift
        known_mask = mask & (self.map_mask if self.map_done else self.beam_mask)
        known = np.repeat([(known_mask >> b) & 1 == 1 for b in range(self.beams)], LAGS)
        if self.map_done == 0:
            total = power
        else:
            total = self.map_sums + power
        over = total > FULL_SCALE
        self.map_flag |= bool(np.any(over & known))
        self.map_sums = np.minimum(total, FULL_SCALE)
        self.map_mask &= mask
        self.map_unknown |= self.beam_mask & ~mask
        self.map_bound += bound
        self.map_blocks_log.append(block)
        self.map_done += 1
        if self.map_done < self.map_blocks:
            return
        if self.map_unknown and self.map_bound > FULL_SCALE and not self.map_flag:
            raise ModelError(f"strobe {number}: MAP_SAT depends on unaligned beams")
        values = self.map_sums
        valid, flag, blocks = self.map_mask, self.map_flag, self.map_blocks_log
        self._clear_map()
        self._publish(values, valid, flag, index, number, blocks)

    def _publish(self, values, valid, flag, index, number, blocks):
        if self.ready:
            self.maps_dropped = (self.maps_dropped + 1) & 0xFFFF
            self.drops.append(index)
            if self.hold_remaining is not None:
                self.hold_remaining -= 1
                if self.hold_remaining <= 0:
                    self.ready = False
                    self.hold_remaining = None
                    self.publications[-1] = self.publications[-1][:2] + (index,)
            return
        # The fault term of irq does not follow MAP_READY, so only IRQ_EN signals a map.
        if not self.ctrl & CTRL_IRQ_EN:
            raise ModelError(f"strobe {number}: map published with IRQ_EN clear")
        keep = np.zeros_like(values, dtype=np.int64)
        for beam in range(self.beams):
            if valid >> beam & 1:
                keep[:, beam * LAGS:(beam + 1) * LAGS] = values[:, beam * LAGS:(beam + 1) * LAGS]
        self.maps.append(Map(valid, flag, self.dump_mode, (keep & MASK32).astype(np.uint32),
                             index, number, blocks))
        self.maps_published = (self.maps_published + 1) & 0xFFFF
        self.map_valid = valid
        self.map_sat = flag
        self.ready = True
        if self.hold_request is not None:
            self.hold_remaining = self.hold_request
            self.hold_request = None
            self.publications.append((index, valid, None))
            if self.hold_remaining <= 0:
                self.ready = False
                self.hold_remaining = None
                self.publications[-1] = (index, valid, index)
        else:
            self.ready = False
            self.publications.append((index, valid, index))

    # FAULTS
    def _fault(self, index, flag, restart):
        self._check_commit(index, "stream fault")
        self.readout = None
        self.sticky |= flag
        self.fault_count = (self.fault_count + 1) & 0xFFFF
        self.faults.append((index, flag))
        self.epoch_bad = True
        self.block = []
        self._clear_map()
        self.aligned = 0
        self.armed = {}
        if restart:
            self.state = "seek"
            self.open = None

    def _overrun(self, index):
        # Between a switch to N and the sample clock change the FIFO overflows. Outside
        # the run state that only delays the restart.
        if self.state == "run":
            raise ModelError(f"word {index}: W words into an N core while running")
        self._restart(index + RESTART_WORDS)

    def _restart(self, resume_index):
        self.state = "seek"
        self.open = None
        self.resume_index = max(self.resume_index, resume_index)

    # COMMANDS
    def _command(self, command, index):
        self._settle(index)
        op = command.opcode
        if op == WRITE:
            self._write(command.address, command.data & MASK32, index)
        elif op == READ:
            self.reads.append(self._read(command.address))
        elif op == RESET_CORE:
            self._check_commit(index, "core reset", after=self.map_pass_words + 40)
            self.reset_core()
        elif op == RESET_SMP:
            # The FIFO reset hides the underflow that follows, so it is the only fault.
            if self.state == "run":
                self._fault(index, FLAG_FIFO_RESET, restart=True)
            if self.state != "idle":
                self._restart(index + command.argument)
        elif op == RESET_FAB:
            pass
        elif op == SET_RATE:
            self.stream_rate = RATE_N if command.data & 1 else RATE_W
        elif op == OVERFLOW:
            if self.state == "run":
                self._fault(index, FLAG_OVERFLOW, restart=True)
            if self.state != "idle":
                self._restart(index + command.argument)
        elif op == STALL:
            if self.state == "run":
                self._fault(index, FLAG_UNDERFLOW, restart=True)
                self._restart(index)
        elif op == HOLD_MAPS:
            self.hold_request = command.argument
        elif op == END:
            pass
        else:
            raise ModelError(f"unknown opcode {op:#x}")

    def _write(self, address, data, index):
        if MODEL_BASE <= address < MODEL_BASE + 8 * MODEL_WORDS:
            word = (address - MODEL_BASE) >> 3
            beam = word // 4
            if word < 4 * self.beams and (self.pending >> beam & 1 or beam in self.armed):
                raise ModelError(f"word {index}: model word {word} written while beam {beam} "
                                 "is pending or armed")
            self.memory[word][(address >> 2) & 1] = data
            return
        if address == REG_CTRL:
            self._write_ctrl(data & 0x7F, index)
        elif address == REG_EPOCH_WORDS:
            self.epoch_words = max(self.min_epoch_words, data & 0xFFFF)
        elif address == REG_MAP_CFG:
            self._check_commit(index, "MAP_CFG write")
            self.map_blocks = (data & 0xFFF) or 1
            self.map_shift = (data >> 16) & 0xF
            self._clear_map()
        elif address == REG_BEAM_UPDATE:
            self.pending |= data & self.beam_mask
        elif address == REG_STATUS:
            self.sticky &= ~(data & STICKY_MASK)
        elif address == REG_MAP_RELEASE:
            if data & 1:
                self.ready = False
        elif address == REG_LOAD_AT:
            self.load_at = data
        elif address in (REG_ID, REG_ALIGNED, REG_MAP_VALID, REG_EPOCH_COUNT, REG_LOAD_EPOCH,
                         REG_MAP_COUNT, REG_FAULT_COUNT):
            pass
        else:
            raise ModelError(f"write to {address:#x} ends with ERROR")

    def _write_ctrl(self, new, index):
        old = self.ctrl
        self.ctrl = new
        changed = old ^ new
        if changed & (0x3 << CTRL_NH_SHIFT) and (self.aligned or self.armed):
            raise ModelError("NH_SEL changed while beams are aligned")
        if changed & CTRL_MAP_MODE:
            self._check_commit(index, "MAP_MODE change")
            self._clear_map()
        if not old & CTRL_ENABLE:
            if new & CTRL_ENABLE:
                self._restart(index)
            return

        # A write that changes RATE and clears ENABLE is a single fault.
        if self.state == "run" and (changed & CTRL_RATE or not new & CTRL_ENABLE):
            self._fault(index, FLAG_RESTART, restart=False)
        if not new & CTRL_ENABLE:
            self.state = "idle"
            self.open = None
        elif changed & CTRL_RATE:
            self._restart(index)

    def _read(self, address):
        if MODEL_BASE <= address < MODEL_BASE + 8 * MODEL_WORDS:
            offset = address - MODEL_BASE
            value = self.memory[offset >> 3][(offset >> 2) & 1]
            return (0, 0) if value is None else (value, MASK32)
        if READOUT_BASE <= address < READOUT_END:
            return (0, 0)
        running = STATUS_RUNNING if self.state == "run" else 0
        registers = {
            REG_ID: 0x44420000 | self.beams << 8 | self.version,
            REG_CTRL: self.ctrl,
            REG_EPOCH_WORDS: self.epoch_words,
            REG_MAP_CFG: self.map_blocks | self.map_shift << 16,
            REG_BEAM_UPDATE: self.pending,
            REG_ALIGNED: self.aligned,
            REG_STATUS: self.sticky | running,
            REG_MAP_RELEASE: 0,
            REG_EPOCH_COUNT: self.epoch_count,
            REG_LOAD_EPOCH: self.load_epoch,
            REG_MAP_COUNT: self.maps_published | self.maps_dropped << 16,
            REG_FAULT_COUNT: self.fault_count,
            REG_LOAD_AT: self.load_at,
        }
        if address == REG_MAP_VALID:
            return (self.map_valid, 0)
        if address not in registers:
            raise ModelError(f"read of {address:#x} ends with ERROR")
        mask = MASK32 & ~STATUS_TIMING if address == REG_STATUS else MASK32
        return (registers[address] & mask, mask)


def readout_address(macro, address):
    return READOUT_BASE + READOUT_STRIDE * macro + 4 * address


def run(stream, commands, beams=8, first_rate=RATE_W, strict=True, version=VERSION):
    model = DunajecModel(beams, strict, version)
    model.stream_rate = first_rate
    return model.run(stream, commands)


# CASE FILES
def map_lines(map_, beams):
    flags = (1 if map_.sat else 0) | (2 if map_.dump_mode else 0)
    lines = [f"{map_.valid:08x}", f"{flags:08x}"]
    lines += [f"{int(v):08x}" for v in map_.values.reshape(-1)]
    assert len(lines) == 2 + 4 * beams * LAGS
    return lines


def word_lines(stream):
    nibbles = (stream.x_q.astype(np.uint8) & 0xF) << 4 | (stream.x_i.astype(np.uint8) & 0xF)
    lines = []
    for epoch_bit, row in zip(stream.epoch, nibbles[:, ::-1]):
        lines.append(f"{int(epoch_bit):01x}" + row.tobytes().hex())
    return lines


def parse_words(lines):
    count = len(lines)
    epoch = np.zeros(count, dtype=np.uint8)
    raw = np.zeros((count, ELEMENTS), dtype=np.uint8)
    for n, line in enumerate(lines):
        epoch[n] = int(line[0], 16)
        raw[n] = np.frombuffer(bytes.fromhex(line[1:]), dtype=np.uint8)[::-1]
    x_i = (raw & 0xF).astype(np.int8)
    x_q = (raw >> 4).astype(np.int8)
    x_i[x_i > 7] -= 16
    x_q[x_q > 7] -= 16
    return Stream(epoch, x_i, x_q)


def case_files(stream, commands, result, beams, first_rate):
    meta = [len(stream), len(commands), len(result.maps), beams, first_rate]
    maps = []
    for map_ in result.maps:
        maps += map_lines(map_, beams)
    return {
        "meta.hex": "".join(f"{v:08x}\n" for v in meta),
        "words.hex": "".join(line + "\n" for line in word_lines(stream)),
        "commands.hex": "".join(c.line() + "\n" for c in commands),
        "maps.hex": "".join(line + "\n" for line in maps),
    }


def write_case(folder, files):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (folder / name).write_text(text)


def read_case(folder):
    folder = Path(folder)
    meta = [int(v, 16) for v in (folder / "meta.hex").read_text().split()]
    stream = parse_words((folder / "words.hex").read_text().split())
    commands = [Command.parse(v) for v in (folder / "commands.hex").read_text().split()]
    maps = [int(v, 16) for v in (folder / "maps.hex").read_text().split()]
    return meta, stream, commands, maps


def compare_maps(expected, actual, beams):
    """Differences the bench would report: MAP_VALID, MAP_SAT and the values of valid beams."""
    size = 2 + 4 * beams * LAGS
    problems = []
    if len(expected) != len(actual):
        return [f"{len(actual) // size} maps read, {len(expected) // size} expected"]
    for start in range(0, len(expected), size):
        number = start // size
        valid = expected[start]
        if actual[start] != valid:
            problems.append(f"map {number}: MAP_VALID {actual[start]:#x}, expected {valid:#x}")
        if (actual[start + 1] ^ expected[start + 1]) & 1:
            problems.append(f"map {number}: MAP_SAT differs")
        for macro in range(4):
            for address in range(beams * LAGS):
                if not valid >> (address // LAGS) & 1:
                    continue
                at = start + 2 + macro * beams * LAGS + address
                if actual[at] != expected[at]:
                    problems.append(f"map {number}: macro {macro} address {address} reads "
                                    f"{actual[at]:#010x}, expected {expected[at]:#010x}")
    return problems


def check_case(folder, version=VERSION):
    """Run the model on a case folder and list every difference from its expected files."""
    meta, stream, commands, maps = read_case(folder)
    words, count, map_count, beams, first_rate = meta
    problems = []
    if words != len(stream) or count != len(commands):
        problems.append("meta.hex does not match words.hex or commands.hex")
    result = run(stream, commands, beams, first_rate, version=version)
    if len(result.maps) != map_count:
        problems.append(f"{len(result.maps)} maps modelled, {map_count} expected")
    modelled = []
    for map_ in result.maps:
        modelled += [int(v, 16) for v in map_lines(map_, beams)]
    problems += compare_maps(maps, modelled, beams)
    reads = iter(result.reads)
    for command in commands:
        if command.opcode != READ:
            continue
        value, mask = next(reads)
        if mask != command.mask or (value & mask) != (command.data & mask):
            problems.append(f"read of {command.address:#06x} at word {command.index} differs")
    return problems


def main(argv):
    if len(argv) < 2:
        print("usage: dunajec_model.py CASE_FOLDER...", file=sys.stderr)
        return 2
    status = 0
    for folder in argv[1:]:
        problems = check_case(folder)
        for problem in problems:
            print(f"{folder}: {problem}")
        if problems:
            status = 1
        else:
            print(f"{folder}: consistent")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
