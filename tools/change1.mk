# =============================================================================
# change1.mk : tool commands of the change 1 logic ECO
# =============================================================================

# Synthesis of the patched RTL, the same command as the top's
CHANGE1_SYNTH = $(TOP_SYNTH)

# Line of the synthesis log with the cell and register counts
CHANGE1_SYNTH_SUMMARY = grep -m1 -E "FLOW-040"

# Router session that applies the patch to the routed database
CHANGE1_PNR = $(PNR)

# Equivalence of a top netlist with the patched RTL, every clock listed
CHANGE1_EQUIV = bash tools/change1_equiv.sh
