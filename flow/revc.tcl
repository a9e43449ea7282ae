# ============================================================================
# revc.tcl : revision C wired from revision B's spare cells
# ============================================================================

set ::clock_tree_built 1
set stage_input   $::env(REVC_START)
set stage_corners {slow fast typical}
source flow/setup.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc save {step} {
    write_db $::env(RESULTS_DIR)/revc_$step.odb
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "revision B's database has no instance $name"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every instance, fill included, must keep its master, place and
# orientation
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Register inputs to change
# ----------------------------------------------------------------------------

# The register comparison of revisions B and C lists one new register, the
# flag, and the register inputs whose cones change
set points {}
set stream [open $::env(REVC_POINTS)]
foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+):data$} [string trim $line] -> name]} {
        lappend points $name
    } elseif {[string trim $line] ne ""} {
        error "unread line in $::env(REVC_POINTS): $line"
    }
}
close $stream

set flag_name {}
foreach name $points {
    if {[$block findInst $name] eq "NULL" && [$block findInst [escaped $name]] eq "NULL"} {
        lappend flag_name $name
    }
}
if {[llength $flag_name] != 1} {
    error "the comparison names [llength $flag_name] new registers, one expected: $flag_name"
}
set flag_name [lindex $flag_name 0]
puts "revc: flag register $flag_name"

# ----------------------------------------------------------------------------
# Signals of revision B
# ----------------------------------------------------------------------------

# Each signal is found from a register pin and the cells in front of it,
# and every cell on the way must be of the type named
proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin has no net"
    }
    return $net
}

proc behind {net pattern pin} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match $pattern $master]} {
        error "net [$net getName] is driven by [$cell getName] ($master), not by $pattern"
    }
    set next [[$cell findITerm $pin] getNet]
    if {$next eq "NULL"} {
        error "[$cell getName]/$pin has no net"
    }
    return $next
}

set release_flag {u_back.u_launch.release_above$_SDFF_PP0_}
set read_8       {u_regs.read_data[8]$_DFFE_PP_}
set read_0       {u_regs.read_data[0]$_DFFE_PP_}
set read_1       {u_regs.read_data[1]$_DFFE_PP_}
set threshold_0  {u_regs.held_threshold[0]$_SDFFE_PP0P_}
set wdata_8      {u_regs.hold_wdata[8]$_DFFE_PP_}

# release_take and hold_wdata[8], inverted at the flop outputs
set release_low  [pin_net $release_flag QN]
set wdata_low    [pin_net $wdata_8 QN]

# Read data inputs. Each bit loads read_value while perform is high, through
# an OAI21 whose B input is high while perform is low.
set read_8_old   [pin_net $read_8 D]
set read_0_old   [pin_net $read_0 D]
set perform_low  [behind [behind $read_8_old OAI21x* B] AO32x* B1]

# The threshold's write decode gives ~write_limit & ~core_rst, and its
# address term ~(hold_address == 0x005)
set limit_low    [behind [pin_net $threshold_0 D] AO32x* A1]
set select_5_low [behind $limit_low OA21x* A2]

# Bit 1 reads 1 from ID in both revisions, and its select term holds
# ~(hold_address == 0x000)
set select_0_low [behind [behind [behind [pin_net $read_1 D] AO21x* B] NOR2x* A] AND5x* A]

foreach {label net} [list release_take_low $release_low hold_wdata_8_low $wdata_low \
                         read_8_old $read_8_old read_0_old $read_0_old perform_low $perform_low \
                         write_limit_low $limit_low select_5_low $select_5_low select_0_low $select_0_low] {
    puts [format "revc: %-18s %s" $label [$net getName]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input but its clock is on its group's tied
# net. The cell nearest the given instance is taken.
set free {}
set free_masters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\w+)_\d+$} [$inst getName] -> group]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                set tied 0
            }
        }
    }
    if {$tied} {
        lappend free $inst
        dict incr free_masters "$group [[$inst getMaster] getName]"
    }
}
set free_at_start [llength $free]

