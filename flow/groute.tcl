# ============================================================================
# groute.tcl : global routing, congestion and timing on routed wires
# ============================================================================

# Port delays count from the mean register arrival behind the tree
set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/4_cts.odb
set stage_corners {slow fast typical}
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Congestion is accepted here so that the report can be read, and the
# stage is saved only when no overflow is left. The router writes the report
# only where congestion remains, so an old one is removed first.
set congestion_report $::env(REPORTS_DIR)/5_groute_congestion.rpt
file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# The port delays are read again to follow the routed clock wires
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)

set before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

# The hold padding costs setup on shared paths (3 endpoints at -2.6 ps on
# the context macro reads), so setup is repaired once more, by sizing only
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering -skip_gate_cloning

# Case analysis holds test_mode and scan_en constant, so the repairs above
# see no slew on their nets, and the timing repairs can restructure them,
# while sign-off judges their slew. Where TEST_NET_SLEW_MARGIN is set, a last
# repair runs with those inputs free and with that slew margin in percent,
# because the estimates read the long test nets about 10% below the
# extracted wires.
if {[info exists ::env(TEST_NET_SLEW_MARGIN)]} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $::env(TEST_NET_SLEW_MARGIN)
    read_sdc $::env(SDC_FILE)
}
set added_cells [expr {[llength [$block getInsts]] - $before_repair}]

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route again
# ----------------------------------------------------------------------------

# Gcell edges over capacity, from a fresh route of every net. The first
# route's markers stay in the database and would be written into the new
# report, so they are removed first.
proc route_all {report} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete $report
    global_route -allow_congestion -congestion_iterations 100 -verbose -congestion_report_file $report
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set edges [regexp -all {violation type} [read $file]]
    close $file
    return $edges
}

# An incremental route after repair reroutes only the changed nets and left
# one to three edges a track over, so all nets are routed again.
set overflow_edges [route_all $congestion_report]

# Edges over the held-back share can still have free tracks. The nets are
# then routed once with no share held back, and an edge over capacity there
# has no free track and stops the flow. The routes with the share held back
# are then made again for the detailed router, whose violations stop the
# route stage.
set physical_edges 0
if {$overflow_edges > 0} {
    foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer 0
    }
    set physical_edges [route_all $::env(REPORTS_DIR)/5_groute_physical.rpt]
    foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    set overflow_edges [route_all $congestion_report]
}

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/reports.tcl
source flow/clock_reports.tcl
report_stage 5_groute
report_clock_stage 5_groute

set summary [open $::env(REPORTS_DIR)/5_groute_clock.txt a]
puts $summary [format "%-24s %d" cells_added $added_cells]
puts $summary [format "%-24s %d" overflow_edges $overflow_edges]
puts $summary [format "%-24s %d" overflow_edges_physical $physical_edges]
close $summary

if {$physical_edges > 0} {
    error "global route leaves $physical_edges gcell edges over their physical capacity, see $::env(REPORTS_DIR)/5_groute_physical.rpt"
}

write_stage 5_groute
