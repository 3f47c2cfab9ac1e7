`timescale 1ps / 1ps

module register_race_tb;

  localparam int CORE_HALF_PS = 500;
  localparam int RING_HALF_PS = 5000;
  localparam int RING_LEAD_PS = 300;
  localparam int FALL_PS = 50;
  localparam int PULSE_PS = 150;
  localparam logic [7:0] CONFIG = 8'h01;
  localparam logic [31:0] WRITTEN = 32'h0000_B002;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_F3FF;
  localparam int DONE = 0;
  localparam int NOT_READY = 1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  logic [3:0] page_tready;
  logic [3:0] pidx_tready;
  logic [3:0] fetch_tvalid;
  logic [3:0][32:0] fetch_tdata;
  logic bf_load_tready;
  logic [3:0] surv_tvalid;
  logic [3:0] surv_tlast;
  logic [3:0][31:0] surv_tkeep;
  logic [3:0][255:0] surv_tdata;
  logic rowpos_tvalid;
  logic rowpos_tlast;
  logic [15:0] rowpos_tkeep;
  logic [127:0] rowpos_tdata;
  logic [29:0] scan_out;

  // each ring edge comes RING_LEAD_PS before a core edge
  always #(CORE_HALF_PS) core_clk = ~core_clk;

  initial begin
    #(CORE_HALF_PS - RING_LEAD_PS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS);
      ring_clk = 1'b0;
      #(RING_HALF_PS);
    end
  end

  lmf_slice u_slice (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .dma0_page_tdata  (256'd0),
    .dma0_page_tvalid (1'b0),
    .dma0_page_tready (page_tready[0]),
    .dma0_page_tlast  (1'b0),
    .dma0_page_tuser  (5'd0),
    .dma0_pidx_tdata  (128'd0),
    .dma0_pidx_tvalid (1'b0),
    .dma0_pidx_tready (pidx_tready[0]),
    .dma0_fetch_tdata (fetch_tdata[0]),
    .dma0_fetch_tvalid(fetch_tvalid[0]),
    .dma0_fetch_tready(1'b1),
    .dma1_page_tdata  (256'd0),
    .dma1_page_tvalid (1'b0),
    .dma1_page_tready (page_tready[1]),
    .dma1_page_tlast  (1'b0),
    .dma1_page_tuser  (5'd0),
    .dma1_pidx_tdata  (128'd0),
    .dma1_pidx_tvalid (1'b0),
    .dma1_pidx_tready (pidx_tready[1]),
    .dma1_fetch_tdata (fetch_tdata[1]),
    .dma1_fetch_tvalid(fetch_tvalid[1]),
    .dma1_fetch_tready(1'b1),
    .dma2_page_tdata  (256'd0),
    .dma2_page_tvalid (1'b0),
    .dma2_page_tready (page_tready[2]),
    .dma2_page_tlast  (1'b0),
    .dma2_page_tuser  (5'd0),
    .dma2_pidx_tdata  (128'd0),
    .dma2_pidx_tvalid (1'b0),
    .dma2_pidx_tready (pidx_tready[2]),
    .dma2_fetch_tdata (fetch_tdata[2]),
    .dma2_fetch_tvalid(fetch_tvalid[2]),
    .dma2_fetch_tready(1'b1),
    .dma3_page_tdata  (256'd0),
    .dma3_page_tvalid (1'b0),
    .dma3_page_tready (page_tready[3]),
    .dma3_page_tlast  (1'b0),
    .dma3_page_tuser  (5'd0),
    .dma3_pidx_tdata  (128'd0),
    .dma3_pidx_tvalid (1'b0),
    .dma3_pidx_tready (pidx_tready[3]),
    .dma3_fetch_tdata (fetch_tdata[3]),
    .dma3_fetch_tvalid(fetch_tvalid[3]),
    .dma3_fetch_tready(1'b1),
    .bf_load_tdata    (256'd0),
    .bf_load_tvalid   (1'b0),
    .bf_load_tready   (bf_load_tready),
    .bf_load_tlast    (1'b0),
    .op0_surv_tdata   (surv_tdata[0]),
    .op0_surv_tkeep   (surv_tkeep[0]),
    .op0_surv_tlast   (surv_tlast[0]),
    .op0_surv_tvalid  (surv_tvalid[0]),
    .op0_surv_tready  (1'b1),
    .op1_surv_tdata   (surv_tdata[1]),
    .op1_surv_tkeep   (surv_tkeep[1]),
    .op1_surv_tlast   (surv_tlast[1]),
    .op1_surv_tvalid  (surv_tvalid[1]),
    .op1_surv_tready  (1'b1),
    .op2_surv_tdata   (surv_tdata[2]),
    .op2_surv_tkeep   (surv_tkeep[2]),
    .op2_surv_tlast   (surv_tlast[2]),
    .op2_surv_tvalid  (surv_tvalid[2]),
    .op2_surv_tready  (1'b1),
    .op3_surv_tdata   (surv_tdata[3]),
    .op3_surv_tkeep   (surv_tkeep[3]),
    .op3_surv_tlast   (surv_tlast[3]),
    .op3_surv_tvalid  (surv_tvalid[3]),
    .op3_surv_tready  (1'b1),
    .op_rowpos_tdata  (rowpos_tdata),
    .op_rowpos_tkeep  (rowpos_tkeep),
    .op_rowpos_tlast  (rowpos_tlast),
    .op_rowpos_tvalid (rowpos_tvalid),
    .op_rowpos_tready (1'b1),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (30'd0),
    .scan_out         (scan_out)
  );

  // verdict, printed last
  int errors = 0;
  string verdict = "REGISTER RACE FAIL: no verdict";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  final $display("%s", verdict);

  // ring host
  logic [47:0] answer;
  int answer_flits = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1 && answer_flits < 3) begin
      answer = {answer[31:0], ring_out_data};
      answer_flits++;
    end
  end

  task automatic ring_send(input logic write, input logic [7:0] address, input logic [31:0] data);
    answer_flits = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data = data[31:16];
    @(negedge ring_clk);
    ring_in_data = data[15:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_answer(input logic [7:0] address, output int status, output logic [31:0] data);
    for (int wait_cycles = 0; wait_cycles < 200 && answer_flits < 3; wait_cycles++)
      @(negedge ring_clk);
    status = -1;
    data = 'x;
    if (answer_flits < 3)
      fail($sformatf("no answer to a request to register %02h", address));
    else if (answer[47:46] !== 2'b10 || answer[39:32] !== address)
      fail($sformatf("answer %012h to a request to register %02h", answer, address));
    else begin
      status = answer[45:40];
      data = answer[31:0];
    end
  endtask

  // not ready is a legal answer while the core side waits to see an old request withdrawn
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                             output int status, output logic [31:0] rdata);
    status = NOT_READY;
    for (int attempt = 0; attempt < 8 && status == NOT_READY; attempt++) begin
      ring_send(write, address, wdata);
      ring_answer(address, status, rdata);
    end
  endtask

  // accesses served by the core side after the reset
  bit counting = 0;
  int served = 0;

  always @(posedge core_clk) begin
    if (counting && u_slice.u_registers.rst_n && u_slice.u_registers.service)
      served++;
  end

  // a CONFIG write whose request rises at a ring edge just before a core reset pulse that
  // holds no core_clk edge, optionally with the request synchronizer's first stage resolved
  // to the old value at the first core_clk edge after the assertion
  task automatic write_across_reset(input bit stale);
    int status;
    logic [31:0] data;
    logic sampled;
    string what;

    what = stale ? "first stage resolved to the old request" : "nothing forced";
    served = 0;
    fork
      ring_send(1'b1, CONFIG, WRITTEN);
      begin
        @(posedge u_slice.u_ring.request);
        #(FALL_PS);
        core_rst_n = 1'b0;
        counting = 1;
        #(PULSE_PS);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        #10;
        sampled = u_slice.u_registers.u_request_sync.stage1;
        if (stale) begin
          force u_slice.u_registers.u_request_sync.stage1 = 1'b0;
          #(CORE_HALF_PS);
          release u_slice.u_registers.u_request_sync.stage1;
        end
      end
    join

    ring_answer(CONFIG, status, data);
    repeat (4) @(negedge ring_clk);
    counting = 0;
    $display("%s: first stage took %b, write answered %0d, %0d accesses served after the reset",
             what, sampled, status, served);
    if (sampled !== 1'b1)
      fail($sformatf("%s: the request was not at the synchronizer at the first core_clk edge of the reset", what));
    if (status != NOT_READY)
      fail($sformatf("%s: CONFIG write cut by a core reset answered %0d, expected not ready", what, status));
    if (status == NOT_READY && served != 0)
      fail($sformatf("%s: %0d accesses served after the reset while the ring answered not ready", what, served));

    ring_access(1'b0, CONFIG, '0, status, data);
    if (status != DONE)
      fail($sformatf("%s: CONFIG read after the reset answered %0d", what, status));
    else if ((data & CONFIG_MASK) !== 32'd0)
      fail($sformatf("%s: CONFIG reads %08h after the reset, expected 0", what, data));

    // the handshake still serves once the old request is gone
    ring_access(1'b1, CONFIG, 32'h0000_A3E4, status, data);
    if (status != DONE)
      fail($sformatf("%s: CONFIG write after the reset answered %0d", what, status));
    ring_access(1'b0, CONFIG, '0, status, data);
    if (status != DONE || (data & CONFIG_MASK) !== 32'h0000_A3E4)
      fail($sformatf("%s: CONFIG read back answered %0d with %08h, expected %08h", what, status, data, 32'h0000_A3E4));
  endtask

  // A CONFIG write that waits in START while the node's sample of the acknowledge still shows
  // the access before it, across a core reset of three core cycles that the node's samples of
  // the reset and of armed miss, as samples that resolve at different edges can. The samples are
  // forced, because zero-delay simulation resolves every synchronizer at the first edge.
  task automatic start_across_reset();
    int status;
    logic [31:0] data;
    logic [2:0] waited;

    // the synchronizer's outputs, acknowledge, armed and the core reset, all held high
    served = 0;
    force u_slice.u_ring.u_core_sync.stage2 = 3'b111;
    ring_send(1'b1, CONFIG, WRITTEN);
    repeat (2) @(negedge ring_clk);
    waited = u_slice.u_ring.state;
    #(FALL_PS);
    core_rst_n = 1'b0;
    counting = 1;
    #(6 * CORE_HALF_PS);
    core_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    release u_slice.u_ring.u_core_sync.stage2;

    ring_answer(CONFIG, status, data);
    repeat (4) @(negedge ring_clk);
    counting = 0;
    $display("access waiting in START: state %0d before the reset, write answered %0d, %0d accesses served after the reset",
             waited, status, served);
    if (waited != 3'd1)
      fail($sformatf("the write waited in state %0d, not in START", waited));
    if (status != NOT_READY)
      fail($sformatf("CONFIG write waiting in START across a core reset answered %0d, expected not ready", status));
    if (served != 0)
      fail($sformatf("%0d accesses served after a core reset that a waiting write crossed", served));

    ring_access(1'b0, CONFIG, '0, status, data);
    if (status != DONE)
      fail($sformatf("START: CONFIG read after the reset answered %0d", status));
    else if ((data & CONFIG_MASK) !== 32'd0)
      fail($sformatf("START: CONFIG reads %08h after the reset, expected 0", data));
  endtask

  initial begin
    #(5 * CORE_HALF_PS + 200);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(3 * CORE_HALF_PS / 5);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    write_across_reset(1'b0);
    write_across_reset(1'b1);
    start_across_reset();

    if (errors == 0)
      verdict = "REGISTER RACE PASS";
    else
      verdict = $sformatf("REGISTER RACE FAIL: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "register race failed");
    $finish;
  end

  initial begin
    #(400 * 2 * RING_HALF_PS);
    verdict = "REGISTER RACE FAIL: time-out";
    $fatal(1, "register race timed out");
  end

endmodule
