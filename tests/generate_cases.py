#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the reference model."""

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import edp_model as edp  # noqa: E402
from model.edp_model import LANES, MODE_HR, MODE_LR, SHOT_WORDS, TAPS, ModeSettings, Word  # noqa: E402

CASES_DIRECTORY = ROOT / "tests" / "cases"
BOXCAR_CHANNEL = 31


# Pulse shapes and templates

def pulse(t, rise, decay):
    if t < 0:
        return math.exp(-0.5 * (t / rise) ** 2)
    return math.exp(-t / decay)


def pulse_shape(mode, channel):
    # LR samples are 2.5 ns against 1.79 ns in HR, so the same pulse is narrower
    scale = 1.0 if mode == MODE_HR else 400.0 / 560.0
    rise = (0.8 + 0.06 * (channel % 7)) * scale
    decay = (1.5 + 0.12 * (channel % 11)) * scale
    return rise, decay


def template_word(taps_oldest_first):
    word = 0
    for k in range(TAPS):
        word |= (taps_oldest_first[TAPS - 1 - k] & 0xF) << (4 * k)
    return word


def pulse_template(rise, decay, undershoot):
    peak = max(1, round(2.5 * rise))
    taps = [round(7 * pulse(i - peak, rise, decay)) for i in range(TAPS)]
    if undershoot:
        taps[TAPS - 1] = -1
    return template_word(taps)


def realistic_templates(boxcar=False):
    templates = []
    for mode in (MODE_HR, MODE_LR):
        for channel in range(32):
            if boxcar and channel == BOXCAR_CHANNEL:
                templates.append(template_word([7] * TAPS))
            else:
                rise, decay = pulse_shape(mode, channel)
                templates.append(pulse_template(rise, decay, channel % 4 == 3))
    return templates


# Signal synthesis

def add_pulse(values, position, amplitude, shape):
    rise, decay = shape
    low = max(0, math.floor(position - 6 * rise))
    high = min(len(values), math.ceil(position + 12 * decay))
    for n in range(low, high):
        values[n] += amplitude * pulse(n - position, rise, decay)


def add_flat(values, start, width, height, edge=(0.25, 0.6, 0.9), tail=(0.8, 0.55, 0.35, 0.2, 0.1, 0.05)):
    for offset, fraction in enumerate(reversed(edge)):
        n = start - 1 - offset
        if 0 <= n < len(values):
            values[n] += fraction * height
    for n in range(max(0, start), min(len(values), start + width)):
        values[n] += height
    for offset, fraction in enumerate(tail):
        n = start + width + offset
        if 0 <= n < len(values):
            values[n] += fraction * height


def quantize(rng, values, noise):
    samples = []
    overrange = []
    for value in values:
        if noise:
            value += rng.gauss(0.0, noise)
        code = math.floor(value + 0.5)
        samples.append(max(0, min(edp.SAMPLE_MAX, code)))
        overrange.append(int(code > edp.SAMPLE_MAX))
    return samples, overrange


def spread(rng, count, first, last, spacing):
    slot = (last - first) / count
    if slot < spacing:
        raise ValueError("returns do not fit at this spacing")
    return [first + index * slot + rng.uniform(0.0, slot - spacing) for index in range(count)]


# Traffic of one case

