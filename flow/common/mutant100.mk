# =============================================================================
# mutant100.mk : state word hold of engine mutant 100, by model checking
# =============================================================================

# Mutant 100 of the engine's draw ties the op test in the load of
# u_slice0.u_state_word to 1, so the hold also loads on A rows that read
# their key block and on Mq rows that read their partial word. Only C steps
# with zero clear take the hold, through state_value at stage
# WORD_READ_STAGE+3. Step 2c of a pair loads the word it reads, and step
# 2c + 1 takes the word that step 2c left, so an extra load matters only when
# a row stands between the two steps. From state_value on, the product enters
# the post adder only for a C step at DOT_STAGE, and its sum lands only for
# live beats at POST_STAGE, so a hold that is equal at every such read leaves
# every output as it was.
#
# The proof splits at the broadcast with one rule: every odd C step with zero
# clear comes right after a C step with zero clear, counting compute beats
# only. The parity is the slice's own, cleared by a reset and by a KD_COL of
# even k. Three checks must end as listed:
#   slice      in a copy of the slice that holds the mutant's register beside
#              its own, the two are equal at every C step read, for every
#              stream that keeps the rule (exit 0)
#   loose      the same with rows allowed between the steps of a pair finds a
#              read that differs (exit 2)
#   sequencer  the launch register of the sequencer keeps the rule after a
#              reset, for any inputs (exit 0)
#
# The slice's state and tile banks are cut, so their read data are free in
# every cycle. Between the launch register and a slice's pins stand the trunk
# station and a pair station, plain flops with neither enable nor reset, and
# the pair stations undo the trunk's inversion. slice_reset_launch holds the
# core reset that the launch register saw, so every beat reaches the pins two
# cycles later together with its own reset. The core reset lasts at least 16
# cycles, which flushes whatever the stations held at power-up.
#
# The slice check runs the latches of the clock gates, so the clock toggles
# on every solver step, and 72 steps span 36 cycles, more than two passes
# through the stages up to the read. Besides the equality the induction
# asserts three facts that let it close: the compute clock runs while a beat
# is in flight, the slice's step parity equals the rule's, and the two
# registers agree once the last fetching C step has passed stage
# WORD_READ_STAGE+2 with no compute beat behind it.
MUTANT100_OUT           ?= $(BUILD)/mutants/100
MUTANT100_STUCK         ?= (stage[WORD_READ_STAGE+2].op == OP_C)
MUTANT100_SEQUENCER     ?= rtl/gdr_sequencer.sv
MUTANT100_DEPTH         ?= 72
MUTANT100_SECONDS       ?= 900
MUTANT100_DIR            = $(shell realpath -m $(MUTANT100_OUT))
MUTANT100_STUCK_PATTERN  = $(subst .,\.,$(subst [,\[,$(subst ],\],$(MUTANT100_STUCK))))
MUTANT100_COPY           = $(MUTANT100_DIR)/src/gdr_slice.sv
MUTANT100_MODELS         = $(abspath models/gdr_sram_access.sv models/fakeram_256x64.sv models/fakeram7_64x256.sv \
                             models/ICGx1_ASAP7_75t_L.sv)
MUTANT100_SLICE_RTL      = $(abspath $(filter-out rtl/gdr_slice.sv,$(shell $(PYTHON) -c \
                             'import json; print(" ".join(json.load(open("designs/gdr_slice.json"))["files"]))')))
MUTANT100_SEQUENCER_RTL  = $(abspath rtl/gdr_pkg.sv rtl/gdr_sequencer_sets.sv $(MUTANT100_SEQUENCER))

.PHONY: mutant100-proof selftest-mutant100

