# =============================================================================
# layout.mk : change 1 as an ECO on the routed top
# =============================================================================

# Paths are set late, since the levels' settings are read after this file.
# The start is the routed top of make route, after its timing ECO.
CHANGE1_LAYOUT  = $(CHANGE1_BUILD)/layout
CHANGE1_REPORTS = $(CHANGE1_BUILD)/reports
CHANGE1_LOGS    = $(CHANGE1_BUILD)/logs
CHANGE1_START   = $(TOP_BUILD)/9_eco

# The patch comes from make change1-diff unless CHANGE1_PATCH names a file.
CHANGE1_PATCH  ?= $(CHANGE1_BUILD)/diff/patch.tcl
CHANGE1_PATCH_STEP := $(if $(filter command line environment,$(origin CHANGE1_PATCH)),,change1-diff)

CHANGE1_PNR_ENV = env FLOW_COMMON=flow/common FLOW_LIBS="$(TOP_LIBS)" FLOW_LEFS="$(TOP_LEFS)" \
                  STAGE_TOP=$(TOP_NAME) STAGE_SDC="$(TOP_SDC)" STAGE_LAYERS=$(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
                  STAGE_DONT_USE="$(SYNTH_DONT_USE)" REPORTS=$(CHANGE1_REPORTS)
CHANGE1_INPUTS  = $(TOP_SDC) $(TOP_SETTINGS) flow/change1/eco_procs.tcl $(TOP_LEFS)
CHANGE1_CHANGES = $(CHANGE1_LAYOUT)/1_place_changes.tsv $(CHANGE1_LAYOUT)/2_clock_changes.tsv \
                  $(CHANGE1_LAYOUT)/2_repair_changes.tsv

# Wall time of a stage's command, kept for the run record
change1_timed = bash -c 'SECONDS=0; "$$@"; status=$$?; echo "$(1) $$SECONDS" > $(CHANGE1_LAYOUT)/$(1).time; exit $$status' $(1)

.PHONY: change1-eco change1-eco-place change1-eco-clock change1-eco-repair change1-eco-route change1-eco-timing change1-eco-final \
        change1-eco-report change1-scan-shift change1-eco-selftest

change1-eco: change1-eco-report

# -----------------------------------------------------------------------------
# Patch and placement of the new cells
# -----------------------------------------------------------------------------
change1-eco-place: $(CHANGE1_PATCH_STEP)
	@mkdir -p $(CHANGE1_LAYOUT) $(CHANGE1_REPORTS) $(CHANGE1_LOGS)
	@$(STAGE) --name change1-eco-place --stamp $(CHANGE1_LAYOUT)/1_place.stamp --log $(CHANGE1_LOGS)/1_place.log \
	  --inputs $(CHANGE1_START).odb $(CHANGE1_PATCH) flow/change1/eco.tcl $(CHANGE1_INPUTS) \
	  --outputs $(CHANGE1_LAYOUT)/1_place.odb $(CHANGE1_LAYOUT)/1_place_changes.tsv \
	  -- $(call change1_timed,1_place) $(CHANGE1_PNR_ENV) STAGE_DB=$(CHANGE1_START).odb ECO_PATCH=$(CHANGE1_PATCH) \
	     ECO_CHANGES=$(CHANGE1_LAYOUT)/1_place_changes.tsv ECO_REPORT=$(CHANGE1_REPORTS)/1_place.rpt \
	     STAGE_OUT=$(CHANGE1_LAYOUT)/1_place $(PNR) flow/change1/eco.tcl
	@grep -E "^(cells_|nets_|scan_twins|start_cells_moved|legal_shift)" $(CHANGE1_REPORTS)/1_place.rpt

# -----------------------------------------------------------------------------
# Clock leaves, scan enable and chains
# -----------------------------------------------------------------------------
change1-eco-clock: change1-eco-place
	@$(STAGE) --name change1-eco-clock --stamp $(CHANGE1_LAYOUT)/2_clock.stamp --log $(CHANGE1_LOGS)/2_clock.log \
	  --inputs $(CHANGE1_LAYOUT)/1_place.odb $(CHANGE1_LAYOUT)/1_place_changes.tsv flow/change1/eco_clock.tcl \
	           $(CHANGE1_INPUTS) $(wildcard $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)) \
	  --outputs $(CHANGE1_LAYOUT)/2_clock.odb $(CHANGE1_LAYOUT)/2_clock_changes.tsv $(CHANGE1_REPORTS)/scan_chains.txt \
	  -- $(call change1_timed,2_clock) $(CHANGE1_PNR_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" STAGE_CLOCKED=1 \
	     STAGE_DB=$(CHANGE1_LAYOUT)/1_place.odb ECO_CHANGES=$(CHANGE1_LAYOUT)/1_place_changes.tsv \
	     ECO_CHANGES_OUT=$(CHANGE1_LAYOUT)/2_clock_changes.tsv ECO_REPORT=$(CHANGE1_REPORTS)/2_clock.rpt \
	     ECO_CHAINS=$(CHANGE1_REPORTS)/scan_chains.txt STAGE_OUT=$(CHANGE1_LAYOUT)/2_clock $(PNR) flow/change1/eco_clock.tcl
	@grep -E "^(flops_|leaf_|leaves_|line_clk|tune_round|arrival_(north|new)|scan_enable|segment_|chain_|cells_moved)" $(CHANGE1_REPORTS)/2_clock.rpt

# -----------------------------------------------------------------------------
# Patch timing before routing
# -----------------------------------------------------------------------------
# The patch is buffered and sized on estimated wires, so that the timing
# ECO, whose own router run moves unchanged nets, finds nothing to do. The
# route stage aims just under the start's worst slacks on its own
# extraction (60.5 ps setup at SS, 10.7 ps hold at FF), which every start
# path meets, so that the change lowers neither. The repair before it adds
# 30 ps for the detours of the held route.
CHANGE1_ROUTE_AIM  := 60
CHANGE1_HOLD_AIM   := 10
CHANGE1_REPAIR_AIM := 90

change1-eco-repair: change1-eco-clock
	@$(STAGE) --name change1-eco-repair --stamp $(CHANGE1_LAYOUT)/2_repair.stamp --log $(CHANGE1_LOGS)/2_repair.log \
	  --inputs $(CHANGE1_LAYOUT)/2_clock.odb $(wordlist 1,2,$(CHANGE1_CHANGES)) flow/change1/eco_repair.tcl \
	           $(CHANGE1_INPUTS) tools/top.mk $(wildcard $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)) \
	  --outputs $(CHANGE1_LAYOUT)/2_repair.odb $(CHANGE1_LAYOUT)/2_repair_changes.tsv \
	  -- $(call change1_timed,2_repair) $(CHANGE1_PNR_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" STAGE_CLOCKED=1 \
	     STAGE_DB=$(CHANGE1_LAYOUT)/2_clock.odb ECO_CHANGES="$(wordlist 1,2,$(CHANGE1_CHANGES))" \
	     ECO_CHANGES_OUT=$(CHANGE1_LAYOUT)/2_repair_changes.tsv ECO_SETUP_AIM=$(CHANGE1_REPAIR_AIM) \
	     ECO_REPORT=$(CHANGE1_REPORTS)/2_repair.rpt STAGE_OUT=$(CHANGE1_LAYOUT)/2_repair $(PNR) flow/change1/eco_repair.tcl
	@grep -E "^(before_|after_|repair_cells)" $(CHANGE1_REPORTS)/2_repair.rpt

# -----------------------------------------------------------------------------
# Incremental routing of the changed nets
# -----------------------------------------------------------------------------
change1-eco-route: change1-eco-repair
	@$(STAGE) --name change1-eco-route --stamp $(CHANGE1_LAYOUT)/3_route.stamp --log $(CHANGE1_LOGS)/3_route.log \
	  --inputs $(CHANGE1_LAYOUT)/2_repair.odb $(CHANGE1_CHANGES) flow/change1/eco_route.tcl $(CHANGE1_INPUTS) tools/top.mk \
	           $(wildcard $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)) \
	  --outputs $(CHANGE1_LAYOUT)/3_route.odb $(CHANGE1_LAYOUT)/3_route.def $(CHANGE1_LAYOUT)/3_route.v \
	            $(CHANGE1_LAYOUT)/3_route_held.txt \
	  -- $(call change1_timed,3_route) $(CHANGE1_PNR_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" STAGE_CLOCKED=1 \
	     STAGE_DB=$(CHANGE1_LAYOUT)/2_repair.odb ECO_CHANGES="$(CHANGE1_CHANGES)" STAGE_TOOL_SETUP="$(TOP_ROUTE_TOOL_SETUP)" \
	     ECO_HOLD_AIM=$(CHANGE1_HOLD_AIM) ECO_SETUP_AIM=$(CHANGE1_ROUTE_AIM) ECO_REPORT=$(CHANGE1_REPORTS)/3_route.rpt \
	     ECO_HELD=$(CHANGE1_LAYOUT)/3_route_held.txt \
	     STAGE_OUT=$(CHANGE1_LAYOUT)/3_route $(PNR) flow/change1/eco_route.tcl
	@grep -E "^(nets_|route_|repair_pass|hold_|start_cells_firm|arrival_(north|new)|setup_)" $(CHANGE1_REPORTS)/3_route.rpt

# -----------------------------------------------------------------------------
# Timing ECO of the release on the changed database
# -----------------------------------------------------------------------------
# Same stage and bars as top-eco. It copies the database unchanged when
# nothing misses.
change1-eco-timing: change1-eco-route
	@$(STAGE) --name change1-eco-timing --stamp $(CHANGE1_LAYOUT)/4_eco.stamp --log $(CHANGE1_LOGS)/4_eco.log \
	  --inputs $(CHANGE1_LAYOUT)/3_route.odb $(CHANGE1_LAYOUT)/3_route.def $(CHANGE1_LAYOUT)/3_route.v flow/common/eco.tcl \
	           $(TOP_SDC) $(TOP_SETTINGS) tools/top.mk $(TOP_SLICE_LEF) $(wildcard $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)) \
	  --outputs $(CHANGE1_LAYOUT)/4_eco.odb $(CHANGE1_LAYOUT)/4_eco.def $(CHANGE1_LAYOUT)/4_eco.v \
	  -- $(call change1_timed,4_eco) $(CHANGE1_PNR_ENV) FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" STAGE_CLOCKED=1 \
	     STAGE_DB=$(CHANGE1_LAYOUT)/3_route.odb STAGE_TOOL_SETUP="$(TOP_ROUTE_TOOL_SETUP)" STAGE_OUT=$(CHANGE1_LAYOUT)/4_eco \
	     ECO_INPUT_HOLD_MARGIN=$(TOP_INPUT_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	     ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) $(PNR) flow/common/eco.tcl
	@grep -E "^(eco_|round_|cells_added|cells_resized|cells_moved|setup_wns|hold_wns)" $(CHANGE1_REPORTS)/9_eco.rpt

