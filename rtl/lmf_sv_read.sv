module lmf_sv_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,

  input  logic [1:0]   write_en,
  input  logic [7:0]   write_addr [2],
  input  logic [63:0]  write_data [2],
  input  logic [255:0] summary [2],
  input  logic [18:0]  complete_count,

  input  logic         align_read,
  input  logic         align_sram,
  input  logic [7:0]   align_addr,
  output logic [63:0]  read_data [2],

  input  logic         range_valid,
  output logic         range_ready,
  input  logic [31:0]  range_lo,
  input  logic [31:0]  range_hi,
  output logic         range_resp_valid,
  output logic         range_any,

  input  logic         quick_valid,
  input  logic [31:0]  quick_row,
  input  logic [13:0]  quick_stop,
  output logic         quick_complete,
  output logic         quick_none,
  output logic         quick_any,

  input  logic         check_valid,
  output logic         check_ready,
  input  logic [31:0]  check_lo,
  input  logic [31:0]  check_hi,
  output logic         check_resp_valid,
  output logic         check_any
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    READ_LO,
    READ_HI,
    DRAIN
  } state_t;

  state_t       state;
  logic         client;
  logic [17:0]  window;
  logic [7:0]   lo_word;
  logic [7:0]   hi_word;
  logic [5:0]   lo_bit;
  logic [5:0]   hi_bit;
  logic [255:0] inner_mask;
  logic [63:0]  lo_mask;
  logic [63:0]  hi_mask;
  logic [15:0]  inner_part;
  logic         inner_any;
  logic [1:0]   lo_return;
  logic [1:0]   hi_return;
  logic         found;

  logic         sram;
  logic         range_complete;
  logic         check_complete;
  logic         take;
  logic [31:0]  take_lo;
  logic [31:0]  take_hi;
  logic         port_free;
  logic         engine_read;
  logic [7:0]   engine_addr;
  logic [63:0]  returned;
  logic [255:0] inner_hits;

  // a request is taken only once its window is complete, so a checker waiting on the window being
  // built never holds the engine against a run expander test that the window's release depends on
  assign sram = window[0];
  assign range_complete = range_valid & ({1'b0, range_lo[31:14]} < complete_count);
  assign check_complete = check_valid & ({1'b0, check_lo[31:14]} < complete_count);
  assign range_ready = (state == IDLE) & range_complete;
  assign check_ready = (state == IDLE) & check_complete & ~range_complete;
  assign take = (state == IDLE) & (range_complete | check_complete);
  assign take_lo = range_complete ? range_lo : check_lo;
  assign take_hi = range_complete ? range_hi : check_hi;

  // aligner reads go first
  assign port_free = ~(align_read & (align_sram == sram));
  assign engine_read = port_free & ((state == READ_LO) | (state == READ_HI));
  assign engine_addr = (state == READ_LO) ? lo_word : hi_word;

  // Quick test of an arriving run, from the rows of its first possible survivor to the row
  // before its stop offset, with the summary bits and a one-word cache of end words. A run not yet
  // found with a survivor asks for an end word set in the summary but not cached. A run found with
  // one asks for none, since its other end word would replace the word that found it.
  logic [7:0]   quick_lo_word;
  logic [7:0]   quick_hi_word;
  logic         quick_ordered;
  logic         quick_one_group;
  logic         quick_one_word;
  logic         quick_sram;
  logic [15:0]  quick_lo_pick;
  logic [15:0]  quick_hi_pick;
  logic [15:0]  quick_groups [2];
  logic [15:0]  quick_lo_part [2];
  logic [15:0]  quick_hi_part [2];
  logic [15:0]  quick_between;
  logic [15:0]  quick_lo_group;
  logic [15:0]  quick_hi_group;
  logic [15:0]  quick_lo_from;
  logic [15:0]  quick_lo_after;
  logic [15:0]  quick_hi_to;
  logic [15:0]  quick_hi_before;
  logic         quick_hits;
  logic         quick_inner;
  logic         quick_lo_set;
  logic         quick_hi_set;
  logic         quick_lo_hit;
  logic         quick_hi_hit;
  logic [63:0]  quick_lo_mask;
  logic [63:0]  quick_hi_mask;
  logic         quick_lo_any;
  logic         quick_hi_any;
  logic         quick_lo_known;
  logic         quick_hi_known;
  logic         need_lo;
  logic         need_hi;

  logic         word_valid;
  logic [25:0]  word_tag;
  logic [63:0]  word_data;
  logic         fetch_valid;
  logic [25:0]  fetch_tag;
  logic         fetch_sram;
  logic         fetch_read;
  logic [1:0]   fetch_return;
  logic         fetch_pending;

  assign quick_lo_word = quick_row[13:6];
  assign quick_hi_word = quick_stop[13:6];
  assign quick_ordered = quick_lo_word <= quick_hi_word;
  assign quick_one_group = quick_lo_word[7:4] == quick_hi_word[7:4];
  assign quick_one_word = quick_lo_word == quick_hi_word;
  assign quick_complete = {1'b0, quick_row[31:14]} < complete_count;
  assign quick_sram = quick_row[14];

  // Both summaries are cut into 16 groups of 16 words, and the two end groups are picked out by
  // one-hot selects, before the window's summary is chosen. A select of the whole summary by the
  // window would load one register with 256 multiplexers.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      quick_lo_pick[g] = quick_lo_word[7:4] == 4'(g);
      quick_hi_pick[g] = quick_hi_word[7:4] == 4'(g);
      quick_between[g] = (4'(g) > quick_lo_word[7:4]) & (4'(g) < quick_hi_word[7:4]);
    end
    for (int k = 0; k < 2; k++) begin
      quick_lo_part[k] = '0;
      quick_hi_part[k] = '0;
      for (int g = 0; g < 16; g++) begin
        quick_groups[k][g] = |summary[k][16 * g +: 16];
        quick_lo_part[k] = quick_lo_part[k] | (summary[k][16 * g +: 16] & {16{quick_lo_pick[g]}});
        quick_hi_part[k] = quick_hi_part[k] | (summary[k][16 * g +: 16] & {16{quick_hi_pick[g]}});
      end
    end
    quick_lo_group = quick_sram ? quick_lo_part[1] : quick_lo_part[0];
    quick_hi_group = quick_sram ? quick_hi_part[1] : quick_hi_part[0];
    for (int w = 0; w < 16; w++) begin
      quick_lo_from[w] = 4'(w) >= quick_lo_word[3:0];
      quick_lo_after[w] = 4'(w) > quick_lo_word[3:0];
      quick_hi_to[w] = 4'(w) <= quick_hi_word[3:0];
      quick_hi_before[w] = 4'(w) < quick_hi_word[3:0];
    end
    for (int b = 0; b < 64; b++) begin
      quick_lo_mask[b] = (6'(b) >= quick_row[5:0]) & (~quick_one_word | (6'(b) < quick_stop[5:0]));
      quick_hi_mask[b] = 6'(b) < quick_stop[5:0];
    end
  end

  always_comb begin
    if (quick_one_group) begin
      quick_hits = |(quick_lo_group & quick_lo_from & quick_hi_to);
      quick_inner = |(quick_lo_group & quick_lo_after & quick_hi_before);
    end else begin
      quick_hits = |(quick_groups[quick_sram] & quick_between) | |(quick_lo_group & quick_lo_from) |
                   |(quick_hi_group & quick_hi_to);
      quick_inner = |(quick_groups[quick_sram] & quick_between) | |(quick_lo_group & quick_lo_after) |
                    |(quick_hi_group & quick_hi_before);
    end
  end

  assign quick_lo_set = quick_ordered & quick_lo_group[quick_lo_word[3:0]];
  assign quick_hi_set = quick_ordered & quick_hi_group[quick_hi_word[3:0]] & ~quick_one_word &
                        (quick_stop[5:0] != 6'd0);
  assign quick_lo_hit = word_valid & (word_tag == {quick_row[31:14], quick_lo_word});
  assign quick_hi_hit = word_valid & (word_tag == {quick_row[31:14], quick_hi_word});
  assign quick_lo_any = quick_lo_set & quick_lo_hit & |(word_data & quick_lo_mask);
  assign quick_hi_any = quick_hi_set & quick_hi_hit & |(word_data & quick_hi_mask);
  assign quick_lo_known = ~quick_lo_set | quick_lo_hit;
  assign quick_hi_known = ~quick_hi_set | quick_hi_hit;

  assign quick_any = quick_complete & ((quick_ordered & quick_inner) | quick_lo_any | quick_hi_any);
  assign quick_none = quick_complete & (~quick_ordered | ~quick_hits | (~quick_inner & quick_lo_known &
                                        quick_hi_known & ~quick_lo_any & ~quick_hi_any));

  // end-word reads, last in line for the port and dropped when they find it taken
  assign need_lo = quick_lo_set & ~quick_lo_hit;
  assign need_hi = quick_hi_set & ~quick_hi_hit;
  assign fetch_pending = fetch_valid | (fetch_return != 2'b00);
  assign fetch_sram = fetch_tag[8];
  assign fetch_read = fetch_valid & ~(align_read & (align_sram == fetch_sram)) &
                      ~(engine_read & (sram == fetch_sram)) & ~write_en[fetch_sram];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_valid <= 1'b0;
      word_tag <= 26'd0;
      fetch_valid <= 1'b0;
      fetch_tag <= 26'd0;
      fetch_return <= 2'b00;
    end else begin
      fetch_valid <= 1'b0;
      fetch_return <= {fetch_return[0], fetch_read};
      // the tag follows every arriving run while no read is out, so that only the valid waits
      // for the quick test's verdict
      if (quick_valid & ~fetch_pending) begin
        fetch_tag <= {quick_row[31:14], need_lo ? quick_lo_word : quick_hi_word};
      end
      if (quick_valid & quick_complete & ~quick_any & (need_lo | need_hi) & ~fetch_pending) begin
        fetch_valid <= 1'b1;
      end
      if (fetch_return[1]) begin
        word_valid <= 1'b1;
        word_tag <= fetch_tag;
      end
    end
  end

  // last end word read
  always_ff @(posedge clk) begin
    if (fetch_return[1]) begin
      word_data <= read_data[fetch_sram];
    end
  end

  assign returned = read_data[sram];
  assign inner_hits = summary[sram] & inner_mask;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      state <= IDLE;
      client <= 1'b0;
      window <= 18'd0;
      lo_word <= 8'd0;
      hi_word <= 8'd0;
      lo_bit <= 6'd0;
      hi_bit <= 6'd0;
      inner_part <= 16'd0;
      inner_any <= 1'b0;
      lo_return <= 2'b00;
      hi_return <= 2'b00;
      found <= 1'b0;
      range_resp_valid <= 1'b0;
      range_any <= 1'b0;
      check_resp_valid <= 1'b0;
      check_any <= 1'b0;
    end else begin
      range_resp_valid <= 1'b0;
      check_resp_valid <= 1'b0;
      lo_return <= {lo_return[0], engine_read & (state == READ_LO)};
      hi_return <= {hi_return[0], engine_read & (state == READ_HI)};

      // summary test of the words strictly inside the range
      for (int i = 0; i < 16; i++) begin
        inner_part[i] <= |inner_hits[16*i +: 16];
      end
      inner_any <= |inner_part;

      if (lo_return[1]) begin
        found <= found | |(returned & lo_mask);
      end
      if (hi_return[1]) begin
        found <= found | |(returned & hi_mask);
      end

      case (state)
        IDLE: begin
          if (take) begin
            client <= ~range_complete;
            window <= take_lo[31:14];
            lo_word <= take_lo[13:6];
            hi_word <= take_hi[13:6];
            lo_bit <= take_lo[5:0];
            hi_bit <= take_hi[5:0];
            found <= 1'b0;
            state <= SETUP;
          end
        end

        SETUP: begin
          state <= READ_LO;
        end

        READ_LO: begin
          if (engine_read) begin
            if (lo_word == hi_word) begin
              state <= DRAIN;
            end else begin
              state <= READ_HI;
            end
          end
        end

        READ_HI: begin
          if (engine_read) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (lo_return == 2'b00 && hi_return == 2'b00) begin
            state <= IDLE;
            if (client) begin
              check_resp_valid <= 1'b1;
              check_any <= found | inner_any;
            end else begin
              range_resp_valid <= 1'b1;
              range_any <= found | inner_any;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // masks for the two end words and the inner words
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      inner_mask[i] <= (i > lo_word) && (i < hi_word);
    end
    for (int b = 0; b < 64; b++) begin
      lo_mask[b] <= (b >= lo_bit) && ((lo_word != hi_word) || (b <= hi_bit));
      hi_mask[b] <= b <= hi_bit;
    end
  end

  // selection-vector SRAMs
  for (genvar s = 0; s < 2; s++) begin : g_ram
    logic read_en;
    logic [7:0] read_addr;

    assign read_en = (align_read & (align_sram == s)) | (engine_read & (sram == s)) | (fetch_read & (fetch_sram == s));
    always_comb begin
      if (align_read & (align_sram == s)) begin
        read_addr = align_addr;
      end else if (engine_read & (sram == s)) begin
        read_addr = engine_addr;
      end else begin
        read_addr = fetch_tag[7:0];
      end
    end

    lmf_sv_ram u_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write_en  (write_en[s]),
      .write_addr(write_addr[s]),
      .write_data(write_data[s]),
      .read_en   (read_en),
      .read_addr (read_addr),
      .read_data (read_data[s])
    );
  end

endmodule
