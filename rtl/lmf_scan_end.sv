module lmf_scan_end (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] value_lane,
  input  logic [3:0] lane_done,
  input  logic       last_retired,
  input  logic       released,
  input  logic       streams_idle,
  output logic       scan_end
);

  logic [3:0] done_seen;

  // a lane counts as done only after the last group has gone out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else if (start) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | (lane_done & {4{last_retired}});
    end
  end

  assign scan_end = last_retired & released & streams_idle & (&(done_seen | ~value_lane));

endmodule
