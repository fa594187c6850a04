=====================================================
Gated delta-rule state engine: integration notes
=====================================================

1 Design
========

``gdr_engine`` is a hard macro of 298.728 x 736.020 um that holds its own
clock tree, scan chains and supply grid up to M7. It contains eight copies
of the hardened slice ``gdr_slice`` (126.144 x 151.470 um, routed on M1 to
M6), four in R0 west of the spine and four in MY east of it, and the top's
six SRAMs in a row across the north end. The chip places the engine as one
block and reaches it through the ports of the interface document (Gated
delta-rule state engine: ports and registers, section 2). Chunk input, APB
and both clocks enter at the north edge within the width of the spine, and
output and swap leave at the south edge.

These are revision C's outlines, the area recovery of the main line, whose
figures below come from its working-build sign-off run revc-signoff-2
(commit 1cbb28c) until its release run. Release 1.3's engine is 330.156 x
770.040 um with slices of 133.056 x 159.570 um, and its views are built
from that release's own commit, 0f2ab75. Pin order, pin layers and edges
are the same in both; the pins' positions follow the new edges.

All 1,132 signal pins are on M5, 357 at the north edge and 775 at the
south edge. The engine blocks M1 to M7 over its whole outline, so the
chip routes over it on M8 and M9 only. Its supplies are reached on the M7
straps (section 6), and the chip's tree balances its ``clk`` leaf against
the insertion of section 3.

2 Hand-off views
================

``make handoff`` writes the views of both levels into
``build/handoff/gdr_slice`` and ``build/handoff/gdr_engine``. The engine
handed off is the routed top of the top flow, made by ``make top-final`` in
``build/top``, with its netlist and parasitics from the extraction of its
own checks in ``build/checks/top``. Every file is made by the flow from the
committed sources, so none is kept in the repository. The target first
brings the slice, the engine, their views and their extraction up to date,
and then writes the hand-off files in makes of their own, so it can run
with ``-j``. It stops before it writes anything if a file is missing or
empty, and lists each file with its size and source when it is done. The
views of release 1.2 are built from that release's own commit, af005db.

The table lists the files of one level, named after it (``gdr_slice`` or
``gdr_engine`` for ``LEVEL``), with the stage that makes each.

============================  ==================================================  ======================================
File                          Contents                                            Made by
============================  ==================================================  ======================================
``LEVEL.odb``                 routed database                                     ``slice-final``, ``top-final``
``LEVEL.def``                 routed database as DEF                              ``slice-final``, ``top-final``
``LEVEL.gds``                 layout; the engine's holds all eight slice copies   ``slice-final``, ``top-final``
``LEVEL.v``                   routed netlist; the engine's instantiates the       extraction of the final database,
                              slice as ``gdr_slice``                              ``checks-slice-extract``,
                                                                                  ``checks-top-extract``
``LEVEL.spef``                parasitics of the level's own nets                  extraction of the final database,
                                                                                  ``checks-slice-extract``,
                                                                                  ``checks-top-extract``
``LEVEL_func_resolved.sdc``   constraints of the mode ``func``, resolved          timer on the final database,
                              (section 2.1)                                       ``handoff-sdc-slice``, ``-top``
``LEVEL_shift_resolved.sdc``  constraints of the mode ``shift``, resolved         timer on the final database,
                              (section 2.1)                                       ``handoff-sdc-slice``, ``-top``
``LEVEL.lef``                 abstract: outline, pins, obstructions               SS session of ``slice-views``,
                                                                                  ``top-views``
``LEVEL_slow.lib``            timing view at SS, outline as area (section 2.2)    SS session of the views stage,
                                                                                  area by ``handoff-lib-slice``, ``-top``
``LEVEL_typ.lib``             timing view at TT, outline as area                  TT session of the views stage,
                                                                                  area as above
``LEVEL_fast.lib``            timing view at FF, outline as area                  FF session of the views stage,
                                                                                  area as above
============================  ==================================================  ======================================

