import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "cases"))

import hodonin_model as model  # noqa: E402
import gen_model_case  # noqa: E402


def flat_bins(count, value=100):
    return [tuple([value] * model.STRIPS) for _ in range(count)]


def set_strip(bins, strip, start, values):
    for index, value in enumerate(values):
        row = list(bins[start + index])
        row[strip] = value
        bins[start + index] = tuple(row)


# header

def test_header_fields():
    trigger = model.Trigger(0x2A5, 5)
    assert model.header_word(0x1234, trigger, 16, 40, 32) == 0x1234A96A01440000
    assert model.header_word(0x1234, trigger, 16, 40, 16) == 0x1234A96A01420000
    assert model.header_word(0x1234, trigger, 16, 40, 32, unwritten=True) == 0x1234A96A01440800
    assert model.header_word(0x1234, trigger, 16, 40, 32, overwrite=True) == 0x1234A96A01441000


def test_header_wraps_bin_and_number():
    assert model.header_word(0x10001, model.Trigger(1025, 0), 4, 6, 32) == 0x0001004080340000


# peak finding

def test_peak_record():
    samples = [100, 103, 150, 180, 180, 99, 100, 120]
    record = model.find_peak(samples, 100)
    assert (record.amplitude, record.time, record.charge) == (80, 3, 233)
    assert record.bits == 0x748C50


def test_threshold_is_strict():
    samples = [100, 103, 150, 180, 180, 99, 100, 120]
    assert model.crosses(samples, 100, 79)
    assert not model.crosses(samples, 100, 80)


def test_sample_at_or_below_pedestal_is_zero():
    assert model.corrected(99, 100) == 0
    assert model.corrected(100, 100) == 0
    assert model.corrected(1023, 0) == 1023


def test_kept_mask_neighbours():
    assert model.kept_mask(1 << 0) == 0x00000003
    assert model.kept_mask(1 << 31) == 0xC0000000
    assert model.kept_mask(1 << 5) == 0x00000070
    assert model.kept_mask(1 << 5 | 1 << 7) == 0x000001F0
    assert model.kept_mask(0) == 0


# summary and peak words

RECORD_4 = model.PeakRecord(0x3FF, 31, 0xFFFF)
RECORD_5 = model.PeakRecord(1, 0, 1)
RECORD_6 = model.PeakRecord(2, 2, 5)
RECORD_7 = model.PeakRecord(0x155, 0x15, 0x5555)


def test_record_bits():
    assert RECORD_4.bits == 0x7FFFFFFF
    assert RECORD_5.bits == 0x00008001
    assert RECORD_6.bits == 0x00028802
    assert RECORD_7.bits == 0x2AAAD555


def test_summary_and_peak_words_three_strips():
    records = [RECORD_4, RECORD_5, RECORD_6]
    assert model.summary_word(0x70, records) == 0x7FFFFFFF00000070
    assert model.peak_words(records) == [0x0000800100028802]


def test_last_peak_word_half_empty():
    records = [RECORD_4, RECORD_5, RECORD_6, RECORD_7]
    assert model.peak_words(records) == [0x0000800100028802, 0x2AAAD55500000000]


def test_summary_without_kept_strip():
    assert model.summary_word(0, []) == 0
    assert model.peak_words([]) == []
    assert model.peak_words([RECORD_4]) == []


# sample words

def test_sample_packing_spans_words():
    bins = flat_bins(4, 0x3FF)
    set_strip(bins, 3, 0, [0x3FF, 0x2AA, 0x000, 0x123])
    set_strip(bins, 4, 0, [0x001, 0x155, 0x3FF, 0x0F0])
    assert model.sample_words(bins, 1 << 3 | 1 << 4) == [0xFFC01AA955003FF4, 0x8CF0000000000000]


# event lengths

