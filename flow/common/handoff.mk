# =============================================================================
# handoff.mk : views handed to chip integration
# =============================================================================

HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# -----------------------------------------------------------------------------
# Slice: GDS, abstract, timing views, netlist, parasitics, constraints
# Top: merged GDS, database, netlist, parasitics, constraints
# -----------------------------------------------------------------------------
handoff: top-final slice-views checks-slice-extract checks-top-extract
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gdr_slice $(HANDOFF)/gdr_engine
	cp $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.def $(HANDOFF)/gdr_slice/
	cp $(SLICE_BUILD)/gdr_slice.lef $(HANDOFF)/gdr_slice/
	cp $(SLICE_BUILD)/gdr_slice_slow.lib $(SLICE_BUILD)/gdr_slice_typ.lib $(SLICE_BUILD)/gdr_slice_fast.lib $(HANDOFF)/gdr_slice/
	cp $(BUILD)/checks/slice/final.v $(BUILD)/checks/slice/final.spef $(HANDOFF)/gdr_slice/
	cp constraints/gdr_slice.sdc constraints/gdr_slice_shift.sdc $(HANDOFF)/gdr_slice/
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(HANDOFF)/gdr_engine/
	cp $(BUILD)/checks/top/final.v $(BUILD)/checks/top/final.spef $(HANDOFF)/gdr_engine/
	cp constraints/gdr_engine.sdc constraints/gdr_engine_shift.sdc $(HANDOFF)/gdr_engine/
	@ls -l $(HANDOFF)/gdr_slice $(HANDOFF)/gdr_engine
