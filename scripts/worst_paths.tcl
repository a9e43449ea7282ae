# ============================================================================
# worst_paths.tcl : worst setup paths of a stage, grouped by structure
# ============================================================================

# WORST_STAGE names the stage's database, WORST_COUNT the number of
# endpoints, WORST_REPORT the output. Stages behind the tree are timed with
# propagated clocks, earlier ones with ideal clocks, at the slow corner.
set stage        $::env(WORST_STAGE)
set stage_input  $::env(RESULTS_DIR)/$stage.odb
set count        $::env(WORST_COUNT)
if {$stage ni {2_floorplan 3_place}} {
    set ::clock_tree_built 1
}
source flow/setup.tcl

if {$stage in {5_groute}} {
    estimate_parasitics -global_routing
} elseif {[file exists $::env(RESULTS_DIR)/6_route.spef] && $stage in {6_route 6_final}} {
    read_spef $::env(RESULTS_DIR)/6_route.spef
} else {
    estimate_parasitics -placement
}

# Structures named in the specification's risks and in earlier runs, by
# the capturing and launching registers' names
set structures {
    "editor field sums"      {*u_edit.g_field* *s8_early_carry* *s8_sum* *field_sum*}
    "context loop"           {*u_ctx.* *u_ram_state* *u_ram_time* *u_ram_corr*}
    "CRC24 trees"            {*crc* *s12_term* *s12_gate* *s11_crc* *s2_crc* *s3_crc* *s4_crc*}
    "hold bank buses"        {*u_hold.* *hold_wdata_bus* *s7_rotate*}
    "east port registers"    {*u_tx.s13_* tx_*}
    "parser"                 {*u_parse.*}
    "launch stage"           {*u_launch.*}
    "input stage"            {*u_rx.*}
}

proc structure_of {start end} {
    foreach {name patterns} $::structures {
        foreach pattern $patterns {
            if {[string match $pattern $end]} {
                return $name
            }
        }
    }
    foreach {name patterns} $::structures {
        foreach pattern $patterns {
            if {[string match $pattern $start]} {
                return $name
            }
        }
    }
    return "other"
}

# The count applies to each path group, so the worst of all groups are
# taken from the sorted list
set paths [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] \
    0 [expr {$count - 1}]]
set report [open $::env(WORST_REPORT) w]
puts $report [format "%-4s %8s %6s  %-22s %s" rank slack levels structure "start -> end"]
set rank 0
set worst [dict create]
foreach path $paths {
    incr rank
    set start [string map {\\ ""} [get_full_name [get_property $path startpoint]]]
    set end   [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set levels 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr levels
        }
    }
    set group [structure_of $start $end]
    if {![dict exists $worst $group] || [dict get $worst $group] > $slack} {
        dict set worst $group $slack
    }
    puts $report [format "%-4d %8.1f %6d  %-22s %s -> %s" $rank $slack $levels $group $start $end]
}
puts $report ""
puts $report "worst slack by structure (ps)"
foreach group [dict keys $worst] {
    puts $report [format "  %-22s %8.1f" $group [dict get $worst $group]]
}
puts $report ""
foreach path $paths {
    lappend ends [get_property $path endpoint]
}
report_checks -path_delay max -to $ends -endpoint_path_count 1 -group_path_count $count \
    -fields {slew cap fanout} -digits 1 > $::env(WORST_REPORT).paths
close $report
