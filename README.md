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

The picture is written by `make doc-picture` from the routed top of release
1.2, the engine after change 1, whose layout is release 1.1's with the ECO's
659 cells added (runs/change1_cells.png shows them).

## 1 Results

Release 1.2 is the build of commit af005db by one `make -j4 signoff
THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone with an empty build
folder (runs/release_1_2.rst). It adds change 1, the chunk cycle monitor
(interface, section 6.3), as an ECO on the routed top of release 1.1, and
the changed engine is the released top. The table compares the targets with
that run: its whole `signoff run` of the slice (slice-signoff-9) and of the
changed engine (change1-signoff-3), and the changed engine's own checks
(change1-checks-2). Where a figure moved from release 1.1's engine, that
figure is given in brackets, from the same run (engine-signoff-11,
checks-10); section 2 gives the causes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, flat over both levels | met | +53.1 ps | change1-checks-2 |
| Hold, func, FF, flat over both levels | met | +8.9 ps | change1-checks-2 |
| Setup and hold, shift, flat | met | +5,259.7 ps, +8.9 ps at FF | change1-checks-2 |
| Setup and hold, slice alone, both modes | met | +59.7 ps, +11.2 ps | slice-signoff-9 |
| Setup and hold, top with slice views, both modes | met | +72.8 ps at SS, +9.6 ps at FF (+11.3 ps) | change1-signoff-3 |
| Port budgets (chunk 450 ps, out 550 ps, swap 500 ps, APB 2.25 ns) | met | all 39 slack items pass, output hold +55.1 ps at FF | change1-signoff-3 |
| Insertion delay, clk pin to any flop or SRAM | 600 ps | 450.8 ps at SS, 314.2 ps at FF (310.4 ps) | change1-checks-2 |
| Skew over both levels | 100 ps | 53.0 ps at SS (53.6 ps), 39.7 ps at FF (36.2 ps) | change1-checks-2 |
| Hold buffers | < 10% of cell area | 4.23% (slice 4.38%, top 3.41%) | change1-checks-2 |
| SLVT cells | 28% | 5.54% (slice 4.23%, top 11.97%) | change1-checks-2 |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.35% (VDD), 0.34% (VSS); top 1.77%, 1.71% | slice-signoff-9, change1-signoff-3 |
| Chunk cycles x dot width | 128,000 | 13,334 x 8 = 106,672 | change1-signoff-3 bench `workload` |
| Broadcast latency | 4 cycles | 3 cycles to every slice | change1-checks-2 |
| Slice clock latency budget | 200 ps, 40 ps window | 162.8 to 188.1 ps at SS | checks-10 |
| Die area | 21,232 um2 slice, 254,234 um2 engine | 21,232 um2, 254,233 um2 | both runs |
| ECO of change 1: cells moved, added, nets rerouted | 0, 780, 1,070 | 0, 659, 1,083 (open) | change1-signoff-3 |

The figures come from the run of commit af005db. The engine's power on the
workload is 678.4 mW at TT (release 1.1's engine 678.2 mW), each slice
counting with its own run's 75.86 mW.

Cell counts are above the plan's estimates, which the specification corrects
(Gated delta-rule state engine: specification, section 10). A slice
synthesizes to 29,704 cells at a dot width of 8 (estimate 24,000, corrected
to 30,000) and the top of release 1.1 to 39,301 cells (estimate 18,000,
corrected to 40,000); with change 1 the top's synthesis has 39,644. Placed
and routed, a slice holds 35,673 logic cells and the changed top 58,459, so
the engine has 343,843 logic cells against the estimate of about 210,000.
The integration notes break them down by class.

## 2 Status

Release 1.2 signed off the slice; both engines are open on listed items
of signoff/pending alone:

```
SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record
SIGNOFF OPEN gdr_engine_change1 (not signed off): 29 passed; open: lvs, goals; not applicable: antenna, rebuilt, record
```

Every own check and the hand-off passed on the changed engine, the
hand-off's resolved constraints read back within 0.00 ps, and `make
gds-repeat` merged the changed engine twice to the same sha256 (62cca361...).

The previous release, 1.1 (commit bc441d1, runs/release_1_1.rst), ended so:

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
  mutants are 17 of 20 (bar 14), all mutants 29 of 30. The changed
  engine's are 18 of 20 and 28 of 30.
- A sustained slice run replays the beats of slice 0 in the engine's
  workload and gives the slice's activity for power (75.86 mW in
  slice-signoff-9).
- The sign-off faults check plants four faults, each caught by its check's
  own message: a held output valid, a stalled slice run, an engine whose
  chunk_ready stays low (both watchdogs) and a defeated SRAM operand cache.
- Change 1 as an ECO on release 1.1's routed top (runs/change1_eco.rst):
  no start cell moved, 659 cells added, the final netlist proved equal to
  the patched RTL (`EQUIV PASS`), and the monitor's restart fault caught
  by the sign-off's faults check.
- The merged GDS repeats byte for byte (`make gds-repeat` in the release
  build: two merges of the changed engine and the release's own merge gave
  sha256 62cca361...).
- Both levels built to GDS with a timing ECO stage, merged, and handed off,
  the changed engine as the top,
  by `make handoff`, which is safe with `-j` (database, DEF, GDS, netlist,
  SPEF, LEF, SS/TT/FF timing views with the die outline as area, and
  constraints of both modes resolved by the timer and read back to the same
  worst setup and hold as the project's own).
- All own checks pass: flat timing over the top and all eight slices,
  insertion and skew, hold-buffer and SLVT shares, broadcast latency, scan
  shift through every chain, the n-well tap check of every slice copy and
  the four-state reset check, on both engines in the release run.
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
  the ECO's own target of 1,070, a miss of 13 that stands after three
  attempts at named causes (runs/change1_eco.rst, section 6).

Other open points:
- Figures that moved from release 1.1's engine to the changed one, each
  within its limit (runs/release_1_2.rst, section 5, from
  change1-signoff-3 and change1-checks-2):
  - Hold at FF in the top's sign-off, +9.6 ps against +11.3 ps, on the new
    `apb_pwdata[13]` input into `u_apb.u_bridge.request_data[13]`. Its
    leaf `clknet_leaf_0_pclk` now clocks 25 flops (11 before) and arrives
    11.4 ps after the register that the input budgets count from. It stays
    positive after the 8 ps hold uncertainty. To try next: the new `pclk`
    flops on a leaf of their own (attempt a6, which left them 6 ps late),
    or a hold aim for the APB data inputs above 11.3 ps.
  - Skew at FF, 39.7 ps against 36.2 ps (sign-off's clock skew 55.4 ps
    against 50.4 ps), and insertion at FF, 314.2 ps against 310.4 ps. The
    latest top flops at FF are now the monitor's, on the new leaf
    `change1_clk_leaf0`, which the ECO matched to the north tree within
    its 15 ps window. To try next: a window of a few ps for the leaf feeds.
  - Port register skew of `clk` at FF, 34.7 ps against 30.6 ps (limit
    55.6 ps), at `u_apb.u_request_sync.stage1`, whose leaf shares its feed
    net with the new leaf `change1_clk_leaf1`. To try next: a feed net
    without port registers.
  - Clock slew at TT, 37.3 ps against 30.4 ps (limit 60 ps), at the far
    flops of `change1_clk_leaf0` (40 flops, 16.1 fF of wire). To try next:
    two drivers for that leaf.
  - Output setup on `chunk_ready`, setup in shift mode and recovery on
    `rst_n` at SS each lost 16 to 62 ps and keep over 100 ps; their causes
    were not traced.
- LVT is not the main flavour. Synthesis and repair chose RVT for 85.6% of
  the engine's logic cells (LVT 8.9%, SLVT 5.5%), and timing closes with
  that mix.
- The SRAMs are black boxes with typical timing views only, so paths
  through them are estimates, and the engine's sign-off times the slices
  by their timing views.
- Slice mutants 90, 91 and 104 (control) survive. They differ only under
  beat sequences that the rules of the slice boundary forbid (interface,
  section 8.3), which is reasoning, not a proof. Slice mutant 19, in an
  adder of the dot-product tree, also survives the bench; `make
  mutant19-proof` proves that it changes no output of that adder between
  the two products that drive it, and passed in the release run.
- The engine's draw leaves mutants 10 and 15 (all) and 100 and 102
  (control) alive in both engines: a not-a-number test of a rounding unit
  in the row scaler, an addend bit of the decay exponent, a load of the
  state word register and the key block tag of a slice. They have not been
  analysed, and have no better test yet.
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