@pytest.mark.parametrize("kept_count, window, length", [
    (0, 32, 2),
    (1, 32, 7),
    (2, 32, 13),
    (4, 32, 24),
    (7, 32, 40),
    (32, 32, 178),
    (7, 5, 11),
])
def test_event_length(kept_count, window, length):
    assert model.event_length(kept_count, window) == length
    kept = (1 << kept_count) - 1
    records = [model.PeakRecord(1, 0, 1)] * kept_count
    words = model.event_words(0, kept, records, flat_bins(window))
    assert len(words) == length


def test_four_kept_strips_32_bins_is_24_words():
    config = model.Config(latency=34, window=32, pedestal=(100,) * 32, threshold=(50,) * 32)
    bins = flat_bins(70)
    set_strip(bins, 10, 40, [200])
    set_strip(bins, 11, 45, [170])
    event = model.build_event(config, bins, 0, model.Trigger(66, 0))
    assert event.kept_strips == [9, 10, 11, 12]
    assert len(event.words) == 24


# whole event

def small_case():
    config = model.Config(latency=6, window=4, pedestal=(100,) * 32, threshold=(50,) * 32)
    bins = flat_bins(12)
    set_strip(bins, 31, 4, [100, 160, 151, 90])
    set_strip(bins, 10, 3, [500])
    set_strip(bins, 10, 8, [500])
    set_strip(bins, 12, 5, [150])
    return config, bins


def test_small_event_words():
    config, bins = small_case()
    event = model.build_event(config, bins, 0, model.Trigger(10, 2), lanes=16)
    assert event.kept == 0xC0000000
    assert event.words == [
        0x0000029080320000,
        0x00000000C0000000,
        0x0037843C00000000,
        0x19064190A0190971,
        0x905A000000000000,
    ]


def test_unwritten_window_start():
    config, bins = small_case()
    early = model.build_event(config, bins, 3, model.Trigger(5, 0))
    assert early.window_start == -1
    assert early.unwritten and early.flagged
    assert early.words[0] >> 11 & 1
    settled = model.build_event(config, bins, 4, model.Trigger(6, 0))
    assert not settled.flagged


def test_lanes_change_only_the_header():
    config, bins = small_case()
    triggers = [model.Trigger(8, 1), model.Trigger(10, 7)]
    wide = model.run(config, bins, triggers, lanes=32)
    narrow = model.run(config, bins, triggers, lanes=16)
    assert [event.number for event in wide] == [0, 1]
    for left, right in zip(wide, narrow):
        assert left.words[0] ^ right.words[0] == (32 ^ 16) << 13
        assert left.words[1:] == right.words[1:]


# rules

@pytest.mark.parametrize("latency, window", [(5, 4), (801, 32), (100, 3), (100, 33), (33, 32)])
def test_illegal_configuration(latency, window):
    with pytest.raises(ValueError):
        model.Config(latency=latency, window=window)


def test_triggers_need_two_edges():
    with pytest.raises(ValueError):
        model.check_triggers([model.Trigger(10, 7), model.Trigger(11, 0)])
    model.check_triggers([model.Trigger(10, 6), model.Trigger(11, 0)])


def test_window_past_samples():
    config, bins = small_case()
    with pytest.raises(ValueError):
        model.build_event(config, bins, 0, model.Trigger(20, 0))


# case files

def test_bin_hex_layout():
    samples = [0] * 32
    samples[31] = 0x3FF
    samples[0] = 1
    text = model.bin_to_hex(samples)
    assert len(text) == 80
    assert text == "ffc" + "0" * 74 + "001"
    assert model.hex_to_bin(text) == tuple(samples)


def test_trigger_code():
    assert model.Trigger(100, 6).code == 0x326
    assert model.Trigger.from_code(0x326) == model.Trigger(100, 6)


def test_committed_case_is_current():
    texts, _ = gen_model_case.generate()
    for name, text in texts.items():
        assert (gen_model_case.CASE / name).read_text() == text, name
