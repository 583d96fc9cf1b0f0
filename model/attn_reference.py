"""Real-valued reference for Craiova-ATTN: exact FP8 values and sums, the true sigmoid."""

import math
from fractions import Fraction


def fp8_value(code, exponent_bits, mantissa_bits, bias, has_infinity):
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> mantissa_bits) & ((1 << exponent_bits) - 1)
    fraction = code & ((1 << mantissa_bits) - 1)
    top = (1 << exponent_bits) - 1
    if exponent == top:
        if has_infinity:
            return sign * math.inf if fraction == 0 else math.nan
        if fraction == (1 << mantissa_bits) - 1:
            return math.nan
    if exponent == 0:
        return sign * math.ldexp(fraction / (1 << mantissa_bits), 1 - bias)
    return sign * math.ldexp(1 + fraction / (1 << mantissa_bits), exponent - bias)


def e4m3_value(code):
    return fp8_value(code, 4, 3, 7, has_infinity=False)


def e5m2_value(code):
    return fp8_value(code, 5, 2, 15, has_infinity=True)


def exact_dot(first, second):
    """Dot product of two float lists, exact for finite FP8 values and IEEE-like otherwise."""
    products = [a * b for a, b in zip(first, second, strict=True)]
    if all(math.isfinite(x) for x in products):
        return sum((Fraction(x) for x in products), Fraction(0))
    return sum(products)


def true_sigmoid(x):
    if x >= 0:
        return 1.0 / (1.0 + math.exp(-x))
    z = math.exp(x)
    return z / (1.0 + z)


def probability(query_row, key_row, scale, bias):
    score = exact_dot([e4m3_value(c) for c in query_row], [e4m3_value(c) for c in key_row])
    if isinstance(score, Fraction):
        x = float(score * Fraction(2) ** scale + Fraction(bias, 256))
    else:
        x = score
    return x, true_sigmoid(x)


def forward_reference(query, key, value, rows, keys, scale, bias):
    """Rows of 64 outputs sum_k sigmoid(s_k * 2^scale + bias) * v_k as floats."""
    outputs = []
    for row in range(rows):
        weights = [probability(query[row], key[k], scale, bias)[1] for k in range(keys)]
        row_out = []
        for j in range(64):
            terms = [weights[k] * e4m3_value(value[k][j]) for k in range(keys)]
            row_out.append(math.fsum(terms) if all(map(math.isfinite, terms)) else sum(terms))
        outputs.append(row_out)
    return outputs


def backward_reference(query, key, value, gradient, rows, keys, scale, bias):
    """Rows of N score gradients dP * sigmoid * (1 - sigmoid) as floats, with dP exact."""
    outputs = []
    for row in range(rows):
        row_out = []
        for k in range(keys):
            _, p = probability(query[row], key[k], scale, bias)
            gradient_dot = exact_dot([e5m2_value(c) for c in gradient[row]],
                                     [e4m3_value(c) for c in value[k]])
            if isinstance(gradient_dot, Fraction) and not math.isnan(p):
                row_out.append(float(gradient_dot * Fraction(p * (1 - p))))
            else:
                row_out.append(float(gradient_dot) * p * (1 - p))
        outputs.append(row_out)
    return outputs
