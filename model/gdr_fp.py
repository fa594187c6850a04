# ============================================================================
# gdr_fp.py : bit-exact FP32 and BF16 arithmetic
# ============================================================================
"""Engine arithmetic on integer bit patterns.

FP32 values are ints in [0, 2^32) and BF16 values ints in [0, 2^16). The
scalar functions use Python ints only. The v_ functions compute the same
results elementwise on NumPy int64 arrays and are what the engine model
runs. check_model.py compares the two forms.

Rounding is to nearest even on the 24-bit significand with an unbounded
exponent. A rounded result below 2^-126 in magnitude is flushed to zero of
its sign, and one of 2^128 or more becomes an infinity. NaN results are
the quiet NaN 0x7FC00000 (0x7FC0 in BF16).
"""

import random
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
SIGN32 = 0x80000000
ABS32 = 0x7FFFFFFF
INF32 = 0x7F800000
QNAN32 = 0x7FC00000
QNAN16 = 0x7FC0
ONE32 = 0x3F800000
LOG2E32 = 0x3FB8AA3B
MINUS126 = 0xC2FC0000


def _ln2_scaled(bits):
    # ln 2 = sum 1 / (k 2^k), truncated well below 2^-bits
    guard = 16
    total = 0
    k = 1
    while k < bits + guard + 8:
        total += (1 << (bits + guard)) // (k << k)
        k += 1
    return total >> guard


def _root128_half_up(power):
    # round(2^(power / 128)), half up, by seven exact square roots
    from math import isqrt
    value = 1 << (power + 128)
    for _ in range(7):
        value = isqrt(value)
    return (value + 1) >> 1


_LN2_100 = _ln2_scaled(100)
EXP_K1 = (_LN2_100 + (1 << 69)) >> 70
EXP_K2 = (_LN2_100 * _LN2_100 + (1 << 170)) >> 171
EXP_TABLE = [_root128_half_up(index + 128 * 30) for index in range(128)]


# ----------------------------------------------------------------------------
# Scalar helpers
# ----------------------------------------------------------------------------
def is_nan32(x):
    return (x & ABS32) > INF32


def is_inf32(x):
    return (x & ABS32) == INF32


def is_zero32(x):
    # subnormals count as zero
    return (x & INF32) == 0


def _round32(sign, magnitude, exponent):
    """FP32 bits of (-1)^sign * magnitude * 2^exponent, magnitude > 0."""
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> 24:
            quotient >>= 1
            shift += 1
        exponent += shift
    else:
        quotient = magnitude << (24 - length)
        exponent -= 24 - length
    biased = exponent + 23 + 127
    if biased >= 255:
        return (sign << 31) | INF32
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


def _unpack32(x):
    """(sign, significand, exponent) of a normal FP32 value."""
    return x >> 31, (x & 0x7FFFFF) | 0x800000, ((x >> 23) & 0xFF) - 150


# ----------------------------------------------------------------------------
# Scalar primitives
# ----------------------------------------------------------------------------
def bf16(x):
    """FP32 to BF16, nearest even."""
    if is_nan32(x):
        return QNAN16
    if is_inf32(x):
        return x >> 16
    if is_zero32(x):
        return (x >> 16) & 0x8000
    upper = x >> 16
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


def widen(x):
    """BF16 to FP32, exact."""
    return x << 16


