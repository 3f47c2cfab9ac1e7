module lmf_filter_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [5:0]   read_word,
  input  logic [39:0]  read_position,
  input  logic [3:0]   read_slot,
  input  logic [2:0]   read_index,
  input  logic         write_enable,
  input  logic [5:0]   write_word,
  input  logic [255:0] write_data,
  output logic         result_valid,
  output logic         result_pass,
  output logic [3:0]   result_slot,
  output logic [2:0]   result_index
);

  logic         access_valid;
  logic [39:0]  access_position;
  logic [3:0]   access_slot;
  logic [2:0]   access_index;
  logic [255:0] block;
  logic [7:0]   word_bit;
  logic         access_clk;

  lmf_filter_ram u_ram (
    .clk       (clk),
    .enable    (read_valid | write_enable),
    .write     (write_enable),
    .address   (write_enable ? write_word : read_word),
    .write_data(write_data),
    .read_data (block)
  );

  // access stage beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      access_valid <= read_valid & ~write_enable;
      result_valid <= access_valid;
    end
  end

  lmf_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (read_valid),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_position <= read_position;
    access_slot <= read_slot;
    access_index <= read_index;
  end

  // bit test
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_bit[j] = block[{3'(j), access_position[5 * j +: 5]}];
    end
  end

  always_ff @(posedge clk) begin
    result_pass <= &word_bit;
    result_slot <= access_slot;
    result_index <= access_index;
  end

endmodule
