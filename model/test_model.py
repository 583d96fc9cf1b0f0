#!/usr/bin/env python3
"""Tests of the bit-exact model, its sigmoid fit and the generated files."""

import argparse
import math
import random
import sys
import traceback
from fractions import Fraction

import numpy as np

import attn_model as model
import attn_reference as reference
import gen_sigmoid_table
import make_cases

SIGMOID_BOUND = 2.0 ** -9
SEGMENT_BITS = {"0.25": 10, "0.5": 11, "1.0": 12}
options = argparse.Namespace(segment_width="0.25")

E4M3_ONE = 0x38
E4M3_MAX = 0x7E
E4M3_NAN = 0x7F
E5M2_ONE = 0x3C
E5M2_POS_INF = 0x7C
E5M2_NEG_INF = 0xFC
E5M2_NAN = 0x7D


def fp8_float(fp):
    return (-1.0) ** fp.sign * math.ldexp(fp.mant, fp.exp - fp.offset)


def bf16_float(code):
    return float(np.array([code << 16], dtype=np.uint32).view(np.float32)[0])


def row_of(code, count=model.ELEMENTS):
    return [code] * count


# sigmoid

def test_sigmoid_exhaustive():
    fit = model.sigmoid_fit(SEGMENT_BITS[options.segment_width])
    worst = 0.0
    worst_x = 0
    previous = 0
    for x in range(-(1 << 16), 1 << 16):
        p = model.sigmoid(x, fit)
        assert 0 <= p < 1 << model.X_BITS, f"p = {p} at x = {x} outside 17 bits"
        assert p >= previous, f"p falls from {previous} to {p} at x = {x}"
        previous = p
        error = abs(p / 65536 - reference.true_sigmoid(x / 4096))
        if error > worst:
            worst = error
            worst_x = x
    segments = len(fit.rise)
    print(f"  sigmoid fit, {segments} segments of {options.segment_width}: worst error "
          f"{worst:.4e} = 2^{math.log2(worst):.2f} at x = {worst_x} ({worst_x / 4096:+.6f}), "
          f"p = {model.sigmoid(worst_x, fit)}, bound 2^-9 = {SIGMOID_BOUND:.4e}")
    assert worst <= SIGMOID_BOUND, f"worst sigmoid error {worst:.4e} exceeds 2^-9"


def test_sigmoid_table_reproducible():
    # Float and 60-digit decimal must give the same table, and no entry may sit near a rounding tie.
    closest = 1.0
    for i, base in enumerate(model.FIT.base):
        scaled = 65536.0 / (1.0 + math.exp(-i / 4))
        assert math.floor(scaled + 0.5) == base, f"entry {i}: float {scaled} against decimal {base}"
        closest = min(closest, abs(scaled - math.floor(scaled) - 0.5))
    print(f"  closest approach of sigmoid(i/4) * 2^16 to a rounding tie: {closest:.4f}")
    assert closest > 1e-6
    assert model.FIT.base[0] == 32768 and model.FIT.base[32] == 65514
    assert all(rise == b - a for rise, a, b in zip(model.FIT.rise, model.FIT.base, model.FIT.base[1:]))


def test_sigmoid_table_file_current():
    path = gen_sigmoid_table.TABLE_PATH
    assert path.exists(), f"{path} is missing, run make sigmoid-table"
    assert path.read_text() == gen_sigmoid_table.table_text(), f"{path} is stale, run make sigmoid-table"


# FP8 decode

def test_e4m3_decode_all_codes():
    nans = 0
    for code in range(256):
        fp = model.decode_e4m3(code)
        expected = reference.e4m3_value(code)
        if fp.nan:
            nans += 1
            assert math.isnan(expected), f"code {code:#04x} is NaN in the model only"
            continue
        assert not fp.inf
        assert fp8_float(fp) == expected, f"code {code:#04x}: {fp8_float(fp)} against {expected}"
        assert math.copysign(1.0, expected) == (-1.0) ** fp.sign
        assert fp.fixed(model.SCORE_LSB) == Fraction(expected) * 2 ** 25
    assert nans == 2
    assert fp8_float(model.decode_e4m3(E4M3_MAX)) == 448.0
    assert fp8_float(model.decode_e4m3(0x08)) == 2.0 ** -6
    assert fp8_float(model.decode_e4m3(0x01)) == 2.0 ** -9
    assert fp8_float(model.decode_e4m3(0xFE)) == -448.0


