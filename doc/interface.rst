==========================================================
Gated delta-rule state engine: ports and registers
==========================================================

1 Overview
==========

``gdr_engine`` computes one attention head of the gated delta rule per
16-token chunk and keeps the 128 x 128 FP32 state of the running head on
chip. Chunks arrive on a 256-bit valid/ready input, output tiles leave on
a 256-bit valid/ready output, whole head states move to and from device
memory over a credited 256-bit swap port, and software reaches the
registers over APB. The arithmetic is specified in the plan (Plan,
section 3). This document specifies what is seen at the ports, at the
registers and at the boundary of the hardened partition ``gdr_slice``.

All data ports are on ``clk`` and sampled on its rising edge. APB is on
``pclk``, asynchronous to ``clk``. Every multi-bit word is little-endian:
element ``e`` of a word of 16-bit elements sits in bits ``[16e+15:16e]``,
element ``e`` of a word of 32-bit elements in bits ``[32e+31:32e]``.

2 Top-level ports
=================

The table lists every port of ``gdr_engine``.

============================  ====  =====  =========================================
Port                          Dir   Width  Use
============================  ====  =====  =========================================
``clk``                       in    1      core clock, 900 MHz
``rst_n``                     in    1      core reset, active low, asynchronous assert
``pclk``                      in    1      APB clock, 200 MHz
``presetn``                   in    1      APB reset, active low, asynchronous assert
``chunk_valid``               in    1      chunk beat valid
``chunk_ready``               out   1      chunk beat accepted when both are high
``chunk_data``                in    256    chunk beat
``out_valid``                 out   1      output word valid
``out_ready``                 in    1      output word taken when both are high
``out_data``                  out   256    output word (one BF16 value column)
``swap_out_valid``            out   1      swap-out word valid (no ready: credited)
``swap_out_data``             out   256    swap-out word
``swap_out_credit``           in    1      one pulse returns one swap-out word of window
``swap_in_valid``             in    1      swap-in word valid
``swap_in_data``              in    256    swap-in word
``swap_in_credit``            out   1      one pulse grants the partner one swap-in word
``swap_link``                 out   1      swap port is up; low in core reset
``apb_psel``                  in    1      APB select
``apb_penable``               in    1      APB enable
``apb_pwrite``                in    1      APB write
``apb_paddr``                 in    12     APB byte address
``apb_pwdata``                in    32     APB write data
``apb_prdata``                out   32     APB read data
``apb_pready``                out   1      APB ready
``apb_pslverr``               out   1      APB error
``scan_en``                   in    1      scan shift enable
``test_mode``                 in    1      test mode: bypasses the reset synchronizers
``scan_in``                   in    6      scan chain inputs
``scan_out``                  out   6      scan chain outputs
============================  ====  =====  =========================================

Scan chains 0 to 3 run through the four chains of every slice in slice
order. Chain 4 holds the top's ``clk`` flops and chain 5 its ``pclk``
flops. Chains are stitched in the layout, so the RTL ties ``scan_out`` low
(chains 4 and 5) or passes the slices' tied-low outputs through.

3 Chunk input
=============

3.1 Transfer
------------

A beat moves when ``chunk_valid`` and ``chunk_ready`` are both high at a
rising edge of ``clk``. ``chunk_valid`` may rise at any time and, once
high, must hold with its data until the beat moves. ``chunk_ready`` can
fall at any beat, for example while Q and K beats are written (at most one
Q or K beat every two cycles) or while both chunk slots are full. At a
header beat ``chunk_ready`` stays low while both slots are held, and while
three chunks lie between their header and their last output word, so at
most three do. The
engine accepts no beat while the core is in reset, and the first beat can
move in the first cycle after the core reset ends (section 7 gives the
edge).

3.2 Chunk format
----------------

Every chunk is exactly 421 beats in this order.

==========  =========================================================================
Beats       Contents
==========  =========================================================================
0           header: bits ``[15:0]`` head number, bit 16 ``zero``, bit 17 ``last``,
            bits ``[255:18]`` reserved, sent as zero
