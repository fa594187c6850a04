=========================
Run record: release 1.1
=========================

1 Run
=====

Release 1.1 was built by one run of ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit bc441d1 with an empty
build folder, placed beside the checkout so that the lock comparison runs.
The run built both levels from the RTL to GDS with the timing ECO stage,
ran a whole ``signoff run`` of the slice and then of the engine, the own
checks and the hand-off views, and ended with exit 0 after 78 minutes. The
run names in the table of runs are slice-signoff-7, engine-signoff-9 and
checks-9. The verdict lines were these::

   SIGNOFF PASS gdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN gdr_engine (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, record

The slice is signed off. The engine is open on the n-well item of its LVS
alone, a fault of the sign-off command (signoff 1.6d) that was tried again
in this run and named the same 5,648 wells in the MY slice copies. The own
n-well check stands in for it and passed on every copy. The engine's
``levels`` check read the slice's PASS. The record check wrote the run's
figures to ``runs/signoff.csv``, as ``--record`` does.

2 What changed since release 1.0
================================

The RTL, the constraints and the layout are unchanged. A rebuild of the
slice with its input hold padding and layer adjustment moved into its
settings gave a byte-identical routed slice, and the release build gave the
same layout as release 1.0, so every timing and layout figure repeats.

* The slice's SRAM accesses are specified beat by beat (Gated delta-rule
  state engine: ports and registers, section 8.4). The reference model
  counts the reads and writes of each of the ten SRAMs window by window,
  the SRAM models count them at the macro pins, and the slice testbench
  compares the two at every chunk's first A row, in RTL and gate-level
  runs. The four survivors that defeated an operand cache (95, 97, 105,
  106) are now caught, and the fault ``slice_partial_tag`` shows the check
  failing on the partial tile's read count.
* A sustained run replays the beats that slice 0 receives in the engine's
  workload (case ``slice_workload``, six chunks with swaps), with the
  captured gaps, in place of the follow run with gaps of one. It gives the
  slice's activity for power.
* The sign-off faults check has four faults (a held output valid, a stalled
  slice run and an engine whose chunk_ready stays low, each caught by its
  own check's message, and the defeated partial tile tag). It read not
  applicable in release 1.0.
* The hand-off carries constraints resolved by the timer and timing views
  with the die outline as their area, and ``make handoff`` is safe with
  ``-j``.

The table compares the release with release 1.0.

==========================================  ==================  ==================
Figure                                      Release 1.0         Release 1.1
==========================================  ==================  ==================
Slice verdict                               OPEN (mutants)      PASS
Engine verdict                              OPEN (lvs, levels)  OPEN (lvs)
Slice control mutants, own bench            13 of 20            17 of 20
Slice mutants, all                          29 of 30            29 of 30
Engine mutants, own bench, all and control  90.0%, 90.0%        90.0%, 90.0%
Faults planted and caught                   none listed         3 slice, 1 engine
Slice power, TT, sign-off                   74.06 mW            75.84 mW
Slice IR drop, VDD and VSS                  0.35%, 0.31%        0.35%, 0.34%
Engine power, TT, sign-off                  663.8 mW            678.0 mW
Engine IR drop, VDD and VSS                 1.72%, 1.67%        1.76%, 1.71%
Engine setup and hold, sign-off             +72.8, +11.3 ps     +72.8, +11.3 ps
Slice setup and hold, sign-off              +59.7, +11.2 ps     +59.7, +11.2 ps
Flat setup and hold, func                   +53.1, +8.9 ps      +53.1, +8.9 ps
Insertion, SS and FF                        450.8, 310.4 ps     450.8, 310.4 ps
Skew, SS and FF                             53.6, 36.2 ps       53.6, 36.2 ps
Hold buffers, engine (slice, top)           4.23% (4.38, 3.44)  4.23% (4.38, 3.44)
Whole run                                   82 min              78 min
==========================================  ==================  ==================

The slice's power rose because its activity now comes from the workload
replay instead of the first bench run. Standard cells moved from about 14.5
to 16.3 mW, and the SRAMs' 59.6 mW, taken from their fixed figures, did
not change. The engine counts each slice at the slice's own figure, so its
total rose by eight times the slice's 1.78 mW. Both drops stay far below
their limits (0.5% in the slice, 2.5% at the top).

3 Open
======

Three control mutants and one other survive in the slice and are not
caught by any bench. Each needs a beat sequence that the rules of the slice
boundary forbid (section 8.3 of the interface), which is reasoning, not a
proof.

* 90 (the C step's SRAM index held on every cycle) and 91 (the deferred
  write's SRAM taken on a cycle without a write) differ only when a key
  pair changes before its 32nd step.
* 104 (the Mq column write taken without a live beat) differs only on a
  DRAIN after a reset that cut the Mq rows, before they run again.
* 19 (a bit of the leading-zero count of one adder of the dot-product tree)
  is in the arithmetic and has not been analysed.

Every operand cache hits under the legal schedule, as the access table of
the interface shows (a key block is read once for 16 A rows, a partial
word once for eight Mq rows, a value tile word once for 16 rows or two C
steps), so no finding was added for a cache that never serves.

``make checks-selftest-layouts`` in the release build made every own check
of the layouts fail on its bad input, the three new cases of the hand-off
constraints and views among them. The gate-level runs of the new workload
replay passed in the sign-off's ``gatesim`` check of this run. The DRC
covered the default windows only.
CI in a clean clone of bc441d1, run with an empty environment apart from
the search path on an otherwise quiet machine, passed (10 passed, 0
failed) in 20 minutes 8 seconds.
