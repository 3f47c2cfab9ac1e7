module lmf_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        armed,
  input  logic [1:0]  answer_status,
  input  logic [31:0] answer_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] SEND0 = 3'd3;
  localparam logic [2:0] SEND1 = 3'd4;
  localparam logic [2:0] SEND2 = 3'd5;
  localparam logic [2:0] TAKEN = 3'd6;

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] NOT_READY = 2'd1;
  localparam logic [1:0] BAD_ADDRESS = 2'd3;

  logic        listening;
  logic        flit;
  logic [1:0]  position;
  logic        request_flit;
  logic        addressed;
  logic        taking;
  logic        accepted;
  logic        consume;
  logic        forward;
  logic [15:0] forward_data;
  logic        message_end;
  logic [2:0]  state;
  logic        acknowledge_seen;
  logic        armed_seen;
  logic        core_rst_n_seen;
  logic        interrupted;
  logic        local_address;
  logic        core_address;
  logic [1:0]  result_status;
  logic [31:0] result_data;
  logic        out_valid_q;
  logic [15:0] out_data_q;

  // the core reset asserts asynchronously, so START takes a synchronized copy
  lmf_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk     (clk),
    .async_in({acknowledge, armed, core_rst_n}),
    .sync_out({acknowledge_seen, armed_seen, core_rst_n_seen})
  );

  // framing, ignoring input after a ring reset until the ring has been idle
  // a second request for this node while it is busy is taken off the ring and dropped, since
  // the host keeps only one request outstanding
  assign flit = listening & ring_in_valid;
  assign request_flit = ~ring_in_data[15];
  assign addressed = (position == 2'd0) & request_flit & (ring_in_data[13:8] == 6'd0);
  assign consume = (position == 2'd0) ? addressed : taking;
  assign forward = flit & ~consume;
  assign forward_data = ((position == 2'd0) & request_flit) ? {ring_in_data[15:14], ring_in_data[13:8] - 6'd1, ring_in_data[7:0]} : ring_in_data;
  assign message_end = flit & taking & accepted & (position == 2'd2);

  // the node keeps watching the input through its reset, so a flit in the first cycle after
  // the release starts a message when the ring was idle in the reset's last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      listening <= ~ring_in_valid;
      position <= '0;
      taking <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        listening <= 1'b1;
      end
      if (!flit || position == 2'd2) begin
        position <= '0;
        taking <= 1'b0;
        accepted <= 1'b0;
      end else begin
        position <= position + 2'd1;
        if (position == 2'd0) begin
          taking <= addressed;
          accepted <= addressed & (state == IDLE);
        end
      end
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (flit & (position == 2'd0) & addressed & (state == IDLE)) begin
      request_write <= ring_in_data[14];
      request_address <= ring_in_data[7:0];
    end
    if (flit & taking & accepted & (position == 2'd1)) begin
      request_data[31:16] <= ring_in_data;
    end
    if (message_end) begin
      request_data[15:0] <= ring_in_data;
    end
  end

  // address classes
  always_comb begin
    local_address = request_address == 8'h00;
    case (request_address)
      8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1a, 8'h1b, 8'h20, 8'h21: begin
        core_address = 1'b1;
      end
      default: begin
        core_address = 1'b0;
      end
    endcase
  end

  // access and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      interrupted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (message_end) begin
            state <= START;
          end
        end
        START: begin
          if (local_address) begin
            result_status <= DONE;
            result_data <= request_write ? 32'd0 : 32'h4C4D0001;
            state <= SEND0;
          end else if (!core_address) begin
            result_status <= BAD_ADDRESS;
            result_data <= '0;
            state <= SEND0;
          end else if (interrupted || !core_rst_n_seen || !armed_seen) begin
            result_status <= NOT_READY;
            result_data <= '0;
            state <= SEND0;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!request) begin
            result_status <= NOT_READY;
            result_data <= '0;
            state <= SEND0;
          end else if (acknowledge_seen) begin
            result_status <= answer_status;
            result_data <= answer_data;
            state <= TAKEN;
          end
        end
        TAKEN: begin
          request <= 1'b0;
          if (!request) begin
            result_status <= NOT_READY;
            result_data <= '0;
          end
          state <= SEND0;
        end
        SEND0: begin
          if (!forward) begin
            state <= SEND1;
          end
        end
        SEND1: begin
          state <= SEND2;
        end
        SEND2: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // A request must not be raised or held into a core reset, or the core side could take
      // it once out of reset. Only request and interrupted sample the raw reset, and the answer
      // follows them. WAIT answers not ready once request has fallen without an acknowledge,
      // and TAKEN when it fell at the edge that took the acknowledge. An access that waits in
      // START across a reset is answered not ready from interrupted, because the synchronized
      // copies of the reset, armed and acknowledge can resolve at different edges.
      if (!core_rst_n) begin
        request <= 1'b0;
      end
      if (state == IDLE) begin
        interrupted <= ~core_rst_n;
      end else if (state == START) begin
        interrupted <= interrupted | ~core_rst_n;
      end
    end
  end

  // output register, one cycle behind the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= forward | (state == SEND0 & ~forward) | (state == SEND1) | (state == SEND2);
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SEND0: begin
        out_data_q <= forward ? forward_data : {2'b10, 4'd0, result_status, request_address};
      end
      SEND1: begin
        out_data_q <= result_data[31:16];
      end
      SEND2: begin
        out_data_q <= result_data[15:0];
      end
      default: begin
        out_data_q <= forward_data;
      end
    endcase
  end

  assign ring_out_valid = out_valid_q & rst_n;
  assign ring_out_data = out_data_q;

endmodule
