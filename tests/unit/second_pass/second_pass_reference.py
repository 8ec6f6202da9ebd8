#!/usr/bin/env python3
"""Random banks and shot buffers for the second-pass unit testbench, with the FIFO entries expected."""

import argparse
import random
from pathlib import Path

SHOT_WORDS = 256
RETURNS = 8
WINDOW_BEATS = 8
SAMPLE_MAX = 32767
SAMPLE_MIN = -32768
FIFO_DEPTH = 256


# Second pass, as the specification states it

def filter_sample(filter_words, n):
    lane_value = (filter_words[n >> 2] >> (16 * (n & 3))) & 0xFFFF
    return lane_value - 0x10000 if lane_value & 0x8000 else lane_value


def measure(entry, filter_words, length):
    start, end, p, q, overrange = entry
    last = 4 * length - 1
    b = filter_sample(filter_words, p)
    read = [b]
    a = c = None
    if p > 0:
        a = filter_sample(filter_words, p - 1)
        read.append(a)
    if p < last:
        c = filter_sample(filter_words, p + 1)
        read.append(c)
    saturated = bool(overrange) or any(v in (SAMPLE_MIN, SAMPLE_MAX) for v in read)

    if saturated or q != p:
        range_value = 32 * (p + q)
    elif p == 0 or p == last:
        range_value = 64 * p
    else:
        numerator = c - a
        denominator = 2 * b - a - c
        fraction = 0
        if denominator > 0:
            magnitude = min(32, (32 * abs(numerator)) // denominator)
            fraction = magnitude if numerator >= 0 else -magnitude
        range_value = 64 * p + fraction

    width = min(end - start + 1, 1023)
    return range_value, b, width, saturated


def record_word(shot, index, entry, filter_words):
    range_value, amplitude, width, saturated = measure(entry, filter_words, shot["length"])
    more = shot["more"] and index == RETURNS - 1
    return ((shot["channel"] << 59)
            | (index << 56)
            | ((range_value & 0xFFFF) << 40)
            | ((amplitude & 0xFFFF) << 24)
            | (width << 14)
            | (int(saturated) << 13)
            | (int(more) << 12)
            | (int(shot["window"]) << 11)
            | (shot["mode"] << 10)
            | shot["number"])


def window_beats(peak_first, raw_words, length):
    window_start = max(0, min((peak_first >> 2) - 4, SHOT_WORDS - WINDOW_BEATS))
    beats = []
    for k in range(WINDOW_BEATS):
        word = window_start + k
        beat = 0
        if word < length:
            raw = raw_words[word]
            for lane in range(4):
                sample_and_overrange = (raw >> (11 * lane)) & 0x7FF
                detect = (raw >> (44 + lane)) & 1
                beat |= ((detect << 11) | sample_and_overrange) << (16 * lane)
        beats.append(beat)
    return beats


# Stimulus

def random_length(rng):
    choice = rng.random()
    if choice < 0.5:
        return SHOT_WORDS
    if choice < 0.65:
        return rng.randint(1, 4)
    return rng.randint(5, SHOT_WORDS - 1)


def random_peak(rng, last):
    choice = rng.random()
    if choice < 0.12:
        return 0
    if choice < 0.24:
        return last
    if choice < 0.36:
        return rng.randint(0, min(last, 20))
    if choice < 0.48:
        return rng.randint(max(0, last - 20), last)
    return rng.randint(0, last)


def set_sample(filter_words, n, value):
    shift = 16 * (n & 3)
    word = filter_words[n >> 2] & ~(0xFFFF << shift)
    filter_words[n >> 2] = word | ((value & 0xFFFF) << shift)


def shape_peak(rng, filter_words, p, last):
    """Writes p-1, p and p+1 with one of the cases the measurement treats differently."""
    case = rng.choice(["parabola", "parabola", "parabola", "flat", "falling", "saturated_peak",
                       "saturated_side", "extreme_swing", "capped", "random"])
    if case == "parabola":
        b = rng.randint(-2000, 30000)
        a = b - rng.randint(0, 3000)
        c = b - rng.randint(0, 3000)
    elif case == "flat":
        b = rng.randint(-1000, 1000)
        a = b
        c = b
    elif case == "falling":
        b = rng.randint(-1000, 1000)
        a = b + rng.randint(0, 500)
        c = b + rng.randint(0, 500)
    elif case == "saturated_peak":
        b = rng.choice([SAMPLE_MAX, SAMPLE_MIN])
        a = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
        c = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
    elif case == "saturated_side":
        b = rng.randint(0, 30000)
        a = rng.choice([SAMPLE_MAX, SAMPLE_MIN, b - 5])
        c = rng.choice([SAMPLE_MAX, SAMPLE_MIN, b - 7])
    elif case == "extreme_swing":
        b = rng.choice([SAMPLE_MAX - 1, SAMPLE_MIN + 1, 0])
        a = rng.choice([SAMPLE_MAX - 1, SAMPLE_MIN + 1])
        c = rng.choice([SAMPLE_MAX - 1, SAMPLE_MIN + 1])
    elif case == "capped":
        b = rng.randint(0, 20000)
        a = b - rng.randint(0, 5)
        c = b - rng.randint(500, 5000)
        if rng.random() < 0.5:
            a, c = c, a
    else:
        a = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
        b = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
        c = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
    for value, n in ((a, p - 1), (b, p), (c, p + 1)):
        if 0 <= n <= last:
            set_sample(filter_words, n, max(SAMPLE_MIN, min(SAMPLE_MAX, value)))


def random_shot(rng, number):
    length = random_length(rng)
    last = 4 * length - 1
    choice = rng.random()
    if choice < 0.1:
        count = 0
    elif choice < 0.4:
        count = RETURNS
    else:
        count = rng.randint(1, RETURNS)
    shot = {
        "length": length,
        "count": count,
        "more": int(count == RETURNS and rng.random() < 0.5),
        "mode": rng.randint(0, 1),
        "channel": rng.randint(0, 31),
        "number": number & 0xFF,
        "window": int(rng.random() < 0.6),
        "filter": [rng.getrandbits(64) for _ in range(SHOT_WORDS)],
        "raw": [rng.getrandbits(48) for _ in range(SHOT_WORDS)],
        "entries": [],
    }
    for _ in range(count):
        p = random_peak(rng, last)
        q = p if rng.random() < 0.7 else rng.randint(p, min(last, p + rng.choice([1, 3, 40])))
        start = p - min(p, rng.choice([0, 0, 1, 5, 300, 1023]))
        end = q + min(last - q, rng.choice([0, 0, 1, 5, 300, 1023]))
        if rng.random() < 0.05:
            start, end = 0, last
        overrange = int(rng.random() < 0.1)
        shot["entries"].append((start, end, p, q, overrange))
        shape_peak(rng, shot["filter"], p, last)
    return shot


def random_capacity(rng):
    if rng.random() < 0.6:
        return FIFO_DEPTH
    return rng.choice([0, 1, 2, 8, 9, 10, 17, 18, 30, 60, 100])


def build(seed, groups):
    rng = random.Random(seed)
    shots = []
    expected = []
    drops = 0
    number = 0
    for group in range(groups):
        stop_group = group > 0 and rng.random() < 0.15
        capacity = FIFO_DEPTH if stop_group else random_capacity(rng)
        free = capacity
        # A stop group must fit the FIFO whole, since the flush ends it at an unknown record
        group_shots = rng.randint(1, 3) if stop_group else rng.randint(1, 4)
        for position in range(group_shots):
            shot = random_shot(rng, number)
            number += 1
            shot["group_start"] = int(position == 0)
            shot["capacity"] = capacity
            shot["stop"] = int(stop_group)
            shot["stop_delay"] = rng.randint(0, 255)
            shot["raise_delay"] = rng.choice([0, 0, 1, 2, 5, 40, rng.randint(0, 255)])
            shot["expected_first"] = len(expected)
            shot["drops"] = 0
            for index, entry in enumerate(shot["entries"]):
                entries = [record_word(shot, index, entry, shot["filter"])]
                if shot["window"]:
                    entries += window_beats(entry[2], shot["raw"], shot["length"])
                if free >= len(entries):
                    free -= len(entries)
                    expected += entries
                else:
                    shot["drops"] += 1
                    if not stop_group:
                        drops += 1
            shot["expected_count"] = len(expected) - shot["expected_first"]
            shots.append(shot)
    return shots, expected, drops


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=200)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    shots, expected, drops = build(arguments.seed, arguments.groups)
    arguments.out.mkdir(parents=True, exist_ok=True)

    headers = []
    bookkeeping = []
    entries = []
    filter_words = []
    raw_words = []
    for shot in shots:
        headers.append(shot["length"]
                       | (shot["count"] << 9)
                       | (shot["more"] << 13)
                       | (shot["mode"] << 14)
                       | (shot["channel"] << 15)
                       | (shot["number"] << 20)
                       | (shot["window"] << 28)
                       | (shot["group_start"] << 29)
                       | (shot["capacity"] << 30)
                       | (shot["stop"] << 39)
                       | (shot["stop_delay"] << 40)
                       | (shot["raise_delay"] << 48))
        bookkeeping.append(shot["expected_first"]
                           | (shot["expected_count"] << 20)
                           | (shot["drops"] << 28))
        padded = shot["entries"] + [(0, 0, 0, 0, 0)] * (RETURNS - shot["count"])
        for start, end, p, q, overrange in padded:
            entries.append((start << 31) | (end << 21) | (p << 11) | (q << 1) | overrange)
        filter_words += shot["filter"]
        raw_words += shot["raw"]

    write_hex(arguments.out / "headers.hex", headers, 16)
    write_hex(arguments.out / "bookkeeping.hex", bookkeeping, 8)
    write_hex(arguments.out / "entries.hex", entries, 11)
    write_hex(arguments.out / "filter.hex", filter_words, 16)
    write_hex(arguments.out / "raw.hex", raw_words, 12)
    write_hex(arguments.out / "expected.hex", expected or [0], 16)
    write_hex(arguments.out / "totals.hex", [len(shots), len(expected), drops], 8)
    records = sum(shot["count"] for shot in shots)
    print(f"seed {arguments.seed}: {len(shots)} shots, {records} returns, "
          f"{len(expected)} FIFO entries expected, {drops} records dropped")


if __name__ == "__main__":
    main()