set taken_spares {}
proc take {master near} {
    global free taken_spares
    set best ""
    foreach spare $free {
        if {[[$spare getMaster] getName] ne $master} {
            continue
        }
        if {$best eq "" || [distance $spare $near] < [distance $best $near]} {
            set best $spare
        }
    }
    if {$best eq ""} {
        error "no free spare $master left"
    }
    set free [lsearch -all -inline -not -exact $free $best]
    $best setDoNotTouch 0
    lappend taken_spares [list [$best getName] $master [format %.1f [um [distance $best $near]]] \
                              [plain [$near getName]]]
    return $best
}

# Nets whose pins change, to be routed again
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc output {inst pin name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    wire $inst $pin $net
    return $net
}

# Root of a clock net through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$cell findITerm $pin] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Flag register
# ----------------------------------------------------------------------------

# The flag takes the free spare flop nearest revision B's release flag. It
# keeps the leaf that it has, which must be one of clk without a stage gate.
set release_inst [instance $release_flag]
set flag [take SDFHx1_ASAP7_75t_L $release_inst]
set flag_clock [[$flag findITerm CLK] getNet]
set leaf_driver [[$flag_clock getFirstOutput] getInst]
if {[clock_port $flag_clock] ne "clk" || ![string match BUF* [[$leaf_driver getMaster] getName]] ||
    [clock_port [[$leaf_driver findITerm A] getNet]] ne "clk"} {
    error "spare flop [$flag getName] is not on a leaf of clk"
}
set flag_spare [$flag getName]
$flag rename [escaped $flag_name]
puts "revc: [plain [$flag getName]] is spare $flag_spare on leaf [$flag_clock getName]"

set taken_low [output $flag QN taken_low]

# Core reset: the synchronizer's bypass drives core_rst, high in reset. The
# flag takes ~core_rst from the inverted net of its buffer tree that has a
# load nearest the flag.
set reset_root [[[instance u_core_reset.u_bypass] findITerm Y] getNet]
set reset_nets [list [list $reset_root 0]]
set reset_low ""
set best_distance 0
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    lassign [lindex $reset_nets $index] net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set next [[$cell findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend reset_nets [list $next [expr {$inverted ^ [string match INV* $master]}]]
            }
        } elseif {$inverted} {
            set length [distance $cell $flag]
            if {$reset_low eq "" || $length < $best_distance} {
                set reset_low $net
                set best_distance $length
            }
        }
    }
}
if {$reset_low eq ""} {
    error "no inverted core reset net found"
}
puts [format "revc: %-18s %s, a load %.1f um from the flag" core_reset_low [$reset_low getName] [um $best_distance]]

# Clear: write_limit & hold_wdata[8], in the register group and driven to
# the flag by a buffer. Its term (write_limit | core_rst) & hold_wdata[8]
# also holds during reset, when the next state is 0 anyway.
set read_8_inst [instance $read_8]
set read_0_inst [instance $read_0]

set gate [take NOR2x1_ASAP7_75t_L $read_8_inst]
wire $gate A $limit_low
wire $gate B $wdata_low
set clear [output $gate Y taken_clear]

set gate [take BUFx2_ASAP7_75t_L $read_8_inst]
wire $gate A $clear
set clear_far [output $gate Y taken_clear_far]

# Next state beside the flag:
# ~core_rst & (release_take | (taken & ~clear)). The AO22's second pair
# stays on the tied net.
set gate [take OAI21x1_ASAP7_75t_L $flag]
wire $gate A1 $taken_low
wire $gate A2 $clear_far
wire $gate B  $release_low
set keep [output $gate Y taken_keep]

set gate [take AO22x1_ASAP7_75t_L $flag]
wire $gate A1 $reset_low
wire $gate A2 $keep
set next [output $gate Y taken_next]
wire $flag D $next

# Flag to the register group
set gate [take INVx1_ASAP7_75t_L $flag]
wire $gate A $taken_low
set taken [output $gate Y taken]

