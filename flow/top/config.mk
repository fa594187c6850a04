# =============================================================================
# config.mk : top flow settings by stage
# =============================================================================

TOP_NAME           := gdr_engine
TOP_BUILD          := $(BUILD)/top
TOP_SDC            := constraints/gdr_engine.sdc
TOP_SHIFT_SDC      := constraints/gdr_engine_shift.sdc

# Slice views as the slice flow publishes them
TOP_SLICE_LEF      ?= $(SLICE_BUILD)/gdr_slice.lef
TOP_SLICE_LIB      ?= $(SLICE_BUILD)/gdr_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(SLICE_BUILD)/gdr_slice_fast.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Vertical nets at the trunk group's cross-section against the tracks that
# the straps and the router's derating leave on M3, M5 and M7
TOP_SPINE_WIDTH    := 46.4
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

# SRAM clock gates, outside the macro halo of the floorplan
TOP_SRAM_GATES     := 6
TOP_SRAM_GATE_HALO := 2.0

export TOP_PLACE_DENSITY TOP_MAX_FANOUT TOP_SRAM_GATES TOP_SRAM_GATE_HALO

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Trunk and taps in the spine's centre, SLVT as in the slice's tree so that
# both levels scale alike between SS and FF
TOP_CTS_TRUNK_CELL   := BUFx12f_ASAP7_75t_SL
TOP_CTS_DELAY_CELL   := BUFx4_ASAP7_75t_SL
TOP_CTS_LEAF_ROOT    := BUFx12f_ASAP7_75t_SL
TOP_CTS_LEAF_CELLS   := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
TOP_CTS_REPEATER_SPAN := 140
TOP_CTS_NORTH_DEPTH  := 70
TOP_CTS_LEAF_SKEW    := 30
# Buffer between each SRAM gate and its macro's clock pin, and the sizes
# that trim each channel of SRAM gates. Smaller sizes gave the gate clock
# pins over 100 ps of slew at SS.
TOP_CTS_SRAM_DRIVE_CELL := BUFx6f_ASAP7_75t_SL
TOP_CTS_SRAM_TRIM_CELLS := BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
                           BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Delay stages of each line before tuning
TOP_CTS_STAGES       := pair 2 north 3 gate 5 sram 3
# Latency of the routed slice from its clock pin at SS, as estimated at this
# stage, and the lead of the SRAM clocks on the flops that feed them
TOP_SLICE_LATENCY    := 170
TOP_SRAM_LEAD        := 30

export TOP_CTS_TRUNK_CELL TOP_CTS_DELAY_CELL TOP_CTS_LEAF_ROOT TOP_CTS_LEAF_CELLS TOP_CTS_REPEATER_SPAN
export TOP_CTS_NORTH_DEPTH TOP_CTS_LEAF_SKEW TOP_CTS_SRAM_DRIVE_CELL TOP_CTS_SRAM_TRIM_CELLS
export TOP_CTS_STAGES TOP_SLICE_LATENCY TOP_SRAM_LEAD

# -----------------------------------------------------------------------------
# Routing and sign-off
# -----------------------------------------------------------------------------
TOP_ROUTE_ADJUSTMENT := 0.15
# Input hold padding past the budget, for the reference register that each
# timing session picks anew
TOP_INPUT_HOLD_MARGIN := 30
# Spacing of the chip's M8 feeds along each M7 strap, in um
TOP_FEED_PITCH       := 20

export TOP_ROUTE_ADJUSTMENT TOP_INPUT_HOLD_MARGIN
