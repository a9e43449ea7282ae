# ============================================================================
# floorplan.tcl : die, macros, pins, taps, power grid and scan flops
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set margin      $::env(CORE_MARGIN)

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width  [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set context_macros {}
set hold_macros    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_ctx\..*u_ram_(state|time|field)\..*u_macro$} $name -> field]} {
        dict set context_macros $field [$inst getName]
    } elseif {[regexp {u_hold\..*g_bank\[(\d)\]\.g_lane\[(\d)\]\..*u_macro$} $name -> bank lane]} {
        dict set hold_macros $bank,$lane [$inst getName]
    } else {
        error "macro [$inst getName] belongs to neither the context store nor the hold buffer"
    }
}
if {[dict size $context_macros] != 3 || [dict size $hold_macros] != 32} {
    error "found [dict size $context_macros] context and [dict size $hold_macros] hold macros, expected 3 and 32"
}

set macro_master  [[$block findInst [dict get $context_macros state]] getMaster]
set macro_width   [um [$macro_master getWidth]]
set macro_height  [um [$macro_master getHeight]]

# Stacked macros sit one whole number of rows apart, every edge on a row
set macro_pitch   [expr {ceil($macro_height / $row_height) * $row_height}]

proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Context column, near the middle of the height in the west strip
set column_x [snap [expr {$core_left + $::env(CONTEXT_X)}] $core_left $site_width]
set column_y [snap [expr {($core_bottom + $core_top - 3 * $macro_pitch) / 2}] $core_bottom $row_height]
set slot 2
foreach field {state time field} {
    place_macro -macro_name [dict get $context_macros $field] \
        -location [list $column_x [expr {$column_y + $slot * $macro_pitch}]] -orientation R0
    incr slot -1
}

# Hold arrays: banks 0 and 1 along the north edge, 2 and 3 along the south
# edge, lane w of every bank in column w with its pin channel to the west
set north_y [snap [expr {$core_top - 2 * $macro_pitch}] $core_bottom $row_height]
set bank_y [dict create \
    0 [expr {$north_y + $macro_pitch}] \
    1 $north_y \
    2 [expr {$core_bottom + $macro_pitch}] \
    3 $core_bottom]
