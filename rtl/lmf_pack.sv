module lmf_pack #(
  parameter int UNITS = 8,
  parameter int WIDTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   move,

  input  logic                   in_valid,
  input  logic                   in_close,
  input  logic [UNITS*WIDTH-1:0] in_data,
  input  logic [UNITS-1:0]       in_keep,

  output logic                   beat_valid,
  output logic [8*WIDTH-1:0]     beat_data,
  output logic [7:0]             beat_keep,
  output logic                   beat_last,
  output logic                   busy
);

  localparam int SLOTS = 8;

  logic                   packed_valid;
  logic                   packed_close;
  logic [SLOTS-1:0][WIDTH-1:0] packed_unit;
  logic [3:0]             packed_count;

  logic [SLOTS-1:0][WIDTH-1:0] held;
  logic [3:0]             fill;

  logic [SLOTS-1:0][WIDTH-1:0] squeezed;
  logic [3:0]             squeezed_count;
  logic [SLOTS-1:0][WIDTH-1:0] rotated;
  logic [4:0]             total;
  logic                   overflow;
  logic                   packed_clk;
  logic                   held_clk;

  // squeeze the kept units down to slot 0
  always_comb begin
    logic [3:0] rank;

    rank = 4'd0;
    squeezed = '0;
    for (int i = 0; i < UNITS; i++) begin
      for (int j = 0; j <= i && j < SLOTS; j++) begin
        if (in_keep[i] && rank == j) begin
          squeezed[j] = squeezed[j] | in_data[WIDTH*i +: WIDTH];
        end
      end
      rank = rank + {3'd0, in_keep[i]};
    end
    squeezed_count = rank;
  end

  lmf_clock_gate u_packed_gate (
    .clk      (clk),
    .enable   (move & in_valid),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(packed_clk)
  );

  always_ff @(posedge packed_clk) begin
    packed_unit <= squeezed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      packed_valid <= 1'b0;
      packed_close <= 1'b0;
      packed_count <= 4'd0;
    end else if (move) begin
      packed_valid <= in_valid;
      packed_close <= in_close;
      packed_count <= in_close ? 4'd0 : squeezed_count;
    end
  end

  // append after the held units, and send a beat when more than eight are held
  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      rotated[u] = packed_unit[(u - fill[2:0]) & 3'h7];
    end
  end

  assign total = {1'b0, fill} + {1'b0, packed_count};
  assign overflow = total > 5'd8;

  always_comb begin
    beat_valid = move & packed_valid & (packed_close | overflow);
    beat_last = packed_close;
    for (int u = 0; u < SLOTS; u++) begin
      beat_data[WIDTH*u +: WIDTH] = (u < fill) ? held[u] : rotated[u];
      beat_keep[u] = packed_close ? (u < fill) : 1'b1;
    end
  end

  lmf_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (move & packed_valid & ~packed_close),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int u = 0; u < SLOTS; u++) begin
      if (overflow || u >= fill) begin
        held[u] <= rotated[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill <= 4'd0;
    end else if (move && packed_valid) begin
      if (packed_close) begin
        fill <= 4'd0;
      end else if (overflow) begin
        fill <= total[3:0] - 4'd8;
      end else begin
        fill <= total[3:0];
      end
    end
  end

  assign busy = packed_valid | (fill != 4'd0);

endmodule
