# ============================================================================
# cts.tcl : clock tree, macro clocks, timing repair and reports
# ============================================================================

set stage_input   $::env(RESULTS_DIR)/3_place.odb
set stage_corners {slow fast typical}
source flow/setup.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock wires are estimated on the layer that carries the tree, in place of
# the platform's average, which is almost three times as resistive
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Macro clock gates off the tree
# ----------------------------------------------------------------------------

# Each macro clock pin has a clock gate of its own. The tree builder groups
# macros on a tree of their own, which can clock them well before the
# registers that feed them and costs hold buffers at every macro input. The
# gates' clock pins are taken off the clock net here and hung on the
# register tree once it stands, each gate beside its macro pin.
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    foreach pin_name $::env(MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $pin_name]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
            error "[$inst getName]/$pin_name is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set gate_clock [$gate findITerm CLK]
        if {[[$gate_clock getNet] getName] ne $::env(MACRO_CLOCK)} {
            error "[$gate getName]/CLK is not on $::env(MACRO_CLOCK)"
        }
        [$iterm getNet] setSigType CLOCK
        dict set macro_gates [$gate getName] [list $gate $iterm]
        $gate_clock disconnect
    }
}

# ----------------------------------------------------------------------------
# Pin channels opened
# ----------------------------------------------------------------------------

# The partial keep-outs in the macro pin channels served global placement.
# The legalizer treats them as full blockages, so they are removed here to
# let the macro clock buffers and the hold buffers sit at the macro pins.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement

clock_tree_synthesis \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -buf_list  $::env(CTS_BUFFERS) \
    -max_skew  $::env(CTS_MAX_SKEW) \
    -max_slew  $::env(CTS_MAX_SLEW)

# ----------------------------------------------------------------------------
# Macro clock pins onto register leaves
# ----------------------------------------------------------------------------

# Pin that drives a net, empty where a port drives it
proc net_driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm ne "NULL"} {
        return $iterm
    }
    return ""
}

# A leaf is ungated when its buffers lead back to the clock port without
# passing a clock gate
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [expr {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0}]
        }
        if {![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Leaf buffers: drivers of register clock pins on ungated branches
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] \
            && [ungated_leaf $net $::env(MACRO_CLOCK)]} {
        dict set leaves [$net getName] [$driver getInst]
    }
}

# Leaves near the root of the tree would clock a macro early, so only those
# fed at about the usual depth are kept
source flow/clock_reports.tcl
estimate_parasitics -placement
set arrivals {}
dict for {leaf_net leaf} $leaves {
    lappend arrivals [clock_latency [get_pins [$leaf getName]/A] slow]
}
set usual [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
foreach leaf_net [dict keys $leaves] arrival $arrivals {
    if {$arrival < $usual - $::env(MACRO_LEAF_WINDOW)} {
        dict unset leaves $leaf_net
    }
}
puts [format "register leaves on ungated branches: %d, fed at %.1f ps or later" \
    [dict size $leaves] [expr {$usual - $::env(MACRO_LEAF_WINDOW)}]]

# Each macro clock gate is fed from the input of the leaf buffer nearest
# its macro pin, so that the macro is clocked about one gate delay after the
# registers around it, and is placed beside the pin. Taken by distance
# alone, one leaf input took 12 gates up to 74 um away and its driver
# reached 140 ps of slew, so each leaf input feeds a few gates at most.
set gates_fed {}
dict for {name gate_and_pin} $macro_gates {
    lassign $gate_and_pin gate iterm
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set best ""
    set best_distance 1e18
    dict for {leaf_net leaf} $leaves {
        if {[dict exists $gates_fed $leaf_net] && [dict get $gates_fed $leaf_net] >= $::env(MACRO_GATES_PER_LEAF)} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
            set best_net $leaf_net
        }
    }
    if {$best eq ""} {
        error "no register leaf is left to feed [$gate getName]"
    }
    dict incr gates_fed $best_net
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    $gate setLocation [expr {round($pin_x) - [[$gate getMaster] getWidth]}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    puts [format "macro clock gate %-52s beside leaf %-24s %5.1f um away" $name [$best getName] [um $best_distance]]
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# The port delays count from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100

# The macros need 50 ps of hold at every input. Delay cells, which the
# platform keeps out of general use, take the place of several buffers there.
unset_dont_use $::env(HOLD_DELAY_CELLS)

# A delay cell on a long net can miss its slew limit, and the repair of
# that slew can undo some hold, so hold is repaired once more behind it
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
set_dont_use $::env(HOLD_DELAY_CELLS)

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/reports.tcl
report_stage 4_cts
report_clock_stage 4_cts

set summary [open $::env(REPORTS_DIR)/4_cts_clock.txt a]
puts $summary [format "%-24s %d" hold_buffers $hold_buffers]
close $summary

write_stage 4_cts
