=========================
Run record: release 1.2
=========================

Release 1.2 adds change 1, the chunk cycle monitor (Gated delta-rule state
engine: ports and registers, section 6.3), to release 1.1 as an ECO on its
routed top (runs/change1_eco.rst). Sections 1 to 5 give the release run of
commit af005db. Section 6 gives the first release run, of commit 1786bb7,
whose changed engine failed, and the work between the two runs.

1 Release run
=============

The runs named slice-signoff-9 to change1-checks-2 in the table of runs
are one ``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit af005db with an empty build folder, placed beside the checkout so that the lock
comparison runs. Nothing in the RTL, the patches, the constraints, the
flow, the sign-off configurations or the open items changed between the
commit and the end of the run.

==============  ==========================
Item            Value
==============  ==========================
Commit built    af005db
Started         2026-12-23 18:19:03 UTC
Ended           2026-12-23 20:39:04 UTC
Duration        2 hours 20 minutes
Exit code       0
==============  ==========================

The run built both levels from the sources (the tool cache served the
synthesis, placement and routing runs, whose inputs had not changed),
applied change 1 as an ECO, ran a whole ``signoff run`` of the slice, of
the engine of release 1.1 and of the changed engine, in that order, and
then the own checks of both engines and the hand-off. The verdict lines
were these::

   SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF OPEN gdr_engine_change1 (not signed off): 29 passed; open: lvs, goals; not applicable: antenna, rebuilt, record

The slice is signed off. Release 1.1's engine is open on its n-well item
alone, as in release 1.1. The changed engine is open on its two listed
items alone:

* ``lvs:wells``, a fault of the sign-off command (a 'tool:' row): it names
  5,648 untapped n-wells, all in the four mirrored slice copies, which hold
  2,928 wells. The own check ``make nwell-taps`` finds every well of all
  eight copies tapped on the changed engine's merged GDS (section 2).
* ``goals:nets_rerouted``: 1,083 nets rerouted against the ECO's own target
  of 1,070, a miss of 13 that stands after the three attempts of
  runs/change1_eco.rst, section 6.

The changed engine's other ECO goals were met: no start cell moved, 659
cells were added (at most 780), and ``frozen`` passed with 117 removed
cells in its ``except`` list. ``runs/signoff.csv`` holds the figures that
``--record`` wrote for the three levels.

2 Own checks and hand-off
=========================

``make signoff`` ran the own checks of both engines and the hand-off after
the three sign-off runs. Every one passed.

===============================================  =============================
Own check, changed engine                        Result
===============================================  =============================
Proof of the final netlist against patched RTL   EQUIV PASS
Flat timing over the top and all eight slices    setup +53.1 ps at SS, hold
                                                 +8.9 ps at FF, both modes
Insertion and skew of clk at SS and FF           450.8 and 314.2 ps; 53.0 and
                                                 39.7 ps over 74,299 sinks
Hold buffers and SLVT cells of the top           3.41% of area, 11.97% of cells
Broadcast latency                                3 cycles to every slice
Scan shift through every chain                   intact, 74,305 flops
N-well taps of the eight slice copies            every well tapped
Four-state reset check                           PASS
===============================================  =============================

The hand-off writes the changed engine's views, and reads the resolved
constraints of each mode back on the routed database, one corner a
session:

=============  ===========================  ===========================
Level, mode    Setup at SS, source/copy     Hold at FF, source/copy
=============  ===========================  ===========================
Slice, func    +53.17 / +53.17 ps           +8.90 / +8.90 ps
Slice, shift   +5,575.74 / +5,575.74 ps     +8.90 / +8.90 ps
Engine, func   +65.59 / +65.59 ps           +12.11 / +12.11 ps
Engine, shift  +788.10 / +788.10 ps         +12.11 / +12.11 ps
=============  ===========================  ===========================

Each copy equals its source within 0.00 ps. The engine's ``pclk`` budgets
count from ``u_apb.u_response_sync.stage1[11]`` at both corners in this
build, 0.31 ps before the ``pclk`` mean at SS and 0.36 ps before it at FF.
Every hand-off timing view gives the die outline as its area.

3 GDS
=====

``make gds-repeat THREADS=8``, run in the release build after ``make
signoff``, streamed and merged the changed engine twice and compared the
files::

   62cca3618751bc2719e11c8e85629704972b1929d66ced8f00888f1ac2479f8b  build/gds_repeat/first/final.gds
   62cca3618751bc2719e11c8e85629704972b1929d66ced8f00888f1ac2479f8b  build/gds_repeat/second/final.gds
   gds-repeat: PASS the two merged GDS are byte-identical

