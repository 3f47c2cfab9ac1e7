module lmf_page_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [3:0]   cfg_scan_id,

  input  logic [255:0] page_tdata,
  input  logic         page_tvalid,
  output logic         page_tready,
  input  logic         page_tlast,
  input  logic [4:0]   page_tuser,

  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_first,
  output logic         beat_valid,
  input  logic         beat_ready
);

  logic         ready_q;
  logic         accept;

  logic         head_valid;
  logic         head_last;
  logic [4:0]   head_user;
  logic [255:0] head_data;
  logic         spare_valid;
  logic         spare_last;
  logic [4:0]   spare_user;
  logic [255:0] spare_data;

  logic         in_page;
  logic         head_match;
  logic         head_keep;
  logic         pop;
  logic         head_load;
  logic         head_from_spare;
  logic         spare_load;
  logic         spare_valid_next;

  logic         head_clk;
  logic         spare_clk;

  assign accept = page_tvalid & ready_q;

  // scan-number filter on the head beat
  assign head_match = head_user[4:1] == cfg_scan_id;
  assign head_keep = head_user[0] ? head_match : in_page;
  assign pop = head_valid & (~head_keep | beat_ready);

  // two-entry skid buffer
  assign head_from_spare = pop & spare_valid;
  assign head_load = head_from_spare | (accept & (~head_valid | pop));
  assign spare_load = accept & head_valid & ~pop;
  assign spare_valid_next = spare_load | (spare_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_user <= 5'd0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      spare_user <= 5'd0;
      in_page <= 1'b0;
    end else begin
      ready_q <= enable & ~spare_valid_next;
      spare_valid <= spare_valid_next;

      if (head_load) begin
        head_valid <= 1'b1;
        head_last <= head_from_spare ? spare_last : page_tlast;
        head_user <= head_from_spare ? spare_user : page_tuser;
      end else if (pop) begin
        head_valid <= 1'b0;
      end

      if (spare_load) begin
        spare_last <= page_tlast;
        spare_user <= page_tuser;
      end

      if (pop) begin
        if (head_user[0]) begin
          in_page <= head_match & ~head_last;
        end else if (head_last) begin
          in_page <= 1'b0;
        end
      end
    end
  end

  // beat data registers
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
    head_data <= head_from_spare ? spare_data : page_tdata;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= page_tdata;
  end

  assign page_tready = ready_q & rst_n;
  assign beat_data = head_data;
  assign beat_last = head_last;
  assign beat_first = head_user[0];
  assign beat_valid = head_valid & head_keep;

endmodule
