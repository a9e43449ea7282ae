// ============================================================================
// tsu_ram.v : 128x64 1R1W RAM macro wrapper
// ============================================================================

module tsu_ram (
    input         clk,
    input         test_mode,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata
);

// Both enables are held low in test mode, so that scan shift never
// disturbs the macro contents.
wire read_enable  = ren & ~test_mode;
wire write_enable = wen & ~test_mode;

// Port clocks
// The macro's view charges every edge at each clock pin, 7.7 mW a macro
// with free clocks, so each port is clocked only in the cycles that it
// reads or writes. The gates are strong enough for one clock pin, and
// stay clear of test_mode, because the enables are low in test mode.
wire read_clock;
wire write_clock;

ICGx4_ASAP7_75t_L u_read_icg (
    .CLK  (clk),
    .ENA  (read_enable),
    .SE   (1'b0),
    .GCLK (read_clock)
);

ICGx4_ASAP7_75t_L u_write_icg (
    .CLK  (clk),
    .ENA  (write_enable),
    .SE   (1'b0),
    .GCLK (write_clock)
);

fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
);

endmodule
