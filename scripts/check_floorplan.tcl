# ============================================================================
# check_floorplan.tcl : floorplan, grid and scan rules on a placed database
# ============================================================================

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

set rule(aspect)          1.5
set rule(aspect_error)    0.01
set rule(utilisation_pct) 60.0
set rule(slvt_pct)        25.0
set rule(top_signal)      M7
set rule(supply_layers)   {M8 M9}
set rule(tap_um)          30.0
set rule(stack_um)        10.0
set rule(chains)          8
set rule(core_chains)     7
set rule(buffers_per_pin) 5
set rule(enable_fanout)   100
set rule(spare_reach_um)  20.0
set rule(spare_groups)    3
set rule(macros)          35

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set failed 0
set passed 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc report {name ok detail} {
    global failed passed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# A check that cannot run fails
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not run: $message"
    }
}

proc layer_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set macros {}
set cells  {}
set taps   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight])}]
}

# ----------------------------------------------------------------------------
# Outline, utilisation, Vt
# ----------------------------------------------------------------------------

check outline {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$height / $width}]
    report outline [expr {abs($aspect - $rule(aspect)) <= $rule(aspect_error) * $rule(aspect)}] \
        [format "die %.2f x %.2f um, north-south over east-west %.3f" $width $height $aspect]
}

check utilisation {
    set placed 0.0
    foreach inst [concat $macros $cells $taps] {
        set placed [expr {$placed + [area_of $inst]}]
    }
    set share [expr {100 * $placed / ([$core dx] * double([$core dy]))}]
    report utilisation [expr {$share <= $rule(utilisation_pct)}] \
        [format "%.1f %% of the core (cells, taps and macros), at most %.0f %%" $share $rule(utilisation_pct)]
}

check slvt {
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / max([llength $cells], 1)}]
    report slvt [expr {$share <= $rule(slvt_pct)}] \
        [format "%d of %d cells SLVT, %.1f %%, at most %.0f %%" $slvt [llength $cells] $share $rule(slvt_pct)]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set context [dict create]
set hold    [dict create]
foreach inst $macros {
    set name [plain [$inst getName]]
    if {[regexp {u_ctx\..*u_ram_(state|time|field)\.} $name -> field]} {
        dict set context $field $inst
    } elseif {[regexp {u_hold\..*g_bank\[(\d)\]\.g_lane\[(\d)\]\.} $name -> bank lane]} {
        dict set hold $bank,$lane $inst
    }
}

check macros {
    set problems {}
    if {[llength $macros] != $rule(macros) || [dict size $context] != 3 || [dict size $hold] != 32} {
        lappend problems "[llength $macros] macros, [dict size $context] context, [dict size $hold] hold"
    }
    set grid [$tech getManufacturingGrid]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [plain [$inst getName]]
        if {[$inst getOrient] ne "R0"} {
            lappend problems "$name is [$inst getOrient], pins must face west"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend problems "$name leaves the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend problems "$name overlaps [plain [$other getName]]"
            }
        }
    }
    report macros [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros, R0, fixed, on grid, apart"}]
}

