# ============================================================================
# gen_slice_cases.py : writes the slice test cases
# ============================================================================
import copy
import os
import sys
import time

import numpy as np

import gdr_model as model
from gen_cases import case_clamp, random_chunk, random_state

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

COLUMNS = 16
PAIRS = 64
STEPS = 32
PIECE_MASK = (1 << 64) - 1

DOP_NONE, DOP_A_ROW, DOP_T_ROW, DOP_MQ_ROW = 0, 1, 2, 3
DOP_KD_COL, DOP_GAMMA_C, DOP_V_COL, DOP_SWAP_IN = 4, 5, 6, 7
SOP_NONE, SOP_DRAIN, SOP_SWAP_OUT = 0, 1, 2


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------
class Beat:
    def __init__(self, dop=DOP_NONE, darg=0, data=0, cstep=0):
        self.dop = dop
        self.darg = darg
        self.data = data
        self.cstep = cstep
        self.cset = 0
        self.zero = 0
        self.slot = 0
        self.sop = SOP_NONE
        self.sslice = 0
        self.reset = False
        self.event = None

    def ctrl(self):
        return (self.dop | (self.cstep << 3) | (self.cset << 4) | (self.zero << 5)
                | (self.slot << 6) | ((self.darg & 0xFFF) << 7) | (self.sop << 19)
                | (self.sslice << 21))


def beat_from_ctrl(word):
    """The beat of a control word, without its data."""
    beat = Beat(word & 7, (word >> 7) & 0xFFF, 0, (word >> 3) & 1)
    beat.cset = (word >> 4) & 1
    beat.zero = (word >> 5) & 1
    beat.slot = (word >> 6) & 1
    beat.sop = (word >> 19) & 3
    beat.sslice = (word >> 21) & 7
    return beat


