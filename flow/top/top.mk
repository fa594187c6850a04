# =============================================================================
# top.mk : engine top stages from RTL to placement
# =============================================================================

include flow/top/config.mk

# The design file of the top gives the RTL list, as sign-off reads it.
# Without it every RTL file is read, and the slice stays a black box.
TOP_RTL ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gdr_engine.json"))["files"]))' 2>/dev/null), \
             rtl/gdr_pkg.sv $(filter-out rtl/gdr_pkg.sv,$(sort $(wildcard rtl/*.sv))))

TB         := $(TOP_BUILD)
TOP_LOGS   := $(TB)/logs
TOP_LIBS    = $(LIBS_SLOW) $(wildcard $(TOP_SLICE_LIB))
TOP_LEFS    = $(ALL_LEFS) $(TOP_SLICE_LEF)
TOP_PNR_ENV = env FLOW_COMMON=flow/common FLOW_LIBS="$(TOP_LIBS)" FLOW_LEFS="$(TOP_LEFS)" \
              STAGE_TOP=$(TOP_NAME) STAGE_SDC="$(TOP_SDC)" STAGE_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
              STAGE_DONT_USE="$(SYNTH_DONT_USE)" REPORTS=$(TB)/reports
TOP_SETTINGS := flow/top/config.mk flow/common/open.tcl
TOP_LIBS_FAST = $(LIBS_FAST) $(wildcard $(TOP_SLICE_FAST_LIB))

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place top-check top-cts top-route top-eco top-final \
        top-power-sources top-signoff top-picture top-spine-cut

# -----------------------------------------------------------------------------
# Synthesis of the top's own logic, slices as hard blocks
# -----------------------------------------------------------------------------
top-synth: slice-views
	@mkdir -p $(TB)/synth $(TB)/reports $(TOP_LOGS)
	@$(STAGE) --name top-synth --stamp $(TB)/synth/stamp --log $(TOP_LOGS)/1_synth.log \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/platform.mk $(wildcard $(TOP_SLICE_LIB)) \
	  --outputs $(TB)/synth/$(TOP_NAME).v \
	  -- env SYNTH_TOP=$(TOP_NAME) SYNTH_OUT=$(TB)/synth SYNTH_THREADS=$(THREADS) \
	     SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC="$(TOP_SDC)" SYNTH_LIBS="$(TOP_LIBS)" \
	     SYNTH_LEFS="$(ALL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	     $(TOP_SYNTH)
	@grep -E "FLOW-040" $(TOP_LOGS)/1_synth.log | head -1

# -----------------------------------------------------------------------------
# Floorplan: plan and pins in Python, built in the router
# -----------------------------------------------------------------------------
top-floorplan: top-synth slice-views
	@$(STAGE) --name top-plan --stamp $(TB)/2_1_plan.stamp --log $(TOP_LOGS)/2_1_plan.log \
	  --inputs $(TOP_SLICE_LEF) $(SRAM_LEFS) $(TB)/synth/$(TOP_NAME).v flow/top/floorplan.py flow/top/pins.py flow/top/config.mk \
	  --outputs $(TB)/2_1_sites.tcl $(TB)/2_1_regions.tcl $(TB)/2_1_pins.tcl \
	  -- bash -c '$(PYTHON) flow/top/floorplan.py --slice-lef $(TOP_SLICE_LEF) \
	       $(foreach lef,$(SRAM_LEFS),--macro-lef $(lef)) --spine-width $(TOP_SPINE_WIDTH) \
	       --channel $(TOP_CHANNEL) --south-height $(TOP_SOUTH_HEIGHT) --north-margin $(TOP_NORTH_MARGIN) \
	       --output $(TB)/2_1_sites.tcl --regions $(TB)/2_1_regions.tcl --summary $(TB)/reports/floorplan.txt && \
	     $(PYTHON) flow/top/pins.py --netlist $(TB)/synth/$(TOP_NAME).v --sites $(TB)/2_1_sites.tcl \
	       --output $(TB)/2_1_pins.tcl'
	@cat $(TB)/reports/floorplan.txt
	@$(STAGE) --name top-floorplan --stamp $(TB)/2_floorplan.stamp --log $(TOP_LOGS)/2_2_floorplan.log \
	  --inputs $(TB)/synth/$(TOP_NAME).v $(TB)/2_1_sites.tcl $(TB)/2_1_pins.tcl flow/top/floorplan.tcl \
	           $(TOP_SDC) $(TOP_SETTINGS) \
	  --outputs $(TB)/2_floorplan.odb $(TB)/2_floorplan.def \
	  -- $(TOP_PNR_ENV) STAGE_NETLIST=$(TB)/synth/$(TOP_NAME).v SITES_TCL=$(TB)/2_1_sites.tcl \
	     PINS_TCL=$(TB)/2_1_pins.tcl STAGE_OUT=$(TB)/2_floorplan $(PNR) flow/top/floorplan.tcl

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
top-pdn: top-floorplan slice-views
	@$(STAGE) --name top-pdn --stamp $(TB)/3_pdn.stamp --log $(TOP_LOGS)/3_pdn.log \
	  --inputs $(TB)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SDC) $(TOP_SETTINGS) \
	  --outputs $(TB)/3_pdn.odb \
	  -- $(TOP_PNR_ENV) STAGE_DB=$(TB)/2_floorplan.odb STAGE_OUT=$(TB)/3_pdn $(PNR) flow/top/pdn.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
