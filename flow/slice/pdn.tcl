# =============================================================================
# pdn.tcl : slice supply grid
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# The slice's supply pins are its M6 straps, which the top joins from M7.
# Strap pitch is 4.992 um per net on M6 and 3.744 um on M5, whole numbers of
# their tracks. The closer M5 straps serve rows that start beside an SRAM
# halo, which otherwise reach their nearest ground strap only along the rail.
set pitch $::env(SLICE_STRAP_PITCH)
set m5_pitch $::env(SLICE_M5_PITCH)
set m5_width $::env(SLICE_M5_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$pitch / 2 - 0.288}] -pitch $pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default via arrays here break the cut spacing of the layout deck, so the
# cuts are spread to a 78 nm pitch.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# fakeram supplies are M4 stripes under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -halo "$::env(SLICE_MACRO_HALO) $::env(SLICE_MACRO_HALO) $::env(SLICE_MACRO_HALO) $::env(SLICE_MACRO_HALO)" \
    -cells {fakeram_256x64 fakeram7_64x256}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage $::env(STAGE_OUT)
