========================================
Run record: revision C, mends of the top
========================================

Two faults of the top's RTL were seen at the ports after revision C's
working-build run revc-signoff-1. Both mends are in the top alone, so the
slice's database and sign-off stand as they were, and the top was
implemented again from synthesis. This record gives the faults and their
tests, the first top run after the mends, the check of the top's own
n-wells and the sign-off run of the result.

1 Faults and tests
==================

Two tests were added to the engine's testbench. Each failed on the RTL of
revc-signoff-1 and passes on the mended RTL, and every earlier test passes
on both.

============  ====================================  ==========================================
Test          Seen before the mend                  Mend
============  ====================================  ==========================================
reset_link    first header at edge 5 after the      ``swap_link`` is the core reset itself,
              core reset, ``swap_link`` first high  so it rises in the cycle in which the
              at edge 6; a swap-in word at edge 5   swap port's flops leave reset (commit
              set ``ERRORS.overrun``, a credit      ab220c8)
              pulse was counted and
              ``window_kept`` fired
open_chunks   header of chunk 3 taken at cycle      headers are held while three chunks lie
              31,407 while chunk 0 still had 4      between their header and their 128th
              words to send                         output word (commit 9cb77b7)
============  ====================================  ==========================================

The port monitor now counts open chunks in every test. With the mend the
RTL assertion ``credit_owed`` fired at the edge at which the core reset
ends, on a credit pulse that the port correctly ignored, because its
disable term reads the reset after that edge. It now counts a credit only
while the link is up. The workload's chunk interval is 13,334 cycles before
and after.

2 First top run after the mends
===============================

The first run of the top failed at global routing (GRT-0116, 6% of the die
above what detailed routing can fill, up to 121% near (131.1, 395.6) um).
Placement had already missed setup by 159.4 ps, on a path from the core
reset synchronizer to ``chunk_ready``, and the tree's skew over the top's
sinks was 399.7 ps at SS.

The chunk input's control and the sequencer's slot logic had been placed at
the south end, 690 um from ``chunk_ready`` at the north edge. The south
region takes the cells on the ports of the south edge and behind their
buffers and inverters. With ``swap_link`` on the core reset, the port's net
was the reset net itself, with 344 pins, and the region took the reset's
loads and their buffers: 6,361 cells against 5,291 before. A port net of
more than 16 pins is now left out of the region, since every other south
port net has 5 pins or fewer (commit 7d338a5).

The table gives the flow's own figures, at SS for setup and skew and at FF
for hold.

=====================================  ==================  ====================
Figure                                 First run           With 7d338a5
=====================================  ==================  ====================
Cells in the south region              6,361               5,242
Setup after placement                  -159.4 ps           -8.8 ps
Skew over the top's sinks after tree   399.7 ps            43.9 ps
Setup and hold after tree              -189.4 ps, +2.5 ps  +4.6 ps, +9.0 ps
Global routing                         GRT-0116            no overflow
Setup and hold after routing           not reached         +37.2 ps, +8.8 ps
=====================================  ==================  ====================

3 The top's own n-wells
=======================

The own n-well check judged only the wells of the slice copies. It now also
judges the top's own wells (runs/own_checks.rst, section 1). On the merged
GDS of 7d338a5 the top holds 1,689 wells (1,145 in the spine, 496 in the
north end, 48 in the south end, none in the channels), each with a tap, and
each of the eight copies holds 714 wells, each with a tap. No layout fix was
needed.

The sign-off's LVS, run alone on the same GDS (``signoff run --only lvs``),
counts 5,648 untapped wells and prints the places of five:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 542 s
           fail wells: 5648 n-wells reach no tap (fill every row): 205.227,508.95 um,
           205.227,351.81 um, 205.227,345.87 um, 205.227,356.67 um, 205.227,494.91 um
           and 5643 more

The five lie in wells of MY copies that hold six taps each. The command
keeps no whole list, neither in its output nor in its report, so the other
5,643 could not be placed. The engine holds 7,401 wells in all and the MY
copies 2,856, so the count cannot be wells of the MY copies alone. The row
``gdr_engine:lvs:wells`` therefore still masks the whole item, with these
figures as its reason.

4 Working-build sign-off
========================

Run revc-signoff-2 is one ``make -j4 signoff THREADS=8
SIGNOFF_ARGS=--record`` in the working build at commit 1cbb28c. The slice's
stages were up to date from earlier runs of the same content in that
build, and both sign-off runs, the own checks and the hand-off were made
again. It is not a release run. The table gives its figures beside those
of revc-signoff-1 (commit dd34276).

=================================================  ====================  ====================
Figure                                             revc-signoff-2        revc-signoff-1
=================================================  ====================  ====================
Slice verdict                                      SIGNOFF PASS          SIGNOFF PASS
Engine verdict                                     SIGNOFF OPEN on lvs   SIGNOFF OPEN on lvs
                                                   alone                 alone
Engine bench runs                                  15                    13
Engine setup at SS, hold at FF (sign-off)          +32.5 ps, +7.8 ps     +61.9 ps, +8.6 ps
Flat timing, func: setup at SS, hold at FF         +29.5 ps, +7.5 ps     +29.5 ps, +9.2 ps
Flat timing, shift: setup at SS, hold at FF        +5,253.7 ps, +10.2    +5,276.6 ps, +10.2
                                                   ps                    ps
Insertion at SS and FF                             470.6 ps, 324.6 ps    458.6 ps, 315.3 ps
Skew over both levels at SS and FF                 72.5 ps, 56.8 ps      80.9 ps, 62.7 ps
Top SRAM leads at SS                               35.8 to 47.0 ps       29.0 to 45.6 ps
Top static drop, VDD and VSS                       1.28%, 1.16%          1.28%, 1.16%
Power: engine, top's share (8 slices less)         477.01, 57.55 mW      476.64, 57.18 mW
Hold buffers: top, engine                          3.31%, 4.68%          3.00%, 4.63%
SLVT: top, engine                                  12.66%, 7.40%         13.31%, 7.51%
Top logic cells                                    59,481                59,167
Spine cut: nets, derated tracks                    1,750, 2,286          1,736, 2,286
Global routing: edges over derated capacity        167, all with free    231, all with free
                                                   tracks                tracks
Engine mutants caught: all, control                29 of 30, 18 of 20    29 of 30, 18 of 20
=================================================  ====================  ====================

The slice's figures are those of revc-signoff-1, since its database did
not change: setup +40.3 ps, hold +9.0 ps, 52.43 mW, static drop 0.39% and
0.30%. The engine's surviving mutants are again 10 (all), 100 and 102
(control), which ``make mutant10-proof``, ``make mutant100-proof`` and the
SRAM clock monitor cover. ``make gds-repeat``, ``make checks-selftest`` and
``make doc-picture`` ran in the same build after the run.

The engine's sign-off took about 92 minutes, against 52 in revc-signoff-1,
because its mutants run the two new tests, which are the longest of the
bench (about 93,000 and 200,000 cycles).
