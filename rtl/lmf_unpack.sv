module lmf_unpack #(
  parameter int DECODE_ROWS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_valid,
  output logic         beat_ready,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_first_row,
  input  logic [31:0]  desc_row_count,
  input  logic [2:0]   desc_encoding,
  input  logic [4:0]   desc_width_m1,
  input  logic [31:0]  desc_start_row,
  input  logic         desc_last,

  output logic         tok_valid,
  input  logic         tok_ready,
  output logic         tok_run,
  output logic         tok_group,
  output logic         tok_fill,
  output logic [255:0] tok_bytes,
  output logic [31:0]  tok_row,
  output logic [31:0]  tok_count,
  output logic [31:0]  tok_start_row,
  output logic [31:0]  tok_test_stop,
  output logic         tok_test_ok,
  output logic         tok_end,
  output logic         tok_last,
  output logic         tok_wide,
  output logic         tok_dict,
  output logic         tok_code,
  output logic [4:0]   tok_width_m1,
  output logic [31:0]  tok_code_shift,
  output logic         tok_multi,
  output logic [3:0]   tok_split_first,
  output logic [3:0]   tok_split_second,
  output logic [3:0]   tok_split_third,

  output logic         decode_error
);

  localparam int R = DECODE_ROWS;
  localparam int VIEW = 37;
  localparam int ROT = 42;
  localparam int CHAIN = 22;
  localparam int PLAIN32_LEN = 4 * R;
  localparam int PLAIN64_LEN = 8 * (R / 2);

  // wide sums in 8-bit carry-select sections, so that synthesis cannot trade them for
  // one long ripple chain
  function automatic logic [32:0] select_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic        carry;
    logic [31:0] sum;
    logic [8:0]  plain;
    logic [9:0]  bumped;

    carry = carry_in;
    for (int s = 0; s < 4; s++) begin
      plain = {1'b0, a[8 * s +: 8]} + {1'b0, b[8 * s +: 8]};
      bumped = {1'b0, a[8 * s +: 8], 1'b1} + {1'b0, b[8 * s +: 8], 1'b1};
      sum[8 * s +: 8] = carry ? bumped[8:1] : plain[7:0];
      carry = carry ? bumped[9] : plain[8];
    end
    return {carry, sum};
  endfunction

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    RUN   = 3'd1,
    DRAIN = 3'd2,
    POP   = 3'd3,
    FILL  = 3'd4,
    PASS  = 3'd5
  } state_t;

  typedef enum logic [1:0] {
    FIRST  = 2'd0,
    HEADER = 2'd1,
    GROUP  = 2'd2,
    PLAIN  = 2'd3
  } kind_t;

  state_t       state;

  // beat window, a ring of four beats
  logic [255:0] slot_data [4];
  logic [3:0]   slot_last;
  logic [2:0]   count;
  logic [6:0]   pos;
  logic [1:0]   head;
  logic [4:0]   ptr;
  logic         pos_known;
  logic         tail_gone;

  assign head = pos[6:5];
  assign ptr = pos[4:0];

  // page configuration
  logic [2:0]   cfg_encoding;
  logic [4:0]   cfg_width_m1;
  logic [31:0]  cfg_start_row;
  logic         cfg_last;
  logic [31:0]  row;
  logic [31:0]  left;
  logic [8:0]   emit;

  // groups of the bit-packed run, counting the one taken with its header. The high part takes
  // its borrow a cycle late, which is safe because the low part then reads 255.
  logic [7:0]   groups_low;
  logic [23:0]  groups_high;
  logic         high_borrow;
  logic         more_groups;

  assign more_groups = (groups_high != 24'd0) | (groups_low[7:1] != 7'd0);

  // window occupancy
  logic [3:0]   last_rel;
  logic         last_in;
  logic [1:0]   last_index;
  logic [7:0]   page_avail;
  logic [7:0]   window_avail;
  logic         room_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      last_rel[k] = (3'(k) < count) & slot_last[2'(head + 2'(k))];
    end
  end

  // after the page's own tlast beat has left, a later tlast belongs to the next page
  assign last_in = |last_rel & ~tail_gone;

  always_comb begin
    last_index = 2'd3;
    for (int k = 3; k >= 0; k--) begin
      if (last_rel[k]) begin
        last_index = 2'(k);
      end
    end
  end

  assign page_avail = {1'b0, last_index, 5'd0} + 8'd32 - {3'd0, ptr};
  assign window_avail = {count, 5'd0} - {3'd0, ptr};
  assign room_ok = window_avail >= 8'(VIEW);

  // byte rotation of the ring, largest step first
  logic [7:0] ring [128];
  logic [7:0] rot6 [105];
  logic [7:0] rot5 [73];
  logic [7:0] rot4 [57];
  logic [7:0] rot3 [49];
  logic [7:0] rot2 [45];
  logic [7:0] rot1 [43];
  logic [7:0] rot0 [ROT];

  // the rotator has its own inverted copy of the position, so that synthesis keeps it apart
  // and the select fan-out stays off the window control
  logic [6:0] rot_pos_n;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 32; b++) begin
        ring[32 * s + b] = slot_data[s][8 * b +: 8];
      end
    end
    for (int j = 0; j < 105; j++) begin
      rot6[j] = rot_pos_n[6] ? ring[j] : ring[(j + 64) % 128];
    end
    for (int j = 0; j < 73; j++) begin
      rot5[j] = rot_pos_n[5] ? rot6[j] : rot6[j + 32];
    end
    for (int j = 0; j < 57; j++) begin
      rot4[j] = rot_pos_n[4] ? rot5[j] : rot5[j + 16];
    end
    for (int j = 0; j < 49; j++) begin
      rot3[j] = rot_pos_n[3] ? rot4[j] : rot4[j + 8];
    end
    for (int j = 0; j < 45; j++) begin
      rot2[j] = rot_pos_n[2] ? rot3[j] : rot3[j + 4];
    end
    for (int j = 0; j < 43; j++) begin
      rot1[j] = rot_pos_n[1] ? rot2[j] : rot2[j + 2];
    end
    for (int j = 0; j < ROT; j++) begin
      rot0[j] = rot_pos_n[0] ? rot1[j] : rot1[j + 1];
    end
  end

  // view capture
  logic         view_valid;
  kind_t        view_kind;
  logic [7:0]   view [VIEW];
  logic [5:0]   view_avail;
  logic         view_gone;

  kind_t        capture_kind;
  logic [5:0]   known_len;
  logic         known_fits;
  logic         view_free;
  logic         capture;
  logic         advance;
  logic [7:0]   advance_end;
  logic         take;

  always_comb begin
    capture_kind = FIRST;
    if (state == RUN) begin
      if (!cfg_encoding[2]) begin
        capture_kind = PLAIN;
      end else if (more_groups) begin
        capture_kind = GROUP;
      end else begin
        capture_kind = HEADER;
      end
    end
  end

  always_comb begin
    if (capture_kind == GROUP) begin
      known_len = {1'b0, cfg_width_m1} + 6'd1;
    end else if (cfg_encoding[0]) begin
      known_len = 6'(PLAIN64_LEN);
    end else begin
      known_len = 6'(PLAIN32_LEN);
    end
  end

  assign known_fits = ~tail_gone & ~(last_in & ({2'd0, known_len} > page_avail));
  assign view_free = ~view_valid | take;
  assign capture = pos_known & view_free & (state != DRAIN) & (state != FILL) & (tail_gone | last_in | room_ok);
  assign advance = capture & capture_kind[1] & known_fits;
  assign advance_end = {3'd0, ptr} + {2'd0, known_len};

  // page configuration
  logic         cur_wide;
  logic         cur_dict;
  logic         cur_rle;
  logic [5:0]   cur_width;
  logic [2:0]   cur_value_bytes;
  logic [31:0]  cur_rows_max;

  assign cur_wide = cfg_encoding[0] & ~cfg_encoding[2];
  assign cur_dict = cfg_encoding[1] & ~cfg_encoding[2];
  assign cur_rle = cfg_encoding[2];
  assign cur_width = {1'b0, cfg_width_m1} + 6'd1;
  assign cur_value_bytes = {1'b0, cfg_width_m1[4:3]} + 3'd1;
  assign cur_rows_max = cur_wide ? 32'(R / 2) : 32'(R);

  logic         desc_dict;
  logic         desc_reserved;
  logic [8:0]   desc_emit;

  assign desc_dict = desc_encoding[1] & ~desc_encoding[2];
  assign desc_reserved = desc_encoding[2] & (desc_encoding[1] | desc_encoding[0]);
  assign desc_emit = (desc_row_count > 32'd256) ? 9'd256 : desc_row_count[8:0];

  // bit offsets of codes 1, 3, 5 and 7 in a packed group
  logic [31:0]  code_shift;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      code_shift[8 * k +: 8] = 8'(2 * k + 1) * {2'd0, cur_width};
    end
  end

  // An unsigned LEB128 run header of one to five bytes, least significant byte first: its
  // length in bytes and its value. A fifth byte ends the header whatever its top bit.
  function automatic logic [37:0] leb128_header(input logic [39:0] bytes);
    logic [4:0]  more;
    logic [2:0]  len;
    logic [34:0] value;

    for (int i = 0; i < 5; i++) begin
      more[i] = bytes[8 * i + 7];
    end
    if (!more[0]) begin
      len = 3'd1;
    end else if (!more[1]) begin
      len = 3'd2;
    end else if (!more[2]) begin
      len = 3'd3;
    end else if (!more[3]) begin
      len = 3'd4;
    end else begin
      len = 3'd5;
    end
    value[6:0] = bytes[6:0];
    value[13:7] = bytes[14:8] & {7{more[0]}};
    value[20:14] = bytes[22:16] & {7{&more[1:0]}};
    value[27:21] = bytes[30:24] & {7{&more[2:0]}};
    value[34:28] = bytes[38:32] & {7{&more[3:0]}};
    return {len, value};
  endfunction

  // run header at the window position, decoded before the view register
  logic [2:0]   header_len;
  logic [34:0]  header;
  logic [33:0]  run_count;
  logic         run_zero;

  assign {header_len, header} = leb128_header({rot0[4], rot0[3], rot0[2], rot0[1], rot0[0]});

  assign run_count = header[34:1];
  assign run_zero = run_count == 34'd0;

  // row step of the token, chosen while the view is captured
  logic [31:0]  capture_step;

  always_comb begin
    if (capture_kind == GROUP) begin
      capture_step = 32'd8;
    end else if (capture_kind == PLAIN) begin
      capture_step = cur_rows_max;
    end else if (!rot0[0][0]) begin
      capture_step = run_count[31:0];
    end else begin
      capture_step = 32'd8;
    end
  end

  logic [2:0]   view_header_len;
  logic [33:0]  view_run_count;
  logic         view_run_zero;
  logic         view_bp;
  logic         run_empty;

  // The view's run holds no rows when view_run_zero is set and bits 33:13 of its count are 0. A
  // capture registers the test of the whole count, so that a bit-packed run's test is a register
  // of its own. A chain registers the test of bits 12:0, which the successor's first two header
  // bytes give, and its further header bytes are tested from the registered count.
  assign run_empty = view_run_zero & (view_run_count[33:13] == 21'd0);

  // a view taken before its page was known gets its length and step in a cycle of its own
  logic [5:0]   capture_len;
  logic [5:0]   first_len;
  logic [31:0]  first_step;
  logic         view_ready;
  logic         view_is_header;
  logic [5:0]   view_len;
  logic [31:0]  view_step;

  always_comb begin
    if (capture_kind == GROUP) begin
      capture_len = cur_width;
    end else if (capture_kind == PLAIN) begin
      capture_len = cur_wide ? 6'(PLAIN64_LEN) : 6'(PLAIN32_LEN);
    end else if (!rot0[0][0]) begin
      capture_len = {3'd0, header_len} + {3'd0, cur_value_bytes};
    end else begin
      capture_len = {3'd0, header_len} + cur_width;
    end
  end

  always_comb begin
    first_step = view_step;
    if (!cur_rle) begin
      first_len = cur_wide ? 6'(PLAIN64_LEN) : 6'(PLAIN32_LEN);
      first_step = cur_rows_max;
    end else if (!view_bp) begin
      first_len = {3'd0, view_header_len} + {3'd0, cur_value_bytes};
    end else begin
      first_len = {3'd0, view_header_len} + cur_width;
    end
  end
  logic [34:0]  run_left;
  logic         run_covers;

  // 2^30 groups outlast any page, so longer runs are held at that count
  logic [31:0]  run_groups;

  assign run_groups = (view_run_count[33:30] != 4'd0) ? 32'h4000_0000 : {2'd0, view_run_count[29:0]};

  // left minus count minus one is negative exactly when the run covers the page
  assign run_left = {3'd0, left} + ~{1'b0, view_run_count};
  assign run_covers = run_left[34];

  // A front run of fewer than eight rows takes up to three repeated runs after it into its
  // token when their headers are one byte long and the runs hold at most eight rows together. The
  // token then carries a code for each row, so that runs shorter than R do not take a cycle each.
  logic [7:0]   second_header;
  logic [7:0]   third_header;
  logic [7:0]   fourth_header;
  logic [31:0]  second_code;
  logic [31:0]  third_code;
  logic [31:0]  fourth_code;
  logic         next_run;
  logic         front_short;
  logic [3:0]   front_rows;
  logic [3:0]   second_rows;
  logic [4:0]   third_rows;
  logic [4:0]   fourth_rows;
  logic         second_short;
  logic         pair_fits;
  logic         triple_fits;
  logic         quad_fits;
  logic         third_short;
  logic         fourth_short;
  logic         second_room;
  logic         third_room;
  logic         fourth_room;
  logic [3:0]   pair_slide;
  logic [1:0]   follow_width;
  logic [3:0]   triple_slide;
  logic [4:0]   quad_slide;
  logic [31:0]  row_multi;
  logic [31:0]  left_multi;
  logic         left_small;
  logic         left_high_one;
  logic [31:0]  left_after_step;
  logic         second_ok;
  logic         third_ok;
  logic         fourth_ok;
  logic         multi;
  logic [4:0]   pair_len;
  logic [4:0]   triple_len;
  logic [4:0]   quad_len;
  logic [5:0]   step_len;
  logic [3:0]   multi_rows;

  // token length, rows and page end
  logic         is_header;
  logic         is_group;
  logic         is_run;
  logic         empty_group_run;
  logic [5:0]   token_len;
  logic [31:0]  token_rows;
  logic         final_token;
  logic         token_empty;
  logic         token_group;
  logic         left_le8;
  logic         left_le_max;
  logic [31:0]  plain_rows;
  logic [31:0]  group_rows;

  assign is_header = view_is_header;
  assign is_group = view_kind == GROUP;
  assign is_run = is_header & ~view_bp;
  assign empty_group_run = is_header & view_bp & view_run_zero;
  assign left_le8 = left <= 32'd8;
  assign left_le_max = left <= cur_rows_max;
  assign plain_rows = left_le_max ? left : cur_rows_max;
  assign group_rows = left_le8 ? left : 32'd8;

  // row and left counters take the unclamped step, which only differs on the page's final token
  assign token_len = empty_group_run ? {3'd0, view_header_len} : view_len;

  always_comb begin
    token_group = 1'b0;
    token_empty = 1'b0;
    if (is_group) begin
      token_rows = group_rows;
      final_token = left_le8;
      token_group = 1'b1;
    end else if (!is_header) begin
      token_rows = plain_rows;
      final_token = left_le_max;
    end else if (!view_bp) begin
      token_rows = run_covers ? left : view_run_count[31:0];
      final_token = run_covers;
      token_empty = run_empty;
      if (multi) begin
        token_rows = {28'd0, multi_rows};
      end
    end else if (view_run_zero) begin
      token_rows = 32'd0;
      final_token = 1'b0;
      token_empty = 1'b1;
    end else begin
      token_rows = group_rows;
      final_token = left_le8;
      token_group = 1'b1;
    end
  end

  // decode step
  logic         cut_seen;
  logic         cut_partial;
  logic         cut_short;
  logic [7:0]   cut_keep;
  logic         cut_group;
  logic         tok_free;
  logic         pass_send;
  logic         truncated;
  logic         finish;
  logic         resolve;
  logic [7:0]   resolve_end;
  logic [31:0]  dict_rows;
  logic         dict_end;
  logic         emit_zero;
  logic [31:0]  send_rows;
  logic         send_end;
  logic         send;
  logic [2:0]   offset;

  assign tok_free = ~tok_valid | tok_ready;
  assign pass_send = (state == PASS) & tok_free;
  assign take = view_valid & view_ready & (state == RUN) & tok_free & (~truncated | cut_seen);
  assign truncated = view_gone | (token_len > view_avail);
  assign finish = take & (truncated | final_token);
  assign resolve = take & (view_kind == HEADER | view_kind == FIRST);

  // the sums for runs taken together use their fixed lengths, and the late decision only selects
  always_comb begin
    if (fourth_ok) begin
      resolve_end = {3'd0, ptr} + {3'd0, quad_len};
    end else if (third_ok) begin
      resolve_end = {3'd0, ptr} + {3'd0, triple_len};
    end else if (second_ok) begin
      resolve_end = {3'd0, ptr} + {3'd0, pair_len};
    end else begin
      resolve_end = {3'd0, ptr} + {2'd0, token_len};
    end
  end

  // A repeated run whose successor is a repeated run hands on a view taken from the ring at the
  // successor, instead of waiting a cycle for a capture there, whatever the length of the
  // successor's header. The rotator already points at the front run, so the view is its output
  // shifted past the token. Such a view holds CHAIN bytes, enough for four runs of 32-bit codes
  // and two bytes of the header after them, and the rest of the view register is left undefined.
  // The successor's first two header bytes are read from the view at the four places where it
  // can start, so that the decision to chain, which needs only the first, waits neither for the
  // rotator nor for the shifter. Its third to fifth bytes, which set only its length and row
  // count, come from the shifter, which reads the ring and so reaches past the view.
  logic [4:0]   slide_bytes;
  logic [15:0]  single_next;
  logic [15:0]  pair_next;
  logic [15:0]  triple_next;
  logic [15:0]  quad_next;
  logic [7:0]   next_head [5];
  logic [7:0]   slide_in [ROT + 12];
  logic [7:0]   slide16 [CHAIN + 15];
  logic [7:0]   slide8 [CHAIN + 7];
  logic [7:0]   slide4 [CHAIN + 3];
  logic [7:0]   slide2 [CHAIN + 1];
  logic [7:0]   slide_out [CHAIN];
  logic [7:0]   view_after [CHAIN];
  logic [2:0]   next_header_len;
  logic [34:0]  next_header;
  logic [33:0]  next_run_count;
  logic         refill_far;
  logic         refill_end;
  logic [7:0]   end_after;
  logic         chain;

  // a repeated run takes two to nine bytes, and runs taken together up to twenty
  always_comb begin
    if (fourth_ok) begin
      slide_bytes = quad_slide;
    end else if (third_ok) begin
      slide_bytes = {1'b0, triple_slide};
    end else if (second_ok) begin
      slide_bytes = {1'b0, pair_slide};
    end else begin
      slide_bytes = 5'(view_len - 6'd2);
    end
  end

  always_comb begin
    for (int j = 0; j < ROT + 12; j++) begin
      slide_in[j] = (j + 2 < ROT) ? rot0[j + 2] : 8'd0;
    end
    for (int j = 0; j < CHAIN + 15; j++) begin
      slide16[j] = slide_bytes[4] ? slide_in[j + 16] : slide_in[j];
    end
    for (int j = 0; j < CHAIN + 7; j++) begin
      slide8[j] = slide_bytes[3] ? slide16[j + 8] : slide16[j];
    end
    for (int j = 0; j < CHAIN + 3; j++) begin
      slide4[j] = slide_bytes[2] ? slide8[j + 4] : slide8[j];
    end
    for (int j = 0; j < CHAIN + 1; j++) begin
      slide2[j] = slide_bytes[1] ? slide4[j + 2] : slide4[j];
    end
    slide_out[0] = 8'd0;
    slide_out[1] = 8'd0;
    for (int j = 2; j < CHAIN; j++) begin
      slide_out[j] = slide_bytes[0] ? slide2[j + 1] : slide2[j];
    end
  end

  always_comb begin
    for (int j = 2; j < CHAIN; j++) begin
      view_after[j] = slide_out[j];
    end
    view_after[0] = next_head[0];
    view_after[1] = next_head[1];
  end

  // a run alone takes two to nine bytes
  always_comb begin
    case (view_len[3:0])
      4'd2: single_next = {view[3], view[2]};
      4'd3: single_next = {view[4], view[3]};
      4'd4: single_next = {view[5], view[4]};
      4'd5: single_next = {view[6], view[5]};
      4'd6: single_next = {view[7], view[6]};
      4'd7: single_next = {view[8], view[7]};
      4'd8: single_next = {view[9], view[8]};
      default: single_next = {view[10], view[9]};
    endcase
  end

  always_comb begin
    if (fourth_ok) begin
      {next_head[1], next_head[0]} = quad_next;
    end else if (third_ok) begin
      {next_head[1], next_head[0]} = triple_next;
    end else if (second_ok) begin
      {next_head[1], next_head[0]} = pair_next;
    end else begin
      {next_head[1], next_head[0]} = single_next;
    end
    for (int k = 2; k < 5; k++) begin
      next_head[k] = slide_out[k];
    end
  end

  assign {next_header_len, next_header} = leb128_header({next_head[4], next_head[3], next_head[2], next_head[1], next_head[0]});
  assign next_run_count = next_header[34:1];

  // the successor's token length, selected last by the header's third and fourth bytes
  logic [5:0]   next_len_short;
  logic [5:0]   next_len_long;
  logic [5:0]   next_len;

  assign next_len_short = next_head[0][7] ? {3'd0, cur_value_bytes} + 6'd2 : {3'd0, cur_value_bytes} + 6'd1;
  assign next_len_long = next_head[2][7] ? (next_head[3][7] ? {3'd0, cur_value_bytes} + 6'd5 : {3'd0, cur_value_bytes} + 6'd4)
                                         : {3'd0, cur_value_bytes} + 6'd3;
  assign next_len = (next_head[0][7] & next_head[1][7]) ? next_len_long : next_len_short;

  // a front run of one-byte header is followed at fixed offsets, so the runs after it are read
  // straight from the view and the decision to take them comes early in the cycle
  always_comb begin
    case (follow_width)
      2'd0: begin
        second_header = view[2];
        second_code = {view[6], view[5], view[4], view[3]};
        third_header = view[4];
        third_code = {view[8], view[7], view[6], view[5]};
        fourth_header = view[6];
        fourth_code = {view[10], view[9], view[8], view[7]};
        pair_slide = 4'd2;
        triple_slide = 4'd4;
        quad_slide = 5'd6;
        pair_next = {view[5], view[4]};
        triple_next = {view[7], view[6]};
        quad_next = {view[9], view[8]};
      end
      2'd1: begin
        second_header = view[3];
        second_code = {view[7], view[6], view[5], view[4]};
        third_header = view[6];
        third_code = {view[10], view[9], view[8], view[7]};
        fourth_header = view[9];
        fourth_code = {view[13], view[12], view[11], view[10]};
        pair_slide = 4'd4;
        triple_slide = 4'd7;
        quad_slide = 5'd10;
        pair_next = {view[7], view[6]};
        triple_next = {view[10], view[9]};
        quad_next = {view[13], view[12]};
      end
      2'd2: begin
        second_header = view[4];
        second_code = {view[8], view[7], view[6], view[5]};
        third_header = view[8];
        third_code = {view[12], view[11], view[10], view[9]};
        fourth_header = view[12];
        fourth_code = {view[16], view[15], view[14], view[13]};
        pair_slide = 4'd6;
        triple_slide = 4'd10;
        quad_slide = 5'd14;
        pair_next = {view[9], view[8]};
        triple_next = {view[13], view[12]};
        quad_next = {view[17], view[16]};
      end
      default: begin
        second_header = view[5];
        second_code = {view[9], view[8], view[7], view[6]};
        third_header = view[10];
        third_code = {view[14], view[13], view[12], view[11]};
        fourth_header = view[15];
        fourth_code = {view[19], view[18], view[17], view[16]};
        pair_slide = 4'd8;
        triple_slide = 4'd13;
        quad_slide = 5'd18;
        pair_next = {view[11], view[10]};
        triple_next = {view[16], view[15]};
        quad_next = {view[21], view[20]};
      end
    endcase
  end

  // runs of one to seven rows, whose header is one byte
  assign front_short = is_run & (view_header_len == 3'd1) & (view_run_count[33:3] == 31'd0) & (view_run_count[2:0] != 3'd0);
  assign second_short = ~second_header[0] & (second_header[7:4] == 4'd0) & (second_header[3:1] != 3'd0);
  assign third_short = ~third_header[0] & (third_header[7:4] == 4'd0) & (third_header[3:1] != 3'd0);
  assign fourth_short = ~fourth_header[0] & (fourth_header[7:4] == 4'd0) & (fourth_header[3:1] != 3'd0);
  assign front_rows = {1'b0, view_run_count[2:0]};
  assign second_rows = front_rows + {1'b0, second_header[3:1]};
  assign third_rows = {1'b0, second_rows} + {2'd0, third_header[3:1]};
  assign fourth_rows = third_rows + {2'd0, fourth_header[3:1]};
  assign left_high_one = left[31:4] == 28'd1;
  assign left_after_step = 32'(select_sum(left, ~view_step, 1'b1));

  // each following run lies before the page end, with at least eight rows of the page after it
  always_comb begin
    case (follow_width)
      2'd0: begin
        second_room = view_avail >= 6'd4;
        third_room = view_avail >= 6'd6;
        fourth_room = view_avail >= 6'd8;
      end
      2'd1: begin
        second_room = view_avail >= 6'd6;
        third_room = view_avail >= 6'd9;
        fourth_room = view_avail >= 6'd12;
      end
      2'd2: begin
        second_room = view_avail >= 6'd8;
        third_room = view_avail >= 6'd12;
        fourth_room = view_avail >= 6'd16;
      end
      default: begin
        second_room = view_avail >= 6'd10;
        third_room = view_avail >= 6'd15;
        fourth_room = view_avail >= 6'd20;
      end
    endcase
  end

  // Three runs only while the first two hold at most four rows and the third at most three, and
  // four only while the last two hold at most four, so that a token never holds more than eight.
  assign pair_fits = {1'b0, view_run_count[2:0]} + {1'b0, second_header[3:1]} <= 4'd8;
  assign triple_fits = ({1'b0, view_run_count[2:0]} + {1'b0, second_header[3:1]} <= 4'd4) & ~third_header[3];
  assign quad_fits = {1'b0, third_header[3:1]} + {1'b0, fourth_header[3:1]} <= 4'd4;
  assign second_ok = front_short & ~view_gone & ~left_small & second_short & second_room & pair_fits;
  assign third_ok = second_ok & third_short & third_room & triple_fits;
  assign fourth_ok = third_ok & fourth_short & fourth_room & quad_fits;
  assign multi = second_ok;
  assign pair_len = {1'b0, pair_slide} + 5'd2;
  assign triple_len = {1'b0, triple_slide} + 5'd2;
  assign quad_len = quad_slide + 5'd2;
  assign step_len = fourth_ok ? {1'b0, quad_len} : (third_ok ? {1'b0, triple_len} : (second_ok ? {1'b0, pair_len} : view_len));
  assign multi_rows = fourth_ok ? fourth_rows[3:0] : (third_ok ? third_rows[3:0] : second_rows);

  // row and rows left after runs taken together, the high parts prepared ahead of the decision
  logic [4:0]   row_low_multi;
  logic [4:0]   left_low_multi;
  logic [27:0]  row_high_up;
  logic [27:0]  left_high_down;

  assign row_low_multi = {1'b0, row[3:0]} + {1'b0, multi_rows};
  assign left_low_multi = {1'b0, left[3:0]} - {1'b0, multi_rows};
  assign row_high_up = row[31:4] + 28'd1;
  assign left_high_down = left[31:4] - 28'd1;
  assign row_multi = {row_low_multi[4] ? row_high_up : row[31:4], row_low_multi[3:0]};
  assign left_multi = {left_low_multi[4] ? left_high_down : left[31:4], left_low_multi[3:0]};

  // The ring holds the view after the token when forty bytes are loaded past the front run, or
  // when the page's last beat is loaded, and the page end then bounds the view.
  assign refill_far = ~last_in & ~tail_gone & (window_avail >= 8'(CHAIN + 20));
  assign refill_end = last_in & ~tail_gone;
  assign end_after = page_avail - {2'd0, step_len};

  // a run that ends the page also loads the view, which its finish then drops
  assign next_run = ~next_head[0][0];
  assign chain = resolve & is_run & next_run & (refill_far | refill_end);

  // a bit-packed group cut by the page end still gives its whole codes, the rest of the page is 0
  logic         group_token;
  logic [5:0]   group_avail;
  logic [8:0]   group_bits;
  logic [7:0]   width_times [8];
  logic [2:0]   whole;
  logic         partial;
  logic         partial_short;
  logic         filled;
  logic         fill_later;
  logic         fill_pop;
  logic [7:0]   keep_bits;
  logic [7:0]   keep_low;
  logic [7:0]   keep_mask [32];

  assign group_token = is_group | (is_header & view_bp & ~view_run_zero);
  assign group_avail = view_avail - {3'd0, offset};
  assign group_bits = {group_avail, 3'd0};

  always_comb begin
    whole = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if ((k > 0) & ({1'b0, width_times[k]} <= group_bits)) begin
        whole = 3'(k);
      end
    end
  end

  assign partial = truncated & ~view_gone & group_token & (view_avail >= {3'd0, offset}) & (whole != 3'd0);
  assign partial_short = {29'd0, whole} < group_rows;
  assign cut_group = cut_seen & cut_partial;
  assign filled = truncated & ~cut_group;
  assign fill_later = cut_group & ~left_le8;

  assign keep_bits = width_times[whole];
  assign keep_low = 8'hff >> (4'd8 - {1'b0, cut_keep[2:0]});

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      if (!cut_group | (5'(b) < cut_keep[7:3])) begin
        keep_mask[b] = 8'hff;
      end else if (5'(b) == cut_keep[7:3]) begin
        keep_mask[b] = keep_low;
      end else begin
        keep_mask[b] = 8'h00;
      end
    end
  end

  // the token's first possible survivor row, never before the token itself
  logic [32:0]  start_lead;
  logic         start_ahead;

  assign start_lead = select_sum(cfg_start_row, ~row, 1'b1);
  assign start_ahead = start_lead[32] & ~cur_dict;

  // row after a repeated run, valid for the quick test of its rows when the run is not cut
  logic [31:0]  test_first;
  logic [32:0]  test_stop;

  assign test_first = start_ahead ? cfg_start_row : row;
  assign test_stop = select_sum(row, view_step, 1'b0);

  assign dict_rows = ({23'd0, emit} < plain_rows) ? {23'd0, emit} : plain_rows;
  assign dict_end = {23'd0, emit} <= plain_rows;
  assign emit_zero = emit == 9'd0;

  always_comb begin
    if (filled) begin
      send_rows = cur_dict ? {23'd0, emit} : left;
      send_end = 1'b1;
      send = ~(cur_dict & emit_zero);
    end else if (cur_dict) begin
      send_rows = dict_rows;
      send_end = dict_end;
      send = ~emit_zero;
    end else begin
      send_rows = token_rows;
      send_end = final_token;
      send = ~token_empty;
    end
  end

  // window pops, a finished page drops the rest of its beats through tlast
  logic [2:0]   pops;
  logic [6:0]   pos_next;
  logic         push;
  logic [1:0]   tail;

  always_comb begin
    pops = 3'd0;
    pos_next = pos;
    if (state == DRAIN | finish) begin
      if (last_in) begin
        pops = {1'b0, last_index} + 3'd1;
      end else if (state == DRAIN) begin
        pops = count;
      end
      pos_next = {2'(head + pops[1:0]), 5'd0};
    end else if (resolve) begin
      pops = resolve_end[7:5];
      if (fourth_ok) begin
        pos_next = pos + {2'd0, quad_len};
      end else if (third_ok) begin
        pos_next = pos + {2'd0, triple_len};
      end else if (second_ok) begin
        pos_next = pos + {2'd0, pair_len};
      end else begin
        pos_next = pos + {1'b0, token_len};
      end
    end else if (advance) begin
      pops = advance_end[7:5];
      pos_next = pos + {1'b0, known_len};
    end
  end

  assign offset = is_header ? view_header_len : 3'd0;
  assign beat_ready = count != 3'd4;
  assign push = beat_valid & beat_ready;
  assign tail = 2'(head + count[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_last <= 4'd0;
      count <= 3'd0;
      pos <= 7'd0;
      rot_pos_n <= 7'h7f;
      pos_known <= 1'b1;
      tail_gone <= 1'b0;
      view_valid <= 1'b0;
      view_kind <= FIRST;
      view_avail <= 6'd0;
      view_gone <= 1'b0;
      cfg_encoding <= 3'd0;
      cfg_width_m1 <= 5'd0;
      follow_width <= 2'd0;
      cfg_start_row <= 32'd0;
      cfg_last <= 1'b0;
      row <= 32'd0;
      left <= 32'd0;
      left_small <= 1'b1;
      emit <= 9'd0;
      groups_low <= 8'd0;
      groups_high <= 24'd0;
      high_borrow <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        width_times[k] <= 8'd0;
      end
      tok_valid <= 1'b0;
      tok_run <= 1'b0;
      tok_group <= 1'b0;
      tok_fill <= 1'b0;
      tok_row <= 32'd0;
      tok_count <= 32'd0;
      tok_start_row <= 32'd0;
      tok_test_stop <= 32'd0;
      tok_test_ok <= 1'b0;
      tok_end <= 1'b0;
      tok_last <= 1'b0;
      tok_wide <= 1'b0;
      tok_dict <= 1'b0;
      tok_code <= 1'b0;
      tok_width_m1 <= 5'd0;
      tok_code_shift <= 32'd0;
      tok_multi <= 1'b0;
      tok_split_first <= 4'd0;
      tok_split_second <= 4'd0;
      tok_split_third <= 4'd0;
      decode_error <= 1'b0;
      view_ready <= 1'b0;
      view_is_header <= 1'b0;
      view_len <= 6'd0;
      view_step <= 32'd0;
      cut_seen <= 1'b0;
      cut_partial <= 1'b0;
      cut_short <= 1'b0;
      cut_keep <= 8'd0;
      fill_pop <= 1'b0;
    end else begin
      count <= count - pops + {2'd0, push};
      pos <= pos_next;
      rot_pos_n <= ~pos_next;
      if (push) begin
        slot_last[tail] <= beat_last;
      end

      if ((state == IDLE) & desc_valid) begin
        cfg_encoding <= desc_encoding;
        cfg_width_m1 <= desc_width_m1;
        follow_width <= desc_width_m1[4:3];
        for (int k = 0; k < 8; k++) begin
          width_times[k] <= 8'(k) * ({3'd0, desc_width_m1} + 8'd1);
        end
        cfg_start_row <= desc_start_row;
        cfg_last <= desc_last;
        row <= desc_dict ? 32'd0 : desc_first_row;
        left <= desc_row_count;
        left_small <= desc_row_count[31:4] == 28'd0;
        emit <= desc_emit;
      end

      if (high_borrow) begin
        groups_high <= groups_high - 24'd1;
        high_borrow <= 1'b0;
      end

      // view capture
      if (take) begin
        view_valid <= 1'b0;
      end
      if (capture) begin
        cut_seen <= 1'b0;
        view_valid <= 1'b1;
        view_kind <= capture_kind;
        view_ready <= state == RUN;
        view_is_header <= capture_kind == HEADER;
        view_len <= capture_len;
        view_step <= capture_step;
        view_avail <= (last_in & (page_avail < 8'd63)) ? page_avail[5:0] : 6'd63;
        view_gone <= tail_gone;
        if (!advance) begin
          pos_known <= 1'b0;
        end
        if (capture_kind == GROUP) begin
          groups_low <= groups_low - 8'd1;
          high_borrow <= groups_low == 8'd0;
        end
      end
      if (advance & last_in & (advance_end[7:5] == {1'b0, last_index} + 3'd1)) begin
        tail_gone <= 1'b1;
      end

      // decode
      decode_error <= take & truncated & (~cut_group | (left_le8 & cut_short));

      if (view_valid & ~view_ready & (state == RUN)) begin
        view_ready <= 1'b1;
        view_is_header <= cur_rle;
        view_len <= first_len;
        view_step <= first_step;
      end

      // a view cut by the page end waits one cycle, so that its whole codes come from registers
      if (view_valid & view_ready & (state == RUN) & truncated & ~cut_seen) begin
        cut_seen <= 1'b1;
        cut_partial <= partial;
        cut_short <= partial_short;
        cut_keep <= keep_bits;
      end

      if (tok_ready) begin
        tok_valid <= 1'b0;
      end

      if (take) begin
        if (multi) begin
          row <= row_multi;
          left <= left_multi;
          left_small <= left_low_multi[4] ? left_high_one : left_small;
        end else if (!empty_group_run) begin
          row <= 32'(select_sum(row, view_step, 1'b0));
          left <= left_after_step;
          left_small <= left_after_step[31:4] == 28'd0;
        end
        emit <= emit - dict_rows[8:0];

        if (send) begin
          tok_valid <= 1'b1;
          tok_run <= (is_run & ~multi) | filled;
          tok_multi <= multi & ~filled;
          tok_split_first <= front_rows;
          tok_split_second <= second_rows[3:0];
          tok_split_third <= third_rows[3:0];
          tok_group <= token_group & ~filled;
          tok_fill <= filled;
          tok_row <= row;
          tok_count <= send_rows;
          tok_start_row <= test_first;
          tok_test_stop <= test_stop[31:0];
          tok_test_ok <= ~filled & (view_run_count[33:32] == 2'd0) & ~test_stop[32];
          tok_end <= send_end;
          tok_last <= cfg_last;
          tok_wide <= cur_wide;
          tok_dict <= cur_dict;
          tok_code <= cur_rle;
          tok_width_m1 <= cfg_width_m1;
          tok_code_shift <= code_shift;
        end
      end

      if (resolve) begin
        pos_known <= 1'b1;
        if (is_header) begin
          groups_low <= view_bp ? run_groups[7:0] : 8'd0;
          groups_high <= view_bp ? run_groups[31:8] : 24'd0;
          high_borrow <= 1'b0;
        end
        if (last_in & (resolve_end[7:5] == {1'b0, last_index} + 3'd1)) begin
          tail_gone <= 1'b1;
        end
      end

      // the next run comes from the view itself
      // A run resolved without a chain leaves the view invalid, so the view's fields can load
      // on every run and only the valid bit waits for the decision to chain.
      if (resolve & is_run) begin
        view_kind <= HEADER;
        view_is_header <= 1'b1;
        view_len <= next_len;
        view_step <= next_run_count[31:0];
        view_avail <= (refill_end & (end_after < 8'd63)) ? end_after[5:0] : 6'd63;
      end
      if (chain) begin
        pos_known <= 1'b0;
        view_valid <= 1'b1;
      end

      // page sequencing
      case (state)
        IDLE: begin
          if (desc_valid) begin
            state <= state_t'(desc_reserved ? PASS : RUN);
          end
        end
        DRAIN: begin
          if (last_in) begin
            state <= POP;
          end
        end
        POP: begin
          state <= IDLE;
        end
        FILL: begin
          if (tok_free) begin
            if (fill_pop) begin
              state <= POP;
            end else begin
              state <= DRAIN;
            end
          end
        end
        PASS: begin
          if (tok_free) begin
            state <= POP;
          end
        end
        default: begin
        end
      endcase

      // rows after a cut group go out as a run of zeros of their own
      if ((state == FILL) & tok_free) begin
        decode_error <= 1'b1;
        tok_valid <= 1'b1;
        tok_run <= 1'b1;
        tok_group <= 1'b0;
        tok_fill <= 1'b1;
        tok_multi <= 1'b0;
        tok_row <= row;
        tok_count <= left;
        tok_start_row <= start_ahead ? cfg_start_row : row;
        tok_test_ok <= 1'b0;
        tok_end <= 1'b1;
      end

      // a skipped key page has no beats, and its rows go out as one run of a code above 255,
      // which passes without a pass-table entry
      if (pass_send) begin
        tok_valid <= 1'b1;
        tok_run <= 1'b1;
        tok_group <= 1'b0;
        tok_fill <= 1'b0;
        tok_multi <= 1'b0;
        tok_row <= row;
        tok_count <= left;
        tok_start_row <= row;
        tok_end <= 1'b1;
        tok_last <= cfg_last;
        tok_wide <= 1'b0;
        tok_dict <= 1'b0;
        tok_code <= 1'b1;
        tok_width_m1 <= 5'd31;
      end

      // the view taken in the same cycle is past the page end
      if (finish) begin
        cut_seen <= 1'b0;
        if (fill_later) begin
          state <= FILL;
        end else if (tail_gone | last_in) begin
          state <= POP;
        end else begin
          state <= DRAIN;
        end
        fill_pop <= tail_gone | last_in;
        pos_known <= 1'b1;
        tail_gone <= 1'b0;
        view_valid <= 1'b0;
        groups_low <= 8'd0;
        groups_high <= 24'd0;
        high_borrow <= 1'b0;
      end
    end
  end

  // view bytes
  logic view_clk;

  lmf_clock_gate u_view_gate (
    .clk      (clk),
    .enable   (capture | (resolve & is_run)),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(view_clk)
  );

  always_ff @(posedge view_clk) begin
    for (int j = CHAIN; j < VIEW; j++) begin
      view[j] <= rot0[j];
    end
    // The view loads from the ring on a capture, where the position is known, and else on a
    // run, from the ring after it.
    if (!pos_known) begin
      for (int j = 0; j < CHAIN; j++) begin
        view[j] <= view_after[j];
      end
      view_header_len <= next_header_len;
      view_run_count <= next_run_count;
      view_run_zero <= next_run_count[12:0] == 13'd0;
      view_bp <= 1'b0;
    end else begin
      for (int j = 0; j < CHAIN; j++) begin
        view[j] <= rot0[j];
      end
      view_header_len <= header_len;
      view_run_count <= run_count;
      view_run_zero <= run_zero;
      view_bp <= rot0[0][0];
    end
  end

  // token bytes start after the run header
  logic bytes_clk;

  lmf_clock_gate u_bytes_gate (
    .clk      (clk),
    .enable   (take | pass_send),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(bytes_clk)
  );

  always_ff @(posedge bytes_clk) begin
    for (int b = 0; b < 32; b++) begin
      tok_bytes[8 * b +: 8] <= (view[b + 32'(offset)] & keep_mask[b]) | {8{pass_send & (b < 4)}};
    end
    if (take & multi) begin
      tok_bytes[63:32] <= second_code;
      tok_bytes[95:64] <= third_code;
      tok_bytes[127:96] <= fourth_code;
    end
  end

  // window slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clk;
    logic [255:0] data;

    lmf_clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (tail == 2'(s))),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= beat_data;
    end

    assign slot_data[s] = data;
  end

  assign desc_ready = state == POP;

endmodule
