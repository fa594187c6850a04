====================================
Run record: first top placements
====================================

1 Cause
=======

The first placement of the top (run top-place-first) missed by 1,439 ps.
The spine stations were spread over the die by the placer, so the
broadcast's three hops ran the length of the spine in one cycle, and the
chunk input pins spread over the whole north edge crowded the routing above
the SRAM row (63,414 overflow in a trial global route).

2 Fix
=====

The spine was split into groups made after the scan swap: pair stations
beside their pair, trunk stations, the swap-in buffer and the core reset
synchronizer at the middle, and the output unit with every cell on a south
port at the south end. The groups are dissolved before repair, since the
legalizer kept repair buffers out of group areas. The chunk input pins were
kept to the width of the spine.

3 Result
========

The table gives placed timing at SS with ideal clocks.

==================  ==========  ================
Run                 WNS (ps)    Trial overflow
==================  ==========  ================
top-place-first     -1,439      63,414
top-place-groups    -47
top-place-w8        +56.2       32
==================  ==========  ================

Hold was not repaired before the clock tree (-68 ps), and the trial global
route of top-place-w8 estimated -73.9 ps, which the clock tree stage must
recover.