check context_column {
    set xs {}
    set low  [$core yMax]
    set high [$core yMin]
    dict for {field inst} $context {
        set box [$inst getBBox]
        lappend xs [$box xMin]
        set low  [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set middle [expr {[um [expr {($low + $high) / 2.0}]] - ($core_bottom + $core_top) / 2}]
    set west   [expr {[um [lindex [lsort -integer $xs] end]] - $core_left}]
    set ok [expr {[llength [lsort -unique $xs]] == 1 && abs($middle) <= 0.05 * $core_height &&
                  $west < $::env(WEST_STRIP)}]
    report context_column $ok [format "%d x positions, column centre %.1f um from mid-height, %.1f um into the west strip" \
        [llength [lsort -unique $xs]] $middle $west]
}

check hold_arrays {
    set problems {}
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    for {set lane 0} {$lane < 8} {incr lane} {
        set x [[[dict get $hold 0,$lane] getBBox] xMin]
        for {set bank 0} {$bank < 4} {incr bank} {
            set box [[dict get $hold $bank,$lane] getBBox]
            if {[$box xMin] != $x} {
                lappend problems "bank $bank lane $lane leaves the column of lane $lane"
            }
            set north [expr {[$box yMin] > $middle}]
            if {$north != ($bank < 2)} {
                lappend problems "bank $bank lane $lane on the wrong edge"
            }
        }
        if {[[[dict get $hold 0,$lane] getBBox] yMin] <= [[[dict get $hold 1,$lane] getBBox] yMin] ||
            [[[dict get $hold 3,$lane] getBBox] yMin] >= [[[dict get $hold 2,$lane] getBBox] yMin]} {
            lappend problems "lane $lane banks out of order"
        }
        if {$lane > 0} {
            set step [um [expr {$x - [[[dict get $hold 0,[expr {$lane - 1}]] getBBox] xMin]}]]
            if {abs($step - $::env(LANE_PITCH)) > 0.06} {
                lappend problems [format "lane %d is %.3f um from lane %d" $lane $step [expr {$lane - 1}]]
            }
        }
    }
    report hold_arrays [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "banks 0, 1 north and 2, 3 south, eight lane columns at $::env(LANE_PITCH) um"}]
}

# ----------------------------------------------------------------------------
# Keep-outs and pin channels
# ----------------------------------------------------------------------------

check keepouts {
    set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
    set inside 0
    set first ""
    foreach inst [concat $cells $taps] {
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                incr inside
                if {$first eq ""} {
                    set first [plain [$inst getName]]
                }
                break
            }
        }
    }
    report keepouts [expr {$inside == 0}] \
        "$inside cells within $::env(MACRO_HALO) um of a macro[expr {$inside ? ", first $first" : ""}]"
}

proc area_of_master {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * double([$master getHeight])}]
}

# Each macro's pin channel must keep room for the hold buffers of its
# timed inputs, which are all but the tied write masks
check pin_channels {
    set buffer [area_of_master BUFx2_ASAP7_75t_L]
    set worst 1e9
    set worst_name ""
    set rows [$block getRows]
    foreach macro $macros {
        set box [$macro getBBox]
        set channel [expr {round(($::env(LANE_PITCH) * $dbu)) - [$box dx]}]
        set left  [expr {[$box xMin] - $channel}]
        set right [$box xMin]
        set room 0.0
        foreach row $rows {
            set rbox [$row getBBox]
            if {[$rbox yMin] < [$box yMin] || [$rbox yMax] > [$box yMax]} {
                continue
            }
            set overlap [expr {min([$rbox xMax], $right) - max([$rbox xMin], $left)}]
            if {$overlap > 0} {
                set room [expr {$room + $overlap * double([$rbox dy])}]
            }
        }
        set used 0.0
        foreach inst [concat $cells $taps] {
            set cbox [$inst getBBox]
            if {[$cbox yMin] < [$box yMin] || [$cbox yMax] > [$box yMax]} {
                continue
            }
            set overlap [expr {min([$cbox xMax], $right) - max([$cbox xMin], $left)}]
            if {$overlap > 0} {
                set used [expr {$used + $overlap * double([$cbox dy])}]
            }
        }
        set timed 0
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            if {[string match *clk [[$iterm getMTerm] getName]]} {
                continue
            }
            incr timed
        }
        set free [expr {($room - $used) - $rule(buffers_per_pin) * $timed * $buffer}]
        if {$free < $worst} {
            set worst $free
            set worst_name [format "%s (%d timed inputs, %.1f um2 free of %.1f)" [plain [$macro getName]] \
                $timed [expr {($room - $used) / $dbu / $dbu}] [expr {$room / $dbu / $dbu}]]
        }
    }
    report pin_channels [expr {$worst >= 0}] [format "least spare room after %d buffers a timed input: %.1f um2, %s" \
        $rule(buffers_per_pin) [expr {$worst / $dbu / $dbu}] $worst_name]
}

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    return $boxes
}

