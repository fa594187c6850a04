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
the result is flushed when its rounded magnitude is below 2^-126. The
engine is specified for finite inputs only: an infinite or NaN value in Q,
K, V, the Gram tiles or beta gives unspecified results for that head,
while the log-decays are clamped (section 3.3). The reference model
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
any beat. The swap-in takes a data beat for each word and rides on the
2,048 C steps of a chunk, so the next head's state is loaded during the
running head's last phase C.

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
open while its domain is in reset.
