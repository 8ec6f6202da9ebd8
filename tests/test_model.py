import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import edp_model as edp  # noqa: E402
from model.edp_model import ModeSettings, Return, Word  # noqa: E402

# A template with c0 = 1 and nothing else passes samples straight through, so y = x
IDENTITY = 0x1
N = 1024


def test_taps_come_from_the_package():
    text = (ROOT / "rtl" / "edp_pkg.sv").read_text()
    taps = int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text).group(1))
    assert edp.TAPS == taps
    assert edp.START_SAMPLES == 40


# Matched filter

def test_coefficient_fields_are_signed_nibbles():
    ignored = (0xF << (4 * edp.TAPS)) & ((1 << 64) - 1)
    template = 0x87F1 | ignored
    taps = edp.coefficients(template)
    assert taps[:4] == [1, -1, 7, -8]
    assert all(value == 0 for value in taps[4:])
    assert len(taps) == edp.TAPS


def test_filter_starts_from_an_empty_delay_line():
    assert edp.filter_samples([10, 0, 0, 5], [1, 2, 3]) == [10, 20, 30, 5]


def test_buffer_word_floors_and_saturates():
    assert edp.sat16(40000) == 32767
    assert edp.sat16(-40000) == -32768
    assert edp.sat16(1234) == 1234
    assert edp.buffer_words([-5, 131071, -131073, 7], 2) == [-2, 32767, -32768, 1]


# CFAR

def test_start_threshold_covers_words_0_to_9():
    settings = ModeSettings(cfar_scale=48, cfar_offset=256, start_threshold=4096)
    limits = edp.thresholds([1000] * 48, settings)
    assert limits[:40] == [4096] * 40
    # 32 samples of 1000: mean 1000, 3.0 x 1000 + 256
    assert limits[40] == 3256


def test_window_skips_the_guard_cells():
    settings = ModeSettings(cfar_scale=48, cfar_offset=256)
    limits = edp.thresholds(list(range(48)), settings)
    # cell 40 sees samples 0 to 31 (sum 496, mean 15), cell 41 sees 1 to 32 (sum 528, mean 16)
    assert limits[40] == 45 + 256
    assert limits[41] == 48 + 256


def test_negative_mean_shifts_toward_minus_infinity():
    settings = ModeSettings(cfar_scale=48, cfar_offset=256)
    # mean -100, -4800 >> 4 is -300
    assert edp.thresholds([-100] * 41, settings)[40] == -44
    settings.cfar_scale = 1
    # -3201 >> 5 is -101, -101 >> 4 is -7
    assert edp.thresholds([-101] + [-100] * 40, settings)[40] == -7 + 256


# First pass

def test_split_at_the_valley():
    filtered = [100, 500, 900, 600, 300, 700, 1000, 400]
    returns = edp.first_pass(filtered, [1] * 8, [0] * 8, 256)
    assert returns == [
        Return(start=0, end=4, peak_first=2, peak_last=2, peak=900, overrange=0),
        Return(start=5, end=7, peak_first=6, peak_last=6, peak=1000, overrange=0),
    ]


def test_no_split_within_the_delta():
    filtered = [100, 500, 900, 700, 650, 880, 800]
    returns = edp.first_pass(filtered, [1] * 7, [0] * 7, 256)
    assert len(returns) == 1
    assert (returns[0].peak_first, returns[0].peak_last) == (2, 2)


def test_equal_peak_after_a_shallow_dip_extends_the_plateau():
    filtered = [100, 500, 900, 700, 650, 900, 800]
    returns = edp.first_pass(filtered, [1] * 7, [0] * 7, 256)
    assert (returns[0].peak_first, returns[0].peak_last) == (2, 5)


def test_overrange_between_valley_and_split_stays_with_the_first_return():
    filtered = [900, 500, 600, 1000]
    overrange = [0, 0, 1, 0]
    returns = edp.first_pass(filtered, [1] * 4, overrange, 256)
    assert [(entry.start, entry.end, entry.overrange) for entry in returns] == [(0, 1, 1), (2, 3, 0)]


def test_equal_peaks_extend_the_plateau():
    filtered = [10, 50, 50, 40, 30]
    detected = [0, 1, 1, 1, 1]
    returns = edp.first_pass(filtered, detected, [0] * 5, 256)
    assert returns == [Return(start=1, end=4, peak_first=1, peak_last=2, peak=50, overrange=0)]


