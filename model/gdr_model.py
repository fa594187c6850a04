# ============================================================================
# gdr_model.py : bit-exact engine model at the ports
# ============================================================================
import os
import sys

import numpy as np

import gdr_fp as fp

TOKENS = 16
KEYS = 128
VALUES = 128
KEY_BLOCKS = KEYS // 8
CHUNK_BEATS = 421
OUT_BEATS = 128
STATE_WORDS = 2048

MINUS128 = 0xC3000000


# ----------------------------------------------------------------------------
# Chunk
# ----------------------------------------------------------------------------
class Chunk:
    """One chunk as sent. Q, K, V and the Gram tiles hold BF16 bits,
    the log-decays and beta FP32 bits."""

    def __init__(self, head, zero, last, log_decays, beta, qk, kk, q, k, v):
        self.head = head
        self.zero = zero
        self.last = last
        self.log_decays = [int(x) for x in log_decays]
        self.beta = [int(x) for x in beta]
        self.qk = np.asarray(qk, dtype=np.int64).reshape(TOKENS, TOKENS)
        self.kk = np.asarray(kk, dtype=np.int64).reshape(TOKENS, TOKENS)
        self.q = np.asarray(q, dtype=np.int64).reshape(TOKENS, KEYS)
        self.k = np.asarray(k, dtype=np.int64).reshape(TOKENS, KEYS)
        self.v = np.asarray(v, dtype=np.int64).reshape(TOKENS, VALUES)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= int(value) << (width * index)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def encode_chunk(chunk):
    header = chunk.head | (int(chunk.zero) << 16) | (int(chunk.last) << 17)
    beats = [header]
    beats += [pack(chunk.log_decays[8 * h:8 * h + 8], 32) for h in range(2)]
    beats += [pack(chunk.beta[8 * h:8 * h + 8], 32) for h in range(2)]
    beats += [pack(row, 16) for row in chunk.qk]
    beats += [pack(row, 16) for row in chunk.kk]
    for matrix in (chunk.q, chunk.k):
        for token in range(TOKENS):
            beats += [pack(matrix[token, 16 * u:16 * u + 16], 16) for u in range(8)]
    beats += [pack(chunk.v[:, column], 16) for column in range(VALUES)]
    assert len(beats) == CHUNK_BEATS
    return beats


def decode_chunk(beats):
    assert len(beats) == CHUNK_BEATS
    header = beats[0]
    log_decays = unpack(beats[1], 32, 8) + unpack(beats[2], 32, 8)
    beta = unpack(beats[3], 32, 8) + unpack(beats[4], 32, 8)
    qk = [unpack(beats[5 + i], 16, 16) for i in range(TOKENS)]
    kk = [unpack(beats[21 + i], 16, 16) for i in range(TOKENS)]
    q = [sum((unpack(beats[37 + 8 * i + u], 16, 16) for u in range(8)), []) for i in range(TOKENS)]
    k = [sum((unpack(beats[165 + 8 * i + u], 16, 16) for u in range(8)), []) for i in range(TOKENS)]
    v = np.array([unpack(beats[293 + column], 16, 16) for column in range(VALUES)]).T
    return Chunk(header & 0xFFFF, bool((header >> 16) & 1), bool((header >> 17) & 1),
                 log_decays, beta, qk, kk, q, k, v)


# ----------------------------------------------------------------------------
# Top: decay, Gram mask, solve, row scaler
# ----------------------------------------------------------------------------
def clamp(value):
    if fp.is_nan32(value):
        return MINUS128
    if fp.is_zero32(value) or value & fp.SIGN32 == 0:
        return 0
    if (value & fp.ABS32) > (MINUS128 & fp.ABS32):
        return MINUS128
    return value