proc pin_side {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

check pins {
    set problems {}
    set north_limit [expr {[$core xMin] + [$core dx] / 2}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes [pin_box $bterm]
        if {[llength $boxes] == 0} {
            lappend problems "$name unplaced"
            continue
        }
        set box   [lindex $boxes 0]
        set side  [pin_side $box $die]
        set layer [[$box getTechLayer] getName]
        if {[string match rx_* $name]} {
            set want {west {M4 M6}}
        } elseif {[string match tx_* $name]} {
            set want {east {M4 M6}}
        } elseif {[regexp {^(scan_|test_mode)} $name]} {
            set want {south {M5 M7}}
        } else {
            set want {north {M5 M7}}
        }
        lassign $want want_side want_layers
        if {$side ne $want_side || $layer ni $want_layers} {
            lappend problems "$name on $side $layer, wants $want_side [join $want_layers /]"
        } elseif {$side in {north south} && [$box xMax] > $north_limit} {
            lappend problems "$name lies east of the west half of the $side edge"
        }
    }
    report pins [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 3] {; }]" : "every port on its edge and layers"}]
}

# Bit order within each segment bus, and the bus over the middle of its edge
check bus_order {
    set problems {}
    foreach prefix {rx tx} {
        set sequence {}
        for {set word 0} {$word < 8} {incr word} {
            for {set bit [expr {64 * $word}]} {$bit < 64 * $word + 64} {incr bit} {
                lappend sequence "${prefix}_data\[$bit\]"
            }
            lappend sequence "${prefix}_ctrl\[$word\]"
        }
        set previous ""
        set low  [$die yMax]
        set high [$die yMin]
        foreach name $sequence {
            set box [lindex [pin_box [$block findBTerm $name]] 0]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$previous ne "" && $y <= $previous} {
                lappend problems "$name is not north of the bit before it"
            }
            set previous $y
            set low  [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
        }
        set offset [um [expr {($low + $high) / 2 - ([$core yMin] + [$core yMax]) / 2}]]
        if {abs($offset) > 0.05 * $core_height} {
            lappend problems [format "%s bus centre %.1f um from the middle of its edge" $prefix $offset]
        }
    }
    report bus_order [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "rx and tx words in order over the middle of the west and east edges"}]
}

check routing_layers {
    set top [layer_level $rule(top_signal)]
    set problems {}
    if {[layer_level $::env(MAX_ROUTING_LAYER)] > $top} {
        lappend problems "the flow routes up to $::env(MAX_ROUTING_LAYER)"
    }
    if {[$block getMaxRoutingLayer] > $top} {
        lappend problems "the database allows routing up to level [$block getMaxRoutingLayer]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach box [pin_box $bterm] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
    set high_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set high 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
                set layer [$decoder getLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                    set high 1
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                    set high 1
                }
            }
        }
        incr high_nets $high
    }
    if {$high_nets} {
        lappend problems "$high_nets signal nets wired above $rule(top_signal)"
    }
    report routing_layers [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "signals on $::env(MIN_ROUTING_LAYER) to $rule(top_signal), M8 and M9 carry supplies only"}]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