set channel [expr {$::env(LANE_PITCH) - $macro_width}]
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_x [snap [expr {$core_left + $::env(WEST_STRIP) + $lane * $::env(LANE_PITCH) + $channel}] \
                    $core_left $site_width]
    for {set bank 0} {$bank < 4} {incr bank} {
        place_macro -macro_name [dict get $hold_macros $bank,$lane] \
            -location [list $lane_x [dict get $bank_y $bank]] -orientation R0
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

set lane_origin [expr {[um [[[$block findInst [dict get $hold_macros 0,0]] getBBox] xMin]] - $channel}]

# ----------------------------------------------------------------------------
# Rows, taps and channel keep-outs
# ----------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)

# Pin channels keep general logic thin, so that the hold buffers at the
# macro inputs and the pin wiring find room beside the pins. The keep-out
# stops short of the end caps, which are fixed cells inside the channel.
set end_cap [um [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
set inset   [expr {$::env(MACRO_HALO) + $end_cap + $site_width}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $channel}]
    if {$left < $core_left} {
        set left $core_left
    }
    create_blockage -region [list [expr {$left + $inset}] [um [$box yMin]] \
        [expr {[um [$box xMin]] - $inset}] [um [$box yMax]]] -max_density $::env(CHANNEL_DENSITY)
}

# Hold buffers for the macro inputs gathered where the pin channels open
# into the middle band, and global routing overflowed there after repair.
# The keep-out therefore runs on past the inner edge of each hold array,
# clear of the end caps in the rows along the macro.
set mouth $::env(CHANNEL_MOUTH)
for {set lane 0} {$lane < 8} {incr lane} {
    foreach {bank toward} {2 north 1 south} {
        set box   [[$block findInst [dict get $hold_macros $bank,$lane]] getBBox]
        set left  [expr {[um [$box xMin]] - $channel + $inset}]
        set right [expr {[um [$box xMin]] - $inset}]
        if {$toward eq "north"} {
            set near [expr {[um [$box yMax]] + $::env(MACRO_HALO) + $row_height}]
            set region [list $left $near $right [expr {[um [$box yMax]] + $mouth}]]
        } else {
            set near [expr {[um [$box yMin]] - $::env(MACRO_HALO) - $row_height}]
            set region [list $left [expr {[um [$box yMin]] - $mouth}] $right $near]
        }
        create_blockage -region $region -max_density $::env(CHANNEL_DENSITY)
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spreads pins evenly over one stretch of an edge, in list order, taking
# the layers in turn, each pin on a track of its layer
proc place_edge_pins {pins side from to layers} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set count [llength $pins]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set grid  [$block findTrackGrid $layer]
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$side eq "west" || $side eq "east"} {
            lassign [$grid getGridPatternY 0] origin lines pitch
        } else {
            lassign [$grid getGridPatternX 0] origin lines pitch
        }
        set along [um [expr {$origin + round(([dbu $along] - $origin) / double($pitch)) * $pitch}]]
        set width [um [$layer getWidth]]
        set depth [expr {4 * $width}]
        set inset [expr {$depth / 2}]
        switch $side {
            west  { set location [list [expr {[um [$die xMin]] + $inset}] $along]; set size [list $depth $width] }
            east  { set location [list [expr {[um [$die xMax]] - $inset}] $along]; set size [list $depth $width] }
            north { set location [list $along [expr {[um [$die yMax]] - $inset}]]; set size [list $width $depth] }
            south { set location [list $along [expr {[um [$die yMin]] + $inset}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

proc bits {name high} {
    set names {}
    for {set bit 0} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Segment buses, word by word from south to north, each control bit after
# the 64 bits of its word
set west_pins {}
set east_pins {}
for {set word 0} {$word < 8} {incr word} {
    for {set bit [expr {64 * $word}]} {$bit < 64 * $word + 64} {incr bit} {
        lappend west_pins "rx_data\[$bit\]"
        lappend east_pins "tx_data\[$bit\]"
    }
    lappend west_pins "rx_ctrl\[$word\]"
    lappend east_pins "tx_ctrl\[$word\]"
}
lappend west_pins rx_valid rx_ready
lappend east_pins tx_valid tx_ready

set core_middle [expr {($core_bottom + $core_top) / 2}]
set bus_half    [expr {$::env(BUS_SPAN) * ($core_top - $core_bottom) / 2}]
set bus_from    [expr {$core_middle - $bus_half}]
set bus_to      [expr {$core_middle + $bus_half}]
place_edge_pins $west_pins west $bus_from $bus_to {M4 M6}
place_edge_pins $east_pins east $bus_from $bus_to {M4 M6}

# North edge, west part: bus clock and AHB-Lite, then the core clock, its
# reset and the time bus
set north_pins [concat hclk hresetn hsel [bits htrans 1] hwrite [bits hsize 2] [bits hburst 2] \
    [bits hprot 3] hready [bits haddr 11] [bits hwdata 31] hreadyout hresp [bits hrdata 31] \
    rst_n clk [bits time_count 63]]
set north_to [expr {$core_left + $::env(NORTH_SPAN) * ($core_right - $core_left)}]
place_edge_pins $north_pins north [expr {$core_left + 1}] $north_to {M5 M7}

# South edge, west part: test pins, each chain's input beside its output
set south_pins {scan_en test_mode}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_to [expr {$core_left + $::env(SOUTH_SPAN) * ($core_right - $core_left)}]
place_edge_pins $south_pins south [expr {$core_left + 1}] $south_to {M5 M7}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edge"
    }
}

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------

source flow/pdn.tcl
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Clock gate threshold voltage
# ----------------------------------------------------------------------------

# A speed grade can take the instantiated gates in a faster threshold
# voltage (CLOCK_GATE_VT), because each gate is clocked ahead of its
# registers by the tree behind it, and its enable setup binds first
if {[info exists ::env(CLOCK_GATE_VT)]} {
    set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_$::env(CLOCK_GATE_VT)]
    if {$gate_master eq "NULL"} {
        error "no clock gate ICGx1_ASAP7_75t_$::env(CLOCK_GATE_VT)"
    }
    set swapped_gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
            $inst swapMaster $gate_master
            incr swapped_gates
        }
    }
    puts "clock gates swapped to $::env(CLOCK_GATE_VT): $swapped_gates"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_stage 2_floorplan
