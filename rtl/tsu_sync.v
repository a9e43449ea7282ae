// ============================================================================
// tsu_sync.v : two-flop synchronizer
// ============================================================================

module tsu_sync (
    input  clk,
    input  rst,
    input  d,
    output q
);

reg first_stage;
reg second_stage;

always @(posedge clk) begin
    if (rst) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
    end
    else begin
        first_stage  <= d;
        second_stage <= first_stage;
    end
end

assign q = second_stage;

endmodule
