module lmf_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] value
);

  logic count_clk;

  lmf_clock_gate u_gate (
    .clk      (clk),
    .enable   (clear | increment),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else begin
      value <= value + 32'd1;
    end
  end

endmodule
