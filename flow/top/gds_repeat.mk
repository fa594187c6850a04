# =============================================================================
# gds_repeat.mk : engine's GDS streamed twice, byte compare
# =============================================================================

GDS_REPEAT_OUT    = $(BUILD)/gds_repeat
GDS_REPEAT_INPUTS = $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.gds $(TOP_LEFS) $(TOP_GDS_CELLS) \
                    $(PLATFORM_DIR)/KLayout/asap7.lyt flow/common/def2gds.py flow/top/merge_gds.py

# Stream and merge as top-final does, into the folder given
gds_repeat_run = { $(PYTHON) flow/common/def2gds.py --def $(TOP_BUILD)/final.def \
                     --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TOP_LEFS) --gds $(TOP_GDS_CELLS) \
                     --out $(1)/final_top.gds && \
                   $(PYTHON) flow/top/merge_gds.py --top $(1)/final_top.gds --block $(SLICE_BUILD)/final.gds \
                     --cell gdr_slice --def $(TOP_BUILD)/final.def --out $(1)/final.gds; } > $(1)/gds.log 2>&1 || \
                 { tail -3 $(1)/gds.log; echo "gds-repeat: FAIL stream or merge in $(1)"; exit 1; }

.PHONY: gds-repeat

gds-repeat:
	@missing="$(strip $(foreach path,$(GDS_REPEAT_INPUTS),$(if $(wildcard $(path)),,$(path))))"; \
	  if [ -n "$$missing" ]; then echo "gds-repeat: FAIL missing $$missing"; exit 1; fi
	@rm -rf $(GDS_REPEAT_OUT) && mkdir -p $(GDS_REPEAT_OUT)/first $(GDS_REPEAT_OUT)/second
	@$(call gds_repeat_run,$(GDS_REPEAT_OUT)/first)
	@$(call gds_repeat_run,$(GDS_REPEAT_OUT)/second)
	@tail -1 $(GDS_REPEAT_OUT)/first/gds.log
	@sha256sum $(GDS_REPEAT_OUT)/first/final.gds $(GDS_REPEAT_OUT)/second/final.gds
	@cmp $(GDS_REPEAT_OUT)/first/final.gds $(GDS_REPEAT_OUT)/second/final.gds || \
	  { echo "gds-repeat: FAIL the two merged GDS differ"; exit 1; }
	@echo "gds-repeat: PASS the two merged GDS are byte-identical"