class Run:
    """One chunk as the slices see it: its terms and where it runs."""

    def __init__(self, chunk, cset, slot):
        self.chunk = chunk
        self.cset = cset
        self.slot = slot
        self.terms = model.top_terms(chunk)


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------
class Builder:
    """Places the compute beats of each chunk in order and fills the room
    between them with data beats and side commands that are legal there."""

    def __init__(self, slice_id, rng, density=1.0):
        self.slice_id = slice_id
        self.group = slice_id >> 2
        self.rng = rng
        self.density = density
        self.beats = []
        self.cset = 0
        self.zero = 0
        self.slot = 0
        self.phase = "idle"
        self.v_columns = []
        self.swap_ins = []
        self.gammas = []
        self.drains = []
        self.swap_outs = []
        self.v_allowed = True
        self.swap_in_allowed = True
        self.swap_out_allowed = False
        self.swap_out_phases = ("idle", "A", "T", "Mq", "C")
        self.own_swap_count = 0

    # one beat into the stream, with the running chunk's fields
    def put(self, beat, side=True):
        beat.cset = self.cset
        if beat.dop in (DOP_A_ROW, DOP_T_ROW) or beat.cstep:
            beat.zero = self.zero
            beat.slot = self.slot
        else:
            beat.zero = int(self.rng.integers(2))
            beat.slot = int(self.rng.integers(2))
        if side and beat.sop == SOP_NONE and self.rng.random() < 0.2:
            self.attach_side(beat)
        self.beats.append(beat)

    def attach_side(self, beat):
        drain_ok = self.drains and self.phase not in ("A", "Mq")
        swap_ok = self.swap_outs and self.swap_out_allowed and self.phase in self.swap_out_phases
        if drain_ok and (not swap_ok or self.rng.random() < 0.5):
            beat.sop = SOP_DRAIN
            beat.sslice = self.drains.pop(0)
        elif swap_ok:
            self.attach_swap_out(beat)

    def swap_out_busy(self):
        return bool(self.swap_outs) or self.own_swap_count != 0

    # a data beat that rides between compute beats
    def background(self, on_step=False):
        choices = ["none"]
        if self.v_columns and self.v_allowed and not on_step:
            choices += ["v"] * 3
        if self.swap_ins and self.swap_in_allowed and not self.swap_out_busy():
            choices += ["swap"] * 3
        if self.gammas and self.phase != "C" and not on_step:
            choices += ["gamma"]
        pick = choices[int(self.rng.integers(len(choices)))]
        if pick == "v":
            return self.v_columns.pop(0)
        if pick == "swap":
            return self.swap_ins.pop(0)
        if pick == "gamma":
            return self.gammas.pop(0)
        if on_step:
            return None
        return Beat(DOP_NONE, int(self.rng.integers(4096)))

    def fill(self):
        count = int(self.rng.choice([0, 0, 0, 0, 0, 0, 1, 1, 2]) * self.density)
        for _ in range(count):
            self.put(self.background())

    def compute(self, beat):
        self.fill()
        if beat.cstep and beat.dop == DOP_NONE and self.rng.random() < 0.5:
            rider = self.background(on_step=True)
            if rider is not None:
                rider.cstep = 1
                beat = rider
        self.put(beat)
        return beat

    # queues drained with beats of their own
    def flush_drains(self):
        while self.drains:
            beat = Beat(DOP_NONE, int(self.rng.integers(4096)))
            self.put(beat, side=False)
            beat.sop = SOP_DRAIN
            beat.sslice = self.drains.pop(0)

    def flush_swap_outs(self):
        while self.swap_outs:
            beat = Beat(DOP_NONE, int(self.rng.integers(4096)))
            self.put(beat, side=False)
            self.attach_swap_out(beat)

    def attach_swap_out(self, beat):
        group = self.swap_outs.pop(0)
        beat.sop = SOP_SWAP_OUT
        beat.sslice = (group << 2) | int(self.rng.integers(4))
        if group == self.group:
            self.own_swap_count = (self.own_swap_count + 1) % 256

    def flush(self, queue):
        while queue:
            self.put(queue.pop(0))

    # queue contents
    def queue_v_columns(self, chunk, slot):
        beats = []
        for slice_number in range(8):
            for column in range(COLUMNS):
                value = 16 * slice_number + column
                data = model.pack(chunk.v[:, value], 16)
                beats.append(Beat(DOP_V_COL, (slice_number << 9) | (slot << 4) | column, data))
        order = self.rng.permutation(len(beats))
        self.v_columns += [beats[n] for n in order]

    def queue_swap_in(self, state):
        words = model.state_to_words(state)
        beats = []
        for index, word in enumerate(words):
            address, group, sram = index >> 3, (index >> 2) & 1, index & 3
            darg = (group << 11) | (sram << 9) | address
            beat = Beat(DOP_SWAP_IN, darg, word)
            beats.append(beat)
        order = self.rng.permutation(len(beats))
        self.swap_ins += [beats[n] for n in order]

    def queue_swap_out(self):
        assert not self.swap_outs and self.own_swap_count == 0
        for address in range(256):
            first = int(self.rng.integers(2))
            self.swap_outs += [first, 1 - first]

    def queue_drains(self):
        # the slice's own 16 columns, with some for other slices among them
        for _ in range(COLUMNS):
            if self.rng.random() < 0.25:
                other = int(self.rng.integers(7))
                self.drains.append(other if other < self.slice_id else other + 1)
            self.drains.append(self.slice_id)

    def queue_gamma(self, run):
        self.gammas.append(Beat(DOP_GAMMA_C, int(self.rng.integers(4096)), int(run.terms["gamma"][15])))

    # ------------------------------------------------------------------------
    # One chunk
    # ------------------------------------------------------------------------
    def chunk(self, run, pair_order=None, reset_at_pair=None, reset_step=0):
        """Sends the chunk's rows and steps. With reset_at_pair, the stream
        stops inside phase C and the next beat is marked for a reset."""
        terms = run.terms
        self.cset = run.cset
        self.zero = int(run.chunk.zero)
        self.slot = run.slot

        # A rows, with this chunk's V columns in before them
        mine = [beat for beat in self.v_columns if (beat.darg >> 4) & 1 == run.slot]
        self.v_columns = [beat for beat in self.v_columns if (beat.darg >> 4) & 1 != run.slot]
        self.flush(mine)
        self.v_allowed = False
        self.phase = "A"
        rows = terms["rows"]
        row_words = [[model.pack(rows[token, block], 16) for block in range(16)] for token in range(16)]
        for column in range(COLUMNS):
            for block in range(16):
                for token in range(16):
                    beat = self.compute(Beat(DOP_A_ROW, (column << 8) | (block << 4) | token,
                                             row_words[token][block]))
                    if column == 0 and block == 0 and token == 0:
                        beat.event = ("start", run)

        # T rows
        self.phase = "T"
        solve_words = [model.pack(terms["solve"][token], 16) for token in range(16)]
        for column in range(COLUMNS):
            for token in range(16):
                self.compute(Beat(DOP_T_ROW, (column << 4) | token, solve_words[token]))
        self.v_allowed = True

        # Mq rows, after the last chunk's columns are out
        self.flush_drains()
        self.phase = "Mq"
        mask_words = [model.pack(terms["mask_q"][token], 16) for token in range(16)]
        for column in range(COLUMNS):
            for token in range(16):
                beat = self.compute(Beat(DOP_MQ_ROW, (column << 4) | token, mask_words[token]))
        beat.event = ("outputs", run)

        # C steps, pair by pair
        self.flush(self.gammas)
        self.phase = "C"
        self.queue_drains()
        keys = terms["decayed_keys"]
        order = list(range(PAIRS)) if pair_order is None else list(pair_order)
        for count, pair in enumerate(order):
            even = Beat(DOP_KD_COL, 2 * pair, model.pack(keys[2 * pair], 16))
            odd = Beat(DOP_KD_COL, 2 * pair + 1, model.pack(keys[2 * pair + 1], 16))
            self.fill()
            self.put(even)
            odd_after_step = self.rng.random() < 0.5
            if not odd_after_step:
                self.fill()
                self.put(odd)
            for step in range(STEPS):
                if reset_at_pair == count and step == reset_step:
                    self.phase = "idle"
                    return False
                if step == 1 and odd_after_step:
                    self.fill()
                    self.put(odd)
                beat = self.compute(Beat(DOP_NONE, int(self.rng.integers(4096)), 0, cstep=1))
        beat.event = ("state", run)
        self.phase = "idle"
        return True


