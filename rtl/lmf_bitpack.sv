module lmf_bitpack (
  input  logic         in_run,
  input  logic         in_group,
  input  logic         in_fill,
  input  logic         in_multi,
  input  logic [3:0]   in_split_first,
  input  logic [3:0]   in_split_second,
  input  logic [3:0]   in_split_third,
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

  // wide sums in 8-bit carry-select sections, so that synthesis cannot trade them for
  // one long ripple chain
  function automatic logic [32:0] select_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic        carry;
    logic [31:0] sum;
    logic [8:0]  plain;
    logic [9:0]  bumped;

    carry = carry_in;
    for (int s = 0; s < 4; s++) begin
      plain = {1'b0, a[8 * s +: 8]} + {1'b0, b[8 * s +: 8]};
      bumped = {1'b0, a[8 * s +: 8], 1'b1} + {1'b0, b[8 * s +: 8], 1'b1};
      sum[8 * s +: 8] = carry ? bumped[8:1] : plain[7:0];
      carry = carry ? bumped[9] : plain[8];
    end
    return {carry, sum};
  endfunction

  // code extraction
  logic [31:0]  mask;
  logic [255:0] codes;

  assign mask = 32'hffff_ffff >> (5'd31 - in_width_m1);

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

  // largest step first, so every stage keeps only the bits that later stages can reach
  always_comb begin
    codes[31:0] = in_bytes[31:0] & mask;

    for (int i = 1; i < 8; i++) begin
      logic [287:0] stage;

      stage = {32'd0, in_bytes};
      for (int b = 7; b >= 0; b--) begin
        if (shift[i][b]) begin
          stage = stage >> (1 << b);
        end
        stage = stage & ((288'd1 << (32 + (1 << b) - 1)) - 288'd1);
      end
      codes[32 * i +: 32] = stage[31:0] & mask;
    end
  end

  // Short runs taken together, one code for each row. Every run holds a row at least, so row i
  // takes one of the first i + 1 codes.
  logic [255:0] multi_codes;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i == 0 || 4'(i) < in_split_first) begin
        multi_codes[32 * i +: 32] = in_bytes[31:0] & mask;
      end else if (i == 1 || 4'(i) < in_split_second) begin
        multi_codes[32 * i +: 32] = in_bytes[63:32] & mask;
      end else if (i == 2 || 4'(i) < in_split_third) begin
        multi_codes[32 * i +: 32] = in_bytes[95:64] & mask;
      end else begin
        multi_codes[32 * i +: 32] = in_bytes[127:96] & mask;
      end
    end
  end

  always_comb begin
    out_slots = in_bytes;
    if (in_group) begin
      out_slots = codes;
    end else if (in_run) begin
      out_slots = {224'd0, in_bytes[31:0] & mask & {32{~in_fill}}};
    end else if (in_multi) begin
      out_slots = multi_codes;
    end
  end

  // rows before the first possible survivor, cut to the token later in the run expander
  assign out_pre = 32'(select_sum(in_start_row, ~in_row, 1'b1));

endmodule
