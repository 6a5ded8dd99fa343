#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Self-check of the reference model and cases
# ----------------------------------------------------------------------

import math
import os
import sys
import traceback

# keep bytecode out of the work tree
sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import leine_model as model
import gen_cases

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError("%s: got %r, expected %r" % (what, actual, wanted))


def empty_window():
    return [(0, 0)] * model.WINDOW, [(0, 0)] * model.SYMBOLS

# ----------------------------------------------------------------------
# Direct search, written out per hypothesis
# ----------------------------------------------------------------------

def direct_sums(settings, template, samples, t, b, r):
    tstep, scale, bin_step, rate_step = settings[:4]
    sum_i = sum_q = 0
    product_clip = sum_clip = False

    for k in range(40):
        n = t * tstep + 4 * k
        f = bin_step * n % 2 ** 24
        g = rate_step * (n * n // 2) % 2 ** 24
        phase = ((b - 8) * f + (r - 8) * g) % 2 ** 24
        angle = 2 * math.pi * (phase // 2 ** 14) / 1024
        cos = math.floor(2047 * math.cos(angle) + 0.5)
        sin = math.floor(2047 * math.sin(angle) + 0.5)

        x_i, x_q = samples[n]
        y_i = math.floor((x_i * cos + x_q * sin) / 2048)
        y_q = math.floor((x_q * cos - x_i * sin) / 2048)
        c_i, c_q = template[k]
        z_i = y_i * c_i + y_q * c_q
        z_q = y_q * c_i - y_i * c_q
        if scale:
            z_i = math.floor((z_i + 2 ** (scale - 1)) / 2 ** scale)
            z_q = math.floor((z_q + 2 ** (scale - 1)) / 2 ** scale)

        p_i = min(max(z_i, -32767), 32767)
        p_q = min(max(z_q, -32767), 32767)
        product_clip |= (p_i, p_q) != (z_i, z_q)
        if k == 0:
            sum_i, sum_q = p_i, p_q
        else:
            new_i = min(max(sum_i + p_i, -32767), 32767)
            new_q = min(max(sum_q + p_q, -32767), 32767)
            sum_clip |= (new_i, new_q) != (sum_i + p_i, sum_q + p_q)
            sum_i, sum_q = new_i, new_q

    return sum_i, sum_q, product_clip, sum_clip


def direct_grid(settings, template, samples):
    grid = []
    product_clip = sum_clip = False
    for h in range(model.HYPOTHESES):
        t, b, r = h >> 8, h & 15, h >> 4 & 15
        sum_i, sum_q, clip_p, clip_s = direct_sums(settings, template, samples, t, b, r)
        grid.append((sum_i, sum_q))
        product_clip |= clip_p
        sum_clip |= clip_s
    return grid, product_clip, sum_clip

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

@check
def table_values():
    for index, cos, sin in ((0, 2047, 0), (6, 2046, 75), (24, 2025, 300), (128, 1447, 1447),
                            (256, 0, 2047), (512, -2047, 0), (768, 0, -2047)):
        expect((model.COS_TABLE[index], model.SIN_TABLE[index]), (cos, sin), "table %d" % index)


@check
def table_symmetry():
    for index in range(1024):
        cos = model.COS_TABLE[index]
        sin = model.SIN_TABLE[index]
        expect(model.COS_TABLE[-index % 1024], cos, "cos(-x) at %d" % index)
        expect(model.SIN_TABLE[-index % 1024], -sin, "sin(-x) at %d" % index)
        expect(model.COS_TABLE[(512 - index) % 1024], -cos, "cos(pi-x) at %d" % index)
        expect(model.SIN_TABLE[(512 - index) % 1024], sin, "sin(pi-x) at %d" % index)
        expect(model.COS_TABLE[(256 - index) % 1024], sin, "cos(pi/2-x) at %d" % index)
        if not -2047 <= cos <= 2047 or not -2047 <= sin <= 2047:
            raise AssertionError("table value outside 12 bits at %d" % index)


@check
def table_clear_of_halves():
    # a value within rounding noise of x.5 could differ between math libraries
    for index in range(1024):
        for function in (math.cos, math.sin):
            value = 2047 * function(2 * math.pi * index / 1024)
            if abs(value) > 1e-9 and abs(value - math.floor(value) - 0.5) < 1e-6:
                raise AssertionError("table %d lies on a rounding boundary" % index)

# ----------------------------------------------------------------------
# Arithmetic steps
# ----------------------------------------------------------------------

@check
def phase_steps():
    expect(model.phase_terms(6, 0x4000, 0x4000), (0x18000, 0x48000), "terms at n 6")
    expect(model.phase_terms(7, 0, 0x4000), (0, 0x60000), "floor of n*n/2 at n 7")
    expect(model.phase_terms(2, 0xFFFFFF, 0), (0xFFFFFE, 0), "bin term wraps")
    expect(model.phase_index(0x18000, 0, 9, 8), 6, "index b 9")
    expect(model.phase_index(0x18000, 0, 0, 8), 976, "index b 0 wraps")
    expect(model.phase_index(0x18000, 0x48000, 9, 9), 24, "index b 9 r 9")
    expect(model.phase_index(0x3FFF, 0, 9, 8), 0, "index truncates")


@check
def rotation_floor():
    expect(model.rotate(1000, 0, 0), (999, 0), "positive floor")
    expect(model.rotate(-1000, 0, 0), (-1000, 0), "negative floor")
    expect(model.rotate(1000, 0, 256), (0, -1000), "quarter turn")
    expect(model.rotate(1000, 500, 6), (1017, 462), "index 6")
    expect(model.rotate(-32768, -32768, 0), (-32752, -32752), "full scale")


@check
def rounding_shift():
    for value, scale, wanted in ((7, 0, 7), (-7, 0, -7), (5, 1, 3), (-5, 1, -2), (6, 2, 2),
                                 (-6, 2, -1), (-16384, 15, 0), (-16385, 15, -1),
                                 (16383, 15, 0), (16384, 15, 1)):
        expect(model.scale_round(value, scale), wanted, "round %d >> %d" % (value, scale))


@check
def saturation():
    for value, wanted in ((32767, (32767, False)), (32768, (32767, True)), (-32767, (-32767, False)),
                          (-32768, (-32767, True)), (0, (0, False))):
        expect(model.saturate(value), wanted, "saturate %d" % value)


@check
def product_steps():
    expect(model.product(1000, 500, 64, -64, 0, 8), (125, 375, False), "product index 0")
    expect(model.product(1000, 500, 64, -64, 6, 8), (139, 370, False), "product index 6")
    expect(model.product(-32768, -32768, 127, 127, 0, 0), (-32767, 0, True), "product clip")

# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------

@check
def single_hypothesis():
    samples, template = empty_window()
    template[1] = (64, -64)
    samples[6] = (1000, 500)
    result = model.search((1, 8, 0x4000, 0x4000, 0), template, samples, 0, keep_grid=True)
    expect(result.grid[model.hypothesis_index(2, 9, 8)], (139, 370), "sum of (2, 9, 8)")
    expect(result.grid[model.hypothesis_index(2, 9, 9)], (179, 352), "sum of (2, 9, 9)")
    expect(sum(1 for h, value in enumerate(result.grid) if value != (0, 0) and h >> 8 != 2), 0,
           "sums outside offset 2")
    expect(result.clipped, False, "clip flag")


@check
def accumulation_saturates():
    samples, template = empty_window()
    template = [(127, 0)] * model.SYMBOLS
    for level, wanted in ((32767, (32767, 0)), (-32768, (-32767, 0))):
        samples = [(level, 0)] * model.WINDOW
        result = model.search((1, 7, 0, 0, 0), template, samples, 1, 5, keep_grid=True)
        expect(result.grid[0], wanted, "saturated sum at %d" % level)
        expect(result.metric, 1073676289, "saturated metric")
        expect(result.hypothesis, 0, "all tie")
        expect(result.record, 0x40000005BFFF0001, "record")


@check
def ties_and_order():
    samples, template = empty_window()
    template[0] = (64, 0)
    samples[6] = (1000, 0)
    samples[18] = (1000, 0)
    result = model.search((2, 8, 0, 0, 0), template, samples, 0)
    expect(result.hypothesis, 768, "tie goes to the lowest h")

    samples[18] = (1010, 0)
    result = model.search((2, 8, 0, 0, 0), template, samples, 0)
    expect(result.hypothesis, 2304, "larger metric wins")


@check
def zero_window_record():
    samples, template = empty_window()
    result = model.search((1, 8, 0, 0, 0), template, samples, 3)
    expect((result.hypothesis, result.metric, result.record), (0, 0, 0xC000000000000000), "zero window")
    result = model.search((1, 8, 0, 0, 1), template, samples, 3)
    expect(result.record, None, "threshold 1")


@check
def channel_mask():
    samples, template = empty_window()
    for channel in range(4):
        for chmask in range(16):
            result = model.search((1, 8, 0, 0, 0), template, samples, channel, chmask=chmask)
            masked = (chmask >> channel) & 1
            expect(result.record is None, bool(masked), "channel %d under CHMASK %x" % (channel, chmask))
            expect(result.metric, 0, "metric under CHMASK %x" % chmask)
    try:
        model.search((1, 8, 0, 0, 0), template, samples, 0, chmask=16)
    except ValueError:
        pass
    else:
        raise AssertionError("CHMASK 16 taken")


@check
def record_packing():
    expect(model.pack_record(2, 5, 10, 3, 0x12345, 0, 0x1234567), 0x968D234501234567, "record")
    expect(model.pack_record(3, 15, 15, 15, 0x3FFFF, 1, 0x7FFFFFFF), 0xFFFFFFFFFFFFFFFF, "all ones")
    expect(model.unpack_record(0x968D234501234567)["b"], 10, "unpack")


@check
def case_format():
    samples, template = empty_window()
    template[0] = (-64, 64)
    samples[0] = (-2, 3)
    words = model.case_words((6, 15, 0xABCDEF, 1, 0x7FFFFFFF), template, samples, 2,
                             0x968D234501234567)
    expect(len(words), 306, "word count")
    expect(words[:10], [0x4C414331, 6, 15, 0xABCDEF, 1, 0x7FFFFFFF, 2, 1, 0x968C0000, 0x01234567],
           "header")
    expect((words[10], words[50]), (0x40C0, 0x0003FFFE), "template and sample packing")
    settings, template_back, samples_back, channel, record = model.parse_case(words)
    expect((template_back, samples_back, channel), (template, samples, 2), "round trip")

# ----------------------------------------------------------------------
# Against the direct search
# ----------------------------------------------------------------------

def compare_with_direct(settings, template, samples):
    result = model.search(settings, template, samples, 0, keep_grid=True)
    grid, product_clip, sum_clip = direct_grid(settings, template, samples)
    differences = [h for h in range(model.HYPOTHESES) if grid[h] != result.grid[h]]
    if differences:
        h = differences[0]
        raise AssertionError("%d sums differ, first h %d: %r against %r"
                             % (len(differences), h, result.grid[h], grid[h]))
    expect(result.clipped, product_clip or sum_clip, "clip flag")
    return product_clip, sum_clip


@check
def direct_random_window():
    rng = gen_cases.Generator(99)
    template = [(rng.below(256) - 128, rng.below(256) - 128) for _ in range(model.SYMBOLS)]
    samples = [(rng.below(65536) - 32768, rng.below(65536) - 32768) for _ in range(model.WINDOW)]
    product_clip, sum_clip = compare_with_direct((5, 6, 0xF0A5C3, 0x00FFFF, 0), template, samples)
    expect((product_clip, sum_clip), (True, True), "both clip kinds exercised")


@check
def direct_cases():
    for name in ("burst_tstep3", "clip_strong", "clip_product", "tie_mirror"):
        settings, template, samples, channel, record = model.read_case(
            os.path.join(gen_cases.CASES_DIR, name + ".mem"))
        product_clip, sum_clip = compare_with_direct(settings, template, samples)
        if name == "clip_product":
            expect((product_clip, sum_clip), (True, False), "clip_product clips only products")

# ----------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------

@check
def cases_match_generator():
    files = gen_cases.generate()
    present = sorted(os.listdir(gen_cases.CASES_DIR))
    expect(present, sorted(files), "files in tests/cases")
    for name, text in files.items():
        with open(os.path.join(gen_cases.CASES_DIR, name), newline="") as handle:
            if handle.read() != text:
                raise AssertionError("%s differs from a fresh generation" % name)


@check
def cases_replay():
    with open(os.path.join(gen_cases.CASES_DIR, "index.txt")) as handle:
        names = handle.read().split()
    expect(len(names), len(gen_cases.CASES), "index length")
    for name in names:
        settings, template, samples, channel, expected = model.read_case(
            os.path.join(gen_cases.CASES_DIR, name + ".mem"))
        result = model.search(settings, template, samples, channel)
        expect(result.record, expected, "record of %s" % name)

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            print("     " + traceback.format_exc().strip().splitlines()[-1])
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