# -----------------------------------------------------------------------------
# Rule and wrappers
# -----------------------------------------------------------------------------
# The rule samples the beat as a slice port register does.
define MUTANT100_RULE_TEXT
module gdr_step_rule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [23:0] ctrl,
  output logic        count_odd,
  output logic        pending,
  output logic        broken
);
  logic        rst_q;
  logic        valid_q;
  logic [23:0] ctrl_q;
  logic        c_step;
  logic        restart;
  logic        compute;
  logic        zero;
  logic        odd;
  logic        last_clear;

  always_ff @(posedge clk) begin
    rst_q   <= rst_n;
    valid_q <= valid;
    ctrl_q  <= ctrl;
  end

  assign c_step  = valid_q & ctrl_q[3];
  assign restart = valid_q & (ctrl_q[2:0] == 3'd4) & !ctrl_q[7];
  assign compute = c_step | (valid_q & ((ctrl_q[2:0] == 3'd1) | (ctrl_q[2:0] == 3'd2) | (ctrl_q[2:0] == 3'd3)));
  assign zero    = ctrl_q[5];
  assign odd     = c_step & !restart & count_odd;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count_odd  <= 1'b0;
      last_clear <= 1'b0;
    end else begin
      if (c_step) begin
        count_odd <= !odd;
      end else if (restart) begin
        count_odd <= 1'b0;
      end
      if (compute) begin
        last_clear <= c_step & !zero;
      end
    end
  end

  assign pending = count_odd & last_clear;
  assign broken  = rst_q & odd & !zero & !last_clear;
endmodule
endef
export MUTANT100_RULE_TEXT

# Ports of the slice copy for the checks
define MUTANT100_PORTS_TEXT
  output logic                  word_read,
  output logic                  words_equal,
  output logic                  early_idle,
  output logic                  pipeline_stalled,
  output logic                  step_odd
endef
export MUTANT100_PORTS_TEXT

# Flags behind those ports
define MUTANT100_FLAGS_TEXT

  always_comb begin
    early_idle       = 1'b1;
    pipeline_stalled = 1'b0;
    for (int n = 1; n <= POST_STAGE; n++) begin
      if (live[n] && n <= WORD_READ_STAGE + 2) begin
        early_idle = 1'b0;
      end
      if (live[n] && !compute_enable) begin
        pipeline_stalled = 1'b1;
      end
    end
  end

  assign word_read   = live[WORD_READ_STAGE+3] & (stage[WORD_READ_STAGE+3].op == OP_C) & !stage[WORD_READ_STAGE+3].zero;
  assign words_equal = state_word_mutant == state_word;
  assign step_odd    = step_count[0];
endef
export MUTANT100_FLAGS_TEXT

# Both registers stand for one flop of the mutant, so they power up equal.
define MUTANT100_SLICE_TEXT
module gdr_slice_stream (
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         bcast_valid,
  input  logic [23:0]  bcast_ctrl,
  input  logic [255:0] bcast_data,
  input  logic         test_mode,
  input  logic [3:0]   scan_in
);
  logic       clk = 1'b0;
  logic [1:0] reset_seen = 2'b00;
  logic       word_read;
  logic       words_equal;
  logic       early_idle;
  logic       pipeline_stalled;
  logic       step_odd;
  logic       count_odd;
  logic       pending;
  logic       broken;

  always @($$global_clock) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | !rst_n};
  end

  gdr_slice u_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (slice_id),
    .bcast_valid      (bcast_valid),
    .bcast_ctrl       (bcast_ctrl),
    .bcast_data       (bcast_data),
    .result_valid     (),
    .result_data      (),
    .swap_valid       (),
    .swap_data        (),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (),
    .word_read        (word_read),
    .words_equal      (words_equal),
    .early_idle       (early_idle),
    .pipeline_stalled (pipeline_stalled),
    .step_odd         (step_odd)
  );

  gdr_step_rule u_rule (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (bcast_valid),
    .ctrl      (bcast_ctrl),
    .count_odd (count_odd),
    .pending   (pending),
    .broken    (broken)
  );

  initial begin
    assume (words_equal);
  end

  always_comb begin
    assume (!broken);
    if (reset_seen[1]) begin
      assert (!(word_read & !words_equal));
`ifndef READS_ONLY
      assert (!(pending & early_idle & !words_equal));
      assert (!pipeline_stalled);
      assert (step_odd == count_odd);
`endif
    end
  end
endmodule
endef
export MUTANT100_SLICE_TEXT

# The launch register's beats meet slice_reset_launch, one cycle behind rst_n.
define MUTANT100_SEQUENCER_TEXT
module gdr_sequencer_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         header_valid,
  input  logic         header_slot,
  input  logic [15:0]  header_head,
  input  logic         header_zero,
  input  logic         header_last,
  input  logic         gram_loaded,
  input  logic         qk_loaded,
  input  logic         loaded_slot,
  input  logic         v_valid,
  input  logic [255:0] v_data,
  input  logic [6:0]   v_column,
  input  logic         v_slot,
  input  logic         prep_busy,
  input  logic         prep_done,
  input  logic [255:0] gram_rdata,
  input  logic [255:0] scaled_row,
  input  logic [31:0]  gamma_c,
  input  logic         drain_ok,
  input  logic         word_sent,
  input  logic         out_cmd_request,
  input  logic         out_cmd_group,
  input  logic         out_read_done,
  input  logic         out_commit,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [10:0]  in_word,
  input  logic         in_done
);
  logic        bcast_valid;
  logic [23:0] bcast_ctrl;
  logic        reset_launch;
  logic [2:0]  reset_seen = 3'b000;
  logic        broken;

  gdr_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_free         (),
    .header_valid      (header_valid),
    .header_slot       (header_slot),
    .header_head       (header_head),
    .header_zero       (header_zero),
    .header_last       (header_last),
    .gram_loaded       (gram_loaded),
    .qk_loaded         (qk_loaded),
    .loaded_slot       (loaded_slot),
    .v_valid           (v_valid),
    .v_data            (v_data),
    .v_column          (v_column),
    .v_slot            (v_slot),
    .v_take            (),
    .prep_start        (),
    .prep_slot         (),
    .prep_busy         (prep_busy),
    .prep_done         (prep_done),
    .prep_owner        (),
    .prep_owner_slot   (),
    .read_slot         (),
    .k_read            (),
    .k_read_addr       (),
    .q_read            (),
    .q_read_addr       (),
    .gram_read         (),
    .gram_read_addr    (),
    .gram_rdata        (gram_rdata),
    .kd_select         (),
    .kd_odd            (),
    .token             (),
    .upper_half        (),
    .gather_shift      (),
    .gather_lane       (),
    .scale_load        (),
    .scale_index       (),
    .gram_word         (),
    .scaled_row        (scaled_row),
    .gamma_c           (gamma_c),
    .drain_issue       (),
    .drain_ok          (drain_ok),
    .word_sent         (word_sent),
    .out_start         (),
    .out_head          (),
    .out_cmd_request   (out_cmd_request),
    .out_cmd_group     (out_cmd_group),
    .out_cmd_take      (),
    .out_read_done     (out_read_done),
    .out_commit        (out_commit),
    .in_start          (),
    .in_head           (),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_word           (in_word),
    .in_take           (),
    .in_done           (in_done),
    .bcast_valid       (bcast_valid),
    .bcast_ctrl        (bcast_ctrl),
    .bcast_data        (),
    .status_busy       (),
    .status_active_set (),
    .status_valid      (),
    .status_dirty      (),
    .tag0              (),
    .tag1              (),
    .chunk_done        ()
  );

  always_ff @(posedge clk) begin
    reset_launch <= rst_n;
    reset_seen   <= {reset_seen[1:0], reset_seen[0] | !rst_n};
  end

  gdr_step_rule u_rule (
    .clk       (clk),
    .rst_n     (reset_launch),
    .valid     (bcast_valid),
    .ctrl      (bcast_ctrl),
    .count_odd (),
    .pending   (),
    .broken    (broken)
  );

  always_comb begin
    if (reset_seen[2]) begin
      assert (!broken);
    end
  end
