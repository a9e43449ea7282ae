# ============================================================================
# tsu_reve_shift.sdc : scan shift mode constraints of revision E
# ============================================================================

# ----------------------------------------------------------------------------
# Periods and budgets (ps)
# ----------------------------------------------------------------------------

# Shift runs at 100 MHz on both clocks. The crossings keep the functional
# mode's bound of one core period.
set shift_period  10000
set shift_budget  3000
set crossing_max  666

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 100 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8   [get_clocks {clk hclk}]

# Clock-path slew limit of the functional mode, since shift runs on the
# same tree
set_max_transition -clock_path 70 [get_clocks {clk hclk}]

# This file is read again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift with the reset synchronizers bypassed, clock gates open through
# their test enable and the macro enables held low
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while the chains shift. The
# synchronizers' clear pins would otherwise be timed against the shift
# clock with a zero outside delay, which no asynchronous input has.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The context and hold macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers. Before
# the tree this is the clock edge, after it a register near the mean.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

# Chains 0 to 6 and the core reset belong to clk
set core_in [get_ports {
    rst_n rx_valid rx_data[*] rx_ctrl[*] tx_ready time_count[*] scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
}]
set core_out [get_ports {
    rx_ready tx_valid tx_data[*] tx_ctrl[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
}]

set_input_delay  {*}$core -max $shift_budget $core_in
set_input_delay  {*}$core -min 0             $core_in
set_output_delay {*}$core -max $shift_budget $core_out
set_output_delay {*}$core -min 0             $core_out

# ----------------------------------------------------------------------------
# Ports on hclk
# ----------------------------------------------------------------------------

# Chain 7, the bus reset and the AHB-Lite slave belong to hclk
set bus_in [get_ports {
    hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready
    scan_in[7]
}]
set bus_out [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]

set_input_delay  {*}$bus -max $shift_budget $bus_in
set_input_delay  {*}$bus -min 0             $bus_in
set_output_delay {*}$bus -max $shift_budget $bus_out
set_output_delay {*}$bus -min 0             $bus_out

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The two clocks have no phase relation. Each crossing below is bounded to
# one core period, without clock latency, and has no hold check.

# Request into the core side synchronizer
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_regs.u_request_sync.first_stage*/D]
set_false_path -hold                              -from [get_clocks hclk] -to [get_pins u_regs.u_request_sync.first_stage*/D]

# Acknowledge into the bus side synchronizer
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs.u_acknowledge_sync.first_stage*/D]
set_false_path -hold                              -from [get_clocks clk] -to [get_pins u_regs.u_acknowledge_sync.first_stage*/D]

# The core reset reaches the bus side synchronizer from the core clock in
# func mode only. In shift mode the scan bypass passes the reset pin, which
# is held, so that crossing has no path and no exception.

set bus_hold  [get_cells {u_regs.hold_address* u_regs.hold_write* u_regs.hold_wdata*}]
set core_hold [get_cells u_regs.read_data*]

# Bus hold registers, which the core reads only while request is seen high
set_max_delay $crossing_max -ignore_clock_latency -from $bus_hold -to [get_clocks clk]
set_false_path -hold                              -from $bus_hold -to [get_clocks clk]

# Core read data, which the bus side loads only after acknowledge is seen
set_max_delay $crossing_max -ignore_clock_latency -from $core_hold -to [get_clocks hclk]
set_false_path -hold                              -from $core_hold -to [get_clocks hclk]
