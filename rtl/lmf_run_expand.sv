module lmf_run_expand #(
  parameter int DECODE_ROWS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      key_mode,

  input  logic                      tok_valid,
  output logic                      tok_ready,
  input  logic                      tok_run,
  input  logic [255:0]              tok_slots,
  input  logic [31:0]               tok_row,
  input  logic [31:0]               tok_count,
  input  logic [31:0]               tok_pre,
  input  logic                      tok_end,
  input  logic                      tok_last,
  input  logic                      tok_wide,
  input  logic                      tok_dict,
  input  logic                      tok_code,
  input  logic                      tok_test_whole,

  input  logic                      quick_complete,
  input  logic                      quick_none,
  input  logic                      quick_any,

  output logic                      range_valid,
  input  logic                      range_ready,
  output logic [31:0]               range_lo,
  output logic [31:0]               range_hi,
  input  logic                      range_resp_valid,
  input  logic                      range_any,

  output logic                      grp_valid,
  input  logic                      grp_ready,
  output logic                      grp_drop,
  output logic                      grp_dict,
  output logic [31:0]               grp_row,
  output logic [31:0]               grp_length,
  output logic [3:0]                grp_count,
  output logic [64*DECODE_ROWS-1:0] grp_value,
  output logic                      grp_wide,
  output logic                      grp_code,
  output logic                      grp_page_end,
  output logic                      grp_last,
  output logic                      grp_run
);

  localparam int R = DECODE_ROWS;
  localparam int OUT_WIDTH = 64 * R + 75;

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

  // token being expanded
  logic         cur_valid;
  logic         cur_run;
  logic [255:0] cur_slots;
  logic         cur_end;
  logic         cur_last;
  logic         cur_wide;
  logic         cur_dict;
  logic         cur_code;
  logic [31:0]  row;
  logic [31:0]  rem;
  logic [31:0]  pre;
  logic         pre_all;
  logic [2:0]   index;

  // range test and pending drop
  logic [2:0]   test_state;
  logic [31:0]  part_rows;
  logic         resp_seen;
  logic         resp_any;
  logic         part_ok;
  logic         pend_valid;
  logic [31:0]  pend_row;
  logic [31:0]  pend_len;
  logic         pend_end;
  logic         pend_edge;
  logic         pend_last;
  logic         pend_dict;
  logic         pend_wide;
  logic         pend_code;

  // drops add their low halves at once and their high halves a cycle later
  logic [15:0]  drop_high;
  logic         row_carry;
  logic         rem_borrow;
  logic         pend_carry;
  logic         pend_high_due;
  logic [16:0]  row_low_sum;
  logic [16:0]  rem_low_diff16;
  logic [16:0]  pend_low_sum;
  logic [15:0]  rem_high_next;

  // a run that the quick test clears is dropped whole, which keeps the verdict off the wide
  // registers
  logic [31:0]  drop_rows;

  assign drop_rows = pre_all ? rem : pre;
  assign row_low_sum = {1'b0, row[15:0]} + {1'b0, drop_rows[15:0]};
  assign rem_low_diff16 = {1'b0, rem[15:0]} - {1'b0, drop_rows[15:0]};
  assign pend_low_sum = {1'b0, pend_len[15:0]} + {1'b0, drop_rows[15:0]};
  assign rem_high_next = rem[31:16] - drop_high - {15'd0, rem_borrow};

  localparam logic [2:0] TEST_IDLE = 3'd0;
  localparam logic [2:0] TEST_SETUP = 3'd1;
  localparam logic [2:0] TEST_ASK = 3'd2;
  localparam logic [2:0] TEST_WAIT = 3'd3;
  localparam logic [2:0] TEST_RANGE = 3'd4;

  // part sizes, value parts are at most eight rows
  logic [3:0]   rows_max;
  logic [3:0]   window_small;
  logic [3:0]   value_cap;
  logic [3:0]   value_len;
  logic         value_done;
  logic         value_cross;

  // flags kept beside row and rem, so that the step decision reads no wide compare
  logic         row_tail;
  logic         rem_below16;
  logic         settle;

  assign rows_max = cur_wide ? 4'(R / 2) : 4'(R);
  assign window_small = row_tail ? 4'd8 - {1'b0, row[2:0]} : 4'd8;
  assign value_cap = (rows_max < window_small) ? rows_max : window_small;
  assign value_done = rem_below16 & (rem[3:0] <= value_cap);
  assign value_len = value_done ? rem[3:0] : value_cap;
  assign value_cross = row_tail & (value_len == window_small);

  // value steps
  logic         row_before_tail;
  logic [3:0]   tail_sum;
  logic [4:0]   rem_low_diff;
  logic [31:0]  row_after_value;
  logic [31:0]  rem_after_value;

  assign row_before_tail = row[13:3] == 11'h7fe;
  assign tail_sum = {1'b0, row[2:0]} + value_len;
  assign rem_low_diff = {1'b0, rem[3:0]} - {1'b0, value_len};
  assign row_after_value = 32'(select_sum(row, {28'd0, value_len}, 1'b0));
  assign rem_after_value = 32'(select_sum(rem, ~{28'd0, value_len}, 1'b1));

  // range test part, up to the window end
  logic [31:0]  window_left;
  logic [32:0]  part_reach;
  logic         part_whole;

  // the part starts as the rest of the window and is cut to the token a cycle later
  assign window_left = 32'd16384 - {18'd0, row[13:0]};
  assign part_reach = select_sum(part_rows, ~rem, 1'b1);

  // rows before the start row, cut to the token before they are dropped
  logic         pre_clamped;
  logic         pre_covers;
  logic [32:0]  pre_reach;

  // pre minus rem carries out exactly when pre covers the token
  assign pre_reach = select_sum(pre, ~rem, 1'b1);

  // action of this cycle
  logic         out_free;
  logic         pre_zero;
  logic         need_test;
  logic         do_drop;
  logic         drop_done;
  logic         do_flush;
  logic         do_value;
  logic         do_setup;
  logic         finishing;

  assign pre_zero = ~pre_all & (pre == 32'd0);
  assign need_test = cur_run & ~key_mode & ~part_ok;

  // A repeated run that the quick test finds without a survivor is dropped whole in its first
  // cycle, and one that it finds with a survivor, or of at most 64 rows, is expanded at once.
  // Other runs, and runs reaching into the next window, take the range test.
  logic         tok_small;
  logic         tok_drop;
  logic         tok_expand;

  assign tok_small = (tok_count[31:6] == 26'd0) | (tok_count == 32'd64);
  assign tok_drop = ~key_mode & tok_run & tok_test_whole & quick_none;
  assign tok_expand = ~key_mode & tok_run & tok_test_whole & quick_complete & ~quick_none &
                      (quick_any | tok_small);

  always_comb begin
    do_drop = 1'b0;
    do_flush = 1'b0;
    do_value = 1'b0;
    do_setup = 1'b0;
    // a drop group that ends on a window boundary is sent at once, because the lane cannot
    // release the window before it while the group waits for the next value group
    if (pend_valid & (pend_end | pend_edge)) begin
      do_flush = out_free & ~pend_high_due;
    end else if (cur_valid & ~settle & (~pre_zero | ~pend_high_due)) begin
      if (!pre_zero) begin
        do_drop = pre_clamped;
      end else if (need_test) begin
        do_setup = ~resp_seen & (test_state == TEST_IDLE);
      end else if (pend_valid) begin
        do_flush = out_free;
      end else begin
        do_value = out_free;
      end
    end
  end

  assign drop_done = pre_covers;

  // every drop merges into the pending drop group, which is sent from its own registers
  assign finishing = (do_drop & drop_done) | (do_value & value_done);

  // token spare, so that tok_ready leaves a register
  logic         ready_q;
  logic         accept;
  logic         cur_free;
  logic         take;
  logic         spare_valid;
  logic         spare_load;
  logic         spare_valid_next;
  logic         spare_run;
  logic [255:0] spare_slots;
  logic [31:0]  spare_row;
  logic [31:0]  spare_count;
  logic [31:0]  spare_pre;
  logic         spare_end;
  logic         spare_last;
  logic         spare_wide;
  logic         spare_dict;
  logic         spare_code;
  logic         spare_drop;
  logic         spare_expand;
  logic         spare_pre_zero;

  assign accept = tok_valid & ready_q;
  assign cur_free = ~cur_valid | finishing;
  assign take = cur_free & (spare_valid | accept);
  assign spare_load = accept & ~cur_free;
  assign spare_valid_next = spare_load | (spare_valid & ~cur_free);
  assign tok_ready = ready_q;

  // A group of codes that ends inside a page is filled with the first codes of the token waiting in
  // the spare, so that groups do not end at every run of a code page. A value lane joins only a
  // spare without rows before its start row, and a repeated run only when it is to be expanded.
  logic [3:0]           join_room;
  logic                 join_ok;
  logic                 join_whole;
  logic [3:0]           join_rows;
  logic [3:0]           skip;
  logic [255:0]         joined;
  logic [3:0]           skip_row_low;
  logic [3:0]           skip_rem_low;
  logic [28:0]          spare_row_up;
  logic [28:0]          spare_count_down;
  logic [31:0]          row_after_skip;
  logic [31:0]          rem_after_skip;
  logic                 tail_after_skip;
  logic                 below16_after_skip;

  assign join_room = value_cap - value_len;
  assign join_ok = cur_valid & cur_code & ~cur_dict & ~cur_end & value_done & (value_len != value_cap) &
                   pre_zero & ~need_test & ~pend_valid & spare_valid & spare_code & ~spare_dict &
                   (key_mode | (spare_pre_zero & (~spare_run | spare_expand)));
  assign join_whole = (spare_count[31:4] == 28'd0) & (spare_count[3:0] <= join_room);
  assign join_rows = join_whole ? spare_count[3:0] : join_room;
  assign skip = join_ok ? join_rows : 4'd0;
  assign joined = spare_slots << {value_len, 5'd0};
  // The skip only selects between the spare's high bits and their neighbours, which are loaded
  // with the spare, so that no carry chain follows it.
  assign skip_row_low = {1'b0, spare_row[2:0]} + {1'b0, skip[2:0]};
  assign skip_rem_low = {1'b0, spare_count[2:0]} - {1'b0, skip[2:0]};
  assign row_after_skip = {skip_row_low[3] ? spare_row_up : spare_row[31:3], skip_row_low[2:0]};
  assign rem_after_skip = {skip_rem_low[3] ? spare_count_down : spare_count[31:3], skip_rem_low[2:0]};
  assign tail_after_skip = skip_row_low[3] ? (spare_row[13:3] == 11'h7fe) : (&spare_row[13:3]);
  assign below16_after_skip = skip_rem_low[3] ? ((spare_count[31:3] == 29'd1) | (spare_count[31:3] == 29'd2))
                                              : (spare_count[31:4] == 28'd0);

  // value lanes
  logic [3:0]           slot_shift;
  logic [255:0]         shifted;
  logic [64*R-1:0]      values;

  assign slot_shift = cur_wide ? {index, 1'b0} : {1'b0, index};
  assign shifted = cur_slots >> {slot_shift, 5'd0};

  always_comb begin
    for (int i = 0; i < R; i++) begin
      if (join_ok & (4'(i) >= value_len)) begin
        values[64 * i +: 64] = {32'd0, spare_run ? spare_slots[31:0] : joined[32 * i +: 32]};
      end else if (cur_run) begin
        values[64 * i +: 64] = cur_wide ? cur_slots[63:0] : {32'd0, cur_slots[31:0]};
      end else if (cur_wide) begin
        values[64 * i +: 64] = (i < 4) ? shifted[64 * (i % 4) +: 64] : 64'd0;
      end else begin
        values[64 * i +: 64] = {32'd0, shifted[32 * i +: 32]};
      end
    end
  end

  logic drop_out;
  logic value_out;

  assign drop_out = do_flush;
  assign value_out = do_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      spare_valid <= 1'b0;
      spare_run <= 1'b0;
      spare_end <= 1'b0;
      spare_last <= 1'b0;
      spare_wide <= 1'b0;
      spare_dict <= 1'b0;
      spare_code <= 1'b0;
      spare_row <= 32'd0;
      spare_count <= 32'd0;
      spare_pre <= 32'd0;
      spare_drop <= 1'b0;
      spare_expand <= 1'b0;
      spare_pre_zero <= 1'b0;
      spare_row_up <= 29'd0;
      spare_count_down <= 29'd0;
      cur_valid <= 1'b0;
      cur_run <= 1'b0;
      cur_end <= 1'b0;
      cur_last <= 1'b0;
      cur_wide <= 1'b0;
      cur_dict <= 1'b0;
      cur_code <= 1'b0;
      row <= 32'd0;
      rem <= 32'd0;
      rem_below16 <= 1'b1;
      row_tail <= 1'b0;
      settle <= 1'b0;
      pre <= 32'd0;
      pre_all <= 1'b0;
      pre_clamped <= 1'b0;
      pre_covers <= 1'b0;
      part_whole <= 1'b0;
      index <= 3'd0;
      test_state <= TEST_IDLE;
      part_rows <= 32'd0;
      resp_seen <= 1'b0;
      resp_any <= 1'b0;
      part_ok <= 1'b0;
      pend_valid <= 1'b0;
      pend_row <= 32'd0;
      pend_len <= 32'd0;
      pend_end <= 1'b0;
      pend_edge <= 1'b0;
      pend_last <= 1'b0;
      pend_dict <= 1'b0;
      pend_wide <= 1'b0;
      pend_code <= 1'b0;
      drop_high <= 16'd0;
      row_carry <= 1'b0;
      rem_borrow <= 1'b0;
      pend_carry <= 1'b0;
      pend_high_due <= 1'b0;
      range_valid <= 1'b0;
      range_lo <= 32'd0;
      range_hi <= 32'd0;
    end else begin
      ready_q <= ~spare_valid_next;
      spare_valid <= spare_valid_next;

      // range test handshake
      if (do_setup) begin
        test_state <= TEST_SETUP;
        part_rows <= window_left;
      end
      if (test_state == TEST_SETUP) begin
        test_state <= TEST_RANGE;
        part_whole <= part_reach[32];
        if (part_reach[32]) begin
          part_rows <= rem;
        end
      end
      if (test_state == TEST_RANGE) begin
        test_state <= TEST_ASK;
        range_valid <= 1'b1;
        range_lo <= row;
        range_hi <= row + part_rows - 32'd1;
      end
      if (range_valid & range_ready) begin
        range_valid <= 1'b0;
        test_state <= TEST_WAIT;
      end
      // a part without survivors is dropped as if its rows came before the start row
      if (range_resp_valid) begin
        test_state <= TEST_IDLE;
        resp_seen <= 1'b1;
        resp_any <= range_any;
        if (!range_any) begin
          pre <= part_rows;
          pre_clamped <= 1'b1;
          pre_covers <= part_whole;
        end
      end
      if (cur_valid & need_test & resp_seen & resp_any & pre_zero) begin
        part_ok <= 1'b1;
        resp_seen <= 1'b0;
      end

      // rows before the start row are cut to the token in a cycle of their own
      if (cur_valid & ~pre_zero & ~pre_clamped) begin
        pre_clamped <= 1'b1;
        pre_covers <= pre_reach[32];
        if (pre_reach[32]) begin
          pre <= rem;
        end
      end

      // a partial drop leaves one idle cycle for the high halves and the flags
      settle <= do_drop & ~drop_done;
      pend_high_due <= do_drop;
      if (settle) begin
        row[31:16] <= row[31:16] + drop_high + {15'd0, row_carry};
        rem[31:16] <= rem_high_next;
        rem_below16 <= (rem[15:4] == 12'd0) & (rem_high_next == 16'd0);
        row_tail <= &row[13:3];
      end
      if (pend_high_due) begin
        pend_len[31:16] <= pend_len[31:16] + drop_high + {15'd0, pend_carry};
      end

      // drops
      if (do_drop) begin
        row[15:0] <= row_low_sum[15:0];
        rem[15:0] <= rem_low_diff16[15:0];
        row_carry <= row_low_sum[16];
        rem_borrow <= rem_low_diff16[16];
        pend_len[15:0] <= pend_low_sum[15:0];
        pend_carry <= pend_low_sum[16];
        drop_high <= drop_rows[31:16];
        index <= index + drop_rows[2:0];
        pre <= 32'd0;
        pre_all <= 1'b0;
        resp_seen <= 1'b0;
        pend_valid <= 1'b1;
        pend_end <= drop_done & cur_end;
        pend_edge <= row_low_sum[13:0] == 14'd0;
        pend_last <= cur_last;
        pend_dict <= cur_dict;
        pend_wide <= cur_wide;
        pend_code <= cur_code;
        if (!pend_valid) begin
          pend_row <= row;
        end
      end

      if (do_flush) begin
        pend_valid <= 1'b0;
        pend_len <= 32'd0;
        pend_end <= 1'b0;
        pend_edge <= 1'b0;
      end

      // value groups
      if (do_value) begin
        row <= row_after_value;
        rem <= rem_after_value;
        row_tail <= row_tail ? ~tail_sum[3] : row_before_tail & tail_sum[3];
        if (rem_low_diff[4]) begin
          rem_below16 <= rem[31:4] == 28'd1;
        end
        index <= index + value_len[2:0];
        if (value_cross) begin
          part_ok <= 1'b0;
        end
      end

      if (finishing) begin
        cur_valid <= 1'b0;
        part_ok <= 1'b0;
      end

      if (take) begin
        cur_valid <= 1'b1;
        index <= 3'd0;
        if (spare_valid) begin
          cur_valid <= ~(join_ok & join_whole);
          index <= skip[2:0];
          pre_clamped <= spare_drop;
          pre_covers <= spare_drop;
          pre_all <= spare_drop;
          part_ok <= spare_expand;
          cur_run <= spare_run;
          cur_end <= spare_end;
          cur_last <= spare_last;
          cur_wide <= spare_wide;
          cur_dict <= spare_dict;
          cur_code <= spare_code;
          row <= row_after_skip;
          row_tail <= tail_after_skip;
          rem <= rem_after_skip;
          rem_below16 <= below16_after_skip;
          pre <= spare_pre;
        end else begin
          pre_clamped <= tok_drop;
          pre_covers <= tok_drop;
          pre_all <= tok_drop;
          part_ok <= tok_expand;
          cur_run <= tok_run;
          cur_end <= tok_end;
          cur_last <= tok_last;
          cur_wide <= tok_wide;
          cur_dict <= tok_dict;
          cur_code <= tok_code;
          row <= tok_row;
          row_tail <= &tok_row[13:3];
          rem <= tok_count;
          rem_below16 <= tok_count[31:4] == 28'd0;
          pre <= tok_pre;
        end
      end

      if (spare_load) begin
        spare_run <= tok_run;
        spare_end <= tok_end;
        spare_last <= tok_last;
        spare_wide <= tok_wide;
        spare_dict <= tok_dict;
        spare_code <= tok_code;
        spare_row <= tok_row;
        spare_count <= tok_count;
        spare_pre <= tok_pre;
        spare_drop <= tok_drop;
        spare_expand <= tok_expand;
        spare_pre_zero <= tok_pre == 32'd0;
        spare_row_up <= tok_row[31:3] + 29'd1;
        spare_count_down <= tok_count[31:3] - 29'd1;
      end

    end
  end

  // group output
  logic            out_drop;
  logic            out_dict;
  logic            out_wide;
  logic            out_code;
  logic [31:0]     out_row;
  logic [31:0]     out_length;
  logic [3:0]      out_count;
  logic            out_page_end;
  logic            out_last;
  logic            out_run;

  always_comb begin
    out_drop = 1'b1;
    out_dict = pend_dict;
    out_wide = pend_wide;
    out_code = pend_code;
    out_row = pend_row;
    out_length = pend_len;
    out_count = 4'd0;
    out_page_end = pend_end;
    out_last = pend_end & pend_last;
    out_run = 1'b0;
    if (value_out) begin
      out_drop = 1'b0;
      out_dict = cur_dict;
      out_wide = cur_wide;
      out_code = cur_code;
      out_row = row;
      out_length = {28'd0, value_len + skip};
      out_count = value_len + skip;
      out_page_end = (value_done & cur_end) | (join_ok & join_whole & spare_end);
      out_last = ((value_done & cur_end) | (join_ok & join_whole & spare_end)) & cur_last;
      out_run = cur_run & key_mode;
    end
  end

  lmf_skid_buffer #(
    .WIDTH(OUT_WIDTH)
  ) u_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_data  ({out_drop, out_dict, out_row, out_length, out_count, values,
                out_wide, out_code, out_page_end, out_last, out_run}),
    .in_valid (drop_out | value_out),
    .in_ready (out_free),
    .out_data ({grp_drop, grp_dict, grp_row, grp_length, grp_count, grp_value,
                grp_wide, grp_code, grp_page_end, grp_last, grp_run}),
    .out_valid(grp_valid),
    .out_ready(grp_ready)
  );

  // token data
  logic slots_clk;
  logic spare_clk;

  lmf_clock_gate u_slots_gate (
    .clk      (clk),
    .enable   (take),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(slots_clk)
  );

  lmf_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge slots_clk) begin
    cur_slots <= spare_valid ? spare_slots : tok_slots;
  end

  always_ff @(posedge spare_clk) begin
    spare_slots <= tok_slots;
  end

endmodule