def test_open_return_closes_at_the_last_sample():
    returns = edp.first_pass([0, 0, 300, 400], [0, 0, 1, 1], [0] * 4, 256)
    assert (returns[0].start, returns[0].end, returns[0].peak_first) == (2, 3, 3)


# Second pass

def test_parabola_fraction():
    # num = 50, den = 150, 32 x 50 / 150 = 10.67, towards the higher neighbour
    assert edp.parabola_fraction(100, 200, 150) == 10
    assert edp.parabola_fraction(150, 200, 100) == -10
    assert edp.parabola_fraction(200, 200, 100) == -32
    assert edp.parabola_fraction(100, 100, 100) == 0
    assert edp.parabola_fraction(300, 200, 300) == 0


def test_interpolated_range():
    scaled = [0] * N
    scaled[400:403] = [300, 500, 200]
    entry = Return(400, 401, 401, 401, 500, 0)
    # num = -100, den = 500, f = -6
    assert edp.measure(entry, scaled) == edp.Measurement(64 * 401 - 6, 500, 2, 0)


def test_plateau_midpoint():
    scaled = [0] * N
    scaled[10:14] = [800, 800, 800, 800]
    entry = Return(8, 16, 10, 13, 3200, 0)
    assert edp.measure(entry, scaled).range == 32 * (10 + 13)


def test_peaks_at_the_shot_edges():
    scaled = [0] * N
    scaled[0] = 700
    scaled[N - 1] = 900
    assert edp.measure(Return(0, 0, 0, 0, 700, 0), scaled) == edp.Measurement(0, 700, 1, 0)
    assert edp.measure(Return(N - 3, N - 1, N - 1, N - 1, 900, 0), scaled).range == 64 * (N - 1)


def test_clipped_return_at_word_255():
    scaled = [0] * N
    scaled[N - 6:] = [9000] * 6
    entry = Return(N - 8, N - 1, N - 6, N - 1, 36000, 1)
    result = edp.measure(entry, scaled)
    assert result.saturated == 1
    assert result.range == 32 * (2 * N - 7)
    assert result.width == 8


def test_saturated_neighbour_without_overrange():
    scaled = [0] * N
    scaled[99:102] = [-32768, 30000, 100]
    result = edp.measure(Return(100, 101, 100, 100, 120000, 0), scaled)
    assert (result.saturated, result.range) == (1, 6400)


def test_width_is_held():
    scaled = [5] * N
    assert edp.measure(Return(0, N - 1, 7, 7, 5, 0), scaled).width == 1023


# Records

def test_window_clamp_at_both_ends():
    assert edp.window_start(5) == 0
    assert edp.window_start(40) == 6
    assert edp.window_start(1023) == 248
    assert edp.window_start(1000) == 246


def test_window_of_a_short_shot_is_zero_filled():
    samples = [1, 2, 3, 1023]
    beats = edp.window_beats(samples, [0, 0, 0, 1], [0, 1, 1, 1], 3)
    assert beats[0] == 1 | (0x802 << 16) | (0x803 << 32) | (0xFFF << 48)
    assert beats[1:] == [0] * 7


def test_record_layout():
    word = edp.record_word(channel=21, index=7, position=0xABCD, amplitude=-2, width=1023,
                           saturated=1, more=1, window=1, mode=1, shot=0x5A)
    assert word == (21 << 59) | (7 << 56) | (0xABCD << 40) | (0xFFFE << 24) | (1023 << 14) \
        | (1 << 13) | (1 << 12) | (1 << 11) | (1 << 10) | 0x5A


def test_more_flag_on_the_eighth_record():
    samples = [0] * N
    for index in range(9):
        samples[100 + 80 * index] = 400
    analysis = edp.analyse_shot(samples, [0] * N, IDENTITY, ModeSettings(buffer_shift=0), 0, 3, 0, 9)
    assert len(analysis.returns) == 9
    mores = [(word >> 12) & 1 for _, word in analysis.beats]
    assert mores == [0] * 7 + [1]


