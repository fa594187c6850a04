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
SLICE_UTILIZATION  := 0.53
SLICE_ASPECT       := 1.2
SLICE_MACRO_HALO   := 2.0
SLICE_SRAM_CHANNEL := 6.0
SLICE_CORE_MARGIN  := 1.08
SLICE_PIN_LAYERS   := M4 M6
SLICE_PIN_EDGE     := east

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
SLICE_STRAP_PITCH  := 4.992
SLICE_M5_PITCH     := 3.744

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
SLICE_SCAN_CHAINS  := 4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
SLICE_PLACE_DENSITY := 0.62
SLICE_MIN_LAYER    := M2
SLICE_MAX_LAYER    := M6

# -----------------------------------------------------------------------------
# Clock tree, routing and ECO
# -----------------------------------------------------------------------------
SLICE_ROUTE_ADJUSTMENT  := 0.25
# Input hold padding past the budget, in ps (see the constraints)
SLICE_INPUT_HOLD_MARGIN := 20

export SLICE_UTILIZATION SLICE_ASPECT SLICE_MACRO_HALO SLICE_SRAM_CHANNEL SLICE_CORE_MARGIN
export SLICE_PIN_LAYERS SLICE_STRAP_PITCH SLICE_M5_PITCH SLICE_SCAN_CHAINS SLICE_PLACE_DENSITY
export SLICE_MIN_LAYER SLICE_MAX_LAYER SLICE_ROUTE_ADJUSTMENT SLICE_INPUT_HOLD_MARGIN