1 to 2      log-decays of tokens 0 to 7, then 8 to 15, FP32
3 to 4      write strengths beta of tokens 0 to 7, then 8 to 15, FP32
5 to 20     row i of Q K^T (beat 5 + i), element j = (Q K^T)[i][j], BF16
21 to 36    row i of K K^T (beat 21 + i), BF16
37 to 164   Q: beat 37 + 8i + u holds Q[i][16u .. 16u + 15], BF16
165 to 292  K: beat 165 + 8i + u holds K[i][16u .. 16u + 15], BF16
293 to 420  V: beat 293 + v holds value column v, element i = V[i][v], BF16
==========  =========================================================================

``zero`` starts the head from zero state, with no swap-in, whether or not
the head is on chip (section 5.3). ``last`` swaps the
head's state out after this chunk, so that device memory holds it. A head
number is any 16-bit value.

4 Output
========

Every chunk gives exactly 128 output words, in chunk order, one per value
column: word v holds O[i][v] in element i (BF16). ``out_valid`` never falls
while ``out_ready`` is low, and ``out_data`` holds while ``out_valid`` is
high and ``out_ready`` is low. Output has no header. The engine may hold
back the next chunk's phase A while output words of the previous chunk
wait for ``out_ready``, so long back-pressure slows the engine but loses
nothing. No word is offered while the core is in reset.

5 State swap
============

5.1 Words and framing
---------------------

The swap port moves words of 256 bits. A header word has its kind in bits
``[255:248]`` and a head number in bits ``[15:0]``. All other bits are zero.

=======  ===========  ===================================================
Kind     Direction    Meaning
=======  ===========  ===================================================
8'h01    both         STATE: exactly 2,048 state words of the head follow
8'h02    out          REQUEST: the engine asks for the head's state on swap-in
=======  ===========  ===================================================

State word w (0 to 2047) of a head is made of four 64-bit lanes. With
w = 8a + 4g + p, lane j holds the word at address a of state SRAM p of
slice 4g + j. That SRAM word holds S[k][16s + c] in bits ``[31:0]`` and
S[k + 1][16s + c] in bits ``[63:32]``, FP32, for slice s, key k = 8kb + 2p
and a = 16kb + c. The partner stores the words as it gets them and
returns them in the same order.

5.2 Flow control and link
-------------------------

``swap_link`` is low while the core is in reset and rises in the first
cycle after the core reset ends, so it is first sampled high at the edge
at which the first chunk beat can move (section 7). While it is low, the partner discards its
credit counts and sends nothing, and any word or credit pulse on the port
is ignored by the engine.

Swap-out uses a window of 32 words. After ``swap_link`` rises, the engine
may have up to 32 words (headers included) sent and not yet credited. The
partner pulses ``swap_out_credit`` once for each word when it has committed
that word, so a head is committed when its header and its 2,048 words are
all credited. The partner must commit a head's state atomically: it
collects the state in a spare buffer and replaces the stored state only
when the last word has arrived. A REQUEST word is credited like any other.

A STATE leaves at one word a cycle while the partner keeps up. When the
partner pulses the credit of each word at most 17 rising edges of ``clk``
after the edge at which that word moved, the first state word moves at the
11th edge after the header and every later word at the next edge, so the
last word moves at the 2,058th edge after the header. Credits that come
later can hold the words back. The output's DRAIN commands and the
swap-out's SWAP_OUT commands share the side field of the broadcast (section
8.2), and a DRAIN that falls in a beat in which a SWAP_OUT is due delays
the rest of the STATE by one cycle, so output words drained during a STATE
can add one cycle each.

Swap-in uses credits granted by the engine. After ``swap_link`` rises the
engine pulses ``swap_in_credit`` once for each of its 8 buffer entries,
then once more each time an entry frees. The partner sends one word on
``swap_in_valid`` for each credit it holds. A word that arrives without a
credit is dropped and sets ``ERRORS.overrun``. A swap-in credit may be used
from the rising edge after the one at which its pulse is sampled, so a word
at the pulse's own edge is an overrun. A swap-out credit and a swap-out
word at the same edge leave the number of words sent and not credited
unchanged.

