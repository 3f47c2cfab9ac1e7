module lmf_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             idle
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             load;
  logic             data_clk;

  // the ready from the far side passes straight back, and the near side registers it
  assign in_ready = ~valid_q | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (in_ready) begin
      valid_q <= in_valid;
    end
  end

  lmf_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (load),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign out_data = data_q;
  assign out_valid = valid_q & rst_n;
  assign idle = ~valid_q;

endmodule
