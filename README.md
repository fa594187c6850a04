# Gated delta-rule state engine

`gdr_engine` computes one attention head of the gated delta rule in the
chunked WY form, 16 tokens a chunk, with key and value widths of 128. The top
level forms the decay factors, masks the Gram tiles and solves the triangular
system, then broadcasts scaled rows down a vertical spine to eight copies of
the hardened slice `gdr_slice`. Each slice owns 16 value columns of the FP32
state in two sets of SRAMs, one for the active head and one for the head being
swapped with device memory, and a BF16 dot-product array of width 8 with FP32
accumulation. The engine has 86 SRAMs and is built for ASAP7 at 900 MHz in the
modes `func` and `shift`, with its own clock distribution and hold closure.

![Routed engine: eight slices in mirrored pairs beside the spine, top SRAMs in a row at the north end](doc/layout.png)

The picture is written by `make doc-picture` from the routed top of release 1.1.

## 1 Results

Release 1.1 is the build of commit bc441d1 by one `make signoff` from a
fresh clone with an empty build folder (runs/release_1_1.rst). The table
compares the targets with that run: its whole `signoff run` of each level
(slice-signoff-7, engine-signoff-9) and its own checks (checks-9). Its
layout is that of release 1.0, so the timing and layout figures repeat.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, flat over both levels | met | +53.1 ps | checks-9 |
| Hold, func, FF, flat over both levels | met | +8.9 ps | checks-9 |
| Setup and hold, shift, flat | met | +5,259.4 ps, +8.9 ps at FF | checks-9 |
| Setup and hold, slice alone, both modes | met | +59.7 ps, +11.2 ps | slice-signoff-7 |
| Setup and hold, top with slice views, both modes | met | +72.8 ps at SS, +11.3 ps at FF | engine-signoff-9 |
| Port budgets (chunk 450 ps, out 550 ps, swap 500 ps, APB 2.25 ns) | met | all 39 slack items pass, output hold +55.9 ps at FF | engine-signoff-9 |
| Insertion delay, clk pin to any flop or SRAM | 600 ps | 450.8 ps at SS, 310.4 ps at FF | checks-9 |
| Skew over both levels | 100 ps | 53.6 ps at SS, 36.2 ps at FF | checks-9 |
| Hold buffers | < 10% of cell area | 4.23% (slice 4.38%, top 3.44%) | checks-9 |
| SLVT cells | 28% | 5.54% (slice 4.23%, top 12.01%) | checks-9 |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.35% (VDD), 0.34% (VSS); top 1.76%, 1.71% | slice-signoff-7, engine-signoff-9 |
| Chunk cycles x dot width | 128,000 | 13,334 x 8 = 106,672 | engine-signoff-9 bench `workload` |
| Broadcast latency | 4 cycles | 3 cycles to every slice | checks-9 |
| Slice clock latency budget | 200 ps, 40 ps window | 162.8 to 188.1 ps at SS | checks-9 |
| Die area | 21,232 um2 slice, 254,234 um2 engine | 21,232 um2, 254,233 um2 | both runs |

The IR drops rose from release 1.0 (slice VSS 0.31%, top 1.72% and 1.67%)
because the slice's activity now comes from the workload replay, which
raises each slice's power from 74.06 to 75.84 mW.

Cell counts are above the plan's estimates, which the specification corrects
(Gated delta-rule state engine: specification, section 10). A slice
synthesizes to 29,704 cells at a dot width of 8 (estimate 24,000, corrected
to 30,000) and the top to 39,301 cells (estimate 18,000, corrected to
40,000). Placed and routed, a slice holds 35,673 logic cells and the top
57,917, so the engine has 343,301 logic cells against the estimate of about
210,000. The integration notes break them down by class.

## 2 Status

Release 1.2 (runs/release_1_2.rst, built from commit 1786bb7 by `make -j4
signoff`) adds change 1, the chunk cycle monitor (interface, section 6.3),
as an ECO on the routed top of release 1.1, whose rebuild was byte-identical.
The slice passed and release 1.1's engine stayed open on the n-well item
alone. The changed engine failed on `port_buffers` (14 unbuffered
`apb_pwdata` inputs), which the ECO now buffers. The changed engine is not
signed off, and the table above is release 1.1's.