def test_stimulus_word_round_trip():
    word = Word((1, 1023, 512, 7), 0b1010, 1, 30, 1, 1)
    assert Word.decode(word.encode()) == word
    assert word.encode() >> 56 == 0b11


def test_settings_sign_extension():
    registers = edp.Registers()
    registers.write(0x0012 + 8, 0x7FFFF)
    registers.write(0x0013, 0x40000)
    registers.write(0x0010, 0x000A_0096)
    assert registers.modes[1].cfar_offset == -1
    assert registers.modes[0].start_threshold == -262144
    assert (registers.modes[0].gain_threshold, registers.modes[0].gain_hold) == (150, 10)


# Whole case

def shot_words(samples, channel=5):
    words = []
    for w in range(len(samples) // 4):
        words.append(Word(tuple(samples[4 * w:4 * w + 4]), 0, int(w == 0), channel))
    return words


def identity_case(words, window_enable=0):
    templates = [IDENTITY] * 64
    writes = ModeSettings(buffer_shift=0).register_writes(0)
    writes.append((edp.ADDRESS_CONTROL, edp.control_word(0, window_enable)))
    return edp.Case(templates, writes, words)


def test_one_return_through_the_chain():
    samples = [0] * N
    samples[400:403] = [300, 500, 200]
    result = edp.run_case(identity_case(shot_words(samples)))
    # threshold 256 on an empty window, so 300 and 500 are detected and 200 is not
    expected = edp.record_word(5, 0, 64 * 401 - 6, 500, 2, 0, 0, 0, 0, 0)
    assert result.beats == [(1, expected)]
    assert result.counters == {"SHOTS": 1, "SKIPPED_SHOTS": 0, "DROPPED_RECORDS": 0, "OVERFLOW_SHOTS": 0}


def eight_returns():
    samples = [0] * N
    for index in range(8):
        samples[100 + 100 * index] = 400
    return samples


def test_shot_after_a_one_word_shot_is_skipped():
    words = shot_words([0] * N) + shot_words(eight_returns())
    words += shot_words([400, 400, 400, 400])
    words += shot_words([0] * 36)
    words += [Word()] * 300
    words += shot_words(eight_returns())
    result = edp.run_case(identity_case(words, window_enable=1))
    assert [shot.analysed for shot in result.shots] == [True, True, True, False, True]
    assert result.counters["SKIPPED_SHOTS"] == 1
    assert [shot.records for shot in result.shots] == [0, 8, 0, 0, 8]
    records = result.beats[::1 + edp.WINDOW_BEATS]
    assert [word & 0xFF for _, word in records] == [1] * 8 + [4] * 8


def test_uncertain_skip_is_refused():
    words = shot_words([0] * N) + shot_words(eight_returns())
    words += shot_words([0] * 120)
    words += shot_words([0] * N)
    with pytest.raises(edp.AmbiguousTiming):
        edp.run_case(identity_case(words, window_enable=1))


@pytest.mark.parametrize("words, analysed", [(157, False), (158, True)])
def test_as_built_release_decides_at_the_boundary(words, analysed):
    # Eight windowed returns take cycles 13 to 164 of the next shot; that shot's first write is
    # at cycle 10 of its first word, so the shot after a 158-word one is the first to find the
    # pair free
    samples = eight_returns()
    samples[N - 4:] = [0] * 4
    case_words = shot_words([0] * N) + shot_words(samples)
    case_words += shot_words([0] * (4 * words))
    case_words += shot_words([0] * N)
    case = identity_case(case_words, window_enable=1)
    with pytest.raises(edp.AmbiguousTiming):
        edp.run_case(case)
    case.as_built = True
    result = edp.run_case(case)
    assert [shot.analysed for shot in result.shots] == [True, True, True, analysed]
    assert result.counters["SKIPPED_SHOTS"] == int(not analysed)


def test_minimum_spacing_is_analysed():
    words = []
    for _ in range(4):
        words += shot_words(eight_returns())
    result = edp.run_case(identity_case(words, window_enable=1))
    assert all(shot.analysed for shot in result.shots)
    assert len(result.beats) == 4 * 8 * 9


def test_switch_inside_a_shot_is_refused():
    words = shot_words([0] * 400)
    words.append(Word(switch=1, switch_mode=1))
    with pytest.raises(edp.StimulusError):
        edp.run_case(identity_case(words))
