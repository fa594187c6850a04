# =============================================================================
# checks.mk : own checks and sign-off of the changed engine
# =============================================================================

CHANGE1_CHECKS     = $(CHANGE1_BUILD)/checks
CHANGE1_CHECK_VARS = CB=$(CHANGE1_CHECKS) CHECK_TOP_DB=$(CHANGE1_BUILD)/final.odb \
                     CHECK_TOP_LAYOUT="$(CHANGE1_BUILD)/final.odb $(CHANGE1_BUILD)/final.def" \
                     CHECK_TOP_GDS=$(CHANGE1_BUILD)/final.gds CHECK_TOP_RUN=$(BUILD)/signoff/gdr_engine_change1

.PHONY: change1-final change1-checks change1-xcheck change1-power-sources change1-signoff

change1-final: change1-eco-final

# -----------------------------------------------------------------------------
# Own checks of the top, run on the changed database
# -----------------------------------------------------------------------------
change1-checks: change1-final change1-xcheck
	@$(MAKE) --no-print-directory -k checks-top $(CHANGE1_CHECK_VARS)

change1-xcheck: change1-src
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(CHANGE1_SRC)/rtl XCHECK_TB=$(CHANGE1_SRC)/tb/gdr_xcheck_tb.sv \
	  XCHECK_OUT=$(CHANGE1_CHECKS)/xcheck

# -----------------------------------------------------------------------------
# Supply feeds and sign-off
# -----------------------------------------------------------------------------
# The ECO leaves the power grid as it was, so the feeds are those of the top.
change1-power-sources: change1-final
	@cp signoff/gdr_engine_change1.toml $(CHANGE1_BUILD)/power_sources.toml
	$(PYTHON) flow/top/power_sources.py --def $(CHANGE1_BUILD)/final.def --toml $(CHANGE1_BUILD)/power_sources.toml \
	  --layer M7 --pitch $(TOP_FEED_PITCH)
	@$(call copy_changed,$(CHANGE1_BUILD)/power_sources.toml,signoff/gdr_engine_change1.toml)

change1-signoff: change1-final change1-power-sources slice-views
	signoff run signoff/gdr_engine_change1.toml -j $(THREADS) $(SIGNOFF_ARGS)
