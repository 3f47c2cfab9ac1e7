module lmf_pidx_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         enable,
  input  logic         key_mode,
  input  logic [3:0]   cfg_scan_id,

  input  logic [127:0] pidx_tdata,
  input  logic         pidx_tvalid,
  output logic         pidx_tready,

  output logic [32:0]  fetch_tdata,
  output logic         fetch_tvalid,
  input  logic         fetch_tready,

  output logic         check_valid,
  input  logic         check_ready,
  output logic [31:0]  check_lo,
  output logic [31:0]  check_hi,
  input  logic         check_resp_valid,
  input  logic         check_any,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [31:0]  desc_first_row,
  output logic [31:0]  desc_row_count,
  output logic [2:0]   desc_encoding,
  output logic [4:0]   desc_width_m1,
  output logic [31:0]  desc_start_row,
  output logic         desc_last,

  output logic [32:0]  frontier,
  output logic         page_fetched,
  output logic         last_skipped,
  output logic [32:0]  scan_end,

  output logic         stat_fetch,
  output logic         stat_skip,
  output logic         stat_stale,
  output logic         stat_error
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    TEST,
    WAIT_RESPONSE,
    ANSWER
  } state_t;

  typedef struct packed {
    logic [31:0] first_row;
    logic [31:0] row_count;
    logic [2:0]  encoding;
    logic [4:0]  width_m1;
    logic [31:0] start_row;
    logic        last;
  } descriptor_t;

  state_t      state;
  logic        ready_q;
  logic        finished;
  logic        entry_valid;
  logic [31:0] entry_first;
  logic [31:0] entry_count;
  logic [31:0] entry_id;
  logic [2:0]  entry_encoding;
  logic [4:0]  entry_width_m1;
  logic        entry_last;
  logic [3:0]  entry_scan_id;

  logic [32:0] page_end;
  logic [31:0] page_last;
  logic [17:0] window;
  logic [17:0] last_window;
  logic        answer_fetch;
  logic [31:0] answer_start;
  logic        fetch_valid_q;

  descriptor_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]  queue_count;

  logic        entry_take;
  logic        entry_pop;
  logic        stale;
  logic        reserved;
  logic        dictionary;
  logic        answer_done;
  logic        answer_queued;
  logic        queue_push;
  logic        queue_pop;
  logic [32:0] entry_end;
  logic [31:0] part_lo;
  logic [31:0] part_hi;

  // entry input register
  assign entry_take = pidx_tvalid & ready_q;
  assign pidx_tready = ready_q & rst_n;

  assign stale = entry_scan_id != cfg_scan_id;
  assign reserved = entry_encoding > 3'd4;
  assign dictionary = (entry_encoding == 3'd2) | (entry_encoding == 3'd3);
  assign entry_end = {1'b0, entry_first} + {1'b0, entry_count};

  // a key lane queues its skipped pages too, since their rows must still reach the broadcast
  assign answer_queued = answer_fetch | (key_mode & reserved);
  assign answer_done = (state == ANSWER) & ~fetch_valid_q & (~answer_queued | (queue_count != QUEUE_DEPTH));
  assign entry_pop = answer_done | ((state == IDLE) & entry_valid & stale);
  assign queue_push = answer_done & answer_queued;
  assign queue_pop = desc_ready & (queue_count != 3'd0);

  // part of the page inside the current window
  assign part_lo = (window == entry_first[31:14]) ? entry_first : {window, 14'd0};
  assign part_hi = (window == last_window) ? page_last : {window, 14'h3fff};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      state <= IDLE;
      ready_q <= 1'b0;
      finished <= 1'b0;
      entry_valid <= 1'b0;
      entry_first <= 32'd0;
      entry_count <= 32'd0;
      entry_id <= 32'd0;
      entry_encoding <= 3'd0;
      entry_width_m1 <= 5'd0;
      entry_last <= 1'b0;
      entry_scan_id <= 4'd0;
      page_end <= 33'd0;
      page_last <= 32'd0;
      window <= 18'd0;
      last_window <= 18'd0;
      answer_fetch <= 1'b0;
      answer_start <= 32'd0;
      check_valid <= 1'b0;
      check_lo <= 32'd0;
      check_hi <= 32'd0;
      frontier <= 33'd0;
      page_fetched <= 1'b0;
      last_skipped <= 1'b0;
      scan_end <= 33'd0;
      stat_fetch <= 1'b0;
      stat_skip <= 1'b0;
      stat_stale <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      ready_q <= enable & ~finished & ~(entry_valid & ~entry_pop) & ~entry_take & ~(answer_done & entry_last);
      page_fetched <= answer_done & answer_fetch;
      stat_fetch <= answer_done & answer_fetch;
      stat_skip <= answer_done & ~answer_fetch;
      stat_stale <= (state == IDLE) & entry_valid & stale;
      stat_error <= 1'b0;

      if (entry_take) begin
        entry_valid <= 1'b1;
        entry_first <= pidx_tdata[31:0];
        entry_count <= pidx_tdata[63:32];
        entry_id <= pidx_tdata[95:64];
        entry_encoding <= pidx_tdata[98:96];
        entry_width_m1 <= pidx_tdata[103:99];
        entry_last <= pidx_tdata[104];
        entry_scan_id <= pidx_tdata[108:105];
      end else if (entry_pop) begin
        entry_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (entry_valid && !stale) begin
            page_end <= entry_end;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          window <= entry_first[31:14];
          last_window <= page_end[31:14] - {17'd0, page_end[13:0] == 14'd0};
          page_last <= page_end[31:0] - 32'd1;
          answer_start <= dictionary ? 32'd0 : entry_first;
          if (reserved) begin
            answer_fetch <= 1'b0;
            stat_error <= 1'b1;
            state <= ANSWER;
          end else if (key_mode) begin
            answer_fetch <= 1'b1;
            state <= ANSWER;
          end else if (dictionary) begin
            answer_fetch <= 1'b0;
            state <= ANSWER;
          end else begin
            frontier <= {1'b0, entry_first};
            state <= TEST;
          end
        end

        TEST: begin
          if (!check_valid) begin
            check_valid <= 1'b1;
            check_lo <= part_lo;
            check_hi <= part_hi;
          end else if (check_ready) begin
            check_valid <= 1'b0;
            state <= WAIT_RESPONSE;
          end
        end

        WAIT_RESPONSE: begin
          if (check_resp_valid) begin
            if (check_any) begin
              answer_fetch <= 1'b1;
              answer_start <= check_lo;
              state <= ANSWER;
            end else if (window == last_window) begin
              answer_fetch <= 1'b0;
              state <= ANSWER;
            end else begin
              window <= window + 18'd1;
              frontier <= {1'b0, window + 18'd1, 14'd0};
              state <= TEST;
            end
          end
        end

        ANSWER: begin
          if (answer_done) begin
            state <= IDLE;
            if (!dictionary) begin
              frontier <= answer_fetch ? {1'b0, answer_start} : page_end;
              if (page_end > scan_end) begin
                scan_end <= page_end;
              end
            end
            if (entry_last) begin
              finished <= 1'b1;
              last_skipped <= ~answer_fetch;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // fetch answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_tdata <= 33'd0;
    end else begin
      if (answer_done) begin
        fetch_valid_q <= 1'b1;
        fetch_tdata <= {answer_fetch, entry_id};
      end else if (fetch_tready) begin
        fetch_valid_q <= 1'b0;
      end
    end
  end

  assign fetch_tvalid = fetch_valid_q & rst_n;

  // fetched-descriptor queue, the head always in entry 0
  descriptor_t incoming;

  assign incoming.first_row = dictionary ? 32'd0 : entry_first;
  assign incoming.row_count = entry_count;
  assign incoming.encoding = entry_encoding;
  assign incoming.width_m1 = entry_width_m1;
  assign incoming.start_row = answer_start;
  assign incoming.last = entry_last;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;
    logic load_new;
    logic load_next;

    assign load_new = queue_push & (queue_count - {2'd0, queue_pop} == i);
    assign load_next = queue_pop & ~load_new;

    lmf_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (load_new | load_next),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    if (i == QUEUE_DEPTH - 1) begin : g_tail
      always_ff @(posedge entry_clk) begin
        queue[i] <= incoming;
      end
    end else begin : g_body
      always_ff @(posedge entry_clk) begin
        queue[i] <= load_new ? incoming : queue[i+1];
      end
    end
  end

  assign desc_valid = queue_count != 3'd0;
  assign desc_first_row = queue[0].first_row;
  assign desc_row_count = queue[0].row_count;
  assign desc_encoding = queue[0].encoding;
  assign desc_width_m1 = queue[0].width_m1;
  assign desc_start_row = queue[0].start_row;
  assign desc_last = queue[0].last;

endmodule