Every view is written from the level's routed database with extracted
parasitics. Each corner is written in a session of its own, because with
several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses. The views read the mode ``func``
without driving cells and output loads (``::sdc_for_views``), since the
model would otherwise count the clock port's driver into every arc. The
engine's view at each corner reads the slice's view of the same corner.
The extraction has one set of RC rules, so one SPEF serves every corner,
and the engine's SPEF is read together with the slice's SPEF for each of
the eight copies.

The abstracts hold the following pins. Both block every layer they use over
the whole outline, M1 to M6 for the slice and M1 to M7 for the engine, so
the chip routes over the engine on M8 and M9 only.

==============  ======================  ===========================  ==========================
Level           Outline (um)            Signal pins                  Supply pins
==============  ======================  ===========================  ==========================
``gdr_slice``   126.144 x 151.470       426 at the east edge,        M6 straps, 30 ``VDD`` and
                                        213 on M4 and 213 on M6;     30 ``VSS``
                                        ``clk`` at y = 76.284 um
``gdr_engine``  298.728 x 736.020       357 at the north edge and    M7 straps, 58 ``VDD`` and
                                        775 at the south edge, M5    59 ``VSS``
==============  ======================  ===========================  ==========================

The grid's short supply stubs where the M1, M2 and M6 rails meet the
engine's east and west edges are left out of its abstract, so the supplies
are joined on the M7 straps alone. ``make top-views`` reads the engine's
abstract and timing views back against its routed database and stops on
any mismatch.

The clock-to-output arcs of the timing views are taken at zero clock slew
and zero load, and they count the engine's own clock insertion. The
largest arcs are those of the scan outputs, which are timed only in shift
mode. Every arc is an estimate, because the engine's views time the slices
through the slice's abstract timing view, not its netlist, and both levels
time their SRAMs by the typical-only fakeram views, which the constraints
derate by 10% either way. The same holds for every arc through an SRAM in
the slice's views at SS and FF. The parasitics between the engine's wires
and a slice's own wires are not extracted, since the engine sees the slice
as an abstract, so the engine's SPEF is also an estimate near the slices.

2.1 Resolved constraints
------------------------

The project's constraints count every port budget from the mean clock
arrival of the built tree, through procedures of the sign-off command that
an integrator may not have. The hand-off therefore carries resolved copies.
Each is written by the timer once it has read the project's SDC of the mode
on the level's final database, with the extracted SPEF at SS and the clock
tree built, as sign-off reads it in its SS session. Every budget in a copy
is a number against its clock. Sign-off picks its reference register anew
in each corner's session, so a copy is written once a corner: its ``-max``
budgets count from the register that sign-off picks at SS and its ``-min``
budgets from the one that it picks at FF, each named by
``-reference_pin``. The clocks are propagated, and drivers, loads, case
analysis, derates and exceptions stand as the timer holds them. The
committed constraints are unchanged, and the flow and sign-off still read
them.

``make handoff`` reads each copy back on the same database with the
extracted SPEF, one corner a session, and compares it with the project's
SDC in sessions of the same kind. It stops when the worst setup slack at SS
or the worst hold slack at FF differs by more than 0.1 ps or cannot be
read, and a copy that fails is not handed off. The slacks compared are
those of the router's timer on the flow's own extraction, not sign-off's.
The release record gives them, with the reference register of each level,
clock and corner.

The reference registers are picked anew in every build. The next table
gives those of the release 1.2 build (commit af005db), the corner whose
budgets count from each, and its distance from the mean arrival at each
corner as the read-back measured it.

==============  ========  ========================================================================  ========  ========
Level           Clock     Reference register                                                        SS (ps)   FF (ps)
==============  ========  ========================================================================  ========  ========
``gdr_slice``   ``clk``   ``u_dot_array.u_last_add.sum[18]$_DFF_P_/CLK`` (SS)                       -0.00     +0.45
``gdr_slice``   ``clk``   ``x[63]$_DFF_P_/CLK`` (FF)                                                -0.77     0.00
``gdr_engine``  ``clk``   ``u_row_scaler.g_split_row.lower_row[60]$_DFF_P_/CLK`` (SS)               +0.01     -0.35
``gdr_engine``  ``clk``   ``u_sequencer.bcast_data_n[24]$_DFF_P_/CLK`` (FF)                         +0.51     0.00
``gdr_engine``  ``pclk``  ``u_apb.u_response_sync.stage1[11]$_DFF_P_/CLK`` (both)                   -0.31     -0.36
==============  ========  ========================================================================  ========  ========