5.3 State sets and heads
------------------------

The engine has two state sets, each with a head tag, a valid flag and a
dirty flag. One set is active. For each chunk header the engine decides in
this order:

1. The head equals the valid tag of the active set: the chunk runs on it
   with no transfer. With ``zero`` set, the state reads as zero.
2. The head equals the other set's valid tag: once that set's swap-out (if
   any) has been committed, it becomes active with no swap-in. With
   ``zero`` set, the state reads as zero.
3. Otherwise the other set is taken. Its swap-out, if its head is dirty,
   must be committed first. With ``zero`` set the head starts from zero
   state. Otherwise the engine sends a REQUEST for the head and loads the
   STATE that comes back. A STATE header for another head sets
   ``ERRORS.head`` and the words are loaded all the same.

Both sets are invalid after reset. When a set stops being active while its
head is dirty, or after a chunk with ``last``, the engine sends that set's
state as STATE with its head number. After a chunk with ``last`` the set
stays active, valid and tagged, and its state is sent as STATE. A later
chunk of that head runs on it under rule 1 once the swap-out has read the
whole set, without waiting for the commit, and a new head takes the other
set under rule 3. A set's dirty flag falls when its swap-out starts. A
set's swap-out starts only after the last state write of its head's last
chunk has landed. A REQUEST is sent only after the swap-out of
the set it loads has been committed, so device memory never serves a
stale head. A head that runs on a set clears a matching tag on the other.

Swap-in words ride on the free beats of phase C. At a width of 8 a chunk's
phase C has room for a whole head, so a head of one chunk that needs a
swap-in does not stall the chunk stream when the partner keeps up (the
one-chunk bench run measures it). At a width of 16 such a head stalls for
the part of its swap-in that one phase C cannot hide.

5.4 After a core reset
----------------------

A core reset clears both sets, so every state that was on chip is lost,
and outputs of chunks not fully sent are lost. Device memory holds, for
each head, the state of its last committed swap-out. The host sends again,
for each head, every chunk after that head's last committed swap-out.

6 APB registers
===============

6.1 Access
----------

Accesses follow APB with wait states. Every register is in the core domain,
so each access waits for a handshake into the core and back. An access
while the core is in reset ends with ``apb_pslverr`` high and no effect,
and an access pending when a core reset starts ends as section 7 gives. An
address with no register ends with ``apb_pslverr``, and so does an address
that is not a multiple of four. A write to a read-only register ends
without ``apb_pslverr`` and has no effect, except that a write of any value
to CYCLES_MAX clears it. Write data bits 15:0 reach
the core for every register, and bits 31:16 are ignored. A reset of the APB
domain alone aborts a pending access without effect on the core, and the
core keeps running.

6.2 Register map
----------------

The table lists the registers. Reserved bits read as zero.

=======  ============  ======  ===================  ================================================
Offset   Name          Access  Reset                Fields
=======  ============  ======  ===================  ================================================
0x000    ID            RO      0x47445201           constant
0x004    CONTROL       RW      0x00000001           bit 0 ``enable``: accept new chunk headers
0x008    STATUS        RO      0                    bit 0 busy, bit 1 link, bit 2 active set,
                                                    bits 3 and 4 set 0 and set 1 valid,
                                                    bits 5 and 6 set 0 and set 1 dirty
0x00C    ERRORS        W1C     0                    bit 0 ``head``, bit 1 ``overrun``, bit 2 ``slow``:
                                                    a chunk's count went above CYCLE_LIMIT
