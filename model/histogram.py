"""Histogram reference model."""

from dataclasses import dataclass, field

try:
    from model import correction
except ImportError:
    correction = None

ROWS_PER_BANK = 1024
LANES = 4
SAMPLE_BITS = 6
SAMPLE_INDEX_MAX = (1 << 18) - 1
COUNT_MAX = (1 << 32) - 1
DROPPED_MAX = (1 << 32) - 1
PUSHES_MAX = (1 << 21) - 1
PUSH_BIT = 1 << 24


@dataclass
class Config:
    pushes: int = 1
    start_delay: int = 0
    bin_width: int = 0
    baseline: int = 0
    threshold: int = 0
    num_banks: int = 8

    @property
    def num_bins(self):
        return self.num_banks * ROWS_PER_BANK


@dataclass
class Result:
    counts: list
    records: int = 0
    dropped: int = 0
    armed: bool = False
    eoa_word: int = None
    arrivals: list = field(default_factory=list)


def word(samples, push=0):
    """Pack four samples (lane 0 first) and the push marker into a 25-bit word."""
    value = 0
    for lane, sample in enumerate(samples):
        value |= (sample & 0x3F) << (SAMPLE_BITS * lane)
    if push:
        value |= PUSH_BIT
    return value


def lanes(value):
    return [(value >> (SAMPLE_BITS * lane)) & 0x3F for lane in range(LANES)]


def push_of(value):
    return (value >> 24) & 1


def subtract_baseline(sample, baseline):
    return max(sample - baseline, 0)


def find_arrivals(words, baseline, threshold):
    """Return one 4-bit arrival mask a word.

    A sample is an arrival when it exceeds the threshold, the next sample is
    lower, and the last change of value up to it was a rise. A plateau
    therefore counts once, on its last sample, and a flat step on a rising edge
    does not count. The stream starts after reset as if preceded by 0 with no
    rise. The last word of the list has no successor, so its lane 3 is judged
    against a zero sample; callers end a stream with quiet words.
    """
    values = []
    for value in words:
        values.extend(subtract_baseline(sample, baseline) for sample in lanes(value))
    masks = []
    rising = False
    for index in range(len(words)):
        mask = 0
        for lane in range(LANES):
            position = index * LANES + lane
            current = values[position]
            previous = values[position - 1] if position > 0 else 0
            following = values[position + 1] if position + 1 < len(values) else 0
            if current != previous:
                rising = current > previous
            if current > threshold and rising and current > following:
                mask |= 1 << lane
        masks.append(mask)
    return masks


def bin_of(sample_index, config):
    """Bin of an arrival at sample index j of a record, or None when it drops."""
    sample_index = min(sample_index, SAMPLE_INDEX_MAX)
    if sample_index < config.start_delay:
        return None
    target = (sample_index - config.start_delay) >> config.bin_width
    if target >= config.num_bins:
        return None
    return target


def bank_of(target, num_banks):
    return target % num_banks


def row_of(target, num_banks):
    return target // num_banks


def accumulate(words, config, start=0, stop=None):
    """Run one accumulation over a word stream that begins at reset.

    words: 25-bit words in the order the core reads them (FIFO-empty cycles are
    not words). start: index of the first word read in state accumulating.
    stop: index of the first word read after the readout ended (DROPPED stops
    counting there); None counts to the end of the list.
    """
    masks = find_arrivals(words, config.baseline, config.threshold)
    counts = [0] * config.num_bins
    result = Result(counts=counts, arrivals=masks)
    previous_push = 0
    words_in_record = 0
    highest = -1
    end = len(words) if stop is None else stop
    for index, value in enumerate(words):
        push = push_of(value)
        push_edge = push and not previous_push
        previous_push = push
        mask = masks[index]

        # Words after the marker only feed DROPPED
        if result.eoa_word is not None:
            if index < end:
                result.dropped = min(result.dropped + bin(mask).count("1"), DROPPED_MAX)
            continue
        if index < start:
            continue

        # Open a record or end the accumulation
        if push_edge:
            if result.records == config.pushes:
                result.eoa_word = index
                result.dropped = min(result.dropped + bin(mask).count("1"), DROPPED_MAX)
                continue
            result.records += 1
            result.armed = True
            words_in_record = 0
            highest = -1
        elif result.armed:
            words_in_record += 1
        if not result.armed:
            continue

        # Map, merge and count
        for lane in range(LANES):
            if not (mask >> lane) & 1:
                continue
            target = bin_of(words_in_record * LANES + lane, config)
            if target is None or target <= highest:
                continue
            highest = target
            counts[target] = min(counts[target] + 1, COUNT_MAX)
    return result


def reciprocal(pushes):
    """Reciprocal R and shift s of P as RECIPROCAL and RECIP_SHIFT hold them."""
    if correction is not None and hasattr(correction, "reciprocal"):
        return correction.reciprocal(pushes)
    shift = pushes.bit_length()
    return ((1 << (shift + 31)) - 1) // pushes, shift


def correct(count, pushes):
    """Corrected 24.8 result of a raw count n for P pushes."""
    if count == 0:
        return 0
    if count >= pushes:
        return COUNT_MAX
    if correction is None:
        raise RuntimeError("model.correction is not available")
    return correction.correct(count, pushes)


def spectrum(result, config):
    return [correct(count, config.pushes) for count in result.counts]


def readout_words(values):
    """Words on ro_data in order, as (data, last) pairs."""
    stream = []
    for index, value in enumerate(values):
        stream.append(((value >> 16) & 0xFFFF, 0))
        stream.append((value & 0xFFFF, int(index == len(values) - 1)))
    return stream
