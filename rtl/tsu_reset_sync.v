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

// Scan bypass
assign rst = test_mode ? ~rst_n : ~second_stage;

endmodule
