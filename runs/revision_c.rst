=================================================
Run record: revision C, floorplan trials
=================================================

Revision C shrinks both outlines from revision B's frozen RTL (Gated
delta-rule state engine: specification, section 7). This record covers
the trials in the working build that fixed the two floorplans: the cause
seen in each, the fix that followed and the figures before and after, at
placement, at global routing and, for the slice, after routing. Every
trial ran from the main line at a84fe57 with the changes its row names,
which the commits after it hold. The release run of revision C is a
separate run and has its own record.

1 Slice outline and static drop
===============================

The netlist is release 1.3's: 29,878 cells of 5,040 um2 after the scan
swap. At the plan's 65 to 68% the outline snaps to 126.144 x 151.470 um
(73 steps of 1.728 um and the aspect of 1:1.2), the next step down
(124.416 um) gives 70% and more. The middle two state SRAM columns stand
back to back and share one 2 um keep-out, which cut the core lost to halos
and gaps from 2,336 to 2,086 um2. The first outline placed column C at
1.856 um from column B, since each column was snapped on its own, and the
floorplan check found the keep-out broken. The columns now step from the
snapped one before them, which gives 65.5% (revc-slice-6 on).

Before the outline was fixed the drop was estimated from the cells'
density in the rows, from release 1.3's 0.37% on VSS at 52.8%:
0.37% x 65.2 / 52.8 = 0.457%, about the plan's 0.45%. Two routed trials
then measured it with the sign-off's ``ir`` item alone
(``signoff run --only ir``).

==================  ===========  =============  ==============  =============
Trial               M5 straps    VDD drop       VSS drop        Latest flop
                                                                at SS
==================  ===========  =============  ==============  =============
Estimate            0.120 um     \              0.457%          \
revc-slice-1        0.120 um     0.30%          0.32%           196.2 ps
revc-slice-2        0.216 um     0.27%          0.22%           199.4 ps
revc-slice-14       0.120 um     0.39%          0.30%           201.1 ps
==================  ===========  =============  ==============  =============

The measured drop lies well under the estimate: release 1.3's worst spot
was a clock buffer at a row end beside the partial tile's halo, which the
new arrangement does not repeat. Wider M5 straps took M5 tracks from the
clock tree, as in the grid trials of the first floorplan, and with the
tree of revc-slice-3 they made the flops 2.3 ps later on average and the
window 40.3 ps (revc-slice-4). The straps therefore keep release 1.3's
width, and the utilization stays at 65.5%, under the bound of 71.4% at
which the estimate reaches the 0.5% share. Revc-slice-14 is the final
slice. Its drop on VDD rose with the clock gates in SLVT and the added
leaf stages.

2 Slice clock tree
==================

The slice's window of 40 ps at SS is judged over flops and SRAM clock pins
alike. Each SRAM pin aims at 30 ps before the mean of its driving flops,
but no earlier than 33 ps before the latest flop at SS and no later than
4 ps before the earliest driving flop at FF. In the denser outline the
window failed first.

=============  ========================================  ============  ========  ==========
Trial          Change                                    Flops at SS   Window    Least FF
                                                         (ps)          (ps)      lead (ps)
=============  ========================================  ============  ========  ==========
revc-slice-1   release 1.3's tree settings               166.3-196.2   45.1      4.3
revc-slice-3   leaves of 32 flops                        173.8-200.7   37.1      9.9
revc-slice-5   tree cells held in place during repair    175.6-202.7   42.2      13.7
revc-slice-6   leaves of 32, columns snapped in turn     168.3-197.5   42.0      3.8
revc-slice-7   early leaves delayed (8 ps)               173.7-202.0   40.7      4.0
revc-slice-8   FF lead aimed at 2 ps                     174.2-202.5   42.5      1.5, one
                                                                                 pin late
revc-slice-9   early leaves (6 ps), FF lead 2 ps         175.9-200.4   37.5      -0.2
revc-slice-10  leaves over SRAM drivers at the median    176.4-205.9   44.8      4.6
revc-slice-11  SLVT clock gates, early leaves (6 ps)     173.8-201.1   38.6      7.9
revc-slice-12  SLVT clock gates alone                    175.0-198.6   40.7      8.4
revc-slice-13  as 11, SRAM pins aimed 30 ps below the    174.2-201.5   39.0      4.8
               latest flop
