# ============================================================================
# views_read.tcl : the hand-off views read as a top level reads them
# ============================================================================

# A fresh session reads the kit's technology LEF, the block's abstract and
# each corner's timing view, and reports what it found. Anything missing or
# unread stops the session with an error.
set views_dir $::env(VIEWS_DIR)
set top       tsu
set corners   {slow typical fast}

read_lef $::env(TECH_LEF)
read_lef $views_dir/$top.lef

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "views_read: $views_dir/$top.lef defines no $top"
}
set signal_pins 0
set supply_pins 0
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        continue
    }
    incr signal_pins
    set name [$mterm getName]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit -1
    }
    if {![dict exists $buses $bus] || [dict get $buses $bus msb] < $bit} {
        dict set buses $bus msb $bit
    }
    dict set buses $bus direction [string tolower [$mterm getIoType]]
}
puts [format "lef      %s  %.3f x %.3f um, class %s, %d signal pins, %d supply pins" \
    $top [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [$master getType] $signal_pins $supply_pins]

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views_dir/${top}_$corner.lib
}

# Every view must hold the same arcs, counted by role
set reference_roles ""
foreach corner $corners {
    set cell [get_lib_cells ${top}_$corner/$top]
    if {$cell eq ""} {
        error "views_read: ${top}_$corner.lib has no cell $top"
    }
    set pins [get_lib_pins ${top}_$corner/$top/*]
    if {[llength $pins] != $signal_pins} {
        error "views_read: ${top}_$corner.lib has [llength $pins] pins, the abstract $signal_pins"
    }
    set roles [dict create]
    set arcs 0
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        incr arcs [llength [$arc_set timing_arcs]]
    }
    set groups [tcl::mathop::+ {*}[dict values $roles]]
    set clock_to_output [expr {[dict exists $roles "Reg Clk to Q"] ? [dict get $roles "Reg Clk to Q"] : 0}]
    set setup [expr {[dict exists $roles setup] ? [dict get $roles setup] : 0}]
    set hold  [expr {[dict exists $roles hold] ? [dict get $roles hold] : 0}]
    puts [format "liberty  %-8s %s: %d pins, %d timing groups, %d arcs (clock to output %d, setup %d, hold %d, clock pins %d)" \
        $corner [get_full_name $cell] [llength $pins] $groups $arcs \
        $clock_to_output $setup $hold [expr {$groups - $clock_to_output - $setup - $hold}]]
    if {$clock_to_output == 0 || $setup == 0 || $hold == 0} {
        error "views_read: ${top}_$corner.lib lacks clock-to-output, setup or hold arcs"
    }
    if {$reference_roles eq ""} {
        set reference_roles [lsort -stride 2 $roles]
    } elseif {[lsort -stride 2 $roles] ne $reference_roles} {
        error "views_read: ${top}_$corner.lib has other arcs than ${top}_[lindex $corners 0].lib"
    }
}

# ----------------------------------------------------------------------------
# Block in a top of its own
# ----------------------------------------------------------------------------

# A wrapper with the abstract's ports instantiates the block, so that each
# view is timed as the top level times it
set wrapper $::env(VIEWS_READ_TOP)
set ports {}
set declarations {}
set connections {}
dict for {bus fields} $buses {
    set msb [dict get $fields msb]
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    lappend ports $bus
    lappend declarations "    [dict get $fields direction] ${range}$bus;"
    lappend connections "        .$bus\($bus\)"
}
set channel [open $wrapper w]
puts $channel "module ${top}_views_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $top u_$top (\n[join $connections ",\n"]\n    );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${top}_views_top

# Clock edges of 20 ps at the block's clock pins and the loads of the
# block's own constraints. The views carry the block's clock tree, so the
# clock is propagated from the pin. A speed grade gives its own core period.
set core_period 709
if {[info exists ::env(VIEWS_READ_PERIOD)]} {
    set core_period $::env(VIEWS_READ_PERIOD)
}
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_input_transition 20 [get_ports {clk hclk}]
set_propagated_clock [all_clocks]

set interfaces {
    west  clk  {rx_valid rx_data[*] rx_ctrl[*]}                                                      {rx_ready}
    east  clk  {tx_ready}                                                                            {tx_valid tx_data[*] tx_ctrl[*]}
    time  clk  {time_count[*]}                                                                       {}
    ahb   hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}      {hreadyout hresp hrdata[*]}
}

set_load 10 [get_ports rx_ready]
set_load 20 [get_ports {tx_valid tx_data[*] tx_ctrl[*]}]
set_load 10 [get_ports {hreadyout hresp hrdata[*]}]

foreach {name clock inputs outputs} $interfaces {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    if {$outputs ne ""} {
        set_output_delay 0 -clock $clock [get_ports $outputs]
    }
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

# Clock-to-output is the output's arrival after the edge at the clock pin,
# late and early. An input launched by an edge at the clock pin must arrive
# no earlier than minus its hold slack and no later than its setup slack,
# both taken with no outside delay.
set late_by_corner [dict create]
foreach corner $corners {
    foreach {name clock inputs outputs} $interfaces {
        if {$outputs ne ""} {
            set late  [find_timing_paths -corner $corner -path_delay max -to [get_ports $outputs] -group_path_count 1]
            set early [find_timing_paths -corner $corner -path_delay min -to [get_ports $outputs] -group_path_count 1]
            if {$late eq "" || $early eq ""} {
                error "views_read: no clock-to-output path to the $name outputs at $corner"
            }
            set late_ps [picoseconds [$late data_arrival_time]]
            dict set late_by_corner $name $corner $late_ps
            puts [format "output   %-8s %-5s clock to output %6.1f ps late (%s), %6.1f ps early (%s)" \
                $corner $name $late_ps [get_full_name [[$late pin] port]] \
                [picoseconds [$early data_arrival_time]] [get_full_name [[$early pin] port]]]
        }
        set setup_path [find_timing_paths -corner $corner -path_delay max -from [get_ports $inputs] -group_path_count 1]
        set hold_path  [find_timing_paths -corner $corner -path_delay min -from [get_ports $inputs] -group_path_count 1]
        if {$setup_path eq "" || $hold_path eq ""} {
            error "views_read: no setup or hold check on the $name inputs at $corner"
        }
        puts [format "input    %-8s %-5s arrival %6.1f to %6.1f ps after the %s edge (%s, %s)" \
            $corner $name [expr {-[picoseconds [$hold_path slack]]}] [picoseconds [$setup_path slack]] $clock \
            [get_full_name [[$hold_path startpoint] port]] [get_full_name [[$setup_path startpoint] port]]]
    }
}

# A view written with another corner loaded takes that corner's delays, so
# the late clock-to-output must fall from the slow view to the fast one
dict for {name by_corner} $late_by_corner {
    lassign [lmap corner {slow typical fast} {dict get $by_corner $corner}] slow typical fast
    if {!($slow > $typical && $typical > $fast)} {
        error [format "views_read: %s clock-to-output does not fall from slow to fast (%.1f, %.1f, %.1f ps)" \
            $name $slow $typical $fast]
    }
}