top-scan: top-pdn slice-views
	@$(STAGE) --name top-scan --stamp $(TB)/4_scan.stamp --log $(TOP_LOGS)/4_scan.log \
	  --inputs $(TB)/3_pdn.odb flow/common/scan_swap.tcl $(TOP_SDC) $(TOP_SETTINGS) \
	  --outputs $(TB)/4_scan.odb \
	  -- $(TOP_PNR_ENV) STAGE_DB=$(TB)/3_pdn.odb STAGE_OUT=$(TB)/4_scan $(PNR) flow/common/scan_swap.tcl

# -----------------------------------------------------------------------------
# Global placement, with the SRAM gates fixed first and the chains stitched
# after a first pass
# -----------------------------------------------------------------------------
top-gpl: top-scan slice-views
	@$(STAGE) --name top-gpl --stamp $(TB)/5_gpl.stamp --log $(TOP_LOGS)/5_gpl.log \
	  --inputs $(TB)/4_scan.odb $(TB)/2_1_regions.tcl flow/top/gpl.tcl flow/top/scan_stitch.tcl \
	           flow/common/checks.tcl flow/common/sram_gates.tcl $(TOP_SDC) $(TOP_SETTINGS) \
	  --outputs $(TB)/5_gpl.odb $(TB)/5_gpl.def $(TB)/5_gpl.v \
	  -- $(TOP_PNR_ENV) STAGE_DB=$(TB)/4_scan.odb REGIONS_TCL=$(TB)/2_1_regions.tcl STAGE_OUT=$(TB)/5_gpl \
	     $(PNR) flow/top/gpl.tcl

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------
top-place: top-gpl slice-views
	@$(STAGE) --name top-place --stamp $(TB)/6_place.stamp --log $(TOP_LOGS)/6_place.log \
	  --inputs $(TB)/5_gpl.odb flow/top/place.tcl $(TOP_SDC) $(TOP_SETTINGS) \
	  --outputs $(TB)/6_place.odb $(TB)/6_place.def $(TB)/6_place.v \
	  -- $(TOP_PNR_ENV) STAGE_DB=$(TB)/5_gpl.odb STAGE_OUT=$(TB)/6_place $(PNR) flow/top/place.tcl
	@grep -E "^(wns|tns|row_area|cell_area|spine_util)" $(TB)/reports/6_place_timing.rpt

