=========================
Run record: release 1.0
=========================

1 Run
=====

Release 1.0 was built by one run of ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit ca651f1 with an empty
build folder. The run built both levels from the RTL to GDS, with the
timing ECO stage, ran a whole ``signoff run`` of the slice and then of the
engine, the own checks and the hand-off views, and ended with exit 0 after
82 minutes. The run names in the table of runs are slice-signoff-6,
engine-signoff-8 and checks-8. The verdict lines were these::

   SIGNOFF OPEN gdr_slice (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gdr_engine (not signed off): 26 passed; open: lvs, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock comparison could not run from the clone's folder, so it reads as
not applicable there. ``signoff lock`` in the working checkout passes. The
record check wrote the run's figures to ``runs/signoff.csv`` and compared
none, as ``--record`` does.

2 What changed since the last whole runs
========================================

A build of commit 3e9bad9 (pre-release-1) was timed by sign-off's slack,
electrical and clocks checks at both levels and by the own checks before
the release run, and all passed. Four changes separate the release from
engine-signoff-7.

* The slice has its own testbench, and the engine's bench runs as an
  extra bench of the slice.
* Each level has a timing ECO stage after routing, and the top's hold
  margin at global route is 12 ps instead of 25 ps. Neither ECO acted in
  the release build, since every check cleared its bar
  (``eco_action none, setup and hold clear their bars``).
* The routed levels' reports and both levels' timing views now read the
  extraction back. Before, the timer kept its earlier parasitics, so the
  slice's views that the engine's sign-off timed were wire-free.
* The engine has its own abstract and timing views, and ``make handoff``
  writes 22 files.

The table compares the release with the last whole runs and own checks.

==========================================  ==================  ==================
Figure                                      Before              Release 1.0
==========================================  ==================  ==================
Engine setup slack, sign-off, SS            +27.3 ps            +72.8 ps
Engine hold slack, sign-off, FF             +16.0 ps            +11.3 ps
Slice setup and hold, sign-off              +59.7, +11.2 ps     +59.7, +11.2 ps
Flat setup, func, SS                        +21.1 ps            +53.1 ps
Flat hold, FF, both modes                   +8.9 ps             +8.9 ps
Insertion, SS and FF                        461.3, 328.3 ps     450.8, 310.4 ps
Skew, SS and FF                             48.1, 46.3 ps       53.6, 36.2 ps
Hold buffers, top and engine                6.05%, 4.66%        3.44%, 4.23%
SLVT cells, top and engine                  7.30%, 4.78%        12.01%, 5.54%
Top logic cells                             62,178              57,917
IR drop, top, VDD and VSS                   1.73%, 1.67%        1.72%, 1.67%
IR drop, slice, VDD and VSS                 0.34%, 0.31%        0.35%, 0.31%
Slice control mutants, own bench            13 of 20 (engine    13 of 20
                                            bench)
==========================================  ==================  ==================

Engine totals add the eight slices to the top (343,301 logic cells, of
which hold buffers are 4.23% of the area and SLVT 5.54% of the cells).

3 Open
======

The slice stays open on its control mutants (13 of 20 against 14). Each of
the seven survivors needs a beat sequence that the rules of the slice
boundary forbid, and the slice testbench asserts each of those rules
(Gated delta-rule state engine: ports and registers, section 8.3). The
engine stays open on the n-well item of its LVS, a fault of the command
that the own n-well check stands in for, and on the slice's verdict.

The DRC draws beyond the default windows ran on the layout before the
release (Run record: DRC on further windows). CI in a clean clone of
ca651f1 passed (10 passed, 0 failed) in 30 minutes, on a machine that was
running the release and DRC draws at the same time.
