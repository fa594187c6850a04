# =============================================================================
# handoff.mk : views and extraction of the changed engine
# =============================================================================

# Target that brings the changed layout up to date. Empty, it takes the
# final files in the change's folder as they stand.
CHANGE1_LAYOUT_STEP ?= change1-final

CHANGE1_VIEW_VARS = TOP_VIEW_DB=$(CHANGE1_BUILD)/final.odb TOP_VIEW_OUT=$(CHANGE1_BUILD)

.PHONY: change1-views change1-extract

# -----------------------------------------------------------------------------
# Abstract and timing views, one session a corner, read back
# -----------------------------------------------------------------------------
# The recipes of top-views run in a make of their own on the changed
# database. Release 1.1's top and the slice are made here first, so that
# make finds them up to date there and writes nothing of theirs.
change1-views: top-final slice-views $(CHANGE1_LAYOUT_STEP)
	@$(MAKE) --no-print-directory top-views $(CHANGE1_VIEW_VARS)

# -----------------------------------------------------------------------------
# Netlist and parasitics, as the change's own checks read them
# -----------------------------------------------------------------------------
change1-extract: top-final slice-views $(CHANGE1_LAYOUT_STEP)
	@$(MAKE) --no-print-directory checks-top-extract $(CHANGE1_CHECK_VARS)

# The change's checks extract into the same folder in a make of their own,
# so the extraction is made before they start.
change1-checks: change1-extract
