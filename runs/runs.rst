====================================
Gated delta-rule state engine: runs
====================================

1 Run table
===========

Each row is one run that decided something, with the commit its inputs
came from. Timing is at SS with 5% OCV and the 33 ps setup uncertainty,
from the flow's own report unless the row says sign-off. Hold is the worst
hold slack at FF. Overflow is the global router's. Area is the standard-cell
area without macros. An empty cell was not measured in that run.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 12 9 9 9 9 6 10

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - slice-synth-w16
     - slice
     - babf6bf
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 38,405 cells
   * - slice-synth-w8
     - slice
     - 492f07d
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 29,714 cells, 4,458
   * - slice-route-w8
     - slice
     - f8c446e
     - routed, GDS, views
     - +29.8 (sign-off +53.0)
     - 0
     - +12.1 (sign-off +11.1)
     - 0
     - 0
     - 5,534
   * - top-place-first
     - top
     - c1305a4
     - detailed placement
     - -1,439
     -
     -
     -
     -
     -
   * - top-place-groups
     - top
     - c8a1c3f
     - detailed placement
     - -47
     -
     -
     -
     -
     -
   * - top-place-w8
     - top
     - 71c5bb9
     - detailed placement
     - +56.2
     - 0
     - -68 (no tree)
     - 32 (trial route)
     -
     - 8,346
   * - bench-w16
     - engine
     - 0e748de
     - RTL bench
     - 6,935 cycles a chunk
     -
     -
     -
     -
     -
   * - bench-w8
     - engine
     - f564f7f
     - RTL bench
     - 13,334 cycles a chunk
     -
     -
     -
     -
     -
   * - top-route-first
     - top
     - a5f61a9
     - routed, GDS
     - +11.6
     - 0
     - +12.6
     - 0
     - 0
     -
   * - top-route-tree
     - top
     - ae17b59
     - routed, flat checks
     - +45.4 (flat)
     - 0
     - +10.6 (flat)
     - 0
     - 0
     -
   * - slice-signoff-1
     - slice
     - 8b610a6
     - whole sign-off
     - +53.0 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 5,534
   * - engine-signoff-1
     - top
     - 8b610a6
     - whole sign-off, stopped in DRC
     - sign-off passed
     - 0
     - sign-off passed
     - 0
     -
     - 8,301
   * - slice-m5-2496
     - slice
     - 167f6b6
     - routed, drop checked
     - +50.2
     - 0
     - +12.0
     - 0
     -
     -
   * - slice-signoff-3
     - slice
     - c25bb61
     - whole sign-off
     - +59.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 5,522
   * - engine-signoff-4
     - top
     - 667d055
     - whole sign-off
     - shift hold -359 (sign-off)
     -
     -
     - 0
     -
     - 8,476
   * - engine-exp-5
     - top
     - 62d13e1
     - timing checks of sign-off
     - +15.5 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     -
     -
   * - slice-signoff-5
     - slice
     - 72a9396
     - whole sign-off, OPEN
     - +59.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 5,522
   * - engine-signoff-6
     - top
     - 1d13b67
     - whole sign-off, lvs wells failed
     - +27.3 (sign-off)
     - 0
     - +16.0 (sign-off)
     - 0
     - 0
     - 8,724
   * - checks-7
     - both
     - 72a7ff4
     - own checks on the build of 1d13b67
     - +21.1 (flat)
     - 0
     - +8.9 (flat)
     -
     -
     -
   * - engine-signoff-7
     - top
     - 9deef48
     - whole sign-off, OPEN
     - +27.3 (sign-off)
     - 0
     - +16.0 (sign-off)
     - 0
     - 0
     - 8,724
   * - eco-top-12
     - top
     - 05475f8
     - route and ECO, hold margin 12 at global route
     - +33.3 (ECO)
     - 0
     - +11.5 (ECO)
     -
     - 0
     -
   * - drc-seeds
     - both
     - 5c0843b
     - sign-off DRC on 8 slice and 4 engine draws, layout of 1d13b67
     -
     -
     -
     -
     - 0
     -
   * - pre-release-1
     - both
     - 3e9bad9
     - route, ECO and views, then sign-off slack, electrical and clocks
     - +53.1 (flat)
     - 0
     - +8.9 (flat)
     -
     -
     -
   * - slice-signoff-6
     - slice
     - ca651f1
     - release-1.0: whole sign-off, OPEN
     - +59.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 5,522
   * - engine-signoff-8
     - top
     - ca651f1
     - release-1.0: whole sign-off, OPEN
     - +72.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 2 edges
     - 0
     - 8,445
   * - checks-8
     - both
     - ca651f1
     - release-1.0: own checks, all pass
     - +53.1 (flat)
     - 0
     - +8.9 (flat)
     -
     -
     -
   * - slice-access-mutants
     - slice
     - 6019691
     - function: mutants with SRAM access counts, 17 of 20 control, 29 of 30 all
     -
     -
     -
     -
     -
     -
   * - slice-power-replay
     - slice
     - a1549f3
     - power and IR on the workload replay: 75.84 mW (74.06 on the first bench run), VSS 0.34%
     -
     -
     -
     -
     -
     -
   * - slice-signoff-7
     - slice
     - bc441d1
     - release-1.1: whole sign-off, PASS
     - +59.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 5,522
   * - engine-signoff-9
     - top
     - bc441d1
     - release-1.1: whole sign-off, OPEN (lvs wells)
     - +72.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 2 edges
     - 0
     - 8,445
   * - checks-9
     - both
     - bc441d1
     - release-1.1: own checks, all pass
     - +53.1 (flat)
     - 0
     - +8.9 (flat)
     -
     -
     -
   * - change1-eco
     - top
     - 1b6743a
     - change 1 ECO on release 1.1's routed top, timing ECO after routing
     - +36.4
     - 0
     - +10.2
     -
     - 0
     - 1,520 nets rerouted
   * - slice-signoff-8
     - slice
     - 1786bb7
     - release-1.2: whole sign-off, PASS
     - +59.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 5,522
   * - engine-signoff-10
     - top
     - 1786bb7
     - release-1.2: release 1.1's engine, whole sign-off, OPEN (lvs wells)
     - +72.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     -
     - 0
     - 8,445
   * - change1-signoff-1
     - top
     - 1786bb7
     - release-1.2: changed engine, whole sign-off, FAIL (port_buffers)
     - +63.5 (sign-off)
     - 0
     - +10.6 (sign-off)
     -
     - 0
     - 8,526
   * - change1-eco-a1 to a6b
     - top
     - ff9780b
     - ECO attempts on the rerouted nets (runs/change1_eco.rst, section 6)
     - +32.9 to +60.5
     - 0
     - +7.7 to +10.7
     -
     - 0
     - 1,078 to 1,192 nets rerouted
   * - change1-eco-7
     - top
     - ff9780b
     - change 1 ECO, repair before and within the held route
     - +60.5
     - 0
     - +10.6
     -
     - 0
     - 1,083 nets rerouted
   * - change1-signoff-2
     - top
     - 44d1337
     - reworked ECO, whole sign-off in the working build, FAIL (levels, record: reused slice run)
     - +72.8 (sign-off)
     - 0
     - +9.6 (sign-off)
     -
     - 0
     - 8,525
   * - change1-checks-1
     - both
     - 4e0539b
     - reworked ECO: own checks and hand-off, all pass
     - +53.1 (flat)
     - 0
     - +8.9 (flat)
     -
     -
     -
   * - slice-signoff-9
     - slice
     - af005db
     - release-1.2 run 2: whole sign-off, PASS
     - +59.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 5,522
   * - engine-signoff-11
     - top
     - af005db
     - release-1.2 run 2: release 1.1's engine, whole sign-off, OPEN (lvs wells)
     - +72.8 (sign-off)
     - 0
     - +11.3 (sign-off)
     -
     - 0
     - 8,445
   * - change1-signoff-3
     - top
     - af005db
     - release-1.2 run 2: changed engine, whole sign-off, OPEN (lvs wells, nets_rerouted)
     - +72.8 (sign-off)
     - 0
     - +9.6 (sign-off)
     -
     - 0
     - 8,525
   * - checks-10
     - both
     - af005db
     - release-1.2 run 2: own checks of release 1.1's engine, all pass
     - +53.1 (flat)
     - 0
     - +8.9 (flat)
     -
     -
     -
   * - change1-checks-2
     - both
     - af005db
     - release-1.2 run 2: own checks and hand-off of the changed engine, all pass; gds-repeat PASS
     - +53.1 (flat)
     - 0
     - +8.9 (flat)
     -
     -
     -
   * - revb-power-quick
     - slice
     - 0e82042
     - scratch route of the placed slice with no clock tree; power check alone: 83.40 mW, macros' Liberty 2.16 mW
     -
     -
     -
     -
     -
     -
   * - revb-slice-1
     - slice
     - ec66c85
     - revision B first pass: gate branch, routed, timing ECO with nothing to do, GDS
     - +45.0
     - 0
     - +7.8
     - 8 edges
     - 0
     - 5,488.4
   * - revb-top-1
     - top
     - ec66c85
     - revision B first pass: gate branch on the trunk, routed, timing ECO with nothing to do, GDS and merge
     - +38.8
     - 0
     - +12.1
     - 71 edges
     - 0
     - 8,642.3
   * - revb-checks-1
     - both
     - ec66c85
     - own checks of the first pass, all pass; macro leads 13.0 to 42.4 ps at SS over 86 SRAMs
     - +38.4 (flat)
     - 0
     - +8.0 (flat)
     -
     -
     -
   * - revb-power-slice
     - slice
     - ec66c85
     - power and IR alone on the routed slice: 52.24 mW
     -
     -
     -
     -
     -
     -
   * - revb-power-top
     - top
     - ec66c85
     - power and IR alone on the routed engine, slices apart: top's own 57.55 mW
     -
     -
     -
     -
     -
     -
   * - revb-bench-1
     - both
     - ec66c85
     - design and bench alone with the SRAM clock monitor in the sign-off's bench lists: design fails on bench/inside (5 binds)
     -
     -
     -
     -
     -
     -
   * - revb-mutants
     - both
     - ec66c85
     - coverage and mutants alone: slice 96.7% all, 85.0% control; engine 90.0%, 90.0%
     -
     -
     -
     -
     -
     -
   * - sram-monitor-1
     - both
     - c5f2bf5
     - make sram-monitor: 64 runs on RTL and both netlists of each level pass
     -
     -
     -
     -
     -
     -
   * - slice-signoff-10a
     - slice
     - cf15bf0
     - whole sign-off without --record: 29 pass, record fails on power (52.24 against 75.86 mW) and wire length
     - +56.6
     - 0
     - +7.8
     -
     -
     -
   * - slice-signoff-10
     - slice
     - cf15bf0
     - whole sign-off with --record: SIGNOFF PASS, 52.24 mW
     - +56.6
     - 0
     - +7.8
     -
     -
     - 5,488.4
   * - engine-signoff-12
     - top
     - cf15bf0
     - whole sign-off with --record: SIGNOFF OPEN on the n-well 'tool:' row alone; 475.5 mW
     - +35.3
     - 0
     - +11.8
     -
     -
     - 8,642.3
   * - revb-handoff-1
     - both
     - 51df2f9
     - make handoff, make gds-repeat and make checks-selftest on the first pass: all pass, 36 self-test cases
     -
     -
     -
     -
     -
     -
   * - slice-signoff-11
     - slice
     - 0f2ab75
     - release-1.3 run: whole sign-off, SIGNOFF PASS, 52.24 mW
     - +56.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     -
     - 0
     - 5,488.4
   * - engine-signoff-13
     - top
     - 0f2ab75
     - release-1.3 run: whole sign-off, SIGNOFF OPEN on the n-well 'tool:' row alone; 475.50 mW
     - +35.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     - 8,642.3
   * - checks-11
     - both
     - 0f2ab75
     - release-1.3 run: own checks and hand-off, all pass; then gds-repeat and checks-selftest (36 cases) in the same build: PASS
     - +38.4 (flat)
     - 0
     - +8.0 (flat)
     -
     -
     -
   * - engine-mutants-14
     - both
     - 067694a
     - after release 1.3: signoff run --only bench,coverage,mutants with exp_ties as an extra bench; mutant 15 caught by exp_ties; 10, 100, 102 survive
     -
     -
     -
     -
     -
     -
   * - sram-monitor-2
     - both
     - b677320
     - make sram-monitor with the access-table comparison: 65 runs pass, 2,489 slice windows match
     -
     -
     -
     -
     -
     -
   * - selftest-2
     - both
     - b677320
     - make checks-selftest: 39 cases fail as expected, mutant 10's proof and the key-block copy among them
     -
     -
     -
     -
     -
     -
   * - revc-slice-1 to revc-slice-14
     - slice
     - a84fe57 with each trial's change
     - routed; outline, strap and clock tree trials of revision C (runs/revision_c.rst, sections 1 and 2)
     -
     -
     -
     -
     -
     -
   * - revc-top-1 to revc-top-11
     - top
     - a84fe57 with each trial's change
     - global route, and detailed route for revc-top-10 and 11; spine and trunk group trials (runs/revision_c.rst, sections 3 and 4)
     -
     -
     -
     -
     -
     -
   * - revc-signoff-1
     - slice
     - dd34276
     - make -j4 signoff THREADS=8 SIGNOFF_ARGS=--record in the working build: sign-off PASS, 29 passed
     - +40.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     -
     - 0
     - 5,549.6
   * - revc-signoff-1
     - top
     - dd34276
     - same run: engine sign-off OPEN on the n-well 'tool:' row alone, 29 passed
     - +61.9 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 231 edges over the derated capacity, all with free tracks
     - 0
     - 8,566.9
   * - revc-signoff-1
     - both
     - dd34276
     - same run: own checks, all pass (flat setup +29.5 ps at SS, hold +9.2 ps at FF); hand-off 22 files
     - +29.5 (flat)
     - 0
     - +9.2 (flat)
     -
     -
     -
   * - revc-gds-repeat-1
     - top
     - dd34276
     - make gds-repeat in revc-signoff-1's build: two merges byte-identical
     -
     -
     -
     -
     -
     -
   * - selftest-3
     - both
     - e8c419a
     - make checks-selftest in revc-signoff-1's build: 47 cases fail as expected, the floorplan check at 52.8% and 72% among them; the outline view case first failed with release 1.3's fixed die and was fixed in e8c419a
     -
     -
     -
     -
     -
     -
   * - revc-top-12
     - top
     - 8cdc701 with the mends of ab220c8 and 9cb77b7
     - global route failed (GRT-0116); the south region had taken the core reset's loads through swap_link (runs/top_mends.rst, section 2)
     - -189.4 (tree)
     - -49,692.7 (tree)
     - +2.5 (tree)
     - 6% of the die above what detailed routing fills
     -
     -
   * - revc-top-13
     - top
     - 7d338a5
     - routed and merged: south region takes port nets of 16 pins or fewer
     - +37.2
     - 0
     - +8.8
     - 167 edges over the derated capacity, all with free tracks
     - 0
     - 8,619.2
   * - lvs-wells-1
     - top
     - 7d338a5
     - signoff run --only lvs: 5,648 n-wells counted, five placed, all in MY copy wells; the own check finds 7,401 wells, all tapped (runs/top_mends.rst, section 3)
     -
     -
     -
     -
     -
     -
   * - revc-signoff-2
     - slice
     - 1cbb28c
     - make -j4 signoff THREADS=8 SIGNOFF_ARGS=--record in the working build: sign-off PASS, 29 passed
     - +40.3 (sign-off)
     - 0
     - +9.0 (sign-off)
     -
     - 0
     - 5,549.6
   * - revc-signoff-2
     - top
     - 1cbb28c
     - same run: engine sign-off OPEN on the n-well 'tool:' row alone, 29 passed, 15 bench runs
     - +32.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 167 edges over the derated capacity, all with free tracks
     - 0
     - 8,619.2
   * - revc-signoff-2
     - both
     - 1cbb28c
     - same run: own checks, all pass (flat setup +29.5 ps at SS, hold +7.5 ps at FF, skew 72.5 ps); hand-off 22 files
     - +29.5 (flat)
     - 0
     - +7.5 (flat)
     -
     -
     -
   * - revc-gds-repeat-2
     - top
     - 1cbb28c
     - make gds-repeat in revc-signoff-2's build: two merges byte-identical
     -
     -
     -
     -
     -
     -
   * - selftest-4
     - both
     - 1cbb28c
     - make checks-selftest in revc-signoff-2's build: 48 cases fail as expected, the spine n-well case among them
     -
     -
     -
     -
     -
     -