# ----------------------------------------------------------------------------
# What the slice must send
# ----------------------------------------------------------------------------
class SliceModel:
    """Follows the beats in order and records the DRAIN and SWAP_OUT pieces
    of one slice. Sets and tiles hold the slice's columns only."""

    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.group = slice_id >> 2
        self.lane = slice_id & 3
        self.values = slice(16 * slice_id, 16 * slice_id + 16)
        self.sets = [np.zeros((model.KEYS, COLUMNS), dtype=np.int64) for _ in range(2)]
        self.known = [np.zeros((model.KEYS, COLUMNS), dtype=bool) for _ in range(2)]
        self.v_tile = np.zeros((2, COLUMNS, 16), dtype=np.int64)
        self.v_known = np.zeros((2, COLUMNS), dtype=bool)
        self.outputs = [None] * COLUMNS
        self.drain_count = 0
        self.swap_count = 0
        self.results = []
        self.swaps = []
        self.running = None
        self.stepped = False

    def reset(self):
        self.drain_count = 0
        self.swap_count = 0
        if self.running is not None:
            run = self.running
            self.v_known[run.slot, :] = False
            if self.stepped:
                self.known[run.cset][:, :] = False
        self.running = None
        self.stepped = False

    def start(self, run):
        if run.chunk.zero:
            state = None
        else:
            assert self.known[run.cset].all(), "chunk starts on a set that is not loaded"
            state = np.zeros((model.KEYS, model.VALUES), dtype=np.int64)
            state[:, self.values] = self.sets[run.cset]
        assert self.v_known[run.slot].all(), "chunk starts before its V columns"
        chunk = copy.copy(run.chunk)
        chunk.v = run.chunk.v.copy()
        chunk.v[:, self.values] = self.v_tile[run.slot].T
        terms = dict(run.terms)
        output, new_state = model.slice_phases(chunk, terms, state)
        run.output = output[:, self.values]
        run.new_state = new_state[:, self.values]
        self.v_known[run.slot, :] = False
        self.running = run
        self.stepped = False

    def beat(self, beat):
        if beat.reset:
            self.reset()
        if beat.event is not None and beat.event[0] == "start":
            self.start(beat.event[1])
        if beat.cstep:
            self.stepped = True

        if beat.dop == DOP_V_COL and (beat.darg >> 9) == self.slice_id:
            slot, column = (beat.darg >> 4) & 1, beat.darg & 15
            self.v_tile[slot, column] = model.unpack(beat.data, 16, 16)
            self.v_known[slot, column] = True
        if beat.dop == DOP_SWAP_IN and (beat.darg >> 11) == self.group:
            target = 1 - beat.cset
            sram, address = (beat.darg >> 9) & 3, beat.darg & 0xFF
            block, column = address >> 4, address & 15
            key = 8 * block + 2 * sram
            piece = (beat.data >> (64 * self.lane)) & PIECE_MASK
            self.sets[target][key, column] = piece & 0xFFFFFFFF
            self.sets[target][key + 1, column] = piece >> 32
            self.known[target][key:key + 2, column] = True

        if beat.sop == SOP_DRAIN and beat.sslice == self.slice_id:
            word = self.outputs[self.drain_count]
            assert word is not None, "DRAIN of a column with no result"
            self.results += [(word >> (64 * n)) & PIECE_MASK for n in range(4)]
            self.drain_count = (self.drain_count + 1) % COLUMNS
        if beat.sop == SOP_SWAP_OUT and (beat.sslice >> 2) == self.group:
            source = 1 - beat.cset
            block, column = self.swap_count >> 4, self.swap_count & 15
            assert self.known[source][8 * block:8 * block + 8, column].all(), "SWAP_OUT of a set that is not loaded"
            for sram in range(4):
                key = 8 * block + 2 * sram
                low = int(self.sets[source][key, column])
                high = int(self.sets[source][key + 1, column])
                self.swaps.append(low | (high << 32))
            self.swap_count = (self.swap_count + 1) % 256

        if beat.event is not None and beat.event[0] == "outputs":
            run = beat.event[1]
            for column in range(COLUMNS):
                self.outputs[column] = model.pack(run.output[:, column], 16)
        if beat.event is not None and beat.event[0] == "state":
            run = beat.event[1]
            self.sets[run.cset] = run.new_state.copy()
            self.known[run.cset][:, :] = True
            self.running = None



