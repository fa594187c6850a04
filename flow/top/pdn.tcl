# =============================================================================
# pdn.tcl : top power grid over spine, SRAMs and slices
# =============================================================================

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/save.tcl

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Spine and end regions
# -----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 over the whole die, one strap of each net every 5.12 um, VSS halfway
# between two VDD straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.016 -pitch 5.12 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via array puts V6 cuts 34 nm apart where the rules want 45
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Supply pins are M4 bars across each macro, met by the M5 straps above it
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} -halo {2.0 1.0 2.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# Supply pins are the slice's own M6 straps, met by the M7 straps above.
# The spine's M6 straps stop 2 um short of the slices, where the router
# reaches the slices' M6 pins; at the edge they shorted 92 of them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells {gdr_slice} -halo {2.0 0 2.0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_stage $::env(STAGE_OUT)