0x010    CHUNKS        RO      0                    chunks completed (all output words sent)
0x014    SWAPS_OUT     RO      0                    STATE transfers committed
0x018    SWAPS_IN      RO      0                    STATE transfers loaded
0x01C    TAG0          RO      0                    bits 15:0 head tag of set 0
0x020    TAG1          RO      0                    bits 15:0 head tag of set 1
0x024    CYCLES_LAST   RO      0                    bits 15:0 count of the last completed chunk
0x028    CYCLES_MAX    RO      0                    bits 15:0 largest CYCLES_LAST since the core
                                                    reset or the last write to CYCLES_MAX
0x02C    CYCLE_LIMIT   RW      128,000 / DOT_WIDTH  bits 15:0 limit for ``slow``
                               (16,000)
=======  ============  ======  ===================  ================================================

With ``enable`` low the engine finishes the chunk in progress and holds
``chunk_ready`` low at the next header. A write of ``enable`` that meets a
header in the same cycle takes effect from the next header.

STATUS.busy is high from a chunk header until that chunk's last output word
has moved and its phase C has ended, and while a swap-out or swap-in is due
or running. STATUS.link reads ``swap_link``. The other STATUS fields, TAG0
and TAG1 follow the engine's own decisions on its sets, which no port event
bounds.

CHUNKS, SWAPS_OUT and the ``head`` and ``overrun`` bits change within 8
cycles of their event at the ports: the 128th output word of a chunk, the
credit of a STATE's last word, the STATE header on swap-in and the word
without credit. SWAPS_IN counts a STATE when its last word leaves the
swap-in buffer for the slices on a free beat of phase C, so its latency
from the ports is not fixed.

The reset value of CYCLE_LIMIT is 128,000 / DOT_WIDTH, which is the chunk
bound at the built dot-product width of 8. ``slow``, CYCLES_LAST,
CYCLES_MAX and CYCLE_LIMIT belong to the chunk cycle monitor of section
6.3.

6.3 Chunk cycle monitor
-----------------------

The monitor measures how long each chunk takes, so that the host can
compare it with the chunk bound without tracing the ports.

Count
~~~~~

Every event is a rising edge of ``clk`` at a port. H(k) is the edge at
which beat 0 (the header) of chunk k moves on the chunk input, and E(k) the
edge at which its 128th output word moves. Chunk k starts at S(k), the
later of H(k) and E(k-1), and its count is E(k) - S(k), in cycles. The
first chunk after a core reset starts at its header. A lone chunk thus
gives its latency from header to last word, and a chunk in a stream that
keeps the engine busy gives the interval between two completions, which is
the figure that the chunk bound limits. Output back-pressure is counted.

At any edge t with S(k) < t <= E(k), chunk k is open and its running count
is t - S(k). The count saturates at 65,535, and a count of 65,535 is above
every limit. Up to three chunks can lie between their header and their last
output word, because the engine holds two input slots and the output drains
behind the next chunk's first phase. Only the oldest of them counts.

Registers
~~~~~~~~~

CYCLES_LAST and CYCLES_MAX change only at completion. ``slow`` is set in
the first cycle in which the running count of an open chunk goes above
CYCLE_LIMIT, without waiting for the chunk to complete, so a chunk whose
output is held back for good, or whose swap-out never gets its credits, is
still reported. A chunk that waits for a swap-out whose credits never
return is reported in the same way, but a stalled swap-out with no chunk
after it shows as STATUS.busy staying high and SWAPS_OUT not counting it.
A chunk sets ``slow`` at most once. A chunk whose count
equals CYCLE_LIMIT when it completes is not slow, unless both are 65,535.

The monitor sees each port event two cycles after its edge, so a chunk
that completes at E updates CYCLES_LAST and CYCLES_MAX at edge E + 2. At
every edge u the monitor compares the open chunk's count c(u - 2) with
CYCLE_LIMIT as it stood before u, and sets ``slow`` at u when the count is
above the limit (or is 65,535) and the chunk has not set it before. A
chunk that first exceeds an unchanged limit at edge t therefore sets
``slow`` at t + 2.