# ----------------------------------------------------------------------------
# SRAM accesses
# ----------------------------------------------------------------------------
MACROS = 10
VALUE_TILE, PARTIAL_TILE = 8, 9
NOT_JUDGED = 0xFFFFFFFF


class AccessModel:
    """Counts the reads and writes of each slice SRAM from the beats, by the
    rules of the slice's memory accesses. State SRAM p of set s is macro
    4s + p, then the value tile and the partial tile. A window runs from one
    chunk's first A row to the next one's, and a reset ends a window that is
    then not judged."""

    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.group = slice_id >> 2
        self.windows = []
        self.open_window()
        self.clear()

    def clear(self):
        self.block_tag = None
        self.tile_tag = None
        self.partial_tag = None
        self.step = 0
        self.pair = 0
        self.drain_count = 0
        self.swap_count = 0

    def open_window(self):
        self.reads = [0] * MACROS
        self.writes = [0] * MACROS
        self.windows.append((self.reads, self.writes))

    def cut_window(self):
        self.windows[-1] = None
        self.open_window()

    def tile_read(self, word):
        if self.tile_tag != word:
            self.reads[VALUE_TILE] += 1
            self.tile_tag = word

    def tile_write(self, word):
        self.writes[VALUE_TILE] += 1
        if self.tile_tag == word:
            self.tile_tag = None

    def partial_write(self, word):
        self.writes[PARTIAL_TILE] += 1
        if self.partial_tag == word:
            self.partial_tag = None

    def beat(self, beat):
        if beat.reset:
            self.cut_window()
            self.clear()
        if beat.dop == DOP_A_ROW and beat.darg == 0:
            self.open_window()

        cset = beat.cset
        column, block, token = (beat.darg >> 8) & 15, (beat.darg >> 4) & 15, beat.darg & 15
        row_column = (beat.darg >> 4) & 15

        # operand reads of the compute beats
        if beat.dop == DOP_A_ROW:
            address = (block << 4) | column
            if not beat.zero and self.block_tag != (cset, address):
                for sram in range(4):
                    self.reads[4 * cset + sram] += 1
                self.block_tag = (cset, address)
            if block == 0:
                self.tile_read(16 * beat.slot + column)
        if beat.dop == DOP_T_ROW:
            self.tile_read(16 * beat.slot + row_column)
        partial_fetch = False
        if beat.dop == DOP_MQ_ROW:
            self.tile_read(32 + row_column)
            word = 2 * row_column + (token >> 3)
            if self.partial_tag != word:
                self.reads[PARTIAL_TILE] += 1
                self.partial_tag = word
                partial_fetch = True

        # phase C steps
        if beat.dop == DOP_KD_COL and beat.darg & 1 == 0:
            self.step = 0
            self.pair = (beat.darg >> 1) & 63
        if beat.cstep:
            sram = 4 * cset + (self.pair & 3)
            if self.step & 1:
                self.writes[sram] += 1
            elif not beat.zero:
                self.reads[sram] += 1
            self.tile_read(32 + (self.step >> 1))
            self.block_tag = None
            self.step = (self.step + 1) & 31

        # data beats and side commands
        if beat.dop == DOP_V_COL and (beat.darg >> 9) == self.slice_id:
            self.tile_write(16 * ((beat.darg >> 4) & 1) + (beat.darg & 15))
        if beat.dop == DOP_SWAP_IN and (beat.darg >> 11) == self.group:
            self.writes[4 * (1 - cset) + ((beat.darg >> 9) & 3)] += 1
            self.block_tag = None
        if beat.sop == SOP_DRAIN and beat.sslice == self.slice_id:
            self.reads[PARTIAL_TILE] += 1
            if not partial_fetch:
                self.partial_tag = None
            self.drain_count = (self.drain_count + 1) % COLUMNS
        if beat.sop == SOP_SWAP_OUT and (beat.sslice >> 2) == self.group:
            for sram in range(4):
                self.reads[4 * (1 - cset) + sram] += 1
            self.swap_count = (self.swap_count + 1) % 256

        # column results written back after the column's last row
        if beat.dop == DOP_A_ROW and block == 15 and token == 15:
            self.tile_write(16 * beat.slot + column)
            self.partial_write(2 * column)
            self.partial_write(2 * column + 1)
        if beat.dop == DOP_T_ROW and token == 15:
            self.tile_write(32 + row_column)
        if beat.dop == DOP_MQ_ROW and token == 15:
            self.partial_write(32 + row_column)

    def words(self):
        """The windows for access.hex: their number, then for each window
        the reads and then the writes of macros 0 to 9."""
        lines = [[len(self.windows)]]
        for window in self.windows:
            if window is None:
                lines.append([NOT_JUDGED] * (2 * MACROS))
            else:
                lines.append(list(window[0]) + list(window[1]))
        return lines


