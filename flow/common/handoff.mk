# =============================================================================
# handoff.mk : views handed to chip integration
# =============================================================================

HANDOFF_VIEWS  = $(PYTHON) flow/common/handoff_views.py
SLICE_HANDOFF  = $(SLICE_BUILD)/handoff_views
TOP_HANDOFF    = $(HANDOFF_TOP_DIR)/handoff_views

.PHONY: handoff handoff-sdc-slice handoff-sdc-top handoff-lib-slice handoff-lib-top handoff-copy

# Paths are set late, since the levels' settings are read after this file.
HANDOFF            = $(BUILD)/handoff
HANDOFF_TOP_DIR    = $(TOP_BUILD)
HANDOFF_TOP_CHECKS = $(CB)/top
HANDOFF_TOP_STEPS  = top-views checks-top-extract

# -----------------------------------------------------------------------------
# Files of each level, as handed name=source
# -----------------------------------------------------------------------------
handoff_level = $(2)/$(2).odb=$(1)/final.odb \
                $(2)/$(2).def=$(1)/final.def \
                $(2)/$(2).gds=$(1)/final.gds \
                $(2)/$(2).v=$(3)/final.v \
                $(2)/$(2).spef=$(3)/final.spef \
                $(2)/$(2)_func_resolved.sdc=$(1)/handoff_views/$(2)_func_resolved.sdc \
                $(2)/$(2)_shift_resolved.sdc=$(1)/handoff_views/$(2)_shift_resolved.sdc \
                $(2)/$(2).lef=$(1)/$(2).lef \
                $(2)/$(2)_slow.lib=$(1)/handoff_views/$(2)_slow.lib \
                $(2)/$(2)_typ.lib=$(1)/handoff_views/$(2)_typ.lib \
                $(2)/$(2)_fast.lib=$(1)/handoff_views/$(2)_fast.lib

HANDOFF_FILES = $(call handoff_level,$(SLICE_BUILD),gdr_slice,$(CB)/slice) \
                $(call handoff_level,$(HANDOFF_TOP_DIR),gdr_engine,$(HANDOFF_TOP_CHECKS))

# -----------------------------------------------------------------------------
# Levels, extraction and hand-off views in order
# -----------------------------------------------------------------------------
# The levels, their views and their extraction are made by the calling make,
# so that route or checks asked for beside handoff never make them a second
# time in another make. The hand-off targets name no prerequisites, so each
# later phase runs in a make of its own. Within a phase the targets share no
# file that one writes and another reads.
handoff: slice-views checks-slice-extract $(HANDOFF_TOP_STEPS)
	@$(MAKE) --no-print-directory handoff-sdc-slice handoff-sdc-top handoff-lib-slice handoff-lib-top
	@$(MAKE) --no-print-directory handoff-copy

# -----------------------------------------------------------------------------
# Constraints resolved by the timer, read back against the source
# -----------------------------------------------------------------------------
# Each mode is written once a corner, and the source and its copy are then
# timed one corner a session on the final database.
handoff_needs = for file in $(1); do test -s $$file || { echo "$@: no $$file, run make handoff"; exit 1; }; done

SLICE_HANDOFF_ENV = env FLOW_LEFS="$(ALL_LEFS)" FLOW_LIBS="$(LIBS_SLOW)" FLOW_LIBS_FAST="$(LIBS_FAST)"
SLICE_HANDOFF_SDC = $(SLICE_HANDOFF_ENV) $(HANDOFF_VIEWS) --level gdr_slice --db $(SLICE_BUILD)/final.odb \
                    --spef $(CB)/slice/final.spef --pnr "$(PNR)"
TOP_HANDOFF_ENV   = env FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(LIBS_SLOW) $(TOP_SLICE_LIB)" \
                    FLOW_LIBS_FAST="$(LIBS_FAST) $(TOP_SLICE_FAST_LIB)"
TOP_HANDOFF_SDC   = $(TOP_HANDOFF_ENV) $(HANDOFF_VIEWS) --level gdr_engine --db $(HANDOFF_TOP_DIR)/final.odb \
                    --spef $(HANDOFF_TOP_CHECKS)/final.spef --pnr "$(PNR)"

