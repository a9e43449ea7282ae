// ============================================================================
// tsu_reset_sync.v : reset synchronizer with scan bypass
// ============================================================================

module tsu_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst
);

reg first_stage;
reg second_stage;

// Asserted at once by the pin, released on the second clock edge
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
    end
    else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
    end
end

// Scan bypass, rst = test_mode ? ~rst_n : ~second_stage, built from kit
// cells that synthesis keeps. Merged into other logic, the pin reached the
// core resets through a term that test_mode held low did not cut, so the
// reset net lost the synchronizer's structure.
wire test_mode_n;

INVx1_ASAP7_75t_L u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
);

AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (rst)
);

endmodule
