# =============================================================================
# top.mk : tool commands of the engine top flow
# =============================================================================

# The slice is a hard block at the top: synthesis keeps it as an instance and
# times it by its own view where the slice flow has written one.
TOP_SYNTH := $(SYNTH) -e "read_rtl -blackbox gdr_slice" "source $(SYNTH_SCRIPT)"
