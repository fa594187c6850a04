=====================================
Run record: change 1 as an ECO
=====================================

1 Run
=====

Change 1 adds the chunk cycle monitor (Gated delta-rule state engine: ports
and registers, section 6.3) to the routed top of release 1.1. The run
named change1-eco-7 in the table of runs is ``make change1-eco THREADS=8``
at commit ff9780b, on the routed top of ``make route``, which is
byte-identical to release 1.1's. The ECO starts from the database after
the top's timing ECO stage and leaves the slices, the SRAMs, the ports,
the pins and the outline as they were. The layout stages took 3 minutes 40
seconds, and the logic difference with its proof under a minute more.

============================  =======
Stage                         Seconds
============================  =======
Logic difference and proof    under 60
Placement of the new cells    1
Clock leaves and scan         6
Patch repair before routing   9
Routing, repair and hold      83
Timing ECO                    5
Final database and GDS        90
============================  =======

The first ECO (change1-eco at commit 1b6743a, with the input buffers of
6dae5b6, section 6) left the patch's
timing to the release's timing ECO stage, whose own router run moved about
400 nets whose pins were unchanged, and rerouted 1,493 nets against the
target of 1,070. Section 6 gives the attempts that took it to 1,083.

2 Logic difference
==================

The patched RTL was synthesized with the top's own settings (39,658 cells,
11,129 registers). A register-by-register search between that netlist and
the routed one found 133 changed points: the five state, request, ready
and error registers of the APB bridge, which see three more mapped
offsets, the 16 read data bits 15:0, which read the new registers, and the
112 new flops. Their cones were copied from the new netlist into the
routed database, and the gates that lost their last load were removed.

=========================  =====  ==========================================
Item                       Count  Contents
=========================  =====  ==========================================
Cells added by the patch   577    465 gates and 112 flops
Cells removed              117    101 gates of the old read data and decode
                                  cones, 16 repair buffers on read data bit 1
Nets touched               817    577 new, 240 reconnected
=========================  =====  ==========================================

The patched netlist was proved equal to the patched RTL in a scratch
session (scan held off), and register by register to the new netlist. The
final netlist of the ECO was proved equal to the patched RTL again
(``make change1-equiv``)::

   EQUIV PASS gdr_engine: equivalent to the RTL

3 Placement, clock and scan
===========================

Each new cell was placed at the median of its nets' centres and the new
cells were legalized alone, each with one free site on either side, while
every start cell was held. The picture shows the new cells beside the APB
unit at the north end of the spine, the patch's cells in the first
highlight colour and the clock and scan enable buffers in the second.

.. image:: change1_cells.png
   :width: 640

No north leaf had room for 98 more flops, since those leaves carry 25 to
55 flops each, so the ``clk`` flops hang on three new BUFx12f leaf
buffers, none behind a clock gate or on an SRAM leaf. Each leaf tried the
four north-tree nets that feed the north leaves nearest to it. Two are fed
so, within 2 ps of the north group's mean at both corners on placement
estimates. The third clocks 14 flops at the far west end of the north
row, where the best feed brought them 29 ps late, so it stays behind a
BUFx4 delay line of five stages from the north tap, tuned as the tree
stage tuned its lines. The ``pclk`` flops joined the leaf
``clknet_leaf_0_pclk``.

The table gives the arrivals in ps after routing, on the ECO's own
extraction.

=====================  =====  ========================  ==============  ==============
Leaf                   Flops  Fed from                  SS mean, range  FF mean, range
=====================  =====  ========================  ==============  ==============
change1_clk_leaf0      40     clknet_2_2__f_clk_north   459.5,          328.8,
change1_clk_leaf1      44     clknet_2_0__f_clk_north   457.6 to 463.1  326.6 to 332.2
change1_clk_leaf2      14     north tap, 5 stages       (all three)     (all three)
North group, start     1,951  \-                        457.3,          328.0,
                                                        454.6 to 460.5  324.5 to 330.8
North group, changed   1,951  \-                        455.1,          326.8,
                                                        451.3 to 461.1  322.7 to 331.2
clknet_leaf_0_pclk     11+14  \-                        74.8 (new),     46.3 (new),
                                                        69.8 (others)   41.4 (others)
=====================  =====  ========================  ==============  ==============

The north group came 2.2 ps earlier at SS, because the two feeds were
routed again with their new loads. The new flops became scan flops, the
``clk`` ones on chain 4 (10,927 to 11,025 flops) and the ``pclk`` ones on
chain 5 (82 to 96), with scan enable on eight new buffers of the existing
tree. No chain ends on a synchronizer's first stage.

4 Routing and timing
====================

