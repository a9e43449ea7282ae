// ============================================================================
// tsu_ctx.v : per-channel context RAMs and forwarding
// ============================================================================

module tsu_ctx (
    input          clk,
    input          rst,
    input          test_mode,

    input          read,
    input  [6:0]   read_channel,
    input  [6:0]   reader_channel,
    input          reader_waiting,

    input          write,
    input  [6:0]   write_channel,
    input  [191:0] write_data,

    output [191:0] channel_context
);

// ----------------------------------------------------------------------------
// RAMs
// ----------------------------------------------------------------------------

wire [191:0] ram_data;

tsu_ram u_ram_state (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (read),
    .raddr     (read_channel),
    .rdata     (ram_data[63:0]),
    .wen       (write),
    .waddr     (write_channel),
    .wdata     (write_data[63:0])
);

tsu_ram u_ram_time (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (read),
    .raddr     (read_channel),
    .rdata     (ram_data[127:64]),
    .wen       (write),
    .waddr     (write_channel),
    .wdata     (write_data[127:64])
);

tsu_ram u_ram_field (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (read),
    .raddr     (read_channel),
    .rdata     (ram_data[191:128]),
    .wen       (write),
    .waddr     (write_channel),
    .wdata     (write_data[191:128])
);

// ----------------------------------------------------------------------------
// Forwarding
// ----------------------------------------------------------------------------

// A write in the read cycle is missed by the macro, which returns the old
// word, so it is kept here for the reading part, as is a write to its
// channel while it waits in S3.
reg          bypass_hit;
reg  [191:0] bypass_data;

wire read_hit    = write & (write_channel == read_channel);
wire waiting_hit = write & reader_waiting & (write_channel == reader_channel);
wire capture     = read ? read_hit : waiting_hit;

always @(posedge clk) begin
    if (rst)
        bypass_hit <= 1'b0;
    else if (read | waiting_hit)
        bypass_hit <= capture;
end

// The channel compare selects the data rather than enabling the gate,
// because the gate enable is needed early.
wire gclk_bypass;

tsu_clock_gate u_gate_bypass (
    .clk     (clk),
    .enable  (read | (write & reader_waiting) | rst),
    .test_en (test_mode),
    .gclk    (gclk_bypass)
);

always @(posedge gclk_bypass)
    bypass_data <= capture ? write_data : bypass_data;

// A close part in S4 leaves at the latest in the cycle the reading part
// leaves S3, so its write is taken directly.
wire forward = write & (write_channel == reader_channel);

assign channel_context = forward    ? write_data  :
                 bypass_hit ? bypass_data :
                              ram_data;

endmodule
