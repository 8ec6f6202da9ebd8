#!/usr/bin/env python3
"""First-pass reference and stimulus for the first-pass unit test."""

import argparse
import os
import random
import re

LANES = 4
SHOT_WORDS = 256
RETURNS = 8
Y_MIN = -(1 << 18)
Y_MAX = (1 << 18) - 1


def package_taps():
    text = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../rtl/edp_pkg.sv")).read()
    return int(re.search(r"localparam int TAPS = (\d+);", text).group(1))


def overrange_span(overrange):
    taps = package_taps()
    return [int(any(overrange[max(0, n - taps + 1):n + 1])) for n in range(len(overrange))]


def find_returns(detect, y, overrange, delta, closed_at=None):
    """Return detection of the specification, section First pass."""
    returns = []
    closed_at = [] if closed_at is None else closed_at
    is_open = False
    falling = False
    start = peak = peak_first = peak_last = valley = valley_index = 0
    flag = 0
    for n, (d, value, o) in enumerate(zip(detect, y, overrange)):
        if not d:
            if is_open:
                returns.append((start, n - 1, peak_first, peak_last, peak, flag))
                closed_at.append(n)
            is_open = False
        elif not is_open:
            is_open = True
            start = n
            peak = value
            peak_first = peak_last = n
            falling = False
            flag = o
        elif not falling:
            if value > peak:
                peak = value
                peak_first = peak_last = n
            elif value == peak:
                peak_last = n
            elif peak - value > delta:
                falling = True
                valley = value
                valley_index = n
            flag |= o
        else:
            if value < valley:
                valley = value
                valley_index = n
                flag |= o
            elif value - valley > delta:
                returns.append((start, valley_index, peak_first, peak_last, peak, flag))
                closed_at.append(n)
                start = valley_index + 1
                peak = value
                peak_first = peak_last = n
                falling = False
                flag = o
            else:
                flag |= o
    if is_open:
        returns.append((start, len(y) - 1, peak_first, peak_last, peak, flag))
        closed_at.append(len(y) - 1)
    return returns


def clamp(value):
    return max(Y_MIN, min(Y_MAX, value))


def make_waveform(rng, samples, delta):
    """Runs of detected samples with plateaus, dips around delta and extremes."""
    detect = []
    y = []
    level = rng.randint(-1000, 5000)
    style = rng.choice(["runs", "runs", "scatter", "long", "sparse", "sparse"])
    while len(y) < samples:
        if style == "scatter":
            detect.append(rng.random() < 0.55)
            level = clamp(level + rng.randint(-3 * delta - 50, 3 * delta + 50))
            y.append(level)
            continue
        if style == "runs":
            quiet = rng.choice([0, 1, 1, 2, 5, 20])
            length = rng.choice([1, 2, 3, 5, 8, 13, 30])
        elif style == "sparse":
            quiet = rng.randint(20, 300)
            length = rng.randint(1, 30)
        else:
            quiet = rng.choice([1, 100])
            length = rng.randint(50, 400)
        for _ in range(quiet):
            detect.append(False)
            y.append(rng.randint(-300, 300))
        for _ in range(length):
            step = rng.choice([0, 0, 1, -1, delta, -delta, delta + 1, -delta - 1,
                               rng.randint(-4 * delta - 9, 4 * delta + 9),
                               rng.randint(-200000, 200000)])
            if rng.random() < 0.01:
                level = rng.choice([Y_MIN, Y_MAX])
            else:
                level = clamp(level + step)
            detect.append(True)
            y.append(level)
    return detect[:samples], y[:samples]


def triple_close_words(delta):
    """A four-word shot whose words 1 and 3 list three returns each, the most one word can."""
    peak = 20 * delta + 1000
    valley = 100
    rise = valley + delta + 1
    # Word 1 splits, closes, reopens and closes (lanes 0, 1 and 3); word 3
    # splits, closes, reopens and stays open to the shot end.
    detect = [1, 1, 1, 1,
              1, 0, 1, 0,
              1, 1, 1, 1,
              1, 0, 1, 1]
    y = [0, peak, valley + 5, valley,
         rise, 0, 7, 0,
         0, peak, valley, valley,
         rise, 0, 5, 6]
    return [bool(d) for d in detect], y


