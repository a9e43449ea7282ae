// ============================================================================
// tsu_launch.v : launch stage, release sequencer and correction sum
// ============================================================================

module tsu_launch (
    input          clk,
    input          rst,
    input  [63:0]  cfg_cal,
    input  [63:0]  time_q1,
    input          ready_pin,

    input          part_valid,
    output         part_ready,
    input  [511:0] part_data,
    input  [15:0]  part_role,
    input  [6:0]   part_channel,
    input          part_sop,
    input          part_first,
    input          part_last,
    input  [5:0]   part_word,
    input  [3:0]   part_eop,
    input          part_err,

    input          rec_valid,
    output         rec_pop,
    input          rec_hold,
    input          rec_pair,
    input  [5:0]   rec_held_words,
    input          rec_held_err,
    input          rec_edit,
    input  [5:0]   rec_base_word,
    input  [6:0]   rec_field_pos,
    input  [63:0]  rec_old_field,
    input  [63:0]  rec_t_arr,
    input          rec_cksum,
    input  [5:0]   rec_cksum_pos,
    input          rec_trailer,
    input  [8:0]   rec_trailer_pos,

    output         hold_write,
    output [6:0]   hold_channel,
    output [511:0] hold_data,
    output [2:0]   hold_rotate,
    output [31:0]  hold_lanes,
    output         hold_read,
    output [1:0]   hold_bank,
    input  [511:0] hold_row,
    output         flag_set,
    output         flag_clear,
    output         flag_current,
    output [6:0]   lookup_channel,
    input          lookup_flag,

    output         launch_valid,
    output [511:0] launch_data,
    output [15:0]  launch_role,
    output [6:0]   launch_channel,
    output         launch_sop,
    output [3:0]   launch_eop,
    output         launch_err,
    output [7:0]   launch_field_first,
    output [7:0]   launch_field_second,
    output [2:0]   launch_field_offset,
    output [7:0]   launch_cksum_word,
    output [2:0]   launch_cksum_offset,
    output [7:0]   launch_trailer_word,
    output [2:0]   launch_trailer_offset,
    output         launch_load,
    output [63:0]  launch_sum,
    output [15:0]  launch_fold_old
);

localparam [1:0] ROLE_EMPTY = 2'd0;
localparam [1:0] ROLE_DATA  = 2'd1;
localparam [1:0] ROLE_OPEN  = 2'd2;
localparam [1:0] ROLE_CLOSE = 2'd3;

// ----------------------------------------------------------------------------
// One's complement sum
// ----------------------------------------------------------------------------

function [15:0] ones_add;
    input [15:0] left;
    input [15:0] right;
    reg   [16:0] plain;
    reg   [15:0] plus_one;
    begin
        plain    = {1'b0, left} + {1'b0, right};
        plus_one = left + right + 16'd1;
        ones_add = plain[16] ? plus_one : plain[15:0];
    end
endfunction

// Carry-save rows of the four halfwords, with the carries rotated into bit 0.
// ones_add of the two rows keeps 0x0000 only for an all-zero value, as a
// chain of end-around adds would.
function [31:0] ones_rows;
    input [63:0] value;
    reg   [15:0] row_sum;
    reg   [15:0] row_majority;
    reg   [15:0] row_carry;
    reg   [15:0] next_sum;
    reg   [15:0] next_majority;
    reg   [15:0] next_carry;
    begin
        row_sum       = value[63:48] ^ value[47:32] ^ value[31:16];
        row_majority  = (value[63:48] & value[47:32]) | (value[63:48] & value[31:16]) | (value[47:32] & value[31:16]);
        row_carry     = {row_majority[14:0], row_majority[15]};
        next_sum      = row_sum ^ row_carry ^ value[15:0];
        next_majority = (row_sum & row_carry) | (row_sum & value[15:0]) | (row_carry & value[15:0]);
        next_carry    = {next_majority[14:0], next_majority[15]};
        ones_rows     = {next_sum, next_carry};
    end
endfunction

