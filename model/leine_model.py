#!/usr/bin/env python3
# ----------------------------------------------------------------------
# leine_model.py
# Bit-exact reference model of the hypothesis search
# ----------------------------------------------------------------------

import math
import sys
from collections import namedtuple

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

OFFSETS      = 16
BINS         = 16
RATES        = 16
SYMBOLS      = 40
WINDOW       = 256
PAIRS        = BINS * RATES
HYPOTHESES   = OFFSETS * PAIRS

PHASE_BITS   = 24
PHASE_MASK   = (1 << PHASE_BITS) - 1
INDEX_SHIFT  = 14
TABLE_SIZE   = 1024
TRIG_PEAK    = 2047
ROTATE_SHIFT = 11
SUM_LIMIT    = 32767
METRIC_MASK  = (1 << 31) - 1

CASE_TAG     = 0x4C414331
CASE_WORDS   = 306

Settings = namedtuple("Settings", "tstep scale bin_step rate_step threshold")
Result = namedtuple("Result", "record hypothesis metric clipped grid")

# ----------------------------------------------------------------------
# Sine and cosine table
# ----------------------------------------------------------------------

def round_half_up(value):
    return math.floor(value + 0.5)


COS_TABLE = tuple(round_half_up(TRIG_PEAK * math.cos(2 * math.pi * index / TABLE_SIZE))
                  for index in range(TABLE_SIZE))
SIN_TABLE = tuple(round_half_up(TRIG_PEAK * math.sin(2 * math.pi * index / TABLE_SIZE))
                  for index in range(TABLE_SIZE))

# ----------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hypothesis_index(t, b, r):
    return 256 * t + 16 * r + b


def split_hypothesis(h):
    return h >> 8, h & 15, (h >> 4) & 15


def pack_record(channel, t, b, r, sequence, clipped, metric):
    return ((channel & 3) << 62 | (t & 15) << 58 | (b & 15) << 54 | (r & 15) << 50
            | (sequence & 0x3FFFF) << 32 | int(bool(clipped)) << 31 | (metric & METRIC_MASK))


def unpack_record(record):
    return {
        "channel":  record >> 62 & 3,
        "t":        record >> 58 & 15,
        "b":        record >> 54 & 15,
        "r":        record >> 50 & 15,
        "sequence": record >> 32 & 0x3FFFF,
        "clipped":  record >> 31 & 1,
        "metric":   record & METRIC_MASK,
    }

# ----------------------------------------------------------------------
# Arithmetic steps
# ----------------------------------------------------------------------

def saturate(value):
    if value > SUM_LIMIT:
        return SUM_LIMIT, True
    if value < -SUM_LIMIT:
        return -SUM_LIMIT, True
    return value, False