def full_state(rng):
    return random_state(rng)


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
def new_run(builder, rng, head, zero, cset, slot):
    """A chunk whose V columns start riding in the gaps at once."""
    run = Run(random_chunk(rng, head, zero=zero), cset, slot)
    builder.queue_v_columns(run.chunk, slot)
    return run


def send(builder, run, **options):
    builder.queue_gamma(run)
    return builder.chunk(run, **options)


def flip_set(builder, cset):
    builder.cset = cset
    builder.put(Beat(DOP_NONE, int(builder.rng.integers(4096))), side=False)


def swap_out(builder):
    builder.queue_swap_out()
    builder.swap_out_allowed = True


def finish(builder, cset):
    """Drains the last outputs, names the other set and swaps it out."""
    builder.flush_drains()
    builder.flush_swap_outs()
    flip_set(builder, cset)
    swap_out(builder)
    builder.flush_swap_outs()


def slice_state(slice_id, columns):
    state = np.zeros((model.KEYS, model.VALUES), dtype=np.int64)
    state[:, 16 * slice_id:16 * slice_id + 16] = columns
    return state


def build_follow(rng, slice_id):
    """One head for three back-to-back chunks on set 0, the first from zero
    state."""
    builder = Builder(slice_id, rng)
    first = new_run(builder, rng, 0x0011, True, 0, 0)
    second = new_run(builder, rng, 0x0011, False, 0, 1)
    send(builder, first)
    third = new_run(builder, rng, 0x0011, False, 0, 0)
    send(builder, second, pair_order=rng.permutation(PAIRS))
    send(builder, third, pair_order=rng.permutation(PAIRS))
    finish(builder, 1)
    return builder