endmodule
endef
export MUTANT100_SEQUENCER_TEXT

# -----------------------------------------------------------------------------
# One model check: job file, run and verdict
# -----------------------------------------------------------------------------
# $(1) name, $(2) options, $(3) engine, $(4) read of the RTL, $(5) wrapper
# defines, $(6) top, $(7) files with the rule and the wrapper last, $(8) the
# exit that passes (0 proved, 2 failed)
#
# The stage arrays are read as memories with a write port per stage, so they
# are mapped to flops before the solver sees them. A PDR trace is not kept,
# because the witness converter stops on inputs of this model that it cannot
# name, and would turn a found failure into an error.
mutant100_check = \
  rm -rf $(MUTANT100_DIR)/$(1) && mkdir -p $(MUTANT100_DIR)/$(1) && cd $(MUTANT100_DIR)/$(1) && \
  printf '%s\n' '[options]' $(2) 'timeout $(MUTANT100_SECONDS)' 'aigsmt none' '' '[engines]' '$(3)' '' '[script]' \
    'plugin -i slang' '$(4)' 'read_verilog -sv -formal $(5) gdr_step_rule.sv $(6).sv' 'prep -top $(6)' \
    'cutpoint -blackbox' 'flatten' 'memory_map' 'opt -full' 'splitcells' 'opt_clean' '' \
    '[files]' $(7) > $(1).sby && \
  { start=$$(date +%s); sby -f $(1).sby > run.log 2>&1; status=$$?; \
    echo "$(1): $$(grep -h 'DONE (' run.log | tail -n 1 | sed 's/.*DONE (//; s/)$$//') ($$(( $$(date +%s) - start )) s)"; \
    grep -h 'failed assertion' run.log | head -n 1 | sed 's/.*failed assertion [^ ]* at /  failed at /'; \
    test $$status -eq $(8) || { tail -n 5 run.log; echo "mutant100-proof: FAIL, $(1) ended with exit $$status where $(8) passes, log in $(MUTANT100_DIR)/$(1)"; exit 1; }; }

