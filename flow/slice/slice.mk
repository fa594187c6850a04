# =============================================================================
# slice.mk : slice stages from RTL to GDS and views
# =============================================================================

include flow/slice/config.mk

# The design file of the slice gives the RTL list, as sign-off reads it.
# Without it every RTL file is read, and elaboration keeps what the top uses.
SLICE_RTL ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gdr_slice.json"))["files"]))' 2>/dev/null), \
               rtl/gdr_pkg.sv $(filter-out rtl/gdr_pkg.sv,$(sort $(wildcard rtl/*.sv))))

SB         := $(SLICE_BUILD)
SLICE_LOGS := $(SB)/logs
SLICE_PNR_ENV = env FLOW_COMMON=flow/common FLOW_LIBS="$(LIBS_SLOW)" FLOW_LEFS="$(ALL_LEFS)" FLOW_DONT_USE="$(PNR_DONT_USE)" \
                STAGE_TOP=$(SLICE_TOP) STAGE_SDC="$(SLICE_SDC)" STAGE_LAYERS=$(SLICE_MIN_LAYER)-$(SLICE_MAX_LAYER) \
                REPORTS=$(SB)/reports
SLICE_SETTINGS := flow/slice/config.mk flow/common/open.tcl

.PHONY: slice-outline slice-synth slice-floorplan slice-pdn slice-scan slice-gpl slice-place slice-equiv slice-check slice-cts slice-route slice-eco slice-views slice-final slice-gate-arrivals \
        slice-macro-leads slice-signoff slice-picture

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
slice-synth:
	@test -n "$(SLICE_RTL)" || { echo "slice-synth: no RTL list (designs/gdr_slice.json)"; exit 1; }
	@mkdir -p $(SB)/synth $(SB)/reports $(SLICE_LOGS)
	@$(STAGE) --name slice-synth --stamp $(SB)/synth/stamp --log $(SLICE_LOGS)/1_synth.log \
	  --inputs $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/common/platform.mk \
	  --outputs $(SB)/synth/$(SLICE_TOP).v \
	  -- env SYNTH_TOP=$(SLICE_TOP) SYNTH_OUT=$(SB)/synth SYNTH_THREADS=$(THREADS) \
	     SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC="$(SLICE_SDC)" SYNTH_LIBS="$(LIBS_SLOW)" \
	     SYNTH_LEFS="$(ALL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	     $(SYNTH) $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Floorplan: query the netlist, plan in Python, build in the router
# -----------------------------------------------------------------------------
slice-floorplan: slice-synth
	@$(STAGE) --name slice-query --stamp $(SB)/2_1_query.stamp --log $(SLICE_LOGS)/2_1_query.log \
	  --inputs $(SB)/synth/$(SLICE_TOP).v flow/slice/query.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/2_1_query.json \
	  -- $(SLICE_PNR_ENV) STAGE_NETLIST=$(SB)/synth/$(SLICE_TOP).v QUERY_JSON=$(SB)/2_1_query.json \
	     $(PNR) flow/slice/query.tcl
	@$(STAGE) --name slice-plan --stamp $(SB)/2_2_plan.stamp --log $(SLICE_LOGS)/2_2_plan.log \
	  --inputs $(SB)/2_1_query.json flow/slice/floorplan.py flow/slice/pins.py flow/slice/config.mk $(wildcard $(SLICE_OUTLINE)) \
	  --outputs $(SB)/2_2_floorplan.tcl $(SB)/2_2_plan.json \
	  -- $(PYTHON) flow/slice/floorplan.py --query $(SB)/2_1_query.json --tcl $(SB)/2_2_floorplan.tcl \
	     --plan $(SB)/2_2_plan.json --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --outline $(SLICE_OUTLINE)
	@tail -1 $(SLICE_LOGS)/2_2_plan.log
	@$(STAGE) --name slice-floorplan --stamp $(SB)/2_floorplan.stamp --log $(SLICE_LOGS)/2_3_floorplan.log \
	  --inputs $(SB)/synth/$(SLICE_TOP).v $(SB)/2_2_floorplan.tcl flow/slice/floorplan.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/2_floorplan.odb $(SB)/2_floorplan.def \
	  -- $(SLICE_PNR_ENV) STAGE_NETLIST=$(SB)/synth/$(SLICE_TOP).v FLOORPLAN_TCL=$(SB)/2_2_floorplan.tcl \
	     STAGE_OUT=$(SB)/2_floorplan $(PNR) flow/slice/floorplan.tcl

