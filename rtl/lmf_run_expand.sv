module lmf_run_expand #(
  parameter int DECODE_ROWS = 8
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
  logic [2:0]   index;

  // range test and pending drop
  logic [1:0]   test_state;
  logic [31:0]  part_rows;
  logic         resp_seen;
  logic         resp_any;
  logic         part_ok;
  logic         pend_valid;
  logic [31:0]  pend_row;
  logic [31:0]  pend_len;

  localparam logic [1:0] TEST_IDLE = 2'd0;
  localparam logic [1:0] TEST_SETUP = 2'd1;
  localparam logic [1:0] TEST_ASK = 2'd2;
  localparam logic [1:0] TEST_WAIT = 2'd3;

  // part sizes, value parts are at most eight rows
  logic         window_tail;
  logic [3:0]   window_small;
  logic         rem_ge8;
  logic [3:0]   rem_small;
  logic [3:0]   rows_max;
  logic [3:0]   value_len;
  logic         value_done;
  logic         value_cross;
  logic [31:0]  window_left;
  logic [31:0]  part_len;

  assign window_tail = &row[13:3];
  assign window_small = window_tail ? 4'd8 - {1'b0, row[2:0]} : 4'd8;
  assign rem_ge8 = |rem[31:3];
  assign rem_small = rem_ge8 ? 4'd8 : rem[3:0];
  assign rows_max = cur_wide ? 4'(R / 2) : 4'(R);

  always_comb begin
    value_len = rem_small;
    if (window_small < value_len) begin
      value_len = window_small;
    end
    if (rows_max < value_len) begin
      value_len = rows_max;
    end
  end

  assign value_done = (rem[31:4] == 28'd0) & (rem[3:0] == value_len);
  assign value_cross = window_tail & (value_len == window_small);
  assign window_left = 32'd16384 - {18'd0, row[13:0]};
  assign part_len = (rem < window_left) ? rem : window_left;

  // action of this cycle
  logic         out_free;
  logic         pre_zero;
  logic         need_test;
  logic         do_drop;
  logic [31:0]  drop_len;
  logic         drop_done;
  logic         drop_emit;
  logic         do_flush;
  logic         do_value;
  logic         do_setup;
  logic         finishing;
  logic         take;
  logic [31:0]  merged_row;
  logic [31:0]  merged_len;

  assign out_free = ~grp_valid | grp_ready;
  assign pre_zero = pre == 32'd0;
  assign need_test = cur_run & ~key_mode & ~part_ok;

  always_comb begin
    do_drop = 1'b0;
    drop_len = pre;
    do_flush = 1'b0;
    do_value = 1'b0;
    do_setup = 1'b0;
    if (cur_valid) begin
      if (!pre_zero) begin
        do_drop = 1'b1;
      end else if (need_test) begin
        if (resp_seen & ~resp_any) begin
          do_drop = 1'b1;
          drop_len = part_rows;
        end else if (~resp_seen & (test_state == TEST_IDLE)) begin
          do_setup = 1'b1;
        end
      end else if (pend_valid) begin
        do_flush = out_free;
      end else begin
        do_value = out_free;
      end
    end
  end

  assign drop_done = drop_len == rem;
  assign drop_emit = do_drop & drop_done & cur_end;
  assign merged_row = pend_valid ? pend_row : row;
  assign merged_len = (pend_valid ? pend_len : 32'd0) + drop_len;

  // a dropped page end needs the output register, other drops only merge
  assign finishing = (do_drop & drop_done & (~cur_end | out_free)) | (do_value & value_done);
  assign take = tok_valid & (~cur_valid | finishing);
  assign tok_ready = ~cur_valid | finishing;

  // value lanes
  logic [3:0]           slot_shift;
  logic [255:0]         shifted;
  logic [64*R-1:0]      values;

  assign slot_shift = cur_wide ? {index, 1'b0} : {1'b0, index};
  assign shifted = cur_slots >> {slot_shift, 5'd0};

  always_comb begin
    for (int i = 0; i < R; i++) begin
      if (cur_run) begin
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

  assign drop_out = do_flush | (drop_emit & out_free);
  assign value_out = do_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_run <= 1'b0;
      cur_end <= 1'b0;
      cur_last <= 1'b0;
      cur_wide <= 1'b0;
      cur_dict <= 1'b0;
      cur_code <= 1'b0;
      row <= 32'd0;
      rem <= 32'd0;
      pre <= 32'd0;
      index <= 3'd0;
      test_state <= TEST_IDLE;
      part_rows <= 32'd0;
      resp_seen <= 1'b0;
      resp_any <= 1'b0;
      part_ok <= 1'b0;
      pend_valid <= 1'b0;
      pend_row <= 32'd0;
      pend_len <= 32'd0;
      range_valid <= 1'b0;
      range_lo <= 32'd0;
      range_hi <= 32'd0;
      grp_valid <= 1'b0;
      grp_drop <= 1'b0;
      grp_dict <= 1'b0;
      grp_row <= 32'd0;
      grp_length <= 32'd0;
      grp_count <= 4'd0;
      grp_wide <= 1'b0;
      grp_code <= 1'b0;
      grp_page_end <= 1'b0;
      grp_last <= 1'b0;
      grp_run <= 1'b0;
    end else begin
      // range test handshake
      if (do_setup) begin
        test_state <= TEST_SETUP;
        part_rows <= part_len;
      end
      if (test_state == TEST_SETUP) begin
        test_state <= TEST_ASK;
        range_valid <= 1'b1;
        range_lo <= row;
        range_hi <= row + part_rows - 32'd1;
      end
      if (range_valid & range_ready) begin
        range_valid <= 1'b0;
        test_state <= TEST_WAIT;
      end
      if (range_resp_valid) begin
        test_state <= TEST_IDLE;
        resp_seen <= 1'b1;
        resp_any <= range_any;
      end
      if (cur_valid & need_test & resp_seen & resp_any & pre_zero) begin
        part_ok <= 1'b1;
        resp_seen <= 1'b0;
      end

      // drops
      if (do_drop & ~(drop_emit & ~out_free)) begin
        row <= row + drop_len;
        rem <= rem - drop_len;
        index <= index + drop_len[2:0];
        pre <= 32'd0;
        resp_seen <= 1'b0;
        if (drop_emit) begin
          pend_valid <= 1'b0;
        end else begin
          pend_valid <= 1'b1;
          pend_row <= merged_row;
          pend_len <= merged_len;
        end
      end

      if (do_flush) begin
        pend_valid <= 1'b0;
      end

      // value groups
      if (do_value) begin
        row <= row + {28'd0, value_len};
        rem <= rem - {28'd0, value_len};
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
        cur_run <= tok_run;
        cur_end <= tok_end;
        cur_last <= tok_last;
        cur_wide <= tok_wide;
        cur_dict <= tok_dict;
        cur_code <= tok_code;
        row <= tok_row;
        rem <= tok_count;
        pre <= tok_pre;
        index <= 3'd0;
        part_ok <= 1'b0;
      end

      // group output
      if (grp_ready) begin
        grp_valid <= 1'b0;
      end
      if (drop_out) begin
        grp_valid <= 1'b1;
        grp_drop <= 1'b1;
        grp_row <= do_flush ? pend_row : merged_row;
        grp_length <= do_flush ? pend_len : merged_len;
        grp_count <= 4'd0;
        grp_page_end <= ~do_flush;
        grp_last <= ~do_flush & cur_last;
        grp_run <= 1'b0;
      end
      if (value_out) begin
        grp_valid <= 1'b1;
        grp_drop <= 1'b0;
        grp_row <= row;
        grp_length <= {28'd0, value_len};
        grp_count <= value_len;
        grp_page_end <= value_done & cur_end;
        grp_last <= value_done & cur_end & cur_last;
        grp_run <= cur_run & key_mode;
      end
      if (drop_out | value_out) begin
        grp_dict <= cur_dict;
        grp_wide <= cur_wide;
        grp_code <= cur_code;
      end
    end
  end

  // group values
  logic value_clk;

  lmf_clock_gate u_value_gate (
    .clk      (clk),
    .enable   (value_out),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    grp_value <= values;
  end

  logic slots_clk;

  lmf_clock_gate u_slots_gate (
    .clk      (clk),
    .enable   (take),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    cur_slots <= tok_slots;
  end

endmodule
