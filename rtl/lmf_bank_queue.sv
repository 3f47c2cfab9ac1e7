module lmf_bank_queue #(
  parameter int DECODE_ROWS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         admit,
  input  logic [DECODE_ROWS-1:0]       probe_hit,
  input  logic [DECODE_ROWS-1:0][2:0]  probe_rank,
  input  logic [DECODE_ROWS-1:0][45:0] probe_entry,
  input  logic [3:0]                   probe_total,
  input  logic [3:0]                   slot,
  output logic [3:0]                   room,
  output logic                         read_valid,
  output logic [5:0]                   read_word,
  output logic [39:0]                  read_position,
  output logic [3:0]                   read_slot,
  output logic [2:0]                   read_index
);

  localparam int R = DECODE_ROWS;

  logic [2:0]              head;
  logic [2:0]              tail;
  logic [3:0]              count;
  logic [3:0]              count_next;
  logic [3:0]              added;
  logic [7:0][45:0]        entry_data;
  logic [7:0][3:0]         entry_slot;
  logic [7:0][2:0]         entry_index;
  logic [R-1:0][7:0]       target;
  logic [7:0]              write;
  logic [7:0][45:0]        write_data;
  logic [7:0][2:0]         write_index;
  logic [7:0]              entry_clk;

  // entry targets from tail and rank
  always_comb begin
    for (int i = 0; i < R; i++) begin
      for (int e = 0; e < 8; e++) begin
        target[i][e] = probe_hit[i] && (3'(tail + probe_rank[i]) == e[2:0]);
      end
    end
  end

  // write select
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      write[e] = 1'b0;
      write_data[e] = '0;
      write_index[e] = '0;
      for (int i = 0; i < R; i++) begin
        write[e] = write[e] | target[i][e];
        write_data[e] = write_data[e] | ({46{target[i][e]}} & probe_entry[i]);
        write_index[e] = write_index[e] | ({3{target[i][e]}} & 3'(i));
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    lmf_clock_gate u_gate (
      .clk      (clk),
      .enable   (admit & write[e]),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [45:0] data;
    logic [3:0]  tag_slot;
    logic [2:0]  tag_index;

    always_ff @(posedge entry_clk[e]) begin
      data <= write_data[e];
      tag_slot <= slot;
      tag_index <= write_index[e];
    end

    assign entry_data[e] = data;
    assign entry_slot[e] = tag_slot;
    assign entry_index[e] = tag_index;
  end

  // pointers and room
  assign read_valid = count != 4'd0;
  assign added = admit ? probe_total : 4'd0;
  assign count_next = count - {3'b000, read_valid} + added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      room <= 4'd8;
    end else begin
      head <= head + {2'b00, read_valid};
      tail <= tail + added[2:0];
      count <= count_next;
      // the head entry leaves in the next cycle, so its place counts as free
      room <= (count_next == 4'd0) ? 4'd8 : 4'd9 - count_next;
    end
  end

  // head entry to the bank
  assign read_word = entry_data[head][5:0];
  assign read_position = entry_data[head][45:6];
  assign read_slot = entry_slot[head];
  assign read_index = entry_index[head];

endmodule
