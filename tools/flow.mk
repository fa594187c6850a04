# =============================================================================
# flow.mk : tool commands used by the flow stages
# =============================================================================

THREADS      ?= 4

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR          := laypnr -threads $(THREADS) -exit -no_init -no_splash
EQUIV_SCRIPT := tools/equiv.sh
SIM          := poppy

# The synthesis script reads the helper that the constraints source.
SIGNOFF_SDC_DIR := /opt/signoff
export SIGNOFF_SDC_DIR
