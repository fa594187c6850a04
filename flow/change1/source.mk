# =============================================================================
# source.mk : patched copy of the sources for change 1
# =============================================================================

CHANGE1_BUILD   := $(BUILD)/change1
CHANGE1_SRC     := $(CHANGE1_BUILD)/src
CHANGE1_PATCHES := $(sort $(wildcard eco/change1/*.patch))
CHANGE1_DESIGN  := designs/gdr_engine_change1.json

# RTL list of the changed engine, as sign-off reads it
CHANGE1_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHANGE1_DESIGN)"))["files"]))')

.PHONY: change1-src

# -----------------------------------------------------------------------------
# Frozen RTL and testbench, copied and patched
# -----------------------------------------------------------------------------
# The frozen sources stay as they are, so that make still rebuilds release
# 1.1. The change lives only in the patches, applied to a copy.
change1-src:
	@$(STAGE) --name change1-src --stamp $(CHANGE1_SRC)/stamp --log $(CHANGE1_BUILD)/logs/0_src.log \
	  --inputs $(sort $(wildcard rtl/*.sv tb/*.sv)) $(CHANGE1_PATCHES) \
	  --outputs $(CHANGE1_SRC)/rtl/gdr_chunk_monitor.sv \
	  -- bash -c 'rm -rf $(CHANGE1_SRC)/rtl $(CHANGE1_SRC)/tb && mkdir -p $(CHANGE1_SRC) && \
	     cp -r rtl tb $(CHANGE1_SRC)/ && \
	     for patch in $(CHANGE1_PATCHES); do echo "applying $$patch"; patch -p1 -d $(CHANGE1_SRC) < $$patch || exit 1; done'
