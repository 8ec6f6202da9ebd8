#!/usr/bin/env python3
"""Stimulus and expected outputs for the front-end unit test (input stage, template store, matched
filter and CFAR), computed from the formulas of the specification."""

import argparse
import random

LANES = 4
SAMPLE_MAX = 1023
SHOT_WORDS = 256
WINDOW = 32
GUARD = 8
START_WORDS = (WINDOW + GUARD) // LANES
FILTER_BITS = 19
BUFFER_BITS = 16

# Edges from the AFE register to each checked output
GAIN_LATENCY = 2
CFAR_LATENCY = 9


def mask(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = mask(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficients(template, taps):
    return [signed(template >> (4 * k), 4) for k in range(taps)]


def default_settings():
    return {
        "gain_threshold": [900, 900],
        "gain_hold": [16, 16],
        "cfar_scale": [48, 48],
        "cfar_offset": [256, 256],
        "start_threshold": [4096, 4096],
        "buffer_shift": [2, 2],
    }


class Scenario:
    """Cycle list as the testbench drives it: line t is captured at edge t."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.items = []
        self.settings = default_settings()
        self.armed = 0
        self.mode = 0
        self.remaining = 0

    def apply_settings(self, **changes):
        for name, value in changes.items():
            self.settings[name] = list(value)
        self.items.append(("S", {name: list(value) for name, value in self.settings.items()}))

    def cycle(self, samples=(0, 0, 0, 0), overrange=(0, 0, 0, 0), start=0, channel=0, clear=0,
              access=None):
        line = {
            "samples": list(samples),
            "overrange": list(overrange),
            "start": start,
            "channel": channel,
            "armed": self.armed,
            "mode": self.mode,
            "clear": clear,
            "access": access,
        }
        self.items.append(("C", line))
        if start and self.armed:
            self.remaining = SHOT_WORDS - 1
        elif self.remaining:
            self.remaining -= 1
        return line

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def drain(self):
        """Idle until the open shot has closed and its last word has left the CFAR."""
        while self.remaining:
            self.cycle()
        self.idle(CFAR_LATENCY + 4)

    def lines(self):
        return [item for kind, item in self.items if kind == "C"]


def noisy_word(rng, level, pulses, index):
    samples = []
    for lane in range(LANES):
        n = LANES * index + lane
        value = rng.randint(0, level)
        for center, amplitude, width in pulses:
            distance = abs(n - center)
            if distance <= width:
                value += amplitude * (width + 1 - distance) // (width + 1)
        samples.append(min(value, SAMPLE_MAX))
    return samples


def shot(scenario, channel, length, level=40, pulse_count=3, overrange_rate=0.0, words=None):
    rng = scenario.random
    pulses = [(rng.randint(0, LANES * SHOT_WORDS - 1), rng.randint(80, 1400), rng.randint(1, 8))
              for _ in range(pulse_count)]
    for index in range(length):
        if words is not None:
            samples = words(index)
        else:
            samples = noisy_word(rng, level, pulses, index)
        overrange = [int(s == SAMPLE_MAX or rng.random() < overrange_rate) for s in samples]
        scenario.cycle(samples, overrange, start=int(index == 0), channel=channel)


def template_write(scenario, address, half, value):
    scenario.cycle(access={"write": 1, "address": address, "half": half, "data": value})


def build(scenario, taps):
    rng = scenario.random
    templates = [rng.getrandbits(64) for _ in range(64)]
    templates[0] = int("7" * 16, 16)
    templates[1] = int("8" * 16, 16)
    templates[2] = int("87" * 8, 16)
    templates[3] = 0x1
    templates[32] = int("8" * 16, 16)
    templates[33] = int("78" * 8, 16)

    # Templates written while disarmed, then a few read back
    scenario.idle(3)
    for address in range(64):
        for half in range(2):
            template_write(scenario, address, half, (templates[address] >> (32 * half)) & 0xFFFFFFFF)
            scenario.idle(3)
    for address in (0, 5, 33, 63):
        for half in range(2):
            scenario.cycle(access={"write": 0, "address": address, "half": half, "data": 0})
            scenario.idle(3)

    # Disarmed: shot starts and gain triggers are ignored
    scenario.apply_settings(gain_threshold=[200, 300], gain_hold=[4, 6])
    scenario.idle(2)
    shot(scenario, 4, 12, level=1023)
    scenario.idle(6)

    # Armed but before the first shot start: gain stays low
    scenario.armed = 1
    scenario.idle(2)
    for _ in range(4):
        scenario.cycle([1023, 1023, 1023, 1023], [1, 1, 1, 1])
    scenario.idle(6)

    # Full shots back to back, then a gap past the 256th word
    for channel in (7, 8, 9):
        shot(scenario, channel, SHOT_WORDS, overrange_rate=0.01)
    for index in range(20):
        scenario.cycle(noisy_word(rng, 40, [], index))
    scenario.drain()

    # Short spacing, with accesses meeting shot-start reads
    lengths = [1, 1, 2, 3, 1, 4, 5, 9, 10, 11, 12, 13, 40, 1, 2]
    for length in lengths:
        channel = rng.randint(0, 31)
        shot(scenario, channel, length, level=200, pulse_count=2)
    scenario.drain()

    # Template write in the same cycle as a shot-start read of that word: the shot uses the old word,
    # and the next shot of the channel the new one
    scenario.cycle([10, 20, 30, 40], start=1, channel=12)
    scenario.cycle([5, 6, 7, 8], access={"write": 1, "address": 12, "half": 0, "data": 0x76543210})
    scenario.cycle([1, 2, 3, 4])
    scenario.cycle([1, 2, 3, 4])
    scenario.cycle([1, 2, 3, 4], access={"write": 0, "address": 12, "half": 0, "data": 0})
    scenario.idle(2)
    shot(scenario, 12, 30)
    # Read-back in the cycle after a shot-start read, and a write held back by consecutive reads
    scenario.cycle([100, 0, 0, 0], start=1, channel=13)
    scenario.cycle([0, 0, 0, 0], start=1, channel=14)
    scenario.cycle([0, 50, 0, 0], access={"write": 0, "address": 14, "half": 1, "data": 0})
    scenario.cycle([0, 0, 0, 0], start=1, channel=15)
    scenario.cycle([0, 0, 0, 0], start=1, channel=16)
    scenario.cycle([0, 0, 0, 0], start=1, channel=17,
                   access={"write": 1, "address": 17, "half": 1, "data": 0x12345678})
    scenario.cycle([0, 0, 0, 0], start=1, channel=17)
    scenario.idle(3)
    shot(scenario, 17, 20)
    scenario.drain()

    # Extreme coefficients with full-scale samples
    scenario.apply_settings(buffer_shift=[0, 0], start_threshold=[0, 0])
    full = lambda index: [SAMPLE_MAX] * LANES
    alternate = lambda index: [SAMPLE_MAX if (index + lane) % 2 else 0 for lane in range(LANES)]
    for channel in (0, 1, 2):
        shot(scenario, channel, 30, words=full)
        shot(scenario, channel, 30, words=alternate)
    scenario.drain()
    scenario.apply_settings(buffer_shift=[3, 1])
    for channel in (0, 1):
        shot(scenario, channel, 16, words=full)
    scenario.drain()

    # Equal threshold: y = x = 100 everywhere, mean 100, threshold 100 + offset
    constant = lambda index: [100] * LANES
    scenario.apply_settings(cfar_scale=[16, 16], cfar_offset=[0, 0], start_threshold=[99, 99],
                            buffer_shift=[0, 0])
    shot(scenario, 3, 40, words=constant)
    scenario.drain()
    scenario.apply_settings(cfar_offset=[mask(-1, FILTER_BITS), 0], start_threshold=[100, 100])
    shot(scenario, 3, 40, words=constant)
    scenario.drain()

    # Gain step at 1.5 and 5 times the threshold in every lane, at the threshold, and overrange
    scenario.apply_settings(gain_threshold=[200, 300], gain_hold=[4, 6])
    scenario.idle(2)
    shot(scenario, 5, 1, words=lambda index: [0, 0, 0, 0])
    scenario.drain()
    for value in (300, 1000, 200, 201):
        for lane in range(LANES):
            samples = [0] * LANES
            samples[lane] = value
            scenario.cycle(samples)
            scenario.idle(7)
    for lane in range(LANES):
        overrange = [0] * LANES
        overrange[lane] = 1
        scenario.cycle([0] * LANES, overrange)
        scenario.idle(7)
    for gap in (0, 1, 2, 3, 4, 5):
        scenario.cycle([0, 0, 1000, 0])
        scenario.idle(gap)
        scenario.cycle([0, 300, 0, 0])
        scenario.idle(8)
    scenario.apply_settings(gain_hold=[0, 6])
    scenario.idle(2)
    scenario.cycle([1000, 1000, 1000, 1000], [1, 1, 1, 1])
    scenario.idle(6)
    scenario.apply_settings(gain_hold=[1, 6])
    scenario.idle(2)
    scenario.cycle([1000, 0, 0, 0])
    scenario.cycle([0, 0, 0, 0])
    scenario.cycle([1000, 0, 0, 0])
    scenario.cycle([1000, 0, 0, 0])
    scenario.idle(4)
    # Gain step inside a shot, and disarming while the flag is high
    shot(scenario, 6, 24, words=lambda index: [0, 0, 1000 if index in (3, 9, 10) else 0, 0])
    scenario.drain()
    scenario.apply_settings(gain_hold=[20, 6])
    scenario.idle(2)
    scenario.cycle([1000, 0, 0, 0])
    scenario.idle(3)
    scenario.armed = 0
    scenario.idle(4)
    scenario.cycle([1000, 0, 0, 0])
    scenario.idle(4)

    # Mode switch to LR with other settings
    scenario.mode = 1
    scenario.apply_settings(cfar_scale=[40, 24], cfar_offset=[300, mask(-2000, FILTER_BITS)],
                            start_threshold=[5000, mask(-100, FILTER_BITS)], buffer_shift=[2, 1],
                            gain_threshold=[900, 500], gain_hold=[8, 3])
    scenario.idle(3)
    scenario.armed = 1
    scenario.idle(3)
    scenario.cycle([600, 0, 0, 0])
    scenario.idle(3)
    for channel in (0, 1, 6):
        shot(scenario, channel, SHOT_WORDS, overrange_rate=0.005)
    shot(scenario, 9, 100)
    scenario.drain()

    # Core-only clear: the shot number starts again from zero
    scenario.armed = 0
    scenario.idle(4)
    for _ in range(3):
        scenario.cycle(clear=1)
    scenario.idle(4)
    scenario.mode = 0
    scenario.apply_settings(cfar_scale=[48, 48], cfar_offset=[256, 256],
                            start_threshold=[4096, 4096], buffer_shift=[2, 2])
    scenario.idle(2)
    scenario.armed = 1
    scenario.idle(2)

    # Random traffic with random settings per mode
    for block in range(6):
        scenario.apply_settings(
            cfar_scale=[rng.randint(0, 255), rng.randint(0, 255)],
            cfar_offset=[mask(rng.randint(-30000, 30000), FILTER_BITS) for _ in range(2)],
            start_threshold=[mask(rng.randint(-60000, 60000), FILTER_BITS) for _ in range(2)],
            buffer_shift=[rng.randint(0, 3), rng.randint(0, 3)],
            gain_threshold=[rng.randint(100, 1023), rng.randint(100, 1023)],
            gain_hold=[rng.randint(0, 20), rng.randint(0, 20)])
        scenario.idle(2)
        scenario.armed = 1
        scenario.idle(2)
        for _ in range(5):
            length = rng.choice([SHOT_WORDS, SHOT_WORDS, rng.randint(1, 60), rng.randint(60, 255)])
            shot(scenario, rng.randint(0, 31), length, level=rng.randint(0, 300),
                 pulse_count=rng.randint(0, 6), overrange_rate=0.01)
            if rng.random() < 0.3:
                for index in range(rng.randint(1, 20)):
                    scenario.cycle(noisy_word(rng, 100, [], index))
        scenario.drain()
        scenario.armed = 0
        scenario.idle(3)
        scenario.mode = rng.randint(0, 1)
    scenario.idle(20)
    return templates


def evaluate(scenario, taps, flip_sign):
    """Expected outputs after each edge, from the specification."""
    items = scenario.items
    lines = scenario.lines()
    count = len(lines)
    settings_at = []
    settings = default_settings()
    for kind, item in items:
        if kind == "S":
            settings = item
        else:
            settings_at.append(settings)

    for line in lines:
        line["expect_gain"] = 0
        line["expect_done"] = 0
        line["expect_read"] = None
        line["expect_word"] = None
        line["request"] = 0
        line["held"] = None

    memory = [None] * 64
    template_reads = lambda t: t >= 0 and lines[t]["start"] and lines[t]["armed"]

    # Access port: served at the first edge without a shot-start read in the cycle before it
    busy_until = -1
    shots = []
    current = None
    shot_open = False
    next_index = 0
    shot_count = 0

    def close(shot_record):
        if shot_record is not None:
            shots.append(shot_record)

    for t in range(count):
        line = lines[t]
        access = line["access"]
        if access is not None:
            assert t > busy_until, "access request at line %d while busy" % t
            line["request"] = 1
            serve = t
            while template_reads(serve - 1):
                serve += 1
            done = serve + 1
            assert done < count
            for held in range(t, done + 1):
                assert held == t or lines[held]["access"] is None
                lines[held]["held"] = access
            address = access["address"]
            shift = 32 * access["half"]
            if access["write"]:
                old = memory[address] if memory[address] is not None else 0
                memory[address] = (old & ~(0xFFFFFFFF << shift)) | (access["data"] << shift)
            else:
                assert memory[address] is not None
                lines[done]["expect_read"] = (memory[address] >> shift) & 0xFFFFFFFF
            lines[done]["expect_done"] = 1
            busy_until = done

        accept = line["start"] and line["armed"]
        clear_next = t + 1 < count and lines[t + 1]["clear"]
        if clear_next:
            assert not accept and not shot_open
            shot_open = False
            close(current)
            current = None
            shot_count = 0
            next_index = 0
            continue
        if accept:
            close(current)
            address = (line["mode"] << 5) | line["channel"]
            assert memory[address] is not None, "template %d unwritten" % address
            current = {
                "number": shot_count,
                "mode": line["mode"],
                "channel": line["channel"],
                "template": memory[address],
                "lines": [t],
                "settings": settings_at[t],
            }
            shot_count = (shot_count + 1) % 256
            shot_open = True
            next_index = 1
        elif shot_open:
            current["lines"].append(t)
            next_index += 1
            if next_index == SHOT_WORDS:
                shot_open = False
                close(current)
                current = None
    close(current)

    # Shots through the filter and the CFAR
    for record in shots:
        config = record["settings"]
        mode = record["mode"]
        for t in range(record["lines"][0], min(record["lines"][-1] + CFAR_LATENCY + 1, count)):
            for name in ("cfar_scale", "cfar_offset", "start_threshold", "buffer_shift"):
                assert settings_at[t][name] == config[name], "setting changed during a shot"
        weights = coefficients(record["template"], taps)
        if flip_sign:
            weights[0] = -weights[0]
        x = []
        for t in record["lines"]:
            x.extend(lines[t]["samples"])
        n_samples = len(x)
        y = [sum(weights[k] * x[n - k] for k in range(taps) if n - k >= 0) for n in range(n_samples)]
        scale = config["cfar_scale"][mode]
        offset = signed(config["cfar_offset"][mode], FILTER_BITS)
        start_threshold = signed(config["start_threshold"][mode], FILTER_BITS)
        shift = config["buffer_shift"][mode]
        detect = []
        for n in range(n_samples):
            if n < WINDOW + GUARD:
                threshold = start_threshold
            else:
                window_sum = sum(y[n - GUARD - WINDOW:n - GUARD])
                mean = window_sum >> 5
                threshold = ((mean * scale) >> 4) + offset
            detect.append(int(y[n] > threshold))
        y16 = [max(-32768, min(32767, value >> shift)) for value in y]
        for index, t in enumerate(record["lines"]):
            edge = t + CFAR_LATENCY
            assert edge < count, "scenario too short for the pipeline"
            lanes = range(LANES * index, LANES * index + LANES)
            lines[edge]["expect_word"] = {
                "first": int(index == 0),
                "index": index,
                "mode": mode,
                "channel": record["channel"],
                "number": record["number"],
                "samples": lines[t]["samples"],
                "overrange": lines[t]["overrange"],
                "y": [y[n] for n in lanes],
                "y16": [y16[n] for n in lanes],
                "detect": sum(detect[n] << (n - LANES * index) for n in lanes),
            }

    # Gain step, flop by flop
    enabled = request = hold_count = flag = 0
    for e in range(count):
        if lines[e]["clear"]:
            enabled = request = hold_count = flag = 0
        else:
            previous = lines[e - 1] if e > 0 else None
            if previous is None:
                armed = accept = hit = 0
                mode = 0
            else:
                armed = previous["armed"]
                accept = previous["start"] and armed
                mode = previous["mode"]
                threshold = settings_at[e]["gain_threshold"][mode]
                hit = any(s > threshold for s in previous["samples"]) or any(previous["overrange"])
            hold = settings_at[e]["gain_hold"][mode]
            allowed = armed and (enabled or accept)
            next_enabled = int(bool(allowed))
            next_request = int(bool(allowed and hit))
            if not armed:
                hold_count = flag = 0
            elif request:
                hold_count = hold
                flag = int(hold != 0)
            elif hold_count:
                flag = int(hold_count != 1)
                hold_count -= 1
            enabled, request = next_enabled, next_request
        lines[e]["expect_gain"] = flag
    return shots


def hexfield(value, bits):
    return "%x" % mask(value, bits)


def write(path, scenario, taps, seed, flip_sign):
    with open(path, "w") as out:
        out.write("# generated by front_reference.py, taps %d, seed %d%s\n"
                  % (taps, seed, ", coefficient 0 negated" if flip_sign else ""))
        for kind, item in scenario.items:
            if kind == "S":
                fields = []
                for name, bits in (("gain_threshold", 10), ("gain_hold", 8), ("cfar_scale", 8),
                                   ("cfar_offset", FILTER_BITS), ("start_threshold", FILTER_BITS),
                                   ("buffer_shift", 2)):
                    fields += [hexfield(item[name][0], bits), hexfield(item[name][1], bits)]
                out.write("1 " + " ".join(fields) + "\n")
                continue
            line = item
            held = line["held"] or {"write": 0, "address": 0, "half": 0, "data": 0}
            sample_word = sum(s << (10 * lane) for lane, s in enumerate(line["samples"]))
            overrange_word = sum(o << lane for lane, o in enumerate(line["overrange"]))
            fields = [
                hexfield(sample_word, 40), hexfield(overrange_word, 4), hexfield(line["start"], 1),
                hexfield(line["channel"], 5), hexfield(line["armed"], 1), hexfield(line["mode"], 1),
                hexfield(line["clear"], 1), hexfield(line["request"], 1),
                hexfield(held["write"], 1), hexfield(held["address"], 6), hexfield(held["half"], 1),
                hexfield(held["data"], 32),
                hexfield(line["expect_gain"], 1), hexfield(line["expect_done"], 1),
                hexfield(line["expect_read"] is not None, 1),
                hexfield(line["expect_read"] or 0, 32),
            ]
            word = line["expect_word"]
            if word is None:
                fields += ["0"] * 16
            else:
                word_samples = sum(s << (10 * lane) for lane, s in enumerate(word["samples"]))
                word_overrange = sum(o << lane for lane, o in enumerate(word["overrange"]))
                fields += ["1", hexfield(word["first"], 1), hexfield(word["index"], 8),
                           hexfield(word["mode"], 1), hexfield(word["channel"], 5),
                           hexfield(word["number"], 8), hexfield(word_samples, 40),
                           hexfield(word_overrange, 4)]
                fields += [hexfield(value, FILTER_BITS) for value in word["y"]]
                fields += [hexfield(value, BUFFER_BITS) for value in word["y16"]]
            fields.append(hexfield(word["detect"] if word else 0, 4))
            out.write("0 " + " ".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip-sign", action="store_true",
                        help="negate coefficient 0 in the reference, so that the test must fail")
    parser.add_argument("output")
    arguments = parser.parse_args()
    scenario = Scenario(arguments.seed)
    build(scenario, arguments.taps)
    shots = evaluate(scenario, arguments.taps, arguments.flip_sign)
    write(arguments.output, scenario, arguments.taps, arguments.seed, arguments.flip_sign)
    lines = scenario.lines()
    words = sum(1 for line in lines if line["expect_word"])
    detected = sum(bin(line["expect_word"]["detect"]).count("1") for line in lines if line["expect_word"])
    print("front_reference: %d cycles, %d shots, %d words, %d detected cells, %d gain cycles"
          % (len(lines), len(shots), words, detected, sum(line["expect_gain"] for line in lines)))


if __name__ == "__main__":
    main()
