# ============================================================================
# check_model.py : checks the engine model against float64 references
# ============================================================================
import argparse
import math
import random
import sys
from decimal import Decimal, ROUND_HALF_UP, getcontext

import numpy as np

import gdr_fp as fp
import gdr_model as model
from gen_cases import bf16_values, fp32_values, random_chunk, random_state

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%-5s %-28s %s" % ("pass" if passed else "FAIL", name, detail))


# ----------------------------------------------------------------------------
# Primitives
# ----------------------------------------------------------------------------
def flushed(bits):
    return bits & fp.SIGN32 if fp.is_zero32(bits) else bits


def float32_reference(operation, a, b):
    x = np.array([flushed(a)], dtype=np.uint32).view(np.float32)
    y = np.array([flushed(b)], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        value = x + y if operation == "add" else x * y
    bits = int(value.view(np.uint32)[0])
    if fp.is_nan32(bits):
        return fp.QNAN32
    return flushed(bits)


def check_scalar_against_float32(rng, count):
    wrong = 0
    for operation, function in (("add", fp.add), ("mul", fp.mul)):
        for _ in range(count):
            a, b = fp.random_pair(rng)
            want = float32_reference(operation, a, b)
            # IEEE rounds just below 2^-126 at subnormal precision
            if want & fp.ABS32 == 0x00800000:
                continue
            wrong += function(a, b) != want
    report("scalar add, mul vs float32", wrong == 0, "%d of %d differ" % (wrong, 2 * count))


def check_bf16(rng, count):
    wrong = 0
    for _ in range(count):
        x = fp.random_fp32(rng)
        if fp.is_zero32(x):
            continue
        lower = x >> 16
        value = fp.to_float(x)
        upper = fp.bf16_to_float(lower + 1)
        if math.isinf(upper):
            # the next step up is 2^128, which then becomes an infinity
            upper = math.copysign(2.0 ** 128, value)
        below = abs(value - fp.bf16_to_float(lower))
        above = abs(upper - value)
        want = lower + 1 if above < below or (above == below and lower & 1) else lower
        wrong += fp.bf16(x) != want
    report("bf16 vs nearest even", wrong == 0, "%d of %d differ" % (wrong, count))


SPECIALS32 = (0, fp.SIGN32, fp.INF32, fp.INF32 | fp.SIGN32, fp.QNAN32, 1, 0x7F7FFFFF, 0x00800000)


def check_vector_forms(rng, count):
    a = [fp.random_pair(rng) for _ in range(count)]
    a += [(x, y) for x in SPECIALS32 for y in SPECIALS32]
    left = np.array([pair[0] for pair in a])
    right = np.array([pair[1] for pair in a])
    wrong = 0
    for scalar, vector in ((fp.add, fp.v_add), (fp.sub, fp.v_sub), (fp.mul, fp.v_mul)):
        got = vector(left, right)
        wrong += sum(scalar(int(x), int(y)) != int(z) for x, y, z in zip(left, right, got))
    got = fp.v_bf16(left)
    wrong += sum(fp.bf16(int(x)) != int(z) for x, z in zip(left, got))
    left16 = left >> 16
    right16 = right >> 16
    for scalar, vector in ((fp.pmul, fp.v_pmul), (fp.bmul, fp.v_bmul)):
        got = vector(left16, right16)
        wrong += sum(scalar(int(x), int(y)) != int(z) for x, y, z in zip(left16, right16, got))
    pairs = [fp.random_lane_pair(rng) for _ in range(count // 16)]
    x = np.array([pair[0] for pair in pairs]).T
    y = np.array([pair[1] for pair in pairs]).T
    for scalar, vector in ((fp.half0, fp.v_half0), (fp.half1, fp.v_half1), (fp.dot, fp.v_dot)):
        got = vector(x, y)
        wrong += sum(scalar(p[0], p[1]) != int(z) for p, z in zip(pairs, got))
    report("vector forms vs scalar", wrong == 0, "%d differ" % wrong)


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------
def check_exp_constants():
    getcontext().prec = 80
    ln2 = Decimal(2).ln()
    scale = Decimal(2) ** 30
    k1 = int((ln2 * scale).to_integral_value(ROUND_HALF_UP))
    k2 = int((ln2 * ln2 / 2 * scale).to_integral_value(ROUND_HALF_UP))
    table = [int((Decimal(2) ** (Decimal(a) / 128) * scale).to_integral_value(ROUND_HALF_UP))
             for a in range(128)]
    passed = k1 == fp.EXP_K1 and k2 == fp.EXP_K2 and table == fp.EXP_TABLE
    report("exp constants and table", passed, "K1 %d, K2 %d, E[64] %d" % (k1, k2, table[64]))


def check_exp(rng, count):
    arguments = [0, fp.SIGN32]
    arguments += [int(fp.from_float(-rng.uniform(0.0, 87.0))) for _ in range(count)]
    arguments += [int(fp.from_float(-rng.uniform(0.0, 1.0) * 2.0 ** -rng.randrange(0, 40)))
                  for _ in range(count)]
    arguments += [fp.SIGN32 | (rng.randrange(100, 134) << 23) | rng.getrandbits(23) for _ in range(count)]
    worst_total = 0.0
    worst_core = 0.0
    worst_small = 0.0
    excess = 0.0
    pairs = []
    for x in arguments:
        result = fp.exp(x)
        pairs.append((fp.to_float(x), fp.to_float(result)))
        if result == 0:
            continue
        value = fp.to_float(x)
        power = fp.to_float(fp.mul(x, fp.LOG2E32))
        total = abs(fp.to_float(result) / math.exp(value) - 1.0)
        core = abs(fp.to_float(result) / 2.0 ** power - 1.0)
        worst_total = max(worst_total, total)
        worst_core = max(worst_core, core)
        if value >= -1.0:
            worst_small = max(worst_small, total)
        excess = max(excess, total - 8e-8 * abs(value))
    pairs.sort()
    monotonic = all(pairs[n][1] <= pairs[n + 1][1] for n in range(len(pairs) - 1))
    one = fp.exp(0) == fp.ONE32 and fp.exp(fp.SIGN32) == fp.ONE32
    passed = one and monotonic and worst_core < 1.5e-7 and excess < 1.5e-7
    report("exp accuracy", passed,
           "%d points: vs exp(x) %.3g (%.3g for x >= -1), steps 2-8 alone %.3g, "
           "above 8e-8 |x| %.3g, monotonic %s"
           % (len(arguments), worst_total, worst_small, worst_core, excess, monotonic))


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
def check_formats(rng):
    state = np.array([[rng.getrandbits(32) for _ in range(model.VALUES)] for _ in range(model.KEYS)],
                     dtype=np.int64)
    words = model.state_to_words(state)
    wrong = 0
    for key in range(model.KEYS):
        for value in range(model.VALUES):
            slice_number, column = divmod(value, 16)
            address = 16 * (key // 8) + column
            word = 8 * address + 4 * (slice_number // 4) + (key % 8) // 2
            shift = 64 * (slice_number % 4) + 32 * (key % 2)
            wrong += ((words[word] >> shift) & 0xFFFFFFFF) != state[key, value]
    wrong += not np.array_equal(model.words_to_state(words), state)

    chunk = random_chunk(np.random.default_rng(5), 0xBEEF, zero=True, last=False)
    beats = model.encode_chunk(chunk)
    back = model.decode_chunk(beats)
    wrong += beats != model.encode_chunk(back)
    wrong += beats[0] != 0x1BEEF
    wrong += ((beats[37 + 8 * 3 + 2] >> (16 * 5)) & 0xFFFF) != chunk.q[3, 37]
    wrong += ((beats[165 + 8 * 15 + 7] >> (16 * 15)) & 0xFFFF) != chunk.k[15, 127]
    wrong += ((beats[293 + 100] >> (16 * 9)) & 0xFFFF) != chunk.v[9, 100]
    wrong += ((beats[2] >> (32 * 7)) & 0xFFFFFFFF) != chunk.log_decays[15]
    report("state word map, chunk beats", wrong == 0, "%d errors" % wrong)


# ----------------------------------------------------------------------------
# Float64 references
# ----------------------------------------------------------------------------
def chunk_floats(chunk):
    decays = fp32_values([model.clamp(x) for x in chunk.log_decays])
    return (bf16_values(chunk.q), bf16_values(chunk.k), bf16_values(chunk.v),
            fp32_values(chunk.beta), decays)


def recurrence(chunk, state):
    """Token by token: S = a (I - b k k^T) S + b k v^T, o = S^T q."""
    queries, keys, values, strengths, decays = chunk_floats(chunk)
    output = np.zeros((model.TOKENS, model.VALUES))
    for t in range(model.TOKENS):
        key = keys[t]
        state = math.exp(decays[t]) * (state - strengths[t] * np.outer(key, key @ state))
        state = state + strengths[t] * np.outer(key, values[t])
        output[t] = state.T @ queries[t]
    return output, state


def chunked(chunk, state):
    """The WY form of the specification, unrounded."""
    queries, keys, values, strengths, decays = chunk_floats(chunk)
    prefix = np.cumsum(decays)
    gamma = np.exp(prefix)
    lower = np.tril(np.ones((model.TOKENS, model.TOKENS)))
    decay = np.exp(np.minimum(prefix[:, None] - prefix[None, :], 0.0)) * lower
    strength = np.tril(strengths[:, None] * decay * (keys @ keys.T), -1)
    solve = np.linalg.solve(np.eye(model.TOKENS) + strength, np.diag(strengths))
    difference = values - (gamma[:, None] * keys) @ state
    updates = solve @ difference
    mask_q = decay * (queries @ keys.T)
    output = (gamma[:, None] * queries) @ state + mask_q @ updates
    new_state = gamma[-1] * state + ((gamma[-1] / gamma)[:, None] * keys).T @ updates
    return output, new_state


def relative(got, want):
    scale = np.max(np.abs(want))
    return np.max(np.abs(got - want)) / scale, np.linalg.norm(got - want) / np.linalg.norm(want)


def check_algebra(seed, count):
    rng = np.random.default_rng(seed)
    worst = 0.0
    for n in range(count):
        chunk = random_chunk(rng, 1)
        state = fp32_values(random_state(rng))
        want_output, want_state = recurrence(chunk, state)
        got_output, got_state = chunked(chunk, state)
        worst = max(worst, relative(got_output, want_output)[0], relative(got_state, want_state)[0])
    report("WY form vs recurrence", worst < 1e-10, "%d chunks, largest error %.3g" % (count, worst))


def stream(rng):
    first, second = 0x0A11, 0x0B22
    plan = ((first, False, False), (first, False, False), (first, False, True),
            (second, True, False), (second, False, True), (first, False, False), (first, False, True))
    chunks = [random_chunk(rng, head, zero=zero, last=last) for head, zero, last in plan]
    chunks[2] = random_chunk(rng, first, last=True, decay=(-3.0, 0.0))
    return chunks, {first: random_state(rng), second: random_state(rng)}


def check_model(seed):
    rng = np.random.default_rng(seed)
    chunks, memory = stream(rng)
    engine = model.Engine(memory)
    states = {head: fp32_values(state) for head, state in memory.items()}
    worst_output = (0.0, 0.0)
    for chunk in chunks:
        words, terms = engine.run(chunk)
        start = np.zeros((model.KEYS, model.VALUES)) if chunk.zero else states[chunk.head]
        want_output, states[chunk.head] = recurrence(chunk, start)
        got = np.array([model.unpack(word, 16, model.TOKENS) for word in words]).T
        error = relative(bf16_values(got), want_output)
        worst_output = tuple(max(pair) for pair in zip(worst_output, error))
    engine.flush()
    worst_state = (0.0, 0.0)
    for head, state in states.items():
        error = relative(fp32_values(engine.memory[head]), state)
        worst_state = tuple(max(pair) for pair in zip(worst_state, error))
    passed = worst_output[0] < 2e-2 and worst_state[0] < 2e-2
    report("model vs recurrence", passed,
           "%d chunks, rules %s: output %.3g (norm %.3g), state %.3g (norm %.3g)"
           % (len(chunks), "/".join(engine.log), worst_output[0], worst_output[1],
              worst_state[0], worst_state[1]))


# ----------------------------------------------------------------------------
# Fault injection
# ----------------------------------------------------------------------------
class FlippedPhaseA:
    """Adds the key product to V in phase A instead of subtracting it."""

    def __getattr__(self, name):
        return getattr(fp, name)

    v_sub = staticmethod(fp.v_add)


def main():
    parser = argparse.ArgumentParser(description="Checks the engine model.")
    parser.add_argument("--count", type=int, default=20000, help="random operands per primitive check")
    parser.add_argument("--fault", action="store_true", help="flip the phase A sign to see the check fail")
    options = parser.parse_args()
    rng = random.Random(2024)

    if options.fault:
        model.fp = FlippedPhaseA()
    check_scalar_against_float32(rng, options.count)
    check_bf16(rng, options.count)
    check_vector_forms(rng, options.count)
    check_exp_constants()
    check_exp(rng, options.count)
    check_formats(rng)
    check_algebra(11, 8)
    check_model(12)

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