A register access takes effect at an edge W, the fifth rising edge of
``clk`` after the rising edge of ``pclk`` that ends its setup phase, when
the previous access ended at least four ``pclk`` cycles earlier. An access
whose setup phase ends less than four ``pclk`` cycles after the previous
access ended is taken when the handshake has returned, at the third or
fourth rising edge of ``pclk`` after that end, and W is the fifth rising
edge of ``clk`` after the edge that takes it. Here the previous access is
the last one that made the handshake: an access to an address with no
register, or one made while the core is in reset, ends without it. These edges hold when no
``clk`` edge lies within 250 ps of the ``pclk`` edge at the ports.
Otherwise, and in silicon, W can be one edge earlier or later. A read
returns the values held just before W, and a write of CYCLE_LIMIT is in
force from W + 1.

Requests that meet
~~~~~~~~~~~~~~~~~~

The table gives the outcome when two requests take effect at the same
edge of ``clk``.

=====================================  ==================================================
Requests at one edge                   Outcome
=====================================  ==================================================
completion and a write to CYCLES_MAX   the clear is applied first, so CYCLES_MAX holds
                                       the completed chunk's count
completion and a read of CYCLES_LAST   the read returns the value before the completion
or CYCLES_MAX
W1C of ``slow`` and a new crossing     ``slow`` stays set, as for the other error bits
write to CYCLE_LIMIT and a crossing    the count is compared with the old limit at that
                                       edge, and the new limit holds from the next edge
completion and a header                the next chunk starts at that edge
completion and a crossing              ``slow`` is set and CYCLES_LAST takes the count
=====================================  ==================================================

A write of CYCLE_LIMIT at W with a value below c(W - 1) sets ``slow`` at
W + 1, unless the chunk has set it before. Clearing ``slow`` while the same
chunk is still above the limit does not set it again.

Resets
~~~~~~

A core reset returns ``slow``, CYCLES_LAST, CYCLES_MAX and CYCLE_LIMIT to
their reset values (CYCLE_LIMIT to 128,000 / DOT_WIDTH, which is 16,000)
and drops the running count and
the waiting headers. A chunk cut by the reset is never counted, and the
first chunk after it starts at its header. A reset of the APB domain alone
changes none of them, and the count runs on. An access that it aborts has
no effect, as for every register.

7 Resets
========

Each reset asserts asynchronously and is released through a synchronizer
in its own domain, followed by two plain flip-flops whose last stage alone
drives synchronous resets and clock-gate enables, so that assertion is
synchronous too. Each reset is also brought into the other domain through
its own synchronizer. ``test_mode`` bypasses the synchronizers. A core
reset lasts at least 16 cycles of ``clk``, and an APB reset at least 4
cycles of ``pclk``. ``pclk`` may stop, low, while no access is pending and
while ``presetn`` is asserted. The core does not need it.

The core reset ends at the ports with the fourth rising edge of ``clk``
after ``rst_n`` rises. From the fifth, a chunk beat can move and
``swap_link`` is sampled high.

From the fourth rising edge of ``clk`` after ``rst_n`` is asserted until
the reset ends, ``chunk_ready``, ``out_valid``, ``swap_out_valid``,
``swap_in_credit`` and ``swap_link`` are low. Before that edge they hold
whatever their registers held, which at power-up is undefined, so a
partner must ignore the engine's ports until it has seen four edges of
the reset.

A register access meets a reset as follows, with W the edge at which the
access takes effect (section 6.3) and no edge of one clock within 250 ps
of an edge of the other.

* A core reset clears every register of the core from the third rising
  edge of ``clk`` after ``rst_n`` falls. An access pending when ``rst_n``
  falls ends by the fourth rising edge of ``pclk`` after that, with
  ``apb_pready`` high from the third at the latest. It ends without
  ``apb_pslverr`` when its acknowledge reached ``pclk`` first, and with it
  otherwise, even when the access took effect a few ``clk`` edges before
  the registers were cleared. Either way the registers
  hold their reset values after the reset.