// ----------------------------------------------------------------------------
// Arriving part
// ----------------------------------------------------------------------------

// The rotation, lane enables and held flag of a part are worked out as it
// enters S7, which keeps them off the hold write and part_ready paths.
reg  [2:0]  arrive_first;
reg  [7:0]  arrive_data_at;
reg         arrive_present;
integer     scan_position;

always @* begin
    arrive_first   = 3'd0;
    arrive_data_at = 8'd0;
    arrive_present = 1'b0;
    for (scan_position = 7; scan_position >= 0; scan_position = scan_position - 1) begin
        arrive_data_at[scan_position] = (part_role[2*scan_position +: 2] == ROLE_DATA);
        if (arrive_data_at[scan_position])
            arrive_first = scan_position[2:0];
        if (part_role[2*scan_position +: 2] != ROLE_EMPTY)
            arrive_present = 1'b1;
    end
end

// Lane enables of consecutive burst words. The run has bit k set when the
// part holds more than k data words, and it is placed at the decoded
// part_word, which arrives early, rather than passed through a shifter.
reg  [7:0]  arrive_run;
reg  [31:0] arrive_lanes;
integer     run_length;
integer     lane_index;
integer     lane_offset;

wire [31:0] word_select;
wire        arrive_data;

assign word_select = 32'd1 << part_word;
assign arrive_data = |arrive_data_at;

always @* begin
    for (run_length = 0; run_length < 8; run_length = run_length + 1)
        arrive_run[run_length] = |(arrive_data_at & (arrive_data_at >> run_length));
end

always @* begin
    arrive_lanes = 32'd0;
    for (lane_index = 0; lane_index < 32; lane_index = lane_index + 1) begin
        for (lane_offset = 0; lane_offset < 8 && lane_offset <= lane_index; lane_offset = lane_offset + 1)
            arrive_lanes[lane_index] = arrive_lanes[lane_index] | (word_select[lane_index-lane_offset] & arrive_run[lane_offset]);
    end
end

wire [2:0] arrive_rotate;

assign arrive_rotate = arrive_first - part_word[2:0];

// ----------------------------------------------------------------------------
// S7 part register
// ----------------------------------------------------------------------------

reg          s7_valid;
reg  [511:0] s7_data;
reg  [15:0]  s7_role;
reg  [6:0]   s7_channel;
reg          s7_sop;
reg          s7_first;
reg          s7_last;
reg  [5:0]   s7_word;
reg  [3:0]   s7_eop;
reg          s7_err;
reg          s7_data_present;
reg          s7_present;
reg  [2:0]   s7_first_position;
reg  [2:0]   s7_rotate;
reg  [31:0]  s7_lanes;
reg          s7_flag;

wire         part_load;
wire         arrive_hit;
wire         arrive_flag;

// The flag can be set in the cycle the part arrives, by a held first part
// of the same channel leaving S7.
assign part_load      = part_valid & part_ready;
assign lookup_channel = part_channel;
assign arrive_hit     = flag_set & (s7_channel == part_channel);
assign arrive_flag    = lookup_flag | arrive_hit;

always @(posedge clk) begin
    if (rst)
        s7_valid <= 1'b0;
    else if (part_ready)
        s7_valid <= part_valid;
end

always @(posedge clk) begin
    if (part_ready) begin
        s7_data           <= part_data;
        s7_role           <= part_role;
        s7_channel        <= part_channel;
        s7_sop            <= part_sop;
        s7_first          <= part_first;
        s7_last           <= part_last;
        s7_word           <= part_word;
        s7_eop            <= part_eop;
        s7_err            <= part_err;
        s7_data_present   <= arrive_data;
        s7_present        <= arrive_present;
        s7_first_position <= arrive_first;
        s7_rotate         <= arrive_rotate;
        s7_lanes          <= arrive_lanes;
    end
end

// ----------------------------------------------------------------------------
// Burst record
// ----------------------------------------------------------------------------

