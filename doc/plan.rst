=====================================================
Gated delta-rule state engine: specification
=====================================================

1 Design
========

The engine computes one attention head of the gated delta rule in the
chunked WY form, 16 tokens at a time, with key and value widths of 128. The
top level ``gdr_engine`` holds the chunk's query, key and Gram data, forms
the decay factors and the triangular solve, and drives eight copies of the
hardened partition ``gdr_slice`` in lockstep over one broadcast bus. Each
slice owns 16 of the 128 value columns of the FP32 state. Ports, registers
and the slice boundary are specified in the interface document
(Gated delta-rule state engine: ports and registers).

2 Function
==========

For a chunk with log-decay prefix g (restarting at 0 for every chunk),
gamma_i = exp(g_i), gamma_C = exp(g_15) and Gamma_ij = exp(g_i - g_j), the
engine computes the terms in the table.

=======  =====================================================  =========
Term     Definition                                             Where
=======  =====================================================  =========
A        strictly lower part of diag(beta) (Gamma * K K^T)      top
T        (I + A)^-1 diag(beta), by forward substitution         top
Mq       lower part, diagonal included, of Gamma * Q K^T        top
D        V - (gamma * K) S                                      slice, A
P_Q      (gamma * Q) S                                          slice, A
V_new    T D                                                    slice, B1
O        P_Q + Mq V_new                                         slice, B2
S'       gamma_C S + ((gamma_C / gamma) * K)^T V_new            slice, C
=======  =====================================================  =========

S is keys x values, so the output of token t is S_t^T q_t.

3 Arithmetic
============

3.1 Formats and rounding
------------------------

Q, K, V, the Gram tiles, T, Mq, V_new, D, O and every broadcast row are
BF16. beta, the log-decays, the prefixes, the decay factors, the state and
all sums are FP32. Every operation rounds to nearest, ties to even, and
flushes subnormal inputs and results to zero of the same sign. A result
whose magnitude after rounding is 2^128 or more becomes an infinity.
Rounding works on the 24-bit significand with an unbounded exponent, and
the result is flushed when its rounded magnitude is below 2^-126.
Infinities and NaNs follow IEEE 754: infinity minus infinity and zero times
infinity give NaN, every NaN result is the quiet NaN 0x7FC00000 (0x7FC0 in
BF16), and rounding to BF16 can carry into an infinity. The log-decays are
clamped at ingress (section 3.3), so no decay factor is ever infinite or
NaN. The reference model
(model/gdr_model.py) fixes every step below bit for bit.

The primitives are:

* ``bf16(x)``: FP32 to BF16, round to nearest even on the low 16 bits.
* ``mul(a, b)``: FP32 product, rounded.
* ``add(a, b)``: FP32 sum, rounded. An exact zero sum is +0 unless both
  operands are -0. ``sub(a, b)`` is ``add(a, -b)``.
* ``pmul(a, b)``: the exact FP32 product of two BF16 values (16 bits of
  significand fit in 24), with flush to zero and overflow as above.
* ``bmul(a, b)``: ``bf16(pmul(a, b))``.
* ``dot(x, y)``: the sum of 16 products ``pmul(x_l, y_l)`` by a fixed tree.
  Level 1 adds lanes 2m and 2m + 1, level 2 adds pairs of level-1 sums in
  order, and so on. ``half0`` and ``half1`` are the level-3 sums over
  lanes 0 to 7 and 8 to 15, and ``dot = add(half0, half1)``.

3.2 Exponential
---------------

``exp(x)`` is defined for FP32 x <= 0 and returns FP32.

1. y = mul(x, L) with L = 0x3FB8AA3B (log2 e in FP32).
2. If y < -126, the result is +0.
3. Y = floor(y * 2^24), an integer. n = floor(Y / 2^24), f = Y - n * 2^24.
4. a = floor(f / 2^17) (7 bits) and r = f mod 2^17.
5. E[a] = round(2^(a/128) * 2^30), half up, computed exactly.
   P = 2^30 + floor(r * K1 / 2^24) + floor(r * r * K2 / 2^48), with
   K1 = round(ln 2 * 2^30) and K2 = round((ln 2)^2 / 2 * 2^30).
