# =============================================================================
# views.mk : engine abstract and timing views for the chip
# =============================================================================

TOP_SLICE_TYP_LIB ?= $(patsubst %_slow.lib,%_typ.lib,$(TOP_SLICE_LIB))
TOP_VIEW_DB        = $(TB)/final.odb
TOP_VIEW_ENV       = $(TOP_PNR_ENV) VIEW_STEP=write STAGE_CLOCKED=1 STAGE_DB=$(TOP_VIEW_DB)
TOP_VIEW_INPUTS    = $(TOP_VIEW_DB) flow/top/views.tcl $(TOP_SDC) $(TOP_SETTINGS) $(TOP_SLICE_LEF)

.PHONY: top-views top-views-check

# -----------------------------------------------------------------------------
# One session a corner, each with the slice's view of that corner
# -----------------------------------------------------------------------------
top-views: slice-views top-final
	@$(STAGE) --name top-view-slow --stamp $(TB)/views_slow.stamp --log $(TOP_LOGS)/11_views_slow.log \
	  --inputs $(TOP_VIEW_INPUTS) $(TOP_SLICE_LIB) \
	  --outputs $(TB)/gdr_engine.lef $(TB)/gdr_engine_slow.lib \
	  -- $(TOP_VIEW_ENV) FLOW_LIBS="$(LIBS_SLOW) $(TOP_SLICE_LIB)" VIEW_CORNER=slow \
	     VIEW_LIB=$(TB)/gdr_engine_slow.lib VIEW_LEF=$(TB)/gdr_engine.lef $(PNR) flow/top/views.tcl
	@$(STAGE) --name top-view-typ --stamp $(TB)/views_typ.stamp --log $(TOP_LOGS)/11_views_typ.log \
	  --inputs $(TOP_VIEW_INPUTS) $(TOP_SLICE_TYP_LIB) \
	  --outputs $(TB)/gdr_engine_typ.lib \
	  -- $(TOP_VIEW_ENV) FLOW_LIBS="$(LIBS_TYP) $(TOP_SLICE_TYP_LIB)" VIEW_CORNER=typ \
	     VIEW_LIB=$(TB)/gdr_engine_typ.lib $(PNR) flow/top/views.tcl
	@$(STAGE) --name top-view-fast --stamp $(TB)/views_fast.stamp --log $(TOP_LOGS)/11_views_fast.log \
	  --inputs $(TOP_VIEW_INPUTS) $(TOP_SLICE_FAST_LIB) \
	  --outputs $(TB)/gdr_engine_fast.lib \
	  -- $(TOP_VIEW_ENV) FLOW_LIBS="$(LIBS_FAST) $(TOP_SLICE_FAST_LIB)" VIEW_CORNER=fast \
	     VIEW_LIB=$(TB)/gdr_engine_fast.lib $(PNR) flow/top/views.tcl
	@$(MAKE) --no-print-directory top-views-check

# -----------------------------------------------------------------------------
# Read back against the routed engine
# -----------------------------------------------------------------------------
top-views-check:
	@mkdir -p $(TB)/reports $(TOP_LOGS)
	@rm -f $(TB)/reports/views_check.rpt
	@timeout 600 env FLOW_LEFS="$(TOP_LEFS)" STAGE_DB=$(TOP_VIEW_DB) VIEW_STEP=check \
	  VIEW_LEF=$(TB)/gdr_engine.lef VIEW_LIB_SLOW=$(TB)/gdr_engine_slow.lib VIEW_LIB_TYP=$(TB)/gdr_engine_typ.lib \
	  VIEW_LIB_FAST=$(TB)/gdr_engine_fast.lib VIEW_REPORT=$(TB)/reports/views_check.rpt \
	  $(PNR) flow/top/views.tcl > $(TOP_LOGS)/11_views_check.log 2>&1; status=$$?; \
	  cat $(TB)/reports/views_check.rpt 2>/dev/null; \
	  grep -Eqx 'PASS|FAIL' $(TB)/reports/views_check.rpt 2>/dev/null || tail -5 $(TOP_LOGS)/11_views_check.log; \
	  test $$status -eq 0 && grep -qx PASS $(TB)/reports/views_check.rpt \
	  || { echo "top-views-check: FAIL, exit $$status, log in $(TOP_LOGS)/11_views_check.log"; exit 1; }
