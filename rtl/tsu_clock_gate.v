// ============================================================================
// tsu_clock_gate.v : integrated clock gate wrapper
// ============================================================================

module tsu_clock_gate (
    input  clk,
    input  enable,
    input  test_en,
    output gclk
);

ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
);

endmodule
