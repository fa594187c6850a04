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

The picture is written by `make doc-picture` from the routed top.

## 1 Results

The table compares the targets with the measured results. Figures come from
the build of commit 1d13b67, with the own checks at 72a7ff4, which changed
only two check scripts. Sign-off runs are `signoff run` of the whole
level (slice-signoff-5 and engine-signoff-6 in runs/runs.rst), and the own
checks are `make checks` on the same build (checks-7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, flat over both levels | met | +21.1 ps | checks-7 |
| Hold, func, FF, flat over both levels | met | +8.9 ps | checks-7 |
| Setup and hold, shift, flat | met | +5,207.8 ps, +8.9 ps at FF | checks-7 |
| Setup and hold, slice alone, both modes | met | +59.7 ps, +11.2 ps | slice-signoff-5 |
| Setup and hold, top with slice views, both modes | met | setup +27.3 ps at SS, hold +16.0 ps at FF | engine-signoff-6 |
| Port budgets (chunk 450 ps, out 550 ps, swap 500 ps, APB 2.25 ns) | met | worst input path +27.3 ps (chunk_data), output hold +43.6 ps at FF | engine-signoff-6 |
| Insertion delay, clk pin to any flop or SRAM | 600 ps | 461.3 ps at SS, 328.3 ps at FF | checks-7 |
| Skew over both levels | 100 ps | 48.1 ps at SS, 46.3 ps at FF | checks-7 |
| Hold buffers | < 10% of cell area | 4.66% (slice 4.38%, top 6.05%) | checks-7 |
| SLVT cells | 28% | 4.78% (slice 4.23%, top 7.30%) | checks-7 |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.34%, top 1.73% (VDD), 1.67% (VSS) | slice-signoff-5, engine-signoff-6 |
| Chunk cycles x dot width | 128,000 | 13,334 x 8 = 106,672 | bench `workload` |
| Broadcast latency | 4 cycles | 3 cycles to every slice | checks-7 |
| Slice clock latency budget | 200 ps, 40 ps window | 162.8 to 188.1 ps at SS | checks-7 |

Cell counts are above the plan's estimates, which the specification corrects
(Gated delta-rule state engine: specification, section 10). A slice
synthesizes to 29,714 cells at a dot width of 8 (estimate 24,000, corrected to
30,000) and the top to 39,337 cells (estimate 18,000, corrected to 40,000).
Placed and routed, a slice holds 35,673 logic cells and the top 62,178, so the
engine has 347,562 logic cells against the estimate of about 210,000.

The outlines derived from the starting utilization of 53% are:

| Level | Width | Height | Area |
|---|---|---|---|
| `gdr_slice` | 133.056 um | 159.570 um | 21,232 um2 |
| `gdr_engine` | 330.156 um | 770.040 um | 254,233 um2 |

## 2 Status

Closed:
- RTL, testbench and reference model; all bench runs pass, coverage at both
  levels above 97% of lines and branches.
- Both levels placed, clock trees built, routed, streamed and merged to GDS.
- Flat timing over the top and all eight slices, insertion and skew, hold
  buffer and SLVT shares, broadcast latency, scan shift through all chains
  and the four-state reset check all pass.
- RTL freeze at commit e510674 (Gated delta-rule state engine: specification,
  section 11).

Open:
- Neither level is signed off. Both whole runs end in SIGNOFF OPEN: the
  slice on its mutants row, and the engine (engine-signoff-7, which repeated
  the figures of engine-signoff-6 within the record check) on its n-well row
  and on the slice's open verdict.
- The slice's control mutants are caught at 65% (13 of 20) against 70%. The
  seven survivors change only operand caches, SRAM indices that the next beat
  shares, or a tag clear, and no test was found that shows them at a port.
- The n-well check of the engine's layout reports 5,648 wells without a tap,
  all that it names in the four MY slices. This is taken as a fault of the
  check (a 'tool:' row): the R0 and MY copies are the same cell with the same
  taps, the slice's own run passes the check, and the GDS merge fails unless
  every copy lands on its DEF outline.
- LVT is not the main flavour. Synthesis and repair chose RVT for 86% of the
  logic cells (LVT 9%, SLVT 5%), and timing closes with that mix.
- The engine has 347,562 placed logic cells against the estimate of about
  210,000, and runs at a dot-product width of 8 with 13,334 cycles a chunk,
  inside the chunk bound scaled to that width.
- The sign-off DRC runs on a sample of windows (531 of the top's 2,652), and
  the SRAMs are black boxes with typical timing views only, so paths through
  them are estimates.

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
content of its inputs changes, and each saves its database.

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