6. M = floor(E[a] * P / 2^30), in [2^30, 2^31).
7. The significand is M / 2^7 rounded to nearest even (24 bits). A carry
   to 2^24 gives 2^23 and n + 1.
8. The result is significand * 2^(n - 23).

exp(0) is exactly 1, and the function is monotonic. Steps 2 to 8 are
within 1.3 * 10^-7 of 2^y (the table and polynomial within 2.9 * 10^-8,
the cut of y to 24 fraction bits 4.1 * 10^-8 and the final rounding
6.0 * 10^-8). The rounding of y in step 1 adds up to 7.3 * 10^-8 * abs(x),
so the error against exp(x) measured by the model check is 9.8 * 10^-8 for
x >= -1 and 3.8 * 10^-6 over [-87, 0]. Factors that small carry no weight
in the result.

3.3 Decay
---------

Each log-decay l_t is clamped at ingress: a NaN of either sign or a value
below -128 (minus infinity included) becomes -128, a zero of either sign, a
positive value (plus infinity included) or a subnormal becomes +0, and
other values pass, -128 itself included. The prefix is
g_0 = l_0 and g_i = add(g_(i-1), l_i). Then:

* gamma_i = exp(g_i), and gamma_C = gamma_15 (FP32, never rounded).
* c_i = exp(sub(g_15, g_i)), the phase C scale.
* Gamma_ij = exp(sub(g_i, g_j)) for j <= i.

Every argument of exp is at most zero because the clamped values are at
most zero and rounding is monotonic.

3.4 Gram mask and solve
-----------------------

* Mq[i][j] = bf16(mul(Gamma_ij, QK[i][j])) for j <= i, and +0 above.
* A[i][j] = mul(mul(beta_i, Gamma_ij), KK[i][j]) for j < i.
* For each row i = 0 to 15 and each m = 0 to i, W[i][m] starts at beta_i
  for m = i and at +0 otherwise, and then, for j = m to i - 1 in
  ascending order, W[i][m] = sub(W[i][m], mul(A[i][j], W[j][m])).
* T[i][m] = bf16(W[i][m]) for m <= i, and +0 above.

3.5 Row scaler
--------------

* Phase A row (i, kb), lane l < 8: bmul(K[i][8kb + l], bf16(gamma_i));
  lane 8 + l: bmul(Q[i][8kb + l], bf16(gamma_i)).
* Phase C column k, lane i: bmul(K[i][k], bf16(c_i)).

3.6 Slice
---------

For slice column c (value column 16s + c):

* Phase A, for kb = 0 to 15 in order, with the held state operand
  s_l = bf16(S[8kb + l][c]) (zero when the chunk starts from zero state)
  and x the A row of token i:
  D_acc[i] = sub(D_acc[i], half0(x, s)) with D_acc[i] starting at V[i][c];
  P_Q[i][c] = add(P_Q[i][c], half1(x, s)) with P_Q starting at +0.
  D[i][c] = bf16(D_acc[i]) after kb = 15. The state operand feeds both
  halves of the tree (lanes l and 8 + l).
* Phase B1: V_new[i][c] = bf16(dot(T row i, D[.][c])).
* Phase B2: O[i][c] = bf16(add(P_Q[i][c], dot(Mq row i, V_new[.][c]))).
* Phase C: S'[k][c] = add(mul(gamma_C, S[k][c]), dot(KD column k,
  V_new[.][c])), with S read as +0 when the chunk starts from zero state.

4 Chunk schedule
================

4.1 Broadcast sequence
----------------------

The top prepares chunk n + 1 (prefix, exponentials, masking, forward
substitution) while the slices run chunk n. For chunk n on active set X
and value slot n mod 2, the top sends:

