// ============================================================================
// port_trace.sv : output ports of the unit, one line a cycle
// ============================================================================

// A second top beside the testbench. Lines are written at the falling edge,
// where the testbench samples, and tx_data has a column of its own so that
// a comparison can leave it out while tx_valid is low.
module port_trace;

integer core_file;
integer bus_file;
string  folder;
string  test;
integer core_cycle = 0;
integer bus_cycle  = 0;

initial begin
    if (!$value$plusargs("trace=%s", folder))
        folder = ".";
    if (!$value$plusargs("test=%s", test))
        test = "run";
    core_file = $fopen({folder, "/", test, ".core"}, "w");
    bus_file  = $fopen({folder, "/", test, ".bus"}, "w");
end

always @(negedge tsu_tb.dut.clk) begin
    core_cycle = core_cycle + 1;
    $fdisplay(core_file, "%0d %b %b %b %h %h", core_cycle, tsu_tb.dut.rx_ready, tsu_tb.dut.tx_valid,
              tsu_tb.dut.tx_ctrl, tsu_tb.dut.tx_data, tsu_tb.dut.scan_out);
end

always @(negedge tsu_tb.dut.hclk) begin
    bus_cycle = bus_cycle + 1;
    $fdisplay(bus_file, "%0d %b %b %h", bus_cycle, tsu_tb.dut.hreadyout, tsu_tb.dut.hresp, tsu_tb.dut.hrdata);
end

endmodule
