=====================================
Run record: timing ECO after routing
=====================================

1 Cause
=======

Both levels closed timing on repair margins at global route, judged on the
router's own wire estimates. At the top those estimates read hold 13 ps
better than the extraction of the routed layout: with 25 ps of margin at
global route, the worst hold at FF on extracted wires (slices by their
views) was 11.7 ps, on a scan input of ``u_prep.u_mul``. The margin was
paid on every endpoint under 25 ps, 4,053 of them, and the last hold repair
of the top's route stage inserted 5,629 buffers, which brought hold buffers
to 6.05% of the top's cell area. At the slice the estimate and the
extraction agreed within 0.6 ps (12.0 against 11.4 ps).

2 Fix
=====

Each level now has an ECO stage (``slice-eco``, ``top-eco``) between
``8_route`` and the final database, run by ``flow/common/eco.tcl`` with the
level's bars from its make file. The stage extracts the routed database,
reads the SPEF at the slow and the fast corner, and checks setup at SS,
hold at FF and the slew, capacitance and fanout limits. Where every check
clears its bar, ``9_eco`` is a copy of ``8_route``. Otherwise it repairs on
the extracted wires, puts a delay cell in front of any hold endpoint that
the repair leaves, legalizes only the new, resized and moved cells, destroys
the wires of every touched net, routes incrementally, fills and extracts
again. A second round takes what the first leaves, and a violation that
remains fails the make target. The slice's views and both final databases
are taken from ``9_eco``, and ``make route`` builds the slice with its ECO
and views before the top.

The bars follow from flat timing against the ECO session on the same
layout. The table gives the bars and the reason for each.

=====  ======  ========  ====================================================
Level  Check   Bar (ps)  Reason
=====  ======  ========  ====================================================
slice  setup   10        flat timing reads 2.4 ps better than the ECO session
slice  hold    5         flat timing reads 2.5 ps worse (8.9 against 11.4)
top    setup   30        flat timing reads the worst chunk input path 15 to
                         16 ps worse (21.1 against 36.9, 17.5 against 33.3)
top    hold    5         flat timing reads 1 ps better (13.0 against 11.7)
=====  ======  ========  ====================================================

With the stage in place, the top's hold margin at global route was lowered
from 25 to 12 ps, the slice's value. The slice's margin stays at 12 ps,
since there the estimate and the extraction agree, and its margin covers
flat and sign-off timing rather than the estimate. Setup margins at global
route are unchanged.

3 Result
========

Run eco-unchanged kept both margins. Neither ECO acted, and the outputs are
copies of ``8_route``::

   eco_action               none, setup and hold clear their bars (20.0 ps, 5.0 ps)
   setup_wns                36.9
   hold_wns                 11.7

Run eco-top-12 lowered the top's hold margin to 12 ps. Its last hold repair
at global route inserted 2,818 buffers, and the top's ECO repaired the rest
on extracted wires in 25 s, with no routing violation::

   eco_action               repair: setup 20.2 ps at SS, bar 30.0; hold -0.1 ps at FF, bar 5.0
   round_1                  clear
   cells_added              17
   cells_resized            6
   nets_rerouted            46
   setup_wns                33.3
   hold_wns                 11.5
   eco_result               PASS

The table compares the two runs. Flow figures are the route stage's report
and the top's ECO report; flat figures and shares are from
``make checks-slice checks-top`` on each build.

===================================  ==============  ===========
Figure                               eco-unchanged   eco-top-12
===================================  ==============  ===========
Top hold margin at global route      25 ps           12 ps
Top route stage, setup / hold        30.1 / 25.0     22.0 / 12.3
Top ECO before, setup SS / hold FF   36.9 / 11.7     20.2 / -0.1
Top ECO after, setup SS / hold FF    no action       33.3 / 11.5
Top hold buffers, cells              7,972           5,163
Top hold buffers, share of area      6.05%           4.19%
Top cell area                        8,724.4 um2     8,556.2 um2
Flat top, func SS setup              +21.1 ps        +17.5 ps
Flat top, func FF hold               +8.9 ps         +8.9 ps
Flat top, shift FF hold              +8.9 ps         +8.9 ps
Slice hold buffers, share of area    4.38%           4.38%
Flat slice, func SS setup / FF hold  +53.2 / +8.9    +53.2 / +8.9
===================================  ==============  ===========

Both runs were built in one folder ``B``, with::

   make route THREADS=4 BUILD=$B SLICE_BUILD=$B/slice TOP_BUILD=$B/top \
     TOP_SLICE_LEF=$B/slice/gdr_slice.lef TOP_SLICE_LIB=$B/slice/gdr_slice_slow.lib \
     TOP_SLICE_FAST_LIB=$B/slice/gdr_slice_fast.lib
   make checks-slice checks-top (same settings)

The worst flat hold of the top lies inside the slices in both runs, so
it stays at 8.9 ps. Among the top's own endpoints it went from 13.0 to
12.2 ps. Flat setup at SS lost 3.6 ps on the chunk inputs into
``u_ingress.beat``. The clock arrived 6 to 16 ps earlier everywhere in the
second build, which moves the input budgets, and two more hold buffers
stood at the input of the worst path. A first try with a setup bar of
20 ps left flat setup at +11.7 ps, which is why the bar is 30 ps.

4 Failed or unchecked
=====================

Both runs were made before the timing views read the extraction back, so
the ECO's own figures at the top were taken with wire-free slice views.

A slice ECO with a setup bar of 1,000 ps ran two rounds, wrote
``9_eco_failed`` and its report line ``eco_result FAIL: setup 188.8 ps at
SS, bar 1000.0``, and stopped ``make slice-eco`` with exit 2. A session
without its bars stops with exit 1. No sign-off run was made on either
build. The router's stop on a pin without
access point after an ECO was not met, and the stage has no cure for it.

5 Later runs
============

Once the views and the route reports read the extraction back (commit
3e9bad9), the top's route stage read setup +60.5 ps and hold +10.7 ps on
its own extraction, and neither ECO acted in pre-release-1 or in the
release run. The lower margin held at sign-off there: the engine's
sign-off read setup +72.8 ps and hold +11.3 ps, flat timing +53.1 ps and
+8.9 ps, and hold buffers were 3.44% of the top's cell area (Run record:
release 1.0).
