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

fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
);

endmodule
