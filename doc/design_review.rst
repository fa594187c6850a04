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
are faults that the closure runs uncovered after the reviews. The chunk
cycle monitor was reviewed in the same way when it was added: E1 to E4
come from the review of the plan's section on it, E5 to E11 from a review
of its specification, and C6 from writing its RTL. Their results come from
release 1.2. Revision B, the SRAM clock gates, was reviewed against the
requirements and the rest of the plan, and B1 to B3 come from that review.
Revision C, the area recovery, was reviewed against the requirements, the
rest of the plan and release 1.3's floorplan, grid and RTL widths, and A1
to A3 come from that review. Their results come from revision C's
working-build sign-off run (revc-signoff-1) until its release run.
Each row gives the failing case, its severity, the fix taken into the
specification, the test or run that covers it, and its result.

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
   * - E1
     - medium
     - With CYCLE_LIMIT at 8,000 and the last output word held back for good, a ``slow`` judged only at completion never sets, and CYCLES_LAST keeps the previous chunk's figure.
     - ``slow`` is set in the first cycle in which the running count of an open chunk goes above the limit. CYCLES_LAST and CYCLES_MAX change only at completion.
     - Engine bench: last output word held back past the limit, ``slow`` read while the chunk is open, then released.
     - passed: clamp chunk 3, ``slow`` set while its last word was held (change1-signoff-1 bench)
   * - E2
     - medium
     - On the nearest leaf, the new flops would stop with the solve unit's gated clock and miss a completion, or run 30 ps early on an SRAM leaf, and 70 new sinks would move the clock of the flops already on a leaf.
     - The monitor's flops take no clock gate and hang on ungated flop leaves of the north end, never on a gated leaf or an SRAM branch, delayed like the other top leaves.
     - Flat timing, insertion and skew scripts on the routed engine.
     - passed in release 1.2 on four ECO leaves of 14 to 50 flops within 7 ps of the north group at SS (change1-eco, change1-checks-1); not yet run with the monitor built by the top flow
   * - E3
     - low
     - A chunk held 70,000 cycles with CYCLE_LIMIT at 65,535 saturates at 65,535 and is not above the limit, and stored 16-bit header stamps would wrap and read 4,464.
     - A saturated count is above every limit. One counter for the oldest open chunk and a count of waiting headers, no stored stamps.
     - Engine bench: a chunk held past 65,535 cycles with the limit at 65,535.
     - passed: a last word held 66,538 cycles with the limit at 65,535 sets ``slow`` and reads 65,535 (change1-signoff-1 bench)
   * - E4
     - low
     - A reset value of 16,000 holds only at a width of 8, and a core reset that clears all four fields would set the limit to 0, so every chunk would be slow.
     - The reset value is 128,000 / DOT_WIDTH from the package, and a core reset returns every field to its reset value.
     - Engine bench: CYCLE_LIMIT read after each reset. Four-state check with the monitor's registers.
     - passed: 16,000 after each core reset, unchanged after an APB reset; four-state check reads the monitor's registers known (change1-checks-1)
   * - E5
     - medium
     - An APB reset that falls while a write of CYCLE_LIMIT is pending reaches the core through a synchronizer, so the write can land although the specification called the access aborted. The outcome of an access that meets a core reset, and the first access served after each reset, were not given.
     - Interface section 7 gives the edge from which each reset aborts an access, when a pending access ends with ``apb_pslverr``, and the first ``pclk`` edge at which an access is served after each reset.
     - Engine bench runs ``apb_reset`` and ``core_reset``.
     - passed: a write that meets an APB reset at its own edge lands, one an edge later does not; a read at the fourth pclk edge after a core reset ends with ``apb_pslverr`` and one at the fifth is served (change1-signoff-1 bench). Not run: an acknowledge that crosses before the core reset
   * - E6
     - medium
     - A chunk that set ``slow``, had it cleared and then had CYCLE_LIMIT lowered below its count was set again under one sentence and not under another.
     - A chunk sets ``slow`` at most once. A lowered limit sets it only if the chunk has not set it before.
     - Engine bench: limit lowered below a running count after a clear.
     - passed (change1-signoff-1 bench, ``apb_traffic``)
   * - E7
     - low
     - A limit written just below the running count gave three different edges for ``slow`` under three rules, so a bench could not check it to the edge.
     - The comparison is stated in the monitor's time: at edge u the count c(u - 2) is compared with the limit that stood before u.
     - Engine bench: the write of CYCLE_LIMIT forced at the crossing edge and one edge either side.
     - passed for the outcome at the crossing edge and one edge either side; the exact edge W + 1 of a lowered limit is not checked, since two accesses cannot be one cycle apart
   * - E8
     - low
     - In a netlist simulation with delays, a ``clk`` edge 150 ps before the ``pclk`` edge reaches the synchronizer after the request, so the access takes effect one edge early, which the timing rule did not allow.
     - The exact rule needs no ``clk`` edge within 250 ps of the ``pclk`` edge, which one of two neighbouring ``pclk`` edges always meets. Otherwise, and in silicon, the access can take effect one edge earlier or later.
     - Engine bench: each exact access starts on a ``pclk`` edge at least 250 ps clear of ``clk``.
     - passed (every run of change1-signoff-1 bench)
   * - E9
     - low
     - The bound of three open chunks rested on no port rule: the chunk input could take a header while both slots were held.
     - Interface section 3.1 states that ``chunk_ready`` stays low at a header while both slots are held.
     - Engine bench: the open chunks counted from the ports never exceed three.
     - passed (every run of change1-signoff-1 bench)
   * - E10
     - low
     - A swap-out whose credits never return, with no chunk after it, was said to set ``slow``, but no chunk is then open.
     - The specification says that only a chunk waiting for such a swap-out is reported, and that a stalled swap-out alone shows in SWAPS_OUT and STATUS.
     - Specification text. No bench run.
     - specification only
   * - E11
     - low
     - The outcome of a write to a read-only register and of an address that is not a multiple of four was not given.
     - A write to a read-only register has no effect and ends without ``apb_pslverr``. An address that is not a multiple of four has no register.
     - Engine bench run ``apb_traffic``.
     - passed (change1-signoff-1 bench, ``apb_traffic``)
   * - C6
     - medium
     - CYCLE_LIMIT takes 16 write data bits, but the bridge carried only ``apb_pwdata[1:0]`` across the clock crossing, so the plan's count of about 70 monitor flops left out the write path.
     - The bridge's held payload and its synchronizer carry write data bits 15:0, which takes 42 more flops.
     - Plan section 12.1. Engine bench writes of CYCLE_LIMIT with every bit set and clear.
     - passed: CYCLE_LIMIT written with every bit set and clear reads back (change1-signoff-1 bench)
   * - B1
     - medium
     - Each slice can pass its own sign-off at 62 mW, yet eight such slices and the top's floor of 57 mW, which holds no SRAM clock power at all, draw 553 mW against the engine's 550 mW.
     - Power targets by level that add up: each slice at most 60 mW and the top's own share at most 70 mW, so 8 x 60 + 70 = 550 mW.
     - The slice and engine sign-off power figures, against the power goals of the project's sign-off configurations (slice at most 60 mW, engine at most 550 mW), and the top's share computed from both runs in the release record.
     - passed in release 1.3: slice 52.24 mW (slice-signoff-11), engine 475.50 mW (engine-signoff-13), so the top's share is 57.55 mW
   * - B2
     - medium
     - A gate tied open clocks its macro in every cycle, as release 1.2 did, and passes every test, so all 86 gate mutants survive. A consumer that takes read data two cycles after its access also passes, because a gated macro keeps its data.
     - A bench monitor on every SRAM requires, outside reset and scan shift, an edge at the macro clock pin in exactly the cycles in which ``ce_in`` is high, counts the edges in each window, and drives read data unknown from the second cycle after each access.
     - ``tb/gdr_sram_clock_monitor.sv`` bound to all 86 SRAMs in the project's own bench runs, ``make bench-run`` and ``make sram-monitor`` on RTL and both netlists of each level. The sign-off's bench lists leave it out, since the sign-off's design check refuses a bench that binds into the design. Two planted faults (one gate held open, one consumer that takes read data a cycle late) that it must catch. Mutants on the gate lines.
     - passed in release 1.3: ``make sram-monitor`` over 64 runs (checks-11); both planted faults caught in slice-signoff-11 and engine-signoff-13. The slice's mutant draw set aside its gate held open (mutant 12) by the sign-off's rule, without proof. After the release, ``make sram-monitor`` also compares each slice SRAM's edges in every window with the access table
   * - B3
     - medium
     - A tree builder that balances the gate clock pins with the flops inside the 40 ps window leaves each macro pin about 25 ps after its flops instead of 30 ps before, which costs about 55 ps of hold at the 1,120 SRAM inputs of a slice and as much of the read path.
     - The gate branches are built from the project's own placed buffers and the tree builder runs on the flop leaves only. The window and the skew limit are judged at flop and macro clock pins, and the gates' lead is stated in the clock constraints.
     - The routed slice's gate arrival report (``make slice-gate-arrivals``), flat timing of gate and macro pin arrivals in both orientations, and the hold-buffer share.
     - passed in release 1.3: macro pins lead their earliest flops by 13.0 to 42.4 ps at SS and 4.3 to 41.9 ps at FF over 86 SRAMs, R0 and MY; hold buffers 4.37% (checks-11)
   * - A1
     - high
     - The requirements give the slice a starting utilization of 53%, and the floorplan check held the placed slice to 53% within 1.5 points, so a shrunk slice failed the project's own check and read as a departure from the requirements.
     - 53% is the starting utilization of the first floorplan, kept through release 1.3; revision C is the area recovery that follows it. The specification states revision C's utilization of 65% and its bounds (static drop and routing), the floorplan check takes 65% with its reason, and the locked outline figures stay as ceilings.
     - Specification section 7.1. The floorplan check on the placed slice, and its self-tests on a slice placed at 52.8% and at 72%, over the IR bound of 71.4%.
     - passed: 65.5% before the tree, ``make slice-check`` passes on the placed slice of revc-signoff-1's build, and both self-tests fail as required (selftest-3)
   * - A2
     - medium
     - The slice's drop lies in its M5 straps, vias and rails and grows with row density, so 0.37% on VSS at 52.8% would reach about 0.48% at 68%, and denser M5 straps had raised the clock latency over the 200 ps budget in the first floorplan's trials.
     - The drop is estimated from row density before the outline is fixed, the pitches stay and the M5 straps may widen, the latency is measured again against 200 ps, and above about 0.45% the utilization is lowered.
     - The run record of revision C (estimate beside measured drop), the slice sign-off's ir item and the own latency and window figures.
     - passed: estimate 0.457% at 65.2%, measured 0.39% on VDD and 0.30% on VSS; straps at 0.120 um, since 0.216 um pushed the window past 40 ps; latency 183.9 ps, window 38.6 ps at SS (revc-signoff-1)
   * - A3
     - medium
     - The spine was sized from the south end's buses, but its busiest cross-section lies beside the trunk group, where the broadcast, two pair returns, the trunk return and the swap-in words cross, about 1,250 nets against about 1,690 tracks at 38 um.
     - The spine's width comes from the nets counted at the trunk group against the tracks left on M3, M5 and M7, with the trunk group's box at no more than about 50% before the tree.
     - ``make top-spine-cut`` on the placed top, the trial global routes and their congestion at the trunk group in the run record of revision C.
     - passed: 46.44 um, 1,736 nets against 2,286 derated tracks, trunk group 30% full; global routing leaves 231 gcell edges over the derated capacity, each with free tracks, and detailed routing leaves no fault (revc-signoff-1); 42 um overflowed at the trunk group (revc-top-1 to 6)
