# ============================================================================
# reports.tcl : stage summary, timing by path class, area
# ============================================================================

# Class of a timing path: ports, macro pins, or the unit of the capturing
# register for paths between registers
proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    foreach {pin role} [list $start from $end to] {
        if {[get_property $pin is_port]} {
            return "port $role [regsub {\[\d+\]$} [get_full_name $pin] {}]"
        }
    }
    foreach {pin role} [list $start from $end to] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "fakeregfile_128x64"} {
            return "macro $role"
        }
    }
    set name [string map {\\ ""} [get_full_name $end]]
    if {[regexp {^(u_front\.u_\w+|u_back\.u_\w+|u_\w+)\.} $name -> unit]} {
        return "reg to reg $unit"
    }
    return "reg to reg tsu"
}

proc report_stage {stage} {
    set block   [ord::get_db_block]
    set dbu     [$block getDefUnits]
    set reports $::env(REPORTS_DIR)
    file mkdir $reports
    set summary [open $reports/${stage}_summary.txt w]

    # Area and cells
    set core      [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy])}]
    set placed    0.0
    set cells     0
    set slvt      0
    set taps      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        set placed [expr {$placed + $area}]
        if {$type eq "CORE_WELLTAP"} {
            incr taps
        } elseif {![$master isBlock]} {
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set units [expr {double($dbu) * $dbu}]
    puts $summary [format "%-24s %.1f x %.1f um" core_size [expr {[$core dx] / double($dbu)}] \
        [expr {[$core dy] / double($dbu)}]]
    puts $summary [format "%-24s %.0f um2" core_area [expr {$core_area / $units}]]
    puts $summary [format "%-24s %.0f um2" placed_area [expr {$placed / $units}]]
    puts $summary [format "%-24s %.1f %%" utilisation [expr {100 * $placed / $core_area}]]
    puts $summary [format "%-24s %d" cells $cells]
    puts $summary [format "%-24s %d" taps $taps]
    puts $summary [format "%-24s %.1f %%" slvt_share [expr {100.0 * $slvt / max($cells, 1)}]]

    # Density of each strip: cells over the rows left beside the macros
    set left   [$core xMin]
    set west   [expr {$left + round($::env(WEST_STRIP) * $dbu)}]
    set east   [expr {$west + round(8 * $::env(LANE_PITCH) * $dbu)}]
    set strips [list west $left $west middle $west $east east $east [$core xMax]]
    foreach {strip from to} $strips {
        set free($strip) [expr {($to - $from) * double([$core dy])}]
        set used($strip) 0.0
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach {strip from to} $strips {
            if {$x >= $from && $x < $to} {
                set area [expr {[$box dx] * double([$box dy])}]
                if {[$master isBlock]} {
                    set free($strip) [expr {$free($strip) - $area}]
                } elseif {[$master getType] ne "CORE_SPACER"} {
                    set used($strip) [expr {$used($strip) + $area}]
                }
            }
        }
    }
    foreach {strip from to} $strips {
        puts $summary [format "%-24s %.1f %% of %.0f um2 beside the macros" "density_$strip" \
            [expr {100 * $used($strip) / $free($strip)}] [expr {$free($strip) / $units}]]
    }

    # Setup at the slow corner, worst path of each class
    set worst     [dict create]
    set wns       1e9
    set tns       0.0
    set violators 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set class [path_class $path]
        set slack [get_property $path slack]
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr violators
        }
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    puts $summary [format "%-24s %.1f ps" worst_slack $wns]
    puts $summary [format "%-24s %.1f ps, %d endpoints" total_negative $tns $violators]
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack from to
        puts $summary [format "%-32s %8.1f ps  %s -> %s" $class $slack $from $to]
    }
    close $summary

    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_electrical.rpt
    report_design_area
}