def top_terms(chunk):
    terms = {}
    clamped = [clamp(x) for x in chunk.log_decays]
    prefix = [clamped[0]]
    for token in range(1, TOKENS):
        prefix.append(fp.add(prefix[-1], clamped[token]))
    gamma = [fp.exp(g) for g in prefix]
    scale = [fp.exp(fp.sub(prefix[15], g)) for g in prefix]
    decay = [[fp.exp(fp.sub(prefix[i], prefix[j])) if j <= i else 0
              for j in range(TOKENS)] for i in range(TOKENS)]

    # Gram mask
    mask_q = np.zeros((TOKENS, TOKENS), dtype=np.int64)
    strength = [[0] * TOKENS for _ in range(TOKENS)]
    for i in range(TOKENS):
        for j in range(i + 1):
            mask_q[i, j] = fp.bf16(fp.mul(decay[i][j], fp.widen(int(chunk.qk[i, j]))))
        for j in range(i):
            weighted = fp.mul(chunk.beta[i], decay[i][j])
            strength[i][j] = fp.mul(weighted, fp.widen(int(chunk.kk[i, j])))

    # forward substitution
    work = [[0] * TOKENS for _ in range(TOKENS)]
    for i in range(TOKENS):
        for m in range(i + 1):
            value = chunk.beta[i] if m == i else 0
            for j in range(m, i):
                value = fp.sub(value, fp.mul(strength[i][j], work[j][m]))
            work[i][m] = value
    solve = np.zeros((TOKENS, TOKENS), dtype=np.int64)
    for i in range(TOKENS):
        for m in range(i + 1):
            solve[i, m] = fp.bf16(work[i][m])

    # row scaler
    gamma16 = fp.v_bf16(gamma)[:, None]
    scale16 = fp.v_bf16(scale)[:, None]
    rows = np.empty((TOKENS, KEY_BLOCKS, 16), dtype=np.int64)
    rows[:, :, :8] = fp.v_bmul(chunk.k, gamma16).reshape(TOKENS, KEY_BLOCKS, 8)
    rows[:, :, 8:] = fp.v_bmul(chunk.q, gamma16).reshape(TOKENS, KEY_BLOCKS, 8)
    decayed_keys = fp.v_bmul(chunk.k, scale16).T

    terms["clamped"] = np.array(clamped, dtype=np.int64)
    terms["prefix"] = np.array(prefix, dtype=np.int64)
    terms["gamma"] = np.array(gamma, dtype=np.int64)
    terms["scale"] = np.array(scale, dtype=np.int64)
    terms["decay"] = np.array(decay, dtype=np.int64)
    terms["strength"] = np.array(strength, dtype=np.int64)
    terms["work"] = np.array(work, dtype=np.int64)
    terms["mask_q"] = mask_q
    terms["solve"] = solve
    terms["rows"] = rows
    terms["decayed_keys"] = decayed_keys
    return terms


# ----------------------------------------------------------------------------
# Slices: phases A, B1, B2 and C over all 128 columns
# ----------------------------------------------------------------------------
def slice_phases(chunk, terms, state):
    """state is the FP32 state (keys x values), or None for zero state."""
    zero = state is None
    if zero:
        state = np.zeros((KEYS, VALUES), dtype=np.int64)
    operand = fp.v_bf16(state).reshape(KEY_BLOCKS, 8, VALUES)
    rows = terms["rows"]

    # phase A
    lanes = rows.transpose(2, 1, 0)[:, :, :, None]
    held = operand.transpose(1, 0, 2)[:, :, None, :]
    half0 = fp.v_tree(fp.v_pmul(lanes[:8], held))
    half1 = fp.v_tree(fp.v_pmul(lanes[8:], held))
    accumulator = fp.widen(chunk.v)
    partial = np.zeros((TOKENS, VALUES), dtype=np.int64)
    for block in range(KEY_BLOCKS):
        accumulator = fp.v_sub(accumulator, half0[block])
        partial = fp.v_add(partial, half1[block])
    difference = fp.v_bf16(accumulator)

    # phase B1
    solve = terms["solve"]
    updates = fp.v_bf16(fp.v_tree(fp.v_pmul(solve.T[:, :, None], difference[:, None, :])))

    # phase B2
    mask_q = terms["mask_q"]
    masked = fp.v_tree(fp.v_pmul(mask_q.T[:, :, None], updates[:, None, :]))
    output = fp.v_bf16(fp.v_add(partial, masked))

    # phase C
    keys = terms["decayed_keys"]
    correction = fp.v_tree(fp.v_pmul(keys.T[:, :, None], updates[:, None, :]))
    gamma_c = int(terms["gamma"][15])
    new_state = fp.v_add(fp.v_mul(gamma_c, state), correction)

    terms["operand"] = operand
    terms["accumulator"] = accumulator
    terms["partial"] = partial
    terms["difference"] = difference
    terms["updates"] = updates
    terms["output"] = output
    terms["new_state"] = new_state
    return output, new_state


def run_chunk(chunk, state):
    """Output words and new state of one chunk, and all terms."""
    terms = top_terms(chunk)
    output, new_state = slice_phases(chunk, terms, state)
    words = [pack(output[:, column], 16) for column in range(VALUES)]
    return words, new_state, terms


# ----------------------------------------------------------------------------
# State words
# ----------------------------------------------------------------------------
def state_to_words(state):
    words = []
    for w in range(STATE_WORDS):
        address, group, sram = w >> 3, (w >> 2) & 1, w & 3
        block, column = address >> 4, address & 15
        key = 8 * block + 2 * sram
        word = 0
        for lane in range(4):
            value = 16 * (4 * group + lane) + column
            piece = int(state[key, value]) | (int(state[key + 1, value]) << 32)
            word |= piece << (64 * lane)
        words.append(word)
    return words


