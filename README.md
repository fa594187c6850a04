# Gated delta-rule state engine

`gdr_engine` computes one attention head of the gated delta rule in the
chunked WY form, 16 tokens a chunk, with key and value widths of 128. The top
level forms the decay factors, masks the Gram tiles and solves the triangular
system, then broadcasts scaled rows down a vertical spine to eight copies of
the hardened slice `gdr_slice`. Each slice owns 16 value columns of the FP32
state in two sets of SRAMs, one for the active head and one for the head being
swapped with device memory, and a BF16 dot-product array of width 8 with FP32
accumulation. The engine has 86 SRAMs, each clocked through a clock gate of
its own only in the cycles in which it is accessed, and is built for ASAP7 at
900 MHz in the modes `func` and `shift`, with its own clock distribution and
hold closure.

![Routed engine: eight slices in mirrored pairs beside the spine, top SRAMs in a row at the north end](doc/layout.png)

The picture is written by `make doc-picture THREADS=8` from the routed top
of revision C's working-build run revc-signoff-2 (commit 1cbb28c).

## 1 Releases

Each release is one `make signoff` from a fresh clone of its commit, with
an empty build folder; its record gives the run.

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 | ca651f1 | first release: both levels built to GDS and handed off | runs/release_1_0.rst |
| 1.1 | bc441d1 | resolved hand-off constraints, views with the die outline as area | runs/release_1_1.rst |
| 1.2 | af005db | change 1, the chunk cycle monitor, as an ECO on release 1.1's routed top | runs/release_1_2.rst |
| 1.3 | 0f2ab75 | revision B: a clock gate in front of every SRAM, both levels implemented again | runs/release_1_3.rst, runs/revision_b.rst |
| 1.4 | pending | revision C: area recovery, both outlines shrunk, both levels implemented again | runs/revision_c.rst; release run not yet made |

Release 1.2 stays buildable from af005db and release 1.3 from 0f2ab75. On
the main line change 1 is folded into the sources, and the chunk cycle
monitor is an ordinary part of the APB registers (interface, section 6.3).

## 2 Results

