=====================================================
Gated delta-rule state engine: integration notes
=====================================================

1 Design
========

``gdr_engine`` is a hard macro of 330.156 x 770.040 um that holds its own
clock tree, scan chains and supply grid up to M7. It contains eight copies
of the hardened slice ``gdr_slice`` (133.056 x 159.570 um, routed on M1 to
M6), four in R0 west of the spine and four in MY east of it, and the top's
six SRAMs in a row across the north end. The chip places the engine as one
block and reaches it through the ports of the interface document (Gated
delta-rule state engine: ports and registers, section 2). Chunk input, APB
and both clocks enter at the north edge within the width of the spine, and
output and swap leave at the south edge.

2 Hand-off views
================

``make handoff`` writes the views of both levels from a routed build into
``build/handoff/gdr_slice`` and ``build/handoff/gdr_engine``. Every file is
made by the flow from the committed sources, so none is kept in the
repository. The target stops before it writes anything if a file is missing
or empty, and lists each file with its size and source when it is done.

The table lists the files of one level, named after it (``gdr_slice`` or
``gdr_engine`` for ``LEVEL``), with the stage that makes each.

=========================  ==================================================  ======================================
File                       Contents                                            Made by
=========================  ==================================================  ======================================
``LEVEL.odb``              routed database                                     ``slice-final``, ``top-final``
``LEVEL.def``              routed database as DEF                              ``slice-final``, ``top-final``
``LEVEL.gds``              layout; the engine's holds all eight slice copies   ``slice-final``, ``top-final``
``LEVEL.v``                routed netlist; the engine's instantiates the       extraction of the final database
                           slice as ``gdr_slice``
``LEVEL.spef``             parasitics of the level's own nets                  extraction of the final database
``LEVEL.sdc``              constraints of the mode ``func``                    committed, copied unchanged
``LEVEL_shift.sdc``        constraints of the mode ``shift``                   committed, copied unchanged
``LEVEL.lef``              abstract: outline, pins, obstructions               SS session of ``slice-views``,
                                                                               ``top-views``
``LEVEL_slow.lib``         timing view at SS                                   SS session of the views stage
``LEVEL_typ.lib``          timing view at TT                                   TT session of the views stage
``LEVEL_fast.lib``         timing view at FF                                   FF session of the views stage
=========================  ==================================================  ======================================

Every view is written from the level's routed database with extracted
parasitics. Each corner is written in a session of its own, because with
several corners loaded the fast view takes the slow corner's
clock-to-output. The views read the mode ``func`` without driving cells and
output loads (``::sdc_for_views``), since the model would otherwise count
the clock port's driver into every arc. The engine's view at each corner
reads the slice's view of the same corner. The extraction has one set of
RC rules, so one SPEF serves every corner, and the engine's SPEF is read
together with the slice's SPEF for each of the eight copies.

The abstracts hold the following pins. Both block every layer they use over
the whole outline, M1 to M6 for the slice and M1 to M7 for the engine, so
the chip routes over the engine on M8 and M9 only.

==============  ======================  ===========================  ==========================
Level           Outline (um)            Signal pins                  Supply pins
==============  ======================  ===========================  ==========================
``gdr_slice``   133.056 x 159.570       426 at the east edge,        M6 straps
                                        213 on M4 and 213 on M6
``gdr_engine``  330.156 x 770.040       357 at the north edge and    M7 straps, 64 ``VDD`` and
                                        775 at the south edge, M5    65 ``VSS``
==============  ======================  ===========================  ==========================

The grid's short supply stubs where the M1, M2 and M6 rails meet the
engine's east and west edges are left out of its abstract, so the supplies
are joined on the M7 straps alone. ``make top-views`` reads the engine's
abstract and views back against the routed database and stops on any
mismatch. The table gives what the engine's timing views hold. Their area
is the sum of the contents' cell areas, not the outline, which the LEF
gives (254,234 um2).

=========  ===============  =====  ======================  ==============================
Corner     Area (um2)       Pins   Clock-to-output arcs    Largest clock-to-output (ps)
=========  ===============  =====  ======================  ==============================
SS         129,577.7        1,132  522                     457.6 (estimate)
TT         129,577.7        1,132  522                     334.6 (estimate)
FF         129,577.7        1,132  522                     269.2 (estimate)
=========  ===============  =====  ======================  ==============================

