# =============================================================================
# pin_west.mk : slice settings with the pins on the west edge
# =============================================================================

SLICE_UTILIZATION  := 0.53
SLICE_PIN_LAYERS   := M4 M6
SLICE_PIN_EDGE     := west
SLICE_STRAP_PITCH  := 4.992
SLICE_SCAN_CHAINS  := 4
SLICE_MAX_LAYER    := M6
