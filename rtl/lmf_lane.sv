module lmf_lane #(
  parameter int DECODE_ROWS = lmf_build_pkg::DECODE_ROWS
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic [255:0]              page_tdata,
  input  logic                      page_tvalid,
  output logic                      page_tready,
  input  logic                      page_tlast,
  input  logic [4:0]                page_tuser,

  input  logic [127:0]              pidx_tdata,
  input  logic                      pidx_tvalid,
  output logic                      pidx_tready,

  output logic [32:0]               fetch_tdata,
  output logic                      fetch_tvalid,
  input  logic                      fetch_tready,

  output logic [255:0]              surv_tdata,
  output logic [31:0]               surv_tkeep,
  output logic                      surv_tlast,
  output logic                      surv_tvalid,
  input  logic                      surv_tready,

  output logic [127:0]              rowpos_tdata,
  output logic [15:0]               rowpos_tkeep,
  output logic                      rowpos_tlast,
  output logic                      rowpos_tvalid,
  input  logic                      rowpos_tready,

  output logic                      probe_valid,
  input  logic                      probe_ready,
  output logic [1:0]                probe_kind,
  output logic [3:0]                probe_count,
  output logic [13:0]               probe_offset,
  output logic                      probe_last,
  output logic [49*DECODE_ROWS-1:0] probe_hash,
  output logic [DECODE_ROWS-1:0]    probe_bits,

  input  logic                      sel_valid,
  input  logic                      sel_kind,
  input  logic [3:0]                sel_count,
  input  logic [13:0]               sel_offset,
  input  logic [DECODE_ROWS-1:0]    sel_bits,
  input  logic                      sel_done,
  input  logic                      sel_last,

  input  logic [1:0]                cfg_role,
  input  logic                      cfg_rowpos,
  input  logic [3:0]                cfg_scan_id,
  input  logic                      cfg_start,

  output logic                      stat_release,
  output logic                      stat_done,
  output logic                      stat_error,
  output logic                      stat_fetch,
  output logic                      stat_skip,
  output logic                      stat_beat,
  output logic                      stat_stale,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [5:0]                scan_in,
  output logic [5:0]                scan_out
);

  localparam int R = DECODE_ROWS;

  logic       clk;
  logic       rst_n;
  logic       start;
  logic       key_mode;
  logic       value_mode;
  logic       lane_enable;
  logic       rowpos_mode;
  logic [3:0] scan_id;
  logic       scanning;

  assign clk = core_clk;

  // The units take their synchronous reset from a local register, so that the large reset fan-out
  // and the reset gating of the ready and valid ports start at a register. The slice's own ports
  // are gated by the top's reset at once, so the lane's one cycle of delay is not seen outside.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  assign rst_n = rst_q;

  // configuration register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      key_mode <= 1'b0;
      value_mode <= 1'b0;
      lane_enable <= 1'b0;
      rowpos_mode <= 1'b0;
      scan_id <= 4'd0;
    end else begin
      start <= cfg_start;
      key_mode <= cfg_role == 2'd2;
      value_mode <= cfg_role == 2'd1;
      lane_enable <= (cfg_role == 2'd1) | (cfg_role == 2'd2);
      rowpos_mode <= cfg_rowpos;
      scan_id <= cfg_scan_id;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = 6'd0;

  // descriptors
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] desc_first_row;
  logic [31:0] desc_row_count;
  logic [2:0]  desc_encoding;
  logic [4:0]  desc_width_m1;
  logic [31:0] desc_start_row;
  logic        desc_last;

  // decoded groups
  logic            grp_valid;
  logic            grp_ready;
  logic            grp_drop;
  logic            grp_dict;
  logic [31:0]     grp_row;
  logic [31:0]     grp_length;
  logic [3:0]      grp_count;
  logic [64*R-1:0] grp_value;
  logic            grp_wide;
  logic            grp_code;
  logic            grp_page_end;
  logic            grp_last;
  logic            grp_run;
  logic            align_ready;
  logic            probe_grp_ready;

  // range tests
  logic        range_valid;
  logic        range_ready;
  logic [31:0] range_lo;
  logic [31:0] range_hi;
  logic        range_resp_valid;
  logic        range_any;
  logic        quick_valid;
  logic [31:0] quick_row;
  logic [13:0] quick_stop;
  logic        quick_complete;
  logic        quick_none;
  logic        quick_any;
  logic        check_valid;
  logic        check_ready;
  logic [31:0] check_lo;
  logic [31:0] check_hi;
  logic        check_resp_valid;
  logic        check_any;
  logic        decode_error;

  // selection vector
  logic         group_valid;
  logic         group_kind;
  logic [3:0]   group_count;
  logic [13:0]  group_offset;
  logic [R-1:0] group_bits;
  logic [1:0]   write_en;
  logic [7:0]   write_addr [2];
  logic [63:0]  write_data [2];
  logic [255:0] summary [2];
  logic [18:0]  complete_count;
  logic         align_read;
  logic         align_sram;
  logic [7:0]   align_addr;
  logic [63:0]  read_data [2];

  // passed rows
  logic [32:0] check_frontier;
  logic        page_fetched;
  logic        last_skipped;
  logic [32:0] scan_end;
  logic        check_error;

  logic            aligned_valid;
  logic            aligned_pop;
  logic            aligned_drop;
  logic [31:0]     aligned_row;
  logic [32:0]     aligned_end;
  logic [R-1:0]    aligned_bits;
  logic [64*R-1:0] aligned_value;
  logic            aligned_wide;
  logic            aligned_page_end;
  logic            aligned_last;

  logic pack_room;
  logic pack_group;
  logic pack_close;
  logic released;
  logic all_released;
  logic beat_sent;
  logic compact_idle;
  logic last_sent;

  lmf_pidx_check u_pidx_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .enable          (lane_enable & scanning),
    .key_mode        (key_mode),
    .cfg_scan_id     (scan_id),
    .pidx_tdata      (pidx_tdata),
    .pidx_tvalid     (pidx_tvalid),
    .pidx_tready     (pidx_tready),
    .fetch_tdata     (fetch_tdata),
    .fetch_tvalid    (fetch_tvalid),
    .fetch_tready    (fetch_tready),
    .check_valid     (check_valid),
    .check_ready     (check_ready),
    .check_lo        (check_lo),
    .check_hi        (check_hi),
    .check_resp_valid(check_resp_valid),
    .check_any       (check_any),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_first_row  (desc_first_row),
    .desc_row_count  (desc_row_count),
    .desc_encoding   (desc_encoding),
    .desc_width_m1   (desc_width_m1),
    .desc_start_row  (desc_start_row),
    .desc_last       (desc_last),
    .frontier        (check_frontier),
    .page_fetched    (page_fetched),
    .last_skipped    (last_skipped),
    .scan_end        (scan_end),
    .stat_fetch      (stat_fetch),
    .stat_skip       (stat_skip),
    .stat_stale      (stat_stale),
    .stat_error      (check_error)
  );

  lmf_decode #(
    .DECODE_ROWS(R)
  ) u_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (lane_enable),
    .cfg_scan_id     (scan_id),
    .key_mode        (key_mode),
    .page_tdata      (page_tdata),
    .page_tvalid     (page_tvalid),
    .page_tready     (page_tready),
    .page_tlast      (page_tlast),
    .page_tuser      (page_tuser),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_first_row  (desc_first_row),
    .desc_row_count  (desc_row_count),
    .desc_encoding   (desc_encoding),
    .desc_width_m1   (desc_width_m1),
    .desc_start_row  (desc_start_row),
    .desc_last       (desc_last),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_drop        (grp_drop),
    .grp_dict        (grp_dict),
    .grp_row         (grp_row),
    .grp_length      (grp_length),
    .grp_count       (grp_count),
    .grp_value       (grp_value),
    .grp_wide        (grp_wide),
    .grp_code        (grp_code),
    .grp_page_end    (grp_page_end),
    .grp_last        (grp_last),
    .grp_run         (grp_run),
    .range_valid     (range_valid),
    .range_ready     (range_ready),
    .range_lo        (range_lo),
    .range_hi        (range_hi),
    .range_resp_valid(range_resp_valid),
    .range_any       (range_any),
    .quick_valid     (quick_valid),
    .quick_row       (quick_row),
    .quick_stop      (quick_stop),
    .quick_complete  (quick_complete),
    .quick_none      (quick_none),
    .quick_any       (quick_any),
    .decode_error    (decode_error)
  );

  assign grp_ready = key_mode ? probe_grp_ready : align_ready;

  lmf_sv_store #(
    .DECODE_ROWS(R)
  ) u_sv_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .sel_valid     (sel_valid),
    .sel_kind      (sel_kind),
    .sel_count     (sel_count),
    .sel_offset    (sel_offset),
    .sel_bits      (sel_bits),
    .sel_done      (sel_done),
    .sel_last      (sel_last),
    .group_valid   (group_valid),
    .group_kind    (group_kind),
    .group_count   (group_count),
    .group_offset  (group_offset),
    .group_bits    (group_bits),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .summary       (summary),
    .complete_count(complete_count)
  );

  lmf_sv_read u_sv_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .write_en        (write_en),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .summary         (summary),
    .complete_count  (complete_count),
    .align_read      (align_read),
    .align_sram      (align_sram),
    .align_addr      (align_addr),
    .read_data       (read_data),
    .range_valid     (range_valid),
    .range_ready     (range_ready),
    .range_lo        (range_lo),
    .range_hi        (range_hi),
    .range_resp_valid(range_resp_valid),
    .range_any       (range_any),
    .quick_valid     (quick_valid),
    .quick_row       (quick_row),
    .quick_stop      (quick_stop),
    .quick_complete  (quick_complete),
    .quick_none      (quick_none),
    .quick_any       (quick_any),
    .check_valid     (check_valid),
    .check_ready     (check_ready),
    .check_lo        (check_lo),
    .check_hi        (check_hi),
    .check_resp_valid(check_resp_valid),
    .check_any       (check_any)
  );

  lmf_align #(
    .DECODE_ROWS(R)
  ) u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .grp_valid     (grp_valid & value_mode),
    .grp_ready     (align_ready),
    .grp_drop      (grp_drop),
    .grp_row       (grp_row),
    .grp_length    (grp_length),
    .grp_count     (grp_count),
    .grp_value     (grp_value),
    .grp_wide      (grp_wide),
    .grp_page_end  (grp_page_end),
    .grp_last      (grp_last),
    .complete_count(complete_count),
    .read_en       (align_read),
    .read_sram     (align_sram),
    .read_addr     (align_addr),
    .read_data     (read_data),
    .out_valid     (aligned_valid),
    .out_pop       (aligned_pop),
    .out_drop      (aligned_drop),
    .out_row       (aligned_row),
    .out_end       (aligned_end),
    .out_bits      (aligned_bits),
    .out_value     (aligned_value),
    .out_wide      (aligned_wide),
    .out_page_end  (aligned_page_end),
    .out_last      (aligned_last)
  );

  lmf_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .value_mode    (value_mode),
    .check_frontier(check_frontier),
    .page_fetched  (page_fetched),
    .last_skipped  (last_skipped),
    .scan_end      (scan_end),
    .complete_count(complete_count),
    .group_valid   (aligned_valid),
    .group_pop     (aligned_pop),
    .group_drop    (aligned_drop),
    .group_row     (aligned_row),
    .group_end     (aligned_end),
    .group_page_end(aligned_page_end),
    .group_last    (aligned_last),
    .pack_room     (pack_room),
    .pack_group    (pack_group),
    .pack_close    (pack_close),
    .released      (released),
    .all_released  (all_released)
  );

  lmf_compact #(
    .DECODE_ROWS(R)
  ) u_compact (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .surv_enable  (value_mode),
    .rowpos_enable(value_mode & rowpos_mode),
    .in_group     (pack_group),
    .in_close     (pack_close),
    .in_row       (aligned_row),
    .in_bits      (aligned_bits),
    .in_value     (aligned_value),
    .in_wide      (aligned_wide),
    .in_room      (pack_room),
    .surv_tdata   (surv_tdata),
    .surv_tkeep   (surv_tkeep),
    .surv_tlast   (surv_tlast),
    .surv_tvalid  (surv_tvalid),
    .surv_tready  (surv_tready),
    .rowpos_tdata (rowpos_tdata),
    .rowpos_tkeep (rowpos_tkeep),
    .rowpos_tlast (rowpos_tlast),
    .rowpos_tvalid(rowpos_tvalid),
    .rowpos_tready(rowpos_tready),
    .beat_sent    (beat_sent),
    .idle         (compact_idle)
  );

  lmf_probe_out #(
    .DECODE_ROWS(R)
  ) u_probe_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .grp_valid   (grp_valid & key_mode),
    .grp_ready   (probe_grp_ready),
    .grp_drop    (grp_drop),
    .grp_dict    (grp_dict),
    .grp_code    (grp_code),
    .grp_row     (grp_row),
    .grp_count   (grp_count),
    .grp_value   (grp_value),
    .grp_last    (grp_last),
    .table_write (group_valid & group_kind & key_mode),
    .table_index (group_offset[7:0]),
    .table_count (group_count),
    .table_bits  (group_bits),
    .probe_valid (probe_valid),
    .probe_ready (probe_ready),
    .probe_kind  (probe_kind),
    .probe_count (probe_count),
    .probe_offset(probe_offset),
    .probe_last  (probe_last),
    .probe_hash  (probe_hash),
    .probe_bits  (probe_bits),
    .last_sent   (last_sent)
  );

  // scan state and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      stat_release <= 1'b0;
      stat_done <= 1'b0;
      stat_error <= 1'b0;
      stat_beat <= 1'b0;
    end else begin
      stat_release <= released;
      stat_error <= check_error | decode_error;
      stat_beat <= beat_sent;
      if (start) begin
        scanning <= 1'b1;
        stat_done <= 1'b0;
      end else begin
        if (stat_done) begin
          scanning <= 1'b0;
        end
        if (value_mode) begin
          stat_done <= all_released & compact_idle;
        end else if (key_mode) begin
          stat_done <= last_sent;
        end else begin
          stat_done <= 1'b1;
        end
      end
    end
  end

endmodule
