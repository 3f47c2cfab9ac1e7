module lmf_slice (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [255:0] dma0_page_tdata,
  input  logic         dma0_page_tvalid,
  output logic         dma0_page_tready,
  input  logic         dma0_page_tlast,
  input  logic [4:0]   dma0_page_tuser,
  input  logic [127:0] dma0_pidx_tdata,
  input  logic         dma0_pidx_tvalid,
  output logic         dma0_pidx_tready,
  output logic [32:0]  dma0_fetch_tdata,
  output logic         dma0_fetch_tvalid,
  input  logic         dma0_fetch_tready,
  input  logic [255:0] dma1_page_tdata,
  input  logic         dma1_page_tvalid,
  output logic         dma1_page_tready,
  input  logic         dma1_page_tlast,
  input  logic [4:0]   dma1_page_tuser,
  input  logic [127:0] dma1_pidx_tdata,
  input  logic         dma1_pidx_tvalid,
  output logic         dma1_pidx_tready,
  output logic [32:0]  dma1_fetch_tdata,
  output logic         dma1_fetch_tvalid,
  input  logic         dma1_fetch_tready,
  input  logic [255:0] dma2_page_tdata,
  input  logic         dma2_page_tvalid,
  output logic         dma2_page_tready,
  input  logic         dma2_page_tlast,
  input  logic [4:0]   dma2_page_tuser,
  input  logic [127:0] dma2_pidx_tdata,
  input  logic         dma2_pidx_tvalid,
  output logic         dma2_pidx_tready,
  output logic [32:0]  dma2_fetch_tdata,
  output logic         dma2_fetch_tvalid,
  input  logic         dma2_fetch_tready,
  input  logic [255:0] dma3_page_tdata,
  input  logic         dma3_page_tvalid,
  output logic         dma3_page_tready,
  input  logic         dma3_page_tlast,
  input  logic [4:0]   dma3_page_tuser,
  input  logic [127:0] dma3_pidx_tdata,
  input  logic         dma3_pidx_tvalid,
  output logic         dma3_pidx_tready,
  output logic [32:0]  dma3_fetch_tdata,
  output logic         dma3_fetch_tvalid,
  input  logic         dma3_fetch_tready,
  input  logic [255:0] bf_load_tdata,
  input  logic         bf_load_tvalid,
  output logic         bf_load_tready,
  input  logic         bf_load_tlast,
  output logic [255:0] op0_surv_tdata,
  output logic [31:0]  op0_surv_tkeep,
  output logic         op0_surv_tlast,
  output logic         op0_surv_tvalid,
  input  logic         op0_surv_tready,
  output logic [255:0] op1_surv_tdata,
  output logic [31:0]  op1_surv_tkeep,
  output logic         op1_surv_tlast,
  output logic         op1_surv_tvalid,
  input  logic         op1_surv_tready,
  output logic [255:0] op2_surv_tdata,
  output logic [31:0]  op2_surv_tkeep,
  output logic         op2_surv_tlast,
  output logic         op2_surv_tvalid,
  input  logic         op2_surv_tready,
  output logic [255:0] op3_surv_tdata,
  output logic [31:0]  op3_surv_tkeep,
  output logic         op3_surv_tlast,
  output logic         op3_surv_tvalid,
  input  logic         op3_surv_tready,
  output logic [127:0] op_rowpos_tdata,
  output logic [15:0]  op_rowpos_tkeep,
  output logic         op_rowpos_tlast,
  output logic         op_rowpos_tvalid,
  input  logic         op_rowpos_tready,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [29:0]  scan_in,
  output logic [29:0]  scan_out
);

  localparam int R = lmf_build_pkg::DECODE_ROWS;

  logic core_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_n;
  logic [3:0] lane_reset_n;

  logic [3:0][255:0]     page_tdata;
  logic [3:0]            page_tvalid;
  logic [3:0]            page_tready;
  logic [3:0]            page_tlast;
  logic [3:0][4:0]       page_tuser;
  logic [3:0][127:0]     pidx_tdata;
  logic [3:0]            pidx_tvalid;
  logic [3:0]            pidx_tready;
  logic [3:0][32:0]      fetch_tdata;
  logic [3:0]            fetch_tvalid;
  logic [3:0]            fetch_tready;
  logic [3:0][288:0]     surv_out;
  logic [3:0]            surv_out_valid;
  logic [3:0]            surv_out_ready;
  logic [3:0]            surv_idle;

  logic [3:0][261:0]     lane_page;
  logic [3:0]            lane_page_tvalid;
  logic [3:0]            lane_page_tready;
  logic [3:0][108:0]     lane_pidx_tdata;
  logic [3:0]            lane_pidx_tvalid;
  logic [3:0]            lane_pidx_tready;
  logic [3:0][32:0]      lane_fetch_tdata;
  logic [3:0]            lane_fetch_tvalid;
  logic [3:0]            lane_fetch_tready;
  logic [3:0][255:0]     lane_surv_tdata;
  logic [3:0][31:0]      lane_surv_tkeep;
  logic [3:0]            lane_surv_tlast;
  logic [3:0]            lane_surv_tvalid;
  logic [3:0]            lane_surv_tready;
  logic [3:0][127:0]     lane_rowpos_tdata;
  logic [3:0][15:0]      lane_rowpos_tkeep;
  logic [3:0]            lane_rowpos_tlast;
  logic [3:0]            lane_rowpos_tvalid;
  logic [3:0]            lane_rowpos_tready;
  logic [3:0]            lane_probe_valid;
  logic [3:0]            lane_probe_ready;
  logic [3:0][1:0]       lane_probe_kind;
  logic [3:0][3:0]       lane_probe_count;
  logic [3:0][13:0]      lane_probe_offset;
  logic [3:0]            lane_probe_last;
  logic [3:0][49*R-1:0]  lane_probe_hash;
  logic [3:0][R-1:0]     lane_probe_bits;
  logic [3:0]            stat_release;
  logic [3:0]            stat_done;
  logic [3:0]            stat_error;
  logic [3:0]            stat_fetch;
  logic [3:0]            stat_skip;
  logic [3:0]            stat_beat;
  logic [3:0]            stat_stale;
  logic [3:0]            lane_release;
  logic [3:0]            lane_done;
  logic [3:0]            lane_error;
  logic [3:0]            lane_fetch;
  logic [3:0]            lane_skip;
  logic [3:0]            lane_beat;
  logic [3:0]            lane_stale;
  logic [3:0][1:0]       lane_role;
  logic [3:0]            lane_rowpos;

  logic [3:0][1:0]       role;
  logic [1:0]            rowpos_lane;
  logic [3:0]            scan_id;
  logic                  scan_start;
  logic                  cfg_start;
  logic [3:0]            key_lane;
  logic [3:0]            value_lane;

  logic [144:0]          rowpos_select;
  logic                  rowpos_select_valid;
  logic                  rowpos_ready;
  logic [144:0]          rowpos_out;
  logic                  rowpos_idle;

  logic                  admit;
  logic                  group_fresh;
  logic [1:0]            group_kind;
  logic [3:0]            group_count;
  logic [13:0]           group_offset;
  logic                  group_last;
  logic [49*R-1:0]       group_hash;
  logic [R-1:0]          group_bits;
  logic [7:0][R-1:0]     group_bank;
  logic [R-1:0][45:0]    probe_entry;

  logic [7:0][R-1:0]     queue_full;
  logic [7:0]            queue_empty;
  logic [7:0]            read_valid;
  logic [7:0][5:0]       read_word;
  logic [7:0][39:0]      read_position;
  logic [7:0][3:0]       read_slot;
  logic [7:0][2:0]       read_index;
  logic [7:0]            result_valid;
  logic [7:0]            result_pass;
  logic [7:0][3:0]       result_slot;
  logic [7:0][2:0]       result_index;

  logic [1:0]            filter_state;
  logic                  load_pending;
  logic                  load_done;
  logic                  load_error;
  logic [7:0]            write_enable;
  logic [5:0]            write_word;
  logic [255:0]          write_data;

  logic [3:0]            rob_tail;
  logic                  rob_free;
  logic                  rob_empty;
  logic [3:0]            rob_head;
  logic                  head_complete;
  logic [1:0]            head_kind;
  logic [3:0]            head_count;
  logic [13:0]           head_offset;
  logic                  head_last;
  logic [R-1:0]          head_bits;
  logic                  retire;
  logic                  hold;
  logic                  released;
  logic                  window_complete;
  logic                  streams_idle;
  logic                  scan_end;

  logic                  sel_valid;
  logic                  sel_kind;
  logic [3:0]            sel_count;
  logic [13:0]           sel_offset;
  logic [R-1:0]          sel_bits;
  logic                  sel_done;
  logic                  sel_last;

  logic                  request;
  logic                  request_write;
  logic [7:0]            request_address;
  logic [31:0]           request_data;
  logic                  acknowledge;
  logic                  armed;
  logic [1:0]            answer_status;
  logic [31:0]           answer_data;

  // resets
  lmf_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  lmf_reset_sync u_core_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_ring_n)
  );

  lmf_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_n)
  );

  // each lane takes the core reset from its own register, one cycle after the top, so the
  // top's reset net stays off the lane pins and placement can put each copy at its lane.
  // Every port that a lane drives is also gated with the top's reset.
  for (genvar n = 0; n < 4; n++) begin : g_lane_reset
    logic reset_q;

    // keep stops synthesis from merging the four equal registers into one
    (* keep *)
    always_ff @(posedge core_clk) begin
      reset_q <= core_reset_n;
    end

    assign lane_reset_n[n] = test_mode ? core_reset_n : reset_q;
  end

  // west and east ports, where reserved entry bits 127:109 are not carried
  assign page_tdata[0] = dma0_page_tdata;
  assign page_tvalid[0] = dma0_page_tvalid;
  assign page_tlast[0] = dma0_page_tlast;
  assign page_tuser[0] = dma0_page_tuser;
  assign pidx_tdata[0] = dma0_pidx_tdata;
  assign pidx_tvalid[0] = dma0_pidx_tvalid;
  assign dma0_page_tready = page_tready[0];
  assign dma0_pidx_tready = pidx_tready[0];
  assign dma0_fetch_tdata = fetch_tdata[0];
  assign dma0_fetch_tvalid = fetch_tvalid[0];
  assign fetch_tready[0] = dma0_fetch_tready;
  assign {op0_surv_tlast, op0_surv_tkeep, op0_surv_tdata} = surv_out[0];
  assign op0_surv_tvalid = surv_out_valid[0];
  assign surv_out_ready[0] = op0_surv_tready;

  assign page_tdata[1] = dma1_page_tdata;
  assign page_tvalid[1] = dma1_page_tvalid;
  assign page_tlast[1] = dma1_page_tlast;
  assign page_tuser[1] = dma1_page_tuser;
  assign pidx_tdata[1] = dma1_pidx_tdata;
  assign pidx_tvalid[1] = dma1_pidx_tvalid;
  assign dma1_page_tready = page_tready[1];
  assign dma1_pidx_tready = pidx_tready[1];
  assign dma1_fetch_tdata = fetch_tdata[1];
  assign dma1_fetch_tvalid = fetch_tvalid[1];
  assign fetch_tready[1] = dma1_fetch_tready;
  assign {op1_surv_tlast, op1_surv_tkeep, op1_surv_tdata} = surv_out[1];
  assign op1_surv_tvalid = surv_out_valid[1];
  assign surv_out_ready[1] = op1_surv_tready;

  assign page_tdata[2] = dma2_page_tdata;
  assign page_tvalid[2] = dma2_page_tvalid;
  assign page_tlast[2] = dma2_page_tlast;
  assign page_tuser[2] = dma2_page_tuser;
  assign pidx_tdata[2] = dma2_pidx_tdata;
  assign pidx_tvalid[2] = dma2_pidx_tvalid;
  assign dma2_page_tready = page_tready[2];
  assign dma2_pidx_tready = pidx_tready[2];
  assign dma2_fetch_tdata = fetch_tdata[2];
  assign dma2_fetch_tvalid = fetch_tvalid[2];
  assign fetch_tready[2] = dma2_fetch_tready;
  assign {op2_surv_tlast, op2_surv_tkeep, op2_surv_tdata} = surv_out[2];
  assign op2_surv_tvalid = surv_out_valid[2];
  assign surv_out_ready[2] = op2_surv_tready;

  assign page_tdata[3] = dma3_page_tdata;
  assign page_tvalid[3] = dma3_page_tvalid;
  assign page_tlast[3] = dma3_page_tlast;
  assign page_tuser[3] = dma3_page_tuser;
  assign pidx_tdata[3] = dma3_pidx_tdata;
  assign pidx_tvalid[3] = dma3_pidx_tvalid;
  assign dma3_page_tready = page_tready[3];
  assign dma3_pidx_tready = pidx_tready[3];
  assign dma3_fetch_tdata = fetch_tdata[3];
  assign dma3_fetch_tvalid = fetch_tvalid[3];
  assign fetch_tready[3] = dma3_fetch_tready;
  assign {op3_surv_tlast, op3_surv_tkeep, op3_surv_tdata} = surv_out[3];
  assign op3_surv_tvalid = surv_out_valid[3];
  assign surv_out_ready[3] = op3_surv_tready;

  // the page and entry streams go straight to the lanes, which register them at their west
  // edge, so a port accepts exactly what its lane accepts
  for (genvar n = 0; n < 4; n++) begin : g_port
    assign lane_page[n] = {page_tuser[n], page_tlast[n], page_tdata[n]};
    assign lane_page_tvalid[n] = page_tvalid[n];
    assign page_tready[n] = lane_page_tready[n] & core_reset_n;
    assign lane_pidx_tdata[n] = pidx_tdata[n][108:0];
    assign lane_pidx_tvalid[n] = pidx_tvalid[n];
    assign pidx_tready[n] = lane_pidx_tready[n] & core_reset_n;

    // the lane wants fetch_tready early in the cycle, so it comes from a register here
    lmf_skid_buffer #(
      .WIDTH(33)
    ) u_fetch (
      .clk      (core_clk),
      .rst_n    (core_reset_n),
      .scan_en  (scan_en),
      .in_data  (lane_fetch_tdata[n]),
      .in_valid (lane_fetch_tvalid[n]),
      .in_ready (lane_fetch_tready[n]),
      .out_data (fetch_tdata[n]),
      .out_valid(fetch_tvalid[n]),
      .out_ready(fetch_tready[n])
    );

    lmf_output_stage #(
      .WIDTH(289)
    ) u_surv (
      .clk      (core_clk),
      .rst_n    (core_reset_n),
      .scan_en  (scan_en),
      .in_data  ({lane_surv_tlast[n], lane_surv_tkeep[n], lane_surv_tdata[n]}),
      .in_valid (lane_surv_tvalid[n]),
      .in_ready (lane_surv_tready[n]),
      .out_data (surv_out[n]),
      .out_valid(surv_out_valid[n]),
      .out_ready(surv_out_ready[n]),
      .idle     (surv_idle[n])
    );
  end

  // row positions from the configured lane
  always_comb begin
    rowpos_select = '0;
    rowpos_select_valid = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (lane_rowpos[n]) begin
        rowpos_select = {lane_rowpos_tlast[n], lane_rowpos_tkeep[n], lane_rowpos_tdata[n]};
        rowpos_select_valid = lane_rowpos_tvalid[n];
      end
    end
  end

  lmf_output_stage #(
    .WIDTH(145)
  ) u_rowpos (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .in_data  (rowpos_select),
    .in_valid (rowpos_select_valid),
    .in_ready (rowpos_ready),
    .out_data (rowpos_out),
    .out_valid(op_rowpos_tvalid),
    .out_ready(op_rowpos_tready),
    .idle     (rowpos_idle)
  );

  assign {op_rowpos_tlast, op_rowpos_tkeep, op_rowpos_tdata} = rowpos_out;
  assign lane_rowpos_tready = lane_rowpos & {4{rowpos_ready}};

  // lane configuration
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      key_lane[n] = role[n] == 2'd2;
      value_lane[n] = role[n] == 2'd1;
      lane_role[n] = (role[n] == 2'd3) ? 2'd0 : role[n];
      lane_rowpos[n] = rowpos_lane == 2'(n);
    end
  end

  lmf_lane u_lane0 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_reset_n[0]),
    .page_tdata   (lane_page[0][255:0]),
    .page_tvalid  (lane_page_tvalid[0]),
    .page_tready  (lane_page_tready[0]),
    .page_tlast   (lane_page[0][256]),
    .page_tuser   (lane_page[0][261:257]),
    .pidx_tdata   ({19'd0, lane_pidx_tdata[0]}),
    .pidx_tvalid  (lane_pidx_tvalid[0]),
    .pidx_tready  (lane_pidx_tready[0]),
    .fetch_tdata  (lane_fetch_tdata[0]),
    .fetch_tvalid (lane_fetch_tvalid[0]),
    .fetch_tready (lane_fetch_tready[0]),
    .surv_tdata   (lane_surv_tdata[0]),
    .surv_tkeep   (lane_surv_tkeep[0]),
    .surv_tlast   (lane_surv_tlast[0]),
    .surv_tvalid  (lane_surv_tvalid[0]),
    .surv_tready  (lane_surv_tready[0]),
    .rowpos_tdata (lane_rowpos_tdata[0]),
    .rowpos_tkeep (lane_rowpos_tkeep[0]),
    .rowpos_tlast (lane_rowpos_tlast[0]),
    .rowpos_tvalid(lane_rowpos_tvalid[0]),
    .rowpos_tready(lane_rowpos_tready[0]),
    .probe_valid  (lane_probe_valid[0]),
    .probe_ready  (lane_probe_ready[0]),
    .probe_kind   (lane_probe_kind[0]),
    .probe_count  (lane_probe_count[0]),
    .probe_offset (lane_probe_offset[0]),
    .probe_last   (lane_probe_last[0]),
    .probe_hash   (lane_probe_hash[0]),
    .probe_bits   (lane_probe_bits[0]),
    .sel_valid    (sel_valid),
    .sel_kind     (sel_kind),
    .sel_count    (sel_count),
    .sel_offset   (sel_offset),
    .sel_bits     (sel_bits),
    .sel_done     (sel_done),
    .sel_last     (sel_last),
    .cfg_role     (lane_role[0]),
    .cfg_rowpos   (lane_rowpos[0]),
    .cfg_scan_id  (scan_id),
    .cfg_start    (cfg_start),
    .stat_release (stat_release[0]),
    .stat_done    (stat_done[0]),
    .stat_error   (stat_error[0]),
    .stat_fetch   (stat_fetch[0]),
    .stat_skip    (stat_skip[0]),
    .stat_beat    (stat_beat[0]),
    .stat_stale   (stat_stale[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  lmf_lane u_lane1 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_reset_n[1]),
    .page_tdata   (lane_page[1][255:0]),
    .page_tvalid  (lane_page_tvalid[1]),
    .page_tready  (lane_page_tready[1]),
    .page_tlast   (lane_page[1][256]),
    .page_tuser   (lane_page[1][261:257]),
    .pidx_tdata   ({19'd0, lane_pidx_tdata[1]}),
    .pidx_tvalid  (lane_pidx_tvalid[1]),
    .pidx_tready  (lane_pidx_tready[1]),
    .fetch_tdata  (lane_fetch_tdata[1]),
    .fetch_tvalid (lane_fetch_tvalid[1]),
    .fetch_tready (lane_fetch_tready[1]),
    .surv_tdata   (lane_surv_tdata[1]),
    .surv_tkeep   (lane_surv_tkeep[1]),
    .surv_tlast   (lane_surv_tlast[1]),
    .surv_tvalid  (lane_surv_tvalid[1]),
    .surv_tready  (lane_surv_tready[1]),
    .rowpos_tdata (lane_rowpos_tdata[1]),
    .rowpos_tkeep (lane_rowpos_tkeep[1]),
    .rowpos_tlast (lane_rowpos_tlast[1]),
    .rowpos_tvalid(lane_rowpos_tvalid[1]),
    .rowpos_tready(lane_rowpos_tready[1]),
    .probe_valid  (lane_probe_valid[1]),
    .probe_ready  (lane_probe_ready[1]),
    .probe_kind   (lane_probe_kind[1]),
    .probe_count  (lane_probe_count[1]),
    .probe_offset (lane_probe_offset[1]),
    .probe_last   (lane_probe_last[1]),
    .probe_hash   (lane_probe_hash[1]),
    .probe_bits   (lane_probe_bits[1]),
    .sel_valid    (sel_valid),
    .sel_kind     (sel_kind),
    .sel_count    (sel_count),
    .sel_offset   (sel_offset),
    .sel_bits     (sel_bits),
    .sel_done     (sel_done),
    .sel_last     (sel_last),
    .cfg_role     (lane_role[1]),
    .cfg_rowpos   (lane_rowpos[1]),
    .cfg_scan_id  (scan_id),
    .cfg_start    (cfg_start),
    .stat_release (stat_release[1]),
    .stat_done    (stat_done[1]),
    .stat_error   (stat_error[1]),
    .stat_fetch   (stat_fetch[1]),
    .stat_skip    (stat_skip[1]),
    .stat_beat    (stat_beat[1]),
    .stat_stale   (stat_stale[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  lmf_lane u_lane2 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_reset_n[2]),
    .page_tdata   (lane_page[2][255:0]),
    .page_tvalid  (lane_page_tvalid[2]),
    .page_tready  (lane_page_tready[2]),
    .page_tlast   (lane_page[2][256]),
    .page_tuser   (lane_page[2][261:257]),
    .pidx_tdata   ({19'd0, lane_pidx_tdata[2]}),
    .pidx_tvalid  (lane_pidx_tvalid[2]),
    .pidx_tready  (lane_pidx_tready[2]),
    .fetch_tdata  (lane_fetch_tdata[2]),
    .fetch_tvalid (lane_fetch_tvalid[2]),
    .fetch_tready (lane_fetch_tready[2]),
    .surv_tdata   (lane_surv_tdata[2]),
    .surv_tkeep   (lane_surv_tkeep[2]),
    .surv_tlast   (lane_surv_tlast[2]),
    .surv_tvalid  (lane_surv_tvalid[2]),
    .surv_tready  (lane_surv_tready[2]),
    .rowpos_tdata (lane_rowpos_tdata[2]),
    .rowpos_tkeep (lane_rowpos_tkeep[2]),
    .rowpos_tlast (lane_rowpos_tlast[2]),
    .rowpos_tvalid(lane_rowpos_tvalid[2]),
    .rowpos_tready(lane_rowpos_tready[2]),
    .probe_valid  (lane_probe_valid[2]),
    .probe_ready  (lane_probe_ready[2]),
    .probe_kind   (lane_probe_kind[2]),
    .probe_count  (lane_probe_count[2]),
    .probe_offset (lane_probe_offset[2]),
    .probe_last   (lane_probe_last[2]),
    .probe_hash   (lane_probe_hash[2]),
    .probe_bits   (lane_probe_bits[2]),
    .sel_valid    (sel_valid),
    .sel_kind     (sel_kind),
    .sel_count    (sel_count),
    .sel_offset   (sel_offset),
    .sel_bits     (sel_bits),
    .sel_done     (sel_done),
    .sel_last     (sel_last),
    .cfg_role     (lane_role[2]),
    .cfg_rowpos   (lane_rowpos[2]),
    .cfg_scan_id  (scan_id),
    .cfg_start    (cfg_start),
    .stat_release (stat_release[2]),
    .stat_done    (stat_done[2]),
    .stat_error   (stat_error[2]),
    .stat_fetch   (stat_fetch[2]),
    .stat_skip    (stat_skip[2]),
    .stat_beat    (stat_beat[2]),
    .stat_stale   (stat_stale[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  lmf_lane u_lane3 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_reset_n[3]),
    .page_tdata   (lane_page[3][255:0]),
    .page_tvalid  (lane_page_tvalid[3]),
    .page_tready  (lane_page_tready[3]),
    .page_tlast   (lane_page[3][256]),
    .page_tuser   (lane_page[3][261:257]),
    .pidx_tdata   ({19'd0, lane_pidx_tdata[3]}),
    .pidx_tvalid  (lane_pidx_tvalid[3]),
    .pidx_tready  (lane_pidx_tready[3]),
    .fetch_tdata  (lane_fetch_tdata[3]),
    .fetch_tvalid (lane_fetch_tvalid[3]),
    .fetch_tready (lane_fetch_tready[3]),
    .surv_tdata   (lane_surv_tdata[3]),
    .surv_tkeep   (lane_surv_tkeep[3]),
    .surv_tlast   (lane_surv_tlast[3]),
    .surv_tvalid  (lane_surv_tvalid[3]),
    .surv_tready  (lane_surv_tready[3]),
    .rowpos_tdata (lane_rowpos_tdata[3]),
    .rowpos_tkeep (lane_rowpos_tkeep[3]),
    .rowpos_tlast (lane_rowpos_tlast[3]),
    .rowpos_tvalid(lane_rowpos_tvalid[3]),
    .rowpos_tready(lane_rowpos_tready[3]),
    .probe_valid  (lane_probe_valid[3]),
    .probe_ready  (lane_probe_ready[3]),
    .probe_kind   (lane_probe_kind[3]),
    .probe_count  (lane_probe_count[3]),
    .probe_offset (lane_probe_offset[3]),
    .probe_last   (lane_probe_last[3]),
    .probe_hash   (lane_probe_hash[3]),
    .probe_bits   (lane_probe_bits[3]),
    .sel_valid    (sel_valid),
    .sel_kind     (sel_kind),
    .sel_count    (sel_count),
    .sel_offset   (sel_offset),
    .sel_bits     (sel_bits),
    .sel_done     (sel_done),
    .sel_last     (sel_last),
    .cfg_role     (lane_role[3]),
    .cfg_rowpos   (lane_rowpos[3]),
    .cfg_scan_id  (scan_id),
    .cfg_start    (cfg_start),
    .stat_release (stat_release[3]),
    .stat_done    (stat_done[3]),
    .stat_error   (stat_error[3]),
    .stat_fetch   (stat_fetch[3]),
    .stat_skip    (stat_skip[3]),
    .stat_beat    (stat_beat[3]),
    .stat_stale   (stat_stale[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  // A lane leaves reset two edges after the top, so after a reset pulse with no core_clk edge
  // inside it a lane can still send a status pulse from before the reset once the top's
  // registers run again. The lane's reset copy masks its status until the lane has caught up.
  assign lane_release = stat_release & lane_reset_n;
  assign lane_done = stat_done & lane_reset_n;
  assign lane_error = stat_error & lane_reset_n;
  assign lane_fetch = stat_fetch & lane_reset_n;
  assign lane_skip = stat_skip & lane_reset_n;
  assign lane_beat = stat_beat & lane_reset_n;
  assign lane_stale = stat_stale & lane_reset_n;

  // the top's own chains are stitched after synthesis
  assign scan_out[29:24] = '0;

  // probe crossbar
  lmf_probe_crossbar #(
    .DECODE_ROWS(R)
  ) u_crossbar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .key_lane        (key_lane),
    .lane_valid      (lane_probe_valid),
    .lane_ready      (lane_probe_ready),
    .lane_kind       (lane_probe_kind),
    .lane_count      (lane_probe_count),
    .lane_offset     (lane_probe_offset),
    .lane_last       (lane_probe_last),
    .lane_hash       (lane_probe_hash),
    .lane_bits       (lane_probe_bits),
    .queue_full      (queue_full),
    .rob_free        (rob_free),
    .admit           (admit),
    .group_fresh     (group_fresh),
    .group_kind      (group_kind),
    .group_count     (group_count),
    .group_offset    (group_offset),
    .group_last      (group_last),
    .group_hash      (group_hash),
    .group_bits      (group_bits),
    .group_bank      (group_bank)
  );

  // word address in hash bits 8:3, bit positions in 48:9
  always_comb begin
    for (int i = 0; i < R; i++) begin
      probe_entry[i] = group_hash[49*i+3 +: 46];
    end
  end

  // bank queues and filter banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    lmf_bank_queue #(
      .DECODE_ROWS(R)
    ) u_queue (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .admit        (admit),
      .probe_hit    (group_bank[b]),
      .probe_entry  (probe_entry),
      .slot         (rob_tail),
      .full         (queue_full[b]),
      .empty        (queue_empty[b]),
      .read_valid   (read_valid[b]),
      .read_word    (read_word[b]),
      .read_position(read_position[b]),
      .read_slot    (read_slot[b]),
      .read_index   (read_index[b])
    );

    lmf_filter_bank u_filter (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .read_valid   (read_valid[b]),
      .read_word    (read_word[b]),
      .read_position(read_position[b]),
      .read_slot    (read_slot[b]),
      .read_index   (read_index[b]),
      .write_enable (write_enable[b]),
      .write_word   (write_word),
      .write_data   (write_data),
      .result_valid (result_valid[b]),
      .result_pass  (result_pass[b]),
      .result_slot  (result_slot[b]),
      .result_index (result_index[b])
    );
  end

  // reorder buffer, window hold and broadcast
  lmf_reorder_buffer #(
    .DECODE_ROWS(R)
  ) u_reorder (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .admit        (admit),
    .group_kind   (group_kind),
    .group_count  (group_count),
    .group_offset (group_offset),
    .group_last   (group_last),
    .group_bits   (group_bits),
    .result_valid (result_valid),
    .result_pass  (result_pass),
    .result_slot  (result_slot),
    .result_index (result_index),
    .retire       (retire),
    .tail_slot    (rob_tail),
    .free         (rob_free),
    .empty        (rob_empty),
    .head_slot    (rob_head),
    .head_complete(head_complete),
    .head_kind    (head_kind),
    .head_count   (head_count),
    .head_offset  (head_offset),
    .head_last    (head_last),
    .head_bits    (head_bits)
  );

  lmf_window_hold u_window_hold (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .start          (cfg_start),
    .value_lane     (value_lane),
    .release_window (lane_release),
    .retire         (retire),
    .window_complete(window_complete),
    .head_kind      (head_kind),
    .hold           (hold),
    .released       (released)
  );

  assign retire = head_complete & ~hold;

  lmf_broadcast #(
    .DECODE_ROWS(R)
  ) u_broadcast (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .retire         (retire),
    .head_kind      (head_kind),
    .head_count     (head_count),
    .head_offset    (head_offset),
    .head_last      (head_last),
    .head_bits      (head_bits),
    .window_complete(window_complete),
    .sel_valid      (sel_valid),
    .sel_kind       (sel_kind),
    .sel_count      (sel_count),
    .sel_offset     (sel_offset),
    .sel_bits       (sel_bits),
    .sel_done       (sel_done),
    .sel_last       (sel_last)
  );

  // a scan ends once the last group is out and every value lane has closed its last window
  // and drained its streams, so no window of this scan can still be in use
  assign streams_idle = (&surv_idle) & rowpos_idle & ~(|lane_surv_tvalid) & ~(|lane_rowpos_tvalid);

  lmf_scan_end u_scan_end (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .start       (scan_start),
    .value_lane  (value_lane),
    .lane_done   (lane_done),
    .last_retire (retire & head_last),
    .released    (released),
    .streams_idle(streams_idle),
    .scan_end    (scan_end)
  );

  // filter loader
  lmf_filter_loader u_loader (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .load_tdata  (bf_load_tdata),
    .load_tvalid (bf_load_tvalid),
    .load_tready (bf_load_tready),
    .load_tlast  (bf_load_tlast),
    .scan_start  (scan_start),
    .scan_end    (scan_end),
    .state       (filter_state),
    .beat_pending(load_pending),
    .load_done   (load_done),
    .load_error  (load_error),
    .write_enable(write_enable),
    .write_word  (write_word),
    .write_data  (write_data)
  );

  // registers and ring
  lmf_register_file u_registers (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .armed          (armed),
    .answer_status  (answer_status),
    .answer_data    (answer_data),
    .filter_state   (filter_state),
    .load_pending   (load_pending),
    .load_done      (load_done),
    .load_error     (load_error),
    .group_retired  (retire),
    .lane_fetch     (lane_fetch),
    .lane_skip      (lane_skip),
    .lane_beat      (lane_beat),
    .lane_stale     (lane_stale),
    .lane_error     (lane_error),
    .role           (role),
    .rowpos_lane    (rowpos_lane),
    .scan_id        (scan_id),
    .scan_start     (scan_start),
    .cfg_start      (cfg_start)
  );

  lmf_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .core_rst_n     (core_reset_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .armed          (armed),
    .answer_status  (answer_status),
    .answer_data    (answer_data)
  );

  // probe latency
  // a group that passes the crossbar register at once into empty queues, with no two probes
  // on one bank and an empty reorder buffer, retires to the broadcast register five cycles
  // after the crossbar register took it, seven from the lane's output register to the lanes'
  logic            latency_idle;
  logic [3:0]      latency_valid;
  logic [3:0][3:0] latency_slot;

  always_comb begin
    latency_idle = rob_empty;
    for (int b = 0; b < 8; b++) begin
      if (group_bank[b] != '0) begin
        latency_idle = latency_idle & queue_empty[b] & ((group_bank[b] & (group_bank[b] - 1'b1)) == '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      latency_valid <= '0;
    end else begin
      latency_valid <= {latency_valid[2:0], admit & group_fresh & latency_idle};
    end
    latency_slot <= {latency_slot[2:0], rob_tail};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && latency_valid[3] && !hold) begin
      assert (retire && (rob_head == latency_slot[3]))
        else $error("probe group in slot %0d missed the 7-cycle latency", latency_slot[3]);
    end
  end

endmodule
