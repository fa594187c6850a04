# ============================================================================
# gen_cases.py : writes the engine test cases
# ============================================================================
import math
import os
import sys
import time

import numpy as np

import gdr_fp as fp
import gdr_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

FP32_TERMS = ("clamped", "prefix", "gamma", "scale", "decay", "strength", "work",
              "accumulator", "partial", "new_state")
BF16_TERMS = ("mask_q", "solve", "rows", "decayed_keys", "operand", "difference",
              "updates", "output")


# ----------------------------------------------------------------------------
# Float conversion
# ----------------------------------------------------------------------------
def fp32_bits(values):
    """Nearest FP32 patterns of float64 values, subnormals flushed."""
    bits = np.asarray(values, dtype=np.float32).view(np.uint32).astype(np.int64)
    return np.where((bits & fp.INF32) == 0, bits & fp.SIGN32, bits)


def bf16_bits(values):
    return fp.v_bf16(fp32_bits(values))


def fp32_values(bits):
    return np.asarray(bits, dtype=np.int64).astype(np.uint32).view(np.float32).astype(np.float64)


def bf16_values(bits):
    return fp32_values(np.asarray(bits, dtype=np.int64) << 16)


# ----------------------------------------------------------------------------
# Random data
# ----------------------------------------------------------------------------
def unit_rows(rng, count, width):
    rows = rng.standard_normal((count, width))
    return rows / np.linalg.norm(rows, axis=1, keepdims=True)


def random_chunk(rng, head, zero=False, last=False, decay=(-0.5, 0.0), beta=(0.0, 1.0)):
    """A chunk of realistic data. Gram tiles are BF16 of the exact products
    of the BF16 keys and queries."""
    keys = bf16_bits(unit_rows(rng, model.TOKENS, model.KEYS))
    queries = bf16_bits(unit_rows(rng, model.TOKENS, model.KEYS))
    values = bf16_bits(rng.standard_normal((model.TOKENS, model.VALUES)))
    key_values = bf16_values(keys)
    query_values = bf16_values(queries)
    log_decays = fp32_bits(rng.uniform(decay[0], decay[1], model.TOKENS))
    strengths = fp32_bits(rng.uniform(beta[0], beta[1], model.TOKENS))
    return model.Chunk(head, zero, last, log_decays, strengths,
                       bf16_bits(query_values @ key_values.T),
                       bf16_bits(key_values @ key_values.T),
                       queries, keys, values)


def random_state(rng, scale=0.5):
    state = fp32_bits(rng.normal(0.0, scale, (model.KEYS, model.VALUES)))
    # keep -0 out of device memory, since the engine writes +0 for a zero sum
    return np.where(state == fp.SIGN32, 0, state)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_workload(rng):
    heads = (0x0007, 0x1234, 0xFFFF)
    chunks = [random_chunk(rng, head, last=(n == 3)) for head in heads for n in range(4)]
    return chunks, {head: random_state(rng) for head in heads}


def case_onechunk(rng):
    plan = ((0x0000, False), (0x0001, False), (0x0002, True), (0x0003, False))
    chunks = [random_chunk(rng, head, zero=zero, last=True) for head, zero in plan]
    return chunks, {head: random_state(rng) for head, zero in plan if not zero}


def case_heads(rng):
    plan = ((0x0A0A, False, True), (0x0B0B, True, True), (0x0A0A, False, True),
            (0x0C0C, False, True), (0x0005, False, False), (0x0005, False, False),
            (0x0005, False, True))
    chunks = [random_chunk(rng, head, zero=zero, last=last) for head, zero, last in plan]
    return chunks, {head: random_state(rng) for head in (0x0A0A, 0x0C0C, 0x0005)}


def case_carry(rng):
    head = 0x00CA
    state = random_state(rng)
    specials = fp32_bits([1.0 + 2.0 ** -8, 1.0 + 2.0 ** -23, -(1.0 + 2.0 ** -8), 2.0 ** -120,
                          -(2.0 ** -125), 2.0 ** -126, 3.0 * 2.0 ** -100, 1.5 * 2.0 ** 20])
    positions = rng.choice(model.KEYS * model.VALUES, 64 * len(specials), replace=False)
    state.reshape(-1)[positions] = np.repeat(specials, 64)
    steady = random_chunk(rng, head)
    steady.log_decays = [0] * model.TOKENS
    steady.beta = [0] * model.TOKENS
    decay = math.log(0.9999)
    chunks = [steady]
    for n in range(4):
        chunks.append(random_chunk(rng, head, last=(n == 3), decay=(decay, decay), beta=(0.001, 0.05)))
    return chunks, {head: state}


def case_accum100(rng):
    head = 0x0064
    chunks = []
    for n in range(100):
        chunk = random_chunk(rng, head, zero=(n == 0), last=(n == 99), beta=(2.0 ** -9, 2.0 ** -8))
        chunk.log_decays = [0] * model.TOKENS
        chunks.append(chunk)
    return chunks, {}