The clock-to-output figures are taken at zero clock slew and zero load.
They are estimates, because the engine's views time the slices through the
slice's abstract timing view, not its netlist, and both levels time their
SRAMs by the typical-only fakeram views, which the constraints derate by
10% either way.
The same holds for every arc through an SRAM in the slice's views at SS and
FF. The parasitics between the engine's wires and a slice's own wires are
not extracted, since the engine sees the slice as an abstract, so the
engine's SPEF is also an estimate near the slices.

3 Clocks
========

``clk`` (900 MHz) and ``pclk`` (200 MHz) are asynchronous to each other.
The chip's tree must reach the ``clk`` pin balanced to the same latency as
the matrix engine and the NoC, and counts the engine's insertion, given in
the table, as its own leaf delay. In shift mode both clocks run at 100 MHz.

The table gives the insertion delay from the ``clk`` pin over both levels,
measured by flat timing of the routed engine with every slice's
parasitics.

=============  =======  ========  ========  ========  ========
Sinks          Count    SS min    SS max    FF min    FF max
=============  =======  ========  ========  ========  ========
``u_slice0``   7,908    433.4     458.7     299.3     314.9
``u_slice1``   7,908    432.5     457.9     298.4     314.1
``u_slice2``   7,908    434.7     460.0     300.9     316.6
``u_slice3``   7,908    434.1     459.4     300.3     315.9
``u_slice4``   7,908    418.7     444.1     285.7     301.3
``u_slice5``   7,908    419.3     444.7     286.3     301.9
``u_slice6``   7,908    418.1     443.4     285.3     301.0
``u_slice7``   7,908    417.5     442.8     284.7     300.4
top SRAMs      6        413.3     415.9     287.5     290.4
top flops      10,931   416.6     461.3     282.0     328.3
all            74,201   413.3     461.3     282.0     328.3
=============  =======  ========  ========  ========  ========

Times are in ps, midway between early and late arrival. The skew over both
levels is 48.1 ps at SS and 46.3 ps at FF. The slice alone inserts 162.8
to 188.1 ps at SS. Hold buffers take 4.38% of the slice's cell area, 6.05%
of the top's and 4.66% of the engine's.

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

The table gives the cycle counts that a system model needs. They are
measured by the testbench and the broadcast check at a dot-product width
of 8.

=================================================  ===================
Item                                               Value
=================================================  ===================
Chunk, steady state with swaps (``workload``)      13,334 cycles
One-chunk head with both swaps (``onechunk``)      up to 14,496 cycles
Broadcast, launch register to slice port register  3 cycles
State swap of one head, each way                   2,048 words
Swap-out window                                    32 words
Swap-in credits                                    8 words
Ports settled after ``rst_n`` is asserted          4 ``clk`` edges
Longest APB access in the ``workload`` run         5 ``pclk`` cycles
=================================================  ===================

6 Power
=======

The engine's M7 straps (0.544 um every 5.12 um for each net) must be fed by
the chip's M8 straps where they cross, taken as every 20 um along each M7
strap. Static drop is budgeted as 2.5% in the top and 0.5% in the slice, so
the chip's grid above M7 may take no more than what is left of its own
budget. SRAM power is counted at 3 mW for each 256x64 and 5 mW for each
256x128 and 64x256 SRAM, every macro active.

7 Test
======

Scan is muxed-D with ``scan_en`` and ``test_mode``. ``test_mode`` bypasses
the reset synchronizers and holds every clock gate open. Both resets must
be held high while the chains shift, because through the bypass a low pin
would clear every chain of its domain. The table lists
the chains, each stitched by placement and ending on no synchronizer's
first stage. SDFHx1 has only an inverted output, so a chain's bits may come
out inverted, which the test program must take from the scan netlist.

=====  ==========  =======  =====================
Chain  Clock       Flops    Path
=====  ==========  =======  =====================
0      ``clk``     15,792   chain 0 of each slice
1      ``clk``     15,800   chain 1 of each slice
2      ``clk``     15,792   chain 2 of each slice
3      ``clk``     15,800   chain 3 of each slice
4      ``clk``     10,927   top, inverted at the output
5      ``pclk``    82       APB domain
=====  ==========  =======  =====================
