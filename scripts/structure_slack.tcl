# ============================================================================
# structure_slack.tcl : setup and hold slack of the design's risk structures
# ============================================================================

# The final database with the route stage's parasitics, setup at the slow
# corner and hold at the fast one, for the structures that the specification
# names as timing risks. STRUCTURE_REPORT names the output.
set ::clock_tree_built 1
set stage_input   $::env(RESULTS_DIR)/6_final.odb
set stage_corners {slow fast}
source flow/setup.tcl
read_spef $::env(RESULTS_DIR)/6_route.spef

proc pins_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set found [concat $found [get_pins -quiet $pattern]]
    }
    if {$found eq ""} {
        error "structure_slack: no pin matches $patterns"
    }
    return $found
}

proc ports_of {patterns} {
    set found [get_ports -quiet $patterns]
    if {$found eq ""} {
        error "structure_slack: no port matches $patterns"
    }
    return $found
}

# Name, direction and the pins or ports that the paths start or end at
set structures [list \
    "context loop, into the bypass and records" to   [pins_of {u_front.u_ctx.*/D}] \
    "context loop, from the context RAMs"       from [pins_of {u_front.u_ctx.*u_macro/rdata_out*}] \
    "editor field sums"                         to   [pins_of {u_back.u_edit.g_field*/D}] \
    "hold bank write bus"                       to   [pins_of {u_back.u_hold.*u_macro/wdata_in* u_back.u_hold.*u_macro/waddr_in* u_back.u_hold.*u_macro/wen_in*}] \
    "hold bank read bus"                        from [pins_of {u_back.u_hold.*u_macro/rdata_out*}] \
    "CRC24 tree, input check"                   to   [pins_of {u_front.u_rx.s3_sum*/D u_front.u_rx.crc_state*/D u_front.u_rx.s4_bad*/D}] \
    "CRC24 tree, output terms"                  to   [pins_of {u_back.u_tx.s12_term*/D u_back.u_tx.s12_gate_*/D u_back.u_tx.running*/D}] \
    "clock gate enables"                        to   [pins_of {*.u_icg/ENA *.u_read_icg/ENA *.u_write_icg/ENA}] \
    "east port registers, outputs"              to   [ports_of {tx_valid tx_data* tx_ctrl*}] \
    "east port registers, tx_ready"             from [ports_of tx_ready] \
]

set report [open $::env(STRUCTURE_REPORT) w]
puts $report [format "%-44s %12s %12s  %s" structure "setup SS" "hold FF" "worst setup endpoint"]
foreach {name direction objects} $structures {
    set setup_path [lindex [find_timing_paths -$direction $objects -path_delay max -corner slow -group_path_count 1] 0]
    set hold_path  [lindex [find_timing_paths -$direction $objects -path_delay min -corner fast -group_path_count 1] 0]
    if {$setup_path eq "" || $hold_path eq ""} {
        error "structure_slack: no timed path for $name"
    }
    set endpoint [string map {\\ ""} [get_full_name [get_property $setup_path endpoint]]]
    puts $report [format "%-44s %9.1f ps %9.1f ps  %s" $name \
        [get_property $setup_path slack] [get_property $hold_path slack] $endpoint]
}
close $report