def case_clamp(rng):
    head = 0x0C1A
    first = random_chunk(rng, head)
    special = {2: 0x3F800000, 4: 0x80000123, 6: fp.SIGN32, 9: 0xFF800000,
               12: int(fp32_bits(-2e38)), 14: fp.QNAN32}
    for token, value in special.items():
        first.log_decays[token] = value
    for token in (3, 7, 10):
        first.beta[token] = 0
    second = random_chunk(rng, head, last=True, beta=(0.5, 1.0))
    large = rng.uniform(16.0, 64.0, (2, model.TOKENS, model.TOKENS))
    large *= rng.choice((-1.0, 1.0), large.shape)
    below = np.tril(np.ones((model.TOKENS, model.TOKENS), dtype=bool), -1)
    second.qk = np.where(below, bf16_bits(large[0]), second.qk)
    second.kk = np.where(below, bf16_bits(large[1]), second.kk)
    state = random_state(rng)
    edges = edge_chunk(rng)
    payloads, payload_state = payload_chunk(rng)
    return [first, second, edges, payloads], {head: state, payloads.head: payload_state}


# Products at the ends of the exponent range. With no decay and K K^T at
# zero below the diagonal, T is diag(bf16(beta)) and a zero-state chunk has
# D = V, so phase B1 forms exactly V_new[i] = bf16(pmul(bf16(beta_i), V[i])).
# Column c of each slice takes the pattern c mod 4:
#   0: token 0 gives 2^-60 * 2^-65 = 2^-125, the smallest exponent that is
#      not flushed, and Mq[0][0] = 2^20 lifts it into O[0];
#   1: token 1 gives 1.5 * 2^64 * 1.5 * 2^64, whose significand carries, past
#      2^128 into an infinity (and 1.5 * 2^63 in every other such column);
#   2: token 9 gives 2^70 * 2^60, an infinity in the upper half of the tree;
#   3: realistic values.
EDGE_TINY_BETA = 2.0 ** -60
EDGE_TINY_VALUE = 2.0 ** -65
EDGE_CARRY_BETA = 1.5 * 2.0 ** 64
EDGE_HUGE_BETA = 2.0 ** 70
EDGE_HUGE_VALUE = 2.0 ** 60


def edge_chunk(rng):
    chunk = random_chunk(rng, 0x0B16, zero=True, last=True)
    chunk.log_decays = [0] * model.TOKENS
    below = np.tril(np.ones((model.TOKENS, model.TOKENS), dtype=bool), -1)
    chunk.kk = np.where(below, 0, chunk.kk)
    chunk.qk[0, 0] = int(bf16_bits([2.0 ** 20])[0])
    chunk.beta[0] = int(fp32_bits([EDGE_TINY_BETA])[0])
    chunk.beta[1] = int(fp32_bits([EDGE_CARRY_BETA])[0])
    chunk.beta[9] = int(fp32_bits([EDGE_HUGE_BETA])[0])
    for column in range(model.VALUES):
        pattern = column % 4
        if pattern == 0:
            chunk.v[0, column] = int(bf16_bits([EDGE_TINY_VALUE])[0])
        elif pattern == 1:
            carry = 1.5 * 2.0 ** (64 if column % 8 == 1 else 63)
            chunk.v[1, column] = int(bf16_bits([carry])[0])
        elif pattern == 2:
            chunk.v[9, column] = int(bf16_bits([EDGE_HUGE_VALUE])[0])
    chunk.specials = True
    return chunk


# NaNs with payloads in a swapped-in state. bf16() must give 0x7FC0 for
# each; rounding the payload as a number would give an infinity, -0 or +0
# instead. Column c of each slice below 8 holds one in key 8 * kb + c of its
# key block kb = c + 4, so each lane of the key block operand meets one.
NAN_PAYLOADS = (0x7FFF8000, 0x7F800001, 0xFFFFFFFF, 0xFF808000,
                0x7FBF8001, 0x7F80FFFF, 0xFFC08000, 0x7FFFFFFF)


def payload_chunk(rng):
    chunk = random_chunk(rng, 0x0A4A, last=True)
    state = random_state(rng)
    for value in range(model.VALUES):
        lane = value % 16
        if lane < 8:
            state[8 * (lane + 4) + lane, value] = NAN_PAYLOADS[lane]
    chunk.specials = True
    return chunk, state


# Ties in exp. fp.exp rounds a 31-bit product of a table entry and the
# polynomial to 24 bits. For about one argument in 256 that product lies
# exactly halfway with an even significand and rounds down, so an error of
# one unit in the polynomial rounds it up. gamma_C is the only exponential
# that reaches the state in FP32, so each chunk moves its last log-decay
# until gamma_C is such a tie.
def exp_product(x):
    """(whole, product) that fp.exp rounds, for an argument that it does
    not flush to zero."""
    y = fp.mul(x, fp.LOG2E32)
    if fp.is_zero32(y):
        scaled = 0
    else:
        _, significand, exponent = fp._unpack32(y)
        shift = exponent + 24
        scaled = (-significand) << shift if shift >= 0 else (-significand) >> -shift
    whole = scaled >> 24
    fraction = scaled & 0xFFFFFF
    rest = fraction & 0x1FFFF
    poly = (1 << 30) + ((rest * fp.EXP_K1) >> 24) + ((rest * rest * fp.EXP_K2) >> 48)
    return whole, (fp.EXP_TABLE[fraction >> 17] * poly) >> 30


