# ============================================================================
# setup.tcl : libraries, design and constraints of each stage
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# Stages behind the clock tree time several corners, the others the slow one
if {[info exists stage_corners]} {
    define_corners {*}$stage_corners
    foreach corner $stage_corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A stage reads the previous stage's database. The floorplan reads the
# netlist and no constraints, because the scan swap replaces the flops that
# the crossing exceptions name, and the session would drop the exceptions.
if {[info exists stage_input]} {
    read_db $stage_input
    read_sdc $::env(SDC_FILE)
} else {
    read_verilog $::env(NETLIST)
    link_design tsu
}

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis.
# These are the platform's extraction rules for a minimum-width wire.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Shared values
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc write_stage {name} {
    write_db      $::env(RESULTS_DIR)/$name.odb
    write_def     $::env(RESULTS_DIR)/$name.def
    write_verilog $::env(RESULTS_DIR)/$name.v
}