set gate [take BUFx2_ASAP7_75t_L $flag]
wire $gate A $taken
set taken_far [output $gate Y taken_far]

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------

# Bit 8 adds perform & (hold_address == 0x005) & taken, and bit 0 adds
# perform & (hold_address == 0x000) for the ID's new bit. Each AO22 takes
# its old input on both pins of the first pair, which makes it an OR.
set gate [take NOR2x1_ASAP7_75t_L $read_8_inst]
wire $gate A $perform_low
wire $gate B $select_5_low
set read_taken [output $gate Y taken_read]

set gate [take AO22x1_ASAP7_75t_L $read_8_inst]
wire $gate A1 $read_8_old
wire $gate A2 $read_8_old
wire $gate B1 $read_taken
wire $gate B2 $taken_far
wire $read_8_inst D [output $gate Y read_data_8_next]

set gate [take NOR2x1_ASAP7_75t_L $read_0_inst]
wire $gate A $perform_low
wire $gate B $select_0_low
set read_id [output $gate Y id_read]

set gate [take AO22x1_ASAP7_75t_L $read_0_inst]
wire $gate A1 $read_0_old
wire $gate A2 $read_0_old
wire $gate B1 $read_id
wire $gate B2 $read_id
wire $read_0_inst D [output $gate Y read_data_0_next]

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The flag goes into a chain just ahead of the nearest chained flop of clk,
# taking that flop's scan input and enable
set neighbour ""
set best_distance 0
foreach inst [$block getInsts] {
    if {$inst eq $flag || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL" || [string match spare_*_low [$scan_in getName]]} {
        continue
    }
    set length [distance $inst $flag]
    if {$neighbour ne "" && $length >= $best_distance} {
        continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
        set neighbour $inst
        set best_distance $length
    }
}
if {$neighbour eq ""} {
    error "no chained flop of clk"
}

set scan_previous [[$neighbour findITerm SI] getNet]
wire $flag SI $scan_previous
wire $flag SE [[$neighbour findITerm SE] getNet]
wire $neighbour SI $taken_low
puts [format "revc: flag joins a chain ahead of %s, %.1f um away" [plain [$neighbour getName]] [um $best_distance]]

# Chain, place and length: each chain is traced back from its scan_out
# port through flops, buffers, delay cells and inverters
set flag_chain ""
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set flops {}
    set net [$bterm getNet]
    for {set step 0} {$step < 100000} {incr step} {
        if {[llength [lsearch -all -inline -glob [lmap port [$net getBTerms] {$port getName}] scan_in*]] > 0} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "chain of [$bterm getName] stops at net [$net getName]"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $cell
            set net [[$cell findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "chain of [$bterm getName] stops at [$cell getName] ($master)"
        }
    }
    set place [lsearch -exact $flops $flag]
    if {$place >= 0} {
        set scan_in  [lindex [lmap port [$net getBTerms] {$port getName}] 0]
        set scan_out [$bterm getName]
        set chain_length [llength $flops]
        set chain_place  [expr {$chain_length - $place}]
        set flag_chain "$scan_in to $scan_out"
    }
}
if {$flag_chain eq ""} {
    error "the flag is in no chain"
}
puts "revc: chain $flag_chain, flag at place $chain_place of $chain_length"

# ----------------------------------------------------------------------------
# Check of the wiring
# ----------------------------------------------------------------------------

# The register inputs rewired here must be exactly those of the comparison
set rewired [lsort [list [plain [$flag getName]] [plain [$read_8_inst getName]] [plain [$read_0_inst getName]]]]
if {$rewired ne [lsort $points]} {
    error "the stage rewires $rewired, the comparison lists [lsort $points]"
}

# Spare tie nets keep their tie cell and lose only pins
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "net $name is left with [llength [$net getITerms]] pins"
    }
}

save 1_wired

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The touched nets lose their wires. The detailed router keeps every other
# net's wires unless a violation needs them moved.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
save 2_groute

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/revc_antenna.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules before detailed routing"
}