def test_e5m2_decode_all_codes():
    nans = 0
    infinities = 0
    for code in range(256):
        fp = model.decode_e5m2(code)
        expected = reference.e5m2_value(code)
        if fp.nan:
            nans += 1
            assert math.isnan(expected), f"code {code:#04x} is NaN in the model only"
            continue
        if fp.inf:
            infinities += 1
            assert expected == (-math.inf if fp.sign else math.inf), f"code {code:#04x}"
            continue
        assert fp8_float(fp) == expected, f"code {code:#04x}: {fp8_float(fp)} against {expected}"
        assert math.copysign(1.0, expected) == (-1.0) ** fp.sign
        assert fp.fixed(model.SCORE_LSB) == Fraction(expected) * 2 ** 25
    assert nans == 6 and infinities == 2
    assert fp8_float(model.decode_e5m2(0x7B)) == 57344.0
    assert fp8_float(model.decode_e5m2(0x01)) == 2.0 ** -16
    assert fp8_float(model.decode_e5m2(0x04)) == 2.0 ** -14


# BF16 rounding

def bf16_by_float32(value):
    # Standard float32 to BF16 rounding; exact here because every input has at most 24 significant bits.
    bits = int(np.array([value], dtype=np.float32).view(np.uint32)[0])
    return (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16


def test_bf16_round_ties():
    cases = [
        (385, 0, 0x43C0),
        (387, 0, 0x43C2),
        (386, 0, 0x43C1),
        (511, 0, 0x4400),
        (-385, 0, 0xC3C0),
        (-387, 0, 0xC3C2),
        ((192 << 10) + (1 << 9), 0, 0x4840),
        ((193 << 10) + (1 << 9), 0, 0x4842),
        ((192 << 10) + (1 << 9) + 1, 0, 0x4841),
        (1, -16, 0x3780),
        (0, 0, 0x0000),
        (1 << 25, -25, 0x3F80),
        (511 << 119, 0, 0x7F80),
        (-(511 << 119), 0, 0xFF80),
    ]
    for n, exponent, expected in cases:
        got = model.bf16_round(n, exponent)
        assert got == expected, f"bf16_round({n}, {exponent}) = {got:#06x}, expected {expected:#06x}"
        if abs(n) < 1 << 24 and exponent == 0:
            assert bf16_by_float32(float(n)) == expected


def test_bf16_round_random():
    rng = random.Random(3)
    for _ in range(20000):
        n = rng.randrange(1, 1 << rng.randint(1, 24)) * rng.choice((1, -1))
        exponent = rng.randint(-80, 80)
        expected = bf16_by_float32(math.ldexp(n, exponent))
        assert model.bf16_round(n, exponent) == expected, f"{n} * 2^{exponent}"


# scores and their flags

def test_dot_values_and_extremes():
    assert model.dot(row_of(E4M3_ONE), row_of(E4M3_ONE)) == model.Score(64 << 25)
    top = model.dot(row_of(E4M3_MAX), row_of(E4M3_MAX))
    assert top == model.Score(64 * 448 * 448 << 25)
    low = model.dot(row_of(0xFB), row_of(E4M3_MAX), model.E5M2)
    assert low == model.Score(-(64 * 57344 * 448) << 25)
    assert low.value >= -(1 << 56)
    tiny = model.dot([0x01] + row_of(0, 63), [0x01] + row_of(0, 63), model.E5M2)
    assert tiny == model.Score(1)


def test_dot_nan_and_infinity():
    one = row_of(E4M3_ONE)
    query = row_of(E4M3_ONE)
    query[5] = E4M3_NAN
    assert model.dot(query, one).nan
    key = row_of(E4M3_ONE)
    key[63] = 0xFF
    assert model.dot(one, key).nan

    gradient = row_of(E5M2_ONE)
    gradient[0] = E5M2_POS_INF
    assert model.dot(gradient, one, model.E5M2) == model.Score(63 << 25, inf=1)
    negative = list(one)
    negative[0] = 0xB8
    assert model.dot(gradient, negative, model.E5M2).inf == -1
    for zero in (0x00, 0x80):
        value = list(one)
        value[0] = zero
        assert model.dot(gradient, value, model.E5M2).nan, "Inf * 0 must be NaN"
    value = list(one)
    value[0] = E4M3_NAN
    assert model.dot(gradient, value, model.E5M2).nan

    both = row_of(E5M2_ONE)
    both[0] = E5M2_POS_INF
    both[1] = E5M2_NEG_INF
    assert model.dot(both, one, model.E5M2).nan, "+Inf plus -Inf must be NaN"
    value = list(one)
    value[0] = 0xB8
    same = model.dot(both, value, model.E5M2)
    assert not same.nan and same.inf == -1

    gradient = row_of(E5M2_ONE)
    gradient[7] = E5M2_NAN
    assert model.dot(gradient, one, model.E5M2).nan


# sigmoid argument

def x_by_fraction(score, scale, bias):
    real = Fraction(score, 1 << 25) * Fraction(2) ** scale + Fraction(bias, 256)
    return min(max(math.floor(real * 4096), -(1 << 16)), (1 << 16) - 1)


def test_x_saturation():
    assert model.score_to_x(-1, -3, 0) == -1
    assert model.score_to_x(1, -3, 0) == 0
    assert model.score_to_x((1 << 56) - 1, 15, 32767) == 65535
    assert model.score_to_x(-(1 << 56), 15, -32768) == -65536
    assert model.score_to_x(0, 0, 4095) == 65520
    assert model.score_to_x(0, 0, 4096) == 65535
    assert model.score_to_x(0, 0, -4096) == -65536
    assert model.score_to_x(0, 0, -4097) == -65536
    assert model.score_to_x(1 << 36, -16, 0) == 128
    assert model.score_to_x(64 << 25, 13, -32768) == 65535
    for bad_scale in (-17, 16):
        try:
            model.score_to_x(0, bad_scale, 0)
        except ValueError:
            continue
        raise AssertionError(f"scale {bad_scale} accepted")

    rng = random.Random(5)
    scores = [0, 1, -1, (1 << 56) - 1, -(1 << 56)] + [rng.randrange(-(1 << 56), 1 << 56) >> rng.randrange(56)
                                                     for _ in range(300)]
    biases = [-32768, -1, 0, 1, 192, 32767] + [rng.randrange(-32768, 32768) for _ in range(6)]
    for score in scores:
        for scale in range(-16, 16):
            bias = rng.choice(biases)
            assert model.score_to_x(score, scale, bias) == x_by_fraction(score, scale, bias), \
                f"x for s = {score}, scale = {scale}, bias = {bias}"


# forward weighting, sums and reduction

def test_weight_term_rounding():
    one_lsb = model.decode_e4m3(0x01)
    assert model.weight_term(256, one_lsb) == 1
    assert model.weight_term(256, model.decode_e4m3(0x81)) == -1
    assert model.weight_term(255, one_lsb) == 0
    assert model.weight_term(768, one_lsb) == 2
    assert model.weight_term(65514, model.decode_e4m3(E4M3_MAX)) == 65514 * 448

    rng = random.Random(7)
    probabilities = [1, 22, 255, 256, 257, 32768, 65514] + [rng.randrange(22, 65515) for _ in range(40)]
    for code in range(256):
        fp = model.decode_e4m3(code)
        if fp.nan:
            continue
        real = Fraction(reference.e4m3_value(code))
        for p in probabilities:
            exact = p * real
            expected = math.floor(abs(exact) + Fraction(1, 2)) * (1 if exact >= 0 else -1)
            assert model.weight_term(p, fp) == expected, f"p = {p}, v = {code:#04x}"


def test_sum_widths_at_extremes():
    keys = model.KEYS_MAX
    key = [row_of(E4M3_ONE)] * keys
    for code, sign in ((E4M3_MAX, 1), (0xFE, -1)):
        value = [row_of(code)] * keys
        outputs = model.forward_row(row_of(E4M3_ONE), key, value, keys, 0, 0)
        expected = model.bf16_round(sign * keys * 65514 * 448, -16)
        assert outputs == [expected] * 64, f"{outputs[0]:#06x} against {expected:#06x}"
    try:
        model.reduce_partials([([1 << 33] * 64, [False] * 64)] * 4)
    except OverflowError:
        return
    raise AssertionError("a total beyond 36 bits was accepted")


def test_reduce_flags_and_zero():
    zero = [([0] * 64, [False] * 64)] * 4
    assert model.reduce_partials(zero) == [0x0000] * 64
    cancel = [([5] * 64, [False] * 64), ([-5] * 64, [False] * 64)] + zero[:2]
    assert model.reduce_partials(cancel) == [0x0000] * 64
    flags = [False] * 64
    flags[9] = True
    flagged = zero[:3] + [([0] * 64, flags)]
    outputs = model.reduce_partials(flagged)
    assert outputs[9] == model.BF16_NAN and outputs.count(model.BF16_NAN) == 1


# score gradients

def test_score_gradient_rules():
    finite = model.Score(1 << 25)
    assert model.score_gradient(finite, finite, 32768) == 0x3E80
    assert model.score_gradient(finite, model.Score(-(1 << 25)), 32768) == 0xBE80
    assert model.score_gradient(finite, model.Score(0), 32768) == 0x0000
    assert model.score_gradient(model.Score(0, nan=True), finite, 32768) == model.BF16_NAN
    assert model.score_gradient(finite, model.Score(0, nan=True), 32768) == model.BF16_NAN
    assert model.score_gradient(model.Score(0, nan=True), model.Score(0, inf=1), 32768) == model.BF16_NAN
    assert model.score_gradient(finite, model.Score(0, inf=1), 22) == model.BF16_POS_INF
    assert model.score_gradient(finite, model.Score(0, inf=-1), 65514) == model.BF16_NEG_INF
    assert model.score_gradient(finite, model.Score(0, inf=1), 0) == model.BF16_NAN
    assert model.score_gradient(finite, model.Score(0, inf=-1), 65536) == model.BF16_NAN


# passes

def small_case():
    return make_cases.random_case(11, 37, 2, scale=-3, bias=0x00C0)


def test_beat_packing():
    case = small_case()
    beats = model.forward(case.query, case.key, case.value, case.rows, case.keys, case.scale, case.bias)
    assert len(beats) == 4 * case.rows
    for row in range(case.rows):
        outputs = model.forward_row(case.query[row], case.key, case.value, case.keys, case.scale, case.bias)
        for element in range(64):
            beat = beats[4 * row + element // 16]
            assert (beat >> (16 * (element % 16))) & 0xFFFF == outputs[element]
    assert all(beat < 1 << 256 for beat in beats)

    beats = model.backward(case.query, case.key, case.value, case.gradient, case.rows, case.keys,
                           case.scale, case.bias)
    assert len(beats) == 3 * case.rows
    for row in range(case.rows):
        gradients = model.backward_row(case.query[row], case.gradient[row], case.key, case.value,
                                       case.keys, case.scale, case.bias)
        for k in range(case.keys):
            assert (beats[3 * row + k // 16] >> (16 * (k % 16))) & 0xFFFF == gradients[k]
        assert beats[3 * row + 2] >> (16 * (case.keys % 16)) == 0, "last beat not zero-filled"


def test_pass_nan_and_infinity():
    case = small_case()
    value = [list(row) for row in case.value]
    value[6][9] = E4M3_NAN
    outputs = model.forward_row(case.query[0], case.key, value, case.keys, case.scale, case.bias)
    assert outputs[9] == model.BF16_NAN and outputs.count(model.BF16_NAN) == 1
    outputs = model.forward_row(case.query[0], case.key, value, 6, case.scale, case.bias)
    assert model.BF16_NAN not in outputs, "a key beyond N must not contribute"

    key = [list(row) for row in case.key]
    key[13][40] = 0xFF
    assert model.forward_row(case.query[0], key, case.value, case.keys, case.scale,
                             case.bias) == [model.BF16_NAN] * 64
    gradients = model.backward_row(case.query[0], case.gradient[0], key, case.value, case.keys,
                                   case.scale, case.bias)
    assert gradients[13] == model.BF16_NAN and gradients.count(model.BF16_NAN) == 1

    gradient = list(case.gradient[0])
    gradient[3] = E5M2_NEG_INF
    value = [list(row) for row in case.value]
    value[0][3] = 0x00
    value[1][3] = E4M3_ONE
    value[2][3] = 0xB8
    gradients = model.backward_row(case.query[0], gradient, case.key, value, 3, case.scale, case.bias)
    assert gradients == [model.BF16_NAN, model.BF16_NEG_INF, model.BF16_POS_INF]
    expected = reference.backward_reference([case.query[0]], case.key, value, [gradient], 1, 3,
                                            case.scale, case.bias)[0]
    assert math.isnan(expected[0]) and expected[1] == -math.inf and expected[2] == math.inf


def test_model_against_reference():
    # Reported for information; the assertion is only the bound that follows from the sigmoid's
    # 2^-9, the 2^-12 floor of x, one rounding of each term and the final BF16 rounding.
    p_bound = SIGMOID_BOUND + 2.0 ** -14
    forward_worst = 0.0
    forward_ratio = 0.0
    forward_count = 0
    backward_worst = 0.0
    backward_ratio = 0.0
    backward_count = 0
    settings = [(21, 1, 0, 0), (22, 5, -3, 0x00C0), (23, 37, -3, -0x0100), (24, 64, -2, 0x0040),
                (25, 130, -4, 0x0200)]
    for seed, keys, scale, bias in settings:
        case = make_cases.random_case(seed, keys, 2, scale=scale, bias=bias)
        forward = reference.forward_reference(case.query, case.key, case.value, case.rows, keys, scale, bias)
        backward = reference.backward_reference(case.query, case.key, case.value, case.gradient,
                                                case.rows, keys, scale, bias)
        for row in range(case.rows):
            outputs = model.forward_row(case.query[row], case.key, case.value, keys, scale, bias)
            for j in range(64):
                got = bf16_float(outputs[j])
                magnitude = sum(abs(reference.e4m3_value(case.value[k][j])) for k in range(keys))
                bound = p_bound * magnitude + keys * 2.0 ** -17 + 2.0 ** -8 * abs(got) * 1.01 + 1e-12
                error = abs(got - forward[row][j])
                assert error <= bound, f"forward seed {seed} row {row} element {j}: {error} > {bound}"
                forward_worst = max(forward_worst, error / (magnitude + 2.0 ** -20))
                forward_ratio = max(forward_ratio, error / bound)
                forward_count += 1

            gradients = model.backward_row(case.query[row], case.gradient[row], case.key, case.value,
                                           keys, scale, bias)
            for k in range(keys):
                got = bf16_float(gradients[k])
                gradient_dot = model.dot(case.gradient[row], case.value[k], model.E5M2)
                dp = gradient_dot.value * 2.0 ** -25
                bound = p_bound * abs(dp) + 2.0 ** -8 * abs(got) * 1.01 + 1e-30
                error = abs(got - backward[row][k])
                assert error <= bound, f"backward seed {seed} row {row} key {k}: {error} > {bound}"
                if dp != 0:
                    backward_worst = max(backward_worst, error / abs(dp))
                backward_ratio = max(backward_ratio, error / bound)
                backward_count += 1
    print(f"  forward: {forward_count} outputs, worst error {forward_worst:.3e} of sum |v|, "
          f"at most {forward_ratio:.2f} of the derived bound")
    print(f"  backward: {backward_count} dS, worst error {backward_worst:.3e} of |dP|, "
          f"at most {backward_ratio:.2f} of the derived bound")


def test_golden_files_current():
    expected = make_cases.golden_files(make_cases.golden_case())
    for name, text in expected.items():
        path = make_cases.CASES_DIR / name
        assert path.exists(), f"{path} is missing, run make golden-cases"
        assert path.read_text() == text, f"{path} is stale, run make golden-cases"
    lines = expected["golden_backward.memh"].splitlines()[1:]
    assert len(lines) == make_cases.GOLDEN_ROWS * 3 and all(len(line) == 64 for line in lines)
    params = expected["golden_params.memh"].splitlines()[1:]
    assert params == ["00000025", "00000003", "00000005", "0000001d", "000000c0"]


TESTS = [
    test_sigmoid_exhaustive,
    test_sigmoid_table_reproducible,
    test_sigmoid_table_file_current,
    test_e4m3_decode_all_codes,
    test_e5m2_decode_all_codes,
    test_bf16_round_ties,
    test_bf16_round_random,
    test_dot_values_and_extremes,
    test_dot_nan_and_infinity,
    test_x_saturation,
    test_weight_term_rounding,
    test_sum_widths_at_extremes,
    test_reduce_flags_and_zero,
    test_score_gradient_rules,
    test_beat_packing,
    test_pass_nan_and_infinity,
    test_model_against_reference,
    test_golden_files_current,
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segment-width", choices=sorted(SEGMENT_BITS), default="0.25",
                        help="sigmoid segment width in x for the exhaustive test (coarser fits must fail)")
    parser.add_argument("--only", default="", help="run the tests whose name contains this text")
    parser.parse_args(namespace=options)

    selected = [test for test in TESTS if options.only in test.__name__]
    if not selected:
        print(f"no test matches '{options.only}'")
        return 2
    failed = 0
    errors = 0
    for test in selected:
        name = test.__name__.removeprefix("test_")
        try:
            test()
        except AssertionError as failure:
            failed += 1
            print(f"FAIL {name}: {failure}")
            continue
        except Exception:
            errors += 1
            print(f"ERROR {name}")
            traceback.print_exc(file=sys.stdout)
            continue
        print(f"PASS {name}")
    print(f"{len(selected) - failed - errors} passed, {failed} failed, {errors} errors")
    if errors:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
