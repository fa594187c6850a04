# =============================================================================
# top.mk : tool commands of the engine top flow
# =============================================================================

# The slice is a hard block at the top: synthesis keeps it as an instance and
# times it by its own view where the slice flow has written one.
TOP_SYNTH := $(SYNTH) -e "read_rtl -blackbox gdr_slice" "source $(SYNTH_SCRIPT)"

# laypnr's repair also buffers nets over the slices against crosstalk, which
# no sign-off limit asks for: at global route that took 20,921 buffers and
# overflowed, so those cures are turned off for routing.
TOP_ROUTE_TOOL_SETUP := set_signoff_parts -noise_cures 0
