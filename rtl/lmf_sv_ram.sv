module lmf_sv_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic        read_pending;
  logic [63:0] macro_out;
  logic        hold_clk;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (write_en | read_en),
    .we_in  (write_en),
    .addr_in(write_en ? write_addr : read_addr),
    .wd_in  (write_data),
    .rd_out (macro_out)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en;
    end
  end

  // the macro output is undefined after an idle cycle, so keep the last word
  lmf_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (read_pending),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_data <= macro_out;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_en && read_en))
        else $error("selection-vector write meets a read of the same SRAM");
    end
  end

endmodule