The main line is revision C, the area recovery that follows the first
floorplan: the slice at 126.144 x 151.470 um and 65.5% utilization before
the clock tree, and the engine at 298.728 x 736.020 um with a spine of
46.44 um (Gated delta-rule state engine: specification, section 7), with
the two mends of the top's RTL that section 3 lists. The table gives
revision C's working-build run revc-signoff-2, one `make -j4 signoff
THREADS=8 SIGNOFF_ARGS=--record` in the working build at commit 1cbb28c:
the whole `signoff run` of the slice and of the engine, and the own checks
and hand-off (runs/top_mends.rst). It is not a release run: release 1.4's
run, from a fresh clone, is still to be made. Release 1.3's figure, from
its release run, is given in brackets (runs/release_1_3.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, flat over both levels | met | +29.5 ps (+38.4 ps) | revc-signoff-2, own checks |
| Hold, func, FF, flat over both levels | met | +7.5 ps (+8.0 ps) | revc-signoff-2, own checks |
| Setup and hold, shift, flat | met | +5,253.7 ps, +10.2 ps at FF (+5,264.5 ps, +8.0 ps) | revc-signoff-2, own checks |
| Setup and hold, slice alone, both modes | met | +40.3 ps (+56.6 ps), +9.0 ps (+7.8 ps) | revc-signoff-2, slice |
| Setup and hold, top with slice views, both modes | met | +32.5 ps (+35.3 ps) at SS, +7.8 ps (+11.8 ps) at FF | revc-signoff-2, engine |
| Insertion delay, clk pin to any flop or SRAM | 600 ps | 470.6 ps at SS (446.0 ps), 324.6 ps at FF (309.7 ps) | revc-signoff-2, own checks |
| Skew over both levels | 100 ps | 72.5 ps at SS (58.0 ps), 56.8 ps at FF (48.8 ps) | revc-signoff-2, own checks |
| SRAM clock pins before their earliest flop, nominal arrivals | every SRAM, SS and FF | 86 of 86, leads 8.0 to 47.0 ps at SS (13.0 to 42.4 ps), 4.3 to 45.7 ps at FF (4.3 to 41.9 ps) | revc-signoff-2, own checks |
| Hold buffers | < 10% of cell area | 4.68% (4.37%); slice 4.95%, top 3.31% | revc-signoff-2, own checks |
| SLVT cells | 28% | 7.40% (5.58%); slice 6.32%, top 12.66% | revc-signoff-2, own checks |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.39% (VDD), 0.30% (VSS) (0.27%, 0.37%); top 1.28%, 1.16% (1.22%, 1.18%) | revc-signoff-2, both levels |
| Slice power, slice workload, TT | 60 mW | 52.43 mW (52.24 mW) | revc-signoff-2, slice |
| Top's own power, engine workload, TT | 70 mW | 57.55 mW (57.55 mW) | engine less 8 x slice |
| Engine power, engine workload, TT | 550 mW | 477.0 mW (475.5 mW) | revc-signoff-2, engine |
| SRAM clock gates | one per SRAM | 86 (10 in each slice, 6 at the top) | both levels |
| Chunk cycles x dot width | 128,000 | 13,334 x 8 = 106,672 | revc-signoff-2, engine bench `workload` |
| Broadcast latency | 4 cycles | 3 cycles to every slice | revc-signoff-2, own checks |
| Slice clock latency budget | 200 ps, 40 ps window | mean 183.9 ps; sinks 158.7 to 196.0 ps at SS, window 37.3 ps (154.3 to 190.1 ps) | revc-signoff-2, flow and own checks |
| Die area, slice | 19,500 um2 (goal); 21,232 um2 locked ceiling | 19,107 um2 (21,232 um2) | revc-signoff-2, slice |
| Die area, engine | 220,000 um2 (goal); 254,234 um2 locked ceiling | 219,870 um2 (254,233 um2) | revc-signoff-2, engine |
| Slice utilization before the tree | IR bound 71.4% | 65.5% (52.8%) | slice floorplan |
| Spine width, utilization at placement | reported | 46.44 um, 17.2% (64.044 um, 12.5%) | revc-signoff-2, top placement |
| Channels between slices | 12 um | 4.05 um (4.59 um) | top floorplan |

The slice's latency is the mean clock arrival at its flops; the window
spans its flops and SRAM clock pins. The SRAM leads are nominal: midway
between early and late arrival, without derates. With the sign-off's
derates and early and late arrivals, a slice macro pin stands up to 20.3
ps after its earliest flop at SS and 13.0 ps at FF, and the sign-off's
hold checks at the macro inputs are met with that (runs/revision_c.rst,
section 5).

The power figures rest on the kit's typical-only SRAM views and are
estimates. Each SRAM counts the drop assumption of 3 or 5 mW in full and
the Liberty energy of its clock pin only in the cycles in which its gate
opens, which the sign-off's activity follows (runs/revision_b.rst,
section 2). The top's own power is the engine's less its eight slices,
measured alone on the engine's workload.

Cell counts are above the plan's estimates, which the specification
corrects (Gated delta-rule state engine: specification, section 10). A
slice synthesizes to 29,868 cells at a dot width of 8 (estimate 24,000,
corrected to 30,000). Placed and routed in revision C, a slice holds 36,109
logic cells and the top 59,481, so the engine has 348,353 logic cells
against the estimate of about 210,000.

## 3 Status

Revision C's working-build run revc-signoff-2 (commit 1cbb28c) gave these
verdicts:

```
SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record
```

The slice passes, and the engine is open on its n-well 'tool:' row alone,
so the engine is not signed off. Release 1.4 is not released: its release
run from a fresh clone is still to come. The last release, 1.3 (commit
0f2ab75), gave the same two verdicts.

The engine's bench has since gained the swap-out pace check (commit
c60051e); the RTL, constraints and flow are unchanged since revc-signoff-2.
Run pace-function-1, `signoff run signoff/gdr_engine.toml --only
lock,design,bench,coverage,mutants,faults` at commit 9d1582a, passed all six
checks: 15 bench runs (41 s in all, above the sign-off's aim of 40 s), the
same mutant survivors 10, 100 and 102, and 4 of 4 faults. The other checks
were not run again.

Closed since release 1.3, in the working build:
- Both outlines shrunk from revision B's frozen RTL: the slice to 19,107
  um2 at 65.5% before the tree, with the IR bound of 71.4%; the engine to
  219,870 um2 with a spine of 46.44 um sized from the nets across the
  trunk group (1,750 in revc-signoff-2) against 2,286 derated tracks. The
  floorplan check takes 65% and fails on slices placed at 52.8% and at 72%.
- Two mends of the top's RTL, each named by the test that failed before
  it: `swap_link` now follows the core reset, so it is first high at the
  edge at which the first chunk beat can move, the fifth `clk` edge after
  `rst_n` rises (test `reset_link`), and a header is held while three
  chunks are open (test `open_chunks`, with an open-chunk count in the port
  monitor of every test). The top was implemented again from synthesis;
  its south region now leaves out a port net of more than 16 pins, since
  `swap_link` on the core reset had drawn the reset's loads to the south
  end (runs/top_mends.rst). No ECO or metal change was needed, and the
  chunk interval stays 13,334 cycles.
- The own n-well check judges the top's own wells as well as the copies':
  1,689 in the spine and end regions and 714 in each copy, every one
  tapped, and a self-test that strips the taps of a spine well fails.
- The interface states the edge at which the core reset ends at the ports,
  STATUS.busy, the latency of the counters and error bits, the access
  lengths of APB after a short gap, pclk stopping, and the other gaps that
  the design answers.
- Both levels built through the timing ECO stage, GDS and merge; every own
  check passes, `make gds-repeat` gives two byte-identical merges, `make handoff` passes with 22
  files and `make checks-selftest` passes 48 cases (selftest-4).
- The SRAM clock lead: the specification states the lead that the slice's
  window allows (17.7 to 25.8 ps before the mean of the driving flops at
  SS), and `make slice-macro-leads` reports each macro pin against its
  earliest and latest driving flop with the sign-off's early and late
  arrivals at SS and FF, beside the nominal lead.
- Engine mutant 100: `make mutant100-proof` proves by model checking that
  the mutated state word register holds the original's value at every C
  step that reads it, for beat streams with no compute row between the two
  steps of a pair, and that the sequencer's launch register keeps that rule
  for any inputs; its self-test fails on two variants that break it.
- The swap-out pace: the port monitor of every engine test checks that a
  STATE leaves at one word a cycle, its last word at the 2,058th edge after
  its header, whenever each credit comes within 17 cycles of its word and
  no output word is offered near the STATE (interface, section 5.2). At
  commit c60051e the 13 bench runs, each by `make bench-run`, judge 22
  STATEs and pass; with DRAIN and SWAP_OUT commands five cycles apart, the
  fault `side_gap` of the engine's sign-off, 10 of the 13 runs fail.
- Release 1.3's findings on the engine's mutants 15 and 102: the case
  `exp_ties` catches mutant 15, and `make sram-monitor` catches mutant
  102.

Open:
- Release 1.4's release run, from a fresh clone of main's head.
- `gdr_engine:lvs:wells` (signoff/pending), a 'tool:' row, tried again in
  revc-signoff-2 with the same result. The command counts 5,648 untapped
  n-wells and prints the places of five, all in wells of MY slice copies
  that hold six taps each. It keeps no whole list, so the other 5,643
  could not be placed, and the row still masks the whole item. The engine
  holds 7,401 wells (2,856 in the MY copies, 1,689 of the top's own), so
  the count cannot be wells of the MY copies alone. The own check `make
  nwell-taps` stands in and judges all 7,401, every one tapped.
- The sign-off's design check refuses a bench that reaches inside the
  design, so the sign-off's own bench, gate-level runs and mutants run
  without the SRAM clock monitor, and the project's own `make bench-run`
  and `make sram-monitor` carry it. The sign-off's mutant draw of the slice
  set aside a gate held open (mutant 12) by its rule for a RAM's idle pins,
  without proof.
- Skew over both levels is 72.5 ps at SS (58.0 ps in release 1.3),
  within the limit of 100 ps: slices 4 to 7 reach their flops about 15 ps
  before slices 0 to 3, and the top SRAMs lead the top's flops by design.
- The engine's sign-off takes about 92 minutes in revc-signoff-2 (52 in
  revc-signoff-1), and the CI's function checks take longer too, because
  the mutants run the two new tests, the longest of the bench (about
  93,000 and 200,000 cycles).
- On the sign-off's derated arrivals the slice's macro pins stand after
  their earliest flops (up to 20.3 ps at SS); the hold checks at the macro
  inputs carry that and are met, but the lead gives no hold margin there.
- LVT is not the main flavour. Synthesis and repair chose RVT for most of
  the logic, and timing closes with that mix.
- The SRAMs are black boxes with typical timing views only, so paths
  through them are estimates, and the engine's sign-off times the slices
  by their timing views.
- Slice mutants 90, 91 and 104 (control) survive. They differ only under
  beat sequences that the rules of the slice boundary forbid (interface,
  section 8.3), which is reasoning, not a proof. Slice mutant 20, in an
  adder of the dot-product tree, also survives the bench; `make
  mutant19-proof` proves that it changes no output of that adder between
  the two products that drive it.
- The engine's draw in revc-signoff-2 left mutant 10 (all) and mutants 100
  and 102 (control) alive. The own proofs (`make mutant10-proof`, `make
  mutant100-proof`) and the SRAM monitor cover them; the sign-off's draw
  does not see those checks.
- The swap-out pace is judged only on a STATE whose credits come in time
  and near which no output word is offered: 22 of the 30 STATEs of the
  bench runs at commit c60051e. The `heads` runs, whose partner skips credits, judge none,
  and no run drains output words during a STATE, so the cycle that a DRAIN
  in the beat of a SWAP_OUT costs is read from the RTL and not tested.
- The project's own SDCs still source the sign-off command's procedures;
  only the handed-off copies are resolved.

## 4 Use

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), with the ASAP7 kit and
Python 3 with the klayout module.

| Command | Does |
|---|---|
| `make ci` | the CI test: function checks of both levels, the slice flow through global placement, equivalence, early sign-off of both levels, floorplan and scan check, own-check self-tests, four-state reset check, SRAM clock monitor on the RTL runs |
| `make route` | both levels to routed databases and GDS |
| `make signoff` | both levels from the sources to GDS, a whole `signoff run` of each, the own checks and the hand-off views |
| `make checks` | the own checks of the routed levels |
| `make sram-monitor` | the SRAM clock monitor over every bench run on RTL and on both netlists of each level, with each slice SRAM's edges compared with the access table |
| `make checks-selftest` | each own check on inputs that it must reject |
| `make handoff` | the hand-off views under `build/handoff` |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes, and each saves its database. The targets
`route`, `signoff`, `checks` and `handoff` can run with `make -jN`, and
`make signoff` still runs the slice's sign-off, the engine's, the own checks
and the hand-off in that order.

## 5 Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module per file |
| `models/` | behavioural models of the SRAMs and the clock gate |
| `tb/` | self-checking testbench, written from the specification |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC of each level and mode |
| `flow/` | the flow's stages for the slice, the top and both |
| `scripts/` | own sign-off checks |
| `tools/` | everything that names the flow's tools, with their versions |
| `signoff/` | sign-off settings, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and sign-off report excerpts |
