=========================
Run record: release 1.2
=========================

1 Run
=====

Release 1.2 was built by one run of ``make -j4 signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit 1786bb7 with an empty
build folder, placed beside the checkout so that the lock comparison runs.
The run built both levels, applied change 1 as an ECO and ran a whole
``signoff run`` of the slice, of the engine of release 1.1 and of the
changed engine. The verdict lines were these::

   SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF FAIL gdr_engine_change1 (not signed off): 28 passed; failed: electrical; open: lvs, goals; not applicable: antenna, rebuilt, record

The routed top of release 1.1 that the run rebuilt is byte-identical to
release 1.1's (DEF and database, sha256 142e4498... and 4765de58...), and so
is the slice. The changed engine's DEF equals the one of the ECO run in the
working build. Under ``make -j4`` the slice and engine figures written to
``runs/signoff.csv`` equal those of the serial release 1.1 run, except the
powers, which moved with the slice's whole-workload window (75.84 to 75.86
mW a slice, 677.99 to 678.20 mW for the engine).

2 The failed item and its fix
=============================

The changed engine failed ``electrical`` on one item::

   fail port_buffers: 14 ports meet logic with no buffer or pad between: apb_pwdata[10], apb_pwdata[11], ...

Release 1.1 left ``apb_pwdata[15:2]`` unread, so they had no input buffer,
and the patch's gates loaded them directly. The ECO's placement stage now
gives each such port a BUFx2 input buffer, as the top's flow gives its
other inputs. Rebuilt in the working build, the ECO added 659 cells (591
of them logic and input buffers), moved none, rerouted 1,493 nets, and
closed at +45.9 ps setup at SS and +8.9 ps hold at FF on its own
extraction. ``signoff run --only electrical,frozen,goals`` then passed
``electrical`` (13 of 13) and ``frozen`` (6 of 6), with ``nets_rerouted``
still open at 1,493 against 1,070. The final netlist was proved equal to
the patched RTL again. A whole sign-off run of the fixed ECO, its own
checks and the hand-off were not run in this session.

3 Own checks and hand-off of the run
====================================

The run's make stopped on the changed engine's sign-off, so its own checks
and hand-off were run afterwards in the same build (``make -k checks
change1-checks handoff THREADS=8``). Every own check passed on both engines,
the changed one included (flat timing in both modes, insertion and skew,
hold-buffer and SLVT shares, broadcast latency, scan shift through every
chain, the n-well check, the four-state reset check and the proof against
the patched RTL). The hand-off failed on the changed engine's resolved
constraints::

   MISMATCH func FF hold: source 12.10 ps, resolved 11.62 ps

The copy named the ``pclk`` register nearest the mean at SS, while the
source picks the one nearest the mean at FF in its FF session, and with
the 14 new ``pclk`` flops the two are different registers, 0.5 ps apart.
The copy is now written once a corner, with its ``-max`` budgets counting
from the SS pick and its ``-min`` budgets from the FF pick (commit
cee4df9). On the same build both modes then read back within 0.00 ps.

4 Work after the run
====================

The ECO was reworked at its causes (runs/change1_eco.rst, section 6), and
reroutes 1,083 nets. A whole ``signoff run`` of it in the working build at
commit 44d1337 gave::

   SIGNOFF FAIL gdr_engine_change1 (not signed off): 28 passed; failed: levels, record; open: lvs, goals; not applicable: antenna, rebuilt

That build reused the slice's sign-off run of the release build, which
had judged a slice GDS written with time stamps, so ``levels`` found no
run of the slice for the new GDS and the slices' power was left out of
the engine's (71.5 mW against 678.5 mW in ``record``). A release run
repeats the slice's own run first. The run also read the worst hold at FF
as 9.6 ps, on ``apb_pwdata[13]`` into ``u_apb.u_bridge.request_data[13]``,
whose ``pclk`` leaf now clocks 25 flops and comes 11 ps after the register
that the budgets count from. Release 1.1's engine reads 11.3 ps there.
Setup at SS read 72.8 ps, as in release 1.1.

The own checks and the hand-off of the reworked ECO then ran in the same
build (``make -k change1-checks handoff THREADS=8``, commit 4e0539b, run
change1-checks-1), and every one passed. The table compares them with
release 1.1's checks-9.

============================================  ===================  ===================
Check                                         Release 1.1          Changed engine
============================================  ===================  ===================
Flat setup, func, SS                          +53.1 ps             +53.1 ps
Flat hold, func and shift, FF                 +8.9 ps              +8.9 ps
Flat setup, shift, SS                         +5,259.4 ps          +5,259.7 ps
Insertion at SS and FF                        450.8 ps, 310.4 ps   450.8 ps, 314.2 ps
Skew at SS and FF                             53.6 ps, 36.2 ps     53.0 ps, 39.7 ps
Hold buffers and SLVT cells of the top        3.44%, 12.01%        3.41%, 11.97%
Broadcast latency                             3 cycles             3 cycles
Scan shift, every chain                       intact               intact (74,305 flops)
Resolved constraints, worst setup and hold    within 0.1 ps        within 0.00 ps
============================================  ===================  ===================

The release run of the final ECO has not been made.
