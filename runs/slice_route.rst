=================================
Run record: first slice routes
=================================

1 Cause
=======

The first detailed route of the slice found no access point on 2,154 SRAM
pins, because the macros stood off the M4 track grid. The supply check then
found 2,424 scan flops on no supply net, because the scan swap replaced the
flops after the supplies had been connected.

2 Fix
=====

Macro origins step 0.432 um across and 2.16 um up, so the SRAM pins land on
tracks, and the supplies are connected again after the scan swap.

3 Result
========

Run slice-route-w8 routed with no DRC marker. Sign-off's timing group
passed on that layout with +53.0 ps of setup slack at SS and +11.1 ps of
hold slack at FF, and the project's own checks read an insertion delay of
188 ps at SS with 25 ps of skew, hold buffers at 4.3% of cell area and SLVT
at 6.0% of cells. Structure, crossings, equivalence, DRC and LVS passed on
the earlier width-16 layout and were not run again at width 8.
