===================================
Own checks on bad inputs: one run
===================================

1 Run
=====

Each of the project's own checks was run on inputs that it must reject,
with ``make checks-selftest`` at commit ae8b55e, and every case failed with
its expected message. The first group of inputs is written in
``tests/cases/checks``. The second was derived at run time from copies of the
routed slice (``final.odb``, ``8_route.v``), the placed slice
(``5_gpl.def``) and the placed and routed top (``6_place.def``,
``final.v``), taken while both levels were being rebuilt. The slice netlist
was the routed one, given as ``SELFTEST_SLICE_NETLIST``, because the
extracted ``build/checks/slice/final.v`` did not exist yet.

The table gives each case with the line its check printed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 42 10

   * - Check
     - Bad input
     - Message
     - Commit
   * - ``flat_timing.py``
     - hold slack of -12.3 ps at FF, func mode
     - ``MISS func FF hold: WNS -12.3 ps, 5 failing endpoints``
     - ae8b55e
   * - ``flat_timing.py``
     - slack line with blanks for tabs
     - ``timing_shift.tsv:3: unread line 'slack slow hold 41.60 0.00 0'``
     - ae8b55e
   * - ``flat_timing.py``
     - infinite setup slack at SS, shift mode
     - ``MISS shift SS setup: no path timed``
     - ae8b55e
   * - ``flat_timing.py``
     - no session outputs
     - ``flat_timing: no sessions in .../missing/flat; run the sessions first``
     - ae8b55e
   * - ``clock_report.py``
     - one flop 100 ps late at SS
     - ``MISS SS skew 124.0 ps``
     - ae8b55e
   * - ``clock_report.py``
     - one flop with no arrival at FF
     - ``u_dot_array.sum_q\[4\]$_DFF_P_/CLK has no rising clk arrival at fast``
     - ae8b55e
   * - ``clock_report.py``
     - no arrival table
     - ``clock_report: no clock arrivals .../missing/flat/clock_func.tsv``
     - ae8b55e
   * - ``cell_shares.tcl``
     - cell list with hold buffers at 20.7% of area
     - ``MISS hold buffers are 20.69% of cell area``
     - ae8b55e
   * - ``cell_shares.tcl``
     - cell line with blanks for tabs
     - ``unread_line.tsv:5: unread line 'cell rebuffer14 BUFx2_ASAP7_75t_R 0.072900'``
     - ae8b55e
   * - ``cell_shares.tcl``
     - no cell list
     - ``cell_shares: no cell list .../missing/none.tsv``
     - ae8b55e
   * - ``cell_shares.tcl``
     - routed slice's cell list, 4,592 cells renamed ``hold<N>``
     - ``MISS hold buffers are 12.00% of cell area``
     - ae8b55e
   * - ``scan_shift.py``
     - stream with one wrong bit on chain 1
     - ``MISS chain 1: wrong bit at cycle 60``
     - ae8b55e
   * - ``scan_shift.py``
     - no slice netlist
     - ``scan_shift: no netlist .../missing/none.v``
     - ae8b55e
   * - ``scan_shift.py``
     - routed slice, scan input of ``ctrl_q[7]`` tied low
     - ``scan_shift: _20854_ leads to nothing``
     - ae8b55e
   * - ``scan_shift.py``
     - routed slice, scan enable of ``ctrl_q[7]`` tied low, simulated
     - ``MISS chain 3: first known bit at cycle 1965, not 1975``
     - ae8b55e
   * - ``broadcast_latency.py``
     - no netlist
     - ``broadcast_latency: no netlist .../missing/none.v``
     - ae8b55e
   * - ``broadcast_latency.py``
     - routed top, one more register before ``u_slice3/bcast_valid``
     - ``MISS bcast_valid takes [3, 4] cycles across the slices``
     - ae8b55e
   * - ``scripts/check_floorplan.py``
     - no plan or DEF
     - ``check_floorplan: cannot read the inputs: [Errno 2] ... none.json``
     - ae8b55e
   * - ``scripts/check_floorplan.py``
     - placed slice, settings with pins on the west edge
     - ``check_floorplan: the flow places pins on the west edge, not east``
     - ae8b55e
   * - ``scripts/check_floorplan.py``
     - placed slice, settings at 0.60 utilization
     - ``check_floorplan: the flow aims at 0.60, not 0.53``
     - ae8b55e
   * - ``flow/top/check_floorplan.py``
     - no DEF
     - ``check_floorplan: cannot read the inputs: [Errno 2] ... none.def``
     - ae8b55e
   * - ``flow/top/check_floorplan.py``
     - placed top, ``chunk_valid`` moved to the west edge
     - ``check_floorplan: port chunk_valid is on the side edge, not the north``
     - ae8b55e
   * - ``make xcheck``
     - RTL copy without the reset of the output queue
     - ``XCHECK FAIL: 400 clk and 0 pclk samples with an unknown control output``
     - ae8b55e
   * - ``nwell_taps.py``
     - merged engine GDS, MY copy at (298.728, 25.920) um placing a duplicate of the slice without its 3,096 tap cells
     - ``FAIL copy 5 (gdr_slice$1, MY at 298.728, 25.920 um): 724 of 724 n-wells without a tap``
     - 1ad6599
   * - ``nwell_taps.py``
     - merged engine GDS, the five tap cells of the spine well at the die centre replaced by their well alone
     - ``FAIL top gdr_engine, spine (128.196, 367.875) to (170.532, 368.145) um: 1 of 1145 n-wells without a tap``
     - 1ad6599
   * - ``nwell_taps.py``
     - no GDS
     - ``nwell_taps: cannot read .../missing/none.gds: Unable to open file``
     - 1ad6599

