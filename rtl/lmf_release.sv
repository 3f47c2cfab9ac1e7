module lmf_release #(
  parameter int DECODE_ROWS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic                      value_mode,

  input  logic [32:0]               check_frontier,
  input  logic                      page_fetched,
  input  logic                      last_skipped,
  input  logic [32:0]               scan_end,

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
  logic [18:0] last_window;
  logic        last_passed;

  logic        scan_has_rows;
  logic        close_due;
  logic        close_now;
  logic        page_done;

  assign scan_has_rows = scan_end != 33'd0;
  assign last_passed = align_last | (last_skipped & (pending == 8'd0));

  // a window closes once every row up to its end has passed, or when a later group arrives
  assign close_due = value_mode & (
      (passed[32:14] > close_window)
    | (last_passed & scan_has_rows & (close_window <= last_window))
    | (group_valid & ~group_drop & ({1'b0, group_row[31:14]} > close_window)));

  assign close_now = close_due & pack_room;
  assign pack_close = close_now;
  assign pack_group = ~close_due & group_valid & ~group_drop & pack_room;
  assign group_pop = ~close_due & group_valid & (group_drop | pack_room);
  assign page_done = group_pop & group_page_end;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pending <= 8'd0;
      align_frontier <= 33'd0;
      align_last <= 1'b0;
      passed <= 33'd0;
      close_window <= 19'd0;
      last_window <= 19'd0;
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

      // rows of skipped pages pass at the checker, rows of fetched pages at the aligner
      passed <= (pending != 8'd0) ? align_frontier : check_frontier;
      last_window <= scan_end[32:14] - {18'd0, scan_end[13:0] == 14'd0};

      released <= close_now;
      if (close_now) begin
        close_window <= close_window + 19'd1;
      end
      all_released <= last_passed & (~scan_has_rows | (close_window > last_window));
    end
  end

endmodule