MUTANT100_SLICE_READ     = read_slang --ignore-assertions --blackboxed-module gdr_state_bank --blackboxed-module gdr_tile_bank \
  $(notdir $(MUTANT100_SLICE_RTL) $(MUTANT100_MODELS)) gdr_slice.sv --top gdr_slice
MUTANT100_SLICE_FILES    = $(MUTANT100_SLICE_RTL) $(MUTANT100_MODELS) $(MUTANT100_COPY)
MUTANT100_SEQUENCER_READ = read_slang --ignore-assertions $(notdir $(MUTANT100_SEQUENCER_RTL)) --top gdr_sequencer

# -----------------------------------------------------------------------------
# Slice copy and the three checks
# -----------------------------------------------------------------------------
# The mutant's register is the RTL's u_state_word with MUTANT100_STUCK tied
# to 1, placed after it in the copy.
mutant100-proof:
	@rm -rf $(MUTANT100_DIR) && mkdir -p $(MUTANT100_DIR)/src
	@printf '%s\n' "$$MUTANT100_RULE_TEXT" > $(MUTANT100_DIR)/src/gdr_step_rule.sv
	@printf '%s\n' "$$MUTANT100_SLICE_TEXT" > $(MUTANT100_DIR)/src/gdr_slice_stream.sv
	@printf '%s\n' "$$MUTANT100_SEQUENCER_TEXT" > $(MUTANT100_DIR)/src/gdr_sequencer_stream.sv
	@printf '%s\n' "$$MUTANT100_PORTS_TEXT" > $(MUTANT100_DIR)/src/ports.txt
	@sed -n '/^  ) u_state_word ($$/,/^  );$$/p' rtl/gdr_slice.sv > $(MUTANT100_DIR)/src/state_word.txt
	@test "$$(grep -c '$(MUTANT100_STUCK_PATTERN)' $(MUTANT100_DIR)/src/state_word.txt)" = 1 \
	  || { echo "mutant100-proof: FAIL, the load of u_state_word in rtl/gdr_slice.sv does not hold $(MUTANT100_STUCK) once"; exit 1; }
	@sed 's/u_state_word (/u_state_word_mutant (/; s/(state_word)/(state_word_mutant)/; s/$(MUTANT100_STUCK_PATTERN)/1'"'"'b1/' \
	  $(MUTANT100_DIR)/src/state_word.txt > $(MUTANT100_DIR)/src/state_word_mutant.txt
	@test "$$(diff $(MUTANT100_DIR)/src/state_word.txt $(MUTANT100_DIR)/src/state_word_mutant.txt | grep -c '^>')" = 3 \
	  && test "$$(grep -c "1'b1" $(MUTANT100_DIR)/src/state_word_mutant.txt)" = 1 \
	  || { echo "mutant100-proof: FAIL, the mutant's register did not take its three changes"; exit 1; }
	@{ printf '\n%s\n\n%s\n%s\n' '  logic [63:0] state_word_mutant;' '  gdr_slice_hold #(' '    .WIDTH (64)'; \
	   cat $(MUTANT100_DIR)/src/state_word_mutant.txt; printf '%s\n' "$$MUTANT100_FLAGS_TEXT"; } > $(MUTANT100_DIR)/src/harness.txt
	@sed -e '/^  output logic \[3:0\]            scan_out$$/{s/$$/,/;r $(MUTANT100_DIR)/src/ports.txt' -e '}' \
	  -e '/^    \.q       (state_word)$$/{n;r $(MUTANT100_DIR)/src/harness.txt' -e '}' rtl/gdr_slice.sv > $(MUTANT100_COPY)
	@test "$$(diff rtl/gdr_slice.sv $(MUTANT100_COPY) | grep -c '^<')" = 1 \
	  && test "$$(grep -c 'u_state_word_mutant (' $(MUTANT100_COPY))" = 1 \
	  || { echo "mutant100-proof: FAIL, the copy of rtl/gdr_slice.sv did not take the mutant's register"; exit 1; }
	@$(call mutant100_check,slice,'mode prove' 'depth $(MUTANT100_DEPTH)' 'multiclock on',smtbmc yices,$(MUTANT100_SLICE_READ),,gdr_slice_stream,$(MUTANT100_SLICE_FILES) $(MUTANT100_DIR)/src/gdr_step_rule.sv $(MUTANT100_DIR)/src/gdr_slice_stream.sv,0)
	@mkdir -p $(MUTANT100_DIR)/src/loose
	@sed 's/^      if (compute) begin$$/      if (c_step) begin/' $(MUTANT100_DIR)/src/gdr_step_rule.sv > $(MUTANT100_DIR)/src/loose/gdr_step_rule.sv
	@test "$$(diff $(MUTANT100_DIR)/src/gdr_step_rule.sv $(MUTANT100_DIR)/src/loose/gdr_step_rule.sv | grep -c '^>')" = 1 \
	  || { echo "mutant100-proof: FAIL, the loose rule did not take its change"; exit 1; }
	@$(call mutant100_check,loose,'mode bmc' 'depth $(MUTANT100_DEPTH)' 'multiclock on',smtbmc yices,$(MUTANT100_SLICE_READ),-D READS_ONLY,gdr_slice_stream,$(MUTANT100_SLICE_FILES) $(MUTANT100_DIR)/src/loose/gdr_step_rule.sv $(MUTANT100_DIR)/src/gdr_slice_stream.sv,2)
	@$(call mutant100_check,sequencer,'mode prove',abc pdr,$(MUTANT100_SEQUENCER_READ),,gdr_sequencer_stream,$(MUTANT100_SEQUENCER_RTL) $(MUTANT100_DIR)/src/gdr_step_rule.sv $(MUTANT100_DIR)/src/gdr_sequencer_stream.sv,0)
	@echo "mutant100-proof: PASS, logs in $(MUTANT100_DIR)"