* An APB reset alone aborts a pending access from the third rising edge of
  ``clk`` after ``presetn`` falls. A write whose W is that edge or earlier
  still takes effect in the core.
* After a core reset, an access whose setup phase ends at the fifth rising
  edge of ``pclk`` after ``rst_n`` rises, or later, is served. An earlier
  one ends with ``apb_pslverr``.
* After an APB reset, the bridge takes no access before the sixth rising
  edge of ``pclk`` after ``presetn`` rises. An access offered earlier waits
  with ``apb_pready`` low and is then served.
* When ``rst_n`` and ``presetn`` rise together, an access offered early
  waits as after an APB reset and is served.

8 Slice boundary
================

8.1 Ports
---------

``gdr_slice`` has all its ports on its spine-facing edge. It has no
back-pressure input: the top decides every cycle, and all eight slices
see each beat in the same cycle.

=================  ===  =====  ===============================================
Port               Dir  Width  Use
=================  ===  =====  ===============================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, pipelined with the broadcast
``slice_id``       in   3      slice number, tied at the top
``bcast_valid``    in   1      broadcast beat valid
``bcast_ctrl``     in   24     broadcast control (section 8.2)
``bcast_data``     in   256    broadcast payload
``result_valid``   out  1      output column piece valid
``result_data``    out  64     output column piece
``swap_valid``     out  1      state piece valid
``swap_data``      out  64     state piece
``scan_en``        in   1      scan shift enable
``test_mode``      in   1      test mode
``scan_in``        in   4      scan chain inputs
``scan_out``       out  4      scan chain outputs, tied low in the RTL
=================  ===  =====  ===============================================

Every input is caught in a port register and every output leaves from a
register.

8.2 Broadcast control
---------------------

A beat with ``bcast_valid`` low is ignored. The control word has three
independent fields: a data operation that uses ``bcast_data``, a phase C
step, and a side command.

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
[2:0]      dop         data operation (table below)
[3]        cstep       one phase C step
[4]        cset        active state set
[5]        zero        the active set reads as zero (phase A rows, C steps)
[6]        slot        value slot of the running chunk (A and T rows)
[18:7]     darg        operation arguments (table below)
[20:19]    sop         side command: 0 none, 1 DRAIN, 2 SWAP_OUT
[23:21]    sslice      DRAIN: slice; SWAP_OUT: bit 23 is the group
=========  ==========  ===================================================

The data operations are listed below with their arguments.

======  ==========  ==================================  ================================
dop     Name        darg                                bcast_data
======  ==========  ==================================  ================================
0       NONE        none                                ignored
1       A_ROW       [18:15] c, [14:11] kb, [10:7] i     lanes 0-7 gamma_i K[i][8kb..8kb+7],
                                                        lanes 8-15 gamma_i Q[i][8kb..8kb+7]
2       T_ROW       [14:11] c, [10:7] i                 T row i
3       MQ_ROW      [14:11] c, [10:7] i                 Mq row i
4       KD_COL      [13:7] k                            lane i = (gamma_C / gamma_i) K[i][k]
5       GAMMA_C     none                                bits [31:0] gamma_C, FP32
6       V_COL       [18:16] slice, [11] slot, [10:7] c  V column c of that slice, element i = token i
7       SWAP_IN     [18] group, [17:16] p, [14:7] a     lane j to SRAM p, address a of slice 4g + j
======  ==========  ==================================  ================================

A C step uses the two columns of decayed keys most recently loaded by
KD_COL (even k and k + 1). A KD_COL with even k restarts the step count.
Steps run column c = 0 to 15 and, within a column, key k then k + 1; step
2c + e computes S'[k + e][c] from address 16(k/8) + c of state SRAM
(k mod 8)/2 of the active set.

A DRAIN reads the slice's next output column (0 to 15, wrapping) and a
SWAP_OUT makes each slice of the group read its next address (0 to 255,
wrapping) of all four SRAMs of the inactive set. Both counters clear in
reset. The four 64-bit pieces (bits [63:0] first) leave on
``result_data`` or ``swap_data`` in the third to sixth cycles after the
beat is in the port register, with the valid high.