# -----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS with the slices' layout
# -----------------------------------------------------------------------------
change1-eco-final: change1-eco-timing
	@$(STAGE) --name change1-eco-final --stamp $(CHANGE1_LAYOUT)/final.stamp --log $(CHANGE1_LOGS)/5_final.log \
	  --inputs $(CHANGE1_LAYOUT)/4_eco.odb $(CHANGE1_LAYOUT)/3_route_held.txt flow/change1/eco_final.tcl flow/common/save.tcl \
	  --outputs $(CHANGE1_BUILD)/final.odb $(CHANGE1_BUILD)/final.def $(CHANGE1_BUILD)/final.v \
	  -- $(call change1_timed,5_final) env FLOW_COMMON=flow/common FLOW_LEFS="$(TOP_LEFS)" \
	     STAGE_DB=$(CHANGE1_LAYOUT)/4_eco.odb ECO_HELD=$(CHANGE1_LAYOUT)/3_route_held.txt \
	     STAGE_OUT=$(CHANGE1_BUILD)/final $(PNR) flow/change1/eco_final.tcl
	@grep "^eco_final:" $(CHANGE1_LOGS)/5_final.log
	@$(STAGE) --name change1-gds --stamp $(CHANGE1_LAYOUT)/final_gds.stamp --log $(CHANGE1_LOGS)/6_gds.log \
	  --inputs $(CHANGE1_BUILD)/final.def $(SLICE_BUILD)/final.gds flow/common/def2gds.py flow/top/merge_gds.py \
	           $(TOP_LEFS) $(TOP_GDS_CELLS) \
	  --outputs $(CHANGE1_BUILD)/final.gds \
	  -- $(call change1_timed,6_gds) bash -c '$(PYTHON) flow/common/def2gds.py --def $(CHANGE1_BUILD)/final.def \
	       --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TOP_LEFS) --gds $(TOP_GDS_CELLS) \
	       --out $(CHANGE1_LAYOUT)/final_top.gds && \
	     $(PYTHON) flow/top/merge_gds.py --top $(CHANGE1_LAYOUT)/final_top.gds --block $(SLICE_BUILD)/final.gds \
	       --cell gdr_slice --def $(CHANGE1_BUILD)/final.def --out $(CHANGE1_BUILD)/final.gds'
	@tail -1 $(CHANGE1_LOGS)/6_gds.log

