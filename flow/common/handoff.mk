# =============================================================================
# handoff.mk : views handed to chip integration
# =============================================================================

HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# -----------------------------------------------------------------------------
# Files of each level, as handed name=source
# -----------------------------------------------------------------------------
handoff_level = $(2)/$(2).odb=$(1)/final.odb \
                $(2)/$(2).def=$(1)/final.def \
                $(2)/$(2).gds=$(1)/final.gds \
                $(2)/$(2).v=$(3)/final.v \
                $(2)/$(2).spef=$(3)/final.spef \
                $(2)/$(2).sdc=constraints/$(2).sdc \
                $(2)/$(2)_shift.sdc=constraints/$(2)_shift.sdc \
                $(2)/$(2).lef=$(1)/$(2).lef \
                $(2)/$(2)_slow.lib=$(1)/$(2)_slow.lib \
                $(2)/$(2)_typ.lib=$(1)/$(2)_typ.lib \
                $(2)/$(2)_fast.lib=$(1)/$(2)_fast.lib

HANDOFF_FILES = $(call handoff_level,$(SLICE_BUILD),gdr_slice,$(CB)/slice) \
                $(call handoff_level,$(TOP_BUILD),gdr_engine,$(CB)/top)

# -----------------------------------------------------------------------------
# Check every source, then copy and list
# -----------------------------------------------------------------------------
# Nothing is copied unless every source is there and holds data, so a
# partial hand-off is never left behind.
handoff: slice-final slice-views top-final top-views checks-slice-extract checks-top-extract
	@rm -rf $(HANDOFF)
	@missing=0; \
	  for entry in $(HANDOFF_FILES); do \
	    origin=$${entry#*=}; \
	    test -s $$origin || { echo "handoff: missing or empty $$origin"; missing=1; }; \
	  done; \
	  test $$missing -eq 0 || { echo "handoff: FAIL, nothing written"; exit 1; }
	@mkdir -p $(HANDOFF)/gdr_slice $(HANDOFF)/gdr_engine
	@printf "%-32s %11s  %s\n" "File" "Bytes" "Made from"
	@for entry in $(HANDOFF_FILES); do \
	    name=$${entry%%=*}; origin=$${entry#*=}; \
	    cp $$origin $(HANDOFF)/$$name && test -s $(HANDOFF)/$$name \
	      || { echo "handoff: FAIL, $(HANDOFF)/$$name not written"; exit 1; }; \
	    printf "%-32s %11s  %s\n" $$name $$(stat -c %s $(HANDOFF)/$$name) $$origin; \
	  done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
