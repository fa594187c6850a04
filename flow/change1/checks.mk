# =============================================================================
# checks.mk : own checks and sign-off of the changed engine
# =============================================================================

CHANGE1_CHECKS     = $(CHANGE1_BUILD)/checks
CHANGE1_CHECK_VARS = CB=$(CHANGE1_CHECKS) CHECK_TOP_DB=$(CHANGE1_BUILD)/final.odb \
                     CHECK_TOP_LAYOUT="$(CHANGE1_BUILD)/final.odb $(CHANGE1_BUILD)/final.def" \
                     CHECK_TOP_GDS=$(CHANGE1_BUILD)/final.gds CHECK_TOP_RUN=$(BUILD)/signoff/gdr_engine_change1

.PHONY: change1-final change1-checks change1-xcheck change1-equiv change1-frozen-except change1-power-sources \
        change1-signoff

change1-final: change1-eco-final

# -----------------------------------------------------------------------------
# Own checks of the top, run on the changed database
# -----------------------------------------------------------------------------
change1-checks: change1-final change1-xcheck change1-equiv
	@$(MAKE) --no-print-directory -k checks-top $(CHANGE1_CHECK_VARS)

change1-xcheck: change1-src
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(CHANGE1_SRC)/rtl XCHECK_TB=$(CHANGE1_SRC)/tb/gdr_xcheck_tb.sv \
	  XCHECK_OUT=$(CHANGE1_CHECKS)/xcheck

# Proof of the ECO's final netlist against the patched RTL, scan held off
change1-equiv: change1-final change1-synth
	@mkdir -p $(CHANGE1_BUILD)/equiv
	@$(STAGE) --name change1-equiv --stamp $(CHANGE1_BUILD)/equiv/stamp --log $(CHANGE1_BUILD)/logs/9_equiv.log \
	  --inputs $(CHANGE1_LOGIC_RTL) $(CHANGE1_BUILD)/final.v tools/change1_equiv.sh $(TOP_LIBS) \
	  --outputs $(CHANGE1_BUILD)/equiv/proof/report.json \
	  -- $(CHANGE1_EQUIV_ENV) EQUIV_JOB=proof EQUIV_DIR=$(CHANGE1_BUILD)/equiv/proof \
	     EQUIV_RTL="$(CHANGE1_LOGIC_RTL)" EQUIV_NETLIST=$(CHANGE1_BUILD)/final.v \
	     EQUIV_HINTS=$(CHANGE1_SYNTH_DIR)/stages $(CHANGE1_EQUIV)
	@tail -1 $(CHANGE1_BUILD)/logs/9_equiv.log

# -----------------------------------------------------------------------------
# Frozen table, supply feeds and sign-off
# -----------------------------------------------------------------------------
# The cells that the logic difference removes are the only ones that the
# frozen placement may miss. They are written into a copy of the
# configuration, which replaces the committed one only when they changed.
change1-frozen-except: change1-diff
	@cp signoff/gdr_engine_change1.toml $(CHANGE1_BUILD)/frozen_except.toml
	@$(PYTHON) flow/change1/frozen_except.py --patch $(CHANGE1_DIFF_DIR)/patch.tcl \
	  --toml $(CHANGE1_BUILD)/frozen_except.toml
	@$(call copy_changed,$(CHANGE1_BUILD)/frozen_except.toml,signoff/gdr_engine_change1.toml)

# The ECO leaves the power grid as it was, so the feeds are those of the top.
change1-power-sources: change1-final change1-frozen-except
	@cp signoff/gdr_engine_change1.toml $(CHANGE1_BUILD)/power_sources.toml
	$(PYTHON) flow/top/power_sources.py --def $(CHANGE1_BUILD)/final.def --toml $(CHANGE1_BUILD)/power_sources.toml \
	  --layer M7 --pitch $(TOP_FEED_PITCH)
	@$(call copy_changed,$(CHANGE1_BUILD)/power_sources.toml,signoff/gdr_engine_change1.toml)

change1-signoff: change1-final change1-power-sources slice-views
	signoff run signoff/gdr_engine_change1.toml -j $(THREADS) $(SIGNOFF_ARGS)
