===================================================
Gated delta-rule state engine: design review
===================================================

1 Scope
=======

The plan was reviewed twice against the requirements by reviewers who had
no part in it. They worked concrete cases through it (area and pin counts,
budgets across boundaries and corners, clocks, power, and the design's own
hazards) and reported only faults that they could show. Findings R1 to R12
come from the first review and S1 to S5 from the second. Rows C1 to C5
are faults that the closure runs uncovered after the reviews. Each row gives the
failing case, its severity, the fix taken into the specification, the test
or run that covers it, and its result.

2 Findings
==========

The table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - high
     - With the carried state rounded to BF16, S = 1 + 2^-8 comes back as 1.0, updates of 2^-10 a chunk never land, and gamma_C = 0.9984 rounds to 1.0.
     - gamma_C S is one FP32 x FP32 multiply beside the dot-product array, with gamma_C sent as FP32, so the state is never rounded on the carry path.
     - Bench runs ``carry`` (a zero-decay, zero-beta chunk keeps the state bit for bit) and ``accum100``.
     - passed (slice-signoff-5 bench and accum100)
   * - R2
     - high
     - A core reset alone during a swap loses or doubles credits, and a swap-out count reset to full overruns the receiver.
     - ``swap_link`` output. The partner drops its counts while it is low, and the engine accepts and sends nothing then.
     - Bench run ``core_reset`` (reset during swap-out and during swap-in).
     - passed (slice-signoff-5 bench)
   * - R3
     - high
     - At about 3.2 W/mm2, feeds 40 um apart on sparse M7 give 3 to 4% of drop at the top alone.
     - Dense M6 and M7 straps (about 5 um a net), feeds at every chip M8 crossing every 20 um, drop shared as 0.5% in the slice and 2.5% in the top.
     - Sign-off ``ir`` at both levels.
     - passed: slice 0.34%, top 1.73% (engine-signoff-6)
   * - R4
     - medium
     - The Gram SRAM map needs 68 of 64 words, and an FP32 T row written over K K^T destroys rows not yet read.
     - T in BF16 written over its own consumed K K^T row, FP32 working rows in words 40 to 63.
     - Prep unit against the model. Bench run ``clamp`` (large off-diagonal Gram values).
     - passed (slice-signoff-5 bench)
   * - R5
     - medium
     - A reset of one domain breaks the APB handshake, so a write never issued is performed or one is repeated.
     - Each reset is synchronized into the other domain, both ends are cleared while either is in reset, and a pending access ends with ``apb_pslverr``.
     - Bench run ``apb_reset``.
     - passed (slice-signoff-5 bench)
   * - R6
     - medium
     - Gated flops never see their synchronous reset when the gate's enable is itself reset to idle.
     - The clock-gate wrapper holds the gate open in reset.
     - Four-state simulation after reset. Gate-level simulation from all ones at sign-off.
     - passed: four-state check (checks-7), gate-level runs from all ones at both levels
   * - R7
     - medium
     - A set is reused before its swap-out ends. A zero-state head after a one-chunk head overwrites unsaved state, and heads A, B, A read device memory before A is committed.
     - Per-set head tag, valid and dirty flags. No head starts on a set before its swap-out is committed, a credit means a committed word, and the same head skips both transfers.
     - Bench runs ``onechunk`` and ``heads``. Slice assertion that no swap-in write precedes the swap-out read of its address.
     - passed (slice-signoff-5 bench)
   * - R8
     - medium
     - A log-decay of minus infinity gives exp(-inf + inf) = NaN, two values of -2e38 overflow the prefix, and a positive value gives a factor above one.
     - Each log-decay is clamped to [-128, 0] at ingress.
     - Bench run ``clamp``.
     - passed (slice-signoff-5 bench)
   * - R9
     - medium
     - SRAM inputs need 50 ps of hold, and about 1,120 inputs a slice at up to five buffers each exceed 10% of cell area.
     - SRAM clock pins are clocked about 30 ps before the flops that drive them, and HB delay cells are allowed.
     - Hold-buffer share after routing. Flat timing at FF.
     - passed: 4.66% of cell area, flat hold +8.9 ps at FF (checks-7)
   * - R10
     - medium
     - The tree builder ignores latency set on slice clock ports, and puts SRAMs 150 ps early and the slices' flops 85 ps late.
     - Own trunk and pair taps, the tree builder on tap nets only, and the top's leaves delayed by the routed slice's latency.
     - Insertion and skew over both levels on flat timing.
     - passed: 461.3 ps, 48.1 ps of skew at SS (checks-7)
   * - R11
     - low
     - Phase C needs a different scale in every lane and a transposed gather of K.
     - Per-lane scale select and a two-column gather register behind the K SRAM.
     - Bench run ``workload`` (phase C results).
     - passed (slice-signoff-5 bench)
   * - R12
     - low
     - Six top macros do not fit side by side in a 60 um spine.
     - The macro stack and end regions are laid out first, and spine and die are sized from that layout.
     - Floorplan script and its check in CI.
     - passed (make ci, top-check)
   * - S1
     - high
     - The swap port cannot name the head of a word. With heads 1, 2, 1, 3 the partner loads head 1's state as head 3 and stores head 2's as head 1.
     - A STATE header with the head number precedes each swapped state, and a REQUEST word names the head that the engine wants.
     - Bench run ``heads`` (A, B, A, C).
     - passed (slice-signoff-5 bench)
   * - S2
     - high
     - Credits granted while ``swap_link`` is low are discarded, so no head is ever swapped in, and a swap-out count restarting from zero can never send.
     - ``swap_link`` rises in the first cycle after reset and swap-in credits are granted only after that. Swap-out uses a window of 32 words, and a head is committed when the window is full again.
     - Bench run ``core_reset``.
     - passed (slice-signoff-5 bench)
   * - S3
     - high
     - Head 5 three times in a row: run 2 waits for a whole swap and misses the chunk bound, and run 3 starts from the state of run 1.
     - A head equal to the active set's tag stays on that set with no transfer, and a head that runs on one set clears a matching tag on the other.
     - Bench run ``heads`` (5, 5, 5).
     - passed (slice-signoff-5 bench)
   * - S4
     - medium
     - Asynchronous reset assertion reaches synchronous logic of a running domain inside its setup window.
     - Two plain flops follow each reset synchronizer, and the last one alone drives synchronous resets and clock-gate enables.
     - Sign-off ``crossings``. Reset runs of the bench.
     - passed: crossings at both levels (engine-signoff-6), reset runs
   * - S5
     - medium
     - A core reset during swap-out leaves device memory with a mixture of old and new words.
     - The partner commits a head's state atomically after its last word. After a core reset the host resends every chunk after each head's last committed swap-out.
     - Bench run ``core_reset`` (the partner rolls back).
     - passed (slice-signoff-5 bench)
   * - C1
     - high
     - The route reports and the timing views were taken after extraction without reading it back, so the timer kept its earlier parasitics. The slice's views that the engine's sign-off reads held wire-free delays, and the top's route report showed hold at exactly its 25 ps repair margin.
     - The extraction is written and read back at both corners before every report and view.
     - Flat timing over both levels against the engine's sign-off with the slice's views.
     - passed: sign-off +72.8 ps setup and +11.3 ps hold, flat +53.1 ps and +8.9 ps (release 1.0)
   * - C2
     - medium
     - The slice was tested only under the top's schedule, and seven of its control mutants survived.
     - The slice has its own testbench from the slice boundary, and the rules that forbid every sequence showing a survivor (phase and row order, set changes between chunks, 32 steps a key pair, no DRAIN after a reset until the Mq rows have run again) are stated in the interface and asserted by the testbench.
     - Slice testbench, sign-off ``mutants``.
     - passed with C5: 17 of 20 control mutants (slice-access-mutants), after 13 of 20 in release 1.0
   * - C3
     - low
     - A hold margin of 25 ps at global route on the top's estimated wires put 6.05% of its cell area in hold buffers, where extraction read up to 13 ps less than the estimate.
     - A timing ECO on the extracted wires after routing, with the top's margin at global route lowered to 12 ps.
     - ECO stage, flat timing, sign-off ``slack``.
     - passed: hold buffers 3.44% of the top's area (release 1.0)
   * - C4
     - low
     - The sign-off n-well item names 5,648 wells without a tap, all in the MY slice copies, which hold 2,928 wells.
     - None in the design. An own check counts the wells and taps of every copy in the merged GDS.
     - ``make nwell-taps``.
     - passed: 732 wells with taps in each of the eight copies (release 1.0); the sign-off item stays open as a fault of the command
   * - C5
     - medium
     - A mutant that defeats an operand cache of the slice (the key block tag set from the wrong set or stuck, the partial tile tag never valid, the value tile tag dropped without a late write) changes no result at the ports. Each only reads a word again from its SRAM, which costs the SRAM power that the power and IR budgets count, and four of the seven surviving control mutants were of this kind.
     - The slice's SRAM accesses are specified beat by beat with the held words and what drops them (interface, section 8.4). The reference model counts every SRAM's reads and writes from those rules, and the slice testbench compares them with the counts at each macro's pins, window by window, in RTL and gate-level runs.
     - Slice testbench, sign-off ``faults`` (partial tile tag defeated), ``mutants``.
     - passed: the fault fails the bench on the partial tile's read count, and mutants 95, 97, 105 and 106 are caught (slice-access-mutants)
