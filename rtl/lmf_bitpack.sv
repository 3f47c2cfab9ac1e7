module lmf_bitpack (
  input  logic         in_run,
  input  logic         in_group,
  input  logic         in_fill,
  input  logic         in_dict,
  input  logic [255:0] in_bytes,
  input  logic [4:0]   in_width_m1,
  input  logic [31:0]  in_code_shift,
  input  logic [31:0]  in_row,
  input  logic [31:0]  in_count,
  input  logic [31:0]  in_start_row,

  output logic [255:0] out_slots,
  output logic [31:0]  out_pre
);

  // code extraction
  logic [31:0]  mask;
  logic [255:0] codes;

  assign mask = 32'hffff_ffff >> (5'd31 - in_width_m1);
  assign codes[31:0] = in_bytes[31:0] & mask;

  // even codes reuse the odd offsets so their low shift bits stay constant
  logic [7:0] shift [8];

  assign shift[0] = 8'd0;
  assign shift[1] = {2'd0, in_code_shift[5:0]};
  assign shift[2] = {1'b0, in_code_shift[5:0], 1'b0};
  assign shift[3] = {1'b0, in_code_shift[14:8]};
  assign shift[4] = {in_code_shift[5:0], 2'd0};
  assign shift[5] = in_code_shift[23:16];
  assign shift[6] = {in_code_shift[14:8], 1'b0};
  assign shift[7] = in_code_shift[31:24];

  always_comb begin
    for (int i = 1; i < 8; i++) begin
      logic [255:0] shifted;
      shifted = in_bytes >> shift[i];
      codes[32 * i +: 32] = shifted[31:0] & mask;
    end
  end

  always_comb begin
    out_slots = in_bytes;
    if (in_group) begin
      out_slots = codes;
    end else if (in_run) begin
      out_slots = {224'd0, in_bytes[31:0] & mask & {32{~in_fill}}};
    end
  end

  // rows before the first possible survivor
  logic [31:0] lead_rows;
  logic        starts_early;

  assign lead_rows = in_start_row - in_row;
  assign starts_early = (in_start_row > in_row) & ~in_dict;
  assign out_pre = ~starts_early ? 32'd0 : (lead_rows < in_count) ? lead_rows : in_count;

endmodule
