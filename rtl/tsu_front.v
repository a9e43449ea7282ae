// ============================================================================
// tsu_front.v : front of the segment path, S0 to S6
// ============================================================================

module tsu_front (
    input          clk,
    input          rst,
    input          test_mode,
    input          cfg_edit,

    input          rx_valid,
    input  [511:0] rx_data,
    input  [7:0]   rx_ctrl,
    output         rx_ready,

    input  [63:0]  time_q0,

    output         part_valid,
    input          part_ready,
    output [511:0] part_data,
    output [15:0]  part_role,
    output [6:0]   part_channel,
    output         part_sop,
    output         part_first,
    output         part_last,
    output [5:0]   part_word,
    output [3:0]   part_eop,
    output         part_err,

    output         rec_valid,
    input          rec_pop,
    output         rec_hold,
    output         rec_pair,
    output [5:0]   rec_held_words,
    output         rec_held_err,
    output         rec_edit,
    output [5:0]   rec_base_word,
    output [6:0]   rec_field_pos,
    output [63:0]  rec_old_field,
    output [63:0]  rec_t_arr,
    output         rec_cksum,
    output [5:0]   rec_cksum_pos,
    output         rec_trailer,
    output [8:0]   rec_trailer_pos,

    output         ev_segment,
    output         ev_burst,
    output [3:0]   ev_crc_error,
    output [3:0]   ev_dropped,
    output         ev_edited,
    output         ev_truncated,
    output         ev_trailer_missed
);

// ----------------------------------------------------------------------------
// Stage signals
// ----------------------------------------------------------------------------

wire         s5_ready;

wire [511:0] s1_data;
wire [15:0]  s1_role;
wire         s1_first;
wire         s1_last;
wire         s1_sop;
wire [5:0]   s1_word;
wire [3:0]   s1_count;
wire [2:0]   s1_rot;
wire [3:0]   s1_eop;

wire         s2_read;
wire         s2_last;
wire [6:0]   s2_channel;
wire [63:0]  s2_time;

wire         s3_valid;
wire         s3_advance;
wire [15:0]  s3_role;
wire         s3_first;
wire         s3_sop;
wire         s3_fresh;
wire [6:0]   s3_channel;

wire         s4_advance;
wire         s4_keep;
wire [511:0] s4_data;
wire [15:0]  s4_role;
wire [6:0]   s4_channel;
wire         s4_sop;
wire         s4_first;
wire         s4_last;
wire [5:0]   s4_word;
wire [3:0]   s4_eop;
wire         s4_err;
wire         s4_write;

wire         s2_clock;
wire         s3_clock;
wire         s4_clock;

wire [191:0] channel_context;
wire [191:0] write_data;

// ----------------------------------------------------------------------------
// Input stage
// ----------------------------------------------------------------------------

tsu_rx u_rx (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_ctrl      (rx_ctrl),
    .rx_ready     (rx_ready),
    .time_q0      (time_q0),
    .s5_ready     (s5_ready),
    .s1_data      (s1_data),
    .s1_role      (s1_role),
    .s1_first     (s1_first),
    .s1_last      (s1_last),
    .s1_sop       (s1_sop),
    .s1_word      (s1_word),
    .s1_count     (s1_count),
    .s1_rot       (s1_rot),
    .s1_eop       (s1_eop),
    .s2_read      (s2_read),
    .s2_last      (s2_last),
    .s2_channel   (s2_channel),
    .s2_time      (s2_time),
    .s3_valid     (s3_valid),
    .s3_advance   (s3_advance),
    .s3_role      (s3_role),
    .s3_first     (s3_first),
    .s3_sop       (s3_sop),
    .s3_fresh     (s3_fresh),
    .s3_channel   (s3_channel),
    .s4_advance   (s4_advance),
    .s4_keep      (s4_keep),
    .s4_data      (s4_data),
    .s4_role      (s4_role),
    .s4_channel   (s4_channel),
    .s4_sop       (s4_sop),
    .s4_first     (s4_first),
    .s4_last      (s4_last),
    .s4_word      (s4_word),
    .s4_eop       (s4_eop),
    .s4_err       (s4_err),
    .s4_write     (s4_write),
    .s2_clock     (s2_clock),
    .s3_clock     (s3_clock),
    .s4_clock     (s4_clock),
    .ev_segment   (ev_segment),
    .ev_burst     (ev_burst),
    .ev_crc_error (ev_crc_error),
    .ev_dropped   (ev_dropped)
);

// ----------------------------------------------------------------------------
// Context store
// ----------------------------------------------------------------------------

// Read by an open part in S2, written by a close part in S4.
tsu_ctx u_ctx (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .read           (s2_read),
    .read_channel   (s2_channel),
    .reader_channel (s3_channel),
    .reader_waiting (s3_valid & s3_first),
    .write          (s4_write),
    .write_channel  (s4_channel),
    .write_data     (write_data),
    .channel_context (channel_context)
);

// ----------------------------------------------------------------------------
// Parser
// ----------------------------------------------------------------------------

tsu_parse u_parse (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .cfg_edit          (cfg_edit),
    .s2_clock          (s2_clock),
    .s3_clock          (s3_clock),
    .s4_clock          (s4_clock),
    .s1_data           (s1_data),
    .s1_role           (s1_role),
    .s1_first          (s1_first),
    .s1_last           (s1_last),
    .s1_sop            (s1_sop),
    .s1_word           (s1_word),
    .s1_count          (s1_count),
    .s1_rot            (s1_rot),
    .s1_eop            (s1_eop),
    .s2_last           (s2_last),
    .s2_time           (s2_time),
    .s3_valid          (s3_valid),
    .s3_advance        (s3_advance),
    .s3_role           (s3_role),
    .s3_first          (s3_first),
    .s3_sop            (s3_sop),
    .s3_fresh          (s3_fresh),
    .channel_context   (channel_context),
    .s4_advance        (s4_advance),
    .s4_keep           (s4_keep),
    .s4_data           (s4_data),
    .s4_role           (s4_role),
    .s4_channel        (s4_channel),
    .s4_sop            (s4_sop),
    .s4_first          (s4_first),
    .s4_last           (s4_last),
    .s4_word           (s4_word),
    .s4_eop            (s4_eop),
    .s4_err            (s4_err),
    .write_data        (write_data),
    .s5_ready          (s5_ready),
    .part_valid        (part_valid),
    .part_ready        (part_ready),
    .part_data         (part_data),
    .part_role         (part_role),
    .part_channel      (part_channel),
    .part_sop          (part_sop),
    .part_first        (part_first),
    .part_last         (part_last),
    .part_word         (part_word),
    .part_eop          (part_eop),
    .part_err          (part_err),
    .rec_valid         (rec_valid),
    .rec_pop           (rec_pop),
    .rec_hold          (rec_hold),
    .rec_pair          (rec_pair),
    .rec_held_words    (rec_held_words),
    .rec_held_err      (rec_held_err),
    .rec_edit          (rec_edit),
    .rec_base_word     (rec_base_word),
    .rec_field_pos     (rec_field_pos),
    .rec_old_field     (rec_old_field),
    .rec_t_arr         (rec_t_arr),
    .rec_cksum         (rec_cksum),
    .rec_cksum_pos     (rec_cksum_pos),
    .rec_trailer       (rec_trailer),
    .rec_trailer_pos   (rec_trailer_pos),
    .ev_edited         (ev_edited),
    .ev_truncated      (ev_truncated),
    .ev_trailer_missed (ev_trailer_missed)
);

endmodule
