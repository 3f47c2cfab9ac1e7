module lmf_unpack #(
  parameter int DECODE_ROWS = 8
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
  output logic         tok_end,
  output logic         tok_last,
  output logic         tok_wide,
  output logic         tok_dict,
  output logic         tok_code,
  output logic [4:0]   tok_width_m1,

  output logic         decode_error
);

  localparam int R = DECODE_ROWS;
  localparam int VIEW = 37;
  localparam int PLAIN32_LEN = 4 * R;
  localparam int PLAIN64_LEN = 8 * (R / 2);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    DRAIN = 2'd2,
    POP   = 2'd3
  } state_t;

  state_t       state;

  // beat window, a ring of four beats
  logic [255:0] slot_data [4];
  logic [3:0]   slot_last;
  logic [2:0]   count;
  logic [6:0]   pos;
  logic [1:0]   head;
  logic [4:0]   ptr;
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
  logic         in_bp;
  logic [33:0]  groups;

  logic         idle;
  logic [2:0]   cur_encoding;
  logic [4:0]   cur_width_m1;
  logic [31:0]  cur_start_row;
  logic         cur_last;
  logic [31:0]  cur_row;
  logic [31:0]  cur_left;
  logic [8:0]   cur_emit;
  logic         cur_bp;
  logic         cur_wide;
  logic         cur_dict;
  logic         cur_rle;
  logic [5:0]   cur_width;
  logic [2:0]   cur_value_bytes;
  logic [31:0]  cur_rows_max;

  assign idle = state == IDLE;
  assign cur_encoding = idle ? desc_encoding : cfg_encoding;
  assign cur_width_m1 = idle ? desc_width_m1 : cfg_width_m1;
  assign cur_start_row = idle ? desc_start_row : cfg_start_row;
  assign cur_last = idle ? desc_last : cfg_last;
  assign cur_bp = idle ? 1'b0 : in_bp;
  assign cur_wide = cur_encoding[0] & ~cur_encoding[2];
  assign cur_dict = cur_encoding[1] & ~cur_encoding[2];
  assign cur_rle = cur_encoding[2];
  assign cur_width = {1'b0, cur_width_m1} + 6'd1;
  assign cur_value_bytes = {1'b0, cur_width_m1[4:3]} + 3'd1;
  assign cur_rows_max = cur_wide ? 32'(R / 2) : 32'(R);

  // dictionary entries from 256 are decoded and not sent
  always_comb begin
    cur_row = row;
    cur_left = left;
    cur_emit = emit;
    if (idle) begin
      cur_row = (desc_encoding[1] & ~desc_encoding[2]) ? 32'd0 : desc_first_row;
      cur_left = desc_row_count;
      cur_emit = (desc_row_count > 32'd256) ? 9'd256 : desc_row_count[8:0];
    end
  end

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

  assign last_in = |last_rel;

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
  logic [7:0] rot6 [100];
  logic [7:0] rot5 [68];
  logic [7:0] rot4 [52];
  logic [7:0] rot3 [44];
  logic [7:0] rot2 [40];
  logic [7:0] rot1 [38];
  logic [7:0] view [VIEW];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 32; b++) begin
        ring[32 * s + b] = slot_data[s][8 * b +: 8];
      end
    end
    for (int j = 0; j < 100; j++) begin
      rot6[j] = pos[6] ? ring[(j + 64) % 128] : ring[j];
    end
    for (int j = 0; j < 68; j++) begin
      rot5[j] = pos[5] ? rot6[j + 32] : rot6[j];
    end
    for (int j = 0; j < 52; j++) begin
      rot4[j] = pos[4] ? rot5[j + 16] : rot5[j];
    end
    for (int j = 0; j < 44; j++) begin
      rot3[j] = pos[3] ? rot4[j + 8] : rot4[j];
    end
    for (int j = 0; j < 40; j++) begin
      rot2[j] = pos[2] ? rot3[j + 4] : rot3[j];
    end
    for (int j = 0; j < 38; j++) begin
      rot1[j] = pos[1] ? rot2[j + 2] : rot2[j];
    end
    for (int j = 0; j < VIEW; j++) begin
      view[j] = pos[0] ? rot1[j + 1] : rot1[j];
    end
  end

  // run header
  logic [4:0]   cont;
  logic [4:0]   header_onehot;
  logic [2:0]   header_len;
  logic [34:0]  header;
  logic         header_bp;
  logic [33:0]  run_count;
  logic         run_zero;
  logic         run_one;
  logic         run_covers;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      cont[i] = view[i][7];
    end
  end

  assign header_onehot[0] = ~cont[0];
  assign header_onehot[1] = cont[0] & ~cont[1];
  assign header_onehot[2] = &cont[1:0] & ~cont[2];
  assign header_onehot[3] = &cont[2:0] & ~cont[3];
  assign header_onehot[4] = &cont[3:0];

  always_comb begin
    header_len = 3'd1;
    for (int i = 1; i < 5; i++) begin
      if (header_onehot[i]) begin
        header_len = 3'(i + 1);
      end
    end
  end

  assign header[6:0] = view[0][6:0];
  assign header[13:7] = view[1][6:0] & {7{cont[0]}};
  assign header[20:14] = view[2][6:0] & {7{&cont[1:0]}};
  assign header[27:21] = view[3][6:0] & {7{&cont[2:0]}};
  assign header[34:28] = view[4][6:0] & {7{&cont[3:0]}};

  assign header_bp = header[0];
  assign run_count = header[34:1];
  assign run_zero = run_count == 34'd0;
  assign run_one = run_count == 34'd1;
  assign run_covers = run_count >= {2'd0, cur_left};

  // token length, rows and page end
  logic [5:0]   token_len;
  logic [31:0]  token_rows;
  logic         final_token;
  logic         token_group;
  logic         token_run;
  logic         left_le8;
  logic         left_le_max;

  assign left_le8 = cur_left <= 32'd8;
  assign left_le_max = cur_left <= cur_rows_max;

  always_comb begin
    token_group = 1'b0;
    token_run = 1'b0;
    if (!cur_rle) begin
      token_len = cur_wide ? 6'(PLAIN64_LEN) : 6'(PLAIN32_LEN);
      token_rows = left_le_max ? cur_left : cur_rows_max;
      final_token = left_le_max;
    end else if (cur_bp) begin
      token_len = cur_width;
      token_rows = left_le8 ? cur_left : 32'd8;
      final_token = left_le8;
      token_group = 1'b1;
    end else if (!header_bp) begin
      token_len = {3'd0, header_len} + {3'd0, cur_value_bytes};
      token_rows = run_covers ? cur_left : run_count[31:0];
      final_token = run_covers;
      token_run = 1'b1;
    end else if (run_zero) begin
      token_len = {3'd0, header_len};
      token_rows = 32'd0;
      final_token = 1'b0;
    end else begin
      token_len = {3'd0, header_len} + cur_width;
      token_rows = left_le8 ? cur_left : 32'd8;
      final_token = left_le8;
      token_group = 1'b1;
    end
  end

  // parse step
  logic         ptok_free;
  logic         fire;
  logic         truncated;
  logic         finish;
  logic [7:0]   consumed;
  logic [2:0]   normal_pops;
  logic [2:0]   pops;
  logic [6:0]   pos_next;
  logic [31:0]  send_rows;
  logic         send_end;
  logic [2:0]   offset;
  logic         push;
  logic [1:0]   tail;

  assign ptok_free = ~tok_valid | tok_ready;
  assign fire = (state == RUN | (idle & desc_valid)) & ptok_free & (tail_gone | last_in | room_ok);
  assign truncated = tail_gone | (last_in & ({2'd0, token_len} > page_avail));
  assign finish = truncated | final_token;
  assign consumed = {3'd0, ptr} + {2'd0, token_len};
  assign normal_pops = consumed[7:5];

  always_comb begin
    if (truncated) begin
      send_rows = cur_dict ? {23'd0, cur_emit} : cur_left;
      send_end = 1'b1;
    end else if (cur_dict) begin
      send_rows = ({23'd0, cur_emit} < token_rows) ? {23'd0, cur_emit} : token_rows;
      send_end = {23'd0, cur_emit} <= token_rows;
    end else begin
      send_rows = token_rows;
      send_end = final_token;
    end
  end

  // window pops: a finished page drops the rest of its beats through tlast
  always_comb begin
    pops = 3'd0;
    pos_next = pos;
    if (state == DRAIN) begin
      pops = last_in ? {1'b0, last_index} + 3'd1 : count;
      pos_next = {2'(head + pops[1:0]), 5'd0};
    end else if (fire) begin
      if (finish & last_in) begin
        pops = {1'b0, last_index} + 3'd1;
        pos_next = {2'(head + pops[1:0]), 5'd0};
      end else if (!truncated) begin
        pops = normal_pops;
        pos_next = pos + {1'b0, token_len};
      end
    end
  end

  assign offset = (cur_rle & ~cur_bp) ? header_len : 3'd0;
  assign beat_ready = count != 3'd4;
  assign push = beat_valid & beat_ready;
  assign tail = 2'(head + count[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_last <= 4'd0;
      count <= 3'd0;
      pos <= 7'd0;
      tail_gone <= 1'b0;
      cfg_encoding <= 3'd0;
      cfg_width_m1 <= 5'd0;
      cfg_start_row <= 32'd0;
      cfg_last <= 1'b0;
      row <= 32'd0;
      left <= 32'd0;
      emit <= 9'd0;
      in_bp <= 1'b0;
      groups <= 34'd0;
      tok_valid <= 1'b0;
      tok_run <= 1'b0;
      tok_group <= 1'b0;
      tok_fill <= 1'b0;
      tok_row <= 32'd0;
      tok_count <= 32'd0;
      tok_start_row <= 32'd0;
      tok_end <= 1'b0;
      tok_last <= 1'b0;
      tok_wide <= 1'b0;
      tok_dict <= 1'b0;
      tok_code <= 1'b0;
      tok_width_m1 <= 5'd0;
      decode_error <= 1'b0;
    end else begin
      count <= count - pops + {2'd0, push};
      pos <= pos_next;
      if (push) begin
        slot_last[tail] <= beat_last;
      end

      if (idle) begin
        cfg_encoding <= desc_encoding;
        cfg_width_m1 <= desc_width_m1;
        cfg_start_row <= desc_start_row;
        cfg_last <= desc_last;
      end

      decode_error <= fire & truncated;

      if (tok_ready) begin
        tok_valid <= 1'b0;
      end

      if (fire) begin
        row <= cur_row + token_rows;
        left <= cur_left - token_rows;
        emit <= cur_emit - send_rows[8:0];

        if (cur_bp) begin
          in_bp <= ~(groups == 34'd2);
          groups <= groups - 34'd1;
        end else begin
          in_bp <= cur_rle & header_bp & ~run_zero & ~run_one;
          groups <= run_count;
        end

        if (send_rows != 32'd0) begin
          tok_valid <= 1'b1;
          tok_run <= token_run | truncated;
          tok_group <= token_group & ~truncated;
          tok_fill <= truncated;
          tok_row <= cur_row;
          tok_count <= send_rows;
          tok_start_row <= cur_start_row;
          tok_end <= send_end;
          tok_last <= cur_last;
          tok_wide <= cur_wide;
          tok_dict <= cur_dict;
          tok_code <= cur_rle;
          tok_width_m1 <= cur_width_m1;
        end
      end

      // page sequencing
      case (state)
        IDLE: begin
          if (fire) begin
            state <= RUN;
          end
        end
        RUN: begin
          ;
        end
        DRAIN: begin
          if (last_in) begin
            state <= POP;
          end
        end
        POP: begin
          state <= IDLE;
          tail_gone <= 1'b0;
          in_bp <= 1'b0;
        end
      endcase

      if (fire) begin
        if (finish) begin
          state <= (tail_gone | last_in) ? POP : DRAIN;
        end else if (last_in & (normal_pops == {1'b0, last_index} + 3'd1)) begin
          tail_gone <= 1'b1;
        end
      end
    end
  end

  // token bytes start after the run header
  always_ff @(posedge clk) begin
    if (fire) begin
      for (int b = 0; b < 32; b++) begin
        tok_bytes[8 * b +: 8] <= truncated ? 8'd0 : view[b + 32'(offset)];
      end
    end
  end

  // window slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clk;

    lmf_clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (tail == 2'(s))),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data[s] <= beat_data;
    end
  end

  assign desc_ready = state == POP;

endmodule