Since that run the ECO closes its own timing before and within its held
route, so the release's timing ECO finds nothing to do, and its nets
rerouted fell from 1,493 to 1,083 against its own target of 1,070, which
stays open (runs/change1_eco.rst, change1-eco-7). A whole sign-off of this
ECO in the working build at commit 44d1337 passed 28 items. It failed
`levels` and `record` only because that build reused the slice's run of
another build, which had judged a GDS with time stamps, so the slices'
power was left out. It also read the worst hold at FF as 9.6 ps, on the
new `apb_pwdata[13]` input path into the `pclk` leaf that now clocks 25
flops, against 11.3 ps for release 1.1's engine. The changed engine's own
checks and hand-off all passed in that build (change1-checks-1), with flat
setup at SS and hold at FF equal to release 1.1's (+53.1 ps, +8.9 ps) and
skew at FF 39.7 ps against 36.2 ps. The hold at FF above is open, as is the
release run of the final ECO.

Signed off: `gdr_slice`. The engine's whole run of release 1.1 ends in
SIGNOFF OPEN on one item of signoff/pending, a fault of the sign-off
command:

```
SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record
```

Closed:
- RTL (frozen at e510674), reference model, the engine's testbench and the
  slice's own testbench; every bench run passes on RTL and on both
  netlists, and coverage is above 97% of lines and branches at both levels.
- The slice's SRAM accesses, specified beat by beat (Gated delta-rule state
  engine: ports and registers, section 8.4), are counted by the model and
  at every macro's pins and compared window by window. The slice's control
  mutants are 17 of 20 (bar 14), all mutants 29 of 30.
- A sustained slice run replays the beats of slice 0 in the engine's
  workload and gives the slice's activity for power (75.84 mW).
- The sign-off faults check plants four faults, each caught by its check's
  own message: a held output valid, a stalled slice run, an engine whose
  chunk_ready stays low (both watchdogs) and a defeated SRAM operand cache.
- The merged GDS repeats byte for byte (`make gds-repeat`, two merges of
  the changed engine at commit 44d1337 gave sha256 62cca361...).
- Both levels built to GDS with a timing ECO stage, merged, and handed off
  by `make handoff`, which is safe with `-j` (database, DEF, GDS, netlist,
  SPEF, LEF, SS/TT/FF timing views with the die outline as area, and
  constraints of both modes resolved by the timer and read back to the same
  worst setup and hold as the project's own).
- All own checks pass: flat timing over the top and all eight slices,
  insertion and skew, hold-buffer and SLVT shares, broadcast latency, scan
  shift through every chain, the n-well tap check of every slice copy and
  the four-state reset check.
- Sign-off DRC found no judged marker in the default windows and in further
  draws covering 58.5% of the slice's windows and 47.3% of the engine's
  (runs/drc_seeds.rst).

Open (signoff/pending):
- `gdr_engine:lvs:wells`: a fault of the sign-off command ('tool:' row),
  tried again in release 1.1 with the same result. It names 5,648 untapped
  n-wells in the four MY slice copies, which hold 2,928 wells. The own
  check `make nwell-taps` stands in and finds 732 wells, every one tapped,
  in each of the eight copies. Tried again with signoff 1.6d on the
  changed engine (`gdr_engine_change1:lvs:wells`), with the same result.
- `gdr_engine_change1:goals:nets_rerouted`: 1,083 nets rerouted against
  the ECO's own target of 1,070, after three attempts at named causes.

Other open points:
- The changed engine's release run, and its hold at FF on the new APB
  data inputs (9.6 ps against release 1.1's 11.3 ps, above).
- LVT is not the main flavour. Synthesis and repair chose RVT for 85.6% of
  the engine's logic cells (LVT 8.9%, SLVT 5.5%), and timing closes with
  that mix.
- The SRAMs are black boxes with typical timing views only, so paths
  through them are estimates, and the engine's sign-off times the slices
  by their timing views.
- Slice mutants 90, 91 and 104 (control) and 19 survive. The first three
  differ only under beat sequences that the rules of the slice boundary
  forbid (interface, section 8.3), which is reasoning, not a proof; 19, in
  an adder of the dot-product tree, has not been analysed.
- The project's own SDCs still source the sign-off command's procedures;
  only the handed-off copies are resolved.

## 3 Use

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), with the ASAP7 kit and
Python 3 with the klayout module.

| Command | Does |
|---|---|
| `make ci` | the CI test: function checks of both levels, the slice flow through global placement, equivalence, early sign-off of both levels, floorplan and scan check, own-check self-tests, four-state reset check |
| `make route` | both levels to routed databases and GDS |
| `make signoff` | both levels from the sources to GDS, a whole `signoff run` of each, the own checks and the hand-off views |
| `make checks` | the own checks of the routed levels |
| `make checks-selftest` | each own check on inputs that it must reject |
| `make handoff` | the hand-off views under `build/handoff` |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes, and each saves its database. The targets
`route`, `signoff`, `checks` and `handoff` can run with `make -jN`, and
`make signoff` still runs the slice's sign-off, the engine's, the own checks
and the hand-off in that order.

## 4 Contents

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