Before routing, the patch was buffered and sized on estimated wires with
every start cell and every unchanged net held untouchable, against an
aim of 90 ps at SS. That added 47 buffers, most of them on the read of
``u_swap_engine.link_up`` from its flop at the south end and on the slew of
the new loads on long existing nets. The repair stopped at 6.5 ps, on
start paths that read worse on estimated wires than extracted and that it
may not change.

The changed nets were then routed with every other net held as fixed
metal, which the router let go only where it shut a new pin in (343 held
nets in all). On the extraction, setup stood at 7.0 ps. Three rounds of
sizing on the patch alone, each routed by the same held route, took it to
60.8 ps, and five delay cells mended hold at the new endpoints under 10
ps. Both aims sit just under the start's own worst slacks (60.5 ps and 10.7
ps), so the change lowers neither. The release's timing ECO stage then found
nothing to do and copied the database.

The table gives the worst slack in ps of the top with the slices' views on
its own extraction, before and after the ECO.

=====  ======  =====  =======  =======
Mode   Corner  Check  Before   After
=====  ======  =====  =======  =======
func   SS      setup  60.5     60.5
func   SS      hold   37.1     40.2
func   FF      setup  264.3    264.3
func   FF      hold   10.7     10.6
shift  SS      setup  5,252.7  5,252.7
shift  FF      hold   10.7     10.7
=====  ======  =====  =======  =======

5 Frozen figures and targets
============================

The table compares the ECO's figures against the start with its own
targets (Gated delta-rule state engine: specification, section 12.3).

===============  =====  ======  ===================================
Figure           Value  Target  Result
===============  =====  ======  ===================================
cells_moved      0      0       met
cells_added      659    780     met (591 patch and input buffers, 8
                                clock, 8 scan enable, 5 hold, 47
                                repair)
cells_removed    117    \-      the patch's removals
cells_resized    0      \-      no start cell
nets_rerouted    1,083  1,070   missed by 13
===============  =====  ======  ===================================

Of the 1,083 nets, 659 are new, 117 went with the removed cells and 242
kept their wires but changed pins. The other 65 are held nets that the
router let go where a new pin was shut in, and 11 of them are leaves of
the north tree and ``clknet_leaf_1_pclk``. Those leaves were rerouted in
the first routing run although none was let go, so their cause is not
found. The item stands in the pending list with this figure.

6 Attempts on the rerouted nets
===============================

Each attempt was aimed at a cause named in the reports of the one before
and judged at the ECO's routing, in a build folder of its own from the
same start and patch. A run at 7 threads is marked. Setup is at SS and
hold at FF on the ECO's own extraction after the last stage.

=========  ===========================================  =====  =========  ======  =====
Run        Change                                       Added  Rerouted   Setup   Hold
=========  ===========================================  =====  =========  ======  =====
change1-   first ECO: the release's timing ECO mends    659    1,493      45.9    8.9
eco        the patch after routing
a1         patch repair on estimated wires before       675    1,107      32.9    7.7
           routing, and after it on extracted ones,
           routed by the held route (aims 60 and 32)
a2         new leaves fed from the north tree, aims at  655    1,097      60.5    10.3
           the start's worst slacks; the north mean
           was read with the leaves on the tap
a3 (7)     north mean read before the leaves join       661    1,192      60.5    10.0
           (fixed); four rounds of sizing after
           routing let 319 held nets go
a4 (7)     a new site free on either side of each new   \-     stopped    59.8    5.5
           cell; 343 nets let go in the first run       
           against 534, stopped at the limit of three
           rounds
a5 (7)     a4 with up to six rounds                     659    1,086      60.5    10.6
a6         clock nets let go last; pclk flops on a      659    1,078      60.5    10.7
           leaf of their own
a6b        clock nets let go last, pclk flops back on   659    1,086      60.5    10.6
           the nearest leaf
change1-   a6b with the start locked around each        659    1,083      60.5    10.6
eco-7      repair, in the working build
=========  ===========================================  =====  =========  ======  =====

The pclk leaf of a6 still left the new pclk flops 6 ps late and moved the
other pclk flops 2.6 ps, so it was taken back. Letting clock nets go last
changed nothing, since no clock net was let go in a6b and the eleven
leaves were still rerouted. In a5 and a6 the resizer shifted one start
hold buffer by a site while it sized a neighbour up, which the final run
prevents by locking the start cells around each repair, and which the
route stage now stops on.

An earlier trial took each cone leaf from the copy of its net nearest to
the changed registers, rather than from the shallowest one. It routed with
467 nets touching the held metal of others, and the extraction refused the
layout (RCX-0577), so it was reverted.