In that build one ``pclk`` register served both corners on the flow's
extraction, while sign-off's own FF session, on its own extraction, counted
the ``pclk`` hold paths from ``u_apb.u_response_sync.stage2[3]``. A
``pclk`` input path can therefore read a few picoseconds apart between the
copy and sign-off. OpenSTA reads a copy without the sign-off procedures,
from the handed-off netlist and SPEF alone. It was run on the slice's copy
in the release 1.1 build and not on any later copy.

2.2 Area of the timing views
----------------------------

A floorplanner reads a block's area from its timing view, so the
handed-off views give each level's die outline as the area of its cell.
The views stage writes the sum of the cells' areas, and the level folders
keep it, because the engine's flow and the engine's sign-off configuration
read the slice's views from there. Only the handed-off copies change, so
no sign-off figure moves. ``make handoff`` takes the outline from the
level's final DEF, reads each copy back in the timer and stops unless its
area equals the die of the final database. The table gives which files
carry which area.

==================================================  ==================  =======================================
Files                                               Area (um2)          Read by
==================================================  ==================  =======================================
``build/slice/gdr_slice_{slow,typ,fast}.lib``       sum of cell areas   the engine's flow and sign-off
``build/top/gdr_engine_{slow,typ,fast}.lib``        sum of cell areas   ``make top-views``
``gdr_slice/gdr_slice_{slow,typ,fast}.lib``         19,107.031          the chip, from ``build/handoff``
                                                    (126.144 x 151.470
                                                    um)
``gdr_engine/gdr_engine_{slow,typ,fast}.lib``       219,869.781         the chip, from ``build/handoff``
                                                    (298.728 x 736.020
                                                    um)
==================================================  ==================  =======================================

3 Clocks
========

3.1 Insertion
-------------

``clk`` (900 MHz) and ``pclk`` (200 MHz) are asynchronous to each other.
The chip's tree must reach the ``clk`` pin balanced to the same latency as
the matrix engine and the NoC, and counts the engine's insertion as its own
leaf delay. The insertion from the ``clk`` pin to any flop or SRAM clock
pin is at most 600 ps, with a target of 480 ps, and the skew over both
levels is at most 100 ps. In shift mode both clocks run at 100 MHz.

The table gives the insertion delay from the ``clk`` pin over both levels
in revision C, measured by flat timing of the routed engine with every
slice's parasitics in the own checks of run revc-signoff-2.

=============  =======  ========  ========  ========  ========
Sinks          Count    SS min    SS max    FF min    FF max
=============  =======  ========  ========  ========  ========
``u_slice0``   7,908    431.2     468.5     299.5     322.8
``u_slice1``   7,908    430.6     468.0     298.9     322.2
``u_slice2``   7,908    433.3     470.6     301.3     324.6
``u_slice3``   7,908    432.8     470.1     300.8     324.1
``u_slice4``   7,908    417.1     454.5     286.9     310.2
``u_slice5``   7,908    416.7     454.0     286.4     309.7
``u_slice6``   7,908    416.7     454.0     286.7     310.0
``u_slice7``   7,908    416.1     453.4     286.1     309.4
top SRAMs      6        398.1     409.1     267.8     272.0
top flops      11,030   431.3     463.5     292.2     320.8
all            74,300   398.1     470.6     267.8     324.6
=============  =======  ========  ========  ========  ========

Times are in ps, midway between early and late arrival, with each slice's
sinks counting its flops and its ten macro clock pins. In revision C the
skew over both levels is 72.5 ps at SS and 56.8 ps at FF (release 1.3:
58.0 and 48.8 ps), the slice alone inserts 158.7 to 196.0 ps at SS and
100.4 to 123.7 ps at FF (154.3 to 190.1 and 97.9 to 119.3 ps), its mean
latency at SS is 183.9 ps against its budget of 200 ps, and hold buffers
take 4.95% of the slice's cell area, 3.31% of the top's and 4.68% of the
engine's (4.30%, 4.72% and 4.37%).

