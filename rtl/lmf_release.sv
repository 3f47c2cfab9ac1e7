module lmf_release (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      value_mode,

  input  logic [32:0]               check_frontier,
  input  logic                      page_fetched,
  input  logic                      last_skipped,
  input  logic [32:0]               scan_end,
  input  logic [18:0]               complete_count,

  input  logic                      group_valid,
  output logic                      group_pop,
  input  logic                      group_drop,
  input  logic [31:0]               group_row,
  input  logic [32:0]               group_end,
  input  logic                      group_page_end,
  input  logic                      group_last,

  input  logic                      pack_room,
  output logic                      pack_group,
  output logic                      pack_close,

  output logic                      released,
  output logic                      all_released
);

  logic [7:0]  pending;
  logic [32:0] align_frontier;
  logic        align_last;
  logic [32:0] passed;
  logic [18:0] close_window;
  logic [18:0] close_target;
  logic [18:0] close_limit;
  logic [18:0] window_count;
  logic        last_passed;

  logic        close_due;
  logic        close_now;
  logic        in_order;
  logic        page_done;

  assign last_passed = align_last | (last_skipped & (pending == 8'd0));

  // windows below the registered limit have passed, so they close in order
  assign close_due = value_mode & (close_window < close_limit);
  assign close_now = close_due & pack_room;
  assign pack_close = close_now;

  // a value group leaves only after every earlier window has closed
  assign in_order = {1'b0, group_row[31:14]} == close_window;
  assign pack_group = ~close_due & group_valid & ~group_drop & in_order & pack_room;
  assign group_pop = group_valid & (group_drop | (~close_due & in_order & pack_room));
  assign page_done = group_pop & group_page_end;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending <= 8'd0;
      align_frontier <= 33'd0;
      align_last <= 1'b0;
      passed <= 33'd0;
      close_window <= 19'd0;
      close_target <= 19'd0;
      close_limit <= 19'd0;
      window_count <= 19'd0;
      released <= 1'b0;
      all_released <= 1'b0;
    end else begin
      pending <= pending + {7'd0, page_fetched} - {7'd0, page_done};
      if (group_pop) begin
        align_frontier <= group_end;
      end
      if (group_pop && group_last) begin
        align_last <= 1'b1;
      end

      // rows before the oldest waiting group have passed, and so have rows of skipped pages
      if (group_valid) begin
        passed <= {1'b0, group_row};
      end else if (pending != 8'd0) begin
        passed <= align_frontier;
      end else begin
        passed <= check_frontier;
      end
      window_count <= scan_end[32:14] + {18'd0, scan_end[13:0] != 14'd0};
      close_target <= last_passed ? window_count : passed[32:14];

      // no window closes before it is complete, because a skipped page passes rows of the
      // window that the key lane is still building
      close_limit <= (close_target < complete_count) ? close_target : complete_count;

      released <= close_now;
      if (close_now) begin
        close_window <= close_window + 19'd1;
      end
      all_released <= last_passed & (close_window == window_count);
    end
  end

endmodule