8.3 Rules the top keeps
-----------------------

The slice asserts the rules on beat spacing, transfers, DRAIN and V_COL
windows and row order, and the slice testbench checks every rule on the
beats it drives.

* Compute beats (A_ROW, T_ROW, MQ_ROW and any beat with a C step) are at
  least 16 / DOT_WIDTH cycles apart, because each occupies the dot-product
  array for that many cycles. Other beats may use the cycles between them.
* A V_COL beat carries no C step, and no V_COL comes from the first A row
  of a chunk until 24 cycles after its last T row.
* The odd key's KD_COL of a pair comes before the first odd C step of the
  pair, and the next pair's even KD_COL after the pair's last C step.
* SWAP_IN and SWAP_OUT address the set that ``cset`` does not name, and a
  set is never written by SWAP_IN while its swap-out is in progress.
* No DRAIN from the first A row of a chunk until 24 cycles after its last
  A row, nor from the first Mq row until 24 cycles after the last.
* DRAIN commands are at least 4 cycles apart, and so are SWAP_OUT commands.
* The first A row of a chunk comes at least 24 cycles after the last C
  step of the previous chunk on the same set, and a set's swap-out starts
  at least 24 cycles after its last C step.
* GAMMA_C comes before the first C step of the chunk and not during its
  C steps.
* A chunk's compute beats come in the order of its phases: A rows, then
  T rows, then Mq rows, then C steps. A rows run column c, then key block
  kb, then token i, from (0, 0, 0) to (15, 15, 15), and T and Mq rows run
  column, then token.
* ``cset`` changes only between chunks, after the last C step of one
  chunk and before the first A row of the next.
* A key pair takes exactly 32 C steps, and no C step comes between the
  pair's last step and the next pair's even KD_COL.
* After a reset that cuts a chunk's Mq rows, no DRAIN comes until Mq rows
  have run again.

All compute results of a beat land in the slice's SRAMs within 24 cycles
of the beat being in the port register.

8.4 SRAM accesses
-----------------

The slice holds ten single-port SRAMs: state SRAMs 0 to 3 of sets 0 and 1
(256 x 64) and the value and partial tiles (64 x 256), laid out as the plan
gives (Plan, section 4.2). An access is a rising edge of ``clk`` with the
macro's chip enable high, and a write when its write enable is high too.
In a cycle with the chip enable low, the address, write data and write
enable are free.

Every SRAM of the engine (the ten of each slice and the six of the top)
sits behind a wrapper of its size, which drives the macro's clock pin
through a clock gate of its own. The gate's enable is the wrapper's chip
enable, the same net that drives the macro's ``ce_in``. Outside reset and
scan shift, a macro's clock pin therefore sees a rising edge in exactly the
cycles in which its chip enable is high. While the core reset is asserted
at the wrapper, and while ``scan_en`` is high, the gate is open and the
clock pin sees every edge. The chip enables are low in reset, so these
edges access nothing.

A macro that sees no edge keeps its read data, but the design must not
rely on it. Every consumer takes read data only in the cycle after its own
access, and the wrappers give no guarantee on read data at any other time.
The testbench drives each macro's read data unknown from the second cycle
after each access until the next access.

Each beat causes the accesses in the table below, and no others.

===============================  ==============================  ===========================
Beat                             SRAM                            Access
===============================  ==============================  ===========================
A_ROW (c, kb, i), zero clear     state SRAMs 0 to 3, active set  read of address 16kb + c,
                                                                 unless the key block is held
A_ROW (c, 0, i)                  value tile                      read of word 16 slot + c,
                                                                 unless held
A_ROW (c, 15, 15)                value tile                      write of D, word 16 slot + c
A_ROW (c, 15, 15)                partial tile                    writes of P_Q, words 2c and
                                                                 2c + 1
