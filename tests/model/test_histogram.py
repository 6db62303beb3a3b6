"""Histogram model tests."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import histogram
from model.histogram import Config, accumulate, find_arrivals, word

QUIET = word([0, 0, 0, 0])


def counted(result):
    return {index: count for index, count in enumerate(result.counts) if count}


def test_baseline_saturates_at_zero():
    print("baseline subtraction")
    assert histogram.subtract_baseline(10, 12) == 0
    assert histogram.subtract_baseline(10, 3) == 7
    assert find_arrivals([word([0, 10, 0, 0])], 12, 0) == [0]
    assert find_arrivals([word([0, 10, 0, 0])], 3, 0) == [0b0010]


def test_threshold_is_strict():
    print("threshold")
    assert find_arrivals([word([0, 7, 0, 0])], 0, 7) == [0]
    assert find_arrivals([word([0, 8, 0, 0])], 0, 7) == [0b0010]


def test_plateau_gives_last_sample():
    print("plateau")
    assert find_arrivals([word([0, 5, 5, 0])], 0, 0) == [0b0100]
    assert find_arrivals([word([3, 2, 9, 9]), word([9, 1, 0, 0])], 0, 0) == [0b0001, 0b0001]


def test_step_on_rising_edge_is_no_peak():
    print("rising step")
    assert find_arrivals([word([0, 20, 20, 40]), QUIET], 0, 0) == [0b1000, 0]
    assert find_arrivals([word([0, 4, 4, 4]), word([4, 4, 4, 4]), word([4, 8, 0, 0])], 0, 0) == [0, 0, 0b0010]
    assert find_arrivals([word([0, 0, 0, 7]), word([7, 9, 0, 0])], 0, 0) == [0, 0b0010]


def test_plateau_after_fall_is_no_peak():
    print("falling step")
    assert find_arrivals([word([0, 9, 5, 5]), word([3, 0, 0, 0])], 0, 0) == [0b0010, 0]
    assert find_arrivals([word([0, 9, 9, 5]), word([5, 5, 6, 0])], 0, 0) == [0b0100, 0b0100]


def test_neighbours_across_words():
    print("lane 3 and lane 0 neighbours")
    assert find_arrivals([word([0, 0, 0, 9]), word([9, 0, 0, 0])], 0, 0) == [0, 0b0001]
    assert find_arrivals([word([0, 0, 0, 9]), word([10, 0, 0, 0])], 0, 0) == [0, 0b0001]
    assert find_arrivals([word([5, 0, 0, 0])], 0, 0) == [0b0001]
    assert find_arrivals([word([0, 0, 0, 6]), word([4, 0, 0, 0])], 0, 0) == [0b1000, 0]


def test_push_is_a_rising_edge():
    print("push edge")
    config = Config(pushes=3)
    words = [word([0, 9, 0, 0], 1), word([0, 9, 0, 0], 1), word([0, 9, 0, 0], 1), QUIET]
    result = accumulate(words, config)
    assert result.records == 1
    assert counted(result) == {1: 1, 5: 1, 9: 1}


def test_arrivals_before_first_push_drop():
    print("before the first push")
    config = Config(pushes=2)
    words = [word([0, 9, 0, 9]), word([0, 9, 0, 0]), word([0, 0, 0, 0], 1), word([0, 9, 0, 0]), QUIET]
    result = accumulate(words, config)
    assert result.records == 1 and result.armed
    assert counted(result) == {5: 1}
    assert result.dropped == 0


def test_pushes_before_start_are_not_records():
    print("pushes before accumulating")
    config = Config(pushes=1)
    words = [word([0, 9, 0, 0], 1), QUIET, word([0, 0, 9, 0], 1), QUIET]
    result = accumulate(words, config, start=2)
    assert result.records == 1
    assert counted(result) == {2: 1}


def test_end_of_accumulation_word_drops():
    print("end-of-accumulation marker")
    config = Config(pushes=1)
    words = [word([0, 9, 0, 0], 1), QUIET, word([0, 9, 0, 9], 1), word([0, 9, 0, 0]), QUIET, QUIET]
    result = accumulate(words, config)
    assert result.eoa_word == 2
    assert counted(result) == {1: 1}
    assert result.dropped == 3
    assert result.records == 1
    assert accumulate(words, config, stop=3).dropped == 2


def test_push_after_marker_opens_nothing():
    print("push during readout")
    config = Config(pushes=1)
    words = [word([0, 9, 0, 0], 1), QUIET, word([0, 0, 0, 0], 1), QUIET, word([9, 0, 0, 0], 1), QUIET]
    result = accumulate(words, config)
    assert result.records == 1
    assert result.dropped == 1
    assert counted(result) == {1: 1}


def test_start_delay_and_widths():
    print("start delay, widths 1 2 4 8")
    record = [word([0, 0, 0, 0], 1)] + [word([0, 9, 0, 0])] * 20 + [QUIET]
    for code, width in enumerate([1, 2, 4, 8]):
        config = Config(pushes=4, start_delay=6, bin_width=code)
        result = accumulate(record, config)
        expected = {}
        highest = -1
        for index in range(1, 21):
            sample = index * 4 + 1
            target = (sample - 6) // width
            if target > highest:
                expected[target] = 1
                highest = target
        print(f"  width {width}: {len(expected)} bins")
        assert counted(result) == expected
    assert histogram.bin_of(5, Config(start_delay=6)) is None
    assert histogram.bin_of(6, Config(start_delay=6)) == 0


def test_range_drop_follows_bank_count():
    print("out-of-range arrivals")
    for banks in (6, 8, 10):
        config = Config(num_banks=banks)
        assert histogram.bin_of(banks * 1024 - 1, config) == banks * 1024 - 1
        assert histogram.bin_of(banks * 1024, config) is None
    saturated = Config(start_delay=0xFFFF, bin_width=3, num_banks=10)
    assert histogram.bin_of(histogram.SAMPLE_INDEX_MAX + 100, saturated) is None
    assert histogram.bin_of(histogram.SAMPLE_INDEX_MAX, saturated) is None


def test_merge_within_word():
    print("merge within a word")
    config = Config(pushes=1, bin_width=3)
    words = [word([0, 9, 0, 9], 1), QUIET]
    assert counted(accumulate(words, config)) == {0: 1}


def test_merge_across_words():
    print("merge across words")
    config = Config(pushes=1, bin_width=3)
    words = [word([0, 9, 0, 0], 1), word([0, 9, 0, 0]), word([0, 9, 0, 0]), QUIET]
    assert counted(accumulate(words, config)) == {0: 1, 1: 1}


def test_highest_resets_at_push():
    print("highest bin resets at each push")
    config = Config(pushes=2, bin_width=3)
    words = [word([0, 9, 0, 0], 1), QUIET, word([0, 9, 0, 0]), word([0, 9, 0, 0], 1), QUIET]
    assert counted(accumulate(words, config)) == {0: 2, 1: 1}


def test_counts_never_exceed_pushes():
    print("random streams keep n <= P")
    generator = random.Random(7)
    for trial in range(20):
        pushes = generator.randint(1, 6)
        config = Config(pushes=pushes, start_delay=generator.randint(0, 9),
                        bin_width=generator.randint(0, 3), baseline=generator.randint(0, 5),
                        threshold=generator.randint(0, 8), num_banks=6)
        words = []
        for index in range(400):
            push = int(generator.random() < 0.05)
            words.append(word([generator.randint(0, 63) for _ in range(4)], push))
        words.extend([QUIET] * 2)
        result = accumulate(words, config)
        assert max(result.counts) <= pushes
        assert result.records <= pushes
    print(f"  {trial + 1} streams")


def test_bank_interleave():
    print("bank mapping")
    for banks in (6, 8, 10):
        for first in range(0, 64):
            assert len({histogram.bank_of(first + k, banks) for k in range(4)}) == 4
        assert histogram.row_of(banks * 1024 - 1, banks) == 1023


def test_readout_order():
    print("readout words")
    stream = histogram.readout_words([0x12345678, 0, 0xFFFFFFFF])
    assert stream == [(0x1234, 0), (0x5678, 0), (0, 0), (0, 0), (0xFFFF, 0), (0xFFFF, 1)]


def test_saturated_and_empty_bins():
    print("n = 0 and n >= P")
    assert histogram.correct(0, 1) == 0
    assert histogram.correct(1, 1) == 0xFFFFFFFF
    assert histogram.correct(7, 5) == 0xFFFFFFFF


def test_reciprocal_of_pushes():
    print("reciprocal")
    assert histogram.reciprocal(1) == (0xFFFFFFFF, 1)
    assert histogram.reciprocal(3) == (((1 << 33) - 1) // 3, 2)
    for pushes in (1, 2, 3, 1000, 2**20, 2**21 - 1):
        value, shift = histogram.reciprocal(pushes)
        assert 2**31 <= value <= 2**32 - 1
        assert 2 ** (shift - 1) <= pushes < 2**shift
