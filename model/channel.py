# ----------------------------------------------------------------------------
# channel.py : soft reads, input beats and configuration words
# ----------------------------------------------------------------------------

import random

from model import decoder

SYMBOLS_PER_BEAT = 8
INPUT_BEATS = 216
THRESHOLDS = (-0.5, 0.0, 0.5)


def soft_reads(codeword, sigma, seed, read_sigma=0.0):
    """Read patterns r0 + 2 r1 + 4 r2 for every bit, as [symbol][bit].

    A 0 bit sits at cell voltage -1 and a 1 bit at +1. Each read adds its own noise of
    read_sigma, which gives patterns outside the 0, 1, 3, 7 ladder.
    """
    rng = random.Random(seed)
    patterns = []
    for symbol in codeword:
        bits = []
        for bit in range(3):
            voltage = (1.0 if (symbol >> bit) & 1 else -1.0) + rng.gauss(0.0, sigma)
            pattern = 0
            for read, threshold in enumerate(THRESHOLDS):
                sensed = voltage + (rng.gauss(0.0, read_sigma) if read_sigma else 0.0)
                if sensed > threshold:
                    pattern |= 1 << read
            bits.append(pattern)
        patterns.append(bits)
    return patterns


def clean_reads(codeword):
    return [[7 if (symbol >> bit) & 1 else 0 for bit in range(3)] for symbol in codeword]


def agreeing_reads(codeword, seed):
    """Every read pattern in use, each agreeing in hard decision with its bit."""
    rng = random.Random(seed)
    zero_patterns = (0, 1, 2, 4)
    one_patterns = (3, 5, 6, 7)
    return [[rng.choice(one_patterns if (symbol >> bit) & 1 else zero_patterns)
             for bit in range(3)] for symbol in codeword]


def posteriors(patterns, table=decoder.RESET_TABLE):
    return [decoder.initial_posterior(bits, table) for bits in patterns]


# ---------------------------------------------------------------- stream packing
def pack_input(patterns):
    beats = []
    for beat in range(INPUT_BEATS):
        data = 0
        for k in range(SYMBOLS_PER_BEAT):
            bits = patterns[beat * SYMBOLS_PER_BEAT + k]
            field = bits[0] | (bits[1] << 3) | (bits[2] << 6)
            data |= field << (9 * k)
        beats.append(data)
    return beats


def unpack_input(beats):
    patterns = []
    for data in beats:
        for k in range(SYMBOLS_PER_BEAT):
            field = (data >> (9 * k)) & 0x1FF
            patterns.append([(field >> (3 * bit)) & 7 for bit in range(3)])
    return patterns


def config_word(budget, table):
    if not 1 <= budget <= 8:
        raise ValueError("budget %d out of range" % budget)
    word = budget - 1
    for pattern, entry in enumerate(table):
        if not 0 <= entry < 32:
            raise ValueError("table entry %d out of range" % entry)
        word |= entry << (8 + 5 * pattern)
    return word


def parse_config_word(word):
    budget = (word & 7) + 1
    table = [(word >> (8 + 5 * pattern)) & 0x1F for pattern in range(8)]
    return budget, table