T_ROW (c, i)                     value tile                      read of word 16 slot + c,
                                                                 unless held
T_ROW (c, 15)                    value tile                      write of V_new, word 32 + c
MQ_ROW (c, i)                    value tile                      read of word 32 + c, unless
                                                                 held
MQ_ROW (c, i)                    partial tile                    read of word 2c + i / 8,
                                                                 unless held
MQ_ROW (c, 15)                   partial tile                    write of O, word 32 + c
C step 2c + e of key pair p      state SRAM p mod 4, active set  e = 0 and zero clear: read
                                                                 of address 16(p / 4) + c;
                                                                 e = 1: write of it
C step 2c + e                    value tile                      read of word 32 + c, unless
                                                                 held
V_COL of the slice               value tile                      write of word 16 slot + c
SWAP_IN of the slice's group     state SRAM p, inactive set      write of address a
SWAP_OUT of the slice's group    state SRAMs 0 to 3, inactive    read of the next address
                                 set
DRAIN of the slice               partial tile                    read of word 32 + the next
                                                                 output column
===============================  ==============================  ===========================

A word read as an operand is held, with its set and address or word, until
an event drops it, so that the rows that use the same word read it once.
The slice holds one key block, one value tile word and one partial tile
word. A beat whose word is held reads nothing, and a read replaces the held
word of its kind. The events that drop a held word are listed below, and a
reset drops all three.

* The key block is dropped by every C step and by every SWAP_IN of the
  slice's group. A_ROW beats with zero set neither read nor change it.
* The value tile word is dropped by a V_COL or a D or V_new write to the
  same word.
* The partial tile word is dropped by a DRAIN of the slice and by a P_Q or
  O write to the same word. A DRAIN in the beat of an MQ_ROW that reads
  leaves the new word held.

A beat's own reads and writes (A_ROW key block and value tile reads, T_ROW
and C step value tile reads, V_COL, SWAP_IN, SWAP_OUT and DRAIN) reach the
macros at the second rising edge after the beat is in the port register.
The MQ_ROW partial tile read, the C step state reads and writes and the
column writes come later, and all of them within 24 cycles, as section 8.3
gives. A column write waits while a beat's own access takes its tile.

Under the order of section 8.3, a chunk of nonzero state with no SWAP_IN in
its A rows reads each state SRAM of the active set 512 times (256 in phase
A, 256 in phase C) and writes it 256 times. It reads the value tile 1,072
times (16 in each of phases A, B1 and B2, 1,024 in phase C) and the
partial tile 32 times in phase B2, and it writes the value tile 32 times
and the partial tile 48 times. Each SWAP_IN in the A rows costs one more
read of the key block. The table below gives the reads and writes of each
SRAM of slice 5 in the testbench case ``slice_swap``, window by window. A
window runs from one chunk's first A row to the next chunk's, window 0
holds the beats before the first chunk, and a reset ends a window. Window 1
runs head A on set 1 while head B is swapped into set 0, window 2 runs
head B on set 0 while A is swapped out and in again, and window 3 runs A on
set 1 while B is swapped out and ends with A swapped out.

==============  ==========  ===========  ==========  ==========
SRAM            Window 0    Window 1     Window 2    Window 3
                (R / W)     (R / W)      (R / W)     (R / W)
==============  ==========  ===========  ==========  ==========
Set 0, SRAM p   0 / 0       0 / 256      849 / 256   256 / 0
Set 1, SRAM p   0 / 256     1,108 / 256  256 / 256   768 / 256
Value tile      0 / 16      1,072 / 48   1,072 / 48  1,072 / 32
Partial tile    0 / 0       48 / 48      48 / 48     48 / 48
==============  ==========  ===========  ==========  ==========

Every state SRAM of a set has the same counts in this case. The slice
testbench counts the accesses at each macro's pins and compares them with
the model's counts, window by window. A window of a state SRAM closes 25
cycles after the last C step on its set if that is later than the next
chunk's first A row, and a window that a reset ends is not compared.