3.2 Gated SRAM clocks
---------------------

Every SRAM macro of the engine is clocked through a clock gate of its own
(an ICGx1 cell), placed beside the macro's clock pin and enabled by the
macro's chip enable. Outside reset and scan shift, a macro's clock pin
therefore sees an edge in exactly the cycles in which its chip enable is
high, and no edge in the others. While the core reset is asserted, and
while ``scan_en`` is high, the gates are open and every macro clock pin
sees every edge.

The 86 gates are inside the hardened slice (10 in each copy) and the top
(6), so the chip adds no gate and sees none at the engine's boundary. They
are cells of the handed-off netlists, and the clock gate cells in each
level's cell list include them (section 9). Each gate drives its macro's
clock pin through a buffer, and the gates hang on branches of placed
buffers of their own beside the flops' tree. The insertion limit, the skew
limit and the slice's 40 ps window are judged at flop and macro clock pins,
not at gate pins.

The macro clock pins arrive ahead of the flops that drive them on nominal
arrivals, midway between early and late without derates, so that the
macros' inputs gain hold margin. The table gives revision C's leads over
the earliest such flop, from flat timing of the routed engine (run
revc-signoff-2), with release 1.3's in brackets. Each gate's clock pin is
about 50 ps ahead of its macro's at SS. In the slice the lead is what its
40 ps window allows (specification, section 8.2). With the sign-off's
derates and early and late arrivals, a slice macro pin stands up to 20.3
ps after its earliest flop at SS and 13.0 ps at FF, and the hold checks
at the macro inputs are met with that.

=====================================  ======================  ======================
SRAMs                                  Lead at SS (ps)         Lead at FF (ps)
=====================================  ======================  ======================
80 in the slices, R0 and MY copies     8.0 to 21.1             4.3 to 12.4
                                       (13.0 to 16.7)          (4.3 to 7.7)
6 at the top                           35.8 to 47.0            41.2 to 45.7
                                       (22.5 to 42.4)          (30.6 to 41.9)
=====================================  ======================  ======================

A macro that sees no edge keeps its read data, but no consumer of the
engine relies on it (interface, section 8.4).

4 Port timing
=============

The engine's port budgets are those of the table, counted from the ``clk``
pin at SS with 5% OCV. Outputs are launched and inputs captured by
registers at the spine's ends, so the budgets hold for any placement of the
engine on the chip.

=================================  ==========  ==============  ================
Ports                              Clock       Input (ns)      Output (ns)
=================================  ==========  ==============  ================
``chunk_*``                        ``clk``     0.45            0.45
``out_*``                          ``clk``     0.55            0.55
``swap_*``                         ``clk``     0.50            0.50
``apb_*``                          ``pclk``    2.25            2.25
``scan_*`` (shift mode)            ``clk``     4.0             4.0
=================================  ==========  ==============  ================

``rst_n`` and ``presetn`` are asynchronous. Each is released through a
synchronizer in each domain, so only a path to the synchronizers' clear
pins, bounded to 1.111 ns, is timed. A core reset must last at least 16
cycles of ``clk`` and an APB reset at least 4 cycles of ``pclk``.

5 Latencies
===========

The table gives the cycle counts that a system model needs. The chunk
figures are measured by the testbench and the broadcast latency by the
broadcast check, at a dot-product width of 8. The testbench checks the
swap-out figure on every STATE whose credits come in time and near which no
output word is offered (Gated delta-rule state engine: interface, section
5.2); a DRAIN in the same beat as a SWAP_OUT adds a cycle. The reset and
APB figures follow from the synchronizers and the register handshake (Gated
delta-rule state engine: interface, sections 6.3 and 7), with ``clk`` at
1.112 ns and ``pclk`` at 5.004 ns and no edge of one clock within 250 ps of
an edge of the other. The APB rows count from the first cycle of the setup
phase up to and including the edge at which ``apb_pready`` is sampled high.

