// ============================================================================
// tsu_hold.v : hold buffer banks, write rotation and held flags
// ============================================================================

module tsu_hold (
    input          clk,
    input          rst,
    input          test_mode,

    input          write_enable,
    input  [6:0]   write_channel,
    input  [511:0] write_data,
    input  [2:0]   write_rotate,
    input  [31:0]  write_lanes,

    input          read_enable,
    input  [1:0]   read_bank,
    input  [6:0]   read_channel,
    output [511:0] read_row,

    input          flag_set,
    input          flag_clear,
    input          flag_current,
    input  [6:0]   flag_channel,
    input  [6:0]   lookup_channel,
    output         lookup_flag,

    output         ev_hold,
    output [7:0]   held_count
);

// ----------------------------------------------------------------------------
// Write rotation
// ----------------------------------------------------------------------------

// Burst word j to lane j mod 8
wire [1023:0] write_doubled;
wire [1023:0] write_shifted;
wire [511:0]  write_rotated;

assign write_doubled = {write_data, write_data};
assign write_shifted = write_doubled >> {write_rotate, 6'd0};
assign write_rotated = write_shifted[511:0];

// ----------------------------------------------------------------------------
// Banks
// ----------------------------------------------------------------------------

wire [31:0]   ram_write;
wire [31:0]   ram_read;
wire [2047:0] bank_data;

genvar bank;
genvar lane;

generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign ram_write[8*bank+lane] = write_enable & write_lanes[8*bank+lane];
            assign ram_read[8*bank+lane]  = read_enable & (read_bank == bank);

            tsu_ram u_ram (
                .clk       (clk),
                .test_mode (test_mode),
                .ren       (ram_read[8*bank+lane]),
                .raddr     (read_channel),
                .rdata     (bank_data[512*bank+64*lane +: 64]),
                .wen       (ram_write[8*bank+lane]),
                .waddr     (write_channel),
                .wdata     (write_rotated[64*lane +: 64])
            );
        end
    end
endgenerate

// ----------------------------------------------------------------------------
// Read row select
// ----------------------------------------------------------------------------

// Bank of the last read
reg [1:0] row_bank;

always @(posedge clk) begin
    if (rst)
        row_bank <= 2'd0;
    else if (read_enable)
        row_bank <= read_bank;
end

assign read_row = bank_data[512*row_bank +: 512];

// ----------------------------------------------------------------------------
// Held flags and count
// ----------------------------------------------------------------------------

// Flag changes are registered and applied one cycle late, to keep the
// 128 flag enables off the launch decision. A lookup in that cycle takes the
// pending change instead of the flag.
reg [127:0] held_flag;
reg [7:0]   held_total;
reg         pending_set;
reg         pending_clear;
reg         pending_was;
reg [6:0]   pending_channel;

always @(posedge clk) begin
    if (rst) begin
        pending_set   <= 1'b0;
        pending_clear <= 1'b0;
    end
    else begin
        pending_set   <= flag_set;
        pending_clear <= flag_clear;
    end
end

always @(posedge clk) begin
    pending_was     <= flag_current;
    pending_channel <= flag_channel;
end

always @(posedge clk) begin
    if (rst)
        held_flag <= 128'd0;
    else if (pending_set)
        held_flag[pending_channel] <= 1'b1;
    else if (pending_clear)
        held_flag[pending_channel] <= 1'b0;
end

// pending_was is the launch stage's copy of the flag being changed, which
// spares a 128-way select on the count path.
wire count_up;
wire count_down;

assign count_up   = pending_set & ~pending_was;
assign count_down = pending_clear & pending_was;

always @(posedge clk) begin
    if (rst)
        held_total <= 8'd0;
    else if (count_up)
        held_total <= held_total + 8'd1;
    else if (count_down)
        held_total <= held_total - 8'd1;
end

wire pending_hit;

assign pending_hit = (pending_set | pending_clear) & (pending_channel == lookup_channel);
assign lookup_flag = pending_hit ? pending_set : held_flag[lookup_channel];
assign ev_hold     = pending_set;
assign held_count  = held_total;

endmodule
