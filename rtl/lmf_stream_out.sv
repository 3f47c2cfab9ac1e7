module lmf_stream_out #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_room,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             transfer;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign transfer = head_valid & out_ready;
  assign head_load = transfer ? (spare_valid | in_valid) : (~head_valid & in_valid);
  assign spare_load = in_valid & head_valid & (~transfer | spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~transfer);
      spare_valid <= spare_load | (spare_valid & ~transfer);
    end
  end

  // output and skid registers
  lmf_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  lmf_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign in_room = ~spare_valid;
  assign out_valid = head_valid & rst_n;

endmodule