# -----------------------------------------------------------------------------
# Run record: timing before and after, cells, nets, clock, scan, picture
# -----------------------------------------------------------------------------
# One timing session: tag, database, mode, constraints
change1_timing = $(STAGE) --name change1-timing-$(1)-$(3) --stamp $(CHANGE1_LAYOUT)/timing_$(1)_$(3).stamp \
  --log $(CHANGE1_LOGS)/timing_$(1)_$(3).log --inputs $(2) $(4) flow/change1/eco_timing.tcl $(TOP_LEFS) \
  --outputs $(CHANGE1_LAYOUT)/timing_$(1)_$(3).tsv \
  -- $(call change1_timed,timing_$(1)_$(3)) env FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" \
     FLOW_LIBS_FAST="$(TOP_LIBS_FAST)" TIMING_DB=$(2) TIMING_MODE=$(3) TIMING_SDC=$(4) \
     TIMING_OUT=$(CHANGE1_LAYOUT)/timing_$(1)_$(3) $(PNR) flow/change1/eco_timing.tcl

CHANGE1_TIMES = $(foreach stage,1_place 2_clock 2_repair 3_route 4_eco 5_final 6_gds timing_start_func timing_start_shift \
                  timing_final_func timing_final_shift picture,$(CHANGE1_LAYOUT)/$(stage).time)
