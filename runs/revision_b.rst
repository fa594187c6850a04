=================================================
Run record: revision B, first pass of both levels
=================================================

Revision B puts a clock gate in front of every SRAM macro (Gated delta-rule
state engine: plan, section 8.2). This record covers the working build of
the first pass: the power judged before the layout work, the clock tree of
both levels, the first routed pass, the bench monitor of the SRAM clocks and
the whole sign-off runs in the working build. The release run of revision B
is a separate run and has its own record.

1 Sources
=========

Change 1 was folded into the sources first (commit b047622). Both patches
of its ECO were applied to ``rtl/`` and ``tb/``, the testbench files then
equalled the locked ones byte for byte, and ``signoff lock`` passed. The
ECO flow, its configuration and its two pending rows left the main line.
The gates followed in commit 0e82042: each of the three SRAM wrappers
instantiates the clock gate wrapper in front of its macro, with the
wrapper's chip enable as the gate's enable. Synthesis of the slice gave 74
clock gates, the 10 new ones and 64 of register groups.

2 Power before the layout work
==============================

The sign-off's power check needs routed wires, so it refused the placed
slice (``extraction found no routed net``). The placed slice was then
routed in a scratch session with an ideal clock and no tree, and the power
check was run alone on it (run revb-power-quick). The activity that the
check took from the slice workload has the gated clocks in it: the clock
pin of state SRAM 0 of set 0 toggled at 4.03 x 10^7 transitions a second
against 1.80 x 10^9 for ``clk``, that is in 2.2% of the cycles. The ten
macros' Liberty power fell to 2.16 mW, against 24.2 mW for ten macros
clocked every cycle (10 x 2.42 mW).

================================  ================  =========================
Part of the slice's power         revb-power-quick  Note
================================  ================  =========================
Flops                             41.18 mW          unbuffered clock net
Other cells                       6.07 mW
Macros, Liberty                   2.16 mW           gated clock pins
Macros, drop assumption           34.0 mW           3 or 5 mW a macro
Total                             83.40 mW
================================  ================  =========================

The flops' share is an artefact of the scratch route, whose 7,898 clock
pins hang on one net with no tree. The macros' part is what revision B
changes, and it followed the gated clocks, so the sign-off's power figure
serves revision B and no 'tool:' row was needed. The routed slice of the
first pass then read 52.24 mW (run revb-power-slice), against 75.86 mW in
release 1.2 and the estimate of about 53 mW.

================================  ================  =========================
Part of the slice's power         revb-power-slice  Release 1.2
================================  ================  =========================
Flops                             7.87 mW
Clock buffers and gates           2.28 mW
Other cells                       5.93 mW
Macros, Liberty                   2.16 mW           about 24.2 mW
Macros, drop assumption           34.0 mW           34.0 mW
Total                             52.24 mW          75.86 mW
================================  ================  =========================

The top's own power on the engine's workload, with the eight slices
counted apart, was 57.55 mW (run revb-power-top), of which 3.12 mW is the
Liberty power of its six gated macros and 30 mW their drop assumption.
Release 1.2's top took 71.5 mW. The engine then comes to 57.55 + 8 x 52.24
= 475.5 mW against the bar of 550 mW. All of these figures rest on the
kit's typical-only SRAM views and are estimates.

3 Clock tree of the slice
=========================

The committed flow of release 1.2 on the new netlist let the tree builder
balance the gate clock pins with the flops, as finding B3 of the design
review expected. Fourteen macro clock pins then arrived after the earliest
flop that drives them, and the two state SRAMs of one column broke the
macros' slew limit of 227 ps at SS, because the ICGx1 cell alone drives the
macro's 25 fF clock pin.

The gates are now fixed beside their macros' clock pins before global
placement (``flow/common/sram_gates.tcl``), taken off ``clk`` before the
tree builder runs, and hung on a branch of placed buffers from the ``clk``
port net: a root beside the port, one drive buffer for each column of
gates, a delay line for each group, and a buffer after each gate for the
macro pin. The lines are tuned at SS on estimates from the extraction
rules, which came within 2 ps of the routed arrivals. The builder's own
root is moved towards the port, which took 17 ps off the flops' latency.
The table compares the two trees on the routed slice.

==================================================  ==================  ==================
Figure                                              Tree builder alone  Gate branch
==================================================  ==================  ==================
Macro lead over its earliest flop, SS                -0.7 to 8.4 ps      16.3 to 25.9 ps
Macro lead over its earliest flop, FF                0.3 to 7.2 ps       6.0 to 15.6 ps
Macro pins after their earliest flop                 14                  0
Flops at SS, least / mean / most                     175.8 / 185.5 /     170.9 / 183.3 /
                                                     198.4 ps            195.9 ps
Window over flops and macros, SS                     22.6 ps             37.5 ps
Hold buffers                                         4,181 (4.97%)       3,514 (4.30%)
Timing ECO                                           533 cells, 2 slew   nothing to do
                                                     misses
==================================================  ==================  ==================

The lead is short of the 30 ps aimed at. The latest flops stand about 13
ps above the mean, so a full 30 ps lead would open the window to 43 to 48
ps, and the flow aims each macro pin no earlier than 33 ps below the
latest flop. Each gate's clock pin leads its flops by 70 to 80 ps at SS,
since gate and buffer take about 55 ps.

4 Clock tree of the top
=======================

The top's six gates take the place of the SRAM pins on the ``clk_sram``
branch of the top's own trunk, behind a delay line, a buffer for each
channel of macros, and a buffer after each gate. The top's flop-side clock
gate stays on the builder's leaves. At the tree stage the macro pins led
their earliest flops by 27.0 to 31.7 ps at SS, and the gate pins by 85.9
to 90.6 ps. After routing two channels came out about 15 ps earlier than
tuned, so their macros lead by up to 46.7 ps.

