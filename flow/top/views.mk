# =============================================================================
# views.mk : engine abstract and timing views for the chip
# =============================================================================

TOP_SLICE_TYP_LIB ?= $(patsubst %_slow.lib,%_typ.lib,$(TOP_SLICE_LIB))

# Database and folders of the views, release 1.1's routed top unless a make
# of the changed engine names its own
TOP_VIEW_DB       ?= $(TB)/final.odb
TOP_VIEW_OUT      ?= $(TB)
TOP_VIEW_LOGS     ?= $(TOP_VIEW_OUT)/logs
TOP_VIEW_ENV       = $(TOP_PNR_ENV) VIEW_STEP=write STAGE_CLOCKED=1 STAGE_DB=$(TOP_VIEW_DB)
TOP_VIEW_INPUTS    = $(TOP_VIEW_DB) flow/top/views.tcl $(TOP_SDC) $(TOP_SETTINGS) $(TOP_SLICE_LEF)

.PHONY: top-views top-views-check

# -----------------------------------------------------------------------------
# One session a corner, each with the slice's view of that corner
# -----------------------------------------------------------------------------
top-views: slice-views top-final
	@$(STAGE) --name top-view-slow --stamp $(TOP_VIEW_OUT)/views_slow.stamp --log $(TOP_VIEW_LOGS)/11_views_slow.log \
	  --inputs $(TOP_VIEW_INPUTS) $(TOP_SLICE_LIB) \
	  --outputs $(TOP_VIEW_OUT)/gdr_engine.lef $(TOP_VIEW_OUT)/gdr_engine_slow.lib \
	  -- $(TOP_VIEW_ENV) FLOW_LIBS="$(LIBS_SLOW) $(TOP_SLICE_LIB)" VIEW_CORNER=slow \
	     VIEW_LIB=$(TOP_VIEW_OUT)/gdr_engine_slow.lib VIEW_LEF=$(TOP_VIEW_OUT)/gdr_engine.lef \
	     $(PNR) flow/top/views.tcl
	@$(STAGE) --name top-view-typ --stamp $(TOP_VIEW_OUT)/views_typ.stamp --log $(TOP_VIEW_LOGS)/11_views_typ.log \
	  --inputs $(TOP_VIEW_INPUTS) $(TOP_SLICE_TYP_LIB) \
	  --outputs $(TOP_VIEW_OUT)/gdr_engine_typ.lib \
	  -- $(TOP_VIEW_ENV) FLOW_LIBS="$(LIBS_TYP) $(TOP_SLICE_TYP_LIB)" VIEW_CORNER=typ \
	     VIEW_LIB=$(TOP_VIEW_OUT)/gdr_engine_typ.lib $(PNR) flow/top/views.tcl
	@$(STAGE) --name top-view-fast --stamp $(TOP_VIEW_OUT)/views_fast.stamp --log $(TOP_VIEW_LOGS)/11_views_fast.log \
	  --inputs $(TOP_VIEW_INPUTS) $(TOP_SLICE_FAST_LIB) \
	  --outputs $(TOP_VIEW_OUT)/gdr_engine_fast.lib \
	  -- $(TOP_VIEW_ENV) FLOW_LIBS="$(LIBS_FAST) $(TOP_SLICE_FAST_LIB)" VIEW_CORNER=fast \
	     VIEW_LIB=$(TOP_VIEW_OUT)/gdr_engine_fast.lib $(PNR) flow/top/views.tcl
	@$(MAKE) --no-print-directory top-views-check

# -----------------------------------------------------------------------------
# Read back against the routed engine
# -----------------------------------------------------------------------------
TOP_VIEW_REPORT    = $(TOP_VIEW_OUT)/reports/views_check.rpt
TOP_VIEW_CHECK_LOG = $(TOP_VIEW_LOGS)/11_views_check.log

top-views-check:
	@mkdir -p $(TOP_VIEW_OUT)/reports $(TOP_VIEW_LOGS)
	@rm -f $(TOP_VIEW_REPORT)
	@timeout 600 env FLOW_LEFS="$(TOP_LEFS)" STAGE_DB=$(TOP_VIEW_DB) VIEW_STEP=check \
	  VIEW_LEF=$(TOP_VIEW_OUT)/gdr_engine.lef VIEW_LIB_SLOW=$(TOP_VIEW_OUT)/gdr_engine_slow.lib \
	  VIEW_LIB_TYP=$(TOP_VIEW_OUT)/gdr_engine_typ.lib VIEW_LIB_FAST=$(TOP_VIEW_OUT)/gdr_engine_fast.lib \
	  VIEW_REPORT=$(TOP_VIEW_REPORT) $(PNR) flow/top/views.tcl > $(TOP_VIEW_CHECK_LOG) 2>&1; status=$$?; \
	  cat $(TOP_VIEW_REPORT) 2>/dev/null; \
	  grep -Eqx 'PASS|FAIL' $(TOP_VIEW_REPORT) 2>/dev/null || tail -5 $(TOP_VIEW_CHECK_LOG); \
	  test $$status -eq 0 && grep -qx PASS $(TOP_VIEW_REPORT) \
	  || { echo "top-views-check: FAIL, exit $$status, log in $(TOP_VIEW_CHECK_LOG)"; exit 1; }