handoff-sdc-slice:
	@$(call handoff_needs,$(SLICE_BUILD)/final.odb $(CB)/slice/final.spef)
	@$(SLICE_HANDOFF_SDC) resolve --mode func --source $(SLICE_SDC) --out $(SLICE_HANDOFF) \
	  --resolved $(SLICE_HANDOFF)/gdr_slice_func_resolved.sdc
	@$(SLICE_HANDOFF_SDC) resolve --mode shift --source $(SLICE_SHIFT_SDC) --out $(SLICE_HANDOFF) \
	  --resolved $(SLICE_HANDOFF)/gdr_slice_shift_resolved.sdc

handoff-sdc-top:
	@$(call handoff_needs,$(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_CHECKS)/final.spef $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB))
	@$(TOP_HANDOFF_SDC) resolve --mode func --source $(TOP_SDC) --out $(TOP_HANDOFF) \
	  --resolved $(TOP_HANDOFF)/gdr_engine_func_resolved.sdc
	@$(TOP_HANDOFF_SDC) resolve --mode shift --source $(TOP_SHIFT_SDC) --out $(TOP_HANDOFF) \
	  --resolved $(TOP_HANDOFF)/gdr_engine_shift_resolved.sdc

# -----------------------------------------------------------------------------
# Timing views with the die outline as their area
# -----------------------------------------------------------------------------
# The views in the level folders keep the sum of cell areas, since the top
# flow and the engine's sign-off read the slice's. Only the copies change.
handoff_libs = slow=$(1)/$(2)_slow.lib typ=$(1)/$(2)_typ.lib fast=$(1)/$(2)_fast.lib

handoff-lib-slice:
	@$(call handoff_needs,$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.odb)
	@$(SLICE_HANDOFF_ENV) $(HANDOFF_VIEWS) liberty --cell gdr_slice --def $(SLICE_BUILD)/final.def \
	  --db $(SLICE_BUILD)/final.odb --libs $(call handoff_libs,$(SLICE_BUILD),gdr_slice) \
	  --out $(SLICE_HANDOFF) --pnr "$(PNR)"

handoff-lib-top:
	@$(call handoff_needs,$(HANDOFF_TOP_DIR)/final.def $(HANDOFF_TOP_DIR)/final.odb)
	@$(TOP_HANDOFF_ENV) $(HANDOFF_VIEWS) liberty --cell gdr_engine --def $(HANDOFF_TOP_DIR)/final.def \
	  --db $(HANDOFF_TOP_DIR)/final.odb --libs $(call handoff_libs,$(HANDOFF_TOP_DIR),gdr_engine) \
	  --out $(TOP_HANDOFF) --pnr "$(PNR)"

# -----------------------------------------------------------------------------
# Check every source, then copy and list
# -----------------------------------------------------------------------------
# Nothing is copied unless every source is there and holds data, so a
# partial hand-off is never left behind.
handoff-copy:
	@rm -rf $(HANDOFF)
	@missing=0; \
	  for entry in $(HANDOFF_FILES); do \
	    origin=$${entry#*=}; \
	    test -s $$origin || { echo "handoff: missing or empty $$origin"; missing=1; }; \
	  done; \
	  test $$missing -eq 0 || { echo "handoff: FAIL, nothing written"; exit 1; }
	@mkdir -p $(HANDOFF)/gdr_slice $(HANDOFF)/gdr_engine
	@printf "%-40s %11s  %s\n" "File" "Bytes" "Made from"
	@for entry in $(HANDOFF_FILES); do \
	    name=$${entry%%=*}; origin=$${entry#*=}; \
	    cp $$origin $(HANDOFF)/$$name && test -s $(HANDOFF)/$$name \
	      || { echo "handoff: FAIL, $(HANDOFF)/$$name not written"; exit 1; }; \
	    printf "%-40s %11s  %s\n" $$name $$(stat -c %s $(HANDOFF)/$$name) $$origin; \
	  done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), gdr_engine from $(HANDOFF_TOP_DIR)"
