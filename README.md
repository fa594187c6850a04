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

The picture is written by `make doc-picture` from the routed top of release 1.0.

## 1 Results

Release 1.0 is the build of commit ca651f1 by one `make signoff` from a
fresh clone with an empty build folder (runs/release_1_0.rst). The table
compares the targets with that run: its whole `signoff run` of each level
(slice-signoff-6, engine-signoff-8) and its own checks (checks-8).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS, flat over both levels | met | +53.1 ps | checks-8 |
| Hold, func, FF, flat over both levels | met | +8.9 ps | checks-8 |
| Setup and hold, shift, flat | met | +5,259.4 ps, +8.9 ps at FF | checks-8 |
| Setup and hold, slice alone, both modes | met | +59.7 ps, +11.2 ps | slice-signoff-6 |
| Setup and hold, top with slice views, both modes | met | +72.8 ps at SS, +11.3 ps at FF | engine-signoff-8 |
| Port budgets (chunk 450 ps, out 550 ps, swap 500 ps, APB 2.25 ns) | met | all 39 slack items pass, output hold +55.9 ps at FF | engine-signoff-8 |
| Insertion delay, clk pin to any flop or SRAM | 600 ps | 450.8 ps at SS, 310.4 ps at FF | checks-8 |
| Skew over both levels | 100 ps | 53.6 ps at SS, 36.2 ps at FF | checks-8 |
| Hold buffers | < 10% of cell area | 4.23% (slice 4.38%, top 3.44%) | checks-8 |
| SLVT cells | 28% | 5.54% (slice 4.23%, top 12.01%) | checks-8 |
| Static IR drop per rail | 3% (0.5% slice, 2.5% top) | slice 0.35% (VDD), 0.31% (VSS); top 1.72%, 1.67% | slice-signoff-6, engine-signoff-8 |
| Chunk cycles x dot width | 128,000 | 13,334 x 8 = 106,672 | engine-signoff-8 bench `workload` |
| Broadcast latency | 4 cycles | 3 cycles to every slice | checks-8 |
| Slice clock latency budget | 200 ps, 40 ps window | 162.8 to 188.1 ps at SS | checks-8 |
| Die area | 21,232 um2 slice, 254,234 um2 engine | 21,232 um2, 254,233 um2 | both runs |

Cell counts are above the plan's estimates, which the specification corrects
(Gated delta-rule state engine: specification, section 10). A slice
synthesizes to 29,704 cells at a dot width of 8 (estimate 24,000, corrected
to 30,000) and the top to 39,301 cells (estimate 18,000, corrected to
40,000). Placed and routed, a slice holds 35,673 logic cells and the top
57,917, so the engine has 343,301 logic cells against the estimate of about
210,000. The integration notes break them down by class.

## 2 Status

Signed off: neither level. Both whole runs of release 1.0 end in
SIGNOFF OPEN, with every failing item listed in signoff/pending:

```
SIGNOFF OPEN gdr_slice (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gdr_engine (not signed off): 26 passed; open: lvs, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

Closed:
- RTL (frozen at e510674), reference model, the engine's testbench and the
  slice's own testbench; every bench run passes on RTL and on both
  netlists, and coverage is above 97% of lines and branches at both levels.
- Both levels built to GDS with a timing ECO stage, merged, and handed off
  by `make handoff` (database, DEF, GDS, netlist, SPEF, SDCs, LEF and
  SS/TT/FF timing views of each level).
- All own checks pass: flat timing over the top and all eight slices,
  insertion and skew, hold-buffer and SLVT shares, broadcast latency, scan
  shift through every chain, the n-well tap check of every slice copy and
  the four-state reset check.
- Sign-off DRC found no judged marker in the default windows and in further
  draws covering 58.5% of the slice's windows and 47.3% of the engine's
  (runs/drc_seeds.rst).

Open (signoff/pending):
- `gdr_slice:mutants:control`: 13 of 20 control mutants caught (65%, bar
  70%). Each of the seven survivors differs only under a beat sequence that
  a rule of the slice boundary forbids; the rules are in the interface
  (Gated delta-rule state engine: ports and registers, section 8.3) and the
  slice testbench asserts each of them.
- `gdr_engine:lvs:wells`: a fault of the sign-off command ('tool:' row). It
  names 5,648 untapped n-wells in the four MY slice copies, which hold
  2,928 wells. The own check `make nwell-taps` stands in and finds 732
  wells, every one tapped, in each of the eight copies.
- `gdr_engine:levels` follows from the slice's open verdict.

Other open points:
- LVT is not the main flavour. Synthesis and repair chose RVT for 85.6% of
  the engine's logic cells (LVT 8.9%, SLVT 5.5%), and timing closes with
  that mix.
- The SRAMs are black boxes with typical timing views only, so paths
  through them are estimates, and the engine's sign-off times the slices
  by their timing views.
- The hand-off SDCs source the sign-off command's Tcl procedures for the
  port budgets, so they need them where they are read.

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
