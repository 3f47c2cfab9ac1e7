`timescale 1ns/1ps

module lmf_slice_tb;

  localparam int RECORDS = 2048;
  localparam int BEATS = 16384;
  localparam int VALUES = 65536;
  localparam int SCAN_WORDS = 64;
  localparam int WINDOW_ROWS = 16384;

  localparam int ANSWER_SKIP = 0;
  localparam int ANSWER_FETCH = 1;
  localparam int ANSWER_NONE = 2;
  localparam int DATA_STORED = 0;
  localparam int DATA_PLAIN32 = 1;
  localparam int DATA_PLAIN64 = 2;
  localparam int DATA_RAW = 3;
  localparam int COLUMN_PLAIN32 = 1;
  localparam int COLUMN_PLAIN64 = 2;
  localparam int COLUMN_CODES = 3;
  localparam int ROLE_VALUE = 1;

  localparam int REG_ID = 'h00;
  localparam int REG_CONFIG = 'h01;
  localparam int REG_COMMAND = 'h02;
  localparam int REG_STATUS = 'h03;
  localparam int REG_FETCHED = 'h10;
  localparam int REG_SKIPPED = 'h14;
  localparam int REG_BEATS = 'h18;
  localparam int REG_PROBES = 'h20;
  localparam int REG_LOADS = 'h21;

  localparam int RING_DONE = 0;
  localparam int RING_NOT_READY = 1;
  localparam int RING_REFUSED = 2;
  localparam int RING_BAD_ADDRESS = 3;
  localparam int RING_NO_ANSWER = 63;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
  } surv_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
  } rowpos_beat_t;

  // clocks and resets
  real period_ns = 1.0;
  real ring_period_ns = 9.973;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic [255:0] page_tdata [4];
  logic [3:0] page_tvalid = '0;
  logic [3:0] page_tready;
  logic [3:0] page_tlast = '0;
  logic [4:0] page_tuser [4];
  logic [127:0] pidx_tdata [4];
  logic [3:0] pidx_tvalid = '0;
  logic [3:0] pidx_tready;
  logic [32:0] fetch_tdata [4];
  logic [3:0] fetch_tvalid;
  logic [3:0] fetch_tready = '0;
  logic [255:0] bf_tdata = '0;
  logic bf_tvalid = 1'b0;
  logic bf_tready;
  logic bf_tlast = 1'b0;
  logic [255:0] surv_tdata [4];
  logic [31:0] surv_tkeep [4];
  logic [3:0] surv_tlast;
  logic [3:0] surv_tvalid;
  logic [3:0] surv_tready = '0;
  logic [127:0] rowpos_tdata;
  logic [15:0] rowpos_tkeep;
  logic rowpos_tlast;
  logic rowpos_tvalid;
  logic rowpos_tready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [29:0] scan_in = '0;
  logic [29:0] scan_out;

  initial begin
    for (int n = 0; n < 4; n++) begin
      page_tdata[n] = '0;
      page_tuser[n] = '0;
      pidx_tdata[n] = '0;
    end
  end

  lmf_slice dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .dma0_page_tdata(page_tdata[0]),
    .dma0_page_tvalid(page_tvalid[0]),
    .dma0_page_tready(page_tready[0]),
    .dma0_page_tlast(page_tlast[0]),
    .dma0_page_tuser(page_tuser[0]),
    .dma0_pidx_tdata(pidx_tdata[0]),
    .dma0_pidx_tvalid(pidx_tvalid[0]),
    .dma0_pidx_tready(pidx_tready[0]),
    .dma0_fetch_tdata(fetch_tdata[0]),
    .dma0_fetch_tvalid(fetch_tvalid[0]),
    .dma0_fetch_tready(fetch_tready[0]),
    .dma1_page_tdata(page_tdata[1]),
    .dma1_page_tvalid(page_tvalid[1]),
    .dma1_page_tready(page_tready[1]),
    .dma1_page_tlast(page_tlast[1]),
    .dma1_page_tuser(page_tuser[1]),
    .dma1_pidx_tdata(pidx_tdata[1]),
    .dma1_pidx_tvalid(pidx_tvalid[1]),
    .dma1_pidx_tready(pidx_tready[1]),
    .dma1_fetch_tdata(fetch_tdata[1]),
    .dma1_fetch_tvalid(fetch_tvalid[1]),
    .dma1_fetch_tready(fetch_tready[1]),
    .dma2_page_tdata(page_tdata[2]),
    .dma2_page_tvalid(page_tvalid[2]),
    .dma2_page_tready(page_tready[2]),
    .dma2_page_tlast(page_tlast[2]),
    .dma2_page_tuser(page_tuser[2]),
    .dma2_pidx_tdata(pidx_tdata[2]),
    .dma2_pidx_tvalid(pidx_tvalid[2]),
    .dma2_pidx_tready(pidx_tready[2]),
    .dma2_fetch_tdata(fetch_tdata[2]),
    .dma2_fetch_tvalid(fetch_tvalid[2]),
    .dma2_fetch_tready(fetch_tready[2]),
    .dma3_page_tdata(page_tdata[3]),
    .dma3_page_tvalid(page_tvalid[3]),
    .dma3_page_tready(page_tready[3]),
    .dma3_page_tlast(page_tlast[3]),
    .dma3_page_tuser(page_tuser[3]),
    .dma3_pidx_tdata(pidx_tdata[3]),
    .dma3_pidx_tvalid(pidx_tvalid[3]),
    .dma3_pidx_tready(pidx_tready[3]),
    .dma3_fetch_tdata(fetch_tdata[3]),
    .dma3_fetch_tvalid(fetch_tvalid[3]),
    .dma3_fetch_tready(fetch_tready[3]),
    .bf_load_tdata(bf_tdata),
    .bf_load_tvalid(bf_tvalid),
    .bf_load_tready(bf_tready),
    .bf_load_tlast(bf_tlast),
    .op0_surv_tdata(surv_tdata[0]),
    .op0_surv_tkeep(surv_tkeep[0]),
    .op0_surv_tlast(surv_tlast[0]),
    .op0_surv_tvalid(surv_tvalid[0]),
    .op0_surv_tready(surv_tready[0]),
    .op1_surv_tdata(surv_tdata[1]),
    .op1_surv_tkeep(surv_tkeep[1]),
    .op1_surv_tlast(surv_tlast[1]),
    .op1_surv_tvalid(surv_tvalid[1]),
    .op1_surv_tready(surv_tready[1]),
    .op2_surv_tdata(surv_tdata[2]),
    .op2_surv_tkeep(surv_tkeep[2]),
    .op2_surv_tlast(surv_tlast[2]),
    .op2_surv_tvalid(surv_tvalid[2]),
    .op2_surv_tready(surv_tready[2]),
    .op3_surv_tdata(surv_tdata[3]),
    .op3_surv_tkeep(surv_tkeep[3]),
    .op3_surv_tlast(surv_tlast[3]),
    .op3_surv_tvalid(surv_tvalid[3]),
    .op3_surv_tready(surv_tready[3]),
    .op_rowpos_tdata(rowpos_tdata),
    .op_rowpos_tkeep(rowpos_tkeep),
    .op_rowpos_tlast(rowpos_tlast),
    .op_rowpos_tvalid(rowpos_tvalid),
    .op_rowpos_tready(rowpos_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "workload";
  logic [31:0] ctl_mem [0:16 + SCAN_WORDS * 8 - 1];
  logic [255:0] filter_mem [0:2047];
  logic [63:0] sel_mem [0:8191];
  logic [127:0] pidx_mem [0:4 * RECORDS - 1];
  logic [63:0] side_mem [0:4 * RECORDS - 1];
  logic [263:0] data_mem [0:4 * BEATS - 1];
  logic [31:0] vals_mem [0:4 * VALUES - 1];

  task automatic load_case(input string name, input string folder = "tests/cases");
    string prefix;
    prefix = {folder, "/", name};
    $readmemh({prefix, "_ctl.hex"}, ctl_mem);
    $readmemh({prefix, "_filter.hex"}, filter_mem);
    $readmemh({prefix, "_sel.hex"}, sel_mem);
    for (int n = 0; n < 4; n++) begin
      $readmemh($sformatf("%s_pidx%0d.hex", prefix, n), pidx_mem, n * RECORDS);
      $readmemh($sformatf("%s_side%0d.hex", prefix, n), side_mem, n * RECORDS);
      $readmemh($sformatf("%s_data%0d.hex", prefix, n), data_mem, n * BEATS);
      $readmemh($sformatf("%s_vals%0d.hex", prefix, n), vals_mem, n * VALUES);
    end
  endtask

  function automatic int ctl(input int scan, input int word);
    return int'(ctl_mem[16 + SCAN_WORDS * scan + word]);
  endfunction

  // procedural values, as the case generator computes them
  function automatic logic [31:0] mix32(input logic [31:0] row, input logic [31:0] seed);
    logic [31:0] h;
    h = row * 32'h9E3779B1 + seed * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [63:0] mix64(input logic [31:0] row, input logic [31:0] seed);
    return {mix32(row, seed ^ 32'h5555), mix32(row, seed)};
  endfunction

  // bench state
  int decode_rows = 4;
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;
  int errors = 0;
  bit keep_going = 0;
  bit checks_on = 0;
  bit scan_open = 0;
  bit scan_active = 0;
  int current_scan = 0;
  logic [3:0] current_scan_id = '0;
  int east_mode = 0;
  bit [3:0] east_held = '0;
  bit rowpos_held = 0;
  int fetch_mode = 0;
  int west_gap = 0;
  int bf_gap = 0;
  bit [3:0] junk_lane = '0;
  bit junk_live = 0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    if (!keep_going) $finish;
  endtask

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // west: page-index entries, answers and pages
  int offer_q [4][$];
  int expect_q [4][$];
  int page_q [4][$];
  int page_due [4][$];
  int page_delay [4];
  int page_beat [4];
  bit pidx_fire [4];
  bit page_fire [4];
  int first_beat_cycle [4];
  int last_beat_cycle [4];
  longint rows_done [4];
  int record_offer_cycle [0:4 * RECORDS - 1];
  int record_first_cycle [0:4 * RECORDS - 1];
  int record_last_cycle [0:4 * RECORDS - 1];
  int fetched_seen [4];
  int skipped_seen [4];

  initial begin
    for (int n = 0; n < 4; n++) begin
      page_beat[n] = 0;
      page_delay[n] = 0;
      pidx_fire[n] = 0;
      page_fire[n] = 0;
      first_beat_cycle[n] = -1;
      last_beat_cycle[n] = -1;
      rows_done[n] = 0;
      fetched_seen[n] = 0;
      skipped_seen[n] = 0;
    end
    for (int i = 0; i < 4 * RECORDS; i++) begin
      record_offer_cycle[i] = -1;
      record_first_cycle[i] = -1;
      record_last_cycle[i] = -1;
    end
  end

  function automatic int record_kind(input int n, input int r);
    return int'(side_mem[n * RECORDS + r][3:2]);
  endfunction

  function automatic int record_beats(input int n, input int r);
    return int'(side_mem[n * RECORDS + r][63:44]);
  endfunction

  function automatic logic [263:0] page_word(input int n, input int r, input int b);
    logic [63:0] side;
    logic [127:0] entry;
    logic [255:0] data;
    int slots;
    int first;
    int count;
    int index;
    side = side_mem[n * RECORDS + r];
    entry = pidx_mem[n * RECORDS + r];
    if (side[3:2] == DATA_STORED || side[3:2] == DATA_RAW)
      return data_mem[n * BEATS + int'(side[43:20]) + b];
    slots = side[3:2] == DATA_PLAIN64 ? 4 : 8;
    first = int'(entry[31:0]);
    count = int'(entry[63:32]);
    data = '0;
    for (int i = 0; i < slots; i++) begin
      index = b * slots + i;
      if (index < count) begin
        if (slots == 4)
          data[64 * i +: 64] = mix64(first + index, {16'd0, side[19:4]});
        else
          data[32 * i +: 32] = mix32(first + index, {16'd0, side[19:4]});
      end
    end
    return {2'b00, b == record_beats(n, r) - 1, entry[108:105], b == 0, data};
  endfunction

  function automatic string answer_name(input logic [32:0] answer);
    return $sformatf("%s %08h", answer[32] ? "fetch" : "skip", answer[31:0]);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_dma

    // page-index entries
    always @(negedge core_clk) begin
      int r;
      int answer;
      if (pidx_fire[n]) begin
        pidx_fire[n] = 0;
        r = offer_q[n].pop_front();
        answer = int'(side_mem[n * RECORDS + r][1:0]);
        if (pidx_mem[n * RECORDS + r][108:105] != current_scan_id)
          answer = ANSWER_NONE;
        if (!scan_open)
          fail($sformatf("lane %0d accepted entry %08h outside a scan", n, pidx_mem[n * RECORDS + r][95:64]));
        if (answer != ANSWER_NONE)
          expect_q[n].push_back(r);
      end
      while (offer_q[n].size() > 0 && record_kind(n, offer_q[n][0]) == DATA_RAW) begin
        page_q[n].push_back(offer_q[n].pop_front());
        page_due[n].push_back(0);
      end
      if (junk_lane[n] && junk_live) begin
        pidx_tvalid[n] = 1'b1;
        pidx_tdata[n] = {19'd0, current_scan_id, 1'b0, 8'd0, 32'hDEAD0000, 32'd8, 32'd0};
        if (pidx_tready[n])
          fail($sformatf("idle lane %0d accepted an entry", n));
      end else if (offer_q[n].size() > 0 && (pidx_tvalid[n] || !chance(west_gap))) begin
        pidx_tvalid[n] = 1'b1;
        pidx_tdata[n] = pidx_mem[n * RECORDS + offer_q[n][0]];
      end else begin
        pidx_tvalid[n] = 1'b0;
        pidx_tdata[n] = '0;
      end
      pidx_fire[n] = pidx_tvalid[n] && pidx_tready[n] && !(junk_lane[n] && junk_live);
    end

    // answers
    always @(negedge core_clk) begin
      int r;
      logic [32:0] expected;
      fetch_tready[n] = fetch_mode == 0 ? 1'b1 : chance(60);
      if (checks_on && core_rst_n && fetch_tvalid[n] && fetch_tready[n]) begin
        if (expect_q[n].size() == 0) begin
          fail($sformatf("lane %0d answer %s with no entry waiting", n, answer_name(fetch_tdata[n])));
        end else begin
          r = expect_q[n].pop_front();
          expected = {side_mem[n * RECORDS + r][1:0] == ANSWER_FETCH, pidx_mem[n * RECORDS + r][95:64]};
          if (fetch_tdata[n] !== expected)
            fail($sformatf("lane %0d answer %0d: expected %s, seen %s", n, fetched_seen[n] + skipped_seen[n],
                           answer_name(expected), answer_name(fetch_tdata[n])));
          if (expected[32]) begin
            fetched_seen[n]++;
            page_q[n].push_back(r);
            page_due[n].push_back(cycle + page_delay[n]);
          end else begin
            skipped_seen[n]++;
          end
        end
      end
    end

    // pages
    always @(negedge core_clk) begin
      int r;
      logic [263:0] word;
      if (page_fire[n]) begin
        page_fire[n] = 0;
        r = page_q[n][0];
        if (first_beat_cycle[n] < 0)
          first_beat_cycle[n] = cycle;
        last_beat_cycle[n] = cycle;
        if (page_beat[n] == 0)
          record_first_cycle[n * RECORDS + r] = cycle;
        page_beat[n]++;
        if (page_beat[n] == record_beats(n, r)) begin
          record_last_cycle[n * RECORDS + r] = cycle;
          if (record_kind(n, r) != DATA_RAW)
            rows_done[n] += longint'(pidx_mem[n * RECORDS + r][63:32]);
          page_beat[n] = 0;
          void'(page_q[n].pop_front());
          void'(page_due[n].pop_front());
        end
      end
      if (junk_lane[n] && junk_live) begin
        page_tvalid[n] = 1'b1;
        page_tdata[n] = {8{32'hBAD0BAD0}};
        page_tuser[n] = {current_scan_id, 1'b1};
        page_tlast[n] = 1'b1;
        if (page_tready[n])
          fail($sformatf("idle lane %0d accepted a page beat", n));
      end else if (page_q[n].size() > 0 && page_due[n][0] <= cycle && (page_tvalid[n] || !chance(west_gap))) begin
        word = page_word(n, page_q[n][0], page_beat[n]);
        if (page_beat[n] == 0 && record_offer_cycle[n * RECORDS + page_q[n][0]] < 0)
          record_offer_cycle[n * RECORDS + page_q[n][0]] = cycle;
        page_tvalid[n] = 1'b1;
        page_tdata[n] = word[255:0];
        page_tuser[n] = word[260:256];
        page_tlast[n] = word[261];
      end else begin
        page_tvalid[n] = 1'b0;
        page_tdata[n] = '0;
        page_tuser[n] = '0;
        page_tlast[n] = 1'b0;
      end
      page_fire[n] = page_tvalid[n] && page_tready[n] && !(junk_lane[n] && junk_live);
    end

  end

  // east: survivors and row positions
  surv_beat_t expect_surv [4][$];
  rowpos_beat_t expect_rowpos [$];
  int surv_seen [4];
  int surv_cycle [4];
  int rowpos_seen = 0;
  int last_east_cycle = 0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      surv_seen[n] = 0;
      surv_cycle[n] = 0;
    end
  end

  function automatic bit east_ready();
    case (east_mode)
      0: return 1'b1;
      1: return chance(75);
      2: return 1'b0;
      default: return chance(40);
    endcase
  endfunction

  function automatic logic [255:0] keep_mask256(input logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic [127:0] keep_mask128(input logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_east
    always @(negedge core_clk) begin
      surv_beat_t expected;
      logic [255:0] mask;
      surv_tready[n] = east_held[n] ? 1'b0 : east_ready();
      if (checks_on && core_rst_n && surv_tvalid[n] && surv_tready[n]) begin
        last_east_cycle = cycle;
        surv_cycle[n] = cycle;
        if (expect_surv[n].size() == 0) begin
          fail($sformatf("lane %0d survivor beat %0d not expected: keep %08h last %0b data %064h",
                         n, surv_seen[n], surv_tkeep[n], surv_tlast[n], surv_tdata[n]));
        end else begin
          expected = expect_surv[n].pop_front();
          mask = keep_mask256(expected.keep);
          if (surv_tkeep[n] !== expected.keep || surv_tlast[n] !== expected.last ||
              (surv_tdata[n] & mask) !== (expected.data & mask))
            fail($sformatf("lane %0d survivor beat %0d: expected keep %08h last %0b data %064h, seen keep %08h last %0b data %064h",
                           n, surv_seen[n], expected.keep, expected.last, expected.data & mask,
                           surv_tkeep[n], surv_tlast[n], surv_tdata[n] & keep_mask256(surv_tkeep[n])));
        end
        surv_seen[n]++;
      end
    end
  end

  always @(negedge core_clk) begin
    rowpos_beat_t expected;
    logic [127:0] mask;
    rowpos_tready = rowpos_held ? 1'b0 : east_ready();
    if (checks_on && core_rst_n && rowpos_tvalid && rowpos_tready) begin
      last_east_cycle = cycle;
      if (expect_rowpos.size() == 0) begin
        fail($sformatf("row-position beat %0d not expected: keep %04h last %0b data %032h",
                       rowpos_seen, rowpos_tkeep, rowpos_tlast, rowpos_tdata));
      end else begin
        expected = expect_rowpos.pop_front();
        mask = keep_mask128(expected.keep);
        if (rowpos_tkeep !== expected.keep || rowpos_tlast !== expected.last ||
            (rowpos_tdata & mask) !== (expected.data & mask))
          fail($sformatf("row-position beat %0d: expected keep %04h last %0b data %032h, seen keep %04h last %0b data %032h",
                         rowpos_seen, expected.keep, expected.last, expected.data & mask,
                         rowpos_tkeep, rowpos_tlast, rowpos_tdata & keep_mask128(rowpos_tkeep)));
      end
      rowpos_seen++;
    end
  end

  // expected streams of a scan
  task automatic build_expected(input int s);
    int total;
    int windows;
    int sel_base;
    int column [4];
    int value_index [4];
    int slot [4];
    surv_beat_t beat [4];
    int window_count [4];
    rowpos_beat_t rbeat;
    int rslot;
    int rcount;
    int window;
    int row_in_window;
    logic [63:0] value;
    logic [31:0] seed;
    bit rowpos_on;
    int surv_before [4];
    int rowpos_before;
    total = ctl(s, 1);
    windows = ctl(s, 42);
    sel_base = ctl(s, 2);
    rowpos_on = 0;

    // appended, so a scan started early is checked behind what the last one still owes
    for (int n = 0; n < 4; n++) begin
      surv_before[n] = expect_surv[n].size();
      column[n] = ctl(s, 12 + n);
      value_index[n] = ctl(s, 20 + n);
      slot[n] = 0;
      beat[n] = '0;
      window_count[n] = 0;
    end
    rowpos_before = expect_rowpos.size();
    if (ctl(s, 28) > 0)
      rowpos_on = 1;
    rbeat = '0;
    rslot = 0;
    rcount = 0;
    for (int w = 0; w < windows; w++) begin
      for (int r = w * WINDOW_ROWS; r < total && r < (w + 1) * WINDOW_ROWS; r++) begin
        if (sel_mem[sel_base + r / 64][r % 64]) begin
          for (int n = 0; n < 4; n++) begin
            if (column[n] == 0)
              continue;
            seed = ctl(s, 16 + n);

            // rows of a plain page cut short read as 0
            if (column[n] != COLUMN_CODES && r >= ctl(s, 44 + 2 * n) && r < ctl(s, 45 + 2 * n))
              value = '0;
            else if (column[n] == COLUMN_PLAIN32)
              value = {32'd0, mix32(r, seed)};
            else if (column[n] == COLUMN_PLAIN64)
              value = mix64(r, seed);
            else
              value = {32'd0, vals_mem[n * VALUES + value_index[n]++]};
            if (column[n] == COLUMN_PLAIN64) begin
              beat[n].data[64 * slot[n] +: 64] = value;
              beat[n].keep[8 * slot[n] +: 8] = 8'hFF;
            end else begin
              beat[n].data[32 * slot[n] +: 32] = value[31:0];
              beat[n].keep[4 * slot[n] +: 4] = 4'hF;
            end
            slot[n]++;
            window_count[n]++;
            if (slot[n] == (column[n] == COLUMN_PLAIN64 ? 4 : 8)) begin
              expect_surv[n].push_back(beat[n]);
              beat[n] = '0;
              slot[n] = 0;
            end
          end
          rbeat.data[16 * rslot +: 16] = 16'(r % WINDOW_ROWS);
          rbeat.keep[2 * rslot +: 2] = 2'b11;
          rslot++;
          rcount++;
          if (rslot == 8 && rowpos_on) begin
            expect_rowpos.push_back(rbeat);
            rbeat = '0;
            rslot = 0;
          end
        end
      end
      // window end: mark the last beat, or send an empty one
      for (int n = 0; n < 4; n++) begin
        if (column[n] == 0)
          continue;
        if (slot[n] > 0 || window_count[n] == 0) begin
          beat[n].last = 1'b1;
          expect_surv[n].push_back(beat[n]);
        end else begin
          expect_surv[n][expect_surv[n].size() - 1].last = 1'b1;
        end
        beat[n] = '0;
        slot[n] = 0;
        window_count[n] = 0;
      end
      if (rowpos_on) begin
        if (rslot > 0 || rcount == 0) begin
          rbeat.last = 1'b1;
          expect_rowpos.push_back(rbeat);
        end else begin
          expect_rowpos[expect_rowpos.size() - 1].last = 1'b1;
        end
      end
      rbeat = '0;
      rslot = 0;
      rcount = 0;
    end
    for (int n = 0; n < 4; n++)
      if (expect_surv[n].size() - surv_before[n] != ctl(s, 24 + n))
        fail($sformatf("bench and model disagree on lane %0d beats: %0d against %0d", n, expect_surv[n].size() - surv_before[n], ctl(s, 24 + n)));
    if (expect_rowpos.size() - rowpos_before != ctl(s, 28))
      fail($sformatf("bench and model disagree on row-position beats: %0d against %0d", expect_rowpos.size() - rowpos_before, ctl(s, 28)));
  endtask

  // north: filter loads
  int bf_filter = 0;
  int bf_beat = 0;
  int bf_count = 0;
  int bf_last_at = -1;
  int bf_accepted = 0;
  bit bf_active = 0;
  bit bf_fire = 0;

  always @(negedge core_clk) begin
    if (bf_fire) begin
      bf_fire = 0;
      if (scan_active)
        fail($sformatf("filter beat %0d accepted during a scan", bf_beat));
      bf_beat++;
      bf_accepted++;
      if (bf_beat == bf_count)
        bf_active = 0;
    end
    if (bf_active && (bf_tvalid || !chance(bf_gap))) begin
      bf_tvalid = 1'b1;
      bf_tdata = filter_mem[bf_filter * 512 + bf_beat % 512];
      bf_tlast = bf_beat == bf_last_at;
    end else begin
      bf_tvalid = 1'b0;
      bf_tdata = '0;
      bf_tlast = 1'b0;
    end
    bf_fire = bf_tvalid && bf_tready;
  end

  task automatic start_load(input int filter, input int count, input int last_at);
    bf_filter = filter;
    bf_beat = 0;
    bf_count = count;
    bf_last_at = last_at;
    bf_accepted = 0;
    bf_active = 1;
  endtask

  task automatic wait_load(input int limit);
    int start;
    start = cycle;
    while (bf_active) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail("filter load not accepted");
        return;
      end
    end
    repeat (4) @(negedge core_clk);
  endtask

  task automatic load_filter(input int filter);
    start_load(filter, 512, 511);
    wait_load(20000);
  endtask

  // resets
  function automatic bit core_outputs_quiet();
    return page_tready == 0 && pidx_tready == 0 && fetch_tvalid == 0 && bf_tready == 1'b0 &&
           surv_tvalid == 0 && rowpos_tvalid == 1'b0;
  endfunction

  bit reset_checks = 0;

  always @(negedge core_clk or posedge core_clk) begin
    if (reset_checks && !core_rst_n) begin
      #0.1;
      if (!core_rst_n && !core_outputs_quiet())
        fail($sformatf("core ready or valid high during core reset: page_tready %b pidx_tready %b fetch_tvalid %b bf_tready %b surv_tvalid %b rowpos_tvalid %b",
                       page_tready, pidx_tready, fetch_tvalid, bf_tready, surv_tvalid, rowpos_tvalid));
    end
  end

  always @(negedge ring_clk or posedge ring_clk) begin
    if (reset_checks && !ring_rst_n) begin
      #0.1;
      if (!ring_rst_n && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
    end
  end

  task automatic assert_core_reset();
    core_rst_n = 1'b0;

    // readies fall at once, so transfers planned for the next edge never happen
    bf_fire = 0;
    for (int n = 0; n < 4; n++) begin
      pidx_fire[n] = 0;
      page_fire[n] = 0;
    end
    #0.05;
    if (reset_checks && !core_outputs_quiet())
      fail("core ready or valid high just after core reset assertion");
  endtask

  task automatic abort_scan();
    for (int n = 0; n < 4; n++) begin
      expect_q[n].delete();
      expect_surv[n].delete();
    end
    expect_rowpos.delete();
    scan_open = 0;
    scan_active = 0;
  endtask

  // entries and pages of the scan withdrawn at the DMA
  task automatic drop_west();
    for (int n = 0; n < 4; n++) begin
      offer_q[n].delete();
      page_q[n].delete();
      page_due[n].delete();
      page_beat[n] = 0;
      pidx_fire[n] = 0;
      page_fire[n] = 0;
    end
  endtask

  // ring host
  logic [47:0] ring_rx_q [$];
  int ring_rx_cycle [$];
  int ring_flits = 0;
  logic [47:0] ring_message = '0;
  bit ring_gap_needed = 0;
  bit ring_outstanding = 0;
  logic ring_in_valid_seen = 1'b0;

  // a message stays outstanding until it or its answer comes back, or a ring reset drops it
  always @(posedge ring_clk) begin : ring_host_rule
    if (!ring_rst_n) begin
      ring_outstanding = 0;
    end else if (ring_in_valid && !ring_in_valid_seen) begin
      if (ring_outstanding)
        fail("host sent a ring message before the previous one was answered");
      ring_outstanding = 1;
    end
    ring_in_valid_seen = ring_in_valid;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n || !checks_on) begin
      ring_flits = 0;
      ring_gap_needed = 0;
    end else if (ring_out_valid) begin
      if (ring_gap_needed)
        fail("ring messages on the output without an idle cycle between them");
      ring_gap_needed = 0;
      ring_message = {ring_message[31:0], ring_out_data};
      ring_flits++;
      if (ring_flits == 3) begin
        ring_outstanding = 0;
        ring_rx_q.push_back(ring_message);
        ring_rx_cycle.push_back(ring_cycle - 2);
        ring_flits = 0;
        ring_gap_needed = 1;
      end
    end else begin
      if (ring_flits != 0)
        fail($sformatf("ring message cut after %0d flits", ring_flits));
      ring_flits = 0;
      ring_gap_needed = 0;
    end
  end

  int ring_sent_cycle = 0;

  task automatic ring_send(input logic [15:0] f0, input logic [15:0] f1, input logic [15:0] f2);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = f0;
    ring_sent_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_data = f1;
    @(negedge ring_clk);
    ring_in_data = f2;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait_message(output logic [47:0] message, output bit found, input int limit);
    found = 0;
    message = '0;
    for (int i = 0; i < limit; i++) begin
      if (ring_rx_q.size() > 0) begin
        message = ring_rx_q.pop_front();
        void'(ring_rx_cycle.pop_front());
        found = 1;
        return;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(input int write, input int address, input logic [31:0] wdata,
                             output int status, output logic [31:0] rdata);
    logic [47:0] message;
    bit found;
    if (ring_rx_q.size() > 0)
      fail($sformatf("unexpected ring message %012h", ring_rx_q.pop_front()));
    ring_send({write ? 2'b01 : 2'b00, 6'd0, 8'(address)}, wdata[31:16], wdata[15:0]);
    ring_wait_message(message, found, 300);
    rdata = message[31:0];
    if (!found) begin
      status = RING_NO_ANSWER;
    end else begin
      status = int'(message[45:40]);
      if (message[47:46] != 2'b10 || message[39:32] != 8'(address))
        fail($sformatf("ring answer %012h does not match request to %02h", message, address));
    end
  endtask

  function automatic string ring_status_name(input int status);
    case (status)
      RING_DONE: return "done";
      RING_NOT_READY: return "not ready";
      RING_REFUSED: return "refused";
      RING_BAD_ADDRESS: return "bad address";
      RING_NO_ANSWER: return "no answer";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  task automatic ring_write(input int address, input logic [31:0] data, input int expected, input string what);
    int status;
    logic [31:0] rdata;
    ring_access(1, address, data, status, rdata);
    if (status != expected)
      fail($sformatf("%s: write %08h to %02h answered %s, expected %s", what, data, address,
                     ring_status_name(status), ring_status_name(expected)));
  endtask

  task automatic ring_read(input int address, output logic [31:0] data, input string what);
    int status;
    ring_access(0, address, '0, status, data);
    if (status != RING_DONE)
      fail($sformatf("%s: read of %02h answered %s", what, address, ring_status_name(status)));
  endtask

  task automatic ring_expect(input int address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(address, data, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // a read that may first meet the not-ready answers after a core reset
  task automatic ring_read_settled(input int address, output logic [31:0] data, input string what);
    int status;
    for (int i = 0; i < 8; i++) begin
      ring_access(0, address, '0, status, data);
      if (status == RING_DONE)
        return;
      if (status != RING_NOT_READY) begin
        fail($sformatf("%s: read of %02h answered %s", what, address, ring_status_name(status)));
        return;
      end
    end
    fail($sformatf("%s: read of %02h still not ready", what, address));
  endtask

  // fewest probe groups of a scan at R rows a group, cut at page and window ends
  function automatic int probes_floor(input int s);
    int k;
    int groups;
    int first;
    int count;
    int stop;
    logic [127:0] entry;
    k = key_lane(s);
    groups = 0;
    for (int r = ctl(s, 4 + k); r < ctl(s, 4 + k) + ctl(s, 8 + k); r++) begin
      entry = pidx_mem[k * RECORDS + r];
      if (record_kind(k, r) == DATA_RAW || entry[108:105] != 4'(ctl(s, 43)))
        continue;
      count = int'(entry[63:32]);
      if (entry[98:96] == 3'd2 || entry[98:96] == 3'd3) begin
        groups += ((count < 256 ? count : 256) + decode_rows - 1) / decode_rows;
        continue;
      end
      first = int'(entry[31:0]);
      while (count > 0) begin
        stop = WINDOW_ROWS - first % WINDOW_ROWS;
        if (stop > count)
          stop = count;
        groups += (stop + decode_rows - 1) / decode_rows;
        first += stop;
        count -= stop;
      end
    end
    return groups;
  endfunction

  // scans
  int scan_start_cycle = 0;
  int probes_seen = 0;
  int scan_end_cycle = 0;
  real scan_start_ns = 0.0;
  real scan_end_ns = 0.0;

  task automatic start_scan(input int s);
    current_scan = s;
    current_scan_id = 4'(ctl(s, 43));
    for (int n = 0; n < 4; n++) begin
      first_beat_cycle[n] = -1;
      last_beat_cycle[n] = -1;
      rows_done[n] = 0;
      fetched_seen[n] = 0;
      skipped_seen[n] = 0;
      surv_seen[n] = 0;
    end
    rowpos_seen = 0;
    build_expected(s);

    // a lane is idle only once the configuration says so
    junk_live = 0;
    ring_write(REG_CONFIG, ctl(s, 0), RING_DONE, "scan configuration");
    junk_live = 1;
    ring_write(REG_STATUS, 32'h70, RING_DONE, "status clear");
    for (int n = 0; n < 4; n++)
      for (int r = ctl(s, 4 + n); r < ctl(s, 4 + n) + ctl(s, 8 + n); r++)
        offer_q[n].push_back(r);
    scan_open = 1;
    scan_active = 1;
    scan_start_cycle = cycle;
    scan_start_ns = $realtime;
    ring_write(REG_COMMAND, 32'h1, RING_DONE, "scan start");
  endtask

  function automatic bit scan_drained();
    for (int n = 0; n < 4; n++)
      if (offer_q[n].size() > 0 || expect_q[n].size() > 0 || page_q[n].size() > 0 || expect_surv[n].size() > 0)
        return 0;
    return expect_rowpos.size() == 0;
  endfunction

  task automatic report_progress(input string what);
    string text;
    text = what;
    for (int n = 0; n < 4; n++)
      text = {text, $sformatf(" | lane %0d: offered %0d, answers due %0d, pages due %0d (beat %0d), survivor beats due %0d",
                              n, offer_q[n].size(), expect_q[n].size(), page_q[n].size(), page_beat[n], expect_surv[n].size())};
    text = {text, $sformatf(" | row-position beats due %0d", expect_rowpos.size())};
    fail(text);
  endtask

  task automatic finish_scan(input int s, input int limit);
    logic [31:0] data;
    int status_word;
    int start;
    start = cycle;
    while (!scan_drained()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        report_progress($sformatf("scan %0d did not finish", s));
        abort_scan();

        // a core reset frees the slice for the next case
        if (keep_going) begin
          drop_west();
          assert_core_reset();
          repeat (5) @(negedge core_clk);
          core_rst_n = 1'b1;
          repeat (20) @(negedge core_clk);
        end
        return;
      end
    end
    scan_end_cycle = cycle;
    scan_end_ns = $realtime;
    scan_active = 0;
    for (int i = 0; i < 40; i++) begin
      ring_read(REG_STATUS, data, "scan end");
      if (data[1:0] != 2'd3)
        break;
    end
    scan_open = 0;
    status_word = ctl(s, 31);

    // a load held back during the scan starts as soon as the scan ends
    if (data[2:0] !== 3'b010 && !(bf_active && data[2:0] === 3'b001))
      fail($sformatf("scan %0d: STATUS %08h after the scan, expected ready and not busy", s, data));
    if (data[5] !== status_word[0])
      fail($sformatf("scan %0d: STATUS.error %0b, expected %0b", s, data[5], status_word[0]));
    if (data[6] !== status_word[1])
      fail($sformatf("scan %0d: STATUS.stale %0b, expected %0b", s, data[6], status_word[1]));
    for (int n = 0; n < 4; n++) begin
      ring_expect(REG_FETCHED + n, '1, ctl(s, 32 + n), $sformatf("FETCHED%0d", n));
      ring_expect(REG_SKIPPED + n, '1, ctl(s, 36 + n), $sformatf("SKIPPED%0d", n));
      ring_expect(REG_BEATS + n, '1, ctl(s, 24 + n), $sformatf("BEATS%0d", n));
    end
    ring_read(REG_PROBES, data, "PROBES");
    probes_seen = int'(data);
    if (decode_rows == 4 && probes_floor(s) != ctl(s, 29))
      fail($sformatf("bench and model disagree on the fewest probe groups: %0d against %0d", probes_floor(s), ctl(s, 29)));
    if (int'(data) < probes_floor(s) || int'(data) > ctl(s, 30))
      fail($sformatf("PROBES %0d outside %0d to %0d", data, probes_floor(s), ctl(s, 30)));
    for (int n = 0; n < 4; n++)
      if (surv_tvalid[n])
        fail($sformatf("lane %0d survivor valid after the scan", n));
    if (rowpos_tvalid)
      fail("row-position valid after the scan");
  endtask

  task automatic run_scan(input int s, input int limit);
    start_scan(s);
    finish_scan(s, limit);
  endtask

  function automatic real lane_rate(input int n);
    if (first_beat_cycle[n] < 0)
      return 0.0;
    return real'(rows_done[n]) / real'(last_beat_cycle[n] - first_beat_cycle[n] + 1);
  endfunction

  function automatic real record_rate(input int n, input int r);
    return real'(pidx_mem[n * RECORDS + r][63:32]) /
           real'(record_last_cycle[n * RECORDS + r] - record_first_cycle[n * RECORDS + r] + 1);
  endfunction

  // rows of a page per cycle from its first beat to the next page's, both taken as the lane frees room
  function automatic real paced_rate(input int n, input int r);
    return real'(pidx_mem[n * RECORDS + r][63:32]) /
           real'(record_first_cycle[n * RECORDS + r + 1] - record_first_cycle[n * RECORDS + r]);
  endfunction

  function automatic real value_lane_rate(input int s);
    real rate;
    rate = 1.0e9;
    for (int n = 0; n < 4; n++)
      if (ctl(s, 12 + n) != 0 && lane_rate(n) < rate)
        rate = lane_rate(n);
    return rate;
  endfunction

  function automatic int key_lane(input int s);
    for (int n = 0; n < 4; n++)
      if (((ctl(s, 0) >> (2 * n)) & 3) == 2)
        return n;
    return 0;
  endfunction

  // start of every run
  // From a random start, the design's own assertions see random state until the first reset has reached
  // every register, lanes' local reset registers included. They are held off until the reset has been low
  // for three ring cycles, and judge everything from its release on.
  task automatic power_on();
    $assertoff;
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    $asserton;
    #0.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    checks_on = 1;
    reset_checks = 1;
    repeat (4) @(negedge ring_clk);
  endtask

  // next scan started at the first STATUS read that allows it, after holding the value lanes
  // of scan a behind east back-pressure well past its last probe
  task automatic scan_handover(input int a, input int b, input int hold);
    logic [31:0] data;
    logic [31:0] status_word;
    int k;
    int start;
    int polls;
    real drained_ns;
    k = key_lane(a);
    east_mode = 2;
    start_scan(a);
    start = cycle;
    while ((offer_q[k].size() > 0 || page_q[k].size() > 0) && cycle - start < 20000)
      @(negedge core_clk);
    if (offer_q[k].size() > 0 || page_q[k].size() > 0)
      fail($sformatf("scan %0d: key lane %0d did not take its pages under east back-pressure", a, k));

    // scanning while any survivor of scan a is held
    start = cycle;
    while (cycle - start < hold) begin
      ring_read(REG_STATUS, data, "status with the value lanes held");
      if (data[2:0] !== 3'b111)
        fail($sformatf("scan %0d: STATUS %08h with its survivors held, expected scanning and busy", a, data));
      ring_write(REG_CONFIG, ctl(b, 0), RING_REFUSED, "next configuration with the value lanes held");
      ring_write(REG_COMMAND, 1, RING_REFUSED, "next scan start with the value lanes held");
    end
    if (scan_drained())
      fail($sformatf("scan %0d drained under full east back-pressure", a));
    ring_read(REG_PROBES, data, "PROBES with the value lanes held");
    if (int'(data) < probes_floor(a) || int'(data) > ctl(a, 30))
      fail($sformatf("scan %0d: PROBES %0d with the value lanes held, expected every group retired (%0d to %0d)",
                     a, data, probes_floor(a), ctl(a, 30)));
    ring_expect(REG_CONFIG, 32'h0000_F3FF, ctl(a, 0), "CONFIG after refused writes");

    // poll back to back; the first STATUS that shows ready must find scan a complete
    east_mode = 1;
    polls = 0;
    do begin
      ring_read(REG_STATUS, data, "status polled for the end of the scan");
      polls++;
    end while (data[1:0] == 2'd3 && polls < 1000);
    drained_ns = $realtime;
    if (data[2:0] !== 3'b010) begin
      fail($sformatf("scan %0d: STATUS %08h after %0d polls, expected ready and not busy", a, data, polls));
    end else if (!scan_drained()) begin
      for (int n = 0; n < 4; n++)
        if (expect_q[n].size() > 0 || expect_surv[n].size() > 0)
          fail($sformatf("scan %0d: STATUS ready while lane %0d still owes %0d answers and %0d survivor beats",
                         a, n, expect_q[n].size(), expect_surv[n].size()));
      if (expect_rowpos.size() > 0)
        fail($sformatf("scan %0d: STATUS ready while %0d row-position beats are due", a, expect_rowpos.size()));
    end
    status_word = ctl(a, 31);
    if (data[6:5] !== status_word[1:0])
      fail($sformatf("scan %0d: STATUS %08h, expected error and stale %02b", a, data, status_word[1:0]));

    start_scan(b);
    $display("FIGURE scan_handover_ns %0.1f", $realtime - drained_ns);
    finish_scan(b, 40000);
  endtask

  // codes page offered on the cycle its dictionary page ends
  task automatic codes_after_dictionary(input int s);
    int k;
    int index;
    int checked;
    east_mode = 0;
    fetch_mode = 0;
    west_gap = 0;
    load_filter(ctl(s, 3));
    run_scan(s, 40000);
    k = key_lane(s);
    checked = 0;
    for (int r = ctl(s, 4 + k); r < ctl(s, 4 + k) + ctl(s, 8 + k) - 1; r++) begin
      index = k * RECORDS + r;
      if (pidx_mem[index][98:96] == 3'd2 || pidx_mem[index][98:96] == 3'd3) begin
        checked++;
        if (record_offer_cycle[index + 1] != record_last_cycle[index])
          fail($sformatf("scan %0d: codes page %08h offered %0d cycles after its dictionary's last beat",
                         s, pidx_mem[index + 1][95:64], record_offer_cycle[index + 1] - record_last_cycle[index]));
      end
    end
    if (checked == 0)
      fail($sformatf("scan %0d: no dictionary page in key lane %0d", s, k));
  endtask

  // core reset in the middle of the key lane's page 5 (from 0) of scan s, with its next page
  // and entries of scan s still queued at the DMA
  task automatic reset_mid_page(input int s);
    int k;
    int middle;
    int start;
    int entries;
    k = key_lane(s);
    middle = ctl(s, 4 + k) + 5;
    start_scan(s);
    start = cycle;
    while (!(page_q[k].size() >= 2 && page_q[k][0] == middle && page_beat[k] >= record_beats(k, middle) / 2) &&
           cycle - start < 40000)
      @(negedge core_clk);
    entries = 0;
    for (int n = 0; n < 4; n++)
      entries += offer_q[n].size();
    if (page_q[k].size() < 2 || page_q[k][0] != middle || page_beat[k] == 0 || entries == 0)
      fail($sformatf("scan %0d: key lane %0d not in page %0d with the next page and old entries queued (pages %0d, beat %0d, entries %0d)",
                     s, k, middle, page_q[k].size(), page_beat[k], entries));
    #0.3;
    abort_scan();
    assert_core_reset();
  endtask

  // short core reset just after each of five ring edges from the end of a CONFIG write that
  // makes lane 0 the key lane; the write must leave no trace after the reset
  task automatic short_reset_during_write();
    logic [31:0] data;
    int status;
    for (int edges = 0; edges < 5; edges++) begin
      fork
        ring_access(1, REG_CONFIG, 32'h0000_B002, status, data);
        begin
          repeat (3) @(negedge ring_clk);
          repeat (edges + 1) @(posedge ring_clk);
          #0.2;
          assert_core_reset();
          #1.95;
          core_rst_n = 1'b1;
        end
      join

      // the first two edges come before any answer can have crossed back
      if (status != RING_NOT_READY && (edges < 2 || status != RING_DONE))
        fail($sformatf("CONFIG write cut by a core reset %0d ring edges after its last flit answered %s",
                       edges, ring_status_name(status)));
      ring_read_settled(REG_CONFIG, data, "CONFIG after a short core reset");
      if (data !== 0)
        fail($sformatf("CONFIG %08h after a core reset %0d ring edges after a write answered %s, expected 0",
                       data, edges, ring_status_name(status)));
      ring_write(REG_CONFIG, 32'h0000_B080, RING_DONE, "second key-lane write");
      ring_expect(REG_CONFIG, 32'h0000_F3FF, 32'h0000_B080, "CONFIG with lane 3 the one key lane");
    end
    ring_expect(REG_STATUS, 32'h07, 32'h0, "status after a short core reset");
  endtask

  // core reset of 5.9 ns falling in the ring cycle before the acknowledge of a CONFIG write reaches
  // the ring node, at phases over that cycle from 31 ns after the ring edge that took the last flit
  task automatic reset_before_acknowledge();
    real fall_ns [8] = '{31.0, 30.2, 32.5, 34.0, 35.5, 37.0, 38.5, 39.8};
    real ring_period_saved;
    logic [31:0] data;
    int status;

    // ring_clk at 100 MHz puts that ring edge 40 ns after the last flit
    ring_period_saved = ring_period_ns;
    @(negedge ring_clk);
    ring_period_ns = 10.0;
    repeat (2) @(negedge ring_clk);

    foreach (fall_ns[i]) begin
      fork
        ring_access(1, REG_CONFIG, 32'h0000_B002, status, data);
        begin
          repeat (3) @(negedge ring_clk);
          @(posedge ring_clk);
          #(fall_ns[i]);
          assert_core_reset();
          #5.85;
          core_rst_n = 1'b1;
        end
      join
      if (status != RING_NOT_READY)
        fail($sformatf("CONFIG write with a core reset %0.1f ns after its last flit, before its acknowledge reached the ring node, answered %s, expected not ready",
                       fall_ns[i], ring_status_name(status)));
      ring_read_settled(REG_CONFIG, data, "CONFIG after a core reset ahead of a write's acknowledge");
      if (data !== 0)
        fail($sformatf("CONFIG %08h after a core reset %0.1f ns after a write's last flit, expected 0", data, fall_ns[i]));
    end

    @(negedge ring_clk);
    ring_period_ns = ring_period_saved;
  endtask

  // core reset 1 ps before a ring_clk edge, at it and 1 ps after it, while a read of STATUS or a
  // write of CONFIG waits for the core side
  task automatic reset_at_ring_edges();
    logic [31:0] data;
    int status;
    string what;
    for (int edges = 0; edges < 6; edges++) begin
      for (int phase = -1; phase <= 1; phase++) begin
        for (int write = 0; write < 2; write++) begin
          what = $sformatf("%s cut by a core reset %0d ps from ring edge %0d after its last flit",
                           write ? "CONFIG write" : "STATUS read", phase, edges);
          fork
            ring_access(write, write ? REG_CONFIG : REG_STATUS, 32'h0000_B080, status, data);
            begin
              repeat (3 + edges) @(negedge ring_clk);
              #(ring_period_ns / 2.0 + 0.001 * phase);
              assert_core_reset();
              #1.95;
              core_rst_n = 1'b1;
            end
          join
          if (status != RING_NOT_READY && status != RING_DONE)
            fail($sformatf("%s: answered %s", what, ring_status_name(status)));
          ring_read_settled(REG_CONFIG, data, what);
          if (data !== 0)
            fail($sformatf("%s: CONFIG %08h after the reset, expected 0", what, data));
          ring_write(REG_CONFIG, 32'h0000_B080, RING_DONE, what);
          ring_expect(REG_CONFIG, 32'h0000_F3FF, 32'h0000_B080, what);
          ring_expect(REG_STATUS, 32'h77, 32'h0, what);
        end
      end
    end
  endtask

  // every core register at its reset value
  task automatic expect_reset_values(input string what);
    int address [16] = '{REG_CONFIG, REG_STATUS, REG_FETCHED, REG_FETCHED + 1, REG_FETCHED + 2, REG_FETCHED + 3,
                         REG_SKIPPED, REG_SKIPPED + 1, REG_SKIPPED + 2, REG_SKIPPED + 3, REG_BEATS, REG_BEATS + 1,
                         REG_BEATS + 2, REG_BEATS + 3, REG_PROBES, REG_LOADS};
    logic [31:0] data;
    ring_read_settled(REG_ID, data, what);
    if (data !== 32'h4C4D0001)
      fail($sformatf("%s: ID %08h", what, data));
    foreach (address[i])
      ring_expect(address[i], address[i] == REG_CONFIG ? 32'h0000_F3FF : address[i] == REG_STATUS ? 32'h77 : '1,
                  32'h0, what);
  endtask

  // core reset pulses between two core_clk edges, 20 to 120 ps after the first, each while every
  // lane of scan s moves
  task automatic short_pulses_mid_traffic(input int s, input int pulses);
    int start;
    int offset_ps;
    int width_ps;
    east_mode = 0;
    fetch_mode = 0;
    west_gap = 0;
    for (int p = 0; p < pulses; p++) begin
      offset_ps = 20 + $urandom % 101;
      width_ps = 50 + $urandom % 651;
      load_filter(ctl(s, 3));
      start_scan(s);
      start = cycle;
      while (surv_seen[0] < 40 + 13 * p && cycle - start < 20000)
        @(negedge core_clk);
      repeat ($urandom % 4) @(negedge core_clk);
      @(posedge core_clk);
      #(offset_ps / 1000.0);
      abort_scan();
      drop_west();
      assert_core_reset();
      #((width_ps - 50) / 1000.0);
      core_rst_n = 1'b1;
      repeat (20) @(negedge core_clk);
      expect_reset_values($sformatf("core reset of %0d ps, %0d ps after a core_clk edge, %0d survivor beats into scan %0d",
                                    width_ps, offset_ps, surv_seen[0], s));
    end
  endtask

  // tests
  task automatic test_workload();
    load_filter(0);
    run_scan(0, 60000);
    $display("FIGURE lane_rows_per_cycle %0.3f", value_lane_rate(0));
    for (int n = 0; n < 4; n++)
      if (ctl(0, 12 + n) != 0)
        $display("FIGURE lane%0d_rows_per_cycle %0.3f", n, lane_rate(n));
    $display("FIGURE workload_start_ns %0.1f", scan_start_ns);
    $display("FIGURE workload_end_ns %0.1f", scan_end_ns);
  endtask

  task automatic test_lane64();
    load_filter(0);
    run_scan(0, 60000);
    $display("FIGURE lane64_rows_per_cycle %0.3f", value_lane_rate(0));
  endtask

  task automatic test_keys();
    int k;
    load_filter(0);
    junk_lane = 4'b1000;
    run_scan(0, 60000);
    junk_lane = '0;
    k = key_lane(0);
    $display("FIGURE key_rows_per_cycle %0.3f", lane_rate(k));
    $display("FIGURE keys_value_rows_per_cycle %0.3f", value_lane_rate(0));
    $display("FIGURE key_rows_per_group %0.3f", real'(ctl(0, 40)) / real'(probes_seen));

    // plain keys fill every group up to page and window ends
    if (probes_seen > probes_floor(0) + probes_floor(0) / 100)
      fail($sformatf("scan 0: PROBES %0d for %0d random plain keys, expected about %0d at %0d rows a group",
                     probes_seen, ctl(0, 40), probes_floor(0), decode_rows));
    if (lane_rate(k) <= decode_rows / 2.0)
      fail($sformatf("scan 0: key lane at %0.3f rows per cycle, at most half of %0d", lane_rate(k), decode_rows));

    load_filter(1);
    junk_lane = 4'b0100;
    run_scan(1, 60000);
    junk_lane = '0;
    k = key_lane(1);
    $display("FIGURE same_bank_rows_per_cycle %0.3f", record_rate(k, ctl(1, 4 + k)));
    $display("FIGURE repeated_key_rows_per_cycle %0.3f", record_rate(k, ctl(1, 4 + k) + 1));
    $display("FIGURE key_runs_of_eight_rows_per_cycle %0.3f", record_rate(k, ctl(1, 4 + k) + 2));

    load_filter(2);
    run_scan(2, 60000);
    k = key_lane(2);
    $display("FIGURE key64_rows_per_cycle %0.3f", lane_rate(k));
  endtask

  task automatic test_windows();
    load_filter(0);
    run_scan(0, 80000);
    $display("FIGURE windows_lane_rows_per_cycle %0.3f", value_lane_rate(0));
  endtask

  task automatic test_dictkey();
    int k;
    int start;
    bit moving;
    east_mode = 1;
    fetch_mode = 1;
    west_gap = 20;
    load_filter(0);

    // lane 2 alone held from the start, with the row positions it sends: once the other lanes
    // have passed windows 0 and 1, the window rule must keep the key lane out of window 2
    start_scan(0);
    k = key_lane(0);
    east_held = 4'b0100;
    rowpos_held = 1;
    start = cycle;
    for (int n = 0; n < 4; n++)
      surv_cycle[n] = start;
    do begin
      @(negedge core_clk);
      moving = last_beat_cycle[k] < 0 || cycle - last_beat_cycle[k] < 3000;
      for (int n = 0; n < 4; n++)
        if (n != 2 && ctl(0, 12 + n) != 0 && cycle - surv_cycle[n] < 3000)
          moving = 1;
    end while (moving && cycle - start < 30000);
    if (page_q[k].size() == 0 && offer_q[k].size() == 0)
      fail($sformatf("scan 0: key lane %0d took every page while lane 2 held window 0", k));
    else if (cycle - start >= 30000)
      fail($sformatf("scan 0: lanes still moving %0d cycles into a scan with lane 2 held", cycle - start));
    east_held = '0;
    rowpos_held = 0;
    finish_scan(0, 80000);
    codes_after_dictionary(1);
  endtask

  task automatic test_rle();
    string long_runs [3] = '{"run_short", "run_edge", "run_hang"};
    east_mode = 1;
    west_gap = 10;
    load_filter(0);
    run_scan(0, 80000);
    $display("FIGURE rle_lane_rows_per_cycle %0.3f", value_lane_rate(0));

    // a repeated run of lane 0 with no survivor, ending inside window 2, on its last row,
    // and inside window 3
    foreach (long_runs[i]) begin
      load_case(long_runs[i], "tb/cases");
      load_filter(0);
      run_scan(0, 80000);
    end

    // repeated runs against the summary bits and cached end words, runs across window ends
    // and into windows not yet complete, repeated runs with headers of two to five bytes, and
    // short runs taken together at code widths of 9 to 32 bits
    load_case("run_words", "tb/cases");
    for (int s = 0; s < int'(ctl_mem[0]); s++) begin
      load_filter(ctl(s, 3));
      run_scan(s, 80000);
    end
  endtask

  task automatic test_filter();
    logic [31:0] data;
    int start;

    // empty filter, a short load, an overlong load
    ring_expect(REG_STATUS, 32'h77, 32'h0, "status after reset");
    ring_write(REG_CONFIG, ctl(0, 0), RING_DONE, "configuration");
    ring_write(REG_COMMAND, 1, RING_REFUSED, "scan on an empty filter");
    start_load(0, 100, 99);
    wait_load(5000);
    ring_expect(REG_STATUS, 32'h77, 32'h10, "status after a 100-beat load");
    ring_expect(REG_LOADS, '1, 0, "LOADS after a short load");
    ring_write(REG_STATUS, 32'h10, RING_DONE, "load_error clear");
    ring_expect(REG_STATUS, 32'h77, 32'h0, "status after clearing load_error");
    start_load(0, 1, 0);
    wait_load(5000);
    ring_expect(REG_STATUS, 32'h77, 32'h10, "status after a one-beat load");
    ring_expect(REG_LOADS, '1, 0, "LOADS after a one-beat load");
    ring_write(REG_STATUS, 32'h10, RING_DONE, "load_error clear");
    bf_gap = 60;
    start_load(0, 514, 513);
    repeat (60) @(negedge core_clk);
    ring_expect(REG_STATUS, 32'h03, 32'h1, "status during a load");
    ring_write(REG_COMMAND, 1, RING_REFUSED, "scan during a load");
    wait_load(10000);
    bf_gap = 0;
    ring_expect(REG_STATUS, 32'h77, 32'h10, "status after a 514-beat load");
    ring_write(REG_STATUS, 32'h70, RING_DONE, "status clear");

    // two good loads
    load_filter(1);
    load_filter(0);
    ring_expect(REG_STATUS, 32'h77, 32'h2, "status after a load");
    ring_expect(REG_LOADS, '1, 2, "LOADS after two loads");

    // filter 1 offered during scan 0 under long east back-pressure
    east_mode = 1;
    start_scan(0);
    ring_expect(REG_LOADS, '1, 0, "LOADS after a scan start");
    ring_expect(REG_STATUS, 32'h07, 32'h7, "status during a scan");
    start = cycle;
    while (surv_seen[0] < 200 && cycle - start < 20000)
      @(negedge core_clk);
    east_mode = 2;
    start_load(1, 512, 511);
    repeat (3000) @(negedge core_clk);
    if (bf_accepted != 0)
      fail($sformatf("%0d filter beats accepted during the scan", bf_accepted));
    east_mode = 1;
    finish_scan(0, 60000);
    wait_load(5000);
    ring_expect(REG_STATUS, 32'h77, 32'h2, "status after the held load");
    ring_expect(REG_LOADS, '1, 1, "LOADS after the held load");

    // scan 1 sees filter 1
    fetch_mode = 1;
    west_gap = 15;
    run_scan(1, 60000);

    // a page whose only survivors show in the summary bit of word 254
    load_case("summary", "tb/cases");
    load_filter(0);
    run_scan(0, 40000);
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [47:0] message;
    bit found;
    int status;

    ring_expect(REG_ID, '1, 32'h4C4D0001, "ID");
    ring_write(REG_ID, 32'h12345678, RING_DONE, "write to ID");
    ring_expect(REG_ID, '1, 32'h4C4D0001, "ID after a write");
    ring_write(REG_FETCHED, 32'h5, RING_DONE, "write to FETCHED0");
    ring_expect(REG_FETCHED, '1, 0, "FETCHED0 after a write");
    for (int i = 0; i < 4; i++) begin
      int address;
      address = i == 0 ? 'h04 : i == 1 ? 'h1C : i == 2 ? 'h22 : 'hFF;
      ring_access(0, address, '0, status, data);
      if (status != RING_BAD_ADDRESS)
        fail($sformatf("read of %02h answered %s, expected bad address", address, ring_status_name(status)));
    end

    // requests for other nodes and answers pass through
    ring_send({2'b01, 6'd3, 8'h01}, 16'hABCD, 16'h1234);
    ring_wait_message(message, found, 20);
    if (!found || message !== {2'b01, 6'd2, 8'h01, 16'hABCD, 16'h1234})
      fail($sformatf("forwarded request: seen %012h", message));
    ring_send({2'b10, 6'd0, 8'h03}, 16'h5555, 16'hAAAA);
    ring_wait_message(message, found, 20);
    if (!found || message !== {2'b10, 6'd0, 8'h03, 16'h5555, 16'hAAAA})
      fail($sformatf("forwarded answer: seen %012h", message));
    ring_expect(REG_CONFIG, '1, 0, "CONFIG after forwarded traffic");

    // configuration and refused scan starts
    ring_write(REG_CONFIG, 32'h0000_A3E4, RING_DONE, "configuration");
    ring_expect(REG_CONFIG, 32'h0000_F3FF, 32'h0000_A3E4, "CONFIG read back");
    ring_write(REG_COMMAND, 1, RING_REFUSED, "scan on an empty filter");
    load_filter(0);
    ring_write(REG_CONFIG, 32'h0000_1055, RING_DONE, "configuration without a key lane");
    ring_write(REG_COMMAND, 1, RING_REFUSED, "scan without a key lane");
    ring_write(REG_CONFIG, 32'h0000_1A5A, RING_DONE, "configuration with two key lanes");
    ring_write(REG_COMMAND, 1, RING_REFUSED, "scan with two key lanes");
    ring_expect(REG_STATUS, 32'h07, 32'h2, "status after refused scans");

    // writes refused during a scan
    east_mode = 3;
    junk_lane = 4'b0100;
    start_scan(0);
    ring_write(REG_CONFIG, 32'h0000_2002, RING_REFUSED, "configuration during a scan");
    ring_write(REG_COMMAND, 1, RING_REFUSED, "scan start during a scan");
    ring_expect(REG_CONFIG, 32'h0000_F3FF, ctl(0, 0), "CONFIG after refused writes");
    ring_expect(REG_STATUS, 32'h07, 32'h7, "status during a scan");
    finish_scan(0, 60000);
    junk_lane = '0;

    // a scan with the key lane alone, lane 0 idle
    east_mode = 0;
    junk_lane = 4'b1101;
    run_scan(1, 30000);
    junk_lane = '0;

    scan_handover(2, 3, 3000);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int status;
    int start;

    // core reset during a filter load, the neighbor going on
    start_load(0, 512, 511);
    while (bf_accepted < 300)
      @(negedge core_clk);
    #0.3;
    assert_core_reset();
    repeat (30) @(negedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    ring_read(REG_STATUS, data, "status just after a core reset");
    wait_load(5000);
    ring_expect(REG_STATUS, 32'h77, 32'h10, "status after a cut load");
    ring_write(REG_STATUS, 32'h10, RING_DONE, "load_error clear");

    // core reset during scan 0; the ring asks while the core is in reset
    load_filter(0);
    west_gap = 5;
    east_mode = 1;
    reset_mid_page(0);
    ring_access(0, REG_STATUS, '0, status, data);
    if (status != RING_NOT_READY)
      fail($sformatf("STATUS read during a core reset answered %s, expected not ready", ring_status_name(status)));
    #0.6;
    core_rst_n = 1'b1;
    start_load(0, 512, 511);
    ring_read_settled(REG_CONFIG, data, "CONFIG after a core reset");
    if (data !== 0)
      fail($sformatf("CONFIG %08h after a core reset", data));
    wait_load(5000);
    ring_expect(REG_STATUS, 32'h77, 32'h2, "status after reload");

    // scan 1 behind old pages, fragments and stale entries
    if (page_q[key_lane(0)].size() == 0)
      fail("no page of scan 0 left to meet scan 1");
    run_scan(1, 60000);

    // short core reset pulse between ring edges, then short pulses during a ring write
    fork
      begin
        ring_access(1, REG_CONFIG, 32'h0000_2001, status, data);
      end
      begin
        repeat (4) @(negedge ring_clk);
        #3.0;
        assert_core_reset();
        #0.35;
        core_rst_n = 1'b1;
      end
    join
    if (status != RING_NOT_READY)
      fail($sformatf("CONFIG write cut by a short core reset answered %s, expected not ready", ring_status_name(status)));
    ring_read_settled(REG_CONFIG, data, "CONFIG after a short core reset");
    if (data !== 0)
      fail($sformatf("CONFIG %08h after a short core reset, expected 0", data));
    short_reset_during_write();
    reset_before_acknowledge();

    // ring resets during scan 2
    load_filter(0);
    east_mode = 3;
    start_scan(2);
    repeat (300) @(negedge core_clk);

    // cut a message, then release the reset while a tail is still arriving
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 6'd0, 8'h00};
    #1.0;
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_data = {2'b00, 6'd0, 8'h00};
    #2.0;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_in_data = {2'b00, 6'd0, 8'h00};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (40) @(negedge ring_clk);
    if (ring_rx_q.size() != 0)
      fail($sformatf("ring answered flits that followed a ring reset: %012h", ring_rx_q[0]));
    ring_rx_q.delete();
    ring_expect(REG_ID, '1, 32'h4C4D0001, "ID after a ring reset");

    // ring reset while a core access is in flight: no answer
    fork
      ring_send({2'b00, 6'd0, 8'(REG_STATUS)}, 16'h0, 16'h0);
      begin
        repeat (4) @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1'b0;
      end
    join
    repeat (3) @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;

    // first request in the first ring cycle after the release, each flit held for a whole cycle
    repeat (2) @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, 6'd0, 8'h00};
    @(posedge ring_clk);
    #0.5;
    ring_in_data = 16'h0;
    @(posedge ring_clk);
    #0.5;
    ring_in_data = 16'h0;
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    begin
      logic [47:0] message;
      bit found;
      ring_wait_message(message, found, 300);
      if (!found)
        fail("no answer to a read sent in the first ring cycle after a ring reset");
      else if (message !== {2'b10, 6'd0, 8'h00, 32'h4C4D0001})
        fail($sformatf("answer %012h to a read of ID just after a ring reset", message));
    end

    // ring reset in the middle of a forwarded request, which must vanish from the output at once
    fork
      ring_send({2'b01, 6'd4, 8'h01}, 16'h0F0F, 16'hF0F0);
      begin
        for (int i = 0; i < 8 && ring_out_valid !== 1'b1; i++)
          @(negedge ring_clk);
        if (ring_out_valid !== 1'b1)
          fail("forwarded request not seen on the ring output");
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        #0.05;
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high just after ring reset assertion");
      end
    join
    repeat (2) @(negedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    if (ring_rx_q.size() != 0)
      fail($sformatf("ring message %012h left over from a request cut by a ring reset", ring_rx_q[0]));
    ring_rx_q.delete();
    ring_expect(REG_ID, '1, 32'h4C4D0001, "ID after a ring reset that cut a forwarded request");
    east_mode = 1;
    finish_scan(2, 60000);

    // in test mode the reset pin acts without its synchronizer, with the same effect
    ring_write(REG_CONFIG, 32'h0000_B080, RING_DONE, "configuration before a test-mode reset");
    test_mode = 1'b1;
    repeat (3) @(negedge core_clk);
    assert_core_reset();
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    test_mode = 1'b0;
    ring_read_settled(REG_CONFIG, data, "CONFIG after a test-mode reset");
    if (data !== 0)
      fail($sformatf("CONFIG %08h after a core reset in test mode, expected 0", data));
    ring_expect(REG_STATUS, 32'h77, 32'h0, "status after a test-mode reset");

    reset_at_ring_edges();
    load_case("pulses", "tb/cases");
    short_pulses_mid_traffic(0, 12);
  endtask

  // pages that start, end or stop at unusual points, and columns that end with a dictionary
  task automatic test_edges();
    load_filter(0);
    run_scan(0, 40000);
    load_filter(1);
    east_mode = 1;
    run_scan(1, 40000);
    run_scan(2, 40000);

    // the key column's last page is a dictionary page, after a partial last word of window 1
    // that the window end must write
    load_filter(2);
    run_scan(3, 40000);

    // one-beat pages cut inside their first bit-packed group, each behind 32-bit codes
    load_case("cut", "tb/cases");
    load_filter(0);
    run_scan(0, 40000);
  endtask

  // reserved encodings in the key lane and in a value lane, every flow at full rate
  task automatic test_reserved();
    int only;
    only = -1;
    void'($value$plusargs("scan=%d", only));
    east_mode = 0;
    fetch_mode = 0;
    west_gap = 0;
    for (int s = 0; s < int'(ctl_mem[0]); s++) begin
      if (only >= 0 && s != only)
        continue;
      load_filter(ctl(s, 3));

      // the last scan's lane 2 takes each page 6,000 cycles after its answer
      page_delay[2] = s == 4 ? 6000 : 0;
      run_scan(s, 40000);
    end
    page_delay[2] = 0;
  endtask

  // rows of a value lane per cycle, from its first page beat to its last survivor beat
  function automatic real drain_rate(input int n);
    return real'(rows_done[n]) / real'(surv_cycle[n] - first_beat_cycle[n] + 1);
  endfunction

  task automatic bar(input string figure, input real value, input real least);
    $display("FIGURE %s %0.3f", figure, value);
    if (value < least)
      fail($sformatf("%s %0.3f, expected at least %0.3f", figure, value, least));
  endtask

  // least rate of a value lane: 0.95 of its key lane's pace, at most 0.9 R
  function automatic real paced_bar(input int k);
    real least;
    least = 0.95 * lane_rate(k);
    return least < 0.9 * decode_rows ? least : 0.9 * decode_rows;
  endfunction

  // code width of a lane's record, from its page-index entry
  function automatic int code_width(input int n, input int r);
    return int'(pidx_mem[n * RECORDS + r][103:99]) + 1;
  endfunction

  // rows of an RLE page's first run, from its header
  function automatic int first_run_rows(input int n, input int r);
    logic [263:0] word;
    longint rows;
    word = page_word(n, r, 0);
    rows = 0;
    for (int i = 0; i < 5; i++) begin
      rows |= longint'(word[8 * i +: 7]) << (7 * i);
      if (!word[8 * i + 7])
        break;
    end
    return int'(rows >> 1);
  endfunction

  // decode rates on RLE pages
  task automatic test_rates();
    int k;
    int r;
    int run_rows;
    logic [263:0] word;
    east_mode = 0;
    fetch_mode = 0;
    west_gap = 0;

    for (int s = 0; s < int'(ctl_mem[0]); s++) begin
      if (s == 0 || ctl(s, 3) != ctl(s - 1, 3))
        load_filter(ctl(s, 3));
      run_scan(s, 60000);
      case (s)

        // a run of eight rows takes two cycles at R = 4
        0: bar("value_runs_of_eight_rows_per_cycle", drain_rate(1), 0.9 * decode_rows);

        // runs of one row without a survivor, one a cycle
        1: bar("value_empty_runs_per_cycle", drain_rate(1), 0.8);

        // key-lane runs of 2, 3, 9 and 12 rows, R codes a cycle whatever their length
        2: begin
          k = key_lane(2);
          for (int i = 2; i < ctl(2, 8 + k); i += 2) begin
            r = ctl(2, 4 + k) + i;
            word = page_word(k, r, 0);
            run_rows = int'(word[7:1]);
            bar($sformatf("key_runs_of_%0d_rows_per_cycle", run_rows), paced_rate(k, r), 0.9 * decode_rows);
          end
        end

        // the plan's workload behind a key column coded as Parquet writers code it
        3: bar("parquet_lane_rows_per_cycle", value_lane_rate(3), 0.98 * decode_rows);

        // Each run of a word is expanded at R rows a cycle until the word's end word is cached,
        // and a run without a survivor after that is dropped in a cycle. The runs are 4R rows
        // long at R = 4 only, so other builds are held to R.
        default: bar("value_runs_in_survivor_words_rows_per_cycle", record_rate(0, ctl(4, 4) + 1),
                     (decode_rows == 4 ? 1.2 : 1.0) * decode_rows);
      endcase
    end

    // whole columns of runs shorter than R, then runs with one survivor each in their first word
    load_case("rates_runs", "tb/cases");
    for (int s = 0; s < int'(ctl_mem[0]); s++) begin
      if (s == 0 || ctl(s, 3) != ctl(s - 1, 3))
        load_filter(ctl(s, 3));
      run_scan(s, 60000);
      k = key_lane(s);

      // the key lane alone, from its first page beat to its last
      if (s < 2) begin
        run_rows = first_run_rows(k, ctl(s, 4 + k) + 1);
        bar($sformatf("key_lane_runs_of_%0d_rows_per_cycle", run_rows), lane_rate(k), 0.9 * decode_rows);
        continue;
      end

      // lane 1 from its first page beat to its last survivor beat, behind plain keys in lane 0
      run_rows = first_run_rows(1, ctl(s, 5) + 1);
      $display("FIGURE value_runs_of_%0d_key_rows_per_cycle %0.3f", run_rows, lane_rate(k));
      if (s < 5)
        bar($sformatf("value_runs_of_%0d_rows_per_cycle", run_rows), drain_rate(1), paced_bar(k));
      else
        bar($sformatf("value_runs_of_%0d_one_survivor_rows_per_cycle", run_rows), drain_rate(1), paced_bar(k));
    end

    // whole columns of runs of one row, with codes of 4 and 32 bits
    load_case("rates_single", "tb/cases");
    for (int s = 0; s < int'(ctl_mem[0]); s++) begin
      if (s == 0)
        load_filter(ctl(s, 3));
      run_scan(s, 60000);
      k = key_lane(s);
      if (((ctl(s, 0) >> 2) & 3) != ROLE_VALUE)
        bar($sformatf("key_lane_runs_of_1_width_%0d_rows_per_cycle", code_width(k, ctl(s, 4 + k) + 1)), lane_rate(k),
            0.9 * decode_rows);
      else
        bar($sformatf("value_runs_of_1_width_%0d_rows_per_cycle", code_width(1, ctl(s, 5) + 1)), drain_rate(1), paced_bar(k));
    end

    // Runs of one word each in a complete window, all but one without a survivor, from the
    // fetched page's first beat to the window's last beat. Each empty run takes a cycle, so the
    // bar leaves 0.3 of a cycle a run for the survivor's run and the page's start.
    load_case("rates_words", "tb/cases");
    load_filter(ctl(0, 3));
    run_scan(0, 60000);
    bar("value_word_runs_per_cycle", real'(pidx_mem[RECORDS + ctl(0, 5) + 1][63:32] / 64) /
        real'(surv_cycle[1] - first_beat_cycle[1] + 1), 0.7);

    load_case("rates_headers", "tb/cases");
    test_headers();
  endtask

  // least rate of runs of n rows that take one cycle for each R of their rows
  function automatic real run_bar(input int n);
    return 0.9 * real'(n) / real'((n + decode_rows - 1) / decode_rows);
  endfunction

  // Decode rates on repeated runs whose headers are padded to three to five bytes, which take a
  // cycle for each R of their rows like runs of one-byte headers (case rates_headers).
  task automatic test_headers();
    int k;
    int run_rows;
    real least;
    east_mode = 0;
    fetch_mode = 0;
    west_gap = 0;
    for (int s = 0; s < int'(ctl_mem[0]); s++) begin
      if (s == 0)
        load_filter(ctl(s, 3));
      run_scan(s, 60000);
      k = key_lane(s);

      // the key lane alone, from its first page beat to its last
      if (s < 4) begin
        run_rows = first_run_rows(k, ctl(s, 4 + k) + 1);
        bar($sformatf("key_lane_runs_of_%0d_padded_headers_rows_per_cycle", run_rows), lane_rate(k),
            run_bar(run_rows));
        continue;
      end

      // lane 1 from its first page beat to its last survivor beat, behind plain keys in lane 0
      $display("FIGURE padded_headers_scan_%0d_key_rows_per_cycle %0.3f", s, lane_rate(k));
      if (s < 6) begin
        run_rows = first_run_rows(1, ctl(s, 5) + 1);
        least = paced_bar(k) < run_bar(run_rows) ? paced_bar(k) : run_bar(run_rows);
        bar($sformatf("value_runs_of_%0d_padded_headers_rows_per_cycle", run_rows), drain_rate(1), least);
        continue;
      end

      // Four runs of 2 rows in a token, then a run of 4 rows with a padded header: 12 rows in two
      // cycles. The scan is there for the values of the runs after the groups, whose headers reach
      // past the view that each group hands on.
      least = paced_bar(k) < 0.9 * 6.0 ? paced_bar(k) : 0.9 * 6.0;
      bar("value_grouped_runs_before_padded_headers_rows_per_cycle", drain_rate(1), least);
    end
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us", limit_us);
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("decode_rows=%d", decode_rows));
    if ($test$plusargs("keep_going"))
      keep_going = 1;
    void'($urandom(seed));
    load_case(test_name == "headers" ? "rates_headers" : test_name,
              test_name inside {"reserved", "rates", "headers"} ? "tb/cases" : "tests/cases");
    $display("FIGURE decode_rows %0d", decode_rows);
    power_on();
    case (test_name)
      "workload": test_workload();
      "lane64": test_lane64();
      "keys": test_keys();
      "windows": test_windows();
      "dictkey": test_dictkey();
      "rle": test_rle();
      "filter": test_filter();
      "ring": test_ring();
      "resets": test_resets();
      "edges": test_edges();
      "reserved": test_reserved();
      "rates": test_rates();
      "headers": test_headers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge core_clk);
    if (ring_rx_q.size() != 0)
      fail($sformatf("unexpected ring message %012h", ring_rx_q[0]));
    $display("FIGURE cycles %0d", scan_end_cycle - scan_start_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
