# =============================================================================
# mutants.mk : equivalence proof of slice mutant 19
# =============================================================================

# Mutant 19 of the slice's sign-off forces bit 0 of the leading-zero count
# that reaches the bit 4 test of u_dot_array.gen_level[1].gen_pair[2].u_add,
# so a count of 22 reads 23. The mutation is written into a copy of the adder
# in the build folder, and three checks must end as listed:
#   free     the copy differs from the RTL adder on free inputs (exit 1)
#   netlist  the synthesized copy equals the copy (exit 0)
#   context  between the products of lanes 4 and 5, which are the only
#            drivers of that adder, the copy equals the RTL (exit 0)
# The adder has no reset, so the first four ticks after power-up go unseen.
MUTANT19_OUT      ?= $(BUILD)/mutants/19
MUTANT19_BIT      ?= 4
MUTANT19_DIR       = $(shell realpath -m $(MUTANT19_OUT))
MUTANT19_LIBS      = $(call cell_libs,SS)
MUTANT19_LIB_FLAGS = $(foreach lib,$(MUTANT19_LIBS),--lib $(lib))
MUTANT19_PRODUCT   = $(abspath rtl/gdr_bf16_product.sv)
MUTANT19_ADDER     = $(abspath rtl/gdr_fp32_add.sv)
MUTANT19_COPY      = $(MUTANT19_DIR)/src/gdr_fp32_add.sv
MUTANT19_PAIR      = $(MUTANT19_DIR)/src/gdr_dot_pair.sv

.PHONY: mutant19-proof selftest-mutant19

# Lanes 4 and 5 of gdr_dot_array as they meet at level 1, pair 2
define MUTANT19_PAIR_TEXT
module gdr_dot_pair (
  input  logic        clk,
  input  logic [15:0] x4,
  input  logic [15:0] y4,
  input  logic [15:0] x5,
  input  logic [15:0] y5,
  output logic [31:0] sum
);
  logic [31:0] product4;
  logic [31:0] product5;
  gdr_bf16_product u_product4 (.clk(clk), .a(x4), .b(y4), .product(product4));
  gdr_bf16_product u_product5 (.clk(clk), .a(x5), .b(y5), .product(product5));
  gdr_fp32_add u_add (.clk(clk), .a(product4), .b(product5), .sum(sum));
endmodule
endef
export MUTANT19_PAIR_TEXT

# -----------------------------------------------------------------------------
# One proof: reference, netlist, job and verdict
# -----------------------------------------------------------------------------
# $(1) name, $(2) top, $(3) reference sources, $(4) netlist sources,
# $(5) the exit that passes (0 equivalent, 1 not equivalent)
mutant19_proof = \
  rm -rf $(MUTANT19_DIR)/$(1) && mkdir -p $(MUTANT19_DIR)/$(1)/in && cd $(MUTANT19_DIR)/$(1) && \
  $(SYNTH) ref --top $(2) $(MUTANT19_LIB_FLAGS) -o in/ref.v --findings in/ref.findings $(3) > ref.log 2>&1 && \
  $(SYNTH) --top $(2) $(MUTANT19_LIB_FLAGS) --same-polarity --threads $(THREADS) -o in/net.v $(4) > synth.log 2>&1 && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "liberty_files: [$$(printf "'%s', " $(MUTANT19_LIBS) | sed 's/, $$//')]"; \
    echo "mode: settled"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: 900"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; \
    echo "trace_vcd: 'difference.vcd'"; } > job.yaml && \
  { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
    echo "$(1): $$(grep -h 'Verdict:' eqcheck.log run.log | head -n 1 | sed 's/.*Verdict: //')"; \
    test $$status -eq $(5) || { tail -n 5 run.log; echo "mutant19-proof: FAIL, $(1) ended with exit $$status where $(5) passes, log in $(MUTANT19_DIR)/$(1)"; exit 1; }; }

# -----------------------------------------------------------------------------
# Mutant copy, context and the three checks
# -----------------------------------------------------------------------------
mutant19-proof:
	@rm -rf $(MUTANT19_DIR) && mkdir -p $(MUTANT19_DIR)/src
	@sed 's/^      if (total_2\[bit_index\]) begin$$/      if (bit_index == $(MUTANT19_BIT)) leading_zeros[0] = 1'"'"'b1;\n&/' \
	  $(MUTANT19_ADDER) > $(MUTANT19_COPY)
	@test "$$(diff $(MUTANT19_ADDER) $(MUTANT19_COPY) | grep -c '^>')" = 1 \
	  || { echo "mutant19-proof: FAIL, the mutation did not apply once to $(MUTANT19_ADDER)"; exit 1; }
	@printf '%s\n' "$$MUTANT19_PAIR_TEXT" > $(MUTANT19_PAIR)
	@$(call mutant19_proof,free,gdr_fp32_add,$(MUTANT19_ADDER),$(MUTANT19_COPY),1)
	@$(call mutant19_proof,netlist,gdr_dot_pair,$(MUTANT19_PRODUCT) $(MUTANT19_COPY) $(MUTANT19_PAIR),$(MUTANT19_PRODUCT) $(MUTANT19_COPY) $(MUTANT19_PAIR),0)
	@$(call mutant19_proof,context,gdr_dot_pair,$(MUTANT19_PRODUCT) $(MUTANT19_ADDER) $(MUTANT19_PAIR),$(MUTANT19_PRODUCT) $(MUTANT19_COPY) $(MUTANT19_PAIR),0)
	@echo "mutant19-proof: PASS, logs in $(MUTANT19_DIR)"

# -----------------------------------------------------------------------------
# Self-test: the same stuck bit at the bit 13 test, which products reach
# -----------------------------------------------------------------------------
selftest-mutant19:
	@mkdir -p $(SELFTEST_OUT)
	@$(call EXPECT_FAILURE,mutant19-reachable,^mutant19-proof: FAIL. context ended with exit 1 where 0 passes) \
	  $(MAKE) --no-print-directory mutant19-proof MUTANT19_BIT=13 MUTANT19_OUT=$(SELFTEST_OUT)/mutant19