def raw_word(detect, overrange, sample):
    word = 0
    for lane in range(LANES):
        word |= (overrange[lane] << 10 | sample[lane]) << (11 * lane)
        word |= detect[lane] << (44 + lane)
    return word


def filter_word(y16):
    word = 0
    for lane in range(LANES):
        word |= (y16[lane] & 0xFFFF) << (16 * lane)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shots", type=int, default=150)
    parser.add_argument("--out", default=".")
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one expected entry, so that the test must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    split_delta = [rng.choice([0, 1, 17, 256, 3000]), rng.choice([0, 5, 256, 40000, 65535])]

    # Shots: words, gap after the shot (0 = next shot start at once)
    shots = []
    for number in range(args.shots):
        mode = rng.randint(0, 1)
        kind = rng.random()
        if number == 0:
            words = 4
        elif kind < 0.5:
            words = SHOT_WORDS
        elif kind < 0.65:
            words = rng.randint(1, 6)
        else:
            words = rng.randint(7, SHOT_WORDS - 1)
        gap = rng.choice([0, 0, 0, 1, 3, 40]) if words < SHOT_WORDS else rng.choice([0, 0, 2])
        samples = words * LANES
        if number == 0:
            mode = 0
            detect, y = triple_close_words(split_delta[0])
        else:
            detect, y = make_waveform(rng, samples, split_delta[mode])
        overrange = [int(rng.random() < 0.05) for _ in range(samples)]
        sample = [rng.randint(0, 1023) for _ in range(samples)]
        y16 = [rng.randint(-32768, 32767) for _ in range(samples)]
        shots.append(dict(number=number % 256, mode=mode, channel=rng.randint(0, 31),
                          words=words, gap=gap, detect=detect, y=y, overrange=overrange,
                          sample=sample, y16=y16))

    # Cycle stream and pair choice (specification, Shot timing and buffer pairs)
    lines = []
    releases = {}
    held_until = [-1, -1]
    last_pair = 1
    analysed = []
    skipped = []
    start_lines = []
    line = 0
    for shot in shots:
        start_lines.append(line)
        line += shot["words"] + shot["gap"]
    for position, shot in enumerate(shots):
        take_line = len(lines)
        pair = 1 - last_pair
        if take_line <= held_until[pair]:
            skipped.append(shot["number"])
            shot["pair"] = None
        else:
            shot["pair"] = pair
            last_pair = pair
            hold = shot["words"] + rng.choice([80, 80, 90, 100, 120, 160, 250, 450])
            # Sometimes release in the very cycle in which the shot after
            # next checks this pair: that shot must still be skipped.
            if position + 2 < len(shots) and rng.random() < 0.3:
                coincident = start_lines[position + 2] - take_line
                if coincident >= shot["words"] + 80:
                    hold = coincident
            held_until[pair] = take_line + hold
            releases[take_line + hold] = releases.get(take_line + hold, 0) | (1 << pair)
            analysed.append(shot)
        for w in range(shot["words"]):
            lanes = range(LANES * w, LANES * w + LANES)
            lines.append(dict(valid=1, first=int(w == 0), index=w, mode=shot["mode"],
                              channel=shot["channel"], number=shot["number"],
                              y=[shot["y"][n] for n in lanes],
                              y16=[shot["y16"][n] for n in lanes],
                              sample=[shot["sample"][n] for n in lanes],
                              overrange=[shot["overrange"][n] for n in lanes],
                              detect=[int(shot["detect"][n]) for n in lanes]))
        for _ in range(shot["gap"]):
            lines.append(None)
    end_line = max(list(releases) + [len(lines)]) + 20
    while len(lines) < end_line:
        lines.append(None)

    # Mode in effect, one line ahead: a switch waits for an empty pipeline, so
    # it always equals the mode of the next word to reach the tracker
    ahead = [0] * len(lines)
    upcoming = 0
    for cycle in range(len(lines) - 1, -1, -1):
        ahead[cycle] = upcoming
        if lines[cycle] is not None:
            upcoming = lines[cycle]["mode"]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as out:
        out.write(f"{split_delta[0]:x} {split_delta[1]:x} {len(lines):x}\n")
        for cycle, line in enumerate(lines):
            release = releases.get(cycle, 0)
            if line is None:
                out.write("0 " * 26 + f"{release:x} {ahead[cycle]:x}\n")
                continue
            fields = [line["valid"], line["first"], line["index"], line["mode"],
                      line["channel"], line["number"]]
            fields += [value & 0x7FFFF for value in line["y"]]
            fields += [value & 0xFFFF for value in line["y16"]]
            fields += line["sample"] + line["overrange"] + line["detect"] + [release, ahead[cycle]]
            out.write(" ".join(f"{value:x}" for value in fields) + "\n")

    statistics = dict(returns=0, listed=0, more=0, splits=0, plateaus=0, open_at_end=0,
                      triple_words=0, short=0)
    corrupted = not args.corrupt
    with open(os.path.join(args.out, "writes.txt"), "w") as writes, \
            open(os.path.join(args.out, "lists.txt"), "w") as lists:
        for shot in analysed:
            delta = split_delta[shot["mode"]]
            closed_at = []
            span = overrange_span(shot["overrange"])
            returns = find_returns(shot["detect"], shot["y"], span, delta, closed_at)
            listed = returns[:RETURNS]
            more = int(len(returns) > RETURNS)
            statistics["returns"] += len(returns)
            statistics["listed"] += len(listed)
            statistics["more"] += more
            statistics["short"] += int(shot["words"] < SHOT_WORDS)
            samples = shot["words"] * LANES
            ends = [entry[1] for entry in returns]
            statistics["open_at_end"] += int(samples - 1 in ends and shot["detect"][-1])
            statistics["plateaus"] += sum(1 for entry in returns if entry[3] != entry[2])
            statistics["splits"] += sum(1 for a, b in zip(returns, returns[1:]) if b[0] == a[1] + 1)
            per_word = {}
            for n in closed_at:
                per_word[n // LANES] = per_word.get(n // LANES, 0) + 1
            statistics["triple_words"] += sum(1 for count in per_word.values() if count >= 3)
            lists.write(f"{shot['pair']:x} {shot['number']:x} {shot['mode']:x} "
                        f"{shot['channel']:x} {shot['words']:x} {len(listed):x} {more:x}\n")
            for entry in listed:
                start, end, peak_first, peak_last, peak, flag = entry
                if not corrupted:
                    peak += 1
                    corrupted = True
                lists.write(f"{start:x} {end:x} {peak_first:x} {peak_last:x} "
                            f"{peak & 0x7FFFF:x} {flag:x}\n")
            readback = sorted({0, shot["words"] - 1} |
                              {rng.randrange(shot["words"]) for _ in range(6)})
            lists.write(f"{len(readback):x}\n")
            words = []
            for w in range(shot["words"]):
                lanes = range(LANES * w, LANES * w + LANES)
                raw = raw_word([int(shot["detect"][n]) for n in lanes],
                               [shot["overrange"][n] for n in lanes],
                               [shot["sample"][n] for n in lanes])
                filtered = filter_word([shot["y16"][n] for n in lanes])
                words.append((raw, filtered))
                writes.write(f"{shot['pair']:x} {w:x} {raw:x} {filtered:x}\n")
            for w in readback:
                lists.write(f"{w:x} {words[w][0]:x} {words[w][1]:x}\n")

    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(f"{len(analysed):x} {len(skipped):x} {statistics['more']:x}\n")
        for number in skipped:
            summary.write(f"{number:x}\n")

    print(f"seed {args.seed}: split_delta {split_delta}, shots {len(shots)}, "
          f"analysed {len(analysed)}, skipped {len(skipped)}, cycles {len(lines)}, "
          + ", ".join(f"{key} {value}" for key, value in statistics.items()))


if __name__ == "__main__":
    main()