def build_swap(rng, slice_id):
    """Heads A, B, A with every transfer: A and B swapped in, A swapped out
    while B runs and swapped in again, B swapped out while A runs."""
    builder = Builder(slice_id, rng)
    builder.queue_swap_in(full_state(rng))
    builder.flush(builder.swap_ins)

    first = new_run(builder, rng, 0x00A0, False, 1, 0)
    second = new_run(builder, rng, 0x00B0, False, 0, 1)
    builder.queue_swap_in(full_state(rng))
    send(builder, first, pair_order=rng.permutation(PAIRS))
    builder.flush(builder.swap_ins)

    # head A comes back with the state that its chunk left
    play(builder)
    builder.cset = 0
    swap_out(builder)
    builder.queue_swap_in(slice_state(slice_id, first.new_state))
    third = new_run(builder, rng, 0x00A0, False, 1, 0)
    send(builder, second)
    builder.flush_swap_outs()
    builder.flush(builder.swap_ins)

    builder.cset = 1
    swap_out(builder)
    send(builder, third, pair_order=rng.permutation(PAIRS))
    finish(builder, 0)
    return builder


def build_sets(rng, slice_id):
    """Heads A, B, A where B starts from zero state on the other set and A
    comes back to the set it left, so no set change moves a word."""
    builder = Builder(slice_id, rng, density=2.0)
    first = new_run(builder, rng, 0x0100, True, 0, 0)
    second = new_run(builder, rng, 0x0200, True, 1, 1)
    send(builder, first, pair_order=rng.permutation(PAIRS))
    third = new_run(builder, rng, 0x0100, False, 0, 0)
    send(builder, second, pair_order=rng.permutation(PAIRS))
    send(builder, third)
    builder.flush_drains()
    swap_out(builder)
    builder.flush_swap_outs()
    flip_set(builder, 1)
    swap_out(builder)
    builder.flush_swap_outs()
    return builder


def build_reset(rng, slice_id):
    """A reset in phase C, while the other set is swapped out and the
    outputs are drained. The first beat after it is a DRAIN, the swap-out
    starts over from address 0, and the chunk runs again from zero state."""
    builder = Builder(slice_id, rng)
    builder.queue_swap_in(full_state(rng))
    builder.flush(builder.swap_ins)

    # the swap-out starts in phase C, so the reset cuts it short
    first = new_run(builder, rng, 0x0300, True, 0, 0)
    swap_out(builder)
    builder.swap_out_phases = ("C",)
    finished = send(builder, first, pair_order=rng.permutation(PAIRS), reset_at_pair=37, reset_step=11)
    assert not finished

    # counters clear, so both queues start over
    builder.drains = []
    builder.swap_outs = []
    builder.own_swap_count = 0
    after = Beat(DOP_NONE, int(rng.integers(4096)))
    builder.put(after, side=False)
    after.reset = True
    after.sop = SOP_DRAIN
    after.sslice = slice_id
    builder.queue_drains()
    builder.drains.remove(slice_id)
    builder.swap_out_phases = ("idle", "A", "T", "Mq", "C")
    swap_out(builder)
    builder.flush_swap_outs()
    builder.flush_drains()
    builder.swap_out_allowed = False

    again = Run(first.chunk, 0, 0)
    builder.queue_v_columns(again.chunk, 0)
    second = new_run(builder, rng, 0x0300, False, 0, 1)
    send(builder, again, pair_order=rng.permutation(PAIRS))
    send(builder, second)
    finish(builder, 1)
    return builder