CHANGE1_TIMING = $(foreach tag,start final,$(foreach mode,func shift,$(CHANGE1_LAYOUT)/timing_$(tag)_$(mode).tsv))
CHANGE1_STAGE_REPORTS = $(foreach stage,2_clock 2_repair 3_route 9_eco,$(CHANGE1_REPORTS)/$(stage).rpt)
CHANGE1_RECORDS = $(CHANGE1_CHANGES) $(CHANGE1_TIMING) $(CHANGE1_STAGE_REPORTS) $(CHANGE1_TIMES)
CHANGE1_RECORD_ARGS = --changes $(CHANGE1_CHANGES) --timing-start $(wordlist 1,2,$(CHANGE1_TIMING)) \
                      --timing-final $(wordlist 3,4,$(CHANGE1_TIMING)) --clock-report $(word 1,$(CHANGE1_STAGE_REPORTS)) \
                      --repair-report $(word 2,$(CHANGE1_STAGE_REPORTS)) --route-report $(word 3,$(CHANGE1_STAGE_REPORTS)) \
                      --eco-report $(word 4,$(CHANGE1_STAGE_REPORTS)) \
                      --times $(CHANGE1_TIMES)

change1-eco-report: change1-eco-final
	@$(call change1_timing,start,$(CHANGE1_START).odb,func,$(TOP_SDC))
	@$(call change1_timing,start,$(CHANGE1_START).odb,shift,$(TOP_SHIFT_SDC))
	@$(call change1_timing,final,$(CHANGE1_BUILD)/final.odb,func,$(TOP_SDC))
	@$(call change1_timing,final,$(CHANGE1_BUILD)/final.odb,shift,$(TOP_SHIFT_SDC))
	@$(STAGE) --name change1-picture --stamp $(CHANGE1_LAYOUT)/picture.stamp --log $(CHANGE1_LOGS)/picture.log \
	  --inputs $(CHANGE1_BUILD)/final.def $(CHANGE1_CHANGES) flow/change1/eco_picture.tcl flow/change1/eco_procs.tcl \
	  --outputs $(CHANGE1_REPORTS)/change1_cells.png \
	  -- $(call change1_timed,picture) env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TOP_LEFS)" \
	     PICTURE_DEF=$(CHANGE1_BUILD)/final.def PICTURE_CHANGES="$(CHANGE1_CHANGES)" \
	     PICTURE_PNG=$(CHANGE1_REPORTS)/change1_cells.png openroad -gui -no_init -no_splash flow/change1/eco_picture.tcl
	@$(STAGE) --name change1-eco-report --stamp $(CHANGE1_LAYOUT)/report.stamp --log $(CHANGE1_LOGS)/report.log \
	  --inputs $(CHANGE1_START).def $(CHANGE1_BUILD)/final.def $(CHANGE1_RECORDS) flow/change1/eco_report.py \
	  --outputs $(CHANGE1_REPORTS)/change1_eco.rpt \
	  -- $(PYTHON) flow/change1/eco_report.py --start-def $(CHANGE1_START).def --final-def $(CHANGE1_BUILD)/final.def \
	     $(CHANGE1_RECORD_ARGS) --out $(CHANGE1_REPORTS)/change1_eco.rpt
	@tail -1 $(CHANGE1_REPORTS)/change1_eco.rpt