1. One GAMMA_C beat, after the last C step of the previous chunk.
2. 4,096 A rows: column c, then key block kb, then token i.
3. 256 T rows and then 256 Mq rows: column c, then token i.
4. For each key pair p = 0 to 63: KD_COL for k = 2p and 2p + 1, then 32
   beats with a C step. Swap-in words ride on C steps. The 128 V columns of
   chunk n + 1 take beats of their own, between pairs.

Idle beats may stand anywhere in the sequence, since every row carries its
own indices and every accumulator is updated at most once in 16 beats.
The next chunk's first A row follows the last C step by at least 24
cycles (the chunk carry).

The dot-product array is DOT_WIDTH lanes wide (``gdr_pkg``), 16 or 8. At a
width of 8 every compute beat (an A, T or Mq row, or a C step) occupies the
array for two cycles: lanes 0 to 3 and 8 to 11 in the first, lanes 4 to 7
and 12 to 15 in the second. The tree is the one of section 3.1, so both
widths give the same bits. KD_COL, V_COL, GAMMA_C and swap-in beats take
the cycles between compute beats. The chunk takes 4,096 + 256 + 256 +
2,048 compute beats, 6,656 at one a cycle at a width of 16 and 13,312 at
one every two cycles at a width of 8, plus the turnarounds and the carry.
The bound is 128,000 / DOT_WIDTH cycles: 8,000 at 16 and 16,000 at 8.

4.2 Slice memories
------------------

The slice's value tile holds V columns of two chunks (words 0 to 15 and 16
to 31, one per slot), which phase A overwrites with D, and V_new columns
(words 32 to 47). The partial tile holds P_Q (column c, tokens 0 to 7 at
word 2c and tokens 8 to 15 at word 2c + 1) and O columns (words 32 to 47).
State SRAM p of a set holds S[8kb + 2p][c] and S[8kb + 2p + 1][c] at
address 16kb + c, so one address of all four SRAMs of a set gives the
eight state values of a key block.

4.3 Top memories
----------------

Each chunk slot has a Q SRAM and a K SRAM (256 x 128: token i, key words
16i to 16i + 15, eight BF16 each) and a Gram SRAM (64 x 256). The Gram
SRAM holds Q K^T rows in words 0 to 15 (overwritten by Mq rows), K K^T rows
in words 16 to 31 (each overwritten by its T row once consumed), the
log-decays in words 32 and 33, beta in 34 and 35, gamma_i in 36 and 37,
c_i in 38 and 39, and the FP32 working rows of the substitution in words
40 to 63.

5 Heads and state sets
======================

The engine keeps two state sets in every slice. The active set serves the
running head, and the other set is swapped out to device memory and then
loaded with the next head, hidden behind the chunks of the running head.
The rules that decide which set a chunk runs on, when a swap starts and
what the partner must do are those of the interface document, section 5.
The rules follow from three hazards that the design review found:

* A set must never be reused before its swap-out is committed, or device
  memory loses the only copy of a head.
* A head that follows itself must stay on its set, or it waits for a
  whole swap and later runs from a stale copy.
* The swap port must name the head of every state it moves, or the partner
  stores and serves states under the wrong heads.

A head of two or more chunks hides both transfers. The swap-out of a set
takes 2,048 cycles at one port word a cycle and rides on the side field of
any beat. The swap-in takes a data beat for each word and rides on the free
beats of phase C, so the next head's state is loaded during the running
head's last phase C. At a width of 8 phase C has 4,096 cycles, room for
the whole swap-in.

6 Resets and clock domains
==========================

The core domain runs on ``clk`` and the APB domain on ``pclk``. Each reset
is synchronized in its own domain (asynchronous assertion, synchronous
release) and then passes two plain flip-flops, so that the synchronous
resets and the clock-gate enables of a running domain change only on its
own clock edges. Each reset is also brought into the other domain through
a synchronizer of its own. All APB registers live in the core domain and
are reached through a four-phase handshake whose two ends are cleared while
either reset is asserted. The core reset is pipelined to the slices with
the broadcast, so every slice leaves reset in the same cycle.