5 First routed pass
===================

Both levels ran from synthesis through the timing ECO, GDS and merge in the
working build at commit ec66c85 (runs revb-slice-1 and revb-top-1), and the
own checks ran on them (revb-checks-1). The flow itself took 1 min 22 s for
the slice and 4 min for the top on 8 threads.

========================================  ================  ================
Figure                                    Release 1.2       revb-checks-1
========================================  ================  ================
Slice setup / hold, flow (ps)             \                 +45.0 / +7.8
Top setup / hold, flow (ps)               \                 +38.8 / +12.1
Flat setup at SS / hold at FF (ps)        +53.1 / +8.9      +38.4 / +8.0
Insertion, SS / FF (ps)                   450.8 / 314.2     446.0 / 309.7
Skew over both levels, SS / FF (ps)       53.0 / 39.7       58.0 / 48.8
Macro leads over earliest flops, SS (ps)  \                 13.0 to 42.4
Macro leads over earliest flops, FF (ps)  \                 4.3 to 41.9
========================================  ================  ================

Every own check passed: flat timing in both modes, insertion and skew,
the gate and macro arrivals over all 86 SRAMs in every slice copy, R0 and
MY, the hold-buffer and SLVT shares, broadcast latency, scan shift, the
n-well taps and the four-state reset check. The RTL of revision B was
declared frozen at 0e82042 after this pass (commit 88acecb).

6 Bench monitor
===============

The monitor is bound to every SRAM model and to each slice and the top.
The sign-off's design check refused it in the sign-off's own bench, which
must not reach inside the design::

   FAIL  design       13 of 14 items passed, 18 s
           fail bench/inside: 5 places where the bench reaches inside the design: tb/gdr_sram_clock_monitor.sv:190 bind fakeram_256x64, ...

The sign-off's bench lists therefore stay at the ports, and the monitor
runs in the project's own runs: in every ``make bench-run``, which the
planted faults use, and in ``make sram-monitor``. That check ran the 22
RTL runs of both levels and the slice and engine runs on the synthesized
and routed netlists, 64 runs in all, in 205 s on 8 threads, and every run
passed with the window counts of edges equal to the accesses. The engine's
runs saw all 86 SRAMs. The 100-chunk run is left out on netlists.

The two planted faults were caught by their messages. With a swap-out that
takes state SRAM read data in the second to fourth cycle after its read,
the slice bench stops on ``swap piece 1 is xxxxxxxxxxxxxxxx``. With the Q
and K gates held open, the engine bench stops on ``SRAM CLOCK: edge with
ce_in low`` at four macros. Both faults pass without the monitor, which is
the gap that finding B2 describes.

7 Whole sign-off in the working build
=====================================

The slice's whole run without ``--record`` (slice-signoff-10a) passed 29
checks and failed only ``record``, on the power (52.24 against 75.86 mW)
and the wire length that revision B moved. It was run again with
``--record`` (slice-signoff-10), and then the engine's (engine-signoff-12),
at commit cf15bf0::

   SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record

The engine is open on its n-well 'tool:' row alone, as in release 1.2. The
row was tried again and the command named 5,656 untapped n-wells, all in
the four mirrored copies, which hold 2,928; ``make nwell-taps`` found 732
wells and 3,409 taps in each of the eight copies and no well untapped.
Both levels met their power goals, and the faults check caught both new
planted faults. The table compares the sign-off figures with release 1.2's
(slice-signoff-9, change1-signoff-3).

========================================  ==============  ==================
Figure                                    Release 1.2     Working build
========================================  ==============  ==================
Slice setup at SS / hold at FF            +59.7 / +11.2   +56.6 / +7.8 ps
Engine setup at SS / hold at FF           +72.8 / +9.6    +35.3 / +11.8 ps
Engine clock slew at TT                   37.3 ps         30.7 ps
Engine port skew of clk at FF             34.7 ps         30.1 ps
Slice IR drop, VDD / VSS                  0.35 / 0.34%    0.27 / 0.37%
Engine IR drop, VDD / VSS                 1.77 / 1.71%    1.22 / 1.18%
Slice power                               75.86 mW        52.24 mW
Engine power                              678.4 mW        475.5 mW
Top's own power (engine less 8 slices)    71.5 mW         57.5 mW
Chunk cycles at width 8                   13,334          13,334
========================================  ==============  ==================

The engine's worst setup path at SS now runs from ``out_ready`` into the
output queue (+35.3 ps). The hold at FF is on a scan path inside the
sequencer (+11.8 ps).

``make handoff`` then passed on the first pass (its resolved constraints
read back within 0.1 ps at both levels and in both modes), ``make
gds-repeat`` merged the engine twice to the same bytes, and ``make
checks-selftest`` passed all 36 cases once its corner case was taken from
the timer's SS copy (commit 51df2f9): the slice's SS and FF picks of the
reference register now differ, so the resolved file names two for ``clk``.

8 Not run
=========

The sign-off's own bench, its gate-level runs and its mutants do not see
the monitor. In the slice's mutant draw (run revb-slice-mutants), mutant
11 holds a state SRAM's gate shut and was caught, and mutant 12 holds the
value tile's gate open (its ``reset_active`` stuck at 1) and was set aside
by the sign-off's rule for changes that reach only a RAM's idle pins,
without proof. ``make sram-monitor`` catches a gate held open on RTL and on
the routed netlist in its self-tests.

The release run of revision B has not been made: these runs are the
working build's, each stage reused as its inputs allowed. The sign-off's
DRC drew its default windows only.
