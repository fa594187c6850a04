# =============================================================================
# logic.mk : change 1 logic patch for the routed top
# =============================================================================

CHANGE1_SYNTH_DIR  = $(CHANGE1_BUILD)/synth
CHANGE1_DIFF_DIR   = $(CHANGE1_BUILD)/diff
CHANGE1_LOGIC_LOGS = $(CHANGE1_BUILD)/logs

# The design file names the patched copy under build/, so those files are
# taken from this build folder instead.
CHANGE1_LOGIC_RTL = $(patsubst build/%,$(BUILD)/%,$(CHANGE1_RTL))

# Routed release 1.1 top, after its timing ECO
CHANGE1_BASE_DB      = $(TOP_BUILD)/9_eco.odb
CHANGE1_BASE_NETLIST = $(TOP_BUILD)/9_eco.v

# Equivalence settings of every job: scan held off, scan outputs left out
CHANGE1_EQUIV_ENV = env EQUIV_TOP=$(TOP_NAME) EQUIV_LIBS="$(TOP_LIBS)" EQUIV_BLACKBOX=gdr_slice \
                    EQUIV_SCAN_OUT=scan_out EQUIV_CLOCKS="clk pclk" EQUIV_HELD="scan_en test_mode" \
                    EQUIV_THREADS=$(THREADS)

