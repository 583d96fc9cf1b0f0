"""Bit-exact model of the Craiova-ATTN arithmetic and of the beats it sends."""

from decimal import Decimal, ROUND_HALF_UP, localcontext
from fractions import Fraction
from typing import NamedTuple

ELEMENTS = 64
SLICES = 4
KEYS_MAX = 1024
BEAT_VALUES = 16

SCORE_BITS = 57
SCORE_LSB = -25
X_BITS = 17
X_LSB = -12
P_ONE = 1 << 16
SUM_BITS = 34
TOTAL_BITS = 36
SUM_LSB = -16
GRADIENT_LSB = -57

BF16_ZERO = 0x0000
BF16_NAN = 0x7FC0
BF16_POS_INF = 0x7F80
BF16_NEG_INF = 0xFF80


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# FP8 decode

class Fp8(NamedTuple):
    sign: int
    mant: int
    exp: int
    offset: int
    nan: bool = False
    inf: bool = False

    def fixed(self, lsb):
        # Exact only for lsb at or below the format's own LSB.
        magnitude = self.mant << (self.exp - self.offset - lsb)
        return -magnitude if self.sign else magnitude


def decode_e4m3(code):
    sign = code >> 7
    exp = (code >> 3) & 0xF
    mant = code & 0x7
    if exp == 0xF and mant == 0x7:
        return Fp8(sign, 0, 1, 10, nan=True)
    if exp == 0:
        return Fp8(sign, mant, 1, 10)
    return Fp8(sign, 8 + mant, exp, 10)


def decode_e5m2(code):
    sign = code >> 7
    exp = (code >> 2) & 0x1F
    mant = code & 0x3
    if exp == 0x1F:
        return Fp8(sign, 0, 1, 17, nan=mant != 0, inf=mant == 0)
    if exp == 0:
        return Fp8(sign, mant, 1, 17)
    return Fp8(sign, 4 + mant, exp, 17)


E4M3 = tuple(decode_e4m3(code) for code in range(256))
E5M2 = tuple(decode_e5m2(code) for code in range(256))


# scores

class Score(NamedTuple):
    value: int
    nan: bool = False
    inf: int = 0


def dot(first, second, first_table=E4M3):
    """Dot product of 64 codes (first operand in first_table's format) with 64 E4M3 codes."""
    value = 0
    nan = False
    pos_inf = False
    neg_inf = False
    for first_code, second_code in zip(first, second, strict=True):
        a = first_table[first_code]
        b = E4M3[second_code]
        negative = a.sign ^ b.sign
        if a.nan or b.nan:
            nan = True
        elif a.inf:
            if b.mant == 0:
                nan = True
            elif negative:
                neg_inf = True
            else:
                pos_inf = True
        else:
            shift = a.exp - a.offset + b.exp - b.offset - SCORE_LSB
            term = (a.mant * b.mant) << shift
            value += -term if negative else term
    if not fits_signed(value, SCORE_BITS):
        raise OverflowError(f"score {value} exceeds {SCORE_BITS} bits")
    if pos_inf and neg_inf:
        nan = True
    if nan:
        return Score(value, nan=True)
    return Score(value, inf=1 if pos_inf else -1 if neg_inf else 0)


# sigmoid argument

def score_to_x(score, scale, bias):
    if not -16 <= scale <= 15:
        raise ValueError(f"scale {scale} outside -16..15")
    if not fits_signed(bias, 16):
        raise ValueError(f"bias {bias} outside 16 bits")
    shift = scale + SCORE_LSB - X_LSB
    scaled = score << shift if shift >= 0 else score >> -shift
    high = (1 << (X_BITS - 1)) - 1
    return min(max(scaled + 16 * bias, -high - 1), high)


# sigmoid fit

class SigmoidFit(NamedTuple):
    segment_bits: int
    base: tuple
    rise: tuple


def rounded_sigmoid(t):
    """round(sigmoid(t) * 2^16), half up, for a rational t, in 60-digit decimal."""
    with localcontext() as context:
        context.prec = 60
        t = Decimal(t.numerator) / Decimal(t.denominator)
        scaled = Decimal(P_ONE) / (1 + (-t).exp())
        return int(scaled.to_integral_value(rounding=ROUND_HALF_UP))


def sigmoid_fit(segment_bits=10):
    """Fit with segments of 2^segment_bits x LSBs over |x| < 8."""
    segments = (1 << 15) >> segment_bits
    base = tuple(rounded_sigmoid(Fraction(i << segment_bits, 1 << -X_LSB)) for i in range(segments + 1))
    rise = tuple(base[i + 1] - base[i] for i in range(segments))
    return SigmoidFit(segment_bits, base, rise)


FIT = sigmoid_fit()


