# ============================================================================
# tsu_func.sdc : functional mode constraints of tsu
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 709  [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# Clock-path slew of a tenth of the period at every pin of both trees. It
# keeps the clock pins well inside their tables and costs a stage about
# 19 ps at SS, where it binds.
set_max_transition -clock_path 70 [get_clocks {clk hclk}]

# This file is read again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 10 [get_ports rx_ready]
set_load 20 [get_ports {tx_valid tx_data[*] tx_ctrl[*]}]
set_load 10 [get_ports {hreadyout hresp hrdata[*]}]
set_load 10 [get_ports {scan_out[*]}]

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
# West, framer segment bus (clk)
# ----------------------------------------------------------------------------

set west_in  [get_ports {rx_valid rx_data[*] rx_ctrl[*]}]
set west_out [get_ports rx_ready]

set_input_delay  {*}$core -max 284 $west_in
set_input_delay  {*}$core -min 0   $west_in
set_output_delay {*}$core -max 284 $west_out
set_output_delay {*}$core -min 0   $west_out

# ----------------------------------------------------------------------------
# East, gearbox segment bus (clk)
# ----------------------------------------------------------------------------

set east_in  [get_ports tx_ready]
set east_out [get_ports {tx_valid tx_data[*] tx_ctrl[*]}]

set_input_delay  {*}$core -max 461 $east_in
set_input_delay  {*}$core -min 0   $east_in
set_output_delay {*}$core -max 461 $east_out
set_output_delay {*}$core -min 0   $east_out

# ----------------------------------------------------------------------------
# North, time bus (clk)
# ----------------------------------------------------------------------------

set time_in [get_ports {time_count[*]}]

set_input_delay {*}$core -max 355 $time_in
set_input_delay {*}$core -min 0   $time_in

# ----------------------------------------------------------------------------
# North, AHB-Lite slave (hclk)
# ----------------------------------------------------------------------------

set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$bus -max 900 $ahb_in
set_input_delay  {*}$bus -min 0   $ahb_in
set_output_delay {*}$bus -max 900 $ahb_out
set_output_delay {*}$bus -min 0   $ahb_out

# ----------------------------------------------------------------------------
# South, scan ports
# ----------------------------------------------------------------------------

# The chains carry no data in this mode. Their ports are timed to the
# chain's clock with a nominal outside delay of 100 ps, so that no endpoint
# is left open once the chains are stitched.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 100 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$bus  -max 100 [get_ports {scan_in[7]}]
set_input_delay  {*}$bus  -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$bus  -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$bus  -min 0   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# The two clocks have no phase relation. Each crossing below is bounded to
# one core period, without clock latency, and has no hold check.

# Request into the core side synchronizer
set_max_delay 709 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_regs.u_request_sync.first_stage*/D]
set_false_path -hold                    -from [get_clocks hclk] -to [get_pins u_regs.u_request_sync.first_stage*/D]

# Acknowledge into the bus side synchronizer
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_regs.u_acknowledge_sync.first_stage*/D]
set_false_path -hold                    -from [get_clocks clk] -to [get_pins u_regs.u_acknowledge_sync.first_stage*/D]

# Core reset into the bus side synchronizer
set_max_delay 709 -ignore_clock_latency -from [get_cells u_core_reset.second_stage*] -to [get_pins u_regs.u_core_reset_sync.first_stage*/D]
set_false_path -hold                    -from [get_cells u_core_reset.second_stage*] -to [get_pins u_regs.u_core_reset_sync.first_stage*/D]

set bus_hold  [get_cells {u_regs.hold_address* u_regs.hold_write* u_regs.hold_wdata*}]
set core_hold [get_cells u_regs.read_data*]

# Bus hold registers, which the core reads only while request is seen high
set_max_delay 709 -ignore_clock_latency -from $bus_hold -to [get_clocks clk]
set_false_path -hold                    -from $bus_hold -to [get_clocks clk]

# Core read data, which the bus side loads only after acknowledge is seen
set_max_delay 709 -ignore_clock_latency -from $core_hold -to [get_clocks hclk]
set_false_path -hold                    -from $core_hold -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously. The bound and the missing hold
# check cover the paths from the pins to the clear pins of their
# synchronizers. The assertion also reaches the synchronous reset input of
# every register of the domain through the synchronizer's clear-to-output
# arc, which is not timed, so registers can take it at different edges. The
# release leaves the synchronizer at a clock edge and is timed as any path.
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