All flip-flops are scan flip-flops except the first two stages of the reset
synchronizers, which need an asynchronous clear that no kit scan flop has.
``test_mode`` bypasses the synchronizers. Clock gates are integrated clock
gates behind one wrapper whose test enable is ``scan_en`` and which is held
open while its domain is in reset. Every SRAM has a gate of its own
(section 8.2).

7 Floorplan
===========

7.1 Slice
---------

The slice is one hardened partition placed eight times, four times in R0 on
the west of the spine and four times in MY on the east, so all its pins sit
on its east edge (R0), the long edge that faces the spine. The first
floorplan started from the first synthesis at a width of 8: standard cells
of 5,034 um2 after the scan swap filled 53% of the placeable area (the core
less the ten SRAMs and their halos) before the clock tree, in an outline of
133.056 x 159.570 um, kept through release 1.3. Revision C is the area
recovery that follows that start. The outline is derived again from the
same netlist (5,040 um2 after the scan swap) at 65% before the tree, with
the aspect of 1:1.2 and the width a multiple of 1.728 um (the site and the
M5 and M7 pitches).

===============================  ====================  ====================
Item                             First floorplan       Revision C
===============================  ====================  ====================
Outline                          133.056 x 159.570 um  126.144 x 151.470 um
Die area                         21,232 um2            19,107 um2
Core inset                       1.08 um               1.08 um
SRAMs (8 x 256x64, 2 x 64x256)   8,730 um2             8,730 um2
Core lost to halos and gaps      2,336 um2             2,086 um2
Placeable area                   9,538 um2             7,696 um2
Utilization before the tree      52.8%                 65.5%
Pins on the east edge            426, 213 on M4 and    426, 213 on M4 and
                                 213 on M6             213 on M6
Clock pin                        y = 80.316 um         y = 76.284 um
Routing layers                   M1 to M6              M1 to M6
===============================  ====================  ====================

The utilization is bounded by the static drop and by routing. The slice's
drop is taken with its M6 pins as ideal supplies, so it lies in the M5
straps, the vias and the M1 and M2 rails and grows with the cells' density
in the rows. Release 1.3 dropped 0.37% on VSS at 52.8%, so the drop was
estimated at 0.37% x 65.5 / 52.8 = 0.46% before the outline was fixed,
against the slice's share of 0.5%, which that estimate reaches at 71.4%.
The floorplan check holds the placed slice to 65% within 1.5 points and
below that bound. The M5 straps keep their pitch and width: straps of
0.216 um in place of 0.120 um lowered the drop but made the flops 2 ps
later at SS and pushed the slice's window past 40 ps (run record, revision
C). The routed slice's measured drop is given with the sign-off's figures.

The state SRAMs stand in three columns (three, three and two) whose pins
face two 6 um logic channels. The middle two columns stand back to back,
where no pins face each other, 2 um apart, so they share one keep-out. The
two tile SRAMs face east next to the dot-product array, and the array, the
accumulators and the port registers fill a 23.7 um strip along the pin
edge. Macro origins step 0.432 um across, each column from the snapped one
before it, and 2.16 um up, so the SRAM pins land on routing tracks. The pin
pattern is symmetric on the tracks, so the MY copies meet the top's tracks
too, with slices placed on x steps of 1.728 um and y steps of 0.192 um.

7.2 Top
-------

The top is a vertical spine with the four slice pairs on either side of it.
The six top SRAMs do not fit side by side in the spine (a Gram SRAM is 33.25
um wide and a Q or K SRAM 16.72 um), so they stand in one row across the
north of the die above pair 0. The K SRAMs face the column above the spine
and stand 8 um back from its edges, and the Q SRAMs stand back to back with
them. The Gram SRAMs stand at the die edges and face the outer channels.
The spine beside the pairs holds no macro, so the pair stations and the
clock taps have room at every slice's pin edge.