def phase_terms(n, bin_step, rate_step):
    bin_term = (bin_step * n) & PHASE_MASK
    rate_term = (rate_step * (n * n // 2)) & PHASE_MASK
    return bin_term, rate_term


def phase_index(bin_term, rate_term, b, r):
    phase = ((b - 8) * bin_term + (r - 8) * rate_term) & PHASE_MASK
    return phase >> INDEX_SHIFT


def rotate(sample_i, sample_q, index):
    cos = COS_TABLE[index]
    sin = SIN_TABLE[index]
    return ((sample_i * cos + sample_q * sin) >> ROTATE_SHIFT,
            (sample_q * cos - sample_i * sin) >> ROTATE_SHIFT)


def scale_round(value, scale):
    if scale == 0:
        return value
    return (value + (1 << (scale - 1))) >> scale


def product(sample_i, sample_q, ref_i, ref_q, index, scale):
    rotated_i, rotated_q = rotate(sample_i, sample_q, index)

    # multiply by the conjugate reference
    full_i = rotated_i * ref_i + rotated_q * ref_q
    full_q = rotated_q * ref_i - rotated_i * ref_q

    out_i, clip_i = saturate(scale_round(full_i, scale))
    out_q, clip_q = saturate(scale_round(full_q, scale))
    return out_i, out_q, clip_i or clip_q

# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------

def check_inputs(settings, template, samples, channel, sequence):
    if not 1 <= settings.tstep <= 6:
        raise ValueError("TSTEP %d outside 1..6" % settings.tstep)
    if not 0 <= settings.scale <= 15:
        raise ValueError("SCALE %d outside 0..15" % settings.scale)
    for name in ("bin_step", "rate_step"):
        if not 0 <= getattr(settings, name) <= PHASE_MASK:
            raise ValueError("%s outside 24 bits" % name)
    if not 0 <= settings.threshold <= METRIC_MASK:
        raise ValueError("THRESHOLD outside 31 bits")
    if len(template) != SYMBOLS or len(samples) != WINDOW:
        raise ValueError("template needs 40 entries and the window 256 samples")
    if any(not -128 <= part <= 127 for entry in template for part in entry):
        raise ValueError("template entry outside 8 bits")
    if any(not -32768 <= part <= 32767 for sample in samples for part in sample):
        raise ValueError("sample outside 16 bits")
    if not 0 <= channel <= 3 or not 0 <= sequence < (1 << 18):
        raise ValueError("channel or sequence number out of range")


# The template and the samples are lists of signed (I, Q) pairs. The grid,
# when kept, holds the saturated (I, Q) sums in order of h.
def search(settings, template, samples, channel, sequence=0, keep_grid=False, chmask=0):
    settings = Settings(*settings)
    check_inputs(settings, template, samples, channel, sequence)
    if not 0 <= chmask <= 15:
        raise ValueError("CHMASK outside 4 bits")

    sum_i = [0] * HYPOTHESES
    sum_q = [0] * HYPOTHESES
    clipped = False

    # Every pair of a t block sees the same sample, so the product depends
    # on the pair only through its table index and is formed once per index.
    for k in range(SYMBOLS):
        ref_i, ref_q = template[k]

        for t in range(OFFSETS):
            n = t * settings.tstep + 4 * k
            bin_term, rate_term = phase_terms(n, settings.bin_step, settings.rate_step)
            bin_parts = [(b - 8) * bin_term for b in range(BINS)]
            indices = [((rate_part + bin_part) & PHASE_MASK) >> INDEX_SHIFT
                       for rate_part in [(r - 8) * rate_term for r in range(RATES)]
                       for bin_part in bin_parts]

            sample_i, sample_q = samples[n]
            products = {index: product(sample_i, sample_q, ref_i, ref_q, index, settings.scale)
                        for index in set(indices)}
            if any(entry[2] for entry in products.values()):
                clipped = True

            # accumulate in pair order p = 16 r + b
            first = PAIRS * t
            last = first + PAIRS
            new_i = [products[index][0] for index in indices]
            new_q = [products[index][1] for index in indices]
            if k > 0:
                new_i = [a + p for a, p in zip(sum_i[first:last], new_i)]
                new_q = [a + p for a, p in zip(sum_q[first:last], new_q)]
                if (max(new_i) > SUM_LIMIT or min(new_i) < -SUM_LIMIT
                        or max(new_q) > SUM_LIMIT or min(new_q) < -SUM_LIMIT):
                    clipped = True
                    new_i = [min(max(value, -SUM_LIMIT), SUM_LIMIT) for value in new_i]
                    new_q = [min(max(value, -SUM_LIMIT), SUM_LIMIT) for value in new_q]
            sum_i[first:last] = new_i
            sum_q[first:last] = new_q

    # peak, ties to the lowest h
    metrics = [a * a + q * q for a, q in zip(sum_i, sum_q)]
    peak_metric = max(metrics)
    peak = metrics.index(peak_metric)

    # A candidate of a channel whose CHMASK bit is set ends as one below
    # threshold (specification, section 18.1).
    record = None
    if peak_metric >= settings.threshold and not (chmask >> channel) & 1:
        t, b, r = split_hypothesis(peak)
        record = pack_record(channel, t, b, r, sequence, clipped, peak_metric)

    grid = list(zip(sum_i, sum_q)) if keep_grid else None
    return Result(record, peak, peak_metric, clipped, grid)

# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def case_words(settings, template, samples, channel, record):
    settings = Settings(*settings)
    words = [CASE_TAG, settings.tstep, settings.scale, settings.bin_step,
             settings.rate_step, settings.threshold, channel]

    # sequence field left 0, the testbench inserts its own
    if record is None:
        words += [0, 0, 0]
    else:
        record &= ~(0x3FFFF << 32)
        words += [1, record >> 32, record & 0xFFFFFFFF]

    words += [(ref_q & 0xFF) << 8 | (ref_i & 0xFF) for ref_i, ref_q in template]
    words += [(sample_q & 0xFFFF) << 16 | (sample_i & 0xFFFF) for sample_i, sample_q in samples]
    return words


def parse_case(words):
    if len(words) < CASE_WORDS or words[0] != CASE_TAG:
        raise ValueError("not a Leine-ACQ case")
    settings = Settings(*words[1:6])
    channel = words[6]
    expected = words[8] << 32 | words[9] if words[7] else None
    template = [(to_signed(word, 8), to_signed(word >> 8, 8)) for word in words[10:50]]
    samples = [(to_signed(word, 16), to_signed(word >> 16, 16)) for word in words[50:306]]
    return settings, template, samples, channel, expected


def read_case(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    return parse_case(words)


def format_case(words):
    return "".join("%08x\n" % word for word in words)

# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main(paths):
    failed = 0
    for path in paths:
        settings, template, samples, channel, expected = read_case(path)
        result = search(settings, template, samples, channel)
        t, b, r = split_hypothesis(result.hypothesis)
        record = "none" if result.record is None else "%016x" % result.record
        verdict = "ok" if result.record == expected else "MISMATCH"
        failed += verdict != "ok"
        print("%-32s t=%2d b=%2d r=%2d metric=%10d clip=%d record=%s %s"
              % (path, t, b, r, result.metric, result.clipped, record, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: leine_model.py CASE.mem ...")
    sys.exit(main(sys.argv[1:]))
