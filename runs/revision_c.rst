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
* The latest flop of the slice alone is 201.1 ps at SS, with the port
  driven by the constraints' BUFx4. The slice's budget of 200 ps is
  judged in the engine's flat timing, where the tap drives the port
  (section 5).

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
  target (298.728 x 736.020 um = 219,871 um2), and the K SRAMs stand 8 um
  back from the spine so that the column above it is 62 um wide.
* The router's derating in the top went from 0.25 to 0.15. At 0.20 seven
  gcell edges lacked free tracks; at 0.15 every edge over the adjusted
  capacity still had free tracks, and detailed routing closed.
* In revc-top-10 the spine's M6 straps ran up to the slice edges and
  shorted 92 slice pins on M6 (189 faults, all on M6 at the two pin
  edges). Release 1.3's straps had stopped 2.4 um short. The slices' grid
  now keeps the spine's straps 2 um away.