# The committed outline and pins, for the top. Derive them again on purpose only.
slice-outline: slice-floorplan
	$(PYTHON) flow/slice/floorplan.py --query $(SB)/2_1_query.json --tcl $(SB)/2_2_floorplan.tcl \
	  --plan $(SB)/2_2_plan.json --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --outline $(SLICE_OUTLINE) --freeze

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
slice-pdn: slice-floorplan
	@$(STAGE) --name slice-pdn --stamp $(SB)/3_pdn.stamp --log $(SLICE_LOGS)/3_pdn.log \
	  --inputs $(SB)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/3_pdn.odb \
	  -- $(SLICE_PNR_ENV) STAGE_DB=$(SB)/2_floorplan.odb STAGE_OUT=$(SB)/3_pdn $(PNR) flow/slice/pdn.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
slice-scan: slice-pdn
	@$(STAGE) --name slice-scan --stamp $(SB)/4_scan.stamp --log $(SLICE_LOGS)/4_scan.log \
	  --inputs $(SB)/3_pdn.odb flow/common/scan_swap.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/4_scan.odb \
	  -- $(SLICE_PNR_ENV) STAGE_DB=$(SB)/3_pdn.odb STAGE_OUT=$(SB)/4_scan $(PNR) flow/common/scan_swap.tcl

# -----------------------------------------------------------------------------
# Global placement, with the chains stitched after a first pass
# -----------------------------------------------------------------------------
slice-gpl: slice-scan
	@$(STAGE) --name slice-gpl --stamp $(SB)/5_gpl.stamp --log $(SLICE_LOGS)/5_gpl.log \
	  --inputs $(SB)/4_scan.odb flow/slice/gpl.tcl flow/common/sram_gates.tcl flow/common/scan_stitch.tcl flow/common/checks.tcl \
	           $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/5_gpl.odb $(SB)/5_gpl.def $(SB)/5_gpl.v \
	  -- $(SLICE_PNR_ENV) STAGE_DB=$(SB)/4_scan.odb STAGE_OUT=$(SB)/5_gpl $(PNR) flow/slice/gpl.tcl

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
slice-place: slice-gpl
	@$(STAGE) --name slice-place --stamp $(SB)/6_place.stamp --log $(SLICE_LOGS)/6_place.log \
	  --inputs $(SB)/5_gpl.odb flow/slice/place.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/6_place.odb $(SB)/6_place.def $(SB)/6_place.v \
	  -- $(SLICE_PNR_ENV) STAGE_DB=$(SB)/5_gpl.odb STAGE_OUT=$(SB)/6_place $(PNR) flow/slice/place.tcl
	@grep -E "^(wns|tns|worst)" $(SB)/reports/6_place_timing.rpt | head -3

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------
slice-equiv: slice-gpl
	@$(STAGE) --name slice-equiv --stamp $(SB)/equiv.stamp --log $(SLICE_LOGS)/equiv.log \
	  --inputs $(SB)/5_gpl.v $(SLICE_RTL) $(EQUIV_SCRIPT) \
	  -- env EQUIV_TOP=$(SLICE_TOP) EQUIV_NETLIST=$(SB)/5_gpl.v EQUIV_DIR=$(SB)/equiv \
	     EQUIV_RTL="$(SLICE_RTL)" EQUIV_LIBS="$(LIBS_SLOW)" EQUIV_HINTS=$(SB)/synth/stages EQUIV_SCAN_OUT=scan_out EQUIV_THREADS=$(THREADS) \
	     bash $(EQUIV_SCRIPT)

# -----------------------------------------------------------------------------
# Floorplan and scan targets on the placed slice
# -----------------------------------------------------------------------------
slice-check: slice-gpl
	$(PYTHON) scripts/check_floorplan.py --def $(SB)/5_gpl.def --plan $(SB)/2_2_plan.json \
	  --chains $(SB)/reports/scan_chains.txt --settings flow/slice/config.mk

