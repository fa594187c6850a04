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
     - merged engine GDS, MY copy at (330.156, 25.920) um placing a duplicate of the slice without its 3,409 tap cells
     - ``FAIL copy 5 (gdr_slice$1, MY at 330.156, 25.920 um): 742 of 742 n-wells without a tap``
     - after 498945c
   * - ``nwell_taps.py``
     - no GDS
     - ``nwell_taps: cannot read .../missing/none.gds: Unable to open file``
     - after 498945c

The n-well tap check, ``scripts/nwell_taps.py``, stands in for the n-well
item of the engine's sign-off LVS, which names 5,648 untapped wells, all in
the four MY slice copies. It is run by ``make nwell-taps`` within
``make checks-top``. It reads the merged engine GDS with KLayout, finds each
placed copy of ``gdr_slice`` by its cell name, and flattens and merges the
n-well of every copy in its placed orientation. A well is tapped where it
holds n+ diffusion (Active under Nselect), which is how the ``TAPCELL``
cells draw the contact, and the layer numbers are read by name from the
kit's layer map. Top-level wells that touch a
copy's outline are joined to that copy's wells. On the merged GDS of the
last build, every copy, R0 and MY alike, holds 732 wells and 3,409 tap
contacts, and no well lacks a tap (46 s). No top-level well touches a slice
outline, and the slice's own GDS gives the same 732 wells (3 s). The wells
that the sign-off names at x = 232.335 um are the centres of wells from
198.180 to 266.490 um in the MY copies. Each of them holds six taps, at the
mirror images of the taps of the R0 copies. The two rows above were run
with ``make selftest-nwell-taps`` and ``make selftest-missing-inputs`` on
the work tree after commit 498945c, before the check was committed.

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
