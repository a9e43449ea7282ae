# ============================================================================
# synth.tcl : gatesyn synthesis of tsu at the slow corner
# ============================================================================

set top     $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set work    $::env(SYNTH_WORK)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets ps and fF, so the macro view (ns, pF) is read last
read_liberty {*}$::env(SYNTH_LIBS)

# DFFHQx4 has no scan twin, so every flop must stay a DFFHQN that scan can
# swap later. Scan flops and clock gates come only from the RTL, and the
# platform's own bars on the xp and x1p sizes are kept. The RVT library is
# read only for the clock gate that the RTL instantiates.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    *_ASAP7_75t_R
}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, because sign-off pairs them by
# name with the RTL and scan swaps them in the layout
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Layout estimate
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the tree is neither gained at inputs nor lost at outputs
set_layout_estimate -figures {latency 0}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant
set_dont_touch [get_cells {*.u_icg *.u_read_icg *.u_write_icg}]

# The reset bypass cells stay, so that test_mode cuts the reset pins
set_dont_touch [get_cells {*.u_bypass *.u_bypass_invert}]

# Macro inputs keep 100 ps for the hold buffers that layout adds in front of
# them, since the macros need 50 ps of hold at every corner
set_path_margin 100 -to [get_pins *.u_macro/*_in*]

# A clock gate is clocked ahead of its registers by the tree behind it, so
# where the flow asks for it, its enable gets a margin of that tree's delay
if {[info exists ::env(SYNTH_GATE_MARGIN)]} {
    set_path_margin $::env(SYNTH_GATE_MARGIN) -to [get_pins *.u_icg/ENA]
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $work/stages

write_netlist $results/synth.v
write_register_record $work/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results      > $work/results.txt
report_cell_usage   > $work/cell_usage.txt
report_estimate     > $work/estimate.txt
report_checks -path_count 5 > $work/setup_paths.txt
report_checks -path_count 5 -to [get_pins *.u_macro/*_in*] > $work/macro_paths.txt

# Counts by kind and threshold voltage
set count [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 slvt 0]
set area  0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        dict incr count macros
        continue
    }
    if {[get_property $cell is_buffer]}      { dict incr count buffers }
    if {[get_property $cell is_inverter]}    { dict incr count inverters }
    if {[string match TIE* $master]}         { dict incr count ties }
    if {[string match DFF* $master]}         { dict incr count flops }
    if {[string match ICG* $master]}         { dict incr count clock_gates }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr count slvt }
}
set standard [expr {[dict get $count cells] - [dict get $count macros]}]

set report [open $results/synth_cells.txt w]
foreach {label value} [list \
    cells                 [dict get $count cells] \
    cells_without_buffers [expr {[dict get $count cells] - [dict get $count buffers]}] \
    buffers               [dict get $count buffers] \
    inverters             [dict get $count inverters] \
    ties                  [dict get $count ties] \
    flops                 [dict get $count flops] \
    clock_gates           [dict get $count clock_gates] \
    macros                [dict get $count macros] \
    area_um2              [format %.1f $area] \
    slvt_cells            [dict get $count slvt] \
    slvt_pct              [format %.1f [expr {100.0 * [dict get $count slvt] / $standard}]] \
    ideal_setup_slack_ps  [format %.1f [worst_slack -max]] \
] {
    puts $report [format "%-24s %s" $label $value]
}
close $report
