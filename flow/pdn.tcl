# ============================================================================
# pdn.tcl : rails, via stacks, M8 and M9 mesh, macro straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# Every pin channel between hold macros holds one VDD and one VSS strap of
# M9, because its short rows can reach the grid nowhere else. The pattern
# therefore repeats a whole number of times a lane, from the west edge of
# lane 0.
set m9_width   $::env(PDN_M9_WIDTH)
set m9_pitch   [expr {$::env(LANE_PITCH) / $::env(PDN_M9_PER_LANE)}]
set m9_spacing $::env(PDN_M9_SPACING)
set m9_first   [expr {$lane_origin + $::env(PDN_M9_CHANNEL_OFFSET) - $core_left}]
set m9_offset  [expr {fmod($m9_first, $m9_pitch)}]

# Each M8 strap lies on a rail of its own net and is too narrow to cover
# the rails beside it, so that the stacks of the other net pass beside it.
# Rails of VSS lie on even row edges and those of VDD on odd ones.
set m8_width   $::env(PDN_M8_WIDTH)
set m8_rows    $::env(PDN_M8_ROWS)
set m8_pitch   [expr {$m8_rows * $row_height}]
set m8_offset  $row_height
set m8_spacing [expr {3 * $row_height - $m8_width}]

# ----------------------------------------------------------------------------
# Rails and M9
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing $m9_spacing -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}

# Stacks take one cut a level, so that each blocks a track or two of M3 to
# M7 and its V8 needs no cut pitch. Arrays as wide as the M9 strap would
# close M6 and M7 under it.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -fixed_vias {VIA67 VIA78 VIA89}

# ----------------------------------------------------------------------------
# M8 mesh
# ----------------------------------------------------------------------------

# A grid of its own, because the rails' grid takes the first strap layer
# above the rails as the one they must cross, and M8 runs beside them
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing $m8_spacing -offset $m8_offset -starts_with POWER -nets {VDD VSS}

# Default V8 arrays break the cut spacing of the deck
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro straps
# ----------------------------------------------------------------------------

set m5_width $::env(PDN_M5_WIDTH)
set m5_pitch $::env(PDN_M5_PITCH)

define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