set drc_report $::env(REPORTS_DIR)/revc_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose 1
save 3_route

set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all {violation type} [read $report]]
    close $report
}

# ----------------------------------------------------------------------------
# Changes against the start
# ----------------------------------------------------------------------------

set renamed [dict create [escaped $flag_name] $flag_spare [$flag getName] $flag_spare]
set added   0
set removed 0
set moved   0
set resized 0
set turned  0
set fill    0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    dict set present $name 1
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master location orient
    set is_fill [string match FILLER* $master]
    set changed 0
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        set changed 1
    }
    if {$location ne [$inst getLocation]} {
        incr moved
        set changed 1
    }
    if {$orient ne [$inst getOrient]} {
        incr turned
        set changed 1
    }
    incr fill [expr {$is_fill && $changed}]
}
foreach name [dict keys $start] {
    if {![dict exists $present $name]} {
        incr removed
        incr fill [string match FILLER* [lindex [dict get $start $name] 0]]
    }
}

set changes [open $::env(REPORTS_DIR)/revc_changes.txt w]
foreach {label value} [list \
    cells_added          $added \
    cells_removed        $removed \
    cells_moved          $moved \
    cells_resized        $resized \
    cells_turned         $turned \
    fill_changed         $fill \
    spares_free_at_start $free_at_start \
    spares_used          [llength $taken_spares] \
    flag_register        [plain [$flag getName]] \
    flag_spare           $flag_spare \
    flag_leaf            [$flag_clock getName] \
    flag_chain           $flag_chain \
    flag_chain_place     "$chain_place of $chain_length" \
    flag_chain_ahead_of  [plain [$neighbour getName]] \
    nets_rerouted        [dict size $touched] \
    antenna_nets         $antenna_nets \
    router_violations    $violations \
] {
    puts $changes [format "%-24s %s" $label $value]
}
puts $changes ""
foreach key [lsort [dict keys $free_masters]] {
    lassign $key group master
    puts $changes [format "free   %-16s %-22s %d" $group $master [dict get $free_masters $key]]
}
puts $changes ""
foreach item $taken_spares {
    lassign $item spare master length near
    puts $changes [format "spare  %-16s %-22s %6s um from %s" $spare $master $length $near]
}
close $changes

if {$added + $removed + $moved + $resized + $turned + $fill > 0} {
    error "the stage changed the base layers: $added added, $removed removed, $moved moved, $resized resized, $turned turned, $fill fill"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_stage 6_final

if {$violations == 0} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/6_final.spef
    foreach corner $stage_corners {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
    set parasitics extracted
} else {
    estimate_parasitics -global_routing
    set parasitics "global route estimates"
}
read_sdc $::env(SDC_FILE)

source flow/reports.tcl
source flow/clock_reports.tcl
report_stage revc
report_clock_stage revc

# Paths through the flag and the read data bits, both checks
set flag_pins [list [$flag getName]/D [$read_8_inst getName]/D [$read_0_inst getName]/D]
report_checks -path_delay max -scenes slow -to [get_pins $flag_pins] -group_path_count 3 -digits 1 \
    > $::env(REPORTS_DIR)/revc_flag_setup.rpt
report_checks -path_delay min -scenes fast -to [get_pins $flag_pins] -group_path_count 3 -digits 1 \
    > $::env(REPORTS_DIR)/revc_flag_hold.rpt
report_checks -path_delay max -scenes slow -from [get_pins [$flag getName]/CLK] -digits 1 \
    >> $::env(REPORTS_DIR)/revc_flag_setup.rpt

set summary [open $::env(REPORTS_DIR)/revc_clock.txt a]
puts $summary [format "%-24s %s" parasitics $parasitics]
puts $summary [format "%-24s %d" antenna_nets $antenna_nets]
puts $summary [format "%-24s %d" router_violations $violations]
close $summary

if {$violations > 0} {
    error "detailed routing leaves $violations violations, see $drc_report"
}