The release's own merged GDS of the changed engine has the same sha256, as
had the working build's two merges at commit 44d1337, and so has its DEF
(sha256 2a811c26...) as that of the working build. The README's picture
is now drawn from this top by ``make doc-picture``, in the working build
from that same DEF.

4 Changed engine against release 1.1's engine
=============================================

Both columns come from this run: the sign-off runs gdr_engine and
gdr_engine_change1 (engine-signoff-11, change1-signoff-3) and the own
checks of each (checks-10, change1-checks-2).

=================================  ======================  ======================
Figure                             Release 1.1's engine    Changed engine
=================================  ======================  ======================
Setup, func, SS (sign-off)         +72.8 ps                +72.8 ps
Hold, both modes, FF (sign-off)    +11.3 ps                +9.6 ps
Setup, shift, SS (sign-off)        +823.7 ps               +787.3 ps
Output setup, func, SS             +140.4 ps               +123.9 ps
Recovery, func, SS                 +412.0 ps               +350.5 ps
Setup, func, SS (flat)             +53.1 ps                +53.1 ps
Hold, func and shift, FF (flat)    +8.9 ps                 +8.9 ps
Insertion of clk, SS and FF        450.8 ps, 310.4 ps      450.8 ps, 314.2 ps
Skew of clk, SS and FF (flat)      53.6 ps, 36.2 ps        53.0 ps, 39.7 ps
Clock skew (sign-off)              50.4 ps                 55.4 ps
Port register skew of clk, FF      30.6 ps (limit 55.6)    34.7 ps (limit 55.6)
Clock slew, TT (limit 60 ps)       30.4 ps                 37.3 ps
Static IR drop, VDD and VSS        1.77%, 1.71%            1.77%, 1.71%
Power, workload, TT                678.2 mW                678.4 mW
Placed cells of the top            57,917                  58,459
Cell area of the top               8,445.5 um2             8,524.9 um2
Hold buffers, SLVT cells           3.44%, 12.01%           3.41%, 11.97%
Scan flops on the chains           74,193                  74,305
Wire length                        1,557,487 um            1,569,088 um
DRC markers judged                 0                       0
=================================  ======================  ======================

5 Figures that moved
====================

Each figure below meets its limit in both engines, and none is changed in
this release. The causes were read from the sign-off's FF and TT sessions
of the changed engine and from the ECO's clock report.

* Hold at FF, +9.6 ps against +11.3 ps. The worst path is the new
  ``apb_pwdata[13]`` input into ``u_apb.u_bridge.request_data[13]``. That
  register hangs on ``clknet_leaf_0_pclk``, which clocked 11 flops in
  release 1.1 and now clocks 25, and its clock arrives at 49.9 ps, 11.4 ps
  after the 38.5 ps of ``u_apb.u_response_sync.stage2[3]``, the register
  that the input budgets count from in that session. The data path is an
  input buffer and one AO32 gate (36 ps). The figure stays positive after
  the 8 ps hold uncertainty. To try next: the new ``pclk`` flops on a leaf
  of their own (attempt a6 of runs/change1_eco.rst, section 6, which
  rerouted 1,078 nets but left those flops 6 ps late at SS), or a hold aim
  for the APB data inputs above release 1.1's figure.
* Skew at FF, 39.7 ps against 36.2 ps (flat), and the sign-off's clock
  skew, 55.4 ps against 50.4 ps. The latest flops of the top at FF are now
  the monitor's 40 flops on the new leaf ``change1_clk_leaf0`` (about 399
  ps in the sign-off's FF session), followed by flops on north leaves that
  share a feed net with a new leaf. The ECO matched each new leaf to the
  north mean within 15 ps at SS and FF, and these sit at the late edge of
  that window. To try next: a window of a few ps for the leaf feeds.
* Port register skew of ``clk`` at FF, 34.7 ps against 30.6 ps (limit 55.6
  ps), now worst at ``u_apb.u_request_sync.stage1`` (375.5 ps against the
  mean of 340.8 ps). Its leaf ``clknet_leaf_7_clk_north_leaf`` hangs on
  ``clknet_2_0__f_clk_north_leaf``, which now also feeds the new leaf
  ``change1_clk_leaf1``, and the added load delays that feed net's leaves.
  To try next: hang the new leaf on a feed net without port registers.