class Traffic:
    def __init__(self, seed, first_mode, window_enable, settings, templates):
        self.seed = seed
        self.rng = random.Random(seed)
        # afe_channel counts only with the shot start, so every other word carries noise there
        self.channel_rng = random.Random(seed + 1000000)
        self.first_mode = first_mode
        self.mode = first_mode
        self.window_enable = window_enable
        self.settings = settings
        self.templates = templates
        self.words = []
        self.switch_to = None
        self.as_built = False
        self.notes = []
        self.checks = []

    def register_writes(self):
        writes = self.settings[MODE_HR].register_writes(MODE_HR)
        writes += self.settings[MODE_LR].register_writes(MODE_LR)
        writes.append((edp.ADDRESS_CONTROL, edp.control_word(self.first_mode, self.window_enable)))
        return writes

    def case(self):
        return edp.Case(list(self.templates), self.register_writes(), list(self.words), self.as_built)

    def _next_word(self, **fields):
        if not fields.get("shot_start"):
            fields["channel"] = self.channel_rng.randrange(32)
        if self.switch_to is not None:
            fields.update(switch=1, switch_mode=self.switch_to)
            self.switch_to = None
        self.words.append(Word(**fields))

    def idle(self, count):
        for _ in range(count):
            self._next_word()

    def switch(self, mode):
        if not self.words:
            raise ValueError("the first segment's mode is set by the registers")
        self.switch_to = mode
        self.mode = mode

    def emit(self, channel, samples, overrange):
        for w in range(len(samples) // LANES):
            lanes = range(LANES * w, LANES * w + LANES)
            bits = sum(overrange[n] << (n - LANES * w) for n in lanes)
            self._next_word(samples=tuple(samples[n] for n in lanes), overrange=bits,
                            shot_start=int(w == 0), channel=channel)

    def analyse(self, channel, samples, overrange, settings_mode=None):
        settings = self.settings[self.mode if settings_mode is None else settings_mode]
        template = self.templates[(self.mode << 5) | channel]
        return edp.analyse_shot(samples, overrange, template, settings, self.window_enable,
                                channel, self.mode, 0)

    def shape(self, channel):
        return pulse_shape(self.mode, channel)

    def render(self, channel, words, ambient, noise, returns=(), flats=()):
        values = [float(ambient)] * (LANES * words)
        for position, amplitude in returns:
            add_pulse(values, position, amplitude, self.shape(channel))
        for start, width, height in flats:
            add_flat(values, start, width, height)
        return quantize(self.rng, values, noise)

    def random_shot(self, channel, count, words=SHOT_WORDS, early=False, amplitude=(250.0, 900.0),
                    early_amplitude=(600.0, 900.0), spacing=100, ambient=(15.0, 60.0), noise=(1.5, 3.5)):
        rng = self.rng
        for _ in range(200):
            returns = []
            first = 40.0
            if early:
                returns.append((rng.uniform(1.0, 8.0), rng.uniform(*early_amplitude)))
                first = spacing
            late = count - len(returns)
            if late:
                positions = spread(rng, late, first, LANES * words - 12, spacing)
                returns += [(position, rng.uniform(*amplitude)) for position in positions]
            samples, overrange = self.render(channel, words, rng.uniform(*ambient), rng.uniform(*noise), returns)
            if any(overrange):
                continue
            if len(self.analyse(channel, samples, overrange).returns) == count:
                self.emit(channel, samples, overrange)
                return
        raise RuntimeError(f"no shot with {count} returns on channel {channel}")

    def checked_shot(self, channel, words, ambient, noise, returns=(), flats=(), check=None):
        for _ in range(200):
            samples, overrange = self.render(channel, words, ambient, noise, returns, flats)
            analysis = self.analyse(channel, samples, overrange)
            if check is None or check(analysis, samples, overrange):
                self.emit(channel, samples, overrange)
                return analysis
        raise RuntimeError(f"shot on channel {channel} fails its check")


def standard_settings(**changes):
    settings = ModeSettings(gain_threshold=900, gain_hold=16, cfar_scale=48, cfar_offset=256,
                            start_threshold=4096, split_delta=256, buffer_shift=2)
    for name, value in changes.items():
        setattr(settings, name, value)
    return settings


def new_traffic(seed, first_mode, window_enable, hr, lr, templates=None):
    return Traffic(seed, first_mode, window_enable, [hr, lr], templates or realistic_templates())


def none_skipped(result):
    return result.counters["SKIPPED_SHOTS"] == 0


def eight_records_each(result):
    return all(shot.records == 8 for shot in result.shots)


# Cases

def workload(seed, mode):
    traffic = new_traffic(seed, mode, 1, standard_settings(), standard_settings(start_threshold=3000))
    rng = traffic.rng
    for _ in range(20):
        traffic.random_shot(rng.randrange(32), 8, early=True)
    traffic.notes.append("Sustained shots 256 words apart, eight returns each, one in words 0 to 2.")
    traffic.checks += [none_skipped, eight_records_each]
    return traffic


def hr_workload(seed):
    return workload(seed, MODE_HR)


def lr_workload(seed):
    return workload(seed, MODE_LR)


def gain_step(seed):
    hr = standard_settings(gain_threshold=150, gain_hold=4)
    lr = standard_settings(gain_threshold=120, gain_hold=4, start_threshold=3000)
    traffic = new_traffic(seed, MODE_HR, 0, hr, lr)
    rng = traffic.rng
    for mode in (MODE_HR, MODE_LR):
        if mode == MODE_LR:
            traffic.switch(MODE_LR)
            traffic.idle(16)
        threshold = traffic.settings[mode].gain_threshold
        events = [("return", factor, lane) for factor in (1.5, 5.0) for lane in range(LANES)]
        events += [("overrange", 0.0, lane) for lane in range(LANES)]
        for shot in range(3):
            channel = rng.randrange(32)
            chosen = events[4 * shot:4 * shot + 4]
            positions = [4 * (16 + 64 * slot) + 2 + rng.uniform(-0.3, 0.3) for slot in range(len(chosen))]
            for _ in range(200):
                returns = [(positions[slot], factor * threshold)
                           for slot, (kind, factor, _) in enumerate(chosen) if kind == "return"]
                samples, overrange = traffic.render(channel, SHOT_WORDS, 20.0, 1.5, returns)
                placed = True
                for slot, (kind, _, lane) in enumerate(chosen):
                    if kind != "return":
                        continue
                    low = int(positions[slot]) - 8
                    first = next(n for n in range(low, low + 16) if samples[n] > threshold)
                    shift = (lane - first) % LANES
                    if shift:
                        placed = False
                        positions[slot] += shift
                if not placed or any(overrange) or max(samples) > 0.9 * edp.SAMPLE_MAX:
                    continue
                near = [position for position, _ in returns]
                quiet = [n for n in range(len(samples)) if not any(abs(n - p) < 12 for p in near)]
                if any(samples[n] > threshold for n in quiet):
                    continue
                for slot, (kind, _, lane) in enumerate(chosen):
                    if kind == "overrange":
                        overrange[4 * (16 + 64 * slot) + lane] = 1
                traffic.emit(channel, samples, overrange)
                break
            else:
                raise RuntimeError("gain-step events could not be placed")
    traffic.idle(64)
    traffic.notes.append("Each shot holds four gain-step events 64 words apart from word 16: "
                         "returns peaking at 1.5 and 5 times gain_threshold with the first sample "
                         "over it in lane 0 to 3, and overrange bits on ambient samples in lane 0 to 3.")
    return traffic


def mode_switch(seed):
    traffic = new_traffic(seed, MODE_HR, 1, standard_settings(), standard_settings(start_threshold=3000))
    rng = traffic.rng
    for segment in range(101):
        if segment:
            traffic.switch(MODE_LR if traffic.mode == MODE_HR else MODE_HR)
            if rng.random() < 0.3:
                traffic.idle(rng.randrange(1, 24))
        for _ in range(2 if rng.random() < 0.3 else 1):
            traffic.random_shot(rng.randrange(32), rng.randint(1, 4), early=rng.random() < 0.5)
    traffic.notes.append("100 HR/LR switches after full shots, one or two shots per segment.")
    traffic.checks.append(none_skipped)
    return traffic


def resets(seed):
    traffic = new_traffic(seed, MODE_HR, 1, standard_settings(), standard_settings(start_threshold=3000))
    rng = traffic.rng
    for _ in range(24):
        traffic.random_shot(rng.randrange(32), rng.randint(1, 2), words=128, spacing=80)
    traffic.idle(SHOT_WORDS)
    traffic.notes.append("Shots of 128 words with one or two returns; the last shot is closed by its 256th word.")
    return traffic


def short_traffic(seed, mode, window_enable):
    traffic = new_traffic(seed, mode, window_enable, standard_settings(), standard_settings(start_threshold=3000))
    rng = traffic.rng
    for index in range(12):
        traffic.random_shot(index * 5 % 32, rng.randint(1, 3), early=index % 3 == 0)
    traffic.notes.append(f"Twelve {edp.MODE_NAMES[mode]} shots 256 words apart on channels 0, 5, 10 and on, "
                         "with one to three returns each.")
    return traffic


def template_race(seed):
    traffic = short_traffic(seed, MODE_HR, 0)

    # Negative LR thresholds, so every sample of a silent shot is detected
    traffic.settings[MODE_LR] = standard_settings(cfar_offset=-1, start_threshold=-1)
    traffic.switch(MODE_LR)
    traffic.idle(16)

    def one_whole_return(analysis, samples, overrange):
        entries = analysis.returns
        return len(entries) == 1 and entries[0].start == 0 and entries[0].end == LANES * SHOT_WORDS - 1

    traffic.checked_shot(11, SHOT_WORDS, 0.0, 0.0, check=one_whole_return)
    traffic.idle(64)
    traffic.notes.append("The last shot (LR) is silent under negative LR thresholds: one return spans "
                         "all 1,024 samples, so its width is held at 1,023 and its peak is sample 0.")
    return traffic


def reset_lr(seed):
    return short_traffic(seed, MODE_LR, 1)


def registers(seed):
    rng = random.Random(seed)
    templates = []
    for _ in range(64):
        while True:
            word = rng.getrandbits(64)
            if max(edp.coefficients(word)) >= 2:
                templates.append(word)
                break
    settings = standard_settings()
    traffic = new_traffic(seed, MODE_HR, 1, settings, standard_settings(), templates)
    for mode in (MODE_HR, MODE_LR):
        if mode == MODE_LR:
            traffic.switch(MODE_LR)
        for channel in range(32):
            samples = [0] * (LANES * SHOT_WORDS)
            samples[300 + 8 * channel] = 600
            traffic.emit(channel, samples, [0] * len(samples))
    traffic.notes.append("Random templates; every {mode, channel} gets a shot with an impulse of 600 codes "
                         "on a zero ambient, so its records and windows show its coefficients.")
    return traffic


def review(seed):
    hr = standard_settings()
    lr = standard_settings(cfar_scale=8, cfar_offset=1500, start_threshold=3000)
    traffic = new_traffic(seed, MODE_HR, 1, hr, lr)
    rng = traffic.rng

    # R8: alternating channels, ambient 4 to 1, a return at word 3
    def at_word_three(analysis, samples, overrange):
        return len(analysis.returns) == 1 and 12 <= analysis.returns[0].start <= 24

    for index in range(4):
        channel = 6 + index % 2
        ambient = 120.0 if channel == 6 else 30.0
        taps = edp.coefficients(traffic.templates[channel])
        rise, decay = traffic.shape(channel)
        delay = TAPS - 1 - max(1, round(2.5 * rise))
        gain = sum(taps[k] * pulse(delay - k, rise, decay) for k in range(TAPS))
        amplitude = (2.5 * hr.start_threshold - ambient * sum(taps)) / gain
        traffic.checked_shot(channel, SHOT_WORDS, ambient, 2.0, [(13.5, amplitude)], check=at_word_three)
    traffic.notes.append("R8: shots 0 to 3 alternate channels 6 and 7 with ambient 120 and 30 and a return "
                         "at word 3 at 2.5 times start_threshold.")

    # R4: minimum spacing, eight returns, one in words 0 to 2
    for _ in range(4):
        traffic.random_shot(rng.randrange(32), 8, early=True)
    traffic.notes.append("R4: shots 4 to 7 at minimum spacing with eight returns each.")

    # R6: eight strong returns, then two returns six samples apart
    traffic.random_shot(12, 8, amplitude=(850.0, 940.0), ambient=(20.0, 40.0))

    def split_pair(analysis, samples, overrange):
        peaks = [entry.peak_first for entry in analysis.returns]
        near = [p for p in peaks if 480 <= p <= 540]
        return len(analysis.returns) == 4 and len(near) == 2 and 4 <= near[1] - near[0] <= 8

    traffic.checked_shot(13, SHOT_WORDS, 30.0, 2.0, [(200.0, 500.0), (500.0, 600.0), (506.0, 500.0), (800.0, 400.0)],
                         check=split_pair)
    traffic.notes.append("R6: shot 8 has eight returns near 900 codes; shot 9 has returns at samples 500 "
                         "and 506 that are split at their valley.")

    # Wide returns at minimum spacing, in LR
    traffic.switch(MODE_LR)

    def two_wide(analysis, samples, overrange):
        widths = sorted(entry.end - entry.start + 1 for entry in analysis.returns)
        return len(analysis.returns) == 8 and widths[-2] >= 150

    short = [(position, rng.uniform(300.0, 600.0)) for position in (60.0, 140.0, 620.0, 700.0, 780.0, 980.0)]
    traffic.checked_shot(20, SHOT_WORDS, 40.0, 2.0, short, flats=[(220, 160, 300.0), (420, 160, 360.0)],
                         check=two_wide)
    for _ in range(3):
        traffic.random_shot(rng.randrange(32), 8, early=True)
    traffic.notes.append("Shot 10 (LR) has two returns about 160 samples wide and six short ones; "
                         "shots 11 to 13 follow at minimum spacing with eight returns each.")

    # A shot that closes just before a switch, with a return between the LR and HR thresholds
    channel = 9
    chosen = None
    for step in range(40, 400, 5):
        samples, overrange = traffic.render(channel, SHOT_WORDS, 100.0, 0.0, [(1010.0, float(step))])
        own = traffic.analyse(channel, samples, overrange)
        other = traffic.analyse(channel, samples, overrange, settings_mode=MODE_HR)
        if own.returns and not other.returns:
            chosen = (chosen or []) + [step]
    if not chosen:
        raise RuntimeError("no amplitude between the LR and HR thresholds")
    middle = chosen[len(chosen) // 2]
    traffic.checked_shot(channel, SHOT_WORDS, 100.0, 0.0, [(1010.0, float(middle))],
                         check=lambda analysis, samples, overrange: len(analysis.returns) == 1)
    traffic.switch(MODE_HR)
    traffic.random_shot(rng.randrange(32), 3)
    traffic.notes.append(f"Shot 14 (LR) closes just before the switch to HR with a return of {middle} codes "
                         "at sample 1010, detected with the LR settings and not with the HR settings.")

    # R4 at the release itself: the shot after a short one claims the pair of eight windowed
    # returns one cycle before and exactly when the second pass as built frees it
    traffic.as_built = True
    boundary = (edp.PASS_START - 1 + edp.RETURN_CYCLES_WINDOW * edp.RETURNS + edp.RELEASE_CYCLES
                - edp.FIRST_WRITE_EDGE)
    for words in (boundary - 1, boundary):
        traffic.idle(400)
        traffic.random_shot(rng.randrange(32), 8, early=True)
        traffic.random_shot(rng.randrange(32), 1, words=words, spacing=60)
        traffic.random_shot(rng.randrange(32), 2)
    traffic.idle(64)
    traffic.notes.append(f"Shots 16 to 21 (HR) are two groups of a shot with eight returns, a shot closed early "
                         f"after {boundary - 1} or {boundary} words, and a third shot, whose first buffer write "
                         "comes one cycle before or exactly when the second pass as built releases the first "
                         "shot's pair (the specification, section Shot timing and buffer pairs: cycles 13 to "
                         "164 of the second shot, then the last window word's capture), so shot 18 is skipped "
                         "and shot 21 is analysed.")
    traffic.checks += [
        lambda result: [shot.analysed for shot in result.shots].count(False) == 1,
        lambda result: result.shots[18].decision == "held at the as-built release",
        lambda result: result.shots[21].decision == "free at the as-built release",
    ]
    return traffic


def stalls(seed):
    hr = standard_settings(cfar_scale=8, cfar_offset=2000, start_threshold=6000)
    traffic = new_traffic(seed, MODE_HR, 1, hr, standard_settings(), realistic_templates(boxcar=True))
    rng = traffic.rng
    box = BOXCAR_CHANNEL

    def short_shot(words, level):
        samples = [rng.randrange(15, 25) for _ in range(LANES * words)]
        for n in range(1, min(4, len(samples))):
            samples[n] = level
        return samples

    def emit_short(words, level, expect):
        samples = short_shot(words, level)
        overrange = [0] * len(samples)
        found = len(traffic.analyse(box, samples, overrange).returns)
        if found != expect:
            raise RuntimeError(f"short shot of {words} words has {found} returns")
        traffic.emit(box, samples, overrange)

    traffic.random_shot(3, 1)
    traffic.idle(320)
    traffic.random_shot(5, 10, spacing=90)
    emit_short(1, 700, 1)
    emit_short(9, 800, 1)
    # Shot 4 starts 340 words after shot 2, when shot 1's pass has released its pair by 50 cycles
    traffic.idle(340 - 1 - 9)
    emit_short(2, 600, 1)
    traffic.random_shot(box, 2, words=100, spacing=90, amplitude=(150.0, 300.0))
    traffic.random_shot(7, 1)
    traffic.idle(320)
    emit_short(9, 650, 1)
    traffic.random_shot(8, 1)
    traffic.idle(320)
    traffic.random_shot(11, 9, spacing=90)
    traffic.idle(64)
    traffic.notes.append("Shot 1 has ten returns and shot 9 nine (more flag, OVERFLOW_SHOTS 2). "
                         "Shots 2 (1 word), 3 (9 words), 4 (2 words), 5 (100 words) and 7 (9 words) "
                         "are closed early by the next shot start.")
    traffic.notes.append("Shot 3 is skipped: it starts one word after shot 2, while the second pass must "
                         "still read the raw windows of shot 1's eight returns (64 buffer reads).")
    traffic.notes.append("The case writes fewer than 240 beats in all, so no rec_ready stall can fill the record FIFO.")
    traffic.checks += [
        lambda result: len(result.beats) < 240,
        lambda result: [shot.analysed for shot in result.shots].count(False) == 1 and not result.shots[3].analysed,
        lambda result: result.counters["OVERFLOW_SHOTS"] == 2,
    ]
    return traffic


def clipped(seed):
    hr = standard_settings(cfar_scale=8, cfar_offset=2000, start_threshold=6000)
    lr = standard_settings(cfar_scale=8, cfar_offset=3000, start_threshold=8000, buffer_shift=0)
    traffic = new_traffic(seed, MODE_HR, 1, hr, lr, realistic_templates(boxcar=True))
    rng = traffic.rng
    clip = 1060.0
    widths = [1, 2, 3, 4, 5, 6, 8, 10, 13, 16, 20, 25, 30, 35, 40]
    edges = [(1, 4), (8, 40), (40, 1), (3, 16), (20, 2)]

    for shot, (first, last) in enumerate(edges):
        channel = rng.randrange(31)
        middle = widths[3 * shot:3 * shot + 3]
        flats = [(0, first, clip), (1024 - last, last, clip)]
        flats += [(250 + 250 * index, width, clip) for index, width in enumerate(middle)]
        ambient = 30.0

        def every_clip(analysis, samples, overrange, flats=flats):
            expected = sum(width for _, width, _ in flats)
            return sum(overrange) == expected

        traffic.checked_shot(channel, SHOT_WORDS, ambient, 2.0, flats=flats, check=every_clip)
    traffic.notes.append("Shots 0 to 4 carry returns clipped at 1023 with overrange, 1 to 40 samples long, "
                         "at word 0, at word 255 and in the middle.")

    def has_plateau(analysis, samples, overrange):
        return (not any(overrange)) and sum(entry.peak_last > entry.peak_first for entry in analysis.returns) >= 2

    for shot in range(2):
        channel = 2 + 2 * shot
        flats = [(150 + 200 * index, width, 650.0) for index, width in enumerate((6, 14, 20, 26, 30))]
        traffic.checked_shot(channel, SHOT_WORDS, 30.0, 0.0, flats=flats, check=has_plateau)
    traffic.notes.append("Shots 5 and 6 are noise-free flat tops at 680 codes without overrange, "
                         "so the filter output has plateaus.")

    traffic.switch(MODE_LR)

    def saturated_buffer(analysis, samples, overrange):
        return (not any(overrange)) and any(value == edp.BUFFER_MAX for value in analysis.scaled) and len(analysis.returns) >= 3

    traffic.checked_shot(BOXCAR_CHANNEL, SHOT_WORDS, 30.0, 2.0, flats=[(200, 8, 900.0), (500, 3, 700.0), (800, 12, 500.0)],
                         check=saturated_buffer)
    traffic.checked_shot(BOXCAR_CHANNEL, SHOT_WORDS, 30.0, 2.0, flats=[(0, 6, clip), (400, 25, clip), (1014, 10, clip)])
    traffic.notes.append("Shots 7 and 8 are LR on the boxcar template of channel 31 with buffer_shift 0, "
                         "so strong returns saturate the 16-bit buffer word without overrange.")

    traffic.switch(MODE_HR)
    marked_shots(traffic, 8)
    traffic.notes.append("Shots 9 to 16 (HR) have eight returns each and single overrange bits, with the codes "
                         "unchanged, at the first, last or a middle sample of the odd or the even returns, "
                         "with the last sample of a marked return in every lane.")
    noisy_tops(traffic, 6)
    traffic.notes.append("Shots 17 to 22 (HR) have noisy flat tops, on which a running peak in lane 0, 1 or 2 "
                         "is followed by lower samples within split_delta and later by a higher one.")
    return traffic


def marked_shots(traffic, count):
    # An overrange bit changes no sample, so the returns stay where the model found them
    rng = traffic.rng
    ends = [0] * LANES
    for shot in range(count):
        channel = rng.randrange(31)
        for _ in range(200):
            returns = [(position, rng.uniform(400.0, 900.0)) for position in spread(rng, 8, 40.0, 1010.0, 100)]
            samples, overrange = traffic.render(channel, SHOT_WORDS, rng.uniform(15.0, 60.0), 2.0, returns)
            found = traffic.analyse(channel, samples, overrange).returns
            if not any(overrange) and len(found) == 8:
                break
        else:
            raise RuntimeError("no shot with eight returns for the overrange marks")
        for index, entry in enumerate(found):
            if index % 2 != shot % 2:
                continue
            place = (shot // 2 + index // 2) % 3
            if place == 0 or ends[entry.end % LANES] < 2:
                position = entry.end
                ends[entry.end % LANES] += 1
            elif place == 1:
                position = entry.start
            else:
                position = rng.randint(entry.start, entry.end)
            overrange[position] = 1
        traffic.emit(channel, samples, overrange)
    if min(ends) < 2:
        raise RuntimeError(f"overrange marks at return ends by lane: {ends}")


def superseded_peaks(filtered, detected, split_delta):
    # Words where a return's running peak in lane j leads three lower lanes no deeper than
    # split_delta, and a later sample of the same return passes it before any deeper dip
    counts = [0] * (LANES - 1)
    n = 0
    while n < len(filtered):
        if not detected[n]:
            n += 1
            continue
        end = n
        while end + 1 < len(filtered) and detected[end + 1]:
            end += 1
        peak = None
        for m in range(n, end + 1):
            value = filtered[m]
            lane = m % LANES
            if peak is not None and value <= peak:
                continue
            peak = value
            if lane == LANES - 1 or m + LANES - 1 - lane > end:
                continue
            rest = filtered[m + 1:m + LANES - lane]
            if not all(peak - split_delta <= other < peak for other in rest):
                continue
            for later in filtered[m + LANES - lane:end + 1]:
                if later > peak:
                    counts[lane] += 1
                    break
                if peak - later > split_delta:
                    break
        n = end + 1
    return counts


def noisy_tops(traffic, count):
    rng = traffic.rng
    totals = [0] * (LANES - 1)
    for shot in range(count):
        channel = rng.randrange(31)
        flats = [(start, rng.randint(60, 140), rng.uniform(250.0, 700.0)) for start in (60, 300, 540, 780)]

        def superseded(analysis, samples, overrange):
            found = superseded_peaks(analysis.filtered, analysis.detected, traffic.settings[traffic.mode].split_delta)
            return not any(overrange) and min(found) >= 2 and len(analysis.returns) <= 8

        analysis = traffic.checked_shot(channel, SHOT_WORDS, 30.0, 5.0, flats=flats, check=superseded)
        found = superseded_peaks(analysis.filtered, analysis.detected, traffic.settings[traffic.mode].split_delta)
        totals = [total + value for total, value in zip(totals, found)]
    if min(totals) < 12:
        raise RuntimeError(f"superseded running peaks by lane: {totals}")


CASES = [
    ("hr_workload", 1101, hr_workload),
    ("lr_workload", 1102, lr_workload),
    ("gain_step", 1103, gain_step),
    ("mode_switch", 1104, mode_switch),
    ("resets", 1105, resets),
    ("review", 1106, review),
    ("registers", 1107, registers),
    ("stalls", 1108, stalls),
    ("clipped", 1109, clipped),
    ("template_race", 1110, template_race),
    ("reset_lr", 1111, reset_lr),
]


# Files

def write_list(path, header, entries, digits, counted=True, notes=()):
    lines = [header]
    lines += [f"// {note}" for note in notes]
    if counted:
        lines.append(f"{len(entries):0{digits}x}")
    lines += [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def skip_note(result):
    kinds = {}
    for decision in result.decisions:
        kinds[decision] = kinds.get(decision, 0) + 1
    parts = ", ".join(f"{count} {name}" for name, count in sorted(kinds.items()))
    rule = "at a 50-cycle margin or at minimum spacing"
    if any("as-built" in decision for decision in kinds):
        rule = "at a 50-cycle margin, at minimum spacing or at the second pass's as-built release"
    return f"Skip rule {rule} (the specification, section Shot timing and buffer pairs): {parts}."


def write_case(name, seed, builder):
    traffic = builder(seed)
    case = traffic.case()
    result = edp.run_case(case)
    if result.counters["DROPPED_RECORDS"]:
        raise RuntimeError(f"{name} drops records")
    for index, check in enumerate(traffic.checks):
        if not check(result):
            raise RuntimeError(f"{name} fails its check {index}")

    folder = CASES_DIRECTORY / name
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by tests/generate_cases.py with seed {seed}; do not edit."
    notes = traffic.notes + [skip_note(result), f"Record FIFO estimate at 50% rec_ready: at most {result.fifo_peak:.0f} beats."]

    write_list(folder / "templates.hex", header, case.templates, 16, counted=False)
    write_list(folder / "registers.hex", header,
               [(address << 32) | (data & 0xFFFFFFFF) for address, data in case.register_writes], 12)
    write_list(folder / "stimulus.hex", header, [word.encode() for word in case.words], 16, notes=notes)
    write_list(folder / "expected.hex", header, [(last << 64) | data for last, data in result.beats], 17)
    counters = [result.counters[key] for key in ("SHOTS", "SKIPPED_SHOTS", "DROPPED_RECORDS", "OVERFLOW_SHOTS")]
    write_list(folder / "counters.hex", header, counters, 4, counted=False)
    shots = [((shot.number & 0xFF) << 15) | (shot.records << 11) | shot.samples for shot in result.shots]
    write_list(folder / "shots.hex", header, shots, 6)

    records = sum(shot.records for shot in result.shots)
    print(f"{name}: {len(result.shots)} shots, {records} returns, {len(result.beats)} beats, "
          f"{len(case.words)} words, {result.counters['SKIPPED_SHOTS']} skipped")
    return result


def main():
    selected = set(sys.argv[1:])
    for name, seed, builder in CASES:
        if not selected or name in selected:
            write_case(name, seed, builder)


if __name__ == "__main__":
    main()
