=====================================
Run record: change 1 as an ECO
=====================================

1 Run
=====

Change 1 adds the chunk cycle monitor (Gated delta-rule state engine: ports
and registers, section 6.3) to the routed top of release 1.1. The run
named change1-eco in the table of runs is ``make change1-eco THREADS=8``
at commit 1b6743a, on the routed top of ``make route`` at the same commit.
That top is byte-identical to release 1.1's. The ECO starts from the
database after the top's timing ECO stage and leaves the slices, the
SRAMs, the ports, the pins and the outline as they were. The layout stages
took 9 minutes 40 seconds, and the logic difference with its proof under a
minute more.

============================  =======
Stage                         Seconds
============================  =======
Logic difference and proof    under 60
Placement of the new cells    2
Clock leaves and scan         6
Routing and hold              366
Timing ECO                    114
Final database and GDS        92
============================  =======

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

A trial that took each cone leaf from the copy of its net nearest to the
changed registers, rather than from the shallowest one, routed with 467
nets touching the held metal of others, and the extraction refused the
layout (RCX-0577). It was reverted, so the swap link is still read from
its flop at the south end and the timing ECO mends that path.

3 Placement, clock and scan
===========================

Each new cell was placed at the median of its nets' centres and the new
cells were legalized alone while every start cell was held. The picture
shows the new cells beside the APB unit at the north end of the spine, the
patch's cells in the first highlight colour and the clock and scan enable
buffers in the second.

.. image:: change1_cells.png
   :width: 640

No north leaf had room for 98 more flops, since those leaves carry 25 to
55 flops each. The ``clk`` flops therefore hang on four new BUFx12f leaf
buffers, each behind its own BUFx4 delay line from the north tap, tuned to
the north group's arrival. None passes a clock gate or an SRAM leaf. The
``pclk`` flops joined the leaf ``clknet_leaf_0_pclk``.

=====================  =========  =========  =============================
Leaf                   Flops      Delay      Arrival at SS / FF (ps)
=====================  =========  =========  =============================
change1_clk_leaf0      20         6 stages   463.9 / 330.8 (mean of the
change1_clk_leaf1      14         6 stages   four leaves)
change1_clk_leaf2      50         6 stages
change1_clk_leaf3      14         5 stages
North group, before    1,951      3 stages   456.8 / 327.7
clknet_leaf_0_pclk     11 to 25   \-         76.7 / 48.0 (other pclk flops
                                             69.8 / 41.5)
=====================  =========  =========  =============================

The new flops became scan flops, the ``clk`` ones on chain 4 (10,927 to
11,025 flops) and the ``pclk`` ones on chain 5 (82 to 96), with scan enable
on eight new buffers of the existing tree. No chain ends on a
synchronizer's first stage.

4 Routing and timing
====================

The changed nets were routed with every other net held as fixed metal,
which the router let go only where it shut a new pin in. Hold was mended
at the 14 new endpoints that missed it (the unbuffered ``apb_pwdata[15:2]``
inputs) with one delay cell each. After routing, setup missed by 574 ps at
SS. The worst path ran from ``u_swap_engine.link_up`` at the south end,
unbuffered, into read data bit 1, and the monitor's 16-bit comparisons
missed by up to 270 ps. The release's timing ECO stage then ran with the
start cells held and closed both in two rounds, adding 40 buffers and
resizing 35 of the patch's cells.

The table gives the worst slack in ps of the top with the slices' views on
its own extraction, before and after the ECO.

=====  ======  =====  =======  =======
Mode   Corner  Check  Before   After
=====  ======  =====  =======  =======
func   SS      setup  60.5     36.4
func   SS      hold   37.1     41.6
func   FF      setup  264.3    265.1
func   FF      hold   10.7     10.2
shift  SS      setup  5,252.7  5,251.4
shift  FF      hold   10.7     10.7
=====  ======  =====  =======  =======

5 Frozen figures and targets
============================

The sign-off ``frozen`` check compared the final DEF with the routed top of
release 1.1 and passed on every item kept (ports, pins, pin order,
outline, placement), with the 117 removed cells listed as exceptions. The
table compares its figures with the ECO's own targets (Gated delta-rule
state engine: specification, section 12.3).

===============  =====  ======  ===================================
Figure           Value  Target  Result
===============  =====  ======  ===================================
cells_moved      0      0       met
cells_added      666    780     met (577 patch, 27 clock, 8 scan
                                enable, 14 hold, 40 repair)
cells_removed    117    \-      the patch's removals
cells_resized    0      \-      no start cell
nets_rerouted    1,520  1,070   missed
===============  =====  ======  ===================================

The estimate of 850 rerouted nets left out the 117 nets of the removed
cells and counted 620 new nets where the ECO made 666. The patch's own
nets come to 1,025. The other 495 are nets whose pins did not change: the
timing ECO's own router run moves about 400 of them, because it cannot hold
them as the ECO's route stage does. The item stands in the pending list
with this figure.
