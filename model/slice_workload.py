# ============================================================================
# slice_workload.py : slice case from the engine workload's broadcast
# ============================================================================
import argparse
import os
import sys

import gdr_model as model
from gen_slice_cases import (Beat, Run, SliceModel, write_case, COLUMNS, PIECE_MASK,
                             DOP_NONE, DOP_A_ROW, DOP_T_ROW, DOP_MQ_ROW, DOP_KD_COL,
                             DOP_GAMMA_C, DOP_V_COL, DOP_SWAP_IN, SOP_SWAP_OUT)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

NAME = "slice_workload"
STEPS_PER_CHUNK = 2048
GAP_DIGITS = 4

# The slice testbench holds at most 131,072 beats, and the whole workload
# sends slice 0 88,112 of them.
BENCH_BEATS = 131072


class CaptureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
def read_capture(path):
    """The slice number and the valid beats of the capture as (cycle,
    ctrl, data), with data None where the capture holds unknown bits."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CaptureError("cannot read %s: %s" % (path, error.strerror))
    if len(lines) < 2 or not lines[0].startswith("slice "):
        raise CaptureError("%s: no slice line at the top" % path)
    if not lines[-1].startswith("end "):
        raise CaptureError("%s: no end line, so the run did not finish" % path)
    slice_id = int(lines[0].split()[1])
    cycles = lines[1:-1]
    if int(lines[-1].split()[1]) != len(cycles):
        raise CaptureError("%s: the end line counts %s cycles, the file holds %d"
                           % (path, lines[-1].split()[1], len(cycles)))

    beats = []
    for cycle, line in enumerate(cycles):
        fields = line.lower().split()
        if len(fields) != 4 or fields[0] not in "01" or fields[1] not in "01":
            raise CaptureError("%s:%d: unread line" % (path, cycle + 2))
        if fields[0] == "0":
            raise CaptureError("%s:%d: a reset during the run, which the case cannot replay"
                               % (path, cycle + 2))
        if fields[1] == "0":
            continue
        if "x" in fields[2] or "z" in fields[2]:
            raise CaptureError("%s:%d: a valid beat with unknown control" % (path, cycle + 2))
        ctrl = int(fields[2], 16)
        data = None if "x" in fields[3] or "z" in fields[3] else int(fields[3], 16)
        beats.append((cycle, ctrl, data))
    return slice_id, beats


def to_beat(ctrl, data):
    beat = Beat(ctrl & 7, (ctrl >> 7) & 0xFFF, data or 0, (ctrl >> 3) & 1)
    beat.cset = (ctrl >> 4) & 1
    beat.zero = (ctrl >> 5) & 1
    beat.slot = (ctrl >> 6) & 1
    beat.sop = (ctrl >> 19) & 3
    beat.sslice = ctrl >> 21
    assert beat.ctrl() == ctrl
    return beat


# ----------------------------------------------------------------------------
# Engine case
# ----------------------------------------------------------------------------
def read_engine_case(folder):
    meta = model.read_hex(os.path.join(folder, "meta.hex"))
    words = model.read_hex(os.path.join(folder, "chunks.hex"))
    heads = model.read_hex(os.path.join(folder, "heads.hex"))
    initial = model.read_hex(os.path.join(folder, "mem_init.hex"))
    chunks = [model.decode_chunk(words[n * model.CHUNK_BEATS:(n + 1) * model.CHUNK_BEATS])
              for n in range(meta[0])]
    memory = {head: model.words_to_state(initial[n * model.STATE_WORDS:(n + 1) * model.STATE_WORDS])
              for n, head in enumerate(heads)}
    return chunks, memory


# ----------------------------------------------------------------------------
# Beats against the engine model
# ----------------------------------------------------------------------------
class Follower:
    """Walks the captured beats with the engine model beside them. Marks the
    events that SliceModel needs and checks every payload that the top
    derives from a chunk or from device memory."""

    def __init__(self, slice_id, chunks, memory):
        self.slice_id = slice_id
        self.chunks = chunks
        self.engine = model.Engine(memory)
        self.terms = {}
        self.started = 0
        self.run = None
        self.steps = 0
        self.v_columns = [{}, {}]
        self.swap_words = [{}, {}]
        self.set_state = [None, None]
        self.results = []
        self.swaps = []
        self.swap_count = 0
        self.last_step = None

    def chunk_terms(self, index):
        if index >= len(self.chunks):
            raise CaptureError("the capture runs past the %d chunks of the engine case" % len(self.chunks))
        if index not in self.terms:
            self.terms[index] = model.top_terms(self.chunks[index])
        return self.terms[index]

    def expect(self, number, got, want, what):
        if got != want:
            raise CaptureError("beat %d: %s is %x, the model gives %x" % (number, what, got, want))

    def start(self, number, beat):
        if self.run is not None and self.steps != STEPS_PER_CHUNK:
            raise CaptureError("beat %d: chunk %d starts after %d C steps of the last"
                               % (number, self.started, self.steps))
        chunk = self.chunks[self.started]
        self.chunk_terms(self.started)
        before = {head: state.copy() for head, state in self.engine.memory.items()}
        words, terms = self.engine.run(chunk)
        if self.engine.active != beat.cset:
            raise CaptureError("beat %d: chunk %d runs on set %d, the model picks set %d"
                               % (number, self.started, beat.cset, self.engine.active))
        if beat.zero != int(chunk.zero):
            raise CaptureError("beat %d: chunk %d has zero %d" % (number, self.started, beat.zero))

        # V columns of its slot, all slices
        self.check_v_columns(number, beat.slot, chunk)

        # swap-in of its head
        if self.engine.log[-1] == "swap-in":
            want = model.state_to_words(before[chunk.head])
            got = self.swap_words[beat.cset]
            if len(got) != model.STATE_WORDS:
                raise CaptureError("beat %d: chunk %d starts after %d of %d swap-in words"
                                   % (number, self.started, len(got), model.STATE_WORDS))
            for address, word in got.items():
                self.expect(number, word, want[address], "swap-in word %d" % address)
        self.swap_words[beat.cset] = {}

        # output columns of this slice, four pieces each
        for column in range(COLUMNS):
            word = words[COLUMNS * self.slice_id + column]
            self.results += [(word >> (64 * n)) & PIECE_MASK for n in range(4)]
        self.set_state[beat.cset] = terms["new_state"]

        self.run = Run(chunk, beat.cset, beat.slot)
        self.run.terms = self.terms[self.started]
        beat.event = ("start", self.run)
        self.started += 1
        self.steps = 0

    def check_v_columns(self, number, slot, chunk, complete=True):
        got = self.v_columns[slot]
        if complete and len(got) != 8 * COLUMNS:
            raise CaptureError("beat %d: slot %d holds %d of %d V columns"
                               % (number, slot, len(got), 8 * COLUMNS))
        for value, word in got.items():
            self.expect(number, word, model.pack(chunk.v[:, value], 16), "V column %d" % value)
        self.v_columns[slot] = {}

    # V columns sent for the chunk after the cut
    def finish(self, number):
        for slot in range(2):
            if self.v_columns[slot]:
                self.check_v_columns(number, slot, self.chunks[self.started], complete=False)

    def swap_out(self, beat):
        source = 1 - beat.cset
        if self.set_state[source] is None:
            raise CaptureError("SWAP_OUT of set %d, which no chunk has run on" % source)
        words = model.state_to_words(self.set_state[source])
        group, lane = self.slice_id >> 2, self.slice_id & 3
        for sram in range(4):
            word = words[(self.swap_count << 3) | (group << 2) | sram]
            self.swaps.append((word >> (64 * lane)) & PIECE_MASK)
        self.swap_count = (self.swap_count + 1) % 256

    def beat(self, number, beat, data):
        if beat.dop != DOP_NONE and data is None:
            raise CaptureError("beat %d: data operation %d with unknown data" % (number, beat.dop))
        if beat.dop == DOP_A_ROW and beat.darg == 0:
            self.start(number, beat)
        if beat.dop in (DOP_A_ROW, DOP_T_ROW, DOP_MQ_ROW, DOP_KD_COL) and self.run is None:
            raise CaptureError("beat %d: a compute beat before the first A row" % number)

        terms = self.run.terms if self.run is not None else None
        token = beat.darg & 15
        if beat.dop == DOP_A_ROW:
            block = (beat.darg >> 4) & 15
            self.expect(number, data, model.pack(terms["rows"][token, block], 16), "A row")
        if beat.dop == DOP_T_ROW:
            self.expect(number, data, model.pack(terms["solve"][token], 16), "T row")
        if beat.dop == DOP_MQ_ROW:
            self.expect(number, data, model.pack(terms["mask_q"][token], 16), "Mq row")
            if beat.darg & 0xFF == 0xFF:
                beat.event = ("outputs", self.run)
        if beat.dop == DOP_KD_COL:
            key = beat.darg & 0x7F
            self.expect(number, data, model.pack(terms["decayed_keys"][key], 16), "KD column")
        if beat.dop == DOP_GAMMA_C:
            gamma = int(self.chunk_terms(self.started)["gamma"][15])
            self.expect(number, data & 0xFFFFFFFF, gamma, "GAMMA_C")
        if beat.dop == DOP_V_COL:
            value = COLUMNS * (beat.darg >> 9) + (beat.darg & 15)
            self.v_columns[(beat.darg >> 4) & 1][value] = data
        if beat.dop == DOP_SWAP_IN:
            address = ((beat.darg & 0xFF) << 3) | ((beat.darg >> 11) << 2) | ((beat.darg >> 9) & 3)
            self.swap_words[1 - beat.cset][address] = data
        if beat.sop == SOP_SWAP_OUT and (beat.sslice >> 2) == (self.slice_id >> 2):
            self.swap_out(beat)

        if beat.cstep:
            self.steps += 1
            self.last_step = number
            if self.steps == STEPS_PER_CHUNK:
                beat.event = ("state", self.run)


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------
class Stream:
    def __init__(self, slice_id, beats):
        self.slice_id = slice_id
        self.beats = beats


def build(capture, engine_case, chunks):
    slice_id, captured = read_capture(capture)
    chunk_list, memory = read_engine_case(engine_case)

    # cut before the first A row past the chunks taken
    starts = [n for n, (_, ctrl, _) in enumerate(captured) if ctrl & 7 == DOP_A_ROW and (ctrl >> 7) & 0xFFF == 0]
    if not starts:
        raise CaptureError("%s holds no A row" % capture)
    if chunks is not None and len(starts) > chunks:
        captured = captured[:starts[chunks]]
    if len(captured) > BENCH_BEATS:
        raise CaptureError("%d beats, more than the %d that the testbench holds" % (len(captured), BENCH_BEATS))

    follower = Follower(slice_id, chunk_list, memory)
    beats = []
    gaps = []
    last = -1
    for number, (cycle, ctrl, data) in enumerate(captured):
        beat = to_beat(ctrl, data)
        follower.beat(number, beat, data)
        beats.append(beat)
        gaps.append(cycle - last - 1)
        last = cycle
    follower.finish(len(captured))
    if max(gaps) >= 16 ** GAP_DIGITS:
        raise CaptureError("a gap of %d cycles does not fit gap.hex" % max(gaps))
    if follower.run is not None and follower.steps != STEPS_PER_CHUNK:
        raise CaptureError("the last chunk stops after %d of its C steps" % follower.steps)
    if chunks is None and follower.started != len(chunk_list):
        raise CaptureError("the capture holds %d of the %d chunks of the engine case"
                           % (follower.started, len(chunk_list)))

    # the slice model on the same beats, held to the engine model
    slice_model = SliceModel(slice_id)
    for beat in beats:
        slice_model.beat(beat)
    drained = len(slice_model.results)
    if slice_model.results != follower.results[:drained]:
        first = next(n for n in range(drained) if slice_model.results[n] != follower.results[n])
        raise CaptureError("result piece %d differs between the slice and engine models" % first)
    if drained != len(follower.results):
        raise CaptureError("%d of %d result pieces drained" % (drained, len(follower.results)))
    if slice_model.swaps != follower.swaps:
        raise CaptureError("swap pieces differ between the slice and engine models")

    summary = {
        "chunks": follower.started,
        "first_a_row": captured[starts[0]][0],
        "last_step": captured[follower.last_step][0],
        "last_beat": captured[-1][0],
    }
    return Stream(slice_id, beats), slice_model, gaps, summary


def main(arguments):
    parser = argparse.ArgumentParser(description="slice case from a capture of the engine workload")
    parser.add_argument("--capture", required=True)
    parser.add_argument("--engine-case", default=os.path.join(CASES, "workload"))
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--chunks", type=int, default=None, help="chunks to keep (default: all)")
    options = parser.parse_args(arguments)

    try:
        stream, slice_model, gaps, summary = build(options.capture, options.engine_case, options.chunks)
    except CaptureError as error:
        print("slice_workload: %s" % error, file=sys.stderr)
        return 1

    write_case(NAME, stream, slice_model, options.out)
    folder = os.path.join(options.out, NAME)
    model.write_hex(os.path.join(folder, "gap.hex"), gaps, GAP_DIGITS)
    size = sum(os.path.getsize(os.path.join(folder, file)) for file in os.listdir(folder))
    print("%s: %d chunks, first A row at capture cycle %d, last C step at %d, last beat at %d, %.1f kB with gap.hex"
          % (NAME, summary["chunks"], summary["first_a_row"], summary["last_step"], summary["last_beat"],
             size / 1000.0))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