* Clock slew at TT, 37.3 ps against 30.4 ps (limit 60 ps), worst at
  ``u_apb.u_registers.u_monitor.cycles_max[4]``. The BUFx12f of
  ``change1_clk_leaf0`` sees 37.7 ps at its input from its feed net and
  gives 29.5 ps, and its 16.1 fF of wire to 40 flops takes the far pin to
  37.3 ps. To try next: split that leaf's flops over two drivers.
* Insertion at FF, 314.2 ps against 310.4 ps, set by the same monitor
  flops.
* Output setup at SS on ``chunk_ready``, +123.9 ps against +140.4 ps, now
  from ``u_sequencer.u_sets.occupied[1]``, setup in shift mode, +787.3 ps
  against +823.7 ps, on the ``pclk`` path into
  ``u_apb.u_response_sync.stage1[1]``, and recovery at SS, +350.5 ps
  against +412.0 ps, on ``rst_n``. Each has over 100 ps to spare, and
  their causes were not traced.

6 First release run and the work between the runs
=================================================

6.1 First run
-------------

Release 1.2 was first built by one run of ``make -j4 signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit 1786bb7 with an empty
build folder. Its verdict lines were these::

   SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF FAIL gdr_engine_change1 (not signed off): 28 passed; failed: electrical; open: lvs, goals; not applicable: antenna, rebuilt, record

The routed top of release 1.1 that the run rebuilt was byte-identical to
release 1.1's (DEF and database, sha256 142e4498... and 4765de58...), and so
was the slice. Under ``make -j4`` the slice and engine figures written to
``runs/signoff.csv`` equalled those of the serial release 1.1 run, except
the powers, which moved with the slice's whole-workload window (75.84 to
75.86 mW a slice, 677.99 to 678.20 mW for the engine).

The changed engine failed ``electrical`` on one item::

   fail port_buffers: 14 ports meet logic with no buffer or pad between: apb_pwdata[10], apb_pwdata[11], ...

Release 1.1 left ``apb_pwdata[15:2]`` unread, so they had no input buffer,
and the patch's gates loaded them directly. The ECO's placement stage now
gives each such port a BUFx2 input buffer, as the top's flow gives its
other inputs. Rebuilt in the working build, the ECO then added 659 cells,
moved none, rerouted 1,493 nets, and ``signoff run --only
electrical,frozen,goals`` passed ``electrical`` (13 of 13) and ``frozen``
(6 of 6).

The run's make stopped on the changed engine's sign-off, so its own checks
and hand-off were run afterwards in the same build (``make -k checks
change1-checks handoff THREADS=8``). Every own check passed on both
engines. The hand-off failed on the changed engine's resolved
constraints::

   MISMATCH func FF hold: source 12.10 ps, resolved 11.62 ps

The copy named the ``pclk`` register nearest the mean at SS, while the
source picks the one nearest the mean at FF in its FF session, and with
the 14 new ``pclk`` flops the two were different registers, 0.5 ps apart.
The copy is now written once a corner, with its ``-max`` budgets counting
from the SS pick and its ``-min`` budgets from the FF pick (commit
cee4df9).

6.2 Work between the runs
-------------------------

* The ECO closes its own timing before and within its held route, and its
  nets rerouted fell from 1,493 to 1,083 (ff9780b; runs/change1_eco.rst,
  section 6).
* The GDS repeats byte for byte: it is written without time stamps, and
  the reader takes absolute LEF paths, since relative ones had put an
  empty ``gdr_slice`` into the top's stream (44d1337).
* A whole ``signoff run`` of the reworked ECO in the working build at
  44d1337 (change1-signoff-2) failed ``levels`` and ``record`` only
  because it reused the slice's run of the first release build, which had
  judged a slice GDS written with time stamps; the slices' power was then
  left out (71.5 mW against 678.5 mW). The release run repeats the slice's
  own run first, and both items passed in it.
* The reworked ECO's own checks and hand-off passed in the working build
  (change1-checks-1), with the figures of section 4.

7 What was not run
==================

* The three sign-off runs drew DRC windows with the default seed only (45
  of the slice's 224 windows, 531 of the engine's 2,652); the further
  draws of runs/drc_seeds.rst were not repeated for the changed engine.
* ``make checks-selftest`` was not run in the release build; CI runs the
  self-tests of the checks that it covers.
* OpenSTA was not run on the release 1.2 hand-off copies (it was on
  release 1.1's).
* No change was made to the layout after the run: the figures of section 5
  stand as measured.
