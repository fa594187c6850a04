=====================================
Run record: DRC on further windows
=====================================

1 Cause
=======

Each whole sign-off run checks a sample of the die's 10 um windows with the
flow's KLayout deck: 45 of the slice's 224 and 531 of the engine's 2,652. A
marker class that lies only outside the sampled windows would pass every
whole run, so further draws were checked before the release.

2 Runs
======

Each draw is ``signoff run signoff/NAME.toml --only drc --seed N`` with a
folder of its own, three cores each, on the layout of commit 1d13b67 (the
build that the last whole runs judged). The release layout differs from it
by the timing ECO and the top's lower hold margin at global route, so these
draws speak for the flow's marker classes, and the release run checks its
own default windows. The table gives every draw, with the default draw of
the last whole runs (slice-signoff-5, engine-signoff-6) as ``whole``.

=========  ======  ========  ==========  ==============  ======  ===========
Level      Seed    Windows   Judged      Stock markers   Time    Union of
                             markers                     (s)     windows
=========  ======  ========  ==========  ==============  ======  ===========
slice      whole   45        0           24,175          722     45
slice      1       45        0           24,870          498     72
slice      2       45        0           24,009          481     90
slice      3       45        0           24,343          491     103
slice      4       45        0           25,006          492     112
slice      5       45        0           22,498          480     117
slice      6       45        0           24,902          513     120
slice      7       45        0           24,121          580     127
slice      8       45        0           23,637          604     131
engine     whole   531       0           224,737         2,762   523
engine     1       531       0           228,318         4,866   780
engine     2       531       0           226,183         5,518   975
engine     4       531       0           226,106         5,853   1,136
engine     3       531       0           225,205         4,533   1,255
=========  ======  ========  ==========  ==============  ======  ===========

The union counts distinct windows by the position of the V1 shapes in
each window's clipped GDS, so windows that hold no such shapes
(over an SRAM black box) can fall together, and the union may be a few
windows low. In union the draws checked 131 of the slice's 224 windows
(58.5%) and 1,255 of the engine's 2,652 (47.3%). The draws overlap more
than independent uniform draws would, since nine draws of a fifth would
reach about 87% of the slice.

3 Markers
=========

No draw found a judged marker. Every marker lies in a rule that stock
blocks of the kit break too, which the sign-off command counts but does not
judge. The table gives the classes, summed over the engine draws 1 to 4.

=====================  ========
Rule                   Markers
=====================  ========
V4.M5.AUX.2            273,368
V5.M6.AUX.2            245,909
V2.M3.AUX.2            113,239
V6.M7.AUX.2            90,356
M1.S.2                 66,547
LIG.S.4-5              65,475
M4.S.5                 30,134
M5.S.5                 12,147
GATE.S.1               6,083
LIG.LISD.S.7           1,081
M4.S.3                 664
V0.S.1                 499
M4.S.4                 254
V1.S.4                 34
LIG.SDT.S.8            18
GATE.ACTIVE.S.4        4
=====================  ========

The slice's nine draws show the same classes without V6.M7.AUX.2 (no M7 in
the slice), V1.S.4, LIG.SDT.S.8 and GATE.ACTIVE.S.4. No marker class
needed a fix in the flow.

4 Not run
=========

No draw was run on the release layout beyond the release run's own
windows, which showed no judged marker either (slice-signoff-6,
engine-signoff-8).
