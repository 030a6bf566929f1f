import bisect
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dunajec_model as dm  # noqa: E402
from dunajec_model import (  # noqa: E402
    END, HOLD_MAPS, MASK32, OVERFLOW, RATE_N, RATE_W, READ, RESET_CORE, RESET_FAB, RESET_SMP,
    SET_RATE, STALL, WRITE, Command,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BEAMS = 8
EPOCH = 320
FIRST_STROBE = 100

# BENCH TIMING
GUARD = 24             # words kept clear on each side of a strobe
PASS_WORDS = 240       # weight pass, 900 core cycles, blocks model memory accesses
COMMIT_WORDS = 100     # past the readout of slot 3 and its timing band
PUBLISH_FIRST = 250
PUBLISH_LAST = 300
RESTART_WORDS = 16
WORD_NS = {RATE_W: 24.437, RATE_N: 48.875}
CORE_NS = {RATE_W: 6.109, RATE_N: 12.218}
ACCESS_NS = {RATE_W: 150.0, RATE_N: 220.0}
READOUT_NS = 30.0
SAMPLE_HZ = {RATE_W: 40.92e6, RATE_N: 20.46e6}
CHIP_HZ = {RATE_W: 10.23e6, RATE_N: 1.023e6}
CARRIER_HZ = {RATE_W: 1176.45e6, RATE_N: 1575.42e6}

ALL_HALVES = ("0l", "0h", "1l", "1h", "2l", "2h", "3l", "3h")
RELOAD_HALVES = ("0l", "1h", "2h", "3l", "3h")
CA_DELAYS = {1: 5, 2: 6, 3: 7, 4: 8, 5: 17, 6: 18}

REG = dict(ID=dm.REG_ID, CTRL=dm.REG_CTRL, EPOCH_WORDS=dm.REG_EPOCH_WORDS,
           MAP_CFG=dm.REG_MAP_CFG, BEAM_UPDATE=dm.REG_BEAM_UPDATE, ALIGNED=dm.REG_ALIGNED,
           STATUS=dm.REG_STATUS, MAP_RELEASE=dm.REG_MAP_RELEASE,
           EPOCH_COUNT=dm.REG_EPOCH_COUNT, LOAD_EPOCH=dm.REG_LOAD_EPOCH,
           MAP_COUNT=dm.REG_MAP_COUNT, FAULT_COUNT=dm.REG_FAULT_COUNT, LOAD_AT=dm.REG_LOAD_AT)


class CaseError(Exception):
    pass


def words_for(ns, rate):
    return math.ceil(ns / WORD_NS[rate]) + 1


def ctrl_value(enable=False, rate=RATE_W, dump_mode=False, irq=True, nh_sel=0):
    return ((dm.CTRL_ENABLE if enable else 0) | (dm.CTRL_RATE if rate == RATE_N else 0)
            | (dm.CTRL_MAP_MODE if dump_mode else 0) | (dm.CTRL_IRQ_EN if irq else 0)
            | nh_sel << dm.CTRL_NH_SHIFT)


def map_cfg(blocks, shift):
    return (blocks & 0xFFF) | (shift & 0xF) << 16


UNLISTED_MAP_CFG = 0xFFF0F000


# SCENE
@dataclass
class Emitter:
    rate: int
    nh_sel: int
    r2init: int
    chip_index: int
    h: int
    q_ref: int
    r: int
    carrier_step: int
    carrier_phase: int
    px: float
    py: float
    dpx: int
    dpy: int
    amplitude: float = 0.0
    start: int = 0
    stop: int = None
    taps: tuple = ((0, 1.0, 0),)
    reference: int = -64
    states: list = field(default_factory=list)
    chips: list = field(default_factory=list)

    def _extend(self, count):
        if not self.states:
            spec = dm.code_spec(self.rate, self.nh_sel)
            ones = spec.ones
            generator = dm.CodeGenerator(spec, 0, ones, self.r2init, self.r2init, self.h)
            for _ in range(self.chip_index):
                generator.advance()
            self.generator = generator
        while len(self.states) < count:
            self.states.append(self.generator.state())
            self.chips.append(self.generator.chip())
            self.generator.advance()

    def carries(self, index):
        return (self.q_ref + (np.asarray(index, dtype=np.int64) - self.reference) * self.r) >> 32

    def code(self, index):
        carries = self.carries(index)
        self._extend(int(carries.max()) + 1)
        return np.asarray(self.chips, dtype=np.int64)[carries]

    def state_at(self, carries):
        self._extend(carries + 1)
        return self.states[carries]

    def phase(self, index, extra=0):
        return (self.carrier_phase + (np.asarray(index, dtype=np.int64) - self.reference)
                * (self.carrier_step + extra)) & MASK32


@dataclass
class BeamPlan:
    emitter: Emitter
    lag: int = 0
    bin: int = 0
    phase_offset: int = 0


# CASE BUILDER
class Case:
    def __init__(self, name, seed, first_rate, windows):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.first_rate = first_rate
        self.stream_rate = first_rate
        self.core_rate = RATE_W
        self.enabled = False
        self.load_at = 0
        self.windows = windows
        self.strobes = []
        self.length = 0
        self.commands = []
        self.cursor = 8
        self.last_index = 8
        self.rate_marks = [(0, first_rate)]
        self.emitters = []
        self.plans = {}
        self.shadow = {}
        self.expected_loads = []
        self.peaks = []
        self.checks = []
        self.first = None
        self.noise = 2.0
        self.noise_spans = []
        self.delta = self.rng.integers(0, 1 << 16, dm.ELEMENTS)
        self.amp = self.rng.integers(20, 32, dm.ELEMENTS)
        self.cal = (self.delta + self.rng.integers(-160, 161, dm.ELEMENTS)) & 0xFFFF

    # STROBES
    def regular(self, start, count, spacing=EPOCH):
        self.strobes += [start + k * spacing for k in range(count)]
        return self.strobes[-1]

    def strobe(self, number):
        """Stream index of processed strobe number (counted from the last enable)."""
        return self.strobes[self.first + number - 1]

    def window(self, number):
        return self.strobe(number) + GUARD, self.strobe(number + 1) - GUARD

    def coordinate(self, index):
        points = np.array(self.strobes, dtype=np.float64)
        before = points[0] - EPOCH * np.arange(64, 0, -1)
        after = points[-1] + EPOCH * np.arange(1, 65)
        points = np.concatenate([before, points, after])
        return np.interp(index, points, np.arange(len(points)) - 64)

    # EMITTERS
    def emitter(self, rate, satellite, chip_index, doppler_hz, px, py, dpx=0, dpy=0,
                amplitude=0.0, start=0, stop=None, taps=((0, 1.0, 0),), nh_sel=0, h=0,
                carrier_phase=None):
        if rate == RATE_N:
            r2init = dm.ca_r2init(CA_DELAYS[satellite])
        else:
            r2init = satellite
        fs = SAMPLE_HZ[rate]
        chips_per_word = CHIP_HZ[rate] * (1 + doppler_hz / CARRIER_HZ[rate]) / fs
        emitter = Emitter(
            rate=rate, nh_sel=nh_sel, r2init=r2init, chip_index=chip_index, h=h,
            q_ref=int(self.rng.integers(0, 1 << 32)), r=round(chips_per_word * 2 ** 32),
            carrier_step=round(doppler_hz / fs * 2 ** 32) & MASK32,
            carrier_phase=int(self.rng.integers(0, 1 << 32)) if carrier_phase is None else carrier_phase,
            px=px, py=py, dpx=dpx, dpy=dpy, amplitude=amplitude, start=start,
            stop=stop, taps=taps)
        self.emitters.append(emitter)
        return emitter

    def roll(self, emitter, index, chip=0):
        """Start the emitter's code so that word index carries chip (0 for a rollover)."""
        if emitter.states:
            raise CaseError(f"{self.name}: code of an emitter moved after use")
        length = dm.code_spec(emitter.rate).length
        emitter.chip_index = (chip - int(emitter.carries(index))) % length

    def plan(self, beam, emitter, lag=0, bin=0, phase_offset=None):
        if phase_offset is None:
            phase_offset = int(self.rng.integers(0, 1 << 32))
        self.plans[beam] = BeamPlan(emitter, lag, bin, phase_offset)

    def model_words(self, beam, load_index, epoch_words=EPOCH):
        plan = self.plans[beam]
        emitter = plan.emitter
        total = emitter.q_ref + (load_index + plan.lag - emitter.reference) * emitter.r
        index, r1, r2, r2init, h = emitter.state_at(total >> 32)
        residual = round(plan.bin * 2 ** 30 / epoch_words)
        step = (emitter.carrier_step - residual) & MASK32
        theta0 = (int(emitter.phase(load_index)) - plan.phase_offset) & MASK32
        elapsed = self.coordinate(load_index) + 0.5 - self.coordinate(emitter.reference)
        px = round(emitter.px + emitter.dpx * elapsed) & 0xFFFF
        py = round(emitter.py + emitter.dpy * elapsed) & 0xFFFF
        return dm.pack_model(px, py, emitter.dpx, emitter.dpy, step, theta0, emitter.r,
                             total & MASK32, index, r1, r2, r2init, h)

    # RENDERING
    def render(self):
        length = self.length
        columns = np.arange(dm.ELEMENTS) % 4
        rows = np.arange(dm.ELEMENTS) // 4
        signal = np.zeros((length, dm.ELEMENTS), dtype=np.complex128)
        for emitter in self.emitters:
            if emitter.amplitude == 0:
                continue
            stop = length if emitter.stop is None else min(emitter.stop, length)
            span = np.arange(max(emitter.start, 0), stop, dtype=np.int64)
            elapsed = self.coordinate(span) - self.coordinate(emitter.reference)
            gx = emitter.px + emitter.dpx * elapsed
            gy = emitter.py + emitter.dpy * elapsed
            turns = (np.outer(gx, columns) + np.outer(gy, rows) + self.delta) / 65536.0
            steering = np.exp(-2j * np.pi * turns)
            wave = np.zeros(len(span), dtype=np.complex128)
            for delay, gain, extra in emitter.taps:
                signs = 1 - 2 * emitter.code(span - delay)
                carrier = emitter.phase(span, extra) / 2.0 ** 32
                wave += gain * signs * np.exp(2j * np.pi * carrier)
            signal[span] += emitter.amplitude * wave[:, None] * steering
        sigma = np.full(length, self.noise)
        for start, stop, value in self.noise_spans:
            sigma[start:stop] = value
        noise = self.rng.normal(size=(length, dm.ELEMENTS, 2)) * sigma[:, None, None]
        x_i = np.clip(np.floor(signal.real + noise[..., 0] + 0.5), -8, 7).astype(np.int8)
        x_q = np.clip(np.floor(signal.imag + noise[..., 1] + 0.5), -8, 7).astype(np.int8)
        epoch = np.zeros(length, dtype=np.uint8)
        epoch[[s for s in self.strobes if s < length]] = 1
        return dm.Stream(epoch, x_i, x_q)

    # SCHEDULING
    def duration(self, command):
        op = command.opcode
        if op in (WRITE, READ):
            if command.address >= dm.READOUT_BASE:
                return words_for(30.0, self.stream_rate)
            return words_for(ACCESS_NS[self.core_rate], self.stream_rate)
        if op == RESET_CORE:
            return words_for(command.argument * CORE_NS[self.core_rate] + 100.0, self.stream_rate)
        if op == RESET_SMP:
            return command.argument + words_for(100.0, self.stream_rate) + RESTART_WORDS
        if op == RESET_FAB:
            return words_for(command.argument * 10.0 + 100.0, self.stream_rate)
        if op == OVERFLOW:
            return command.argument + RESTART_WORDS
        if op == STALL:
            return 1 + RESTART_WORDS
        if op == SET_RATE:
            return 1
        return 0

    def _legal(self, command, start, end):
        op = command.opcode
        near = bisect.bisect_left(self.strobes, start - PASS_WORDS - GUARD)
        for s in self.strobes[near:]:
            if s - GUARD > end + PASS_WORDS:
                break
            if start < s + GUARD and end > s - GUARD:
                return False
            model_access = op in (WRITE, READ) and dm.MODEL_BASE <= command.address < dm.READOUT_BASE
            if model_access and self.enabled and start < s + PASS_WORDS and end > s - GUARD:
                return False
        if op != END:
            for a, b in self.windows["readout"]:
                if start < b and end > a:
                    return False
        discard = op in (OVERFLOW, STALL, RESET_SMP, RESET_CORE, SET_RATE) or (
            op == WRITE and command.address in (dm.REG_CTRL, dm.REG_MAP_CFG))
        for c in self.windows["commits"]:
            if discard and start < c + COMMIT_WORDS and end > c - GUARD:
                return False
            if op == RESET_CORE and start < c + PUBLISH_LAST + GUARD and end > c - GUARD:
                return False
            if op == READ and command.address == dm.REG_MAP_COUNT and start < c + PUBLISH_LAST and end > c:
                return False
        return True

    def put(self, command, earliest=0, latest=None, follow=False):
        """Place a command at the first legal word index; follow issues it right after the last one."""
        span = max(self.duration(command), 1)
        if follow:
            index = self.last_index
            start = self.cursor
            if not self._legal(command, start, start + span):
                raise CaseError(f"{self.name}: {command.note or hex(command.address)} cannot follow at {index}")
        else:
            index = max(self.cursor, earliest)
            while not self._legal(command, index, index + span):
                index += 1
            start = index
        if latest is not None and start + span > latest:
            raise CaseError(f"{self.name}: {command.note or hex(command.address)} ends at "
                            f"{start + span}, after {latest}")
        command.index = index
        self.commands.append(command)
        self.last_index = index
        self.cursor = start + span if span else start
        self._track(command)
        return command

    def _track(self, command):
        op = command.opcode
        if op == WRITE and command.address == dm.REG_CTRL:
            self.enabled = bool(command.data & dm.CTRL_ENABLE)
            self.core_rate = RATE_N if command.data & dm.CTRL_RATE else RATE_W
        elif op == WRITE and command.address == dm.REG_LOAD_AT:
            self.load_at = command.data
        elif op == WRITE and dm.MODEL_BASE <= command.address < dm.READOUT_BASE:
            self.shadow[command.address] = command.data
        elif op == RESET_CORE:
            self.enabled = False
            self.core_rate = RATE_W
            self.load_at = 0
            self.shadow = {}
        elif op == SET_RATE:
            self.stream_rate = RATE_N if command.data & 1 else RATE_W
            self.rate_marks.append((command.index, self.stream_rate))

    def group(self, commands, earliest=0, latest=None):
        """Place commands back to back inside one inter-strobe window."""
        start = max(self.cursor, earliest)
        while True:
            saved = (len(self.commands), self.cursor, self.last_index, self.enabled, self.load_at,
                     self.core_rate, self.stream_rate, list(self.rate_marks), dict(self.shadow))
            try:
                first = None
                for command in commands:
                    self.put(command, earliest=start)
                    first = command.index if first is None else first
                    if self._strobe_between(first, self.cursor):
                        raise CaseError("split")
                if latest is not None and self.cursor > latest:
                    raise CaseError(f"{self.name}: group ends at {self.cursor}, after {latest}")
                return commands
            except CaseError as error:
                (count, self.cursor, self.last_index, self.enabled, self.load_at, self.core_rate,
                 self.stream_rate, self.rate_marks, self.shadow) = saved
                del self.commands[count:]
                if str(error) != "split":
                    raise
                start = self._next_strobe(start) + GUARD

    def _strobe_between(self, start, end):
        k = bisect.bisect_right(self.strobes, start)
        return k < len(self.strobes) and self.strobes[k] < end

    def _next_strobe(self, index):
        k = bisect.bisect_right(self.strobes, index)
        if k >= len(self.strobes):
            raise CaseError(f"{self.name}: no strobe after {index}")
        return self.strobes[k]

    # COMMANDS
    def write(self, name, data, **place):
        return self.put(Command(0, WRITE, address=REG[name], data=data & MASK32, note=name), **place)

    def read(self, name, **place):
        return self.put(Command(0, READ, address=REG[name], note=name), **place)

    def read_model(self, word, high=False, **place):
        address = dm.MODEL_BASE + 8 * word + (4 if high else 0)
        return self.put(Command(0, READ, address=address, note=f"model {word}"), **place)

    def event(self, opcode, argument=0, data=0, **place):
        return self.put(Command(0, opcode, argument=argument, data=data), **place)

    def switch(self, rate, ctrl, earliest):
        """Rate switch as the host does it: CTRL and EPOCH_WORDS, then the sample clock."""
        self.group([Command(0, WRITE, address=dm.REG_CTRL, data=ctrl, note="CTRL"),
                    Command(0, WRITE, address=dm.REG_EPOCH_WORDS, data=EPOCH, note="EPOCH_WORDS"),
                    Command(0, SET_RATE, data=rate)], earliest=earliest)

    def cal_writes(self):
        return [Command(0, WRITE, address=dm.MODEL_BASE + 8 * (dm.CAL_BASE_WORD + e),
                        data=dm.pack_cal(int(self.cal[e]), int(self.amp[e])), note=f"cal {e}")
                for e in range(dm.ELEMENTS)]

    def model_writes(self, beams, halves=ALL_HALVES):
        commands = []
        for beam in beams:
            for half in halves:
                address = dm.MODEL_BASE + 8 * (4 * beam + int(half[0])) + (4 if half[1] == "h" else 0)
                commands.append(Command(0, WRITE, address=address, note=f"beam {beam} {half}"))
        return commands

    def fill_models(self, commands, load_index, epoch_words=EPOCH, number=None):
        """Give placed model writes their values for a load at load_index and check the rest."""
        words = {}
        for command in commands:
            word = (command.address - dm.MODEL_BASE) >> 3
            beam = word // 4
            if beam not in words:
                words[beam] = self.model_words(beam, load_index, epoch_words)
            value = words[beam][word % 4]
            command.data = (value >> 32 if command.address & 4 else value) & MASK32
            self.shadow[command.address] = command.data
        for beam, values in words.items():
            self.expected_loads.append((beam, load_index, number))
            for w in range(4):
                for high in (0, 1):
                    address = dm.MODEL_BASE + 8 * (4 * beam + w) + 4 * high
                    wanted = (values[w] >> (32 * high)) & MASK32
                    if self.shadow.get(address) != wanted:
                        raise CaseError(f"{self.name}: beam {beam} word {w} is stale for its load")

    def start(self, beams, ctrl, cfg, epoch_words=EPOCH, idle_ctrl=None, reads=True):
        """Configuration from idle: calibration, models, registers, enable and update bits."""
        for command in self.cal_writes():
            self.put(command)
        models = self.model_writes(beams)
        for command in models:
            self.put(command)
        if reads:
            self.read("ID")
            self.read_model(dm.CAL_BASE_WORD + 5)
        if idle_ctrl is not None:
            self.write("CTRL", idle_ctrl)
        self.write("EPOCH_WORDS", 256 if epoch_words == EPOCH else epoch_words)
        self.write("MAP_CFG", cfg)
        if reads:
            self.read("EPOCH_WORDS")
        mask = sum(1 << b for b in beams)
        enable = Command(0, WRITE, address=dm.REG_CTRL, data=ctrl, note="CTRL")
        update = Command(0, WRITE, address=dm.REG_BEAM_UPDATE, data=mask, note="BEAM_UPDATE")
        check = Command(0, READ, address=dm.REG_BEAM_UPDATE, note="BEAM_UPDATE")
        self.group([enable, update, check])
        self.first = bisect.bisect_right(self.strobes, enable.index)
        self.fill_models(models, self.strobe(2), epoch_words)

    def reload(self, beams, at, halves=RELOAD_HALVES, earliest=0, epoch_words=EPOCH, load_at=False):
        """Model writes and update bits for a load at strobe at.

        Without load_at the update bits go in the window before the pass that takes them.
        With it, LOAD_AT names the strobe and the bits may be set any time before that pass.
        """
        models = self.model_writes(beams, halves)
        window_start, window_end = self.window(at - 2)
        update = Command(0, WRITE, address=dm.REG_BEAM_UPDATE,
                         data=sum(1 << b for b in beams), note="BEAM_UPDATE")
        span = self.duration(update)
        for command in models:
            self.put(command, earliest=earliest, latest=window_end - 2 * span)
        if load_at:
            self.write("LOAD_AT", at, latest=window_end - span)
            self.put(update, latest=window_end)
        else:
            if self.load_at:
                self.write("LOAD_AT", 0, latest=window_end - span)
            self.put(update, earliest=window_start, latest=window_end)
        self.fill_models(models, self.strobe(at), epoch_words, at if load_at else None)
        return update

    def prewrite(self, beams, at, halves=RELOAD_HALVES, earliest=0, latest=None, epoch_words=EPOCH,
                 load_at=False):
        models = self.model_writes(beams, halves)
        for command in models:
            self.put(command, earliest=earliest, latest=latest)
        self.fill_models(models, self.strobe(at), epoch_words, at if load_at else None)

    def update(self, beams, at, early=False):
        """Update bits for a load at strobe at, early only under a matching LOAD_AT."""
        window_start, window_end = self.window(at - 2)
        if early and self.load_at != at:
            raise CaseError(f"{self.name}: early update bits without LOAD_AT {at}")
        return self.put(Command(0, WRITE, address=dm.REG_BEAM_UPDATE,
                                data=sum(1 << b for b in beams), note="BEAM_UPDATE"),
                        earliest=0 if early else window_start, latest=window_end)

    def finish(self, last_commit):
        self.length = last_commit + 290
        self.strobes = [s for s in self.strobes if s < self.length]

    def peak(self, beam, lag, bin, before=None, spread=0):
        self.peaks.append((beam, lag, bin, before, spread))

    def require_rollover(self, beam, secondary=False):
        """The beam's code must roll over inside a compared epoch, with an NH change if asked."""
        def rollover(stream, result):
            events = [e for e in code_events(result, beam) if e[2] == 0]
            if secondary:
                events = [e for e in events if e[3] != e[4]]
            if not events:
                raise CaseError(f"{self.name}: no rollover of beam {beam} in a compared epoch")
        self.checks.append(rollover)

    def require_clipping(self, beam):
        """The beam sum of the beam must clip both ways in I and in Q in compared epochs."""
        def clipping(stream, result):
            counts = clipped_words(stream, result, beam)
            if not np.all(counts > 0):
                raise CaseError(f"{self.name}: beam {beam} clips {list(counts)} words")
        self.checks.append(clipping)


# WINDOWS FROM A MODEL RUN
def windows_from(result, case):
    readouts = []
    marks = case.rate_marks
    for index, valid, held_until in result.publications:
        rates = {rate for at, rate in marks if index - 4000 < at < index + 4000}
        rates.add(max((m for m in marks if m[0] <= index), key=lambda m: m[0])[1])
        word_ns = min(WORD_NS[rate] for rate in rates)
        ns = 3 * ACCESS_NS[RATE_N] + bin(valid).count("1") * 4 * dm.LAGS * READOUT_NS + 200.0
        end = (held_until if held_until is not None else case.length) + PUBLISH_LAST
        readouts.append((index + PUBLISH_FIRST, end + math.ceil(ns / word_ns)))
    return {"readout": readouts, "commits": list(result.completions)}


# The cases were first written for ID version 0x01, and the bench reads them as such.
CASE_VERSION = 0x01


def build(definition):
    windows = {"readout": [], "commits": []}
    previous = None
    for _ in range(8):
        case = definition(windows)
        stream = case.render()
        result = dm.run(stream, case.commands, BEAMS, case.first_rate, strict=False, version=CASE_VERSION)
        signature = [c.line() for c in case.commands]
        found = windows_from(result, case)
        if found == windows and signature == previous:
            break
        windows, previous = found, signature
    else:
        raise CaseError(f"{case.name}: schedule does not settle")
    if result.hazards:
        raise CaseError(f"{case.name}: {result.hazards[0]}")
    verify(case, stream, result)
    check_release(case, result, windows)
    indices = [c.index for c in case.commands]
    if indices != sorted(indices) or case.commands[-1].opcode != END:
        raise CaseError(f"{case.name}: commands out of order or END missing")
    reads = iter(result.reads)
    for command in case.commands:
        if command.opcode == READ:
            command.data, command.mask = next(reads)
            command.data &= command.mask
    return case, stream, result


def check_release(case, result, windows):
    """Every map must be read and released before the pass of the next map starts."""
    ends = sorted([index for index, _, _ in result.publications] + list(result.drops))
    start_after = dm.DunajecModel(BEAMS).readout_words
    for (index, valid, held), (_, release) in zip(result.publications, windows["readout"]):
        if held is None:
            continue
        following = [end for end in ends if end > held]
        if following and following[0] + start_after < release:
            raise CaseError(f"{case.name}: the map at word {index} is released at about word "
                            f"{release}, after the next map's pass starts")


def verify(case, stream, result):
    loads = {(beam, index): number for beam, index, number in result.loads}
    for beam, index, number in case.expected_loads:
        if (beam, index) not in loads:
            raise CaseError(f"{case.name}: beam {beam} did not load at word {index}")
        if number is not None and loads[beam, index] != number:
            raise CaseError(f"{case.name}: beam {beam} loaded at strobe {loads[beam, index]}, "
                            f"LOAD_AT gave {number}")
    for command in case.commands:
        if command.index >= case.length:
            raise CaseError(f"{case.name}: command at word {command.index} is past the stream")
    for beam, lag, bin_, before, spread in case.peaks:
        checked = 0
        for map_ in result.maps:
            if not map_.valid >> beam & 1:
                continue
            if before is not None and map_.strobe_index >= before:
                continue
            values = map_.values[:, beam * dm.LAGS:(beam + 1) * dm.LAGS].astype(np.int64)
            if map_.dump_mode:
                dump_i = (values & 0xFFFF) - ((values & 0x8000) << 1)
                dump_q = (values >> 16) - ((values >> 31 & 1) << 16)
                values = np.stack([dm.block_power(dump_i, dump_q, 0)[bin_]])
                found = (bin_, int(np.argmax(values[0])))
            else:
                found = np.unravel_index(np.argmax(values), values.shape)
            if found[0] != bin_ or abs(found[1] - lag) > spread:
                raise CaseError(f"{case.name}: beam {beam} peaks at bin {found[0]} lag {found[1]}")
            checked += 1
        if not checked:
            raise CaseError(f"{case.name}: no valid map for beam {beam}")
    for check in case.checks:
        check(stream, result)


# STIMULUS PROPERTIES
def compared_epochs(result, beam):
    """Accepted epochs of the published maps in which the beam is valid."""
    for number, map_ in enumerate(result.maps):
        if map_.valid >> beam & 1:
            for block in map_.blocks:
                for epoch in block:
                    yield number, epoch


def secondary_after(spec, h, steps):
    for _ in range(steps):
        h = h + 1 if h + 1 < spec.secondary_length else 0
    return h


def code_events(result, beam):
    """Rollovers and R1 restarts of a beam's code between two words of a compared epoch.

    Each event is (map, strobe number, chip index, NH bit before, NH bit after).
    """
    events = []
    for number, epoch in compared_epochs(result, beam):
        load = epoch.loads[beam]
        spec = dm.code_spec(load.rate, load.nh_sel)
        index0, h0 = load.state[0], load.state[4]
        first = (load.q0 + (epoch.open_index - load.index) * load.r) >> 32
        last = (load.q0 + (epoch.close_index - 1 - load.index) * load.r) >> 32
        for target in sorted(set(spec.r1_restarts)):
            count = (target - index0 - first - 1) % spec.length + first + 1
            if count > last:
                continue
            bits = []
            if spec.secondary_length:
                rollovers = (index0 + count - 1) // spec.length
                for h in (secondary_after(spec, h0, rollovers), secondary_after(spec, h0, rollovers + 1)):
                    bits.append(spec.secondary[h] if h < len(spec.secondary) else 0)
            else:
                bits = [0, 0]
            events.append((number, epoch.number, target, bits[0], bits[1]))
    return events


def clipped_words(stream, result, beam):
    """Words of compared epochs whose beam sum clips: I above, I below, Q above, Q below."""
    counts = np.zeros(4, dtype=np.int64)
    for _, epoch in compared_epochs(result, beam):
        w_i, w_q = epoch.bank[beam]
        x_i = stream.x_i[epoch.open_index:epoch.close_index].astype(np.int64)
        x_q = stream.x_q[epoch.open_index:epoch.close_index].astype(np.int64)
        for k, total in enumerate((x_i @ w_i - x_q @ w_q, x_q @ w_i + x_i @ w_q)):
            value = (total + 16) >> 5
            counts[2 * k] += np.count_nonzero(value > 127)
            counts[2 * k + 1] += np.count_nonzero(value < -128)
    return counts


# CASES
def case_workload(windows):
    c = Case("workload", 11, RATE_W, windows)
    c.regular(FIRST_STROBE, 26)
    c.length = c.strobes[-1] + 300
    e0 = c.emitter(RATE_W, 0x0B5A, 10230 - 1300, 2900.0, 6200, -3100, 24, -15, amplitude=0.55,
                   nh_sel=2, h=4, taps=((0, 1.0, 0), (3, 0.35, 900), (6, 0.15, -700)))
    e5 = c.emitter(RATE_W, 0x1C03, 8190 - 1000, -1450.0, -9800, 4400, -18, 30, amplitude=0.45,
                   nh_sel=2, h=11, taps=((0, 1.0, 0), (2, 0.3, 500), (5, 0.12, 0)))
    c.emitter(RATE_W, 0x0777, 3100, 4100.0, 15000, 12000, amplitude=0.4, nh_sel=2, h=7)
    c.plan(0, e0, lag=12, bin=1)
    c.plan(5, e5, lag=21, bin=3)
    silent = [(0x1A21, 500, 1200.0, 20000, 2000, 1), (0x03F0, 7000, -3300.0, -20000, -6000, 2),
              (0x1111, 9000, 300.0, 1000, 26000, 3), (0x0ABC, 0, -900.0, 30000, -26000, 4),
              (0x1E0F, 0, 2500.0, -30000, 14000, 12), (0x05A5, 0, -2200.0, 9000, -15000, 15)]
    for beam, (xb, chip, doppler, px, py, h) in zip((1, 2, 3, 4, 6, 7), silent):
        c.plan(beam, c.emitter(RATE_W, xb, chip, doppler, px, py, 8, -8, nh_sel=2, h=h))

    # CODE BOUNDARIES
    c.roll(c.plans[4].emitter, 2500, chip=8190)
    c.roll(c.plans[6].emitter, 4100)
    c.roll(c.plans[7].emitter, 6020)
    c.require_rollover(6, secondary=True)
    c.peak(0, 12, 1)
    c.peak(5, 21, 3)

    c.start(range(BEAMS), ctrl_value(enable=True, nh_sel=2), map_cfg(1, 2))
    c.read_model(3, high=True)
    c.read_model(20)
    for name in ("ALIGNED", "LOAD_EPOCH", "BEAM_UPDATE", "STATUS", "EPOCH_COUNT"):
        c.read(name, earliest=c.window(3)[0])
    c.write("MAP_CFG", map_cfg(2, 2) | UNLISTED_MAP_CFG, earliest=c.window(6)[0])
    c.read("MAP_CFG")
    c.read("MAP_COUNT", earliest=c.window(18)[0])
    c.read("FAULT_COUNT")
    c.finish(c.strobe(22))
    c.event(END, earliest=c.length - 1)
    return c


def case_narrow(windows):
    c = Case("narrow", 12, RATE_N, windows)
    c.regular(FIRST_STROBE, 24)
    c.length = c.strobes[-1] + 300
    c.noise = 2.2
    e2 = c.emitter(RATE_N, 1, 400, 1800.0, 4100, 8800, 20, 12, amplitude=0.6,
                   taps=((0, 1.0, 0), (4, 0.4, 0), (9, 0.15, 300)))
    e6 = c.emitter(RATE_N, 4, 800, -2600.0, -12000, 3000, -10, 25, amplitude=0.5,
                   taps=((0, 1.0, 0), (5, 0.3, 0)))
    c.plan(2, e2, lag=10, bin=0)
    c.plan(6, e6, lag=22, bin=1)
    c.peak(2, 10, 0, spread=2)
    c.peak(6, 22, 1, spread=2)
    silent = {0: (2, 100, 500.0, 20000, -9000), 1: (3, 900, -3000.0, -25000, 11000),
              3: (5, 50, 3500.0, 30000, 30000), 4: (6, 700, -800.0, -4000, -30000),
              5: (3, 333, 1500.0, 16000, 16000), 7: (5, 999, -1900.0, -16000, 2000)}
    for beam, (sat, chip, doppler, px, py) in silent.items():
        c.plan(beam, c.emitter(RATE_N, sat, chip, doppler, px, py, -6, 6))
    c.roll(e6, 4420)
    c.roll(c.plans[4].emitter, 2500)
    c.require_rollover(6)

    ctrl = ctrl_value(rate=RATE_N, dump_mode=True)
    c.start(range(BEAMS), ctrl | dm.CTRL_ENABLE, map_cfg(0, 1), idle_ctrl=ctrl)
    for name in ("ALIGNED", "LOAD_EPOCH", "CTRL", "MAP_CFG"):
        c.read(name, earliest=c.window(3)[0])
    c.read_model(4 * 6 + 2, high=True)
    c.read("LOAD_AT")

    newcomer = c.emitter(RATE_N, 2, 20, 2200.0, 14000, -20000, 5, 5, amplitude=0.5,
                         start=c.strobe(11), taps=((0, 1.0, 0), (3, 0.3, 0)))
    c.plan(3, newcomer, lag=6, bin=0)
    c.reload([3], at=14, halves=ALL_HALVES, earliest=c.window(6)[0], load_at=True)
    c.read("LOAD_AT")
    c.read("BEAM_UPDATE", earliest=c.window(10)[0])
    c.read("LOAD_EPOCH", earliest=c.window(14)[0])
    c.read("ALIGNED")
    c.read("MAP_COUNT", earliest=c.window(15)[0])
    c.read("FAULT_COUNT")
    c.finish(c.strobe(17))
    c.event(END, earliest=c.length - 1)
    return c


def case_switch(windows):
    c = Case("switch", 13, RATE_W, windows)
    c.regular(FIRST_STROBE, 30)
    c.length = c.strobes[-1] + 300
    ws = [c.emitter(RATE_W, 0x0101 + 77 * b, 600 * b + 300, 1000.0 - 300 * b, 5000 * b - 17000,
                    3000 - 2500 * b, 6, -4, nh_sel=1, h=b) for b in range(BEAMS)]
    for beam in range(BEAMS):
        c.plan(beam, ws[beam], lag=4 + 3 * beam, bin=beam % 4)
    c.roll(ws[6], 1850)
    c.require_rollover(6, secondary=True)
    ws[3].amplitude = 0.5
    ws[3].taps = ((0, 1.0, 0), (4, 0.3, 0))
    c.peak(3, 13, 3)
    wide = (1, 3, 4, 6)
    c.start(wide, ctrl_value(enable=True, nh_sel=1), map_cfg(1, 1))

    # W TO N
    narrow = (0, 2, 5, 7)
    down = c.strobe(9) + 100
    up = c.strobe(16) + 110
    reflection = c.emitter(RATE_N, 3, 100, 2100.0, -17000, 3000, 6, -4, amplitude=0.6,
                           start=down, stop=up, taps=((0, 1.0, 0), (6, 0.3, 0)))
    c.plan(0, reflection, lag=9, bin=0)
    c.peak(0, 9, 0, spread=2)
    for beam, sat in zip(narrow[1:], (1, 5, 6)):
        c.plan(beam, c.emitter(RATE_N, sat, 40 * beam, -600.0 * beam, 5000 * beam - 17000,
                               3000 - 2500 * beam, 6, -4), lag=beam, bin=1)
    c.roll(c.plans[7].emitter, 4700)
    c.prewrite(narrow, at=12, halves=ALL_HALVES, earliest=c.window(1)[0], latest=down - 30)
    c.switch(RATE_N, ctrl_value(enable=True, rate=RATE_N, nh_sel=1), earliest=down)
    c.read("FAULT_COUNT")
    c.read("STATUS")
    c.update(narrow, at=12)
    c.write("STATUS", dm.STICKY_MASK)

    # N TO W DURING THE MAP PASS
    for beam in wide:
        c.plan(beam, ws[beam], lag=4 + 3 * beam, bin=beam % 4)
    c.prewrite(wide, at=18, halves=("0l", "1l", "1h", "2l", "2h", "3l", "3h"), latest=up - 30,
               load_at=True)
    c.read("ALIGNED", earliest=c.window(12)[0])
    c.switch(RATE_W, ctrl_value(enable=True, rate=RATE_W, nh_sel=1), earliest=up)
    c.read("FAULT_COUNT")
    c.write("LOAD_AT", 18)
    c.update(wide, at=18, early=True)
    c.write("STATUS", dm.STICKY_MASK)
    c.read("ALIGNED", earliest=c.window(18)[0])
    c.read("LOAD_EPOCH")
    c.finish(c.strobe(22))
    c.event(END, earliest=c.length - 1)
    return c


def standard_scene(c, rate=RATE_W, nh_sel=2, rollover=4420):
    """Two reflections on beams 0 and 5 and six beams steered at other satellites.

    Beam 6 rolls over at word rollover, where NH20 steps from bit 12 to bit 13 and changes.
    Beam 2 rolls over 400 words later, and in W beam 7 passes the XA restart an epoch before.
    """
    if rate == RATE_W:
        e0 = c.emitter(rate, 0x15A3, 2000, 2400.0, 7000, -2000, 20, -10, amplitude=0.55,
                       nh_sel=nh_sel, h=9, taps=((0, 1.0, 0), (3, 0.35, 600)))
        e5 = c.emitter(rate, 0x0C3C, 6000, -1700.0, -11000, 5000, -15, 25, amplitude=0.5,
                       nh_sel=nh_sel, h=2, taps=((0, 1.0, 0), (2, 0.3, 0)))
        satellites = (0x1001, 0x0222, 0x1B3B, 0x0404, 0x1555, 0x0F66)
    else:
        e0 = c.emitter(rate, 1, 300, 1600.0, 7000, -2000, 20, -10, amplitude=0.6,
                       taps=((0, 1.0, 0), (5, 0.35, 0)))
        e5 = c.emitter(rate, 4, 700, -2100.0, -11000, 5000, -15, 25, amplitude=0.5,
                       taps=((0, 1.0, 0), (4, 0.3, 0)))
        satellites = (2, 3, 5, 6, 2, 3)
    c.plan(0, e0, lag=11, bin=1)
    c.plan(5, e5, lag=19, bin=3)
    spread = 0 if rate == RATE_W else 2
    c.peak(0, 11, 1, spread=spread)
    c.peak(5, 19, 3, spread=spread)
    for beam, sat in zip((1, 2, 3, 4, 6, 7), satellites):
        c.plan(beam, c.emitter(rate, sat, 150 * beam, 400.0 * beam - 1500, 9000 * beam - 30000,
                               4000 * beam - 12000, 5, -5, nh_sel=nh_sel, h=12 if beam == 6 else beam))

    # CODE BOUNDARIES
    c.roll(c.plans[6].emitter, rollover)
    c.roll(c.plans[2].emitter, rollover + 400)
    if rate == RATE_W:
        c.roll(c.plans[7].emitter, rollover - 320, chip=8190)


def case_reset_core(windows):
    c = Case("reset_core", 14, RATE_W, windows)
    c.regular(FIRST_STROBE, 30)
    c.length = c.strobes[-1] + 300
    standard_scene(c, rollover=5380)
    c.require_rollover(6, secondary=True)
    c.start([0, 2, 5, 7], ctrl_value(enable=True, nh_sel=2), map_cfg(1, 2))

    c.event(RESET_CORE, argument=40, earliest=c.window(9)[0] + 60)
    top = dm.readout_address(3, BEAMS * dm.LAGS - 1)
    c.put(Command(0, READ, address=top, note="readout"), follow=True)
    c.read("ID", earliest=c.cursor + 4)
    for name in ("CTRL", "EPOCH_COUNT", "LOAD_EPOCH", "LOAD_AT", "ALIGNED", "MAP_COUNT",
                 "FAULT_COUNT"):
        c.read(name)
    c.start(range(BEAMS), ctrl_value(enable=True, nh_sel=2), map_cfg(1, 2), reads=False)
    c.read_model(4 * 5 + 1, high=True)
    c.read("EPOCH_COUNT", earliest=c.window(3)[0])
    c.read("LOAD_EPOCH")
    c.finish(c.strobe(6))
    c.event(END, earliest=c.length - 1)
    return c


def case_reset_smp(windows):
    c = Case("reset_smp", 15, RATE_W, windows)
    c.regular(FIRST_STROBE, 24)
    c.length = c.strobes[-1] + 300
    standard_scene(c)
    c.require_rollover(6, secondary=True)
    c.start(range(BEAMS), ctrl_value(enable=True, nh_sel=2), map_cfg(1, 2))

    c.event(RESET_SMP, argument=20, earliest=c.window(4)[0] + 60)
    c.read("STATUS", follow=True)
    c.read("ALIGNED")
    c.read("FAULT_COUNT")
    c.reload([0, 3, 5, 6], at=10)
    c.write("STATUS", dm.STICKY_MASK)
    c.read("STATUS", earliest=c.window(10)[0])
    c.read("ALIGNED")
    c.read("LOAD_EPOCH")
    c.finish(c.strobe(14))
    c.event(END, earliest=c.length - 1)
    return c


def case_reset_fab(windows):
    c = Case("reset_fab", 16, RATE_N, windows)
    c.regular(FIRST_STROBE, 24)
    c.length = c.strobes[-1] + 300
    c.noise = 2.2
    standard_scene(c, RATE_N)
    c.require_rollover(6)
    ctrl = ctrl_value(rate=RATE_N)
    c.start(range(BEAMS), ctrl | dm.CTRL_ENABLE, map_cfg(1, 1), idle_ctrl=ctrl)

    c.event(RESET_FAB, argument=30, earliest=c.window(11)[0])
    c.read("EPOCH_COUNT", follow=True)
    c.read("ALIGNED")
    c.plan(6, c.emitter(RATE_N, 2, 540, -500.0, -6000, 6000, 4, 4))
    c.reload([6], at=17, halves=ALL_HALVES, load_at=True)
    c.read("BEAM_UPDATE")
    c.read("LOAD_EPOCH", earliest=c.window(17)[0])
    c.read("BEAM_UPDATE")
    c.finish(c.strobe(18))
    c.event(END, earliest=c.length - 1)
    return c


def case_strobes(windows):
    c = Case("strobes", 17, RATE_W, windows)
    c.regular(FIRST_STROBE, 30)
    c.length = c.strobes[-1] + 300
    standard_scene(c)
    c.require_rollover(6, secondary=True)
    c.start(range(BEAMS), ctrl_value(enable=True, nh_sel=2), map_cfg(1, 2))

    # An extra strobe during the readout of the dump that completes the first block, and
    # a missing strobe later. Strobe numbers below count the extra one.
    extra = c.strobe(6) + 32
    bisect.insort(c.strobes, extra)
    missing = c.strobe(16)
    c.strobes.remove(missing)

    # LOAD_AT keeps the update bits pending over the extra strobe, which may fall in a pass.
    c.reload([1, 4, 6], at=9, earliest=c.window(3)[0], load_at=True)
    c.read("BEAM_UPDATE", earliest=c.window(7)[0])
    c.read("STATUS", earliest=c.window(8)[0])
    c.read("FAULT_COUNT")
    c.read("EPOCH_COUNT")
    c.read("BEAM_UPDATE")
    c.write("STATUS", dm.STICKY_MASK)
    c.read("ALIGNED", earliest=c.window(9)[0])
    c.read("LOAD_EPOCH")

    # A LOAD_AT that has passed holds nothing, so the next pass takes the bits.
    c.read("STATUS", earliest=missing + GUARD)
    c.read("FAULT_COUNT")
    models = c.model_writes([0, 2, 5], RELOAD_HALVES)
    for command in models:
        c.put(command)
    c.update([0, 2, 5], at=19)
    c.read("BEAM_UPDATE", earliest=c.window(18)[0])
    c.read("LOAD_AT")
    c.fill_models(models, c.strobe(19))
    c.write("STATUS", dm.STICKY_MASK)
    c.read("LOAD_EPOCH", earliest=c.window(19)[0])
    c.finish(c.strobe(23))
    c.event(END, earliest=c.length - 1)
    return c


def case_faults(windows):
    c = Case("faults", 18, RATE_W, windows)
    c.regular(FIRST_STROBE, 28)
    c.length = c.strobes[-1] + 300
    standard_scene(c)
    c.require_rollover(6, secondary=True)
    c.start(range(BEAMS), ctrl_value(enable=True, nh_sel=2), map_cfg(1, 2))

    c.event(STALL, argument=16, earliest=c.window(3)[0] + 70)
    c.read("STATUS", follow=True)
    c.read("FAULT_COUNT")
    c.reload([0, 2, 4, 6], at=8)
    c.prewrite([1, 3, 5, 7], at=17, earliest=c.window(8)[0], latest=c.strobe(12))
    c.read("ALIGNED", earliest=c.window(9)[0])

    c.event(OVERFLOW, argument=24, earliest=c.strobe(12) + 100)
    c.read("STATUS", follow=True)
    c.read("ALIGNED")
    c.update([1, 3, 5, 7], at=17)
    c.write("STATUS", dm.STICKY_MASK)
    c.read("STATUS", earliest=c.window(17)[0])
    c.read("LOAD_EPOCH")

    c.write("CTRL", ctrl_value(nh_sel=2), earliest=c.window(22)[0])
    c.read("STATUS")
    c.read("FAULT_COUNT")
    c.finish(c.strobe(24))
    c.event(END, earliest=c.length - 1)
    return c


def case_maps(windows):
    c = Case("maps", 19, RATE_W, windows)
    long_epoch = 1650
    c.regular(FIRST_STROBE, 24)
    c.length = c.strobes[-1] + 300
    standard_scene(c)
    strong = c.emitter(RATE_W, 0x1ABC, 0, 3200.0, 3000, 9000, amplitude=30.0, nh_sel=2)
    c.plan(1, strong, lag=8, bin=0, phase_offset=1 << 29)

    # Beam 6 of unit 1 is steered at the strong reflection too, so that its beam sum
    # clips both ways. Its code passes the XA restart in a short epoch and rolls over
    # in a long one, where NH20 keeps its bit.
    c.plan(6, strong, lag=20, bin=0, phase_offset=0)
    c.roll(strong, 4100, chip=8190)
    c.require_rollover(6)
    c.require_clipping(6)
    c.start([0, 1, 5, 6], ctrl_value(enable=True, nh_sel=2), map_cfg(1, 3))

    first_long = c.strobe(14)
    del c.strobes[c.first + 14:]
    c.regular(first_long + long_epoch, 9, long_epoch)
    c.length = c.strobes[-1] + 300
    strong.start = first_long
    c.noise_spans.append((first_long, c.length, 1.2))
    c.peaks = [(beam, lag, bin_, first_long, spread) for beam, lag, bin_, _, spread in c.peaks]

    c.event(HOLD_MAPS, argument=1, earliest=c.window(3)[0])
    c.write("EPOCH_WORDS", long_epoch, earliest=c.window(14)[0], latest=first_long + 280)
    c.read("MAP_COUNT", earliest=first_long + 1420)
    c.write("MAP_CFG", map_cfg(2, 0))
    c.read("MAP_CFG")
    c.finish(c.strobe(22))
    c.event(END, earliest=c.length - 1)

    def saturation(stream, result):
        final = result.maps[-1]
        if not final.sat or final.valid != 0x63:
            raise CaseError("maps: the last map does not saturate")
        block = final.blocks[0]
        first = dm.block_power(np.stack([e.dump_i.reshape(-1) for e in block]),
                               np.stack([e.dump_q.reshape(-1) for e in block]), 0)
        strong_address = 1 * dm.LAGS + 8
        medium_address = strong_address + 1
        if not first[0, strong_address] > dm.FULL_SCALE:
            raise CaseError(f"maps: strong beam gives {first[0, strong_address]} in block 1")
        if not first[0, medium_address] <= dm.FULL_SCALE < 2 * first[0, medium_address]:
            raise CaseError(f"maps: next lag gives {first[0, medium_address]} in block 1")
        if final.values[0, medium_address] != dm.FULL_SCALE:
            raise CaseError("maps: next lag does not saturate in block 2")
    c.checks.append(saturation)
    return c


def case_switch16(windows):
    c = Case("switch16", 20, RATE_W, windows)
    segment = 10
    switches = 16
    c.regular(FIRST_STROBE, 8 + switches * segment)
    c.length = c.strobes[-1] + 300
    sets = {RATE_W: (1, 3, 4, 6), RATE_N: (0, 2, 5, 7)}
    for beam in sets[RATE_W]:
        c.plan(beam, c.emitter(RATE_W, 0x0301 + 91 * beam, 700 * beam + 200, 900.0 - 250 * beam,
                               4000 * beam - 15000, 2500 - 2000 * beam, 5, -3, nh_sel=1, h=beam),
               lag=5 + 3 * beam, bin=beam % 4)
    for beam, sat in zip(sets[RATE_N], (3, 1, 5, 6)):
        c.plan(beam, c.emitter(RATE_N, sat, 60 * beam + 30, 700.0 - 400 * beam, 15000 - 4000 * beam,
                               2000 * beam - 9000, -4, 6), lag=2 + 3 * beam, bin=(beam + 1) % 4)
    c.plans[3].emitter.amplitude = 0.5
    c.plans[0].emitter.amplitude = 0.6
    c.peak(3, 14, 3)
    c.peak(0, 2, 1, spread=2)
    dump = dict(enable=True, dump_mode=True, nh_sel=1)
    c.start(sets[RATE_W], ctrl_value(**dump), map_cfg(1, 1))

    # SWITCHES
    # Each switch falls at a random word of the window after the readout of the
    # previous dump block. The new set's model words go in ahead of it, so that
    # only the update bits follow it, and its loads apply three strobes later.
    rate = RATE_W
    load = 2
    for number in range(switches):
        rate = RATE_N if rate == RATE_W else RATE_W
        beams = sets[rate]
        down = load + segment - 3
        at = down + 3
        earliest = c.strobe(down) + int(c.rng.integers(GUARD + 40, EPOCH - GUARD - 80))
        c.prewrite(beams, at, halves=ALL_HALVES if number < 2 else RELOAD_HALVES,
                   latest=earliest - 30)
        ctrl_write = c.group([Command(0, WRITE, address=dm.REG_CTRL, data=ctrl_value(rate=rate, **dump),
                                      note="CTRL"),
                              Command(0, WRITE, address=dm.REG_EPOCH_WORDS, data=EPOCH,
                                      note="EPOCH_WORDS"),
                              Command(0, SET_RATE, data=rate)], earliest=earliest)[0]
        if not ctrl_write.index < c.window(down)[1]:
            raise CaseError(f"switch16: switch {number + 1} left the window of strobe {down}")
        c.read("FAULT_COUNT")
        c.update(beams, at=at)
        c.write("STATUS", dm.STICKY_MASK)
        load = at
    c.finish(c.strobe(load + 4))
    c.event(END, earliest=c.length - 1)
    return c


DEFINITIONS = {
    "workload": case_workload,
    "narrow": case_narrow,
    "switch": case_switch,
    "reset_core": case_reset_core,
    "reset_smp": case_reset_smp,
    "reset_fab": case_reset_fab,
    "strobes": case_strobes,
    "faults": case_faults,
    "maps": case_maps,
    "switch16": case_switch16,
}

README = """\
Bench cases
===========

Every folder here is one run of the testbench, chosen with ``+case=NAME``. The files are
generated by ``model/make_cases.py`` from the reference model ``model/dunajec_model.py``
and must not be edited by hand. They are regenerated with::

    python3 model/make_cases.py

The generator uses a fixed seed for each case, so a rerun gives identical files.
``python3 model/dunajec_model.py tests/cases/NAME`` runs the model on a folder and
reports any difference from its expected maps and register values.

Files
-----

All files are ``$readmemh`` text with one value per line and no comments.

==============  ================================================================
file            content
==============  ================================================================
meta.hex        number of words, commands and maps, then ``BEAMS`` and the first
                rate (0 W, 1 N)
words.hex       one sample word per line, bit 128 ``smp_epoch`` and bits 127:0
                ``smp_data``
commands.hex    host commands of 160 bits: word index [159:128], opcode
                [127:120], argument [119:96], mask [95:64], address [63:32] and
                data [31:0]
maps.hex        for each published map, the expected ``MAP_VALID``, the flags
                (bit 0 ``MAP_SAT``, bit 1 dump mode) and the four readout
                macros of ``BEAMS x 32`` values each
==============  ================================================================

A READ command compares ``rdata & mask`` with ``data & mask``. A mask of zero checks
only the OKAY response. Register masks cover every bit, since unlisted bits read 0,
except ``MAP_VALID`` and the ``STATUS`` bits that depend on cycle timing
(``PASS_BUSY``, ``MAP_READY`` and ``MAP_SAT``). Model memory halves that are undefined
after a core reset are not compared. Readout macro ``d`` is read at
``0x2000 + 0x800 d + 4a``.

Each case configures the core from idle and sets the update bits before the first
strobe, so the loads apply at strobe 2 and the first map starts with the epoch that
opens there. Where a reload must land on a given strobe while the bus is busy, the
host writes ``LOAD_AT`` with that strobe's number before the update bits. A rate
switch writes ``CTRL`` and ``EPOCH_WORDS`` and then changes the sample clock, with no
strobe in between, so the words lost meanwhile fall outside the run state. After a
core reset the first access is a readout read, because register accesses end with
ERROR until the release has reached the fabric side.

``HOLD_MAPS n`` applies to the next map published after the command. The bench leaves
that map unread and unreleased until ``MAP_COUNT`` shows ``n`` more dropped maps, then
reads and releases it as usual. The dropped maps are not listed in maps.hex.

Cases
-----

Every case rolls the code of beam 6 over inside an epoch of a compared map, and other
beams roll over or pass the XA restart at chip 8190 as well. In W the NH bit changes at
the rollover of beam 6 (NH20, or NH10 in switch), except in maps. A C/A rollover cannot
show a wrong wrap of the chip index, because G1 and G2 repeat every 1023 chips anyway, so
the W cases carry that check. In maps, beam 6 of unit 1 is steered at the full-scale
reflection, which drives its beam sum above 127 and below -128 in I and in Q.

===========  ============  ====================================================================
case         MAP_VALID     content
===========  ============  ====================================================================
workload     ff ff ff      W, L5 with NH20, maps of two blocks after the first, reflections on
                           beams 0 and 5 at known lags and Doppler bins, busy samples, unlisted
                           ``MAP_CFG`` bits written
narrow       ff ff ff      N, C/A, dump mode, beam 3 reloaded with a new satellite at the strobe
                           that ``LOAD_AT`` names
switch       5a a5 5a      W to N and back to W with reloads, the switch back during the pass
                           of an N map and its reload placed by ``LOAD_AT``
reset_core   a5 ff         core reset after the first map, a read of readout macro 3 in the
                           first cycle after the release, full reconfiguration
reset_smp    69            sample-side reset in mid-traffic (``FIFO_RESET`` only), ``STATUS``
                           read right after the release, reload of four beams
reset_fab    ff ff ff ff   N, fabric reset in mid-traffic, register read right after the
                           release, beam 6 reloaded one strobe later than its update bits
                           allow, at the strobe that ``LOAD_AT`` names
strobes      52 25         an extra strobe during the readout of the dump that would complete
                           the first block, with update bits held over it by ``LOAD_AT``, then
                           a missing strobe and a reload under a ``LOAD_AT`` that has passed,
                           which the next pass takes
faults       55 aa         FIFO underflow (stalled sample clock), overflow (fast sample clock)
                           during a map pass, each followed by a reload, and ``ENABLE`` cleared
                           while running
maps         63 63 63      map overrun with one dropped map, then epochs of 1,650 words with a
                           full-scale reflection on beams 1 and 6, ``MAP_SHIFT`` 0 and saturated
                           power sums
switch16     5a a5 ... 5a  sixteen rate switches, W to N and back, each at a random word of the
                           epoch after a dump block's readout, with one dump map between
                           switches; the mode-switch run of the routed netlist, not a bench run
===========  ============  ====================================================================

Timing margins
--------------

Commands stay at least 24 words away from every strobe, and register accesses are
placed as if each took 150 ns in W and 220 ns in N. Model memory accesses avoid the
first 240 words after a strobe, which covers a weight pass of 900 core cycles.
Commands keep clear of the bench's map readout, from 250 words after the strobe that
completes a map until every valid beam has been read at 30 ns a value, and every map
is read and released before the pass of the next one starts.

A dump is stored when its readout ends, 64 words after its strobe. Faults and writes
of ``CTRL`` and ``MAP_CFG`` stay out of the first 100 words after a strobe that starts
the readout of a block's last dump, and a core reset stays out of the epoch that
follows it, so that a block is either committed or discarded and a committed map pass
is never cut short. The extra strobe of ``strobes`` falls 32 words after such a strobe,
well inside the readout. Where a reload must follow a fault closely, its model words
are written ahead of the fault and only ``BEAM_UPDATE`` is written after it.
"""


def case_files(case, stream, result):
    return dm.case_files(stream, case.commands, result, BEAMS, case.first_rate)


def main(argv):
    names = argv[1:] or list(DEFINITIONS)
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names:
        case, stream, result = build(DEFINITIONS[name])
        dm.write_case(CASES / name, case_files(case, stream, result))
        valid = " ".join(f"{m.valid:02x}" for m in result.maps)
        print(f"{name}: {len(stream)} words, {len(case.commands)} commands, "
              f"{len(result.maps)} maps (valid {valid}), {len(result.faults)} faults")
    (CASES / "README.rst").write_text(README)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