# -----------------------------------------------------------------------------
# Clock tree, setup and hold repair at both corners
# -----------------------------------------------------------------------------
slice-cts: slice-place
	@$(STAGE) --name slice-cts --stamp $(SB)/7_cts.stamp --log $(SLICE_LOGS)/7_cts.log \
	  --inputs $(SB)/6_place.odb flow/slice/cts.tcl flow/common/sram_gates.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/7_cts.odb $(SB)/7_cts.def $(SB)/7_cts.v \
	  -- $(SLICE_PNR_ENV) FLOW_LIBS_FAST="$(LIBS_FAST)" STAGE_DB=$(SB)/6_place.odb STAGE_OUT=$(SB)/7_cts \
	     $(PNR) flow/slice/cts.tcl
	@grep -E "^(latency|setup|hold|sram_slow)" $(SB)/reports/7_cts_timing.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
slice-route: slice-cts
	@$(STAGE) --name slice-route --stamp $(SB)/8_route.stamp --log $(SLICE_LOGS)/8_route.log \
	  --inputs $(SB)/7_cts.odb flow/slice/route.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/8_route.odb $(SB)/8_route.def $(SB)/8_route.v \
	  -- $(SLICE_PNR_ENV) FLOW_LIBS_FAST="$(LIBS_FAST)" STAGE_CLOCKED=1 STAGE_DB=$(SB)/7_cts.odb STAGE_OUT=$(SB)/8_route \
	     $(PNR) flow/slice/route.tcl
	@grep -E "^(latency|setup|hold)" $(SB)/reports/8_route_timing.rpt

# -----------------------------------------------------------------------------
# Timing ECO on extracted wires
# -----------------------------------------------------------------------------
# Bars in ps on the slice's own extraction. Flat timing reads hold 2.5 ps
# worse than this session and setup 2.4 ps better.
SLICE_ECO_SETUP_MARGIN := 10
SLICE_ECO_HOLD_MARGIN  := 5

slice-eco: slice-route
	@$(STAGE) --name slice-eco --stamp $(SB)/9_eco.stamp --log $(SLICE_LOGS)/9_eco.log \
	  --inputs $(SB)/8_route.odb $(SB)/8_route.def $(SB)/8_route.v flow/common/eco.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/9_eco.odb $(SB)/9_eco.def $(SB)/9_eco.v \
	  -- $(SLICE_PNR_ENV) FLOW_LIBS_FAST="$(LIBS_FAST)" STAGE_CLOCKED=1 STAGE_DB=$(SB)/8_route.odb STAGE_OUT=$(SB)/9_eco \
	     ECO_INPUT_HOLD_MARGIN=$(SLICE_INPUT_HOLD_MARGIN) ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) \
	     ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_ROUTE_ADJUSTMENT=$(SLICE_ROUTE_ADJUSTMENT) $(PNR) flow/common/eco.tcl
	@grep -E "^(eco_|round_|cells_added|cells_resized|setup_wns|hold_wns)" $(SB)/reports/9_eco.rpt

# -----------------------------------------------------------------------------
# Abstract and timing views for the top, one session a corner
# -----------------------------------------------------------------------------
# The views come from the slice after its ECO, or from the tree stage before
# that (SLICE_VIEW_STAGE=7_cts).
SLICE_VIEW_STAGE ?= 9_eco
SLICE_VIEW_DB     = $(SB)/$(SLICE_VIEW_STAGE).odb
SLICE_VIEW_ENV    = $(SLICE_PNR_ENV) STAGE_CLOCKED=1 STAGE_DB=$(SLICE_VIEW_DB) VIEW_ROUTED=$(if $(filter 7_cts,$(SLICE_VIEW_STAGE)),0,1)

