// ============================================================================
// fakeregfile_128x64.v : behavioural model of the kit 128x64 RAM
// ============================================================================

module fakeregfile_128x64 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

reg [63:0] memory [0:127];

// ----------------------------------------------------------------------------
// Read port
// ----------------------------------------------------------------------------

// A read and a write of one address at the same edge return the old word,
// because both ports use nonblocking assignments.
always @(posedge rclk) begin
    if (ren_in)
        rdata_out <= memory[raddr_in];
end

// ----------------------------------------------------------------------------
// Write port
// ----------------------------------------------------------------------------

always @(posedge wclk) begin
    if (wen_in)
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
end

endmodule