# -----------------------------------------------------------------------------
# Self-test: the fetch test of the same load stuck at 1, which every odd C
# step reaches, and a sequencer with short phases that plans an Mq row in
# each free beat of phase C
# -----------------------------------------------------------------------------
MUTANT100_ROWS = $(SELFTEST_OUT)/mutant100/rows_sequencer.sv

selftest-mutant100:
	@mkdir -p $(SELFTEST_OUT)/mutant100
	@$(call EXPECT_FAILURE,mutant100-reachable,^mutant100-proof: FAIL. slice ended with exit 2 where 0 passes) \
	  $(MAKE) --no-print-directory mutant100-proof 'MUTANT100_STUCK=stage[WORD_READ_STAGE+2].fetch' \
	  MUTANT100_OUT=$(SELFTEST_OUT)/mutant100/reachable
	@sed -e "s/count == 12'd4095/count == 12'd1/" -e "s/count\[7:0\] == 8'd255/count[7:0] == 8'd1/" \
	  -e "/^      PLAN_STEP: begin$$/,/^      default: begin$$/s/plan\.free = 1'b1;/plan.dop = DOP_MQ_ROW;/" \
	  rtl/gdr_sequencer.sv > $(MUTANT100_ROWS)
	@test "$$(diff rtl/gdr_sequencer.sv $(MUTANT100_ROWS) | grep -c '^>')" = 5 \
	  || { echo "$@: the sequencer copy did not take its five changes"; exit 1; }
	@$(call EXPECT_FAILURE,mutant100-rows-in-steps,^mutant100-proof: FAIL. sequencer ended with exit 2 where 0 passes) \
	  $(MAKE) --no-print-directory mutant100-proof MUTANT100_SEQUENCER=$(MUTANT100_ROWS) MUTANT100_OUT=$(SELFTEST_OUT)/mutant100/rows