slice-views: $(if $(filter 7_cts,$(SLICE_VIEW_STAGE)),slice-cts,slice-eco)
	@$(STAGE) --name slice-view-slow --stamp $(SB)/views_slow.stamp --log $(SLICE_LOGS)/9_views_slow.log \
	  --inputs $(SLICE_VIEW_DB) flow/slice/views.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/gdr_slice.lef $(SB)/gdr_slice_slow.lib \
	  -- $(SLICE_VIEW_ENV) VIEW_CORNER=slow VIEW_LIB=$(SB)/gdr_slice_slow.lib VIEW_LEF=$(SB)/gdr_slice.lef \
	     $(PNR) flow/slice/views.tcl
	@$(STAGE) --name slice-view-typ --stamp $(SB)/views_typ.stamp --log $(SLICE_LOGS)/9_views_typ.log \
	  --inputs $(SLICE_VIEW_DB) flow/slice/views.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/gdr_slice_typ.lib \
	  -- $(SLICE_VIEW_ENV) FLOW_LIBS="$(LIBS_TYP)" VIEW_CORNER=typ VIEW_LIB=$(SB)/gdr_slice_typ.lib \
	     $(PNR) flow/slice/views.tcl
	@$(STAGE) --name slice-view-fast --stamp $(SB)/views_fast.stamp --log $(SLICE_LOGS)/9_views_fast.log \
	  --inputs $(SLICE_VIEW_DB) flow/slice/views.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SB)/gdr_slice_fast.lib \
	  -- $(SLICE_VIEW_ENV) FLOW_LIBS="$(LIBS_FAST)" VIEW_CORNER=fast VIEW_LIB=$(SB)/gdr_slice_fast.lib \
	     $(PNR) flow/slice/views.tcl

# -----------------------------------------------------------------------------
# Final database, DEF and GDS
# -----------------------------------------------------------------------------
SLICE_GDS_CELLS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice-final: slice-eco
	@$(call copy_changed,$(SB)/9_eco.odb,$(SB)/final.odb)
	@$(call copy_changed,$(SB)/9_eco.def,$(SB)/final.def)
	@$(STAGE) --name slice-gds --stamp $(SB)/final_gds.stamp --log $(SLICE_LOGS)/10_gds.log \
	  --inputs $(SB)/final.def flow/common/def2gds.py $(ALL_LEFS) $(SLICE_GDS_CELLS) \
	  --outputs $(SB)/final.gds \
	  -- $(PYTHON) flow/common/def2gds.py --def $(SB)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	     --lefs $(ALL_LEFS) --gds $(SLICE_GDS_CELLS) --out $(SB)/final.gds
	@tail -1 $(SLICE_LOGS)/10_gds.log

# -----------------------------------------------------------------------------
# SRAM gate and macro clock arrivals, one session a corner
# -----------------------------------------------------------------------------
SLICE_ARRIVAL_DB  ?= $(SB)/final.odb
SLICE_ARRIVAL_DIR  = $(SB)/reports/gate_arrivals
SLICE_ARRIVAL_ENV  = $(SLICE_PNR_ENV) STAGE_CLOCKED=1 STAGE_DB=$(SLICE_ARRIVAL_DB)

slice-gate-arrivals: slice-final
	@mkdir -p $(SLICE_ARRIVAL_DIR)
	@$(STAGE) --name slice-arrivals-slow --stamp $(SLICE_ARRIVAL_DIR)/slow.stamp --log $(SLICE_LOGS)/gate_arrivals_slow.log \
	  --inputs $(SLICE_ARRIVAL_DB) flow/slice/gate_arrivals.tcl flow/common/sram_gates.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SLICE_ARRIVAL_DIR)/slow.tsv \
	  -- $(SLICE_ARRIVAL_ENV) ARRIVAL_CORNER=slow ARRIVAL_TSV=$(SLICE_ARRIVAL_DIR)/slow.tsv \
	     $(PNR) flow/slice/gate_arrivals.tcl
	@$(STAGE) --name slice-arrivals-fast --stamp $(SLICE_ARRIVAL_DIR)/fast.stamp --log $(SLICE_LOGS)/gate_arrivals_fast.log \
	  --inputs $(SLICE_ARRIVAL_DB) flow/slice/gate_arrivals.tcl flow/common/sram_gates.tcl $(SLICE_SDC) $(SLICE_SETTINGS) \
	  --outputs $(SLICE_ARRIVAL_DIR)/fast.tsv \
	  -- $(SLICE_ARRIVAL_ENV) FLOW_LIBS="$(LIBS_FAST)" ARRIVAL_CORNER=fast ARRIVAL_TSV=$(SLICE_ARRIVAL_DIR)/fast.tsv \
	     $(PNR) flow/slice/gate_arrivals.tcl
	@$(PYTHON) flow/slice/gate_arrivals.py --slow $(SLICE_ARRIVAL_DIR)/slow.tsv --fast $(SLICE_ARRIVAL_DIR)/fast.tsv \
	  --report $(SB)/reports/gate_arrivals.rpt