# -----------------------------------------------------------------------------
# Scan shift through every chain of the changed engine
# -----------------------------------------------------------------------------
# The own check traces the chains in the netlist of the database it is
# given, so it runs unchanged on the changed top, in a checks folder of its
# own.
change1-scan-shift: change1-eco-final
	@$(MAKE) --no-print-directory scan-shift-top $(CHANGE1_CHECK_VARS)

# -----------------------------------------------------------------------------
# The layout ECO's own checks on bad inputs
# -----------------------------------------------------------------------------
# A patch that also turns one start cell over, which the placement stage
# must stop on, and a final DEF with one start cell a site to the east,
# which the run record must fail.
CHANGE1_SELFTEST = $(SELFTEST_OUT)/change1_layout

define CHANGE1_TURNING_PATCH
foreach inst [[ord::get_db_block] getInsts] {
    if {[$$inst getPlacementStatus] eq "PLACED" && [$$inst getOrient] eq "R0"} {
        $$inst setOrient MY
        break
    }
}
endef
export CHANGE1_TURNING_PATCH

change1-eco-selftest:
	@$(call selftest_needs,$(CHANGE1_START).odb $(CHANGE1_PATCH) $(CHANGE1_BUILD)/final.def $(CHANGE1_RECORDS))
	@rm -rf $(CHANGE1_SELFTEST) && mkdir -p $(CHANGE1_SELFTEST)
	@{ echo "source $(abspath $(CHANGE1_PATCH))"; echo "$$CHANGE1_TURNING_PATCH"; } > $(CHANGE1_SELFTEST)/turning_patch.tcl
	@$(call EXPECT_FAILURE,change1-place-turned-cell,^Error: eco.tcl. [0-9]+ eco: 1 start cells moved or changed) \
	  $(CHANGE1_PNR_ENV) REPORTS=$(CHANGE1_SELFTEST) STAGE_DB=$(CHANGE1_START).odb \
	  ECO_PATCH=$(CHANGE1_SELFTEST)/turning_patch.tcl ECO_CHANGES=$(CHANGE1_SELFTEST)/1_place_changes.tsv \
	  ECO_REPORT=$(CHANGE1_SELFTEST)/1_place.rpt STAGE_OUT=$(CHANGE1_SELFTEST)/1_place $(PNR) flow/change1/eco.tcl
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  match = re.search(r'^( *- _\d+_ \S+ \+ PLACED \( )(\d+)', text, re.M); \
	  open(sys.argv[2], 'w').write(text[:match.start(2)] + str(int(match[2]) + 54) + text[match.end(2):])" \
	  $(CHANGE1_BUILD)/final.def $(CHANGE1_SELFTEST)/moved.def
	@$(call EXPECT_FAILURE,change1-report-moved-cell,^MISS 1 start cells moved) \
	  $(PYTHON) flow/change1/eco_report.py --start-def $(CHANGE1_START).def --final-def $(CHANGE1_SELFTEST)/moved.def \
	  $(CHANGE1_RECORD_ARGS) --out $(CHANGE1_SELFTEST)/change1_eco.rpt
	@rm -f $(CHANGE1_SELFTEST)/moved.def

# The small picture of the released top in the README: the engine after
# change 1, whose layout is release 1.1's with the ECO's cells added
.PHONY: doc-picture
doc-picture: change1-eco-final slice-views
	@env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(CHANGE1_BUILD)/final.def PICTURE_WIDTH=320 \
	  PICTURE_PNG=doc/layout.png openroad -exit -no_init -no_splash flow/top/picture.tcl \
	  > $(CHANGE1_LOGS)/picture_doc.log 2>&1
	@echo "doc-picture: doc/layout.png"

# The cropped picture of the new cells in the run record of change 1
.PHONY: doc-change1-picture
doc-change1-picture: change1-eco-final
	@env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(CHANGE1_BUILD)/final.def \
	  PICTURE_CHANGES="$(CHANGE1_CHANGES)" PICTURE_WIDTH=640 PICTURE_PNG=runs/change1_cells.png \
	  openroad -gui -no_init -no_splash flow/change1/eco_picture.tcl > $(CHANGE1_LOGS)/picture_doc.log 2>&1
	@echo "doc-change1-picture: runs/change1_cells.png"