def add(a, b):
    if is_nan32(a) or is_nan32(b):
        return QNAN32
    if is_inf32(a) and is_inf32(b):
        return a if a == b else QNAN32
    if is_inf32(a):
        return a
    if is_inf32(b):
        return b
    if is_zero32(a) and is_zero32(b):
        return SIGN32 if (a & b) >> 31 else 0
    if is_zero32(b):
        return a
    if is_zero32(a):
        return b
    sign_a, significand_a, exponent_a = _unpack32(a)
    sign_b, significand_b, exponent_b = _unpack32(b)
    exponent = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - exponent)
    term_b = significand_b << (exponent_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0
    return _round32(1 if total < 0 else 0, abs(total), exponent)


def sub(a, b):
    return add(a, b ^ SIGN32)


def mul(a, b):
    sign = (a ^ b) >> 31
    if is_nan32(a) or is_nan32(b):
        return QNAN32
    if is_inf32(a) or is_inf32(b):
        if is_zero32(a) or is_zero32(b):
            return QNAN32
        return (sign << 31) | INF32
    if is_zero32(a) or is_zero32(b):
        return sign << 31
    _, significand_a, exponent_a = _unpack32(a)
    _, significand_b, exponent_b = _unpack32(b)
    return _round32(sign, significand_a * significand_b, exponent_a + exponent_b)


def pmul(a, b):
    """Exact FP32 product of two BF16 values."""
    return mul(widen(a), widen(b))


def bmul(a, b):
    return bf16(pmul(a, b))


def _tree(values):
    while len(values) > 1:
        values = [add(values[2 * m], values[2 * m + 1]) for m in range(len(values) // 2)]
    return values[0]


def half0(x, y):
    return _tree([pmul(x[lane], y[lane]) for lane in range(8)])


def half1(x, y):
    return _tree([pmul(x[lane], y[lane]) for lane in range(8, 16)])


def dot(x, y):
    return add(half0(x, y), half1(x, y))


def exp(x):
    """exp of an FP32 value x <= 0, as FP32."""
    if is_nan32(x) or (x & SIGN32 == 0 and not is_zero32(x)):
        raise ValueError("exp argument must be at most zero: %08x" % x)
    y = mul(x, LOG2E32)
    if is_zero32(y):
        scaled = 0
    else:
        if is_inf32(y) or (y & ABS32) > (MINUS126 & ABS32):
            return 0
        _, significand, exponent = _unpack32(y)
        shift = exponent + 24
        if shift >= 0:
            scaled = (-significand) << shift
        else:
            scaled = (-significand) >> -shift

    # table and polynomial
    whole = scaled >> 24
    fraction = scaled - (whole << 24)
    index = fraction >> 17
    rest = fraction & 0x1FFFF
    poly = (1 << 30) + ((rest * EXP_K1) >> 24) + ((rest * rest * EXP_K2) >> 48)
    product = (EXP_TABLE[index] * poly) >> 30
    assert (1 << 30) <= product < (1 << 31)

    # significand rounding
    significand = product >> 7
    remainder = product & 0x7F
    if remainder > 0x40 or (remainder == 0x40 and significand & 1):
        significand += 1
    if significand >> 24:
        significand = 1 << 23
        whole += 1
    return ((whole + 127) << 23) | (significand & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Vector helpers
# ----------------------------------------------------------------------------
def _array(x):
    return np.asarray(x, dtype=np.int64)


def _bit_length(value):
    length = np.zeros(value.shape, dtype=np.int64)
    rest = value.copy()
    for step in (32, 16, 8, 4, 2, 1):
        upper = rest >> step
        wide = upper != 0
        rest = np.where(wide, upper, rest)
        length += np.where(wide, step, 0)
    return length + (rest != 0)


def _v_round32(sign, magnitude, exponent):
    length = _bit_length(magnitude)
    shift = length - 24
    right = np.maximum(shift, 0)
    left = np.maximum(-shift, 0)
    quotient = magnitude >> right
    remainder = magnitude - (quotient << right)
    half = np.where(right > 0, np.int64(1) << np.maximum(right - 1, 0), 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    quotient = (quotient + up) << left
    carry = quotient >> 24
    quotient = quotient >> carry
    biased = exponent + shift + carry + 23 + 127
    signed = sign << 31
    normal = signed | (np.clip(biased, 0, 255) << 23) | (quotient & 0x7FFFFF)
    result = np.where(biased >= 255, signed | INF32, normal)
    return np.where(biased <= 0, signed, result)


def _v_fields(x):
    sign = x >> 31
    biased = (x >> 23) & 0xFF
    significand = (x & 0x7FFFFF) | 0x800000
    return sign, biased, significand


# ----------------------------------------------------------------------------
# Vector primitives
# ----------------------------------------------------------------------------
def v_bf16(x):
    x = _array(x)
    upper = x >> 16
    lower = x & 0xFFFF
    up = (lower > 0x8000) | ((lower == 0x8000) & ((upper & 1) == 1))
    result = upper + up
    biased = (x >> 23) & 0xFF
    result = np.where(biased == 0, upper & 0x8000, result)
    result = np.where(biased == 255, upper, result)
    return np.where((x & ABS32) > INF32, QNAN16, result)


def v_add(a, b):
    a = _array(a)
    b = _array(b)
    zero_a = (a & INF32) == 0
    zero_b = (b & INF32) == 0
    key_a = np.where(zero_a, 0, a & ABS32)
    key_b = np.where(zero_b, 0, b & ABS32)
    larger = np.where(key_a >= key_b, a, b)
    smaller = np.where(key_a >= key_b, b, a)
    sign_x, biased_x, significand_x = _v_fields(larger)
    sign_y, biased_y, significand_y = _v_fields(smaller)

    # alignment with a jammed sticky bit
    distance = np.minimum(biased_x - biased_y, 62)
    term_x = significand_x << 31
    full_y = significand_y << 31
    term_y = full_y >> distance
    term_y = term_y | ((term_y << distance) != full_y)
    total = np.where(sign_x == sign_y, term_x + term_y, term_x - term_y)
    result = _v_round32(sign_x, np.maximum(total, 1), biased_x - 150 - 31)
    result = np.where(total == 0, 0, result)

    # zeros
    result = np.where(zero_a | zero_b, larger, result)
    result = np.where(zero_a & zero_b, (a & b) & SIGN32, result)

    # infinities and NaN
    inf_a = (a & ABS32) == INF32
    inf_b = (b & ABS32) == INF32
    result = np.where(inf_b, b, result)
    result = np.where(inf_a, a, result)
    nan = ((a & ABS32) > INF32) | ((b & ABS32) > INF32) | (inf_a & inf_b & (a != b))
    return np.where(nan, QNAN32, result)


def v_sub(a, b):
    return v_add(a, _array(b) ^ SIGN32)


def v_mul(a, b):
    a = _array(a)
    b = _array(b)
    sign_a, biased_a, significand_a = _v_fields(a)
    sign_b, biased_b, significand_b = _v_fields(b)
    sign = sign_a ^ sign_b
    result = _v_round32(sign, significand_a * significand_b, biased_a + biased_b - 300)
    zero = (biased_a == 0) | (biased_b == 0)
    inf = (biased_a == 255) | (biased_b == 255)
    result = np.where(zero, sign << 31, result)
    result = np.where(inf, (sign << 31) | INF32, result)
    nan = ((a & ABS32) > INF32) | ((b & ABS32) > INF32) | (zero & inf)
    return np.where(nan, QNAN32, result)


def v_pmul(a, b):
    # the 16-bit significand product is exact, so only the range is checked
    a = _array(a)
    b = _array(b)
    sign = ((a ^ b) >> 15) & 1
    biased_a = (a >> 7) & 0xFF
    biased_b = (b >> 7) & 0xFF
    product = ((a & 0x7F) | 0x80) * ((b & 0x7F) | 0x80)
    carry = product >> 15
    biased = biased_a + biased_b - 127 + carry
    fraction = (product << (9 - carry)) & 0x7FFFFF
    signed = sign << 31
    result = signed | (np.clip(biased, 0, 255) << 23) | fraction
    result = np.where(biased >= 255, signed | INF32, result)
    result = np.where(biased <= 0, signed, result)
    zero = (biased_a == 0) | (biased_b == 0)
    inf = (biased_a == 255) | (biased_b == 255)
    result = np.where(zero, signed, result)
    result = np.where(inf, signed | INF32, result)
    nan = ((a & 0x7FFF) > 0x7F80) | ((b & 0x7FFF) > 0x7F80) | (zero & inf)
    return np.where(nan, QNAN32, result)


def v_bmul(a, b):
    return v_bf16(v_pmul(a, b))


def v_tree(products):
    """Pairwise sums over axis 0, whose length is a power of two."""
    products = _array(products)
    while products.shape[0] > 1:
        products = v_add(products[0::2], products[1::2])
    return products[0]


def v_half0(x, y):
    return v_tree(v_pmul(_array(x)[:8], _array(y)[:8]))


def v_half1(x, y):
    return v_tree(v_pmul(_array(x)[8:16], _array(y)[8:16]))


def v_dot(x, y):
    """dot over axis 0 (16 lanes)."""
    return v_add(v_half0(x, y), v_half1(x, y))


# ----------------------------------------------------------------------------
# Float conversion for tests and data
# ----------------------------------------------------------------------------
def from_float(value):
    """Nearest FP32 of a Python float, subnormals flushed."""
    import struct
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if is_zero32(bits):
        return bits & SIGN32
    return bits


def to_float(bits):
    import struct
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def bf16_to_float(bits):
    return to_float(bits << 16)


# ----------------------------------------------------------------------------
# Random operands
# ----------------------------------------------------------------------------
def random_fp32(rng):
    kind = rng.randrange(16)
    sign = rng.randrange(2) << 31
    mantissa = rng.getrandbits(23)
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.getrandbits(23)
    if kind == 2:
        return sign | (rng.choice((1, 2, 253, 254)) << 23) | mantissa
    if kind < 8:
        return sign | (rng.randrange(1, 255) << 23) | mantissa
    return sign | (rng.randrange(100, 155) << 23) | mantissa


def random_pair(rng):
    a = random_fp32(rng)
    kind = rng.randrange(6)
    if kind == 0:
        return a, a ^ SIGN32
    if kind == 1 and (a >> 23) & 0xFF:
        biased = min(max(((a >> 23) & 0xFF) + rng.randrange(-26, 27), 1), 254)
        return a, (rng.randrange(2) << 31) | (biased << 23) | rng.getrandbits(23)
    return a, random_fp32(rng)


def random_bf16(rng):
    return random_fp32(rng) >> 16


def random_lane(rng):
    kind = rng.randrange(20)
    sign = rng.randrange(2) << 15
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.randrange(1, 0x80)
    if kind == 2:
        return random_bf16(rng)
    return sign | (rng.randrange(112, 143) << 7) | rng.getrandbits(7)


def random_lanes(rng):
    lanes = [random_lane(rng) for _ in range(16)]
    if rng.randrange(4) == 0:
        # second half cancels the first
        lanes[8:] = [lane ^ 0x8000 for lane in lanes[:8]]
    return lanes


def random_lane_pair(rng):
    x = random_lanes(rng)
    y = random_lanes(rng)
    if rng.randrange(4) == 0:
        y[8:] = y[:8]
    return x, y


def pack16(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= value << (16 * lane)
    return word


def random_exp_argument(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return rng.choice((0, SIGN32, MINUS126, 0xC2FE0000, 0xC3000000, 0xFF800000))
    if kind == 1:
        return SIGN32 | rng.randrange(1, 100 << 23)
    return SIGN32 | (rng.randrange(100, 134) << 23) | rng.getrandbits(23)


# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------
def vector_line(operation, rng):
    if operation == "bf16":
        a = random_fp32(rng)
        return "%08x %04x" % (a, bf16(a))
    if operation in ("add", "sub", "mul"):
        a, b = random_pair(rng)
        function = {"add": add, "sub": sub, "mul": mul}[operation]
        return "%08x %08x %08x" % (a, b, function(a, b))
    if operation == "pmul":
        a, b = random_bf16(rng), random_bf16(rng)
        return "%04x %04x %08x" % (a, b, pmul(a, b))
    if operation == "bmul":
        a, b = random_bf16(rng), random_bf16(rng)
        return "%04x %04x %04x" % (a, b, bmul(a, b))
    if operation in ("half0", "half1", "dot"):
        x, y = random_lane_pair(rng)
        function = {"half0": half0, "half1": half1, "dot": dot}[operation]
        return "%064x %064x %08x" % (pack16(x), pack16(y), function(x, y))
    if operation == "exp":
        x = random_exp_argument(rng)
        return "%08x %08x" % (x, exp(x))
    raise SystemExit("unknown primitive: " + operation)


USAGE = """usage: gdr_fp.py vectors OP COUNT [SEED]
  OP is bf16, add, sub, mul, pmul, bmul, half0, half1, dot or exp.
  Each line holds the operands and then the result, in hex. Lane l of a
  half0, half1 or dot operand is bits [16l+15:16l] of its 256-bit word."""


def main(arguments):
    if len(arguments) not in (3, 4) or arguments[0] != "vectors":
        print(USAGE, file=sys.stderr)
        return 2
    rng = random.Random(int(arguments[3]) if len(arguments) == 4 else 1)
    for _ in range(int(arguments[2])):
        print(vector_line(arguments[1], rng))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