def words_to_state(words):
    assert len(words) == STATE_WORDS
    state = np.zeros((KEYS, VALUES), dtype=np.int64)
    for w, word in enumerate(words):
        address, group, sram = w >> 3, (w >> 2) & 1, w & 3
        block, column = address >> 4, address & 15
        key = 8 * block + 2 * sram
        for lane in range(4):
            value = 16 * (4 * group + lane) + column
            piece = (word >> (64 * lane)) & ((1 << 64) - 1)
            state[key, value] = piece & 0xFFFFFFFF
            state[key + 1, value] = piece >> 32
    return state


# ----------------------------------------------------------------------------
# Engine: state sets, heads and swaps
# ----------------------------------------------------------------------------
class StateSet:
    def __init__(self):
        self.tag = 0
        self.valid = False
        self.dirty = False
        self.state = None


class Engine:
    """Chunk stream in, output words out. memory maps a head number to its
    state (keys x values) in device memory."""

    def __init__(self, memory):
        self.memory = {head: state.copy() for head, state in memory.items()}
        self.sets = [StateSet(), StateSet()]
        self.active = 0
        self.swaps_in = 0
        self.swaps_out = 0
        self.log = []

    def _swap_out(self, state_set):
        if state_set.valid and state_set.dirty:
            self.memory[state_set.tag] = state_set.state.copy()
            state_set.dirty = False
            self.swaps_out += 1

    def start_state(self, chunk):
        """Pick the set for the chunk and return (set, start state)."""
        current = self.sets[self.active]
        other = self.sets[1 - self.active]
        if current.valid and current.tag == chunk.head:
            target = current
            start = current.state
            rule = "active"
        elif other.valid and other.tag == chunk.head:
            self._swap_out(current)
            self.active = 1 - self.active
            target = other
            start = other.state
            rule = "other"
        else:
            self._swap_out(current)
            self._swap_out(other)
            self.active = 1 - self.active
            target = other
            target.tag = chunk.head
            target.valid = True
            if chunk.zero:
                start = None
                rule = "zero"
            else:
                if chunk.head not in self.memory:
                    raise KeyError("head %04x has no state in device memory" % chunk.head)
                start = self.memory[chunk.head].copy()
                self.swaps_in += 1
                rule = "swap-in"
        if chunk.zero:
            start = None
        spare = self.sets[1 - self.active]
        if spare.valid and spare.tag == chunk.head:
            spare.valid = False
        self.log.append(rule)
        return target, start

    def run(self, chunk):
        target, start = self.start_state(chunk)
        words, new_state, terms = run_chunk(chunk, start)
        target.state = new_state
        target.dirty = True
        if chunk.last:
            self._swap_out(target)
        return words, terms

    def flush(self):
        for state_set in self.sets:
            self._swap_out(state_set)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def replay(directory):
    """Run a case folder through the model and compare its expected files."""
    meta = read_hex(os.path.join(directory, "meta.hex"))
    beats = read_hex(os.path.join(directory, "chunks.hex"))
    heads = read_hex(os.path.join(directory, "heads.hex"))
    initial = read_hex(os.path.join(directory, "mem_init.hex"))
    expected = read_hex(os.path.join(directory, "out.hex"))
    final = read_hex(os.path.join(directory, "mem_final.hex"))
    chunks, head_count = meta[0], meta[1]
    assert meta[2] == len(beats) == chunks * CHUNK_BEATS
    assert meta[3] == len(expected) == chunks * OUT_BEATS
    assert len(heads) == head_count
    assert len(initial) == len(final) == head_count * STATE_WORDS

    blocks = range(head_count)
    memory = {heads[h]: words_to_state(initial[h * STATE_WORDS:(h + 1) * STATE_WORDS]) for h in blocks}
    engine = Engine(memory)
    output = []
    for index in range(chunks):
        chunk = decode_chunk(beats[index * CHUNK_BEATS:(index + 1) * CHUNK_BEATS])
        output += engine.run(chunk)[0]
    engine.flush()
    memory_words = []
    for head in heads:
        memory_words += state_to_words(engine.memory[head])

    failures = 0
    for name, got, want in (("out.hex", output, expected), ("mem_final.hex", memory_words, final)):
        wrong = [n for n in range(len(want)) if got[n] != want[n]]
        if wrong:
            failures += 1
            print("%s: %d of %d words differ, first at line %d" % (name, len(wrong), len(want), wrong[0]))
    return failures


def main(arguments):
    if len(arguments) < 2 or arguments[0] != "replay":
        print("usage: gdr_model.py replay CASE_FOLDER...", file=sys.stderr)
        return 2
    failures = 0
    for directory in arguments[1:]:
        result = replay(directory)
        print("%-24s %s" % (os.path.basename(os.path.normpath(directory)), "FAIL" if result else "pass"))
        failures += result
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
