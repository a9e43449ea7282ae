# ============================================================================
# power_split.tcl : clock pin share of register and macro power
# ============================================================================

set run_dir build/signoff/tsu_revc
if {[info exists ::env(SIGNOFF_RUN)]} { set run_dir $::env(SIGNOFF_RUN) }
set out_dir build/power
if {[info exists ::env(POWER_OUT)]} { set out_dir $::env(POWER_OUT) }
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries, layout, parasitics, activity
# ----------------------------------------------------------------------------

# Same libraries and order as the sign-off's power step, since the first
# library read sets the energy unit.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [lsort [glob $nldm/asap7sc7p5t_${kind}_${vt}_TT_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
}
read_liberty $run_dir/power/macro0.lib

read_db $run_dir/layout/final.odb

set spef $run_dir/parasitics/TT.spef
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run_dir/power/ports.sdc

# The activity file fills an array in its own namespace
namespace eval ::so {}
source $run_dir/activity/activity.tcl

report_power -digits 6

# ----------------------------------------------------------------------------
# Instances as annotated
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set registers {}
set macros {}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst $scene]
    puts $table [join [list $name $cell {*}[lrange $power 0 2]] \t]
    if {[regexp {^(SDFH|DFF|ASYNC_DFF)} $cell]} {
        lappend registers $inst
    } elseif {[string match fakeregfile* $cell]} {
        lappend macros $inst
    }
}
close $table
puts "REGISTERS [llength $registers] MACROS [llength $macros]"

# ----------------------------------------------------------------------------
# Clock pins alone
# ----------------------------------------------------------------------------

# A quiet pin loses its transitions and keeps its duty, since a flop's
# clock pin power is conditioned on the states of D, SE, SI and QN. Values
# come from the activity array rather than the timer, so that no query
# recomputes the activities after each change.
proc set_density {pin scale} {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} { error "no activity annotated on $key" }
    lassign $::so::activity($key) density duty
    sta::set_power_pin_activity $pin [expr {$density * $scale}] $duty
}

proc set_pins {inst names scale} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        if {[lsearch -exact $names $name] >= 0} { set_density $pin $scale }
    }
}

proc quiet_all_but {inst keep} {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set name [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        if {[lsearch -exact $keep $name] < 0} { set_density $pin 0 }
    }
}

proc write_internal {file_name instances} {
    set scene [sta::cmd_scene]
    set table [open $file_name w]
    puts $table "instance\tcell\tinternal_w"
    foreach inst $instances {
        set name [string map {\\ {}} [get_full_name $inst]]
        set power [sta::instance_power $inst $scene]
        puts $table [join [list $name [get_property $inst ref_name] [lindex $power 0]] \t]
    }
    close $table
}

# Registers keep only the clock pin, macros only the read port
set write_side {wclk wen_in waddr_in wdata_in wmask_in}
foreach inst $registers { quiet_all_but $inst {CLK} }
foreach inst $macros { set_pins $inst $write_side 0 }
report_power -digits 6
write_internal $out_dir/clock_pins.tsv [concat $registers $macros]

# ----------------------------------------------------------------------------
# Macro clock pins one at a time
# ----------------------------------------------------------------------------

foreach inst $macros { set_pins $inst {ren_in raddr_in} 0 }
write_internal $out_dir/read_clock.tsv $macros

foreach inst $macros {
    set_pins $inst {rclk} 0
    set_pins $inst {wclk} 1
}
write_internal $out_dir/write_clock.tsv $macros

puts "POWER SPLIT DONE"
