"""Bit-exact reference model of the Purcell-EDP record stream, shot by shot."""

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "edp_pkg.sv"


# Package sizes

def read_package(path=PACKAGE_PATH):
    values = {}
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        for known, value in values.items():
            expression = re.sub(rf"\b{known}\b", str(value), expression)
        if not re.fullmatch(r"[0-9+\-*/() ]+", expression):
            raise ValueError(f"cannot evaluate {name} = {expression}")
        values[name] = int(eval(expression.replace("/", "//")))
    return values


PACKAGE = read_package()
TAPS = PACKAGE["TAPS"]
LANES = PACKAGE["LANES"]
SAMPLE_BITS = PACKAGE["SAMPLE_BITS"]
WINDOW = PACKAGE["WINDOW"]
GUARD = PACKAGE["GUARD"]
SHOT_WORDS = PACKAGE["SHOT_WORDS"]
RETURNS = PACKAGE["RETURNS"]
WINDOW_BEATS = PACKAGE["WINDOW_BEATS"]

START_SAMPLES = WINDOW + GUARD
WINDOW_SHIFT = WINDOW.bit_length() - 1
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
WIDTH_MAX = 1023
BUFFER_MIN = -32768
BUFFER_MAX = 32767

MODE_HR = 0
MODE_LR = 1
MODE_NAMES = ("HR", "LR")

# Core clock periods and the fabric drain used for the FIFO estimate, ns
CORE_PERIOD = (1000.0 / 140.0, 1000.0 / 100.0)
FABRIC_PERIOD = 1000.0 / 75.0
READY_DUTY = 0.5
RECORD_FIFO_DEPTH = 256
FIFO_LIMIT = 200

# Second-pass timing bounds, core cycles after a shot's last word (specification, section Shot
# timing and buffer pairs). The latest list time is cycle 13 of the next shot, which is 14 cycles
# after the last word; the earliest is the first CFAR edge.
LIST_EARLIEST = 8
LIST_LATEST = 14
CYCLES_PER_RETURN = 30
FIRST_WRITE_EARLIEST = 8
FIRST_WRITE_LATEST = 12
SKIP_MARGIN = 50

# Second pass as built, for cases that ask for it: an idle pass takes the bank at cycle 13 of
# the next shot (14 cycles after the last word) and spends 19 cycles a return with a window; the
# pair is free for a first write (edge 10 of the shot's first word) from the third cycle after
# the pass's last cycle, once the last window word has been captured.
PASS_START = 14
RETURN_CYCLES_WINDOW = 19
RELEASE_CYCLES = 3
FIRST_WRITE_EDGE = 10

# Register map
ADDRESS_CONTROL = 0x0001
ADDRESS_MODE_BASE = 0x0010
ADDRESS_MODE_STRIDE = 8
ADDRESS_TEMPLATE = 0x0100
OFFSET_GAIN = 0
OFFSET_CFAR_SCALE = 1
OFFSET_CFAR_OFFSET = 2
OFFSET_START_THRESHOLD = 3
OFFSET_SPLIT = 4
OFFSET_BUFFER = 5


class AmbiguousTiming(Exception):
    """The skip rule's outcome is not certain under the specification's bound."""