2 Records
=========

The records below give the cause and fix of the runs that decided
something.

==========================================  ==========================================
Record                                      Runs
==========================================  ==========================================
Run record: dot-product width               slice-synth-w16, slice-synth-w8
Run record: first slice routes              slice-route-w8
Run record: first top placements            top-place-first to top-place-w8
Run record: first whole sign-off runs       slice-signoff-1 to engine-signoff-7
Run record: timing ECO after routing        eco-top-12
Run record: DRC on further windows          drc-seeds
Run record: release 1.0                     pre-release-1 to checks-8
Run record: release 1.1                     slice-access-mutants to checks-9
Run record: change 1 as an ECO              change1-eco, change1-eco-a1 to a6b, change1-eco-7
Run record: release 1.2                     slice-signoff-8 to change1-checks-2
Run record: revision B, first pass          revb-power-quick to revb-handoff-1
Run record: release 1.3                     slice-signoff-11 to selftest-2
Run record: revision C, floorplan trials    revc-slice-1 to selftest-3
Run record: revision C, mends of the top    revc-top-12 to selftest-4
Own checks on bad inputs: one run           the self-tests of the own checks
==========================================  ==========================================

3 Report excerpts
=================

Short excerpts of the last whole sign-off run of each level and of the own
checks stand in ``runs/excerpts``, each headed by the run and commit that
made it. ``runs/excerpts/change1_signoff.txt`` and
``runs/excerpts/change1_reports.txt`` are release 1.2's, from the changed
engine of that release. ``runs/excerpts/revc_signoff.txt`` is revision
C's working-build run revc-signoff-2, which is not a release run.
``runs/signoff.csv`` holds the figures that
``signoff run --record`` wrote in the last whole run of each level, which
later runs are compared with.