The spine's width follows from its busiest cross-section, just south of
the trunk group. It carries the broadcast (282 bits with its controls), the
returns of pairs 2 and 3 (194 bits each), the trunk return (322 bits) and
the swap-in words (258 bits), and the placed top puts 1,736 signal nets
across that line, with the slices' local links. The spine's M3, M5 and M7
tracks, less the straps, number 2,691 across 46.44 um, and 2,286 after the
router's derating of 0.15. The narrower spine of about 42 um that the plan
estimated overflowed at the trunk group in global routing (run record,
revision C). The trunk group's box, 124 um tall, is 30% full before the
tree.

=================================  ====================  ====================
Item                               First floorplan       Revision C
=================================  ====================  ====================
Die                                330.156 x 770.040 um  298.728 x 736.020 um
Die area                           254,234 um2           219,870 um2
Spine width                        64.044 um             46.440 um
Channel between pairs              4.59 um               4.05 um
North end region                   92.07 um              92.07 um
South end region                   25.92 um              25.92 um
Spine utilization at placement     12.5%                 17.3%
Router's derating in the top       0.25                  0.15
=================================  ====================  ====================

The north end region holds the SRAM row, the decay and solve logic and the
sequencer, and the south end region the output and swap port logic. The
top routes M1 to M7 in the spine and M7 over the slices, and channels
between slices stay at most 12 um. Chunk input, APB and the clocks enter at
the north end, within the width of the spine. Output and swap leave at the
south end. The spine is divided into groups, each a placement region that
also takes in the logic fed only by its registers: each pair station beside
its pair, and at the middle the trunk stations, the sequencer's launch
register that drives them, the swap-in buffer whose read mux feeds that
register, and the core reset synchronizer. The output unit with every
register on a south port sits at the south end. The spine's M6 straps stop
2 um short of the slices, where the router reaches the slices' M6 pins.

8 Clocks
========

8.1 Tree
--------

One tree runs from the ``clk`` pin at the north end down a trunk in the
spine, with a tap at each pair that feeds the two slice clock ports, the
pair's stations and the nearby top logic. Each slice has its own tree,
built once and valid in both orientations. Its budget is 200 ps of latency
with a 40 ps window at SS. Before revision B the routed slice measured 188
ps at SS and 117 ps at FF, with 25 ps of skew. The top's leaves are delayed
by the slice's measured latency, so that the top's flops and the slices'
flops see the same edge, and every SRAM clock pin is clocked ahead of the
flops that drive it by the lead that the slice's window allows (section
8.2), which eases hold at the SRAM inputs and gives the read path time.
The slice's latency is the mean arrival at its flops, and its window
spans every flop and SRAM clock pin. Insertion is limited to 600 ps (target 480 ps)
from the ``clk`` pin to any flop or SRAM clock pin, and skew over both
levels to 100 ps, shared as 40 ps in the slice, 40 ps in the top and 20 ps
for the mirrored placements and OCV. ``pclk`` has its own small tree in the
north end.

8.2 SRAM clock gates
--------------------

A macro's clock pin draws energy on every edge, whether or not the macro
is accessed, and every SRAM is idle in most cycles (section 9.2). Every
SRAM wrapper therefore instantiates the clock gate wrapper
``gdr_clock_gate`` (an ICGx1 cell) in front of its macro. The gate's enable
is the wrapper's chip enable, the same net that drives the macro's
``ce_in``, so the macro sees an edge in exactly the cycles in which it is
accessed. The gate is the one of section 6, open while its domain's reset
is asserted and open with ``scan_en``. Chip enables are low in reset, so
the extra edges in reset access nothing. The engine has 86 such gates, 10
in each slice and 6 at the top, at the instances in the table.

