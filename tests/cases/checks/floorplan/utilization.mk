# =============================================================================
# utilization.mk : slice settings at 60% utilization
# =============================================================================

SLICE_UTILIZATION  := 0.60
SLICE_PIN_LAYERS   := M4 M6
SLICE_PIN_EDGE     := east
SLICE_STRAP_PITCH  := 4.992
SLICE_SCAN_CHAINS  := 4
SLICE_MAX_LAYER    := M6