.PHONY: change1-synth change1-diff change1-diff-check

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, settings of top-synth
# -----------------------------------------------------------------------------
change1-synth: change1-src slice-views
	@mkdir -p $(CHANGE1_SYNTH_DIR) $(CHANGE1_LOGIC_LOGS)
	@$(STAGE) --name change1-synth --stamp $(CHANGE1_SYNTH_DIR)/stamp --log $(CHANGE1_LOGIC_LOGS)/1_synth.log \
	  --inputs $(CHANGE1_LOGIC_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/platform.mk $(wildcard $(TOP_SLICE_LIB)) \
	  --outputs $(CHANGE1_SYNTH_DIR)/$(TOP_NAME).v $(CHANGE1_SYNTH_DIR)/registers.txt \
	  -- env SYNTH_TOP=$(TOP_NAME) SYNTH_OUT=$(CHANGE1_SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	     SYNTH_FILES="$(CHANGE1_LOGIC_RTL)" SYNTH_SDC="$(TOP_SDC)" SYNTH_LIBS="$(TOP_LIBS)" \
	     SYNTH_LEFS="$(ALL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	     $(CHANGE1_SYNTH)
	@$(CHANGE1_SYNTH_SUMMARY) $(CHANGE1_LOGIC_LOGS)/1_synth.log

# -----------------------------------------------------------------------------
# Changed points and the patch
# -----------------------------------------------------------------------------
# The equivalence checker finds the points, register by register, between
# the new netlist and the routed one, whose flops hold the same polarity.
# The RTL cannot be the golden of that search (Tools of the flow, section 4).
change1-diff: change1-synth top-eco
	@mkdir -p $(CHANGE1_DIFF_DIR)
	@$(STAGE) --name change1-points --stamp $(CHANGE1_DIFF_DIR)/points.stamp --log $(CHANGE1_LOGIC_LOGS)/2_points.log \
	  --inputs $(CHANGE1_SYNTH_DIR)/$(TOP_NAME).v $(CHANGE1_BASE_NETLIST) tools/change1_equiv.sh $(TOP_LIBS) \
	  --outputs $(CHANGE1_DIFF_DIR)/points/points.json \
	  -- $(CHANGE1_EQUIV_ENV) EQUIV_JOB=points EQUIV_DIR=$(CHANGE1_DIFF_DIR)/points \
	     EQUIV_GOLDEN=$(CHANGE1_SYNTH_DIR)/$(TOP_NAME).v EQUIV_NETLIST=$(CHANGE1_BASE_NETLIST) \
	     $(CHANGE1_EQUIV)
	@tail -1 $(CHANGE1_LOGIC_LOGS)/2_points.log
	@$(STAGE) --name change1-diff --stamp $(CHANGE1_DIFF_DIR)/stamp --log $(CHANGE1_LOGIC_LOGS)/3_diff.log \
	  --inputs $(CHANGE1_SYNTH_DIR)/$(TOP_NAME).v $(CHANGE1_BASE_NETLIST) $(CHANGE1_DIFF_DIR)/points/points.json \
	           flow/change1/logic_diff.py flow/top/config.mk $(TOP_LIBS) \
	  --outputs $(CHANGE1_DIFF_DIR)/patch.tcl $(CHANGE1_DIFF_DIR)/logic_diff.rpt \
	  -- $(call change1_diff,$(CHANGE1_DIFF_DIR))
	@tail -1 $(CHANGE1_LOGIC_LOGS)/3_diff.log

# Patch and report into a folder, also for the self-test with a gate left out
change1_diff = $(PYTHON) flow/change1/logic_diff.py \
  --new-netlist $(CHANGE1_SYNTH_DIR)/$(TOP_NAME).v --old-netlist $(CHANGE1_BASE_NETLIST) \
  --points $(CHANGE1_DIFF_DIR)/points/points.json --libs $(TOP_LIBS) --max-fanout $(TOP_MAX_FANOUT) \
  --patch $(1)/patch.tcl --report $(1)/logic_diff.rpt

# -----------------------------------------------------------------------------
# Proof of the patch in a scratch session
# -----------------------------------------------------------------------------
# The patched netlist is proved against the patched RTL, then register by
# register against the new netlist, as the sign-off equivalence takes it.
CHANGE1_CHECK_PATCH ?= $(CHANGE1_DIFF_DIR)/patch.tcl
CHANGE1_CHECK_DIR   ?= $(CHANGE1_BUILD)/check

change1-diff-check: change1-diff
	@mkdir -p $(CHANGE1_CHECK_DIR)
	@$(STAGE) --name change1-apply --stamp $(CHANGE1_CHECK_DIR)/apply.stamp --log $(CHANGE1_CHECK_DIR)/apply.log \
	  --inputs $(CHANGE1_BASE_DB) $(CHANGE1_CHECK_PATCH) flow/change1/apply_patch.tcl \
	  --outputs $(CHANGE1_CHECK_DIR)/patched.v \
	  -- env CHANGE1_DB=$(CHANGE1_BASE_DB) CHANGE1_PATCH=$(CHANGE1_CHECK_PATCH) CHANGE1_OUT=$(CHANGE1_CHECK_DIR)/patched.v \
	     $(CHANGE1_PNR) flow/change1/apply_patch.tcl
	@grep "^apply_patch:" $(CHANGE1_CHECK_DIR)/apply.log
	@$(STAGE) --name change1-proof --stamp $(CHANGE1_CHECK_DIR)/proof.stamp --log $(CHANGE1_CHECK_DIR)/proof.log \
	  --inputs $(CHANGE1_LOGIC_RTL) $(CHANGE1_CHECK_DIR)/patched.v tools/change1_equiv.sh $(TOP_LIBS) \
	  --outputs $(CHANGE1_CHECK_DIR)/proof/report.json \
	  -- $(CHANGE1_EQUIV_ENV) EQUIV_JOB=proof EQUIV_DIR=$(CHANGE1_CHECK_DIR)/proof \
	     EQUIV_RTL="$(CHANGE1_LOGIC_RTL)" EQUIV_NETLIST=$(CHANGE1_CHECK_DIR)/patched.v \
	     EQUIV_HINTS=$(CHANGE1_SYNTH_DIR)/stages $(CHANGE1_EQUIV)
	@tail -1 $(CHANGE1_CHECK_DIR)/proof.log
	@$(STAGE) --name change1-paired --stamp $(CHANGE1_CHECK_DIR)/paired.stamp --log $(CHANGE1_CHECK_DIR)/paired.log \
	  --inputs $(CHANGE1_SYNTH_DIR)/$(TOP_NAME).v $(CHANGE1_CHECK_DIR)/patched.v tools/change1_equiv.sh $(TOP_LIBS) \
	  --outputs $(CHANGE1_CHECK_DIR)/paired/report.json \
	  -- $(CHANGE1_EQUIV_ENV) EQUIV_JOB=paired EQUIV_DIR=$(CHANGE1_CHECK_DIR)/paired \
	     EQUIV_GOLDEN=$(CHANGE1_SYNTH_DIR)/$(TOP_NAME).v EQUIV_NETLIST=$(CHANGE1_CHECK_DIR)/patched.v $(CHANGE1_EQUIV)
	@tail -1 $(CHANGE1_CHECK_DIR)/paired.log