=====  ===================================================  =====
Level  SRAM instance, each with ``.u_clock_gate.u_icg``     Gates
=====  ===================================================  =====
slice  ``u_state_bank.u_state_set{0,1}_sram{0..3}``         8
slice  ``u_tile_bank.u_value_tile``,                        2
       ``u_tile_bank.u_partial_tile``
top    ``u_q_sram0``, ``u_q_sram1``, ``u_k_sram0``,         6
       ``u_k_sram1``, ``u_gram_sram0``, ``u_gram_sram1``
=====  ===================================================  =====

The function, the ports, the pins, the outlines, the floorplan, the macro
placement and the power grid are those of release 1.2, and so is every
access at the macro pins. Address, write data and write enable are free in
idle cycles (interface, section 8.4), and the logic that drives them may
hold them there. A macro that sees no edge keeps its read data, but the
design must not rely on it. Every consumer takes read data only in the
cycle after its own access, as the interface states for the wrappers.

The gate's enable must settle before the gate's own clock pin, which is
earlier in the tree than the macro pin that it feeds. Chip enables
therefore come from flops or from a few gates after them, and no chip
enable is derived from read data of the same cycle.

Each gate takes the place of its macro's clock pin as a sink of the tree.
Before global placement a script finds every macro and the gate that
drives its clock pin by query, and fixes the gate beside that pin. The
gate drives the pin through a buffer placed beside it, because the ICGx1
cell alone gives the macro's 25 fF clock pin a slew of over 300 ps at SS,
past the macro's limit of 227 ps. The gate's and the buffer's delay lie
inside the macro pin's lead. They take about 50 ps at SS, so the gate
clock pins are 69 to 77 ps ahead of the mean of the flops that drive
their macro at SS.