def build_clamp(rng, slice_id):
    """The engine's clamp chunks: log-decays at the clamp limits, large Gram
    values, products at both ends of the exponent range and NaNs with
    payloads in a swapped-in state."""
    builder = Builder(slice_id, rng)
    chunks, memory = case_clamp(rng)
    first, second, edges, payloads = chunks
    builder.queue_swap_in(memory[first.head])
    builder.flush(builder.swap_ins)

    runs = [Run(first, 1, 0), Run(second, 1, 1), Run(edges, 0, 0), Run(payloads, 1, 1)]
    for run in runs[:2]:
        builder.queue_v_columns(run.chunk, run.slot)
    send(builder, runs[0], pair_order=rng.permutation(PAIRS))
    builder.queue_v_columns(edges, 0)
    send(builder, runs[1])

    # the edge chunk runs on set 0 while set 1 goes out and takes the
    # state with the payloads
    builder.cset = 0
    swap_out(builder)
    builder.queue_swap_in(memory[payloads.head])
    builder.queue_v_columns(payloads, 1)
    send(builder, runs[2], pair_order=rng.permutation(PAIRS))
    builder.flush_swap_outs()
    builder.flush(builder.swap_ins)
    send(builder, runs[3])
    builder.flush_drains()
    swap_out(builder)
    builder.flush_swap_outs()
    flip_set(builder, 0)
    swap_out(builder)
    builder.flush_swap_outs()
    return builder


# ----------------------------------------------------------------------------
# Case folders
# ----------------------------------------------------------------------------
def play(builder):
    slice_model = SliceModel(builder.slice_id)
    for beat in builder.beats:
        slice_model.beat(beat)
    return slice_model


def count_accesses(builder):
    access_model = AccessModel(builder.slice_id)
    for beat in builder.beats:
        access_model.beat(beat)
    return access_model


def write_case(name, builder, slice_model, root):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    beats = builder.beats
    resets = [index for index, beat in enumerate(beats) if beat.reset]
    model.write_hex(os.path.join(folder, "ctrl.hex"), [beat.ctrl() for beat in beats], 6)
    model.write_hex(os.path.join(folder, "data.hex"),
                    [0 if beat.dop == DOP_NONE else beat.data for beat in beats], 64)
    model.write_hex(os.path.join(folder, "result.hex"), slice_model.results, 16)
    model.write_hex(os.path.join(folder, "swap.hex"), slice_model.swaps, 16)
    meta = [builder.slice_id, len(beats), len(slice_model.results), len(slice_model.swaps), len(resets)] + resets
    model.write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    with open(os.path.join(folder, "access.hex"), "w") as handle:
        for line in count_accesses(builder).words():
            handle.write(" ".join("%08x" % word for word in line) + "\n")
    size = sum(os.path.getsize(os.path.join(folder, file)) for file in os.listdir(folder))
    print("%-14s slice %d %6d beats %4d result %5d swap pieces %d resets %8.1f kB"
          % (name, builder.slice_id, len(beats), len(slice_model.results),
             len(slice_model.swaps), len(resets), size / 1000.0))


CASE_LIST = (
    ("slice_follow", build_follow, 2, 601),
    ("slice_swap", build_swap, 5, 602),
    ("slice_sets", build_sets, 6, 603),
    ("slice_reset", build_reset, 3, 604),
    ("slice_clamp", build_clamp, 1, 605),
)


def main(arguments):
    root = arguments[0] if arguments else CASES
    started = time.time()
    for name, build, slice_id, seed in CASE_LIST:
        rng = np.random.default_rng(seed)
        builder = build(rng, slice_id)
        slice_model = play(builder)
        write_case(name, builder, slice_model, root)
    print("generated in %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