The register and no-register rows hold when the previous access ended at
least four ``pclk`` cycles earlier. A register access then takes 5 or 6
cycles, as its setup phase ends at one or the other phase of ``pclk``
against ``clk``; at a clock ratio of 4.5 the two phases alternate from one
``pclk`` edge to the next. After a shorter gap behind a register access, an
access is taken as interface section 6.3 gives, so one to an address with
no register can take up to 4 cycles. A register access whose setup phase
ends one ``pclk`` edge after the previous register access ended, as when
accesses are made back to back, takes the longest, 8 cycles. In run
revc-signoff-2 the engine's ``workload`` bench run, with ``clk`` at
1.111 ns, ``pclk`` at 5.000 ns and every setup phase ending four or more ``pclk``
cycles after the previous access, reported a longest wait of 4 ``pclk``
cycles with ``apb_pready`` low: the 6-cycle register access.

================================================================================  ======================
Item                                                                              Value
================================================================================  ======================
Chunk, steady state with swaps (``workload``)                                     13,334 cycles
One-chunk head with both swaps (``onechunk``)                                     up to 14,496 cycles
Broadcast, launch register to slice port register                                 3 cycles
State swap of one head, each way                                                  2,048 words
Swap-out window                                                                   32 words
STATE on swap-out, header to last word, each credit within 17 cycles of its word  2,058 cycles
Swap-in credits                                                                   8 words
Ports settled after ``rst_n`` is asserted                                         4 ``clk`` edges
First beat and ``swap_link`` high after ``rst_n`` rises                           fifth ``clk`` edge
APB access to a register, setup phase included                                    5 or 6 ``pclk`` cycles
APB access to an address with no register                                         2 ``pclk`` cycles
APB register access, setup ending 1 or 2 edges after the previous one ended       8 or 7 ``pclk`` cycles
================================================================================  ======================

6 Power
=======

6.1 Supply
----------

The engine's M7 straps (0.544 um every 5.12 um for each net) must be fed by
the chip's M8 straps where they cross, taken as every 20 um along each M7
strap. Static drop is budgeted as 2.5% in the top and 0.5% in the slice, so
the chip's grid above M7 may take no more than what is left of its own
budget. SRAM power is counted at 3 mW for each 256x64 and 5 mW for each
256x128 and 64x256 SRAM, every macro active.

6.2 Power by level
------------------

The table gives the power targets of each level on the sustained workload
at TT. The slice and top targets add up to the engine's (8 x 60 + 70 =
550 mW), so a slice that meets its own target cannot make the engine miss.
The figures of revision C's working-build run (revc-signoff-2), of
release 1.3 (runs slice-signoff-11 and engine-signoff-13) and of release
1.2, whose SRAMs were clocked in every cycle, stand beside the targets. The slice runs on the slice workload and the engine on the
engine workload. Every power figure rests on the kit's typical-only SRAM
views, so each is an estimate.

=====================================  ==============  ===========  ===========  ===========
Level                                  Target          Revision C   Release 1.3  Release 1.2
=====================================  ==============  ===========  ===========  ===========
``gdr_slice``, each copy               at most 60 mW   52.43 mW     52.24 mW     75.86 mW
Top's own share (engine less slices)   at most 70 mW   57.55 mW     57.55 mW     71.5 mW
``gdr_engine``                         at most 550 mW  477.01 mW    475.50 mW    678.4 mW
=====================================  ==============  ===========  ===========  ===========

The saving is in the macros' clock pins, which now draw their Liberty
energy only in the cycles in which their gates open. The drop assumption
of section 6.1 still counts every macro as active, so the IR budget does
not change.

7 Test
======

Scan is muxed-D with ``scan_en`` and ``test_mode``. ``test_mode`` bypasses
the reset synchronizers, and ``scan_en`` holds every clock gate open, the
SRAM gates included. Both resets must be held high while the chains shift,
because through the bypass a low pin would clear every chain of its domain.
The table lists the chains with their lengths in release 1.2, each stitched
by placement and ending on no synchronizer's first stage. SDFHx1 has only
an inverted output, so a chain's bits may come out inverted, which the test
program must take from the scan netlist.

=====  ==========  ===========  ===========================
Chain  Clock       Flops        Path
=====  ==========  ===========  ===========================
0      ``clk``     15,792       chain 0 of each slice
1      ``clk``     15,800       chain 1 of each slice
2      ``clk``     15,792       chain 2 of each slice
3      ``clk``     15,800       chain 3 of each slice
4      ``clk``     11,025       top, inverted at the output
5      ``pclk``    96           APB domain
=====  ==========  ===========  ===========================