The lead is set by the slice's window, not by a fixed figure. The window
of 40 ps at SS spans every flop and every macro clock pin, and the slice's
flops alone spread over about 27 ps (173.8 to 201.1 ps at SS in revision
C's routed slice). The tree stage therefore aims each macro pin at SS 30
ps before the mean of the flops that drive its macro, but no earlier than
33 ps before the slice's latest flop, which keeps 7 ps of the window for
routing, and at FF at least 4 ps before the earliest of those flops. In
revision C the pins come out 17.7 to 25.8 ps before the mean of their
flops at SS and 7.9 to 14.0 ps at FF, with the window at 38.6 ps: this is
the lead that the window allows, in place of the 30 ps first planned.
Pins 30 ps before the mean would open the window to 42 to 48 ps.

The lead is stated on nominal arrivals: midway between the early and late
arrival, without derates, on the sign-off's extraction. On those arrivals
every macro pin leads the earliest flop that drives it, by 5.9 to 22.0 ps
at SS and 2.9 to 12.7 ps at FF in revision C. Sign-off's hold check at the
macro inputs takes the macro pin's late arrival and the flop's early
arrival, each with its 5% derate, the early and late pin capacitances and
no credit for a common path, since the gate branch leaves the flop tree at
the slice's clock port. On those arrivals the macro pin stands after its
earliest flop, by up to 20.3 ps at SS and 13.0 ps at FF, and the hold
paths into the macros are met with that. The lead therefore eases hold at
the macro inputs; it does not remove the check. ``make
slice-macro-leads`` reports both leads for each macro pin against its
earliest and latest driving flop at SS and FF, and fails on a pin that
stands after a driving flop on nominal arrivals.

A tree builder
that balanced the gate pins with the flops would put each macro pin about
25 ps after its flops instead, which costs about 55 ps of hold at the 1,120
SRAM inputs of a slice and as much of the read path. The gate branches are
therefore built from the project's own placed buffers, as the top's trunk
is, and the tree builder runs on the flop leaves only. The slice's 40 ps
window and the skew limit are judged at flop and macro clock pins, not at
gate pins, and the gates' lead is stated in the clock constraints.

The limits of section 8.1 stand, and the slice's budget and window must
still hold in both orientations. The routed slice reports the arrival of
every gate and macro clock pin at SS and FF, with its lead over the flops
that drive the macro, and flat timing checks the same arrivals in both
orientations. The enable paths end at the gates and are timed in both
modes at every corner. Their hold at FF is eased by the early gate clock.

8.3 Slice port budgets
----------------------

The slice's ports are budgeted against the pair stations, as the table
shows. Each number counts from the mean clock arrival at the slice's
registers.

==========================  ==========  ==========  =============================================
Ports                       Late (ps)   Early (ps)  Derivation
==========================  ==========  ==========  =============================================
Broadcast inputs            200         -40         station clock-to-output 80 + wire 40 + outside
                                                    skew 60, rounded up; early: fastest
                                                    clock-to-output 33 less 60 of skew and 10 kept
                                                    for flat timing, so the slice pads its inputs
Result and swap outputs     150         0           station setup 30 + wire 40 + outside skew 60,
                                                    rounded up; hold at the station is padded in
                                                    the top
==========================  ==========  ==========  =============================================

9 Power
=======

9.1 Grid
--------

The slice grid uses M1 and M2 rails, M5 straps every 3.744 um and M6
straps every 4.992 um for each net, and its supply pins are its M6 straps.
The M5 straps are closer than the M6 straps because rows that start beside
an SRAM halo otherwise reach their nearest ground strap only along the
rail. Half the M6 pitch on M5 also passed, but took the slice's mean clock
latency from 196 to 221 ps. The top adds M7 straps over the whole die (0.544 um
every 5.12 um for each net), joined to the slices' M6 pins and to the
spine's grid. The engine is fed where the chip's M8 straps cross its M7
straps, assumed every 20 um along each M7 strap. The static drop is shared
as 0.5% in the slice, fed at its M6 pins, and 2.5% in the top, fed at those
points, so the two add to the 3% of a rail. SRAM power for the drop is
taken as 3 mW for each 256x64 and 5 mW for each 256x128 and 64x256 SRAM,
every macro counted as active. The top has no row along the north and south
edges of the die, because the die edge cuts those rails in half and the
port buffers in them drew 2.7% of drop on VSS.

9.2 Power by level
------------------

Release 1.2 used 678.4 mW on the engine's sustained workload at TT, of
which each slice took 75.86 mW on the slice workload and the top's own
logic and SRAMs the remaining 71.5 mW. Every SRAM is counted in two parts.
The first is the drop assumption of section 9.1 (3 or 5 mW), taken for
every macro whether or not it is used. The second is the clock pin energy
of the kit's Liberty view, 1.345 pJ on each edge of the clock pin whether
or not ``ce_in`` is high, which at two edges a cycle and 900 MHz is 2.42 mW
a macro. Before revision B all 86 clock pins ran every cycle.

A slice's ten SRAMs give 133,340 macro cycles in a chunk of 13,334 cycles.
Under the access counts of the interface (section 8.4), a chunk of nonzero
state accesses each state SRAM of the active set 768 times, the value tile
1,104 times and the partial tile 80 times, and each SRAM of the inactive
set at most 512 times while a swap moves its words. With the gates a slice
therefore keeps 6,304 clocked macro cycles of 133,340 (4 x 768 + 1,104 +
80 + 4 x 512). The 127,036 macro cycles that lose their edges are worth
about 23 mW (127,036 / 13,334 x 2.42 mW), so a slice falls from 75.86 to
about 53 mW. The top's six SRAMs are counted from the enables that the testbench
measures, which takes the top's own share to about 64 mW and the engine to
about 490 mW. The drop assumption is kept in full.

The table gives the estimates and the targets of revision B. The slice and
top targets add up to the engine's (8 x 60 + 70 = 550 mW), so a slice that
meets its own target alone cannot make the engine miss.

=============================================  ===========  ============  =============
Figure                                         Release 1.2  Estimate      Target
=============================================  ===========  ============  =============
Slice power, slice workload, TT                75.86 mW     about 53 mW   at most 60 mW
Top's own share (engine less 8 slices), TT     71.5 mW      about 64 mW   at most 70 mW
Engine power, sustained workload, TT           678.4 mW     about 490 mW  at most 550 mW
SRAM clock gates                               0            86            one per SRAM
Chunk cycles at width 8                        13,334       13,334        unchanged
=============================================  ===========  ============  =============

Every power figure here rests on the kit's typical-only SRAM views, so
each is an estimate. Every other target holds as in release 1.2, and both
levels must reach the same sign-off results as in release 1.2.

10 Sizes and budgets
====================

The table compares the plan's estimates with the measured figures.

=====================  ===============  ==========================================
Item                   Estimate         Measured
=====================  ===============  ==========================================
Slice cells            24,000           29,714 at synthesis, width 8 (38,405 at 16)
Top cells              18,000           39,337 at synthesis, slices as blocks
Chunk cycles           6,800 at 16      13,334 at width 8 (bound 16,000)
Broadcast latency      3 cycles         3 cycles to every slice
Slice latency          200 ps budget    188 ps at SS
=====================  ===============  ==========================================

The slice and top estimates are corrected to 30,000 and 40,000 cells. The
top is larger than planned mainly because of the exponential and the solve
(8,700 cells), the eight-lane row scaler (7,200 cells), the swap engine with
its 8-entry buffer (6,900 cells) and the spine stations (3,600 cells).

11 RTL freeze
=============

The RTL of release 1.1 was frozen at commit e510674, the last change that
the routed runs called for. Release 1.2 added the chunk cycle monitor
(section 12) and stays buildable from its own commit, af005db. Revision B
starts from the RTL and testbench of release 1.2, with the monitor as
ordinary sources, and both levels are implemented again from synthesis
with the same scripts, floorplans and settings, changed only where section
8.2 needs it. The RTL of revision B is frozen at commit 0e82042, after
the first routed pass of both levels met every own check and the bench
monitor of the SRAM clocks passed on RTL and on both netlists of each
level. From then on a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit message.

12 Chunk cycle monitor
======================

The APB register unit contains the chunk cycle monitor of the interface
specification (section 6.3). It lets the host see how long each chunk
takes against the chunk bound, and be told when one exceeds a limit that it
sets, without tracing the ports.

12.1 Logic
----------

The monitor takes the completion event from the path that carries it from
output egress to the CHUNKS counter beside the APB unit, and the header
event from the ingress unit at the north end, so no path of the monitor
runs along the spine. The monitor delays the header one cycle, which puts
both events two cycles behind their port edges, so the registers read
exactly the port-observed count. One counter serves the oldest open chunk
and a count of 0 to 2 headers waits behind it, so nothing wraps and no edge
is stored.

CYCLE_LIMIT is the only register that takes more than two write data
bits, so the bridge's held payload and its synchronizer carry write data
bits 15:0 into the core. The table counts the flip-flops of the monitor
and of write data bits 15:2 at their first synthesis.

==============================  =====  ======  =========================================
Group                           Flops  Clock   Contents
==============================  =====  ======  =========================================
Monitor                         69     clk     count, waiting headers, running, above,
                                               header stage, CYCLES_LAST, CYCLES_MAX,
                                               CYCLE_LIMIT
ERRORS bit 2                    1      clk     ``slow``
Payload synchronizer            28     clk     two stages of write data bits 15:2
Bridge payload                  14     pclk    write data bits 15:2
Total                           112    \-      \-
==============================  =====  ======  =========================================

12.2 Clock and scan
-------------------

The monitor's ``clk`` flops have no clock gate of their own. They must not
hang on the solve unit's gated leaf, whose gate stops in idle phases so
that a completion would be missed, nor on an SRAM branch, which runs ahead of
the flops (section 8.2). They are sinks of the north end's ungated flop leaves, built
and delayed like the other top leaves. The ``pclk`` flops join the
``pclk`` tree. Every monitor flop is a scan flop, on chain 4 for ``clk``
and on chain 5 for ``pclk``.
