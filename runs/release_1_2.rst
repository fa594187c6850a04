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
