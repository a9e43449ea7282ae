# ============================================================================
# route.tcl : detailed routing, fill, router checks and timing
# ============================================================================

set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/5_groute.odb
set stage_corners {slow fast typical}
source flow/setup.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology file has no antenna rules and no diode cell, so the
# check is run for the record and any finding stops the stage
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_route_antenna.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules before detailed routing"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/6_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}

# The database is written ahead of extraction, which drops the router's
# patches
write_stage 6_route

# The kit has one set of extraction rules, so every corner reads the same
# parasitics. Extraction refuses a layout with shorts, so a route that is
# not clean is timed on the global routes instead.
if {$violations == 0} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/6_route.spef
    foreach corner $stage_corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_route.spef
    }
    set parasitics extracted
} else {
    estimate_parasitics -global_routing
    set parasitics "global route estimates"
}
read_sdc $::env(SDC_FILE)

source flow/reports.tcl
source flow/clock_reports.tcl
report_stage 6_route
report_clock_stage 6_route

set summary [open $::env(REPORTS_DIR)/6_route_clock.txt a]
puts $summary [format "%-24s %s" parasitics $parasitics]
puts $summary [format "%-24s %d" antenna_nets $antenna_nets]
puts $summary [format "%-24s %d" router_violations $violations]
close $summary

if {$violations > 0} {
    error "detailed routing leaves $violations violations, see $drc_report"
}