The chunk cycle monitor's ``clk`` flops are on chain 4 and its ``pclk``
flops on chain 5. The SRAM clock gates are ICG cells and add no flop to
any chain. The release record gives the lengths of the engine handed off.

8 Slice budgets
===============

One slice database serves all eight placements, so the slice was closed
alone against the budgets of the specification (Gated delta-rule state
engine: specification, section 8.3). The table compares each budget with
the slice's own sign-off run in release 1.0, counted from the mean clock
arrival at the slice's port registers.

==================================  ======================  ==================================
Budget                              Value                   Measured
==================================  ======================  ==================================
Clock latency at SS                 200 ps                  179.5 ps mean at the port registers
Latency window at SS                40 ps                   25.3 ps over all sinks
Port register skew at SS (bar)      55.6 ps                 12.9 ps over 420 port registers
Broadcast inputs, late and early    200 ps, -40 ps          met, worst slack of the slice +59.7 ps
                                                            setup and +11.2 ps hold
Result and swap outputs, late       150 ps                  +609.6 ps setup slack at SS
Result and swap outputs, early      0 ps                    +60.7 ps hold slack at FF
==================================  ======================  ==================================

The worst setup and hold paths of the slice are internal, so every input
path has at least that slack against its budget. The budgets stand for the
engine handed off, and its slice's window is judged at flop and macro
clock pins (section 3.2).

9 Cell counts
=============

The table gives the placed cells of each level by the flow step that made
them, from the release 1.0 build. Fill, decap and tap cells are left out.
Resized cells keep their class, and a buffer that hold repair turned into
a delay cell counts as a hold buffer.

==========================  ==========  ==========  ===========
Class                       Slice       Top         Engine
==========================  ==========  ==========  ===========
Synthesized logic           28,844      38,979      269,731
Port buffers                0           679         679
Slew and length repair      14          10,262      10,374
Setup repair                2,821       3,233       25,801
Hold buffers                3,545       4,212       32,572
Clock tree                  384         519         3,591
Tie cells                   65          33          553
Total                       35,673      57,917      343,301
==========================  ==========  ==========  ===========

The slice synthesizes to 29,704 cells and the top to 39,301, with the
slices as blocks. The top grows by about half from synthesis to routing.
Most of the growth is slew repair on high-fanout nets that synthesis
leaves unbuffered. Most of those nets feed the wide registers of the pair
stations, the swap engine, the row scaler, the preparation unit, the
egress and the sequencer. The engine's total is above the plan's
estimate of about 210,000 cells because each slice is 35,673 cells against
the 24,000 estimated (Gated delta-rule state engine: specification,
section 10).

Clock gate cells are counted with the synthesized logic. The 86 SRAM clock
gates (10 in each slice and 6 in the top) are not in release 1.0's table.
The release record gives the cell counts of the engine handed off.

10 Chunk cycle registers
========================

Beside its control, status and counter registers, the APB block holds the
registers of the chunk cycle monitor. They and their rules are specified
in the interface document (Gated delta-rule state engine: ports and
registers, section 6.3). The table gives what the chip's software needs to
know first.

=======  ===========  ======  =======  ==============================================
Offset   Name         Access  Reset    Use
=======  ===========  ======  =======  ==============================================
0x00C    ERRORS       W1C     0        bit 2 ``slow``: a chunk's count went above
                                       CYCLE_LIMIT
0x024    CYCLES_LAST  RO      0        cycles of the last completed chunk
0x028    CYCLES_MAX   RO      0        largest CYCLES_LAST, any write clears it
0x02C    CYCLE_LIMIT  RW      16,000   limit for ``slow``, bits 15:0
=======  ===========  ======  =======  ==============================================

In a stream that keeps the engine busy, CYCLES_LAST gives the interval
between completions, which the chunk bound limits (16,000 cycles at the
built width of 8). Write data bits 15:0 reach the core for every register,
so ``apb_pwdata[15:2]`` are read, and bits 31:16 stay unused.
