====================================
Gated delta-rule state engine: runs
====================================

1 Run table
===========

Each row is one run that decided something, with the commit its inputs
came from. Timing is at SS with 5% OCV and the 33 ps setup uncertainty,
from the flow's own report unless the row says sign-off. Hold is the worst
hold slack at FF. Overflow is the global router's. Area is the standard-cell
area without macros. An empty cell was not measured in that run.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 12 9 9 9 9 6 10

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - slice-synth-w16
     - slice
     - babf6bf
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 38,405 cells
   * - slice-synth-w8
     - slice
     - 492f07d
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 29,714 cells, 4,458
   * - slice-route-w8
     - slice
     - f8c446e
     - routed, GDS, views
     - +29.8 (sign-off +53.0)
     - 0
     - +12.1 (sign-off +11.1)
     - 0
     - 0
     - 5,534
   * - top-place-first
     - top
     - c1305a4
     - detailed placement
     - -1,439
     -
     -
     -
     -
     -
   * - top-place-groups
     - top
     - c8a1c3f
     - detailed placement
     - -47
     -
     -
     -
     -
     -
   * - top-place-w8
     - top
     - 71c5bb9
     - detailed placement
     - +56.2
     - 0
     - -68 (no tree)
     - 32 (trial route)
     -
     - 8,346
   * - bench-w16
     - engine
     - 0e748de
     - RTL bench
     - 6,935 cycles a chunk
     -
     -
     -
     -
     -
   * - bench-w8
     - engine
     - f564f7f
     - RTL bench
     - 13,334 cycles a chunk
     -
     -
     -
     -
     -
