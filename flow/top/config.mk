# =============================================================================
# config.mk : top flow settings by stage
# =============================================================================

TOP_NAME           := gdr_engine
TOP_BUILD          := build/top
TOP_SDC            := constraints/gdr_engine.sdc
TOP_SHIFT_SDC      := constraints/gdr_engine_shift.sdc

# Slice views as the slice flow publishes them
TOP_SLICE_LEF      ?= build/slice/gdr_slice.lef
TOP_SLICE_LIB      ?= build/slice/gdr_slice_slow.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
TOP_SPINE_WIDTH    := 64.0
# Least channel between slices. The pair step is rounded up to 8.64 um, so
# the channel stays between this and 11.34 um.
TOP_CHANNEL        := 2.7
TOP_SOUTH_HEIGHT   := 21.6
TOP_NORTH_MARGIN   := 5.4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
TOP_PLACE_DENSITY  := 0.55
TOP_MAX_FANOUT     := 20
TOP_MIN_LAYER      := M2
TOP_MAX_LAYER      := M7

export TOP_PLACE_DENSITY TOP_MAX_FANOUT
