module lmf_skid_buffer #(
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
  input  logic             out_ready
);

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign in_fire = in_valid & ready_q;
  assign main_free = ~main_valid | out_ready;
  assign main_load = main_free & (skid_valid | in_fire);
  assign skid_load = in_fire & ~main_free;
  assign skid_valid_next = skid_valid ? ~main_free : skid_load;

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  // data registers
  lmf_clock_gate u_main_gate (
    .clk      (clk),
    .enable   (main_load),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(main_clk)
  );

  lmf_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready_q & rst_n;
  assign out_valid = main_valid & rst_n;
  assign out_data = main_data;

endmodule