def sigmoid(x, fit=FIT):
    magnitude = min(abs(x), (1 << 16) - 1)
    if magnitude >= 1 << 15:
        f = fit.base[-1]
    else:
        index = magnitude >> fit.segment_bits
        offset = magnitude & ((1 << fit.segment_bits) - 1)
        half = 1 << (fit.segment_bits - 1)
        f = fit.base[index] + ((fit.rise[index] * offset + half) >> fit.segment_bits)
    return f if x >= 0 else P_ONE - f


def probability(score, scale, bias, fit=FIT):
    """p for a score, or None where the score is NaN."""
    if score.nan:
        return None
    return sigmoid(score_to_x(score.value, scale, bias), fit)


# forward weighting and reduction

def weight_term(p, v):
    """p * v in units 2^-16, magnitude rounded half away from zero."""
    shift = v.exp - v.offset
    product = p * v.mant
    if shift >= 0:
        magnitude = product << shift
    else:
        magnitude = (product + (1 << (-shift - 1))) >> -shift
    return -magnitude if v.sign else magnitude


def slice_sums(query_row, key, value, keys, slice_index, scale, bias, fit=FIT):
    """The 64 running sums and NaN flags of one slice after one query row."""
    sums = [0] * ELEMENTS
    flags = [False] * ELEMENTS
    for k in range(slice_index, keys, SLICES):
        p = probability(dot(query_row, key[k]), scale, bias, fit)
        for j in range(ELEMENTS):
            v = E4M3[value[k][j]]
            if p is None or v.nan:
                flags[j] = True
            else:
                sums[j] += weight_term(p, v)
    for total in sums:
        if not fits_signed(total, SUM_BITS):
            raise OverflowError(f"slice sum {total} exceeds {SUM_BITS} bits")
    return sums, flags


def bf16_round(n, exponent=0):
    """BF16 code of n * 2^exponent, round to nearest even, +0 for zero."""
    if n == 0:
        return BF16_ZERO
    sign = 0x8000 if n < 0 else 0
    magnitude = abs(n)
    drop = magnitude.bit_length() - 8
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 8:
            kept >>= 1
            drop += 1
    else:
        kept = magnitude << -drop
    biased = drop + exponent + 7 + 127
    if biased >= 255:
        return sign | 0x7F80
    if biased <= 0:
        # The engine's sums and gradients stay far above 2^-126, so subnormals are not modelled.
        raise ValueError(f"{n} * 2^{exponent} is below the BF16 normal range")
    return sign | (biased << 7) | (kept & 0x7F)


def reduce_partials(partials):
    """Add the four slices' sums and round each to BF16."""
    outputs = []
    for j in range(ELEMENTS):
        if any(flags[j] for _, flags in partials):
            outputs.append(BF16_NAN)
            continue
        total = sum(sums[j] for sums, _ in partials)
        if not fits_signed(total, TOTAL_BITS):
            raise OverflowError(f"total {total} exceeds {TOTAL_BITS} bits")
        outputs.append(bf16_round(total, SUM_LSB))
    return outputs


# backward

def score_gradient(score, gradient_dot, p):
    """dS in BF16 from the score, dP = dO.v and p."""
    if score.nan or gradient_dot.nan:
        return BF16_NAN
    g = p * (P_ONE - p)
    if gradient_dot.inf:
        if g == 0:
            return BF16_NAN
        return BF16_POS_INF if gradient_dot.inf > 0 else BF16_NEG_INF
    return bf16_round(gradient_dot.value * g, GRADIENT_LSB)


# passes

def pack_beats(values):
    """16 BF16 codes a 256-bit beat, value 16b+i in bits [16i+15:16i], last beat zero-filled."""
    beats = []
    for start in range(0, len(values), BEAT_VALUES):
        beat = 0
        for i, code in enumerate(values[start:start + BEAT_VALUES]):
            beat |= code << (16 * i)
        beats.append(beat)
    return beats


def forward_row(query_row, key, value, keys, scale, bias, fit=FIT):
    partials = [slice_sums(query_row, key, value, keys, s, scale, bias, fit) for s in range(SLICES)]
    return reduce_partials(partials)


def forward(query, key, value, rows, keys, scale, bias, fit=FIT):
    """Forward pass: four beats a query row, in row order."""
    beats = []
    for row in range(rows):
        beats.extend(pack_beats(forward_row(query[row], key, value, keys, scale, bias, fit)))
    return beats


def backward_row(query_row, gradient_row, key, value, keys, scale, bias, fit=FIT):
    gradients = []
    for k in range(keys):
        score = dot(query_row, key[k])
        gradient_dot = dot(gradient_row, value[k], E5M2)
        p = probability(score, scale, bias, fit)
        gradients.append(score_gradient(score, gradient_dot, p))
    return gradients


def backward(query, key, value, gradient, rows, keys, scale, bias, fit=FIT):
    """Backward pass: ceil(N/16) beats of dS a row, in row order."""
    beats = []
    for row in range(rows):
        gradients = backward_row(query[row], gradient[row], key, value, keys, scale, bias, fit)
        beats.extend(pack_beats(gradients))
    return beats