check power_grid {
    set problems {}
    set grid_straps [dict create]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend problems "no $net_name"
            continue
        }
        set straps [dict create]
        set layers [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                dict incr layers $layer
                if {$layer eq "M9" && [$box getWireShapeType] eq "STRIPE"} {
                    dict set straps [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
                }
            }
        }
        foreach layer [concat M1 M2 M5 $rule(supply_layers)] {
            if {![dict exists $layers $layer]} {
                lappend problems "$net_name has no $layer shapes"
            }
        }
        # Stacks stand where M9 crosses the rails, so the M9 pitch bounds
        # their spacing along every rail. A rail end is fed from one side
        # only, so it counts twice its length to the first stack.
        set centres [lsort -integer [dict keys $straps]]
        set widest 0
        set edges [concat [list [$core xMin]] $centres [list [$core xMax]]]
        for {set i 1} {$i < [llength $edges]} {incr i} {
            set gap [expr {[lindex $edges $i] - [lindex $edges [expr {$i - 1}]]}]
            if {$i == 1 || $i == [llength $edges] - 1} {
                set gap [expr {2 * $gap}]
            }
            set widest [expr {max($widest, $gap)}]
        }
        if {[um $widest] > $rule(stack_um)} {
            lappend problems [format "%s stacks up to %.1f um apart" $net_name [um $widest]]
        }
        dict set grid_straps $net_name $straps
    }
    # Every pin channel between hold macros holds a strap of each net over
    # its short rows
    foreach macro [dict values $hold] {
        set box [$macro getBBox]
        set channel [expr {round(($::env(LANE_PITCH) * $dbu)) - [$box dx]}]
        set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
        set left  [expr {[$box xMin] - $channel + $halo}]
        set right [expr {[$box xMin] - $halo}]
        foreach net_name {VDD VSS} {
            set found 0
            if {[dict exists $grid_straps $net_name]} {
                dict for {centre span} [dict get $grid_straps $net_name] {
                    lassign $span low high
                    if {$high > $left && $low < $right} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                lappend problems "no $net_name strap over the pin channel of [plain [$macro getName]]"
            }
        }
    }
    report power_grid [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "rails, M5 macro straps, M8 and M9 on both nets, stacks within $rule(stack_um) um, a strap of each net in every hold pin channel"}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A cell's two wells are its row's, shared with the row above and the row
# below. Each must reach a tap within the rule, in the row or across that
# edge, in a row segment that touches the cell.
check taps {
    set rows_at [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$box dy]]
    }
    set taps_at [dict create]
    foreach tap $taps {
        set box [$tap getBBox]
        dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict for {y list} $taps_at {
        dict set taps_at $y [lsort -integer $list]
    }
    set limit [expr {$rule(tap_um) * $dbu}]

    proc nearest {sorted x} {
        set low 0
        set high [expr {[llength $sorted] - 1}]
        if {$high < 0} {
            return 1e12
        }
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex $sorted $middle] < $x} {
                set low [expr {$middle + 1}]
            } else {
                set high $middle
            }
        }
        set best [expr {abs([lindex $sorted $low] - $x)}]
        if {$low > 0} {
            set best [expr {min($best, abs([lindex $sorted [expr {$low - 1}]] - $x))}]
        }
        return $best
    }

    set far 0
    set first ""
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMin]
        set height [$box dy]
        set own [expr {[dict exists $taps_at $y] ? [nearest [dict get $taps_at $y] $x] : 1e12}]
        set wells_ok 1
        foreach neighbour [list [expr {$y + $height}] [expr {$y - $height}]] {
            set best $own
            if {[dict exists $taps_at $neighbour]} {
                set best [expr {min($best, [nearest [dict get $taps_at $neighbour] $x])}]
            }
            if {$best > $limit} {
                set wells_ok 0
            }
        }
        if {!$wells_ok} {
            incr far
            if {$first eq ""} {
                set first [format "%s at (%.1f, %.1f)" [plain [$inst getName]] [um $x] [um $y]]
            }
        }
    }
    report taps [expr {$far == 0}] \
        "[llength $taps] taps, $far cells with a well beyond $rule(tap_um) um[expr {$far ? ", first $first" : ""}]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set next ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The repair may size an inverter up to the kit's clock inverter