# -----------------------------------------------------------------------------
# Clock trunk and leaf trees, setup and hold repair at both corners
# -----------------------------------------------------------------------------
top-cts: top-place slice-views
	@$(STAGE) --name top-cts --stamp $(TB)/7_cts.stamp --log $(TOP_LOGS)/7_cts.log \
	  --inputs $(TB)/6_place.odb flow/top/cts.tcl flow/common/sram_gates.tcl $(TOP_SDC) $(TOP_SETTINGS) \
	           $(wildcard $(TOP_SLICE_FAST_LIB)) \
	  --outputs $(TB)/7_cts.odb $(TB)/7_cts.def $(TB)/7_cts.v \
	  -- $(TOP_PNR_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" STAGE_DB=$(TB)/6_place.odb STAGE_OUT=$(TB)/7_cts \
	     $(PNR) flow/top/cts.tcl
	@grep -E "^(slice_pins|group|skew|sram|setup|hold)" $(TB)/reports/7_cts_timing.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
top-route: top-cts slice-views
	@$(STAGE) --name top-route --stamp $(TB)/8_route.stamp --log $(TOP_LOGS)/8_route.log \
	  --inputs $(TB)/7_cts.odb flow/top/route.tcl $(TOP_SDC) $(TOP_SETTINGS) tools/top.mk \
	  --outputs $(TB)/8_route.odb $(TB)/8_route.def $(TB)/8_route.v \
	  -- $(TOP_PNR_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" STAGE_CLOCKED=1 STAGE_DB=$(TB)/7_cts.odb \
	     STAGE_TOOL_SETUP="$(TOP_ROUTE_TOOL_SETUP)" STAGE_OUT=$(TB)/8_route $(PNR) flow/top/route.tcl
	@grep -E "^(setup|hold)" $(TB)/reports/8_route_timing.rpt

# -----------------------------------------------------------------------------
# Timing ECO on extracted wires, the slices by their views
# -----------------------------------------------------------------------------
# Bars in ps on the top's own extraction. Flat timing reads the worst setup
# path of the top (a chunk input into the ingress register) 15 to 16 ps worse
# than this session, and hold 1 ps better.
TOP_ECO_SETUP_MARGIN := 30
TOP_ECO_HOLD_MARGIN  := 5

top-eco: top-route slice-views
	@$(STAGE) --name top-eco --stamp $(TB)/9_eco.stamp --log $(TOP_LOGS)/9_eco.log \
	  --inputs $(TB)/8_route.odb $(TB)/8_route.def $(TB)/8_route.v flow/common/eco.tcl $(TOP_SDC) $(TOP_SETTINGS) \
	           tools/top.mk $(TOP_SLICE_LEF) $(wildcard $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)) \
	  --outputs $(TB)/9_eco.odb $(TB)/9_eco.def $(TB)/9_eco.v \
	  -- $(TOP_PNR_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" STAGE_CLOCKED=1 STAGE_DB=$(TB)/8_route.odb \
	     STAGE_TOOL_SETUP="$(TOP_ROUTE_TOOL_SETUP)" STAGE_OUT=$(TB)/9_eco \
	     ECO_INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	     ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) $(PNR) flow/common/eco.tcl
	@grep -E "^(eco_|round_|cells_added|cells_resized|setup_wns|hold_wns)" $(TB)/reports/9_eco.rpt

# -----------------------------------------------------------------------------
# Final database, DEF and GDS with the slices' layout
# -----------------------------------------------------------------------------
TOP_GDS_CELLS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-final: top-eco slice-final slice-views
	@$(call copy_changed,$(TB)/9_eco.odb,$(TB)/final.odb)
	@$(call copy_changed,$(TB)/9_eco.def,$(TB)/final.def)
	@$(call copy_changed,$(TB)/9_eco.v,$(TB)/final.v)
	@$(STAGE) --name top-gds --stamp $(TB)/final_gds.stamp --log $(TOP_LOGS)/10_gds.log \
	  --inputs $(TB)/final.def $(SLICE_BUILD)/final.gds flow/common/def2gds.py flow/top/merge_gds.py $(TOP_LEFS) $(TOP_GDS_CELLS) \
	  --outputs $(TB)/final.gds \
	  -- bash -c '$(PYTHON) flow/common/def2gds.py --def $(TB)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	       --lefs $(TOP_LEFS) --gds $(TOP_GDS_CELLS) --out $(TB)/final_top.gds && \
	     $(PYTHON) flow/top/merge_gds.py --top $(TB)/final_top.gds --block $(SLICE_BUILD)/final.gds \
	       --cell gdr_slice --def $(TB)/final.def --out $(TB)/final.gds'
	@tail -2 $(TOP_LOGS)/10_gds.log

# -----------------------------------------------------------------------------
# Supply feed points for sign-off
# -----------------------------------------------------------------------------
# The chip's M8 straps are taken to cross each M7 strap every 20 um. The
# points are written into a copy of the configuration, which replaces the
# committed one only when they moved.
top-power-sources: top-final
	@cp signoff/gdr_engine.toml $(TB)/power_sources.toml
	$(PYTHON) flow/top/power_sources.py --def $(TB)/final.def --toml $(TB)/power_sources.toml \
	  --layer M7 --pitch $(TOP_FEED_PITCH)
	@$(call copy_changed,$(TB)/power_sources.toml,signoff/gdr_engine.toml)

# -----------------------------------------------------------------------------
# Sign-off of the whole top
# -----------------------------------------------------------------------------
# make signoff runs this after the slice's own run, which builds the slice's
# layout and views.
top-signoff: top-final top-power-sources slice-views
	signoff run signoff/gdr_engine.toml -j $(THREADS) $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Floorplan and scan rules on the placed layout
# -----------------------------------------------------------------------------
top-check: top-place slice-views
	@$(PYTHON) flow/top/check_floorplan.py --def $(TB)/6_place.def --lef $(TOP_SLICE_LEF) \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef))

# -----------------------------------------------------------------------------
# Vertical nets and tracks at the spine's cross-section below the trunk group
# -----------------------------------------------------------------------------
# Placement dissolves the spine groups, so their regions and members are
# read from the global placement.
top-spine-cut: top-place slice-views
	@$(PYTHON) flow/top/spine_cut.py --def $(TB)/6_place.def --regions $(TB)/5_gpl.def \
	  --slice-lef $(TOP_SLICE_LEF) --lefs $(ALL_LEFS) --layers $(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
	  --adjustment $(TOP_ROUTE_ADJUSTMENT) --report $(TB)/reports/spine_cut.rpt

# -----------------------------------------------------------------------------
# Pictures of the floorplan, the placement and the routed top
# -----------------------------------------------------------------------------
top-picture: top-final slice-views
	@for stage in 2_floorplan 6_place final; do \
	  env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TB)/$$stage.def \
	    PICTURE_PNG=$(TB)/reports/$$stage.png openroad -exit -no_init -no_splash flow/top/picture.tcl \
	    > $(TOP_LOGS)/picture_$$stage.log 2>&1 || exit 1; \
	  echo "top-picture: $(TB)/reports/$$stage.png"; \
	done

# -----------------------------------------------------------------------------
# Levels in order
# -----------------------------------------------------------------------------
# The slice's ECO and views come first, since every top stage reads them.
route: slice-final slice-views top-final