// The head of the record queue is copied into a local register when the
// previous burst's last part leaves. While the copy is empty the head itself
// is the current record, so a record that reaches the head is used in that
// cycle. record_select repeats record_loaded for the wide field selects,
// which keeps their fanout off part_ready and rec_pop.
reg          record_loaded;
reg          record_select;
reg          record_hold;
reg          record_pair;
reg  [5:0]   record_held_words;
reg  [3:0]   record_rows;
reg  [3:0]   record_end;
reg          record_held_err;
reg          record_edit;
reg  [5:0]   record_base_word;
reg  [6:0]   record_field_pos;
reg  [63:0]  record_old_field;
reg  [63:0]  record_t_arr;
reg          record_cksum;
reg  [5:0]   record_cksum_pos;
reg          record_trailer;
reg  [8:0]   record_trailer_pos;
reg          record_released;

wire         burst_done;
wire         record_free;
wire         head_done;
wire [6:0]   head_rows;
wire [6:0]   head_end;

assign rec_pop   = rec_valid & record_free;
assign head_done = ~record_loaded & burst_done;
assign head_rows = {1'b0, rec_held_words} + 7'd7;
assign head_end  = {1'b0, rec_held_words} + 7'd1;

// A burst that ends in the cycle it takes the head leaves the copy empty.
always @(posedge clk) begin
    if (rst) begin
        record_loaded <= 1'b0;
        record_select <= 1'b0;
    end
    else if (record_free) begin
        record_loaded <= rec_valid & ~head_done;
        record_select <= rec_valid & ~head_done;
    end
end

always @(posedge clk) begin
    if (rst) begin
        record_hold <= 1'b0;
        record_pair <= 1'b0;
    end
    else if (rec_pop) begin
        record_hold <= rec_hold;
        record_pair <= rec_pair;
    end
end

always @(posedge clk) begin
    if (rec_pop) begin
        record_held_words  <= rec_held_words;
        record_rows        <= head_rows[6:3];
        record_end         <= head_end[6:3];
        record_held_err    <= rec_held_err;
        record_edit        <= rec_edit;
        record_base_word   <= rec_base_word;
        record_field_pos   <= rec_field_pos;
        record_old_field   <= rec_old_field;
        record_t_arr       <= rec_t_arr;
        record_cksum       <= rec_cksum;
        record_cksum_pos   <= rec_cksum_pos;
        record_trailer     <= rec_trailer;
        record_trailer_pos <= rec_trailer_pos;
    end
end

// Current record
wire         current_valid;
wire         current_hold;
wire         current_pair;
wire [5:0]   current_held_words;
wire [3:0]   current_end;
wire         current_held_err;
wire         current_edit;
wire [5:0]   current_base_word;
wire [6:0]   current_field_pos;
wire [63:0]  current_old_field;
wire [63:0]  current_t_arr;
wire         current_cksum;
wire [5:0]   current_cksum_pos;
wire         current_trailer;
wire [8:0]   current_trailer_pos;

assign current_valid       = record_loaded | rec_valid;
assign current_hold        = record_loaded ? record_hold        : rec_hold;
assign current_pair        = record_loaded ? record_pair        : rec_pair;
assign current_held_words  = record_select ? record_held_words  : rec_held_words;
assign current_end         = record_select ? record_end         : head_end[6:3];
assign current_held_err    = record_select ? record_held_err    : rec_held_err;
assign current_edit        = record_select ? record_edit        : rec_edit;
assign current_base_word   = record_select ? record_base_word   : rec_base_word;
assign current_field_pos   = record_select ? record_field_pos   : rec_field_pos;
assign current_old_field   = record_select ? record_old_field   : rec_old_field;
assign current_t_arr       = record_select ? record_t_arr       : rec_t_arr;
assign current_cksum       = record_select ? record_cksum       : rec_cksum;
assign current_cksum_pos   = record_select ? record_cksum_pos   : rec_cksum_pos;
assign current_trailer     = record_select ? record_trailer     : rec_trailer;
assign current_trailer_pos = record_select ? record_trailer_pos : rec_trailer_pos;

// A pair with base word 0 starts a new packet, so its release belongs to
// the packet that was cut short. A pair whose release was skipped has lost
// its held burst, and its burst leaves unedited unless it starts a packet.
wire         record_new_packet;
wire         release_edit;
wire         burst_edit;

assign record_new_packet = (current_base_word == 6'd0);
assign release_edit      = current_edit & ~record_new_packet;
assign burst_edit        = current_edit & (~current_pair | record_new_packet | record_released);

// ----------------------------------------------------------------------------
// Release sequencer
// ----------------------------------------------------------------------------

reg  [2:0]  release_cycle;
reg  [15:0] release_role;
reg  [5:0]  release_slot;
integer     release_position;

wire        release_last;
wire        release_row;

// From the second release cycle on, the record is always in the copy.
assign release_last = ({1'b0, release_cycle} >= current_end);
assign release_row  = (release_cycle == 3'd0) | ({1'b0, release_cycle} < record_rows);

// Release roles by slot 8c + p
always @* begin
    release_role = 16'd0;
    release_slot = 6'd0;
    for (release_position = 0; release_position < 8; release_position = release_position + 1) begin
        release_slot = {release_cycle, 3'd0} + release_position[5:0];
        if (release_slot == 6'd0)
            release_role[2*release_position +: 2] = ROLE_OPEN;
        else if (release_slot <= current_held_words)
            release_role[2*release_position +: 2] = ROLE_DATA;
        else if (release_slot == current_held_words + 6'd1)
            release_role[2*release_position +: 2] = ROLE_CLOSE;
        else
            release_role[2*release_position +: 2] = ROLE_EMPTY;
    end
end

// ----------------------------------------------------------------------------
// Launch decision
// ----------------------------------------------------------------------------

reg          granted;

always @(posedge clk) begin
    if (rst)
        granted <= 1'b0;
    else
        granted <= ready_pin;
end

wire         s7_open;
wire         release_due;
wire         release_wait;
wire         release_early;
wire         release_select;
wire         release_busy;
wire         release_launch;
wire         part_action;
wire         hold_now;
wire         drop_now;
wire         part_launch;
wire         s7_leave;
wire         launch;

// Once the current record is a pair's, every earlier burst has left S7, so
// the held burst is wholly written and no launched burst is open. The
// release then starts as soon as the pair's first part stands in S7, or in
// S6 with S7 empty, where it takes slots that would stay empty. The first
// part carries the channel, which the record lacks.
assign s7_open        = s7_valid & s7_present;
assign release_due    = current_valid & current_pair & ~record_released;
assign release_wait   = release_due & s7_valid & s7_first & s7_flag;
assign release_early  = release_due & ~s7_open & part_valid & part_first & arrive_flag;
assign release_select = release_due & (~s7_open | (s7_first & s7_flag));
assign release_busy   = release_wait | release_early;
assign release_launch = release_busy & granted;

// A part with nothing to present is dropped without its record, so that it
// can never wait for one.
assign part_action    = s7_open & current_valid & ~release_wait;
assign hold_now       = part_action & current_hold;
assign drop_now       = s7_valid & ~s7_present;
assign part_launch    = part_action & ~current_hold & granted;
assign s7_leave       = hold_now | drop_now | part_launch;
assign part_ready     = ~s7_valid | s7_leave;
assign launch         = release_launch | part_launch;
assign burst_done     = s7_leave & s7_last;

// The copy's own leave condition, equal to s7_leave while the copy is
// loaded, keeps the queue head off rec_pop.
wire         copy_wait;
wire         copy_leave;

assign copy_wait      = record_pair & ~record_released & s7_first & s7_flag;
assign copy_leave     = drop_now | (s7_open & ~copy_wait & (record_hold | granted));
assign record_free    = ~record_loaded | (copy_leave & s7_last);

always @(posedge clk) begin
    if (rst)
        record_released <= 1'b0;
    else if (record_free)
        record_released <= 1'b0;
    else if (flag_clear)
        record_released <= 1'b1;
end

// A release takes two cycles or more, so the flag lookup of a start from S6
// only moves the sequencer to its second cycle and never ends a release.
always @(posedge clk) begin
    if (rst)
        release_cycle <= 3'd0;
    else if (release_wait & granted)
        release_cycle <= release_last ? 3'd0 : release_cycle + 3'd1;
    else if (release_early & granted)
        release_cycle <= 3'd1;
end

always @(posedge clk) begin
    if (rst)
        s7_flag <= 1'b0;
    else if (part_load)
        s7_flag <= arrive_flag;
    else if (flag_clear)
        s7_flag <= 1'b0;
end

// ----------------------------------------------------------------------------
// Hold buffer requests
// ----------------------------------------------------------------------------

// Rows are read whenever a release is due, granted or not, which keeps the
// grant and the flag lookup off the macro read enables. A row read again or
// read without a launch is never used. The entry is S6's channel while S7
// holds nothing to present, for a release that starts from S6.
assign hold_write   = hold_now;
assign hold_channel = s7_open ? s7_channel : part_channel;
assign hold_data    = s7_data;
assign hold_rotate  = s7_rotate;
assign hold_lanes   = s7_lanes;
assign hold_read    = release_due & release_row;
assign hold_bank    = release_cycle[1:0];
assign flag_set     = hold_now & s7_first;
assign flag_clear   = release_wait & granted & release_last;
assign flag_current = s7_flag;

// ----------------------------------------------------------------------------
// S8 part register
// ----------------------------------------------------------------------------

wire [7:0]   part_offset;
wire [7:0]   release_offset;
wire [5:0]   part_packet_word;
wire         part_departs;
wire         release_departs;

assign part_packet_word = current_base_word + s7_word;
assign part_offset      = {2'd0, part_packet_word} - {5'd0, s7_first_position};
assign release_offset   = {2'd0, release_cycle, 3'd0} - 8'd1;
assign part_departs     = burst_edit & s7_data_present & (part_packet_word == 6'd0);
assign release_departs  = release_edit & (release_cycle == 3'd0);

// The record terms of old_field + t_dep - t_arr + CAL, and the halfwords of
// old_field, are added in carry-save form at S7, which leaves one row and
// the adders for S8. The +1 of the negated t_arr fills the free low bit of
// the carry row.
wire [63:0]  t_arr_negated;
wire [63:0]  early_sum;
wire [63:0]  early_majority;
wire [63:0]  early_carry;
wire [31:0]  fold_rows;

assign t_arr_negated  = ~current_t_arr;
assign early_sum      = current_old_field ^ t_arr_negated ^ cfg_cal;
assign early_majority = (current_old_field & t_arr_negated) | (current_old_field & cfg_cal) | (t_arr_negated & cfg_cal);
assign early_carry    = {early_majority[62:0], 1'b1};
assign fold_rows      = ones_rows(current_old_field);

reg          s8_valid;
reg          s8_release;
reg  [511:0] s8_data;
reg  [15:0]  s8_role;
reg  [6:0]   s8_channel;
reg          s8_sop;
reg  [3:0]   s8_eop;
reg          s8_err;
reg          s8_edit;
reg  [7:0]   s8_offset;
reg          s8_departs;
reg  [6:0]   s8_field_pos;
reg          s8_cksum;
reg  [5:0]   s8_cksum_pos;
reg          s8_trailer;
reg  [8:0]   s8_trailer_pos;
reg  [63:0]  s8_early_sum;
reg  [63:0]  s8_early_carry;
reg  [31:0]  s8_fold_rows;
reg  [63:0]  s8_t_dep;

always @(posedge clk) begin
    if (rst)
        s8_valid <= 1'b0;
    else
        s8_valid <= launch;
end

// The selects use release_select, which leaves out the grant and the flag
// lookup. It differs from a launched release only in cycles with no launch.
always @(posedge clk) begin
    s8_release     <= release_select;
    s8_data        <= s7_data;
    s8_role        <= release_select ? release_role     : s7_role;
    s8_channel     <= hold_channel;
    s8_sop         <= release_select | s7_sop;
    s8_eop         <= release_select ? 4'd0             : s7_eop;
    s8_err         <= release_select ? current_held_err : s7_err;
    s8_edit        <= release_select ? release_edit     : burst_edit;
    s8_offset      <= release_select ? release_offset   : part_offset;
    s8_departs     <= release_select ? release_departs  : part_departs;
    s8_field_pos   <= current_field_pos;
    s8_cksum       <= current_cksum;
    s8_cksum_pos   <= current_cksum_pos;
    s8_trailer     <= current_trailer;
    s8_trailer_pos <= current_trailer_pos;
    s8_early_sum   <= early_sum;
    s8_early_carry <= early_carry;
    s8_fold_rows   <= fold_rows;
    s8_t_dep       <= time_q1;
end

// ----------------------------------------------------------------------------
// Release merge
// ----------------------------------------------------------------------------

// Lane 7 kept for the next position 0
reg  [63:0]  lane_seven;

always @(posedge clk) begin
    if (s8_valid & s8_release)
        lane_seven <= hold_row[511:448];
end

assign launch_data = s8_release ? {hold_row[447:0], lane_seven} : s8_data;

// ----------------------------------------------------------------------------
// Edit positions
// ----------------------------------------------------------------------------

// Positions of the edited words
reg  [7:0]   field_first;
reg  [7:0]   field_second;
reg  [7:0]   cksum_word;
reg  [7:0]   trailer_word;
reg  [7:0]   data_word;
integer      edit_position;

wire [7:0]   field_at;
wire [7:0]   cksum_at;
wire [7:0]   trailer_at;

assign field_at   = {4'd0, s8_field_pos[6:3]} - s8_offset;
assign cksum_at   = {5'd0, s8_cksum_pos[5:3]} - s8_offset;
assign trailer_at = {2'd0, s8_trailer_pos[8:3]} - s8_offset;

always @* begin
    for (edit_position = 0; edit_position < 8; edit_position = edit_position + 1) begin
        data_word[edit_position]    = s8_edit & (s8_role[2*edit_position +: 2] == ROLE_DATA);
        field_first[edit_position]  = data_word[edit_position] & (field_at == edit_position[7:0]);
        field_second[edit_position] = data_word[edit_position] & (field_at + 8'd1 == edit_position[7:0]);
        cksum_word[edit_position]   = data_word[edit_position] & s8_cksum & (cksum_at == edit_position[7:0]);
        trailer_word[edit_position] = data_word[edit_position] & s8_trailer & (trailer_at == edit_position[7:0]);
    end
end

// ----------------------------------------------------------------------------
// Correction sum
// ----------------------------------------------------------------------------

wire [63:0]  late_sum;
wire [63:0]  late_majority;
wire [63:0]  late_carry;

assign late_sum      = s8_early_sum ^ s8_early_carry ^ s8_t_dep;
assign late_majority = (s8_early_sum & s8_early_carry) | (s8_early_sum & s8_t_dep) | (s8_early_carry & s8_t_dep);
assign late_carry    = {late_majority[62:0], 1'b0};

assign launch_sum      = late_sum + late_carry;
assign launch_fold_old = ones_add(s8_fold_rows[31:16], s8_fold_rows[15:0]);
assign launch_load     = s8_valid & s8_departs;

// ----------------------------------------------------------------------------
// S8 outputs
// ----------------------------------------------------------------------------

assign launch_valid          = s8_valid;
assign launch_role           = s8_role;
assign launch_channel        = s8_channel;
assign launch_sop            = s8_sop;
assign launch_eop            = s8_eop;
assign launch_err            = s8_err;
assign launch_field_first    = field_first;
assign launch_field_second   = field_second;
assign launch_field_offset   = s8_field_pos[2:0];
assign launch_cksum_word     = cksum_word;
assign launch_cksum_offset   = s8_cksum_pos[2:0];
assign launch_trailer_word   = trailer_word;
assign launch_trailer_offset = s8_trailer_pos[2:0];

endmodule
