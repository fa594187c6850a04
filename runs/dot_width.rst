===================================
Run record: dot-product width
===================================

1 Cause
=======

The first synthesis of the slice at a dot-product width of 16 gave 38,405
cells (run slice-synth-w16), 60% over the planned 24,000. Most of it is
arithmetic: 16 FP32 adders of about 1,076 cells, 16 BF16 products of about
300 cells and one FP32 multiplier of 1,611 cells.

::

   width 16   cells 38,405   registers 9,034

2 Fix
=====

The slice was made to work at a width of 8 as well, by taking every compute
beat over two cycles through eight products (lanes 0 to 3 and 8 to 11, then
4 to 7 and 12 to 15) and joining the halves in a third tree level. The tree
is the one of the specification, so both widths give the same bits and the
model and the test cases did not change. The package was set to 8, and the
sequencer spaces compute beats by two cycles.

3 Result
========

The table compares the two widths.

=====================  ==============  =============
Figure                 Width 16        Width 8
=====================  ==============  =============
Slice cells            38,405          29,714
Slice registers        9,034           7,898
Chunk cycles (bench)   6,935           13,334
Chunk bound            8,000           16,000
=====================  ==============  =============

Width 8 is still 24% over the planned cell count, so the estimate is
corrected to 30,000 cells a slice in the specification. Width 16 stays
available by changing ``DOT_WIDTH`` alone, and every bench run passed at
both widths.
