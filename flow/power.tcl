# ============================================================================
# power.tcl : typical power of one stage with the workload's activity
# ============================================================================

set stage $::env(POWER_STAGE)
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
set stage_input   $::env(RESULTS_DIR)/$stage.odb
set stage_corners {typical}
source flow/setup.tcl
source flow/clock_reports.tcl

set started [clock seconds]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

switch $stage {
    3_place -
    4_cts {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    5_groute {
        # Global routes are not kept in the database, so the nets are
        # routed again with the stage's own layer shares
        foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $share
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
        set parasitics "global route estimate"
    }
    6_final {
        read_spef $::env(RESULTS_DIR)/6_route.spef
        set parasitics "extracted, 6_route.spef"
    }
    default {
        error "no parasitics known for stage $stage"
    }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

source $::env(POWER_ACTIVITY)

# Every register and macro output and every clock gate output must carry
# its own activity, or the timer would guess it
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    if {![get_property $inst is_sequential] && ![get_property $inst is_memory]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
if {[llength $unannotated] > 0} {
    error "[llength $unannotated] register, gate or macro outputs without activity, first [lindex $unannotated 0]"
}

# Gated clock trees
# Each pin from a gate's output down to the register, macro and gate clock
# pins is given the gate output's activity, so that the tree's power does
# not rest on how the timer carries activity through a clock network.
proc annotate_below {pin density duty} {
    set sinks 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set_power_activity -pins $load -density $density -duty $duty
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock] || [get_property $cell is_memory] \
                || [get_property $cell is_clock_gate]} {
            incr sinks
            continue
        }
        if {[get_property $cell is_inverter]} {
            set next [expr {1.0 - $duty}]
        } elseif {[get_property $cell is_buffer]} {
            set next $duty
        } else {
            error "[get_full_name $load] is below a clock gate but no buffer, inverter or clock pin"
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set_power_activity -pins $out -density $density -duty $next
            incr sinks [annotate_below $out $density $next]
        }
    }
    return $sinks
}

# Every setting clears the timer's propagated activities, so the gate
# outputs are all read before the first one is set. The timer gives
# densities per second, and the settings take them per ns.
set_cmd_units -time ns
set gate_outputs {}
foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst is_clock_gate]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            lassign [get_property $pin activity] density duty
            lappend gate_outputs [list $pin [expr {$density * 1e-9}] $duty]
        }
    }
}
set gated_sinks 0
foreach entry $gate_outputs {
    incr gated_sinks [annotate_below {*}$entry]
}

with_output_to_variable annotation {report_activity_annotation}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

with_output_to_variable groups_text {report_power -digits 6}

set tree_pins [clock_tree_pins {clk hclk} walked]
foreach entry $tree_pins {
    lassign $entry kind role name
    if {$kind eq "buffer" || $kind eq "inverter"} {
        set tree([string map {\\ {}} [lindex [split $name /] 0]]) 1
    }
}

set group_names {
    "clock tree buffers and inverters"
    "clock gates"
    "flip-flops"
    "RAM macros"
    "combinational logic"
    "hold buffers"
    "other repair buffers"
}
set unit_names {
    u_front.u_rx.    u_front.u_parse.  u_front.u_ctx.  u_back.u_launch.
    u_back.u_hold.   u_back.u_edit.    u_back.u_tx.    u_regs.
}
foreach key [concat $group_names $unit_names other total] {
    set power($key) {0 0.0 0.0 0.0}
}

# Cells, then internal, switching and leakage power (W)
proc add_power {key values} {
    lassign $::power($key) cells internal switching leakage
    lassign $values more_internal more_switching more_leakage
    set ::power($key) [list [incr cells] [expr {$internal + $more_internal}] \
        [expr {$switching + $more_switching}] [expr {$leakage + $more_leakage}]]
}

set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    if {[lsearch -exact $physical [get_property $inst ref_name]] >= 0} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[get_property $inst is_clock_gate]} {
        set group "clock gates"
    } elseif {[info exists tree($name)]} {
        set group "clock tree buffers and inverters"
    } elseif {[get_property $inst is_memory]} {
        set group "RAM macros"
    } elseif {[get_property $inst is_sequential]} {
        set group "flip-flops"
    } elseif {[regexp {^hold\d+$} $name]} {
        set group "hold buffers"
    } elseif {[regexp {^(rebuffer|load_slew|input|output)\d+$} $name]} {
        set group "other repair buffers"
    } else {
        set group "combinational logic"
    }
    set values [lrange [sta::instance_power $inst $scene] 0 2]
    add_power $group $values
    add_power total $values
    if {$group eq "flip-flops"} {
        set unit other
        foreach prefix $unit_names {
            if {[string match $prefix* $name]} {
                set unit $prefix
                break
            }
        }
        add_power $unit $values
    }
}

# The groups must add up to the timer's own total
set design_total [lindex [sta::design_power $scene] 3]
set group_total [tcl::mathop::+ {*}[lrange $power(total) 1 3]]
if {abs($group_total - $design_total) > 1e-6 * max(abs($design_total), 1e-3)} {
    error "groups add up to $group_total W against the design's $design_total W"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc power_row {file label key} {
    lassign $::power($key) cells internal switching leakage
    puts $file [format "%-34s %7d %10.3f %10.3f %10.3f %10.3f" $label $cells \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
        [expr {1e3 * ($internal + $switching + $leakage)}]]
}

set report [open $::env(REPORTS_DIR)/${stage}_power.txt w]
puts $report [format "%-12s %s" stage $stage]
puts $report [format "%-12s %s" corner typical]
puts $report [format "%-12s %s" parasitics $parasitics]
puts $report [format "%-12s %s" activity $::env(POWER_ACTIVITY)]
puts $report [format "%-12s %d gates, %d clock pins below them" gated [llength $gate_outputs] $gated_sinks]
puts $report [format "%-12s %.3f mW" total [expr {1e3 * $design_total}]]
puts $report ""

set heading [format "%-34s %7s %10s %10s %10s %10s" "" cells internal switching leakage total]
puts $report "Power by group (mW)"
puts $report $heading
foreach group $group_names {
    power_row $report $group $group
}
power_row $report total total
puts $report ""

puts $report "Flip-flops by unit (mW)"
puts $report $heading
foreach unit [concat $unit_names other] {
    power_row $report [string trimright $unit .] $unit
}
puts $report ""

puts $report "Activity annotation"
puts $report [string trim $annotation]
puts $report ""
puts $report "Timer's groups (W)"
puts $report [string trim $groups_text]
close $report

puts "power report $::env(REPORTS_DIR)/${stage}_power.txt: [format %.3f [expr {1e3 * $design_total}]] mW,\
      [expr {[clock seconds] - $started}] s after loading"