# -----------------------------------------------------------------------------
# Macro clock leads over their driving flops, timed as sign-off times them
# -----------------------------------------------------------------------------
# The extraction runs in OpenROAD, since the router's leaves out the via
# resistances that sign-off's extraction counts.
SLICE_LEADS_DIR  = $(SB)/reports/macro_leads
SLICE_LEADS_SPEF = $(SLICE_LEADS_DIR)/final.spef
SLICE_LEADS_ENV  = $(SLICE_PNR_ENV) STAGE_DB=$(SB)/final.odb LEADS_SPEF=$(SLICE_LEADS_SPEF)

slice-macro-leads: slice-final
	@mkdir -p $(SLICE_LEADS_DIR)
	@$(STAGE) --name slice-leads-extract --stamp $(SLICE_LEADS_DIR)/extract.stamp --log $(SLICE_LOGS)/macro_leads_extract.log \
	  --inputs $(SB)/final.def flow/slice/macro_leads.tcl $(ALL_LEFS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  --outputs $(SLICE_LEADS_SPEF) \
	  -- env FLOW_LEFS="$(ALL_LEFS)" LEADS_DEF=$(SB)/final.def LEADS_SPEF=$(SLICE_LEADS_SPEF) \
	     openroad -threads $(THREADS) -exit -no_init -no_splash flow/slice/macro_leads.tcl
	@$(STAGE) --name slice-leads-slow --stamp $(SLICE_LEADS_DIR)/slow.stamp --log $(SLICE_LOGS)/macro_leads_slow.log \
	  --inputs $(SB)/final.odb $(SLICE_LEADS_SPEF) flow/slice/macro_leads.tcl flow/common/sram_gates.tcl $(SLICE_SDC) \
	           $(LIBS_SLOW) \
	  --outputs $(SLICE_LEADS_DIR)/slow.tsv \
	  -- $(SLICE_LEADS_ENV) LEADS_CORNER=slow LEADS_TSV=$(SLICE_LEADS_DIR)/slow.tsv \
	     $(PNR) flow/slice/macro_leads.tcl
	@$(STAGE) --name slice-leads-fast --stamp $(SLICE_LEADS_DIR)/fast.stamp --log $(SLICE_LOGS)/macro_leads_fast.log \
	  --inputs $(SB)/final.odb $(SLICE_LEADS_SPEF) flow/slice/macro_leads.tcl flow/common/sram_gates.tcl $(SLICE_SDC) \
	           $(LIBS_FAST) \
	  --outputs $(SLICE_LEADS_DIR)/fast.tsv \
	  -- $(SLICE_LEADS_ENV) FLOW_LIBS="$(LIBS_FAST)" LEADS_CORNER=fast LEADS_TSV=$(SLICE_LEADS_DIR)/fast.tsv \
	     $(PNR) flow/slice/macro_leads.tcl
	@$(PYTHON) flow/slice/macro_leads.py --slow $(SLICE_LEADS_DIR)/slow.tsv --fast $(SLICE_LEADS_DIR)/fast.tsv \
	  --report $(SB)/reports/macro_leads.rpt --tsv $(SB)/reports/macro_leads.tsv

# -----------------------------------------------------------------------------
# Sign-off of the whole slice
# -----------------------------------------------------------------------------
slice-signoff: slice-final slice-views
	signoff run signoff/gdr_slice.toml $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Pictures of the placed and the routed slice
# -----------------------------------------------------------------------------
slice-picture: slice-final
	@for stage in 6_place final; do \
	  env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(ALL_LEFS)" PICTURE_DEF=$(SB)/$$stage.def \
	    PICTURE_PNG=$(SB)/reports/$$stage.png openroad -exit -no_init -no_splash flow/slice/picture.tcl \
	    > $(SLICE_LOGS)/picture_$$stage.log 2>&1 || exit 1; \
	  echo "slice-picture: $(SB)/reports/$$stage.png"; \
	done