proc repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Back from a pin through buffers and inverters to a port, or to whatever
# else drives it, with the number of inversions on the way
proc source_of {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        if {![repeater $inst]} {
            return [list [[$inst getMaster] getName] $inversions]
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

# Pins reached from a net through buffers and inverters, and the nets on
# the way
proc fanout_of {net} {
    set pins {}
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $nets]
}

proc first_stage {inst} {
    if {[regexp {first_stage} [plain [$inst getName]]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {![regexp {^(SDFH|DFF)} [[$source getMaster] getName]]} {
        return 0
    }
    return [expr {[clock_port [$source findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
}

check scan_chains {
    set problems {}
    set seen [dict create]
    set lengths {}
    for {set chain 0} {$chain < $rule(chains)} {incr chain} {
        set want [expr {$chain < $rule(core_chains) ? "clk" : "hclk"}]
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set last ""
        set reached_out 0
        while {$net ne "NULL"} {
            lassign [fanout_of $net] pins nets
            set next ""
            foreach iterm $pins {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    set next [$iterm getInst]
                }
            }
            set reached_out [expr {$out_net in $nets}]
            if {$next eq ""} {
                break
            }
            if {[dict exists $seen [$next getName]]} {
                lappend problems "chain $chain meets [plain [$next getName]] twice"
                break
            }
            dict set seen [$next getName] $chain
            set domain [clock_port [$next findITerm CLK]]
            if {$domain ne $want} {
                lappend problems "chain $chain holds [plain [$next getName]] of $domain"
            }
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$last eq "" || !$reached_out} {
            lappend problems "chain $chain does not reach scan_out\[$chain\]"
        } elseif {[first_stage $last]} {
            lappend problems "chain $chain ends on a synchronizer's first stage"
        }
        lappend lengths $length
    }

    # Every scan flop in a chain but the spares, and no plain flop left
    # but the reset synchronizers, which have no scan twin
    set missing 0
    set plain_flops 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {![dict exists $seen [$inst getName]] && ![string match spare_* [$inst getName]]} {
                incr missing
            }
        } elseif {[regexp {^DFFH} $master]} {
            incr plain_flops
        }
    }
    if {$missing} {
        lappend problems "$missing scan flops in no chain"
    }
    if {$plain_flops} {
        lappend problems "$plain_flops plain flops left"
    }
    set core_lengths [lrange $lengths 0 [expr {$rule(core_chains) - 1}]]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 0.02 * [tcl::mathfunc::max {*}$core_lengths]} {
        lappend problems "core chains differ by $spread flops"
    }
    report scan_chains [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "8 chains of [join $lengths {, }] flops, 0 to 6 on clk, 7 on hclk"}]
}

check scan_enable {
    set problems {}
    set widest 0
    set unbuffered 0
    foreach inst $cells {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [source_of [$inst findITerm SE]] source inversions
        if {$source ne "scan_en" || $inversions % 2} {
            lappend problems "[plain [$inst getName]] SE comes from '$source' through $inversions inversions"
        }
    }
    # Nets of the enable tree, from the port through the repeaters
    lassign [fanout_of [[$block findBTerm scan_en] getNet]] pins nets
    foreach net $nets {
        set loads [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
        set widest [expr {max($widest, $loads)}]
    }
    if {$widest > $rule(enable_fanout)} {
        lappend problems "a net of the scan enable drives $widest pins"
    }
    report scan_enable [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : "every SE from scan_en through buffers, at most $widest loads a net"}]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

check spares {
    set problems {}
    set groups 0
    foreach {group pattern} $::env(SPARE_ANCHORS) {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst $cells {
            if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [plain [$inst getName]]] &&
                ![string match spare_* [$inst getName]]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        set spares 0
        set reach 0.0
        foreach inst $cells {
            if {[string match spare_${group}_* [$inst getName]]} {
                incr spares
                if {$count} {
                    set box [$inst getBBox]
                    set dx [um [expr {([$box xMin] + [$box xMax]) / 2 - $sum_x / $count}]]
                    set dy [um [expr {([$box yMin] + [$box yMax]) / 2 - $sum_y / $count}]]
                    set reach [expr {max($reach, hypot($dx, $dy))}]
                }
            }
        }
        if {$count == 0 || $spares == 0} {
            lappend problems "group $group: $spares spares beside $count flops"
        } elseif {$reach > $rule(spare_reach_um)} {
            lappend problems [format "group %s reaches %.1f um from its flops" $group $reach]
        } else {
            incr groups
        }
    }
    if {$groups < $rule(spare_groups)} {
        lappend problems "$groups groups in place, $rule(spare_groups) wanted"
    }
    report spares [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "$groups groups, each within $rule(spare_reach_um) um of the flops it serves"}]
}

puts "floorplan checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