def rounded_exp(whole, product):
    significand = (product >> 7) + int((product & 0x7F) > 0x40 or (product & 0xFF) == 0xC0)
    if significand >> 24:
        significand = 1 << 23
        whole += 1
    return ((whole + 127) << 23) | (significand & 0x7FFFFF)


def tie_chunk(rng, head, last=False):
    chunk = random_chunk(rng, head, last=last)
    prefix = model.clamp(chunk.log_decays[0])
    for token in range(1, model.TOKENS - 1):
        prefix = fp.add(prefix, model.clamp(chunk.log_decays[token]))
    target = fp.add(prefix, model.clamp(chunk.log_decays[15]))

    # Every argument tried is checked against fp.exp, so that a change to it
    # shows here rather than as a case without ties.
    while True:
        whole, product = exp_product(target)
        assert rounded_exp(whole, product) == fp.exp(target), "exp_product differs at %08x" % target
        if product & 0xFF == 0x40:
            break
        target += 1

    chunk.log_decays[15] = fp.sub(target, prefix)
    assert model.top_terms(chunk)["prefix"][15] == target
    return chunk


def case_exp_ties(rng):
    head = 0x0E70
    chunks = [tie_chunk(rng, head, last=(n == 3)) for n in range(4)]
    return chunks, {head: random_state(rng)}


def case_basic(rng):
    heads = (0x0001, 0x0002)
    chunks = [random_chunk(rng, head, last=(n == 1)) for head in heads for n in range(2)]
    return chunks, {head: random_state(rng) for head in heads}


CASE_LIST = (
    ("workload", case_workload, 101),
    ("onechunk", case_onechunk, 102),
    ("heads", case_heads, 103),
    ("carry", case_carry, 104),
    ("accum100", case_accum100, 105),
    ("clamp", case_clamp, 106),
    ("basic", case_basic, 107),
    ("exp_ties", case_exp_ties, 108),
)


# ----------------------------------------------------------------------------
# Checks on the data
# ----------------------------------------------------------------------------
def finite32(bits):
    return bool(np.all((np.asarray(bits) & fp.INF32) != fp.INF32))


def finite16(bits):
    return bool(np.all((np.asarray(bits) & 0x7F80) != 0x7F80))


def check_finite(name, index, chunk, terms):
    where = "%s chunk %d" % (name, index)
    for label in ("qk", "kk", "q", "k", "v"):
        assert finite16(getattr(chunk, label)), "%s: %s not finite" % (where, label)
    assert finite32(chunk.beta), where + ": beta not finite"
    for label in FP32_TERMS:
        assert finite32(terms[label]), "%s: %s not finite" % (where, label)
    for label in BF16_TERMS:
        assert finite16(terms[label]), "%s: %s not finite" % (where, label)


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------
def heads_in_order(chunks):
    heads = []
    for chunk in chunks:
        if chunk.head not in heads:
            heads.append(chunk.head)
    return heads


def build_case(name, maker, seed, root):
    rng = np.random.default_rng(seed)
    chunks, memory = maker(rng)
    heads = heads_in_order(chunks)
    zero_state = np.zeros((model.KEYS, model.VALUES), dtype=np.int64)
    initial = {head: memory.get(head, zero_state) for head in heads}

    engine = model.Engine(initial)
    beats = []
    output = []
    for index, chunk in enumerate(chunks):
        beats += model.encode_chunk(chunk)
        words, terms = engine.run(chunk)
        if not getattr(chunk, "specials", False):
            check_finite(name, index, chunk, terms)
        output += words
        if name == "carry" and index == 0:
            assert np.array_equal(terms["new_state"], initial[chunk.head]), "carry: state changed"
    engine.flush()

    final = []
    start = []
    for head in heads:
        start += model.state_to_words(initial[head])
        final += model.state_to_words(engine.memory[head])

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "chunks.hex"), beats, 64)
    model.write_hex(os.path.join(folder, "out.hex"), output, 64)
    model.write_hex(os.path.join(folder, "heads.hex"), heads, 4)
    model.write_hex(os.path.join(folder, "mem_init.hex"), start, 64)
    model.write_hex(os.path.join(folder, "mem_final.hex"), final, 64)
    model.write_hex(os.path.join(folder, "meta.hex"), [len(chunks), len(heads), len(beats), len(output)], 8)
    size = sum(os.path.getsize(os.path.join(folder, file)) for file in os.listdir(folder))
    print("%-10s %4d chunks %2d heads %6d beats %6d words  swaps in %d out %d  %8.1f kB"
          % (name, len(chunks), len(heads), len(beats), len(output),
             engine.swaps_in, engine.swaps_out, size / 1000.0))


def main(arguments):
    root = arguments[0] if arguments else CASES
    started = time.time()
    for name, maker, seed in CASE_LIST:
        build_case(name, maker, seed, root)
    print("generated in %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