revc-slice-14  as 11, on 8 threads in the working build  173.8-201.1   38.6      7.9
=============  ========================================  ============  ========  ==========

* Revc-slice-1: the tree builder made its own clusters smaller in the
  denser rows (405 leaves of uneven fanout) and spread the flops over
  30 ps. Leaves of 32 flops, as the builder made in release 1.3, brought
  it to 25 ps (revc-slice-3), but a move of two macros by 0.432 um undid
  it (revc-slice-6): the window then sat within 2 to 5 ps of the limit
  either way.
* Holding the tree's cells in place while hold buffers went in changed
  nothing (revc-slice-5). The cause lay elsewhere: the leaves over the
  state SRAMs' address and data flops came out about 15 ps ahead of the
  median flop, and each SRAM pin must lead the earliest of its flops at
  FF. Delaying early leaves (revc-slice-7) or easing the FF lead
  (revc-slice-8 and 9) moved the window by a few ps at most, and the
  eased lead left a pin after its flop.
* The SRAM gates are LVT cells in the RTL. Behind them the macro pins led
  their flops by about 15 ps at SS and only 2 ps at FF, since LVT slows
  more at SS than the SLVT buffers of the tree. The tree stage now places
  the same gate cell in SLVT, and a leaf more than 6 ps ahead of the
  median flop gets a delay stage at its input, twice at most (17
  stages). The FF leads rose to 7.9 ps and the window fell to 38.6 ps
  (revc-slice-11). Either change alone missed (revc-slice-7, 12), and
  aiming the SRAM pins later bought nothing (revc-slice-13).
* The latest flop of the slice alone is 201.1 ps at SS in the flow's
  report, with the port driven by the constraints' BUFx4. The slice's
  budget of 200 ps is its latency, the mean over its flops: 183.9 ps. The
  own checks' flat timing of the slice puts its flops at 169.0 to 196.0 ps
  and its SRAM pins at 158.7 to 166.0 ps, a window of 37.3 ps (section 6).

3 Spine cross-section
=====================

The spine's busiest cross-section lies just south of the trunk group. The
plan counts about 1,250 vertical nets there: the broadcast (282), two pair
returns (194 each), the trunk return (322) and the swap-in path (about
258). ``make top-spine-cut`` counts every signal net with pins on both
sides of a line 1 um below the trunk region, in the placed top, and the
tracks left on M3, M5 and M7 within the spine after the straps and the
router's derating. At 42 um the tracks left are 2,424, or 1,817 after a
derating of 0.25. The first placement put 3,310 nets across the line
(revc-top-1).

* The swap-in buffer's 2,048 flops stood in the trunk group, but its read
  mux did not, and the placer spread the mux below the line: 1,795 nets
  of the swap engine crossed it. The regions now take in the logic that
  only the group feeds, and fanin and fanout in turn (revc-top-3).
* The sequencer's launch register, which drives the trunk station and
  takes the swap-in words through that mux, was placed below the line
  too. It joined the trunk group (revc-top-5), which brought the count to
  1,897 nets.
* A region keeps every other cell out. A north region that held the
  sequencer alone pushed the prep unit, the row scaler and the APB unit
  down the spine (revc-top-2), and a launch register fenced between the K
  SRAMs (revc-top-6) or beside pair 0 (revc-top-9) pulled the mux inputs
  and the swap-in buffer's outputs up the spine. Both were taken back.

In the working-build sign-off run (revc-signoff-1, section 6) the cut
counts 1,736 nets against 2,691 tracks left, or 2,286 after derating (0.76
nets a derated track), and the trunk group's box is 30% full before the
tree. Its first global route leaves 231 gcell edges over the derated
capacity, by 239 tracks, and every one of them still has free tracks, so
no net is left without a path. The router's congestion report lists 211
of those edges, all of them but four on vertical tracks:

===========================================  ======  ===================
Where                                        Edges   Over by (tracks)
===========================================  ======  ===================
Top edge of the trunk group, y 397 to 410    173     1 to 3, 201 in all
um, across the spine (x 126 to 171 um)
Inside the trunk group's box                 33      1 each
Elsewhere in the spine, north SRAM row and   5       1 each
outer channels
===========================================  ======  ===================

The crowding lies where the launch register's mux takes its sources from
the north end, as in the trials below, and detailed routing closes with no
fault.

4 Top floorplan trials
======================

=============  ========  =====================================  ==========  ===========  ========================
Trial          Spine     Change                                 Nets at     Nets per     Global route
                                                                the cut     track left
=============  ========  =====================================  ==========  ===========  ========================
revc-top-1     42.012    trunk box 72 um                        3,310       1.82         8% of the die over,
                                                                                         583% at the trunk
revc-top-2     42.012    north region for the sequencer         2,610       1.44         21%, 1,294% at the
                                                                                         north end
revc-top-3     42.012    read mux in the trunk group            2,699       1.49         6%, 288%
revc-top-5     42.012    launch register in the trunk group,    1,897       1.04         5%, 138% at the trunk
                         trunk box 110 um                                                top
revc-top-6     42.012    launch register between the K SRAMs    1,553       0.86         19%, 875% at the north
                                                                                         end
revc-top-7     46.440    K SRAMs 8 um from the spine            1,882       0.93         3%, 121%
revc-top-8     46.440    trunk box 124 um, derating 0.20        1,811       0.84         4%, 116%, 7 edges
                                                                                         short of tracks
revc-top-9     46.440    launch register beside pair 0          1,821       0.85         16%, 920%
revc-top-10    46.440    derating 0.15                          1,811       0.79         no overflow; 189
                                                                                         M6 faults after
                                                                                         detailed routing
revc-top-11    46.440    spine M6 straps 2 um from the slices   1,811       0.79         no overflow; no fault
=============  ========  =====================================  ==========  ===========  ========================

* At 42 um the overflow stayed at the top of the trunk group, where the
  launch mux takes its sources from the north end. The spine was widened
  to 46.44 um, the most that keeps the engine under its 220,000 um2
  target (298.728 x 736.020 um = 219,870 um2), and the K SRAMs stand 8 um
  back from the spine so that the column above it is 62 um wide.
* The router's derating in the top went from 0.25 to 0.15. At 0.20 seven
  gcell edges lacked free tracks; at 0.15 every edge over the adjusted
  capacity still had free tracks, and detailed routing closed.
* In revc-top-10 the spine's M6 straps ran up to the slice edges and
  shorted 92 slice pins on M6 (189 faults, all on M6 at the two pin
  edges). Release 1.3's straps had stopped 2.4 um short. The slices' grid
  now keeps the spine's straps 2 um away.

5 SRAM clock leads
==================

Release 1.3's sign-off put state SRAM 3 of set 1's clock pin 1.6 ps after
its launching register at FF, where the own arrival report gave a lead of
9.2 ps over the mean of that macro's flops. ``make slice-macro-leads``
traced the difference on release 1.3's routed slice, one term at a time
from the own report's figure to the sign-off's:

=====================================================  ===========
Term                                                   Lead (ps)
=====================================================  ===========
Own report: macro pin against the mean of its flops    +9.2
Launching register later than that mean                +6.45
Early and late pin capacitances                        -4.82
Derates of 5% on early and late arrivals               -11.09
Sign-off's extraction with via resistances             -1.29
Credit for a common clock path (the gate branch        0
leaves the flop tree at the slice's clock port)
Sum, against sign-off's -1.6                           -1.55
=====================================================  ===========

The own report and the clock plan speak of nominal arrivals, midway
between early and late, without derates; the sign-off's hold check takes
the late macro pin against the early flop, with derates. The two figures
answer different questions, and neither is wrong. On release 1.3's slice
the least nominal lead over the earliest driving flop was 13.3 ps at SS
and 2.8 ps at FF, and the least derated lead -14.6 ps at SS and -13.8 ps
at FF. The specification now states the lead that the window allows and
the basis of each figure (Gated delta-rule state engine: specification,
section 8.2), and the report gives both leads for every macro pin against
its earliest and its latest driving flop at SS and FF. It fails on a pin
after a driving flop on nominal arrivals, and its self-test fails on a
macro pin moved 500 ps late, on a missing arrival and on a missing corner.

On revision C's routed slice (revc-signoff-1, section 6):

==========  ======================  ======================  =====================
Corner      Lead over the mean of   Nominal lead over the   Derated lead over the
            the flops (own report)  earliest flop           earliest flop
==========  ======================  ======================  =====================
SS          17.7 to 25.8 ps         5.9 to 22.0 ps          -20.3 to -3.3 ps
FF          7.9 to 14.0 ps          2.9 to 12.7 ps          -13.0 to -2.9 ps
==========  ======================  ======================  =====================

The least leads stand at state SRAM 0 of set 0, whose earliest flop is an
address register. The sign-off's hold at the slice's macro inputs is met
(the slice's worst hold is +9.0 ps at FF).

6 Working-build sign-off
========================

Run revc-signoff-1 is one ``make -j4 signoff THREADS=8
SIGNOFF_ARGS=--record`` in the working build, on an empty build folder,
at commit dd34276. It is not the release run, which takes a fresh clone
and has its own record. Two faults of the first pass were fixed before
it:

* The engine's electrical check failed: ``out_ready`` met logic without a
  buffer. Port buffering at placement had given it one, hold repair at the
  tree had put a second buffer on the port's net, and setup repair after
  routing had removed both. Placement now holds each port's net and its
  buffer where the port meets that buffer alone; the 16 unread write data
  ports and ``test_mode``, which port buffering skips under case analysis,
  are left free. A first try that held every port's net also held a
  slice and stopped the tree stage (ODB-0370).
* The own checks' netlist simulations had no model of the SLVT clock gate
  that the slice's tree stage places, so the SRAM monitor's netlist runs
  failed to elaborate. The model now stands beside the synthesized gate's.

=================================================  ==============================
Figure                                             revc-signoff-1
=================================================  ==============================
Slice verdict                                      SIGNOFF PASS, 29 passed
Engine verdict                                     SIGNOFF OPEN on lvs alone (the
                                                   n-well 'tool:' row, 5,648
                                                   wells named)
Slice setup at SS, hold at FF                      +40.3 ps, +9.0 ps
Engine setup at SS, hold at FF                     +61.9 ps, +8.6 ps
Flat timing, func: setup at SS, hold at FF         +29.5 ps, +9.2 ps
Slice static drop, VDD and VSS                     0.39%, 0.30%
Top static drop, VDD and VSS                       1.28%, 1.16%
Power: slice, engine, top's share (8 slices less)  52.43, 476.64, 57.18 mW
Slice latency at SS (mean of the flops)            183.9 ps
Window over flops and SRAM pins at SS              38.6 ps (flow), 37.3 ps (flat)
Insertion at SS and FF                             458.6 ps, 315.3 ps
Skew over both levels at SS and FF                 80.9 ps, 62.7 ps
SRAM pins on their earliest flops, SS and FF       8.0 to 45.6 ps, 4.3 to 44.7 ps
Hold buffers: slice, top                           4.95%, 3.00% of cell area
SLVT: slice, top                                   6.32%, 13.31% of cells
Spine: width, utilization at placement             46.44 um, 17.3%
Spine cut: nets, derated tracks                    1,736, 2,286
Logic cells: slice, top, engine                    36,109, 59,167, 348,039
=================================================  ==============================

Skew over both levels rose from release 1.3's 58.0 ps to 80.9 ps at SS.
The spread lies between the slices and at the top SRAMs: slices 4 to 7
reach their flops 12 to 16 ps before slices 0 to 3, and the top SRAMs lead
the top's flops by 29 to 46 ps on purpose, so the earliest sink is a top
SRAM pin (377.8 ps) and the latest a flop in slice 2 (458.6 ps). The
figure is within the limit of 100 ps. The own checks, ``make
gds-repeat`` and the hand-off views pass in the same build.