class StimulusError(Exception):
    """The stimulus breaks the case-file contract."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(BUFFER_MIN, min(BUFFER_MAX, value))


# Settings

@dataclass
class ModeSettings:
    gain_threshold: int = 900
    gain_hold: int = 16
    cfar_scale: int = 48
    cfar_offset: int = 256
    start_threshold: int = 4096
    split_delta: int = 256
    buffer_shift: int = 2

    def register_writes(self, mode):
        base = ADDRESS_MODE_BASE + ADDRESS_MODE_STRIDE * mode
        return [
            (base + OFFSET_GAIN, (self.gain_threshold & 0x3FF) | ((self.gain_hold & 0xFF) << 16)),
            (base + OFFSET_CFAR_SCALE, self.cfar_scale & 0xFF),
            (base + OFFSET_CFAR_OFFSET, self.cfar_offset & 0x7FFFF),
            (base + OFFSET_START_THRESHOLD, self.start_threshold & 0x7FFFF),
            (base + OFFSET_SPLIT, self.split_delta & 0xFFFF),
            (base + OFFSET_BUFFER, self.buffer_shift & 0x3),
        ]


class Registers:
    def __init__(self, templates=None):
        self.modes = [ModeSettings(), ModeSettings()]
        self.mode = MODE_HR
        self.window_enable = 0
        self.templates = list(templates) if templates is not None else [0] * 64

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDRESS_CONTROL:
            self.mode = data & 1
            self.window_enable = (data >> 1) & 1
            return
        if ADDRESS_TEMPLATE <= address < ADDRESS_TEMPLATE + 128:
            index = (address - ADDRESS_TEMPLATE) >> 1
            if address & 1:
                self.templates[index] = (self.templates[index] & 0xFFFFFFFF) | (data << 32)
            else:
                self.templates[index] = (self.templates[index] & ~0xFFFFFFFF) | data
            return
        for mode in (MODE_HR, MODE_LR):
            offset = address - ADDRESS_MODE_BASE - ADDRESS_MODE_STRIDE * mode
            settings = self.modes[mode]
            if offset == OFFSET_GAIN:
                settings.gain_threshold = data & 0x3FF
                settings.gain_hold = (data >> 16) & 0xFF
            elif offset == OFFSET_CFAR_SCALE:
                settings.cfar_scale = data & 0xFF
            elif offset == OFFSET_CFAR_OFFSET:
                settings.cfar_offset = signed(data, 19)
            elif offset == OFFSET_START_THRESHOLD:
                settings.start_threshold = signed(data, 19)
            elif offset == OFFSET_SPLIT:
                settings.split_delta = data & 0xFFFF
            elif offset == OFFSET_BUFFER:
                settings.buffer_shift = data & 0x3


def control_word(mode, window_enable):
    return (mode & 1) | ((window_enable & 1) << 1)


# Matched filter

def coefficients(template, taps=TAPS):
    return [signed(template >> (4 * k), 4) for k in range(taps)]


def filter_samples(samples, taps):
    output = []
    for n in range(len(samples)):
        total = 0
        for k, coefficient in enumerate(taps):
            if k > n:
                break
            total += coefficient * samples[n - k]
        output.append(total)
    return output


def buffer_words(filtered, shift):
    return [sat16(value >> shift) for value in filtered]


# CFAR

def thresholds(filtered, settings):
    result = []
    window_sum = 0
    for n in range(len(filtered)):
        if n >= START_SAMPLES:
            window_sum += filtered[n - GUARD - 1]
            if n - GUARD - WINDOW - 1 >= 0:
                window_sum -= filtered[n - GUARD - WINDOW - 1]
            mean = window_sum >> WINDOW_SHIFT
            result.append(((mean * settings.cfar_scale) >> 4) + settings.cfar_offset)
        else:
            if n >= GUARD + 1:
                window_sum += filtered[n - GUARD - 1]
            result.append(settings.start_threshold)
    return result


def detect(filtered, settings):
    return [int(value > limit) for value, limit in zip(filtered, thresholds(filtered, settings))]


# First pass

@dataclass
class Return:
    start: int
    end: int
    peak_first: int
    peak_last: int
    peak: int
    overrange: int


def first_pass(filtered, detected, overrange, split_delta):
    returns = []
    is_open = False
    falling = False
    start = peak = peak_first = peak_last = valley = valley_index = flag = 0
    for n, value in enumerate(filtered):
        bit = overrange[n]
        if not detected[n]:
            if is_open:
                returns.append(Return(start, n - 1, peak_first, peak_last, peak, flag))
                is_open = False
            continue
        if not is_open:
            is_open = True
            start, peak, peak_first, peak_last, falling, flag = n, value, n, n, False, bit
            continue
        if not falling:
            if value > peak:
                peak, peak_first, peak_last = value, n, n
            elif value == peak:
                peak_last = n
            elif peak - value > split_delta:
                falling, valley, valley_index = True, value, n
            flag |= bit
            continue
        if value < valley:
            valley, valley_index = value, n
            flag |= bit
        elif value - valley > split_delta:
            returns.append(Return(start, valley_index, peak_first, peak_last, peak, flag))
            start, peak, peak_first, peak_last, falling, flag = valley_index + 1, value, n, n, False, bit
        else:
            flag |= bit
    if is_open:
        returns.append(Return(start, len(filtered) - 1, peak_first, peak_last, peak, flag))
    return returns


# Second pass

@dataclass
class Measurement:
    range: int
    amplitude: int
    width: int
    saturated: int


def parabola_fraction(a, b, c):
    numerator = c - a
    denominator = 2 * b - a - c
    if denominator <= 0:
        return 0
    magnitude = min(32, (32 * abs(numerator)) // denominator)
    return -magnitude if numerator < 0 else magnitude


def measure(entry, scaled):
    last = len(scaled) - 1
    p = entry.peak_first
    q = entry.peak_last
    b = scaled[p]
    a = scaled[p - 1] if p > 0 else None
    c = scaled[p + 1] if p < last else None
    read = [value for value in (a, b, c) if value is not None]
    saturated = int(bool(entry.overrange) or any(value in (BUFFER_MIN, BUFFER_MAX) for value in read))
    if saturated or q != p:
        position = 32 * (p + q)
    elif p == 0 or p == last:
        position = 64 * p
    else:
        position = 64 * p + parabola_fraction(a, b, c)
    width = min(entry.end - entry.start + 1, WIDTH_MAX)
    return Measurement(position, b, width, saturated)


# Records

def record_word(channel, index, position, amplitude, width, saturated, more, window, mode, shot):
    word = (channel & 0x1F) << 59
    word |= (index & 0x7) << 56
    word |= (position & 0xFFFF) << 40
    word |= (amplitude & 0xFFFF) << 24
    word |= (width & 0x3FF) << 14
    word |= (saturated & 1) << 13
    word |= (more & 1) << 12
    word |= (window & 1) << 11
    word |= (mode & 1) << 10
    word |= shot & 0xFF
    return word


def window_start(peak_first):
    return max(0, min((peak_first >> 2) - 4, SHOT_WORDS - WINDOW_BEATS))


def window_beats(samples, overrange, detected, peak_first):
    words = len(samples) // LANES
    first = window_start(peak_first)
    beats = []
    for w in range(first, first + WINDOW_BEATS):
        beat = 0
        if w < words:
            for lane in range(LANES):
                n = LANES * w + lane
                lane_bits = (detected[n] << 11) | (overrange[n] << 10) | samples[n]
                beat |= lane_bits << (16 * lane)
        beats.append(beat)
    return beats


@dataclass
class ShotAnalysis:
    filtered: list
    scaled: list
    detected: list
    returns: list
    measurements: list
    beats: list

    @property
    def listed(self):
        return min(len(self.returns), RETURNS)

    @property
    def more(self):
        return len(self.returns) > RETURNS


def overrange_span(overrange):
    return [int(any(overrange[max(0, n - TAPS + 1):n + 1])) for n in range(len(overrange))]


def analyse_shot(samples, overrange, template, settings, window_enable, channel, mode, number):
    filtered = filter_samples(samples, coefficients(template))
    scaled = buffer_words(filtered, settings.buffer_shift)
    detected = detect(filtered, settings)
    returns = first_pass(filtered, detected, overrange_span(overrange), settings.split_delta)
    more = int(len(returns) > RETURNS)
    measurements = []
    beats = []
    for index, entry in enumerate(returns[:RETURNS]):
        result = measure(entry, scaled)
        measurements.append(result)
        flag_more = more if index == RETURNS - 1 else 0
        word = record_word(channel, index, result.range, result.amplitude, result.width,
                           result.saturated, flag_more, window_enable, mode, number)
        if window_enable:
            beats.append((0, word))
            tail = window_beats(samples, overrange, detected, entry.peak_first)
            beats.extend((int(k == WINDOW_BEATS - 1), beat) for k, beat in enumerate(tail))
        else:
            beats.append((1, word))
    return ShotAnalysis(filtered, scaled, detected, returns, measurements, beats)


# Stimulus words

@dataclass(frozen=True)
class Word:
    samples: tuple = (0, 0, 0, 0)
    overrange: int = 0
    shot_start: int = 0
    channel: int = 0
    switch: int = 0
    switch_mode: int = 0

    def encode(self):
        value = 0
        for lane, sample in enumerate(self.samples):
            value |= (sample & SAMPLE_MAX) << (SAMPLE_BITS * lane)
        value |= (self.overrange & 0xF) << 40
        value |= (self.shot_start & 1) << 44
        value |= (self.channel & 0x1F) << 45
        value |= (self.switch & 1) << 56
        value |= (self.switch_mode & 1) << 57
        return value

    @classmethod
    def decode(cls, value):
        samples = tuple((value >> (SAMPLE_BITS * lane)) & SAMPLE_MAX for lane in range(LANES))
        return cls(samples, (value >> 40) & 0xF, (value >> 44) & 1, (value >> 45) & 0x1F,
                   (value >> 56) & 1, (value >> 57) & 1)


@dataclass
class Case:
    templates: list
    register_writes: list
    words: list
    as_built: bool = False


# Whole case

@dataclass
class ShotResult:
    number: int
    mode: int
    channel: int
    start_cycle: int
    words: int = 0
    window_enable: int = 0
    analysed: bool = True
    decision: str = "free"
    analysis: ShotAnalysis = None

    @property
    def records(self):
        return self.analysis.listed if self.analysis else 0

    @property
    def samples(self):
        return LANES * self.words


@dataclass
class CaseResult:
    beats: list
    counters: dict
    shots: list
    fifo_peak: float
    decisions: list = field(default_factory=list)


@dataclass
class PassTiming:
    start_cycle: int
    words: int
    last_cycle: int
    epoch: int
    release_latest: int
    release_earliest: int
    free_exact: int = None


class PairTracker:
    """Bounds of the second pass that decide the skip rule, in core cycles."""

    def __init__(self, as_built=False):
        self.as_built = as_built
        self.analysed = []
        self.free_latest = 0
        self.free_earliest = 0

    def decide(self, start_cycle, epoch):
        if len(self.analysed) < 2:
            return True, "free"
        held = self.analysed[-2]
        first_write = start_cycle + FIRST_WRITE_EARLIEST
        if held.release_latest + SKIP_MARGIN <= first_write:
            return True, "free by margin"
        spaced = start_cycle - held.start_cycle >= 2 * SHOT_WORDS and held.words == SHOT_WORDS
        if spaced and held.release_latest <= first_write:
            return True, "free at minimum spacing"
        last_write = start_cycle + FIRST_WRITE_LATEST
        if held.epoch == epoch and held.release_earliest >= last_write + SKIP_MARGIN:
            return False, "held by margin"
        if held.epoch == epoch and held.free_exact is not None:
            if start_cycle + FIRST_WRITE_EDGE >= held.free_exact:
                return True, "free at the as-built release"
            return False, "held at the as-built release"
        raise AmbiguousTiming(
            f"shot at cycle {start_cycle}: pair of the shot at cycle {held.start_cycle} is released "
            f"between cycles {held.release_earliest} and {held.release_latest}, first write "
            f"between {first_write} and {last_write}")

    def close(self, shot, last_cycle, epoch, listed, window_enable):
        start_latest = max(last_cycle + LIST_LATEST, self.free_latest)
        release_latest = start_latest + CYCLES_PER_RETURN * listed
        start_earliest = max(last_cycle + LIST_EARLIEST, self.free_earliest)
        reads = WINDOW_BEATS if window_enable else 1
        release_earliest = start_earliest + reads * listed
        # Exact only when the pass surely starts at its list time
        free_exact = None
        if self.as_built and window_enable and listed and self.free_latest <= last_cycle + LIST_EARLIEST:
            free_exact = last_cycle + PASS_START + RETURN_CYCLES_WINDOW * listed + RELEASE_CYCLES
        self.free_latest = release_latest
        self.free_earliest = release_earliest
        self.analysed.append(PassTiming(shot.start_cycle, shot.words, last_cycle, epoch,
                                        release_latest, release_earliest, free_exact))


def run_case(case):
    registers = Registers(case.templates)
    for address, data in case.register_writes:
        registers.write(address, data)
    mode = registers.mode

    tracker = PairTracker(case.as_built)
    beats = []
    shots = []
    counters = {"SHOTS": 0, "SKIPPED_SHOTS": 0, "DROPPED_RECORDS": 0, "OVERFLOW_SHOTS": 0}
    fifo_level = 0.0
    fifo_peak = 0.0
    fifo_time = 0.0
    drain_rate = READY_DUTY / FABRIC_PERIOD

    current = None
    samples = []
    overrange = []
    cycle = 0
    epoch = 0
    time_ns = 0.0

    def close_shot(last_cycle, last_time):
        nonlocal fifo_level, fifo_peak, fifo_time
        shot = current
        if not shot.analysed:
            return
        settings = registers.modes[shot.mode]
        template = registers.templates[(shot.mode << 5) | shot.channel]
        shot.analysis = analyse_shot(samples, overrange, template, settings,
                                     shot.window_enable, shot.channel, shot.mode,
                                     shot.number & 0xFF)
        tracker.close(shot, last_cycle, epoch, shot.analysis.listed, shot.window_enable)
        if shot.analysis.more:
            counters["OVERFLOW_SHOTS"] += 1
        beats.extend(shot.analysis.beats)
        # Every beat of the shot is taken as written at once at the earliest list time
        write_time = last_time + LIST_EARLIEST * CORE_PERIOD[MODE_HR]
        fifo_level = max(0.0, fifo_level - drain_rate * (write_time - fifo_time))
        fifo_time = write_time
        fifo_level += len(shot.analysis.beats)
        fifo_peak = max(fifo_peak, fifo_level)

    last_time = 0.0
    for word in case.words:
        if word.switch:
            if current is not None:
                raise StimulusError(f"switch at cycle {cycle} while shot {current.number} is open")
            mode = word.switch_mode
            epoch += 1
        if word.shot_start:
            if current is not None:
                close_shot(cycle - 1, last_time)
            shot = ShotResult(counters["SHOTS"], mode, word.channel, cycle, 0, registers.window_enable)
            shot.analysed, shot.decision = tracker.decide(cycle, epoch)
            if not shot.analysed:
                counters["SKIPPED_SHOTS"] += 1
            counters["SHOTS"] += 1
            shots.append(shot)
            current = shot
            samples = []
            overrange = []
        if current is not None:
            samples.extend(word.samples)
            overrange.extend((word.overrange >> lane) & 1 for lane in range(LANES))
            current.words += 1
            if current.words == SHOT_WORDS:
                close_shot(cycle, time_ns)
                current = None
        last_time = time_ns
        time_ns += CORE_PERIOD[mode]
        cycle += 1
    if current is not None:
        raise StimulusError(f"shot {current.number} is still open at the end of the stimulus")

    if fifo_peak > FIFO_LIMIT:
        raise StimulusError(f"record FIFO estimate reaches {fifo_peak:.0f} beats")
    for name in counters:
        counters[name] &= 0xFFFF
    decisions = [shot.decision for shot in shots]
    return CaseResult(beats, counters, shots, fifo_peak, decisions)
