module lmf_decode #(
  parameter int DECODE_ROWS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic [3:0]                cfg_scan_id,
  input  logic                      key_mode,

  input  logic [255:0]              page_tdata,
  input  logic                      page_tvalid,
  output logic                      page_tready,
  input  logic                      page_tlast,
  input  logic [4:0]                page_tuser,

  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [31:0]               desc_first_row,
  input  logic [31:0]               desc_row_count,
  input  logic [2:0]                desc_encoding,
  input  logic [4:0]                desc_width_m1,
  input  logic [31:0]               desc_start_row,
  input  logic                      desc_last,

  output logic                      grp_valid,
  input  logic                      grp_ready,
  output logic                      grp_drop,
  output logic                      grp_dict,
  output logic [31:0]               grp_row,
  output logic [31:0]               grp_length,
  output logic [3:0]                grp_count,
  output logic [64*DECODE_ROWS-1:0] grp_value,
  output logic                      grp_wide,
  output logic                      grp_code,
  output logic                      grp_page_end,
  output logic                      grp_last,
  output logic                      grp_run,

  output logic                      range_valid,
  input  logic                      range_ready,
  output logic [31:0]               range_lo,
  output logic [31:0]               range_hi,
  input  logic                      range_resp_valid,
  input  logic                      range_any,

  output logic                      quick_valid,
  output logic [31:0]               quick_row,
  output logic [13:0]               quick_stop,
  input  logic                      quick_complete,
  input  logic                      quick_none,
  input  logic                      quick_any,

  output logic                      decode_error
);

  // page beats
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_first;
  logic         beat_valid;
  logic         beat_ready;

  lmf_page_in u_page_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .cfg_scan_id(cfg_scan_id),
    .page_tdata (page_tdata),
    .page_tvalid(page_tvalid),
    .page_tready(page_tready),
    .page_tlast (page_tlast),
    .page_tuser (page_tuser),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_first (beat_first),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready)
  );

  // byte window and run parser
  logic         tok_valid;
  logic         tok_ready;
  logic         raw_run;
  logic         raw_group;
  logic         raw_fill;
  logic [255:0] raw_bytes;
  logic [31:0]  raw_row;
  logic [31:0]  raw_count;
  logic [31:0]  raw_start_row;
  logic         raw_end;
  logic         raw_last;
  logic         raw_wide;
  logic         raw_dict;
  logic         raw_code;
  logic [4:0]   raw_width_m1;
  logic [31:0]  raw_code_shift;
  logic [31:0]  raw_test_stop;
  logic         raw_test_ok;
  logic         raw_test_whole;
  logic         raw_multi;
  logic [3:0]   raw_split_first;
  logic [3:0]   raw_split_second;
  logic [3:0]   raw_split_third;

  lmf_unpack #(
    .DECODE_ROWS(DECODE_ROWS)
  ) u_unpack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_first_row(desc_first_row),
    .desc_row_count(desc_row_count),
    .desc_encoding (desc_encoding),
    .desc_width_m1 (desc_width_m1),
    .desc_start_row(desc_start_row),
    .desc_last     (desc_last),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_run       (raw_run),
    .tok_group     (raw_group),
    .tok_fill      (raw_fill),
    .tok_bytes     (raw_bytes),
    .tok_row       (raw_row),
    .tok_count     (raw_count),
    .tok_start_row (raw_start_row),
    .tok_test_stop (raw_test_stop),
    .tok_test_ok   (raw_test_ok),
    .tok_end       (raw_end),
    .tok_last      (raw_last),
    .tok_wide      (raw_wide),
    .tok_dict      (raw_dict),
    .tok_code      (raw_code),
    .tok_width_m1  (raw_width_m1),
    .tok_code_shift(raw_code_shift),
    .tok_multi     (raw_multi),
    .tok_split_first(raw_split_first),
    .tok_split_second(raw_split_second),
    .tok_split_third(raw_split_third),
    .decode_error  (decode_error)
  );

  // code extraction
  logic [255:0] tok_slots;
  logic [31:0]  tok_pre;

  lmf_bitpack u_bitpack (
    .in_run      (raw_run),
    .in_group    (raw_group),
    .in_fill     (raw_fill),
    .in_multi    (raw_multi),
    .in_split_first(raw_split_first),
    .in_split_second(raw_split_second),
    .in_split_third(raw_split_third),
    .in_dict     (raw_dict),
    .in_bytes    (raw_bytes),
    .in_width_m1 (raw_width_m1),
    .in_code_shift(raw_code_shift),
    .in_row      (raw_row),
    .in_count    (raw_count),
    .in_start_row(raw_start_row),
    .out_slots   (tok_slots),
    .out_pre     (tok_pre)
  );

  // summary test of the arriving token
  // a run is tested when it ends in the window of its first possible survivor row
  assign raw_test_whole = raw_test_ok & (raw_test_stop[31:14] == raw_start_row[31:14]);
  assign quick_valid = tok_valid & raw_run & raw_test_whole & ~key_mode;
  assign quick_row = raw_start_row;
  assign quick_stop = raw_test_stop[13:0];

  // groups and range tests
  lmf_run_expand #(
    .DECODE_ROWS(DECODE_ROWS)
  ) u_run_expand (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .key_mode        (key_mode),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_run         (raw_run),
    .tok_slots       (tok_slots),
    .tok_row         (raw_row),
    .tok_count       (raw_count),
    .tok_pre         (tok_pre),
    .tok_end         (raw_end),
    .tok_last        (raw_last),
    .tok_wide        (raw_wide),
    .tok_dict        (raw_dict),
    .tok_code        (raw_code),
    .tok_test_whole  (raw_test_whole),
    .quick_complete  (quick_complete),
    .quick_none      (quick_none),
    .quick_any       (quick_any),
    .range_valid     (range_valid),
    .range_ready     (range_ready),
    .range_lo        (range_lo),
    .range_hi        (range_hi),
    .range_resp_valid(range_resp_valid),
    .range_any       (range_any),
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
    .grp_run         (grp_run)
  );

endmodule
