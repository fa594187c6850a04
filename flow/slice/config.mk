# =============================================================================
# config.mk : slice flow settings by stage
# =============================================================================

SLICE_TOP          := gdr_slice
SLICE_BUILD        := $(BUILD)/slice
SLICE_SDC          := constraints/gdr_slice.sdc
SLICE_SHIFT_SDC    := constraints/gdr_slice_shift.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
SLICE_OUTLINE      := flow/slice/outline.json
SLICE_UTILIZATION  := 0.65
SLICE_ASPECT       := 1.2
SLICE_MACRO_HALO   := 2.0
SLICE_SRAM_CHANNEL := 6.0
# Back-to-back state SRAM columns face no pins and share one keep-out
SLICE_SRAM_BACK_GAP := 2.0
SLICE_CORE_MARGIN  := 1.08
SLICE_PIN_LAYERS   := M4 M6
SLICE_PIN_EDGE     := east

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
SLICE_STRAP_PITCH  := 4.992
SLICE_M5_PITCH     := 3.744
SLICE_M5_WIDTH     := 0.120

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
SLICE_SCAN_CHAINS  := 4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
SLICE_PLACE_DENSITY := 0.74
SLICE_MIN_LAYER    := M2
SLICE_MAX_LAYER    := M6

# -----------------------------------------------------------------------------
# Clock tree, routing and ECO
# -----------------------------------------------------------------------------
SLICE_ROUTE_ADJUSTMENT  := 0.25
# Flops under each leaf of the tree, and the lead on the median flop at SS
# past which a leaf gets a delay stage (ps)
SLICE_CTS_CLUSTER_SIZE  := 32
SLICE_LEAF_EARLY        := 6
SLICE_LEAF_DELAY_CELL   := BUFx4_ASAP7_75t_SL
# Clock gate of the RTL and its SLVT twin in the tree
SLICE_ICG_CELL          := ICGx1_ASAP7_75t_L
SLICE_ICG_CLOCK_CELL    := ICGx1_ASAP7_75t_SL
# Input hold padding past the budget, in ps (see the constraints)
SLICE_INPUT_HOLD_MARGIN := 20

# SRAM gate branch, in SLVT like the flop tree. Each macro clock pin aims
# at the lead before the mean of its driving flops at SS, but no earlier
# than the window below the latest flop, and at FF no later than the fast
# lead before the earliest of those flops (ps). The window aimed at keeps
# 7 ps of the slice's 40 ps for routing.
SLICE_GATE_ROOT_CELL    := BUFx12_ASAP7_75t_SL
SLICE_GATE_DRIVE_CELLS  := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                           BUFx8_ASAP7_75t_SL
SLICE_GATE_DELAY_CELL   := BUFx4_ASAP7_75t_SL
SLICE_GATE_MACRO_CELLS  := BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                           BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
SLICE_GATE_TRIM_CELLS   := BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
                           BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                           BUFx12f_ASAP7_75t_SL
SLICE_SRAM_LEAD         := 30
SLICE_CLOCK_WINDOW      := 33
SLICE_SRAM_FAST_LEAD    := 4

export SLICE_UTILIZATION SLICE_ASPECT SLICE_MACRO_HALO SLICE_SRAM_CHANNEL SLICE_SRAM_BACK_GAP SLICE_CORE_MARGIN
export SLICE_PIN_LAYERS SLICE_STRAP_PITCH SLICE_M5_PITCH SLICE_M5_WIDTH SLICE_SCAN_CHAINS SLICE_PLACE_DENSITY
export SLICE_MIN_LAYER SLICE_MAX_LAYER SLICE_ROUTE_ADJUSTMENT SLICE_CTS_CLUSTER_SIZE SLICE_LEAF_EARLY SLICE_LEAF_DELAY_CELL SLICE_ICG_CELL SLICE_ICG_CLOCK_CELL SLICE_INPUT_HOLD_MARGIN
export SLICE_GATE_ROOT_CELL SLICE_GATE_DRIVE_CELLS SLICE_GATE_DELAY_CELL SLICE_GATE_MACRO_CELLS
export SLICE_GATE_TRIM_CELLS SLICE_SRAM_LEAD SLICE_CLOCK_WINDOW SLICE_SRAM_FAST_LEAD
