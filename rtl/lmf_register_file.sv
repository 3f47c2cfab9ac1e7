module lmf_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        armed,
  output logic [1:0]  answer_status,
  output logic [31:0] answer_data,
  input  logic [1:0]  filter_state,
  input  logic        load_pending,
  input  logic        load_done,
  input  logic        load_error,
  input  logic        group_retired,
  input  logic [3:0]  lane_fetch,
  input  logic [3:0]  lane_skip,
  input  logic [3:0]  lane_beat,
  input  logic [3:0]  lane_stale,
  input  logic [3:0]  lane_error,
  output logic [3:0][1:0] role,
  output logic [1:0]  rowpos_lane,
  output logic [3:0]  scan_id,
  output logic        scan_start,
  output logic        cfg_start
);

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] REFUSED = 2'd2;
  localparam logic [1:0] SCANNING = 2'd3;

  logic               request_seen;
  logic [1:0]         released;
  logic               service;
  logic               scanning;
  logic [2:0]         key_count;
  logic               one_key;
  logic [7:0]         roles;
  logic               status_load_error;
  logic               status_error;
  logic               status_stale;
  logic [31:0]        read_value;
  logic [1:0]         status;
  logic               write_config;
  logic               write_status;
  logic [3:0][31:0]   fetched;
  logic [3:0][31:0]   skipped;
  logic [3:0][31:0]   beats;
  logic [31:0]        probes;
  logic [31:0]        loads;

  lmf_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  // after a reset the old request must be seen withdrawn before a new one is served
  // The synchronizer keeps sampling through a reset, and a request that rises as the reset
  // asserts can resolve low in its first stage. Armed waits two edges after the release, so
  // that only a sample taken out of reset can set it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      released <= '0;
    end else begin
      released <= {released[0], 1'b1};
      if (released[1] && !request_seen) begin
        armed <= 1'b1;
      end
      if (service) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign service = request_seen & armed & ~acknowledge;
  assign scanning = filter_state == SCANNING;

  // register access
  always_comb begin
    key_count = '0;
    for (int n = 0; n < 4; n++) begin
      key_count = key_count + {2'b00, role[n] == 2'd2};
    end
  end

  assign one_key = key_count == 3'd1;

  always_comb begin
    status = DONE;
    write_config = 1'b0;
    write_status = 1'b0;
    scan_start = 1'b0;
    read_value = '0;
    case (request_address)
      8'h01: begin
        read_value = {16'd0, scan_id, 2'd0, rowpos_lane, roles};
        if (request_write) begin
          status = scanning ? REFUSED : DONE;
          write_config = service & ~scanning;
        end
      end
      8'h02: begin
        if (request_write && (scanning || (request_data[0] && !(filter_state == 2'd2 && one_key && !load_pending)))) begin
          status = REFUSED;
        end
        scan_start = service & request_write & request_data[0] & (status == DONE);
      end
      8'h03: begin
        read_value = {25'd0, status_stale, status_error, status_load_error, 1'b0, scanning, filter_state};
        write_status = service & request_write;
      end
      8'h10, 8'h11, 8'h12, 8'h13: begin
        read_value = fetched[request_address[1:0]];
      end
      8'h14, 8'h15, 8'h16, 8'h17: begin
        read_value = skipped[request_address[1:0]];
      end
      8'h18, 8'h19, 8'h1a, 8'h1b: begin
        read_value = beats[request_address[1:0]];
      end
      8'h20: begin
        read_value = probes;
      end
      8'h21: begin
        read_value = loads;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (service) begin
      answer_status <= status;
      answer_data <= request_write ? 32'd0 : read_value;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      roles <= '0;
      rowpos_lane <= '0;
      scan_id <= '0;
      cfg_start <= 1'b0;
    end else begin
      if (write_config) begin
        roles <= request_data[7:0];
        rowpos_lane <= request_data[9:8];
        scan_id <= request_data[15:12];
      end
      cfg_start <= scan_start;
    end
  end

  assign role = roles;

  // sticky status, where a new event wins over its clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_load_error <= 1'b0;
      status_error <= 1'b0;
      status_stale <= 1'b0;
    end else begin
      status_load_error <= load_error | (status_load_error & ~(write_status & request_data[4]));
      status_error <= (|lane_error) | (status_error & ~(write_status & request_data[5]));
      status_stale <= (|lane_stale) | (status_stale & ~(write_status & request_data[6]));
    end
  end

  // counters
  for (genvar n = 0; n < 4; n++) begin : g_lane_count
    lmf_event_counter u_fetched (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (scan_start),
      .increment(lane_fetch[n]),
      .value    (fetched[n])
    );

    lmf_event_counter u_skipped (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (scan_start),
      .increment(lane_skip[n]),
      .value    (skipped[n])
    );

    lmf_event_counter u_beats (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (scan_start),
      .increment(lane_beat[n]),
      .value    (beats[n])
    );
  end

  lmf_event_counter u_probes (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (scan_start),
    .increment(group_retired),
    .value    (probes)
  );

  lmf_event_counter u_loads (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (scan_start),
    .increment(load_done),
    .value    (loads)
  );

endmodule