The n-well tap check, ``scripts/nwell_taps.py``, stands in for the n-well
item of the engine's sign-off LVS, which counts 5,648 untapped wells and
prints the places of five. It is run by ``make nwell-taps`` within
``make checks-top``. It reads the merged engine GDS with KLayout, finds each
placed copy of ``gdr_slice`` by its cell name, and flattens and merges the
n-well of every copy in its placed orientation. The top's own wells are
flattened and merged with the copies left out, so they hold the wells of the
top's cells and any well drawn in the top cell. A well is tapped where it
holds n+ diffusion (Active under Nselect), which is how the ``TAPCELL``
cells draw the contact, and the layer numbers are read by name from the
kit's layer map. A top-level well that touches a copy's wells is joined to
them and judged with that copy. Every other top-level well is judged on its
own and counted in the part of the top that holds the centre of its box
(spine, channel, north end or south end). Each part with an untapped well
gives one FAIL line with the count and extent of those wells in um.

The table gives the check's counts on the merged GDS of the working build at
commit 7d338a5, run with the check at commit 1ad6599.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Wells
     - n-wells
     - Taps
     - Without a tap
   * - each of the eight slice copies, R0 and MY
     - 714
     - 3,096
     - 0
   * - top level, spine
     - 1,145
     - 5,725
     - 0
   * - top level, north end
     - 496
     - 2,965
     - 0
   * - top level, south end
     - 48
     - 684
     - 0
   * - top level, all
     - 1,689
     - 9,374
     - 0

No top-level well touches the wells of a copy, and the channels hold no
top-level well. The spine's wells run from x = 128.196 to 170.532 um, one
for each pair of rows, between y = 26.055 and 644.085 um. The run took
102 s, against 104 s on the same GDS for the check at commit 8cdc701, which
judged the copies alone. The slice's own GDS gives the same 714 wells (5 s).
On this GDS, the five points that sign-off run revc-signoff-1 names at
x = 205.227 um lie in wells of MY copies from x = 173.664 to 236.790 um,
each of which holds six taps. The three rows for ``nwell_taps.py`` above
were run with ``make selftest-nwell-taps``, ``make selftest-nwell-taps-top``
and ``make selftest-missing-inputs`` at commit 1ad6599 on the same GDS.

2 Faults found in the checks
============================

Three checks passed on a bad input before commit f26ec09. The top's
floorplan check matched each port statement up to a semicolon on its first
line, but the router writes a port over four lines, so no port was read and
every port edge passed. Ports are now read up to their semicolon across
lines, and their count must equal the DEF's. The slice's floorplan check
read neither ``SLICE_PIN_EDGE`` nor ``SLICE_PIN_LAYERS``. Flat timing took
the infinite slack that the timer gives where no path is timed as a pass,
and now reports it as a miss.

The table gives the verdicts of the checks before and after that commit on
the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Input
     - Before
     - After
   * - placed top, ``chunk_valid`` on the west edge
     - pass
     - fail
   * - placed slice, pins set on the west edge
     - pass, 0 faults
     - fail
   * - shift session with infinite setup slack at SS
     - pass
     - fail

The same checks pass on the sound inputs. The placed top has all 1,134
ports read and none off its edge, and the placed slice has 0 faults. The
routed slice has hold buffers at 4.30% of cell area and SLVT at 5.98% of
cells, and its four chains of 1,974 and 1,975 flops shift intact. The
routed top's broadcast takes 3 cycles to every slice.

3 Not checked
=============

The flat timing sessions and the extraction were not run on a bad layout.
Flat timing and the clock report were tested through their text outputs
only, so a session that writes a wrong but well-formed table is not
covered. The whole ``make checks`` was not run. The layout cases were run
on copies taken during the rebuild, so they are to be run again once
``build/checks`` holds the extracted netlists of both levels.

No n-well self-test puts an untapped well in a channel or a top-level well
against a copy's wells, because the engine's GDS holds neither.
