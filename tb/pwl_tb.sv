`timescale 1ns/1ps

module pwl_tb;

  localparam int MAX_PRIMS = 4096;
  localparam int MAX_WARPS = 8192;
  localparam int MAX_PES = 32768;
  localparam int FILE_PRIMS = 4096;
  localparam int FILE_COMPS = 16384;
  localparam int STP_BUFFER = 2;                  // setup's input buffer holds two waiting beats
  localparam real SETUP_CYCLES_MAX = 4.0;         // sustained setup rate, cycles per component

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CORE_MASK = 12'h008;
  localparam logic [11:0] ADDR_GRAN_WARP = 12'h00C;
  localparam logic [11:0] ADDR_GRAN_CORE = 12'h010;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_QUAD_COUNT = 12'h018;
  localparam logic [11:0] ADDR_WARP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_COMP_COUNT = 12'h020;
  localparam logic [11:0] ADDR_READ_COUNT = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h50574C01;

  localparam int KIND_HEADER = 0;
  localparam int KIND_COMPONENT = 1;
  localparam int KIND_DROPPED = 2;

  localparam int READ_DATA = 0;
  localparam int READ_ZERO = 1;
  localparam int READ_SNOOP = 2;

  // CLOCKS AND RESETS
  real    period_ns = 1.25;
  real    pclk_period_ns = 10.0;
  real    pclk_offset_ns = 3.0;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  string  test_name = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint pcycle = 0;
  int     errors = 0;
  int     print_limit = 40;
  longint trace_from = -1;
  bit     finishing = 1'b0;

  // DUT PORTS
  logic         ras_valid = 1'b0;
  logic         ras_ready;
  logic [63:0]  ras_quad = '0;
  logic         stp_valid = 1'b0;
  logic         stp_ready;
  logic         stp_header = 1'b0;
  logic         stp_last = 1'b0;
  logic [127:0] stp_data = '0;
  logic [3:0]   lch_valid;
  logic [3:0]   lch_ready = '0;
  logic [127:0] lch_data;
  logic [3:0]   rd_req_valid = '0;
  logic [3:0]   rd_req_ready;
  logic [63:0]  rd_req_addr = '0;
  logic [3:0]   rd_rsp_valid;
  logic [383:0] rd_rsp_data;
  logic [3:0]   rel_valid = '0;
  logic [15:0]  rel_slot = '0;
  logic [255:0] exp_in_data;
  logic [15:0]  exp_in_ctl;
  logic [255:0] exp_out_data;
  logic [15:0]  exp_out_ctl;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pwl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ras_valid    (ras_valid),
    .ras_ready    (ras_ready),
    .ras_quad     (ras_quad),
    .stp_valid    (stp_valid),
    .stp_ready    (stp_ready),
    .stp_header   (stp_header),
    .stp_last     (stp_last),
    .stp_data     (stp_data),
    .lch_valid    (lch_valid),
    .lch_ready    (lch_ready),
    .lch_data     (lch_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .rel_valid    (rel_valid),
    .rel_slot     (rel_slot),
    .exp_in_data  (exp_in_data),
    .exp_in_ctl   (exp_in_ctl),
    .exp_out_data (exp_out_data),
    .exp_out_ctl  (exp_out_ctl),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PORT CHECKERS
  logic [7:0] export_rate = 8'd50;
  int export_errors;
  int export_checks;
  int port_errors;
  int port_checks;
  int launch_errors;
  int launch_warps;
  int timing_errors;
  int timing_exact;
  int timing_bound;
  int timing_max;

  pwl_tb_export u_export (
    .clk          (clk),
    .rst_n        (rst_n),
    .rate_pct     (export_rate),
    .exp_out_data (exp_out_data),
    .exp_out_ctl  (exp_out_ctl),
    .exp_in_data  (exp_in_data),
    .exp_in_ctl   (exp_in_ctl),
    .errors       (export_errors),
    .checks       (export_checks)
  );

  pwl_tb_ports u_ports (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .ras_ready    (ras_ready),
    .stp_ready    (stp_ready),
    .lch_valid    (lch_valid),
    .rd_req_ready (rd_req_ready),
    .rd_rsp_valid (rd_rsp_valid),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .errors       (port_errors),
    .checks       (port_checks)
  );

  pwl_tb_launch u_launch (
    .clk       (clk),
    .rst_n     (rst_n),
    .lch_valid (lch_valid),
    .lch_ready (lch_ready),
    .lch_data  (lch_data),
    .errors    (launch_errors),
    .warps     (launch_warps)
  );

  pwl_tb_read_timing u_read_timing (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_rsp_valid (rd_rsp_valid),
    .stp_valid    (stp_valid),
    .stp_ready    (stp_ready),
    .stp_header   (stp_header),
    .errors       (timing_errors),
    .exact_checks (timing_exact),
    .bound_checks (timing_bound),
    .max_latency  (timing_max)
  );

  int setup_errors;
  int setup_checks;
  int setup_set_waits;

  pwl_tb_setup_lane u_setup_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .stp_valid  (stp_valid),
    .stp_ready  (stp_ready),
    .stp_header (stp_header),
    .stp_last   (stp_last),
    .errors     (setup_errors),
    .checks     (setup_checks),
    .set_waits  (setup_set_waits)
  );

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    if (errors <= print_limit) $display("BENCH ERROR t=%0.3f cycle %0d: %s", $realtime, cycle, text);
    if (errors == print_limit) $display("BENCH NOTE further errors are counted but not printed");
  endfunction

  function automatic void note(input string text);
    $display("BENCH NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // VECTORS
  logic [159:0] file_prim [FILE_PRIMS];
  logic [223:0] file_comp [FILE_COMPS];
  int file_first [FILE_PRIMS];
  int file_ncomp [FILE_PRIMS];
  int file_prim_count = 0;
  int file_comp_count = 0;
  int file_with_comps [$];
  bit vectors_loaded = 1'b0;

  task automatic load_vectors();
    int fd;
    int total;
    for (int i = 0; i < FILE_PRIMS; i++) file_prim[i] = '1;
    for (int i = 0; i < FILE_COMPS; i++) file_comp[i] = '1;
    fd = $fopen("tests/cases/setup_prims.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/setup_prims.hex cannot be opened");
      return;
    end
    $fclose(fd);
    fd = $fopen("tests/cases/setup_comps.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/setup_comps.hex cannot be opened");
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/setup_prims.hex", file_prim);
    $readmemh("tests/cases/setup_comps.hex", file_comp);

    total = 0;
    file_prim_count = 0;
    while (file_prim_count < FILE_PRIMS && file_prim[file_prim_count] !== '1) begin
      int ncomp;
      ncomp = int'(file_prim[file_prim_count][159:128]);
      if (ncomp > 63) begin
        fail($sformatf("setup_prims.hex line %0d has %0d components", file_prim_count, ncomp));
        return;
      end
      file_first[file_prim_count] = total;
      file_ncomp[file_prim_count] = ncomp;
      if (ncomp > 0) file_with_comps.push_back(file_prim_count);
      total += ncomp;
      file_prim_count++;
    end
    file_comp_count = 0;
    while (file_comp_count < FILE_COMPS && file_comp[file_comp_count] !== '1) file_comp_count++;
    if (file_prim_count == 0 || file_with_comps.size() == 0) begin
      fail("setup vector files hold no primitives with components");
      return;
    end
    if (total != file_comp_count) begin
      fail($sformatf("setup vectors disagree: primitives name %0d components, file holds %0d", total, file_comp_count));
      return;
    end
    vectors_loaded = 1'b1;
    note($sformatf("loaded %0d primitives and %0d components of setup vectors", file_prim_count, file_comp_count));
  endtask

  // PRIMITIVES AND WARPS OF THE CURRENT RESET EPOCH
  int          prim_total = 0;
  int          prim_ncomp [MAX_PRIMS];
  int          prim_base [MAX_PRIMS];
  int          prim_pe_first [MAX_PRIMS];
  int          prim_warps [MAX_PRIMS];
  int          prim_released [MAX_PRIMS];
  int          prim_comps_done [MAX_PRIMS];
  bit          prim_header_done [MAX_PRIMS];
  bit          prim_eop_done [MAX_PRIMS];
  logic [95:0] pe_value [MAX_PES];
  int          pe_total = 0;
  int          ring_head = 0;
  int          oldest_live = 0;

  int          warp_total = 0;
  int          warp_prim [MAX_WARPS];
  int          warp_tile [MAX_WARPS];
  int          warp_ticket [MAX_WARPS];
  int          warp_quads [MAX_WARPS];
  int          warp_order [MAX_WARPS];
  int          warp_core [MAX_WARPS];
  int          warp_slot [MAX_WARPS];
  int          warp_gran [MAX_WARPS];
  int          warp_state [MAX_WARPS];
  int          warp_reads_left [MAX_WARPS];
  int          warp_quads_in [MAX_WARPS];
  longint      warp_last_quad [MAX_WARPS];
  logic [63:0] warp_quad [MAX_WARPS][8];
  int          tile_queue [64][1024];   // closed warps per tile, oldest at the head
  int          tile_head [64];
  int          tile_count [64];
  int          tile_tickets [64];
  int          open_warp = -1;
  int          warps_closed = 0;
  int          warps_launched = 0;
  int          warps_released = 0;

  // ring image, for reads of entries that setup is rewriting
  logic [95:0] ring_value [1024];
  bit          ring_known [1024];

  // stimulus queues
  logic [63:0]  ras_q [$];
  int           ras_q_prim [$];
  int           ras_q_warp [$];
  bit           ras_q_eop [$];
  logic [129:0] stp_q [$];
  int           stp_q_prim [$];
  int           stp_q_kind [$];
  int           stp_q_index [$];

  // generator settings
  int g_comp_min = 0;
  int g_comp_max = 8;
  int g_quad_min = 1;
  int g_quad_max = 16;
  int g_tile_base = 0;
  int g_tiles = 64;
  int g_tile_switch_pct = 0;
  int g_zero_quad_pct = 0;
  int g_empty_pct = 0;

  // EVENT COUNTS SINCE THE LAST CORE RESET
  longint quad_count = 0;
  longint comp_count = 0;
  longint desc_count = 0;
  longint read_count = 0;
  longint header_count = 0;
  longint stp_beats = 0;
  longint data_reads_checked = 0;
  logic [8:0] err_expect = '0;
  int core_launches [4];

  // REGISTER MODEL
  logic [31:0] reg_ctrl = 32'h1;
  logic [31:0] reg_mask = 32'hF;
  logic [31:0] reg_gran_warp = 32'h8;
  logic [31:0] reg_gran_core = 32'h80;
  int          gran_core_bound = 128;   // the larger value while a GRAN_CORE write is in flight
  localparam int HIST_DEPTH = 512;
  int     hist_value [3][HIST_DEPTH];
  longint hist_from [3][HIST_DEPTH];
  longint hist_to [3][HIST_DEPTH];
  int     hist_count [3];

  function automatic void hist_push(int kind, int value, longint from);
    if (hist_count[kind] >= HIST_DEPTH) begin
      fail("bench configuration history overflow");
      return;
    end
    hist_value[kind][hist_count[kind]] = value;
    hist_from[kind][hist_count[kind]] = from;
    hist_to[kind][hist_count[kind]] = -1;
    hist_count[kind]++;
  endfunction

  function automatic void hist_set(int kind, int value, longint from);
    int last;
    last = hist_count[kind] - 1;
    if (last >= 0 && hist_to[kind][last] < 0) hist_to[kind][last] = cycle;
    hist_push(kind, value, from);
  endfunction

  function automatic void hist_reset();
    for (int k = 0; k < 3; k++) hist_count[k] = 0;
    hist_set(0, 1, cycle);
    hist_set(1, 15, cycle);
    hist_set(2, 8, cycle);
  endfunction

  // A write may act in the core before its response reaches the master, so the
  // new value is allowed from the start of the access and the old one until its end.
  function automatic void hist_open(int kind, int value);
    hist_push(kind, value, cycle);
  endfunction

  function automatic void hist_settle(int kind, bit accepted);
    int last;
    last = hist_count[kind] - 1;
    if (last < 0) return;
    if (accepted) begin
      for (int i = 0; i < last; i++) if (hist_to[kind][i] < 0) hist_to[kind][i] = cycle;
    end else begin
      hist_value[kind][last] = (kind == 2) ? -1 : 0;
    end
  endfunction

  // enable, core mask bit or granule value, allowed at some time since the given cycle
  function automatic bit hist_allows(int kind, int value, longint since);
    for (int i = 0; i < hist_count[kind]; i++) begin
      if (hist_to[kind][i] >= 0 && hist_to[kind][i] < since) continue;
      case (kind)
        0: if (hist_value[0][i][0]) return 1'b1;
        1: if (hist_value[1][i][value]) return 1'b1;
        default: if (hist_value[2][i] == value) return 1'b1;
      endcase
    end
    return 1'b0;
  endfunction

  // CORE MODELS
  int  lch_beat [4];
  int  lch_warp [4];
  int  stall_left [4];
  int  last_order [4];
  logic [15:0] held_slots [4];
  int  held_gran [4];
  int  stall_pct = 0;
  int  stall_min = 1;
  int  stall_max = 8;
  int  idle_stall_permille = 0;
  logic [3:0] core_block = '0;

  // read requests waiting to be offered
  // Fixed rings rather than arrays of queues, which this simulator mishandles when
  // a function indexes them with a variable.
  localparam int PEND_DEPTH = 1024;
  localparam int OUT_DEPTH = 64;
  localparam int RELQ_DEPTH = 64;
  localparam int LIVE_DEPTH = 4096;
  logic [15:0] pend_addr [4][PEND_DEPTH];
  logic [95:0] pend_value [4][PEND_DEPTH];
  logic [95:0] pend_alt [4][PEND_DEPTH];
  int          pend_warp [4][PEND_DEPTH];
  int          pend_kind [4][PEND_DEPTH];
  int          pend_head [4];
  int          pend_count [4];
  // request on the port
  logic [15:0] cur_addr [4];
  logic [95:0] cur_value [4];
  logic [95:0] cur_alt [4];
  int          cur_warp [4];
  int          cur_kind [4];
  bit          cur_from_pend [4];
  bit          req_taken [4];
  // reads in flight
  logic [15:0] out_addr [4][OUT_DEPTH];
  logic [95:0] out_value [4][OUT_DEPTH];
  logic [95:0] out_alt [4][OUT_DEPTH];
  int          out_warp [4][OUT_DEPTH];
  int          out_kind [4][OUT_DEPTH];
  longint      out_edge [4][OUT_DEPTH];
  int          out_head [4];
  int          out_count [4];
  int          latency_log [4][16];
  int          latency_count [4];
  logic [95:0] last_rsp [4];
  bit          rsp_seen [4];

  int  read_pct = 100;
  bit  read_hold = 1'b0;
  bit  read_all = 1'b1;
  int  read_extra = 0;
  int  read_bias_bank = -1;
  bit  read_unwrapped = 1'b0;
  int  read_oor_pct = 0;
  int  read_stream = 0;
  int  stream_index [4];
  logic [15:0] live_addr [4][LIVE_DEPTH];
  logic [95:0] live_value [4][LIVE_DEPTH];
  int          live_count [4];
  logic [15:0] snoop_addr [$];
  logic [95:0] snoop_old [$];
  logic [95:0] snoop_new [$];
  bit          snoop_new_seen [1024];

  // releases
  int     relq_warp [4][RELQ_DEPTH];
  longint relq_due [4][RELQ_DEPTH];
  int     relq_count [4];
  int     rel_current [4];
  int     bogus_slot [4];
  int     direct_slot [4];
  int     rel_min = 2;
  int     rel_max = 20;
  bit     rel_freeze = 1'b0;

  // stimulus rates
  int ras_pct = 100;
  int stp_pct = 100;
  bit ras_hold = 1'b0;
  bit stp_hold = 1'b0;

  // measurement windows
  bit     window_on = 1'b0;
  bit     read_window_on = 1'b0;
  longint window_quads = 0;
  longint window_comps = 0;
  longint window_full_warps = 0;
  longint window_reads = 0;
  longint ras_stall_cycles = 0;
  longint stp_stall_cycles = 0;

  bit core_in_reset = 1'b0;
  bit log_latency = 1'b0;
  bit ras_taken = 1'b0;
  bit stp_taken = 1'b0;
  longint last_desc_cycle = -1;
  int last_desc_core = -1;
  int last_desc_slot = -1;
  int last_desc_gran = -1;

  initial begin
    for (int c = 0; c < 4; c++) begin
      lch_beat[c] = 0;
      lch_warp[c] = -1;
      stall_left[c] = 0;
      last_order[c] = -1;
      held_slots[c] = '0;
      held_gran[c] = 0;
      cur_addr[c] = '0;
      cur_value[c] = '0;
      cur_alt[c] = '0;
      cur_warp[c] = -1;
      cur_kind[c] = READ_DATA;
      cur_from_pend[c] = 1'b0;
      req_taken[c] = 1'b0;
      last_rsp[c] = '0;
      rsp_seen[c] = 1'b0;
      stream_index[c] = 0;
      rel_current[c] = -2;
      bogus_slot[c] = -1;
      direct_slot[c] = -1;
      core_launches[c] = 0;
      pend_head[c] = 0;
      pend_count[c] = 0;
      out_head[c] = 0;
      out_count[c] = 0;
      latency_count[c] = 0;
      live_count[c] = 0;
      relq_count[c] = 0;
    end
    for (int k = 0; k < 3; k++) hist_count[k] = 0;
    for (int t = 0; t < 64; t++) begin
      tile_tickets[t] = 0;
      tile_head[t] = 0;
      tile_count[t] = 0;
    end
    for (int a = 0; a < 1024; a++) begin
      ring_value[a] = '0;
      ring_known[a] = 1'b0;
      snoop_new_seen[a] = 1'b0;
    end
  end

  // STIMULUS GENERATION
  function automatic logic [63:0] make_quad(int tile, bit covered, bit eop);
    logic [63:0] quad;
    quad[15:0] = covered ? (16'($urandom) | (16'h1 << ($urandom % 16))) : 16'h0;
    quad[29:16] = 14'($urandom);
    quad[43:30] = 14'($urandom);
    quad[49:44] = 6'(tile);
    quad[50] = eop;
    quad[63:51] = 13'($urandom);
    return quad;
  endfunction

  function automatic void close_warp();
    int w;
    w = open_warp;
    if (w < 0) return;
    warp_ticket[w] = tile_tickets[warp_tile[w]] % 64;
    tile_tickets[warp_tile[w]]++;
    warp_order[w] = warps_closed++;
    begin
      int t;
      t = warp_tile[w];
      if (tile_count[t] >= 1024) fail("bench tile queue overflow");
      else begin
        tile_queue[t][(tile_head[t] + tile_count[t]) % 1024] = w;
        tile_count[t]++;
      end
    end
    prim_warps[warp_prim[w]]++;
    open_warp = -1;
  endfunction

  function automatic void add_quad(int p, int tile, bit covered, bit eop);
    logic [63:0] quad;
    int w;
    quad = make_quad(tile, covered, eop);
    w = -1;
    if (covered) begin
      if (open_warp >= 0 && warp_tile[open_warp] != tile) close_warp();
      if (open_warp < 0) begin
        if (warp_total >= MAX_WARPS) begin
          fail("bench warp table overflow");
          return;
        end
        w = warp_total++;
        warp_prim[w] = p;
        warp_tile[w] = tile;
        warp_quads[w] = 0;
        warp_core[w] = -1;
        warp_slot[w] = -1;
        warp_gran[w] = 0;
        warp_state[w] = 0;
        warp_reads_left[w] = 0;
        warp_quads_in[w] = 0;
        warp_last_quad[w] = -1;
        for (int k = 0; k < 8; k++) warp_quad[w][k] = '0;
        open_warp = w;
      end
      w = open_warp;
      warp_quad[w][warp_quads[w]] = quad;
      warp_quads[w]++;
      if (warp_quads[w] == 8) close_warp();
    end
    if (eop) close_warp();
    ras_q.push_back(quad);
    ras_q_prim.push_back(p);
    ras_q_warp.push_back(w);
    ras_q_eop.push_back(eop);
  endfunction

  function automatic int pick_source(int ncomp);
    if (ncomp == 0) return int'($urandom % file_prim_count);
    return file_with_comps[$urandom % file_with_comps.size()];
  endfunction

  function automatic void push_beat(bit header, bit last, logic [127:0] data, int p, int kind, int index);
    stp_q.push_back({header, last, data});
    stp_q_prim.push_back(p);
    stp_q_kind.push_back(kind);
    stp_q_index.push_back(index);
  endfunction

  // format: 0 normal, 1 one component with a reserved bit set, 2 two beats past the
  // 63rd component, 3 no stp_last (the next header ends the primitive)
  function automatic int new_prim(int ncomp, int source, int format);
    logic [159:0] coef;
    logic [223:0] comp;
    logic [127:0] data;
    int p;
    int fp;
    int odd;
    if (prim_total >= MAX_PRIMS || pe_total + ncomp >= MAX_PES) begin
      fail("bench primitive table overflow");
      return 0;
    end
    fp = (source >= 0) ? source : pick_source(ncomp);
    p = prim_total++;
    prim_ncomp[p] = ncomp;
    prim_base[p] = ring_head;
    prim_pe_first[p] = pe_total;
    prim_warps[p] = 0;
    prim_released[p] = 0;
    prim_comps_done[p] = 0;
    prim_header_done[p] = 1'b0;
    prim_eop_done[p] = 1'b0;
    ring_head += ncomp;

    coef = file_prim[fp];
    data = {coef[31:0], coef[63:32], coef[95:64], coef[127:96]};
    push_beat(1'b1, ncomp == 0 && format != 3, data, p, KIND_HEADER, 0);

    odd = (format == 1 && ncomp > 0) ? int'($urandom % ncomp) : -1;
    for (int i = 0; i < ncomp; i++) begin
      comp = file_comp[file_first[fp] + (i % file_ncomp[fp])];
      data = {comp[127:96], comp[159:128], comp[191:160], comp[223:192]};
      if (i == odd) data[97 + ($urandom % 31)] = 1'b1;
      pe_value[pe_total++] = {comp[31:0], comp[63:32], comp[95:64]};
      push_beat(1'b0, i == ncomp - 1 && format != 2 && format != 3, data, p, KIND_COMPONENT, i);
    end
    if (format == 2) begin
      push_beat(1'b0, 1'b0, {32'h0, $urandom, $urandom, $urandom}, p, KIND_DROPPED, 63);
      push_beat(1'b0, 1'b1, {32'h0, $urandom, $urandom, $urandom}, p, KIND_DROPPED, 64);
    end
    if (format != 0) err_expect[8] = 1'b1;
    return p;
  endfunction

  function automatic void add_orphan_component();
    push_beat(1'b0, 1'($urandom), {32'h0, $urandom, $urandom, $urandom}, -1, KIND_DROPPED, 0);
    err_expect[8] = 1'b1;
  endfunction

  function automatic int pick_tile();
    return (g_tile_base + int'($urandom % g_tiles)) % 64;
  endfunction

  function automatic void add_quads(int p, int count, int tile);
    int t;
    t = tile;
    for (int i = 0; i < count; i++) begin
      if (i > 0 && chance(g_tile_switch_pct)) t = pick_tile();
      add_quad(p, t, !chance(g_zero_quad_pct), i == count - 1);
    end
  endfunction

  function automatic void gen_random_prim();
    int p;
    p = new_prim(urange(g_comp_min, g_comp_max), -1, 0);
    if (chance(g_empty_pct)) add_quad(p, pick_tile(), 1'b0, 1'b1);
    else add_quads(p, urange(g_quad_min, g_quad_max), pick_tile());
  endfunction

  // RESET OF THE BENCH STATE WITH THE CORE DOMAIN
  // The sources, the cores and the export source share the core reset, so
  // everything in flight is dropped and numbering restarts with the next primitive.
  function automatic void epoch_reset();
    ras_q.delete();
    ras_q_prim.delete();
    ras_q_warp.delete();
    ras_q_eop.delete();
    stp_q.delete();
    stp_q_prim.delete();
    stp_q_kind.delete();
    stp_q_index.delete();
    for (int t = 0; t < 64; t++) begin
      tile_head[t] = 0;
      tile_count[t] = 0;
      tile_tickets[t] = 0;
    end
    prim_total = 0;
    pe_total = 0;
    ring_head = 0;
    oldest_live = 0;
    warp_total = 0;
    open_warp = -1;
    warps_closed = 0;
    warps_launched = 0;
    warps_released = 0;
    for (int c = 0; c < 4; c++) begin
      lch_beat[c] = 0;
      lch_warp[c] = -1;
      stall_left[c] = 0;
      last_order[c] = -1;
      held_slots[c] = '0;
      held_gran[c] = 0;
      pend_head[c] = 0;
      pend_count[c] = 0;
      out_head[c] = 0;
      out_count[c] = 0;
      relq_count[c] = 0;
      rsp_seen[c] = 1'b0;
      cur_from_pend[c] = 1'b0;
      bogus_slot[c] = -1;
      direct_slot[c] = -1;
      core_launches[c] = 0;
    end
    for (int a = 0; a < 1024; a++) ring_known[a] = 1'b0;
    quad_count = 0;
    comp_count = 0;
    desc_count = 0;
    read_count = 0;
    header_count = 0;
    stp_beats = 0;
    err_expect = '0;
    reg_ctrl = 32'h1;
    reg_mask = 32'hF;
    reg_gran_warp = 32'h8;
    reg_gran_core = 32'h80;
    gran_core_bound = 128;
    hist_reset();
  endfunction

  // DRIVERS
  // Inputs change on the falling edge, away from the rising edge that samples them.
  always @(negedge clk) begin
    scan_in = 9'($urandom);

    if (!rst_n) begin
      ras_valid = 1'b0;
    end else if (!(ras_valid && !ras_taken)) begin
      ras_valid = 1'b0;
      if (!ras_hold && ras_q.size() > 0 && chance(ras_pct)) begin
        ras_valid = 1'b1;
        ras_quad = ras_q[0];
      end
    end
    if (!ras_valid) ras_quad = {$urandom, $urandom};

    if (!rst_n) begin
      stp_valid = 1'b0;
    end else if (!(stp_valid && !stp_taken)) begin
      stp_valid = 1'b0;
      if (!stp_hold && stp_q.size() > 0 && chance(stp_pct)) begin
        stp_valid = 1'b1;
        {stp_header, stp_last, stp_data} = stp_q[0];
      end
    end
    if (!stp_valid) {stp_header, stp_last, stp_data} = {2'($urandom), $urandom, $urandom, $urandom, $urandom};

    for (int c = 0; c < 4; c++) begin
      // launch readiness: held for a whole warp, never a function of lch_valid
      if (!rst_n) begin
        lch_ready[c] = 1'b0;
      end else if (lch_beat[c] > 0) begin
        lch_ready[c] = 1'b1;
      end else if (stall_left[c] > 0) begin
        stall_left[c]--;
        lch_ready[c] = 1'b0;
      end else if (core_block[c]) begin
        lch_ready[c] = 1'b0;
      end else if (idle_stall_permille > 0 && int'($urandom % 1000) < idle_stall_permille) begin
        stall_left[c] = urange(stall_min, stall_max);
        lch_ready[c] = 1'b0;
      end else begin
        lch_ready[c] = 1'b1;
      end

      // read requests, held until they transfer
      if (!rst_n) begin
        rd_req_valid[c] = 1'b0;
      end else if (!(rd_req_valid[c] && !req_taken[c])) begin
        rd_req_valid[c] = 1'b0;
        cur_from_pend[c] = 1'b0;
        if (read_stream == 1) begin
          int bank;
          int size;
          bank = int'((c + cycle + 1) % 4);
          size = live_count[bank];
          if (size > 0) begin
            int index;
            index = stream_index[c] % size;
            stream_index[c]++;
            cur_addr[c] = live_addr[bank][index];
            cur_value[c] = live_value[bank][index];
            cur_alt[c] = '0;
            cur_warp[c] = -1;
            cur_kind[c] = READ_DATA;
            rd_req_valid[c] = 1'b1;
          end
        end else if (read_stream == 2) begin
          if (snoop_addr.size() > 0) begin
            int index;
            index = (c + 4 * stream_index[c]) % snoop_addr.size();
            stream_index[c]++;
            cur_addr[c] = snoop_addr[index];
            cur_value[c] = snoop_new[index];
            cur_alt[c] = snoop_old[index];
            cur_warp[c] = -1;
            cur_kind[c] = READ_SNOOP;
            rd_req_valid[c] = 1'b1;
          end
        end else if (!read_hold && pend_count[c] > 0 && chance(read_pct)) begin
          cur_addr[c] = pend_addr[c][pend_head[c]];
          cur_value[c] = pend_value[c][pend_head[c]];
          cur_alt[c] = pend_alt[c][pend_head[c]];
          cur_warp[c] = pend_warp[c][pend_head[c]];
          cur_kind[c] = pend_kind[c][pend_head[c]];
          cur_from_pend[c] = 1'b1;
          rd_req_valid[c] = 1'b1;
        end
        rd_req_addr[16*c +: 16] = cur_addr[c];
      end

      // releases, one per core and cycle
      rel_valid[c] = 1'b0;
      rel_current[c] = -2;
      if (rst_n) begin
        if (bogus_slot[c] >= 0) begin
          rel_valid[c] = 1'b1;
          rel_slot[4*c +: 4] = 4'(bogus_slot[c]);
          rel_current[c] = -1;
          bogus_slot[c] = -1;
        end else if (direct_slot[c] >= 0) begin
          for (int i = 0; i < relq_count[c]; i++) begin
            if (warp_slot[relq_warp[c][i]] == direct_slot[c]) begin
              rel_valid[c] = 1'b1;
              rel_slot[4*c +: 4] = 4'(direct_slot[c]);
              rel_current[c] = relq_warp[c][i];
              relq_remove(c, i);
              break;
            end
          end
          if (!rel_valid[c]) fail($sformatf("no resident warp in slot %0d of core %0d to release", direct_slot[c], c));
          direct_slot[c] = -1;
        end else if (!rel_freeze) begin
          for (int i = 0; i < relq_count[c]; i++) begin
            if (relq_due[c][i] <= cycle) begin
              rel_valid[c] = 1'b1;
              rel_slot[4*c +: 4] = 4'(warp_slot[relq_warp[c][i]]);
              rel_current[c] = relq_warp[c][i];
              relq_remove(c, i);
              break;
            end
          end
        end
        if (!rel_valid[c]) rel_slot[4*c +: 4] = 4'($urandom);
      end
    end
  end

  // CORE MODEL ACTIONS
  function automatic void relq_remove(int c, int index);
    for (int i = index; i < relq_count[c] - 1; i++) begin
      relq_warp[c][i] = relq_warp[c][i + 1];
      relq_due[c][i] = relq_due[c][i + 1];
    end
    relq_count[c]--;
  endfunction

  function automatic void schedule_release(int c, int w);
    if (relq_count[c] >= RELQ_DEPTH) begin
      fail("bench release queue overflow");
      return;
    end
    relq_warp[c][relq_count[c]] = w;
    relq_due[c][relq_count[c]] = cycle + urange(rel_min, rel_max);
    relq_count[c]++;
  endfunction

  function automatic void push_read(int c, logic [15:0] addr, logic [95:0] value, int w, int kind);
    int i;
    if (pend_count[c] >= PEND_DEPTH) begin
      fail("bench read queue overflow");
      return;
    end
    i = (pend_head[c] + pend_count[c]) % PEND_DEPTH;
    pend_addr[c][i] = addr;
    pend_value[c][i] = value;
    pend_alt[c][i] = '0;
    pend_warp[c][i] = w;
    pend_kind[c][i] = kind;
    pend_count[c]++;
  endfunction

  function automatic void warp_arrived(int c, int w);
    int p;
    int n;
    int base;
    int reads;
    p = warp_prim[w];
    n = prim_ncomp[p];
    base = prim_base[p] % 1024;
    reads = 0;
    if (read_all) begin
      for (int i = 0; i < n; i++) begin
        push_read(c, 16'((base + i) % 1024), pe_value[prim_pe_first[p] + i], w, READ_DATA);
        reads++;
      end
    end
    if (n > 0) begin
      for (int k = 0; k < read_extra; k++) begin
        int i;
        i = int'($urandom % n);
        if (read_bias_bank >= 0)
          for (int tries = 0; tries < 4 && (base + i) % 4 != read_bias_bank; tries++) i = int'($urandom % n);
        push_read(c, 16'((base + i) % 1024), pe_value[prim_pe_first[p] + i], w, READ_DATA);
        reads++;
      end
    end
    if (read_unwrapped) begin
      for (int i = 0; i < n; i++) begin
        if (base + i >= 1024) begin
          push_read(c, 16'(base + i), '0, w, READ_ZERO);
          reads++;
        end
      end
    end
    if (read_oor_pct > 0 && chance(read_oor_pct)) begin
      push_read(c, 16'(1024 + $urandom % 64512), '0, w, READ_ZERO);
      reads++;
    end
    warp_reads_left[w] = reads;
    if (reads == 0) schedule_release(c, w);
  endfunction

  function automatic void check_descriptor(int c, logic [127:0] d);
    int slot;
    int gran;
    int base;
    int ncomp;
    int tile;
    int quads;
    int mask;
    int prim;
    int ticket;
    int w;
    int p;
    slot = int'(d[3:0]);
    gran = int'(d[11:4]);
    base = int'(d[21:12]);
    ncomp = int'(d[27:22]);
    tile = int'(d[33:28]);
    quads = int'(d[37:34]);
    mask = int'(d[45:38]);
    prim = int'(d[51:46]);
    ticket = int'(d[57:52]);
    desc_count++;
    core_launches[c]++;
    last_desc_cycle = cycle;
    last_desc_core = c;
    last_desc_slot = slot;
    last_desc_gran = gran;
    lch_warp[c] = -1;
    if (d[127:58] != '0) fail($sformatf("descriptor to core %0d has nonzero bits 127:58 (%h)", c, d));
    if (tile_count[tile] == 0) begin
      fail($sformatf("descriptor to core %0d names tile %0d, which has no closed warp waiting (descriptor %h)", c, tile, d));
      return;
    end
    w = tile_queue[tile][tile_head[tile]];
    tile_head[tile] = (tile_head[tile] + 1) % 1024;
    tile_count[tile]--;
    p = warp_prim[w];
    lch_warp[c] = w;
    warps_launched++;
    if (window_on && warp_quads[w] == 8) window_full_warps++;

    if (ticket != warp_ticket[w]) fail($sformatf("tile %0d launched ticket %0d on core %0d, expected ticket %0d next", tile, ticket, c, warp_ticket[w]));
    if (quads != warp_quads[w]) fail($sformatf("tile %0d ticket %0d: descriptor quads %0d, expected %0d", tile, warp_ticket[w], quads, warp_quads[w]));
    if (mask != (1 << warp_quads[w]) - 1) fail($sformatf("tile %0d ticket %0d: descriptor mask %h for %0d quads", tile, warp_ticket[w], mask, warp_quads[w]));
    if (prim != p % 64) fail($sformatf("tile %0d ticket %0d: descriptor primitive slot %0d, expected %0d", tile, warp_ticket[w], prim, p % 64));
    if (base != prim_base[p] % 1024) fail($sformatf("tile %0d ticket %0d: descriptor base %0d, expected %0d", tile, warp_ticket[w], base, prim_base[p] % 1024));
    if (ncomp != prim_ncomp[p]) fail($sformatf("tile %0d ticket %0d: descriptor components %0d, expected %0d", tile, warp_ticket[w], ncomp, prim_ncomp[p]));
    if (warp_quads_in[w] != warp_quads[w]) fail($sformatf("warp of tile %0d ticket %0d launched before all its quads were accepted", tile, warp_ticket[w]));
    if (!prim_header_done[p] || prim_comps_done[p] != prim_ncomp[p])
      fail($sformatf("warp of primitive %0d launched before setup took all its components", p));
    if (warp_order[w] <= last_order[c]) fail($sformatf("core %0d received warps out of closing order (%0d after %0d)", c, warp_order[w], last_order[c]));
    last_order[c] = warp_order[w];
    if (held_slots[c][slot]) fail($sformatf("core %0d slot %0d reserved again while still held", c, slot));
    if (!hist_allows(2, gran, warp_last_quad[w])) begin
      fail($sformatf("descriptor to core %0d carries %0d granules, not a GRAN_WARP value in force since cycle %0d", c, gran, warp_last_quad[w]));
      if (errors < 3) for (int i = 0; i < hist_count[2]; i++) note($sformatf("GRAN_WARP %0d from %0d to %0d", hist_value[2][i], hist_from[2][i], hist_to[2][i]));
    end
    if (!hist_allows(1, c, warp_last_quad[w])) fail($sformatf("warp allocated to core %0d, which CORE_MASK excluded", c));
    if (!hist_allows(0, 0, warp_last_quad[w])) fail("warp allocated while CTRL.ENABLE was 0");
    if (held_gran[c] + gran > gran_core_bound) fail($sformatf("core %0d holds %0d granules with this warp, more than GRAN_CORE %0d", c, held_gran[c] + gran, reg_gran_core));
    held_slots[c][slot] = 1'b1;
    held_gran[c] += gran;
    warp_core[w] = c;
    warp_slot[w] = slot;
    warp_gran[w] = gran;
    warp_state[w] = 1;
  endfunction

  function automatic void check_quad_beat(int c, int beat, logic [127:0] d);
    int w;
    logic [127:0] want;
    w = lch_warp[c];
    if (w < 0) return;
    want[63:0] = (2 * beat - 2 < warp_quads[w]) ? warp_quad[w][2 * beat - 2] : 64'h0;
    want[127:64] = (2 * beat - 1 < warp_quads[w]) ? warp_quad[w][2 * beat - 1] : 64'h0;
    if (d !== want)
      fail($sformatf("core %0d beat %0d of tile %0d ticket %0d is %h, expected %h", c, beat, warp_tile[w], warp_ticket[w], d, want));
  endfunction

  function automatic void update_oldest();
    while (oldest_live < prim_total
           && prim_header_done[oldest_live]
           && prim_comps_done[oldest_live] == prim_ncomp[oldest_live]
           && prim_eop_done[oldest_live]
           && prim_released[oldest_live] == prim_warps[oldest_live])
      oldest_live++;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 200)
      $display("TRACE %0d rst_n %b ras %b%b stp %b%b%b lch_valid %b lch_ready %b data %h rd_req %b/%b rd_rsp %b rel %b/%h",
               cycle, rst_n, ras_valid, ras_ready, stp_valid, stp_ready, stp_header, lch_valid, lch_ready, lch_data,
               rd_req_valid, rd_req_ready, rd_rsp_valid, rel_valid, rel_slot);
    ras_taken = 1'b0;
    stp_taken = 1'b0;
    for (int c = 0; c < 4; c++) req_taken[c] = 1'b0;

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        epoch_reset();
      end
    end else begin
      core_in_reset = 1'b0;

      // quads
      if (ras_valid && ras_ready) begin
        ras_taken = 1'b1;
        if (ras_q.size() == 0) begin
          fail("ras transfer with no quad offered");
        end else begin
          int p;
          int w;
          p = ras_q_prim[0];
          w = ras_q_warp[0];
          if (!prim_header_done[p]) fail($sformatf("quad of primitive %0d accepted before setup took its header", p));
          if (w >= 0) begin
            warp_quads_in[w]++;
            warp_last_quad[w] = cycle;
          end
          if (ras_q_eop[0]) prim_eop_done[p] = 1'b1;
          void'(ras_q.pop_front());
          void'(ras_q_prim.pop_front());
          void'(ras_q_warp.pop_front());
          void'(ras_q_eop.pop_front());
          quad_count++;
          if (window_on) window_quads++;
        end
      end else if (ras_valid) begin
        ras_stall_cycles++;
      end

      // setup beats
      if (stp_valid && stp_ready) begin
        stp_taken = 1'b1;
        if (stp_q.size() == 0) begin
          fail("stp transfer with no beat offered");
        end else begin
          int p;
          int index;
          p = stp_q_prim[0];
          index = stp_q_index[0];
          stp_beats++;
          case (stp_q_kind[0])
            KIND_HEADER: begin
              prim_header_done[p] = 1'b1;
              header_count++;
              if (p - oldest_live >= 64 + STP_BUFFER)
                fail($sformatf("header of primitive %0d accepted while primitive %0d still holds its table slot (header %0d, components %0d of %0d, packed %0d, warps released %0d of %0d)",
                               p, oldest_live, prim_header_done[oldest_live], prim_comps_done[oldest_live], prim_ncomp[oldest_live],
                               prim_eop_done[oldest_live], prim_released[oldest_live], prim_warps[oldest_live]));
            end
            KIND_COMPONENT: begin
              int g;
              g = prim_base[p] + index;
              if (oldest_live <= p && g - prim_base[oldest_live] >= 1024 + STP_BUFFER)
                fail($sformatf("component %0d of primitive %0d accepted with the ring full from primitive %0d", index, p, oldest_live));
              prim_comps_done[p]++;
              comp_count++;
              ring_value[g % 1024] = pe_value[prim_pe_first[p] + index];
              ring_known[g % 1024] = 1'b1;
              if (window_on) window_comps++;
            end
            default: ;
          endcase
          void'(stp_q.pop_front());
          void'(stp_q_prim.pop_front());
          void'(stp_q_kind.pop_front());
          void'(stp_q_index.pop_front());
        end
      end else if (stp_valid) begin
        stp_stall_cycles++;
      end

      for (int c = 0; c < 4; c++) begin
        // launch beats
        if (lch_valid[c] && lch_ready[c]) begin
          if (lch_beat[c] == 0) begin
            check_descriptor(c, lch_data);
            lch_beat[c] = 1;
          end else begin
            check_quad_beat(c, lch_beat[c], lch_data);
            lch_beat[c]++;
            if (lch_beat[c] == 5) begin
              lch_beat[c] = 0;
              if (lch_warp[c] >= 0) warp_arrived(c, lch_warp[c]);
              lch_warp[c] = -1;
              if (chance(stall_pct)) stall_left[c] = urange(stall_min, stall_max);
            end
          end
        end

        // read requests
        if (rd_req_valid[c] && rd_req_ready[c]) begin
          req_taken[c] = 1'b1;
          if (out_count[c] >= OUT_DEPTH) begin
            fail($sformatf("core %0d has more than %0d reads in flight", c, OUT_DEPTH));
          end else begin
            int i;
            i = (out_head[c] + out_count[c]) % OUT_DEPTH;
            out_addr[c][i] = cur_addr[c];
            out_value[c][i] = cur_value[c];
            out_alt[c][i] = cur_alt[c];
            out_warp[c][i] = cur_warp[c];
            out_kind[c][i] = cur_kind[c];
            out_edge[c][i] = cycle;
            out_count[c]++;
          end
          if (cur_from_pend[c]) begin
            pend_head[c] = (pend_head[c] + 1) % PEND_DEPTH;
            pend_count[c]--;
          end
          if (cur_addr[c] >= 16'd1024) err_expect[c] = 1'b1;
        end

        // read returns
        if (rd_rsp_valid[c]) begin
          logic [95:0] data;
          data = rd_rsp_data[96*c +: 96];
          read_count++;
          if (read_window_on) window_reads++;
          if (out_count[c] == 0) begin
            fail($sformatf("rd_rsp_valid[%0d] with no read outstanding", c));
          end else begin
            int a;
            int w;
            int h;
            h = out_head[c];
            a = int'(out_addr[c][h]);
            w = out_warp[c][h];
            if (log_latency && latency_count[c] < 16) begin
              latency_log[c][latency_count[c]] = int'(cycle - 1 - out_edge[c][h]);
              latency_count[c]++;
            end
            case (out_kind[c][h])
              READ_DATA: begin
                if (data !== out_value[c][h])
                  fail($sformatf("core %0d read of entry %0d returned %h, expected %h", c, a, data, out_value[c][h]));
                else
                  data_reads_checked++;
              end
              READ_ZERO: begin
                if (data !== '0) fail($sformatf("core %0d read of address %0d (out of range) returned %h", c, a, data));
              end
              default: begin
                if (data === out_value[c][h]) snoop_new_seen[a % 1024] = 1'b1;
                else if (!(data === out_alt[c][h] && !snoop_new_seen[a % 1024]))
                  fail($sformatf("core %0d read of entry %0d during its rewrite returned %h, neither the old %h nor, in order, the new %h",
                                 c, a, data, out_alt[c][h], out_value[c][h]));
              end
            endcase
            if (w >= 0) begin
              warp_reads_left[w]--;
              if (warp_reads_left[w] == 0) schedule_release(c, w);
            end
            out_head[c] = (out_head[c] + 1) % OUT_DEPTH;
            out_count[c]--;
          end
          last_rsp[c] = data;
          rsp_seen[c] = 1'b1;
        end else if (rsp_seen[c] && rd_rsp_data[96*c +: 96] !== last_rsp[c]) begin
          fail($sformatf("rd_rsp_data of core %0d changed without a return", c));
          last_rsp[c] = rd_rsp_data[96*c +: 96];
        end

        // releases
        if (rel_valid[c]) begin
          if (rel_current[c] >= 0) begin
            int w;
            w = rel_current[c];
            held_slots[c][warp_slot[w]] = 1'b0;
            held_gran[c] -= warp_gran[w];
            warp_state[w] = 2;
            prim_released[warp_prim[w]]++;
            warps_released++;
          end else if (rel_current[c] == -1) begin
            err_expect[4 + c] = 1'b1;
          end
        end
      end

      update_oldest();
    end
  end

  // APB MASTER
  // Inputs change a quarter period after the pclk edge, so the response outputs can
  // be checked for paths from the inputs.
  real    pq_ns = 2.5;
  longint apb_start_cycle = 0;
  int     apb_waits = 0;

  // A single process drives the bus, so every access runs the same code.
  bit          cmd_pending = 1'b0;
  bit          cmd_write = 1'b0;
  logic [11:0] cmd_addr = '0;
  logic [31:0] cmd_wdata = '0;
  bit          cmd_start_now = 1'b0;
  bit          cmd_keep_select = 1'b0;
  logic [31:0] cmd_rdata = '0;
  bit          cmd_err = 1'b0;
  bit          cmd_done = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit start_now, input bit keep_select,
                            output logic [31:0] rdata, output bit err, output bit done);
    cmd_write = write;
    cmd_addr = addr;
    cmd_wdata = wdata;
    cmd_start_now = start_now;
    cmd_keep_select = keep_select;
    cmd_pending = 1'b1;
    wait (!cmd_pending);
    rdata = cmd_rdata;
    err = cmd_err;
    done = cmd_done;
  endtask

  initial begin
    int waits;
    forever begin
      wait (cmd_pending);
      cmd_done = 1'b0;
      cmd_err = 1'b0;
      cmd_rdata = '0;
      waits = 0;
      if (!cmd_start_now) begin
        @(posedge pclk);
        #(pq_ns);
      end
      if (presetn) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = cmd_write;
        apb_paddr = cmd_addr;
        apb_pwdata = cmd_wdata;
        apb_start_cycle = cycle;
        @(posedge pclk);
        if (presetn) begin
          #(pq_ns);
          apb_penable = 1'b1;
          forever begin
            @(posedge pclk);
            if (!presetn) break;
            if (apb_pready === 1'b1) begin
              cmd_rdata = apb_prdata;
              cmd_err = apb_pslverr;
              cmd_done = 1'b1;
              break;
            end
            waits++;
            if (waits > 64) begin
              fail($sformatf("APB access to %h gets no apb_pready", cmd_addr));
              break;
            end
          end
        end
        apb_waits = waits;
        #(pq_ns);
        if (!(cmd_done && cmd_keep_select)) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = 1'b0;
          apb_paddr = 12'($urandom);
          apb_pwdata = $urandom;
        end
        if (cmd_done && (cmd_write || cmd_err) && cmd_rdata !== '0)
          fail($sformatf("apb_prdata is %h for a %s to %h", cmd_rdata, cmd_err ? "failed access" : "write", cmd_addr));
      end
      cmd_pending = 1'b0;
    end
  end

  // REGISTER MODEL ACCESS
  function automatic void model_write(logic [11:0] addr, logic [31:0] data, longint start);
    case (addr)
      ADDR_CTRL: reg_ctrl = data & 32'h1;
      ADDR_CORE_MASK: reg_mask = data & 32'hF;
      ADDR_GRAN_WARP: reg_gran_warp = data & 32'hFF;
      ADDR_GRAN_CORE: begin
        reg_gran_core = data & 32'h1FF;
        gran_core_bound = int'(reg_gran_core);
      end
      ADDR_ERR_STATUS: err_expect = err_expect & ~data[8:0];
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return reg_ctrl;
      ADDR_CORE_MASK: return reg_mask;
      ADDR_GRAN_WARP: return reg_gran_warp;
      ADDR_GRAN_CORE: return reg_gran_core;
      ADDR_ERR_STATUS: return {23'h0, err_expect};
      ADDR_QUAD_COUNT: return 32'(quad_count);
      ADDR_WARP_COUNT: return 32'(desc_count);
      ADDR_COMP_COUNT: return 32'(comp_count);
      ADDR_READ_COUNT: return 32'(read_count);
      default: return '0;
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input int expect_err);
    logic [31:0] rdata;
    bit err;
    bit done;
    int kind;
    kind = (addr == ADDR_CTRL) ? 0 : (addr == ADDR_CORE_MASK) ? 1 : (addr == ADDR_GRAN_WARP) ? 2 : -1;
    if (addr == ADDR_GRAN_CORE && int'(data & 32'h1FF) > gran_core_bound) gran_core_bound = int'(data & 32'h1FF);
    if (kind >= 0) hist_open(kind, int'(data & ((kind == 0) ? 32'h1 : (kind == 1) ? 32'hF : 32'hFF)));
    apb_access(1'b1, addr, data, 1'b0, 1'b0, rdata, err, done);
    if (kind >= 0) hist_settle(kind, done && !err);
    if (!done) begin
      fail($sformatf("APB write of %h to %h did not complete", data, addr));
      return;
    end
    if (expect_err >= 0 && int'(err) != expect_err)
      fail($sformatf("APB write of %h to %h gave apb_pslverr %0d, expected %0d", data, addr, err, expect_err));
    if (!err) model_write(addr, data, apb_start_cycle);
    if (addr == ADDR_GRAN_CORE) gran_core_bound = int'(reg_gran_core);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, output bit err);
    bit done;
    apb_access(1'b0, addr, 32'($urandom), 1'b0, 1'b0, value, err, done);
    if (!done) fail($sformatf("APB read of %h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] value;
    bit err;
    reg_read(addr, value, err);
    if (err) fail($sformatf("APB read of %h gave apb_pslverr", addr));
    else if (value !== want) fail($sformatf("register %h reads %h, expected %h", addr, value, want));
  endtask

  task automatic check_registers(input bit with_counts);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, reg_ctrl);
    reg_expect(ADDR_CORE_MASK, reg_mask);
    reg_expect(ADDR_GRAN_WARP, reg_gran_warp);
    reg_expect(ADDR_GRAN_CORE, reg_gran_core);
    reg_expect(ADDR_ERR_STATUS, model_value(ADDR_ERR_STATUS));
    if (with_counts) begin
      reg_expect(ADDR_QUAD_COUNT, model_value(ADDR_QUAD_COUNT));
      reg_expect(ADDR_WARP_COUNT, model_value(ADDR_WARP_COUNT));
      reg_expect(ADDR_COMP_COUNT, model_value(ADDR_COMP_COUNT));
      reg_expect(ADDR_READ_COUNT, model_value(ADDR_READ_COUNT));
    end
  endtask

  task automatic clear_errors();
    reg_write(ADDR_ERR_STATUS, 32'h1FF, 0);
    reg_expect(ADDR_ERR_STATUS, 32'h0);
  endtask

  // SEQUENCING
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic pcycles(input int count);
    repeat (count) @(posedge pclk);
    #(pq_ns);
  endtask

  task automatic power_up(input int core_length, input int apb_length);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_length) @(posedge pclk);
        #(pq_ns);
        presetn = 1'b1;
      end
    join
    cycles(8);
  endtask

  task automatic core_reset(input int length);
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length);
    @(posedge pclk);
    #(pq_ns);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #(pq_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_descriptors(input longint count, input int limit, output bit ok);
    int waited;
    waited = 0;
    while (desc_count < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    ok = (desc_count >= count);
  endtask

  function automatic bit reads_idle();
    for (int c = 0; c < 4; c++)
      if (pend_count[c] > 0 || out_count[c] > 0 || rd_req_valid[c]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit bench_idle();
    if (ras_q.size() > 0 || stp_q.size() > 0 || open_warp >= 0) return 1'b0;
    if (warps_launched != warp_total || warps_released != warp_total) return 1'b0;
    for (int c = 0; c < 4; c++)
      if (relq_count[c] > 0 || lch_beat[c] != 0) return 1'b0;
    return reads_idle();
  endfunction

  task automatic drain(input int limit);
    int waited;
    rel_freeze = 1'b0;
    read_hold = 1'b0;
    read_stream = 0;
    ras_hold = 1'b0;
    stp_hold = 1'b0;
    core_block = '0;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!bench_idle()) begin
      fail($sformatf("traffic did not drain in %0d cycles: %0d quads and %0d setup beats unaccepted, %0d of %0d warps launched, %0d released, ras_ready %b stp_ready %b lch_valid %b lch_ready %b",
                     limit, ras_q.size(), stp_q.size(), warps_launched, warp_total, warps_released, ras_ready, stp_ready, lch_valid, lch_ready));
      for (int c = 0; c < 4; c++)
        note($sformatf("core %0d: %0d reads waiting, %0d in flight, %0d releases queued, beat %0d, slots held %h",
                       c, pend_count[c], out_count[c], relq_count[c], lch_beat[c], held_slots[c]));
    end
    cycles(64);
  endtask

  task automatic wait_until_launched(input int limit);
    int waited;
    waited = 0;
    while (!(ras_q.size() == 0 && stp_q.size() == 0 && warps_launched == warp_total && reads_idle()
             && lch_beat[0] == 0 && lch_beat[1] == 0 && lch_beat[2] == 0 && lch_beat[3] == 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("warps not launched within %0d cycles (%0d of %0d)", limit, warps_launched, warp_total));
    cycles(80);
  endtask

  function automatic void build_live();
    for (int b = 0; b < 4; b++) begin
      live_count[b] = 0;
    end
    for (int w = 0; w < warp_total; w++) begin
      if (warp_state[w] == 1) begin
        int p;
        p = warp_prim[w];
        for (int i = 0; i < prim_ncomp[p]; i++) begin
          int a;
          a = (prim_base[p] + i) % 1024;
          if (live_count[a % 4] < LIVE_DEPTH) begin
            live_addr[a % 4][live_count[a % 4]] = 16'(a);
            live_value[a % 4][live_count[a % 4]] = pe_value[prim_pe_first[p] + i];
            live_count[a % 4]++;
          end
        end
      end
    end
    for (int b = 0; b < 4; b++)
      if (live_count[b] == 0) fail($sformatf("no resident plane equation in bank %0d for directed reads", b));
  endfunction

  // read back every plane equation of the warps still resident
  task automatic reread_live();
    int waited;
    build_live();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < live_count[b]; i++)
        svc_push_read(i % 4, live_addr[b][i], live_value[b][i], READ_DATA);
    waited = 0;
    while (!reads_idle() && waited < 4000) begin
      cycles(1);
      waited++;
    end
  endtask

  function automatic void clear_latency_log();
    for (int c = 0; c < 4; c++) latency_count[c] = 0;
  endfunction

  bit feeder_on = 1'b0;

  task automatic feeder();
    forever begin
      cycles(1);
      if (feeder_on && stp_q.size() < 24 && ras_q.size() < 48
          && prim_total < MAX_PRIMS - 4 && warp_total < MAX_WARPS - 80 && pe_total < MAX_PES - 80)
        gen_random_prim();
    end
  endtask

  function automatic void set_fast();
    ras_pct = 100;
    stp_pct = 100;
    stall_pct = 0;
    idle_stall_permille = 0;
    read_pct = 100;
    read_all = 1'b1;
    read_extra = 0;
    read_bias_bank = -1;
    read_unwrapped = 1'b0;
    read_oor_pct = 0;
    rel_min = 2;
    rel_max = 12;
  endfunction

  function automatic void set_mixed();
    g_comp_min = 0;
    g_comp_max = 10;
    g_quad_min = 1;
    g_quad_max = 20;
    g_tile_base = int'($urandom % 64);
    g_tiles = 8;
    g_tile_switch_pct = 15;
    g_zero_quad_pct = 8;
    g_empty_pct = 10;
  endfunction

  // BENCH SERVICE
  // Stimulus, register and drain steps run in one process, so that each is
  // elaborated once rather than at every call in the tests.
  localparam int OP_PRIM = 1;
  localparam int OP_QUAD = 2;
  localparam int OP_QUADS = 3;
  localparam int OP_RANDOM_PRIM = 4;
  localparam int OP_ORPHAN = 5;
  localparam int OP_READ = 6;
  localparam int OP_REG_WRITE = 7;
  localparam int OP_REG_EXPECT = 8;
  localparam int OP_CHECK_REGS = 9;
  localparam int OP_CLEAR_ERRORS = 10;
  localparam int OP_DRAIN = 11;
  localparam int OP_WAIT_LAUNCHED = 12;

  int          svc_op = 0;
  int          svc_arg [4];
  logic [95:0] svc_value = '0;
  int          svc_result = 0;

  task automatic service(input int op, input int a0, input int a1, input int a2, input int a3, input logic [95:0] value);
    svc_arg[0] = a0;
    svc_arg[1] = a1;
    svc_arg[2] = a2;
    svc_arg[3] = a3;
    svc_value = value;
    svc_op = op;
    wait (svc_op == 0);
  endtask

  initial begin
    for (int i = 0; i < 4; i++) svc_arg[i] = 0;
    forever begin
      wait (svc_op != 0);
      // One picosecond per request keeps long generation loops from piling up
      // zero-time iterations in a single time step.
      #0.001;
      case (svc_op)
        OP_PRIM: svc_result = new_prim(svc_arg[0], svc_arg[1], svc_arg[2]);
        OP_QUAD: add_quad(svc_arg[0], svc_arg[1], svc_arg[2] != 0, svc_arg[3] != 0);
        OP_QUADS: add_quads(svc_arg[0], svc_arg[1], svc_arg[2]);
        OP_RANDOM_PRIM: gen_random_prim();
        OP_ORPHAN: add_orphan_component();
        OP_READ: push_read(svc_arg[0], 16'(svc_arg[2]), svc_value, -1, svc_arg[1]);
        OP_REG_WRITE: reg_write(12'(svc_arg[0]), 32'(svc_arg[1]), svc_arg[2]);
        OP_REG_EXPECT: reg_expect(12'(svc_arg[0]), 32'(svc_arg[1]));
        OP_CHECK_REGS: check_registers(svc_arg[0] != 0);
        OP_CLEAR_ERRORS: clear_errors();
        OP_DRAIN: drain(svc_arg[0]);
        OP_WAIT_LAUNCHED: wait_until_launched(svc_arg[0]);
        default: fail($sformatf("unknown bench service %0d", svc_op));
      endcase
      svc_op = 0;
    end
  end

  task automatic make_prim(input int ncomp, input int source, input int format, output int p);
    service(OP_PRIM, ncomp, source, format, 0, '0);
    p = svc_result;
  endtask

  task automatic svc_add_quad(input int p, input int tile, input bit covered, input bit eop);
    service(OP_QUAD, p, tile, int'(covered), int'(eop), '0);
  endtask

  task automatic svc_add_quads(input int p, input int count, input int tile);
    service(OP_QUADS, p, count, tile, 0, '0);
  endtask

  task automatic svc_random_prim();
    service(OP_RANDOM_PRIM, 0, 0, 0, 0, '0);
  endtask

  task automatic svc_orphan();
    service(OP_ORPHAN, 0, 0, 0, 0, '0);
  endtask

  task automatic svc_push_read(input int c, input logic [15:0] addr, input logic [95:0] value, input int kind);
    service(OP_READ, c, kind, int'(addr), 0, value);
  endtask

  task automatic svc_reg_write(input logic [11:0] addr, input logic [31:0] data, input int expect_err);
    service(OP_REG_WRITE, int'(addr), int'(data), expect_err, 0, '0);
  endtask

  task automatic svc_reg_expect(input logic [11:0] addr, input logic [31:0] want);
    service(OP_REG_EXPECT, int'(addr), int'(want), 0, 0, '0);
  endtask

  task automatic svc_check_registers(input bit with_counts);
    service(OP_CHECK_REGS, int'(with_counts), 0, 0, 0, '0);
  endtask

  task automatic svc_clear_errors();
    service(OP_CLEAR_ERRORS, 0, 0, 0, 0, '0);
  endtask

  task automatic svc_drain(input int limit);
    service(OP_DRAIN, limit, 0, 0, 0, '0);
  endtask

  task automatic svc_wait_launched(input int limit);
    service(OP_WAIT_LAUNCHED, limit, 0, 0, 0, '0);
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    localparam int WINDOW = 4096;
    localparam int READ_WINDOW = 1024;
    int p;
    int quad_rate;
    int warp_rate;
    real setup_cycles;
    int read_rate;
    int waited;

    power_up(40, 10);
    set_fast();
    rel_min = 8;
    rel_max = 24;
    export_rate = 8'd60;

    // Four components and two full warps of one tile per primitive keep setup,
    // the rasterizer and launch all at their stated rates at once.
    for (int i = 0; i < 400; i++) begin
      make_prim(4, -1, 0, p);
      svc_add_quads(p, 16, int'($urandom % 64));
    end

    cycles(600);
    window_quads = 0;
    window_comps = 0;
    window_full_warps = 0;
    window_on = 1'b1;
    cycles(WINDOW);
    window_on = 1'b0;
    if (ras_q.size() == 0 || stp_q.size() == 0) fail("workload stimulus ran out inside the measurement window");
    quad_rate = int'((100 * window_quads) / WINDOW);
    setup_cycles = (window_comps > 0) ? real'(WINDOW) / real'(window_comps) : real'(WINDOW);
    warp_rate = int'((100 * 8 * window_full_warps) / WINDOW);

    // read window: setup idle, every core on a different bank in every cycle
    waited = 0;
    while (ras_q.size() > 32 && waited < 8000) begin
      cycles(1);
      waited++;
    end
    rel_freeze = 1'b1;
    svc_wait_launched(4000);
    build_live();
    read_stream = 1;
    cycles(64);
    window_reads = 0;
    read_window_on = 1'b1;
    cycles(READ_WINDOW);
    read_window_on = 1'b0;
    read_stream = 0;
    cycles(40);
    read_rate = int'((100 * window_reads) / (4 * READ_WINDOW));

    svc_drain(8000);
    svc_check_registers(1'b1);

    $display("FIGURE quad_rate_pct %0d", quad_rate);
    $display("FIGURE warp_rate_pct %0d", warp_rate);
    $display("FIGURE setup_cycles_per_component %0.2f", setup_cycles);
    $display("FIGURE read_rate_pct %0d", read_rate);
    $display("FIGURE cycles %0d", cycle);
    if (quad_rate < 100) fail($sformatf("quad rate %0d%% is below 100%% (%0d quads in %0d cycles)", quad_rate, window_quads, WINDOW));
    if (warp_rate < 100) fail($sformatf("warp rate %0d%% is below 100%% (%0d full warps in %0d cycles)", warp_rate, window_full_warps, WINDOW));
    if (setup_cycles > SETUP_CYCLES_MAX)
      fail($sformatf("setup takes %0.2f cycles per component, above %0.1f (%0d components in %0d cycles)",
                     setup_cycles, SETUP_CYCLES_MAX, window_comps, WINDOW));
    if (read_rate < 100) fail($sformatf("read rate %0d%% is below 100%% (%0d returns in %0d cycles)", read_rate, window_reads, READ_WINDOW));
  endtask

  // TEST: BACKPRESSURE ON EVERY PORT
  task automatic test_backpressure();
    power_up(40, 10);
    set_mixed();
    g_comp_max = 12;
    g_quad_max = 24;
    ras_pct = 60;
    stp_pct = 50;
    stall_pct = 40;
    stall_min = 1;
    stall_max = 40;
    idle_stall_permille = 20;
    read_pct = 50;
    read_all = 1'b1;
    read_extra = 2;
    rel_min = 1;
    rel_max = 80;
    export_rate = 8'd50;

    svc_reg_write(ADDR_GRAN_CORE, 32'd256, 0);
    svc_reg_write(ADDR_GRAN_WARP, 32'(urange(1, 40)), 0);
    svc_reg_write(ADDR_CORE_MASK, 32'(urange(1, 15)), 0);
    for (int i = 0; i < 110; i++) svc_random_prim();
    cycles(1500);

    // one warp per core at a time
    svc_reg_write(ADDR_GRAN_WARP, 32'd200, 0);
    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
    for (int i = 0; i < 50; i++) svc_random_prim();
    cycles(1200);

    svc_reg_write(ADDR_CTRL, 32'h0, 0);
    svc_reg_write(ADDR_GRAN_WARP, 32'(urange(1, 64)), 0);
    cycles(200);
    svc_reg_write(ADDR_CTRL, 32'h1, 0);
    svc_reg_write(ADDR_CORE_MASK, 32'h6, 0);
    ras_pct = 90;
    stp_pct = 90;
    for (int i = 0; i < 50; i++) svc_random_prim();
    cycles(1200);
    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
    svc_drain(20000);
    svc_check_registers(1'b1);
  endtask

  // TEST: BANK CONFLICTS, READ LATENCY, READS OF ENTRIES BEING WRITTEN
  task automatic test_conflicts();
    int p;
    int waited;
    int base;

    power_up(40, 10);
    set_fast();
    read_extra = 6;
    read_bias_bank = 0;
    rel_min = 4;
    rel_max = 16;

    // reads against setup writes, with all cores favouring bank 0
    for (int i = 0; i < 170; i++) begin
      make_prim(8, -1, 0, p);
      svc_add_quads(p, 8, int'($urandom % 64));
    end
    waited = 0;
    while (ras_q.size() > 24 && waited < 20000) begin
      cycles(1);
      waited++;
    end
    rel_freeze = 1'b1;
    svc_wait_launched(6000);
    build_live();
    read_extra = 0;
    read_bias_bank = -1;

    // One core's read waits three cycles behind the three others on its bank, and its
    // next read, to an idle bank, must still return after it.
    log_latency = 1'b1;
    for (int g = 0; g < 4; g++) begin
      int bank;
      bank = (g + 1) % 4;
      clear_latency_log();
      svc_push_read(g, live_addr[bank][0], live_value[bank][0], READ_DATA);
      cycles(30);
      if (latency_count[g] != 1 || latency_log[g][0] != 4)
        fail($sformatf("lone read of core %0d on bank %0d: %0d returns, latency %0d, expected one with 4", g, bank, latency_count[g], latency_log[g][0]));
      clear_latency_log();
      read_hold = 1'b1;
      for (int c = 0; c < 4; c++) begin
        int index;
        index = c % live_count[bank];
        svc_push_read(c, live_addr[bank][index], live_value[bank][index], READ_DATA);
      end
      svc_push_read(g, live_addr[(bank + 1) % 4][0], live_value[(bank + 1) % 4][0], READ_DATA);
      read_hold = 1'b0;
      cycles(40);
      for (int j = 0; j < 3; j++) begin
        int c;
        c = (g + 1 + j) % 4;
        if (latency_count[c] != 1 || latency_log[c][0] != 4 + j)
          fail($sformatf("round robin on bank %0d after core %0d: core %0d has %0d returns, latency %0d, expected one with %0d",
                         bank, g, c, latency_count[c], latency_log[c][0], 4 + j));
      end
      if (latency_count[g] != 2 || latency_log[g][0] != 7 || latency_log[g][1] != 7)
        fail($sformatf("round robin on bank %0d: core %0d has %0d returns, latencies %0d and %0d, expected 7 and 7",
                       bank, g, latency_count[g], latency_log[g][0], latency_log[g][1]));
    end
    log_latency = 1'b0;

    // reads of the entries that the next primitive rewrites
    stp_hold = 1'b1;
    cycles(2);
    make_prim(8, -1, 0, p);
    svc_add_quad(p, 5, 1'b0, 1'b1);
    base = prim_base[p] % 1024;
    snoop_addr.delete();
    snoop_old.delete();
    snoop_new.delete();
    for (int i = 0; i < 8; i++) begin
      int a;
      a = (base + i) % 1024;
      if (!ring_known[a]) fail($sformatf("ring entry %0d has no known earlier value", a));
      snoop_addr.push_back(16'(a));
      snoop_old.push_back(ring_value[a]);
      snoop_new.push_back(pe_value[prim_pe_first[p] + i]);
      snoop_new_seen[a] = 1'b0;
    end
    read_stream = 2;
    cycles(8);
    stp_hold = 1'b0;
    cycles(80);
    read_stream = 0;
    cycles(30);
    for (int i = 0; i < 8; i++) begin
      if (!snoop_new_seen[snoop_addr[i][9:0]]) fail($sformatf("entry %0d never returned its new plane equation", snoop_addr[i]));
      svc_push_read(i % 4, snoop_addr[i], snoop_new[i], READ_DATA);
    end
    cycles(40);

    // random reads of resident entries with setup idle
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 150; k++) begin
        int bank;
        int index;
        bank = int'($urandom % 4);
        index = int'($urandom % live_count[bank]);
        svc_push_read(c, live_addr[bank][index], live_value[bank][index], READ_DATA);
      end
    end
    read_pct = 40;
    waited = 0;
    while (!reads_idle() && waited < 4000) begin
      cycles(1);
      waited++;
    end
    read_pct = 100;

    svc_drain(8000);
    svc_check_registers(1'b1);
    if (timing_exact < 50) fail($sformatf("only %0d reads were proven conflict-free and timed", timing_exact));
  endtask

  // TEST: OUT-OF-RANGE READS AND A RING THAT WRAPS
  task automatic test_range();
    int p;
    bit wrapped;
    logic [8:0] seen;

    power_up(40, 10);
    set_fast();
    read_unwrapped = 1'b1;
    read_oor_pct = 15;
    wrapped = 1'b0;
    for (int i = 0; i < 150; i++) begin
      make_prim((i % 2 == 1) ? 12 : 3, -1, 0, p);
      svc_add_quads(p, 8, int'($urandom % 64));
      if (prim_base[p] % 1024 + prim_ncomp[p] > 1024) wrapped = 1'b1;
    end
    if (!wrapped) fail("no primitive wrapped past entry 1023");
    svc_drain(12000);
    svc_check_registers(1'b1);
    if (err_expect[3:0] == 4'h0) fail("no out-of-range read was made");

    seen = err_expect;
    for (int c = 0; c < 4; c++) begin
      if (seen[c]) begin
        svc_reg_write(ADDR_ERR_STATUS, 32'(1 << c), 0);
        svc_reg_expect(ADDR_ERR_STATUS, {23'h0, err_expect});
      end
    end

    // edge addresses on every core
    read_oor_pct = 0;
    for (int c = 0; c < 4; c++) begin
      if (ring_known[1023]) svc_push_read(c, 16'd1023, ring_value[1023], READ_DATA);
      svc_push_read(c, 16'd1024, '0, READ_ZERO);
      svc_push_read(c, 16'hFFFF, '0, READ_ZERO);
      svc_push_read(c, 16'h8000 | 16'(c), '0, READ_ZERO);
      if (ring_known[0]) svc_push_read(c, 16'd0, ring_value[0], READ_DATA);
    end
    cycles(60);
    svc_reg_expect(ADDR_ERR_STATUS, {23'h0, err_expect});

    // a clear while out-of-range reads keep coming leaves the bit set
    svc_clear_errors();
    for (int k = 0; k < 400; k++) svc_push_read(0, 16'(1024 + k), '0, READ_ZERO);
    cycles(20);
    svc_reg_write(ADDR_ERR_STATUS, 32'h1, 0);
    err_expect[0] = 1'b1;
    svc_reg_expect(ADDR_ERR_STATUS, {23'h0, err_expect});
    svc_drain(4000);
    svc_clear_errors();
    svc_check_registers(1'b1);
  endtask

  // TEST: ALLOCATION CHOICE, RELEASES OF UNRESERVED SLOTS, GRAN_CORE WRITES
  task automatic expect_launch(input int tile, input int want_core, input int want_slot, input int want_gran);
    int p;
    bit ok;
    longint launches_before;
    launches_before = desc_count;
    make_prim(2, -1, 0, p);
    svc_add_quads(p, 8, tile);
    wait_descriptors(launches_before + 1, 400, ok);
    if (!ok) fail($sformatf("warp of tile %0d was not launched", tile));
    else if (last_desc_core != want_core || last_desc_slot != want_slot || last_desc_gran != want_gran)
      fail($sformatf("warp of tile %0d went to core %0d slot %0d with %0d granules, expected core %0d slot %0d with %0d",
                     tile, last_desc_core, last_desc_slot, last_desc_gran, want_core, want_slot, want_gran));
    cycles(40);
  endtask

  task automatic expect_no_launch(input int limit);
    longint launches_before;
    launches_before = desc_count;
    cycles(limit);
    if (desc_count != launches_before) fail($sformatf("a warp was launched to core %0d slot %0d although none fits", last_desc_core, last_desc_slot));
  endtask

  task automatic test_release();
    int p;
    bit ok;
    longint launches_before;

    power_up(40, 10);
    set_fast();
    rel_freeze = 1'b1;

    // most free granules, lowest core on a tie, lowest free slot
    for (int k = 0; k < 8; k++) expect_launch(k, k % 4, k / 4, 8);
    direct_slot[2] = 0;
    cycles(10);
    expect_launch(8, 2, 0, 8);
    svc_reg_write(ADDR_GRAN_WARP, 32'd16, 0);
    expect_launch(9, 0, 2, 16);
    expect_launch(10, 1, 2, 16);
    svc_reg_write(ADDR_CORE_MASK, 32'h8, 0);
    expect_launch(11, 3, 2, 16);
    svc_reg_write(ADDR_GRAN_WARP, 32'd100, 0);
    launches_before = desc_count;
    make_prim(1, -1, 0, p);
    svc_add_quads(p, 8, 12);
    expect_no_launch(300);
    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
    wait_descriptors(launches_before + 1, 400, ok);
    if (!ok || last_desc_core != 2 || last_desc_slot != 2 || last_desc_gran != 100)
      fail($sformatf("after CORE_MASK reopened the warp went to core %0d slot %0d with %0d granules, expected core 2 slot 2 with 100",
                     last_desc_core, last_desc_slot, last_desc_gran));
    cycles(40);

    // GRAN_CORE is refused while warps hold reservations
    svc_reg_write(ADDR_GRAN_CORE, 32'h40, 1);
    svc_reg_expect(ADDR_GRAN_CORE, 32'h80);

    // no allocation while CTRL.ENABLE is 0
    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
    svc_reg_write(ADDR_CTRL, 32'h0, 0);
    launches_before = desc_count;
    make_prim(1, -1, 0, p);
    svc_add_quads(p, 8, 13);
    expect_no_launch(300);
    svc_reg_write(ADDR_CTRL, 32'h1, 0);
    wait_descriptors(launches_before + 1, 400, ok);
    if (!ok || last_desc_core != 0 || last_desc_slot != 3)
      fail($sformatf("after CTRL.ENABLE returned the warp went to core %0d slot %0d, expected core 0 slot 3", last_desc_core, last_desc_slot));
    cycles(40);

    // releases of unreserved slots
    bogus_slot[0] = 12;
    bogus_slot[1] = 9;
    bogus_slot[2] = 15;
    bogus_slot[3] = 7;
    cycles(4);
    svc_reg_expect(ADDR_ERR_STATUS, 32'hF0);
    svc_reg_write(ADDR_ERR_STATUS, 32'h20, 0);
    svc_reg_expect(ADDR_ERR_STATUS, 32'hD0);
    svc_clear_errors();
    direct_slot[1] = 0;
    cycles(4);
    bogus_slot[1] = 0;
    cycles(4);
    svc_reg_expect(ADDR_ERR_STATUS, 32'h20);
    svc_clear_errors();
    svc_drain(4000);

    // an unreserved release frees nothing
    svc_reg_write(ADDR_GRAN_CORE, 32'd16, 0);
    svc_reg_write(ADDR_CORE_MASK, 32'h1, 0);
    rel_freeze = 1'b1;
    launches_before = desc_count;
    for (int k = 0; k < 3; k++) begin
      make_prim(3, -1, 0, p);
      svc_add_quads(p, 8, 20 + k);
    end
    wait_descriptors(launches_before + 2, 600, ok);
    if (!ok) fail("two warps did not launch on core 0 with room for two");
    cycles(300);
    if (desc_count != launches_before + 2) fail("a third warp launched on core 0 with its granules all reserved");
    bogus_slot[0] = 5;
    cycles(300);
    if (desc_count != launches_before + 2) fail("a release of an unreserved slot freed granules");
    svc_reg_write(ADDR_GRAN_CORE, 32'd32, 1);
    svc_reg_expect(ADDR_GRAN_CORE, 32'd16);
    direct_slot[0] = 0;
    wait_descriptors(launches_before + 3, 400, ok);
    if (!ok || last_desc_core != 0 || last_desc_slot != 0)
      fail($sformatf("after the release of slot 0 the third warp went to core %0d slot %0d", last_desc_core, last_desc_slot));
    svc_drain(4000);

    // accepted once no reservation is held
    svc_reg_write(ADDR_GRAN_CORE, 32'h100, 0);
    svc_reg_expect(ADDR_GRAN_CORE, 32'h100);
    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
    set_mixed();
    stall_pct = 30;
    stall_max = 30;
    for (int i = 0; i < 40; i++) svc_random_prim();
    svc_drain(8000);
    svc_check_registers(1'b1);
    svc_clear_errors();
  endtask

  // TEST: TILE ORDER UNDER CORE STALLS
  task automatic test_order();
    longint stalls;

    power_up(40, 10);
    set_fast();
    set_mixed();
    g_tiles = 3;
    g_quad_min = 8;
    g_quad_max = 40;
    g_tile_switch_pct = 30;
    g_zero_quad_pct = 10;
    g_comp_max = 4;
    g_empty_pct = 5;
    stall_pct = 40;
    stall_min = 10;
    stall_max = 80;
    idle_stall_permille = 3;
    read_pct = 70;
    rel_min = 1;
    rel_max = 60;

    for (int i = 0; i < 60; i++) svc_random_prim();
    cycles(1200);

    // every core held off: the quad buffer fills and the rasterizer stalls
    stalls = ras_stall_cycles;
    core_block = 4'hF;
    cycles(700);
    if (ras_stall_cycles - stalls < 200) fail("the quad stream never backed up while every core was stalled");
    core_block = 4'h0;

    // one core held off at a time, so later tickets wait behind it
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 8; i++) svc_random_prim();
      core_block = 4'(1 << c);
      cycles(400);
    end
    core_block = 4'h0;
    svc_drain(20000);
    svc_check_registers(1'b1);
  endtask

  // TEST: FLOATING-POINT VECTORS
  task automatic test_fp();
    int p;
    power_up(40, 10);
    set_fast();
    rel_min = 1;
    rel_max = 6;
    for (int fp = 0; fp < file_prim_count; fp++) begin
      make_prim(file_ncomp[fp], fp, 0, p);
      svc_add_quad(p, fp % 64, 1'b1, 1'b1);
    end
    svc_drain(60000);
    svc_check_registers(1'b1);
    if (data_reads_checked != file_comp_count)
      fail($sformatf("%0d plane equations were checked, the vectors hold %0d", data_reads_checked, file_comp_count));
    note($sformatf("%0d plane equations of %0d primitives compared bit for bit", data_reads_checked, file_prim_count));
  endtask

  // TEST: EMPTY AND SMALL PRIMITIVES, FULL TABLE AND RING, SETUP FORMAT
  task automatic test_small();
    int p;
    int first_entry;
    int kind;
    longint headers;
    longint comps;
    real setup_cycles;

    power_up(40, 10);
    set_fast();

    // Back to back, five headers without stp_last hold all four coefficient sets and the
    // fifth waits. Headers without components and dropped components then take a cycle each.
    stp_hold = 1'b1;
    for (int i = 0; i < 5; i++) begin
      make_prim(0, -1, 3, p);
      svc_add_quad(p, 0, 1'b0, 1'b1);
    end
    make_prim(2, -1, 0, p);
    svc_add_quad(p, 0, 1'b1, 1'b1);
    for (int i = 0; i < 3; i++) begin
      make_prim(0, -1, 0, p);
      svc_add_quad(p, 1, 1'b0, 1'b1);
    end
    svc_orphan();
    svc_orphan();
    make_prim(1, -1, 0, p);
    svc_add_quad(p, 1, 1'b1, 1'b1);
    stp_hold = 1'b0;
    svc_drain(4000);
    if (setup_set_waits == 0) fail("no header waited for a coefficient set while the setup lane checker judged");
    svc_reg_expect(ADDR_ERR_STATUS, 32'h100);
    svc_clear_errors();

    // quads run ahead of a slow setup through strings of tiny primitives
    stp_pct = 15;
    for (int i = 0; i < 200; i++) begin
      kind = int'($urandom % 5);
      case (kind)
        0, 1: begin
          make_prim(urange(0, 2), -1, 0, p);
          svc_add_quad(p, int'($urandom % 4), 1'b0, 1'b1);
        end
        2, 3: begin
          make_prim(urange(0, 3), -1, 0, p);
          svc_add_quad(p, int'($urandom % 4), 1'b1, 1'b1);
        end
        default: begin
          make_prim(0, -1, 0, p);
          svc_add_quads(p, urange(1, 9), int'($urandom % 4));
        end
      endcase
    end
    svc_drain(20000);

    // primitive table full: 64 primitives live, the next header waits
    stp_pct = 100;
    rel_freeze = 1'b1;
    headers = header_count;
    for (int i = 0; i < 80; i++) begin
      make_prim(1, -1, 0, p);
      svc_add_quad(p, i % 64, 1'b1, 1'b1);
    end
    cycles(800);
    // The 65th primitive's header and component fill setup's input buffer, so exactly 65 headers transfer.
    if (header_count - headers != 65)
      fail($sformatf("%0d headers taken with every warp held, expected the 64 of a full primitive table and one waiting in the input buffer",
                     header_count - headers));
    reread_live();
    svc_drain(6000);

    // attribute ring full: 1024 entries live, the next component waits
    rel_freeze = 1'b1;
    comps = comp_count;
    for (int i = 0; i < 20; i++) begin
      make_prim(60, -1, 0, p);
      svc_add_quad(p, i % 64, 1'b1, 1'b1);
    end
    cycles(4800);
    // Two components wait in setup's input buffer once the ring is full.
    if (comp_count - comps != 1024 + STP_BUFFER)
      fail($sformatf("%0d components taken with every warp held, expected the 1024 of a full ring and %0d waiting in the input buffer (ring head %0d, oldest live primitive %0d at %0d of %0d)",
                     comp_count - comps, STP_BUFFER, ring_head, oldest_live, prim_base[oldest_live], prim_total));
    reread_live();
    svc_drain(8000);

    // back-to-back one-component primitives at the full setup rate
    // Each header goes in an idle input cycle between components, so these run at the rate of long primitives.
    first_entry = ring_head;
    for (int i = 0; i < 320; i++) begin
      make_prim(1, -1, 0, p);
      svc_add_quad(p, i % 64, (i % 4) == 0, 1'b1);
    end
    cycles(100);
    window_comps = 0;
    window_on = 1'b1;
    cycles(400);
    window_on = 1'b0;
    if (stp_q.size() == 0) fail("one-component stimulus ran out inside the measurement window");
    setup_cycles = (window_comps > 0) ? 400.0 / real'(window_comps) : 400.0;
    note($sformatf("one-component primitives: %0.2f cycles per component", setup_cycles));
    if (setup_cycles > SETUP_CYCLES_MAX)
      fail($sformatf("one-component primitives take %0.2f cycles per component, above %0.1f (%0d components in 400 cycles)",
                     setup_cycles, SETUP_CYCLES_MAX, window_comps));
    svc_drain(8000);
    // most of these primitives have no warp, so their plane equations are read back from the ring
    for (int g = first_entry; g < ring_head; g++) svc_push_read(g % 4, 16'(g % 1024), ring_value[g % 1024], READ_DATA);
    svc_drain(4000);
    svc_check_registers(1'b1);

    // setup beats that break the format
    make_prim(4, -1, 1, p);
    svc_add_quads(p, 3, 7);
    svc_drain(4000);
    svc_reg_expect(ADDR_ERR_STATUS, 32'h100);
    svc_clear_errors();

    make_prim(63, -1, 2, p);
    svc_add_quads(p, 9, 8);
    svc_drain(4000);
    svc_reg_expect(ADDR_ERR_STATUS, 32'h100);
    svc_clear_errors();

    make_prim(2, -1, 0, p);
    svc_add_quads(p, 2, 9);
    svc_orphan();
    make_prim(3, -1, 0, p);
    svc_add_quads(p, 2, 9);
    svc_drain(4000);
    svc_reg_expect(ADDR_ERR_STATUS, 32'h100);
    svc_clear_errors();

    make_prim(3, -1, 3, p);
    svc_add_quads(p, 4, 10);
    make_prim(0, -1, 3, p);
    svc_add_quads(p, 1, 10);
    make_prim(2, -1, 0, p);
    svc_add_quads(p, 5, 10);
    svc_drain(4000);
    svc_reg_expect(ADDR_ERR_STATUS, 32'h100);
    svc_clear_errors();
    svc_check_registers(1'b1);
  endtask

  // TEST: CORE RESET IN MID-TRAFFIC
  // The reset pins fall a given number of clk cycles (core reset alone) or pclk
  // cycles (with the APB reset) after the write's setup phase is driven. A negative
  // offset starts the write that many clk cycles into the core reset instead.
  task automatic apb_write_into_reset(input int offset, input bit core, input bit apb);
    logic [31:0] rdata;
    logic [31:0] value;
    bit err;
    bit done;
    bit read_err;
    bit read_done;
    fork
      begin
        if (offset < 0) repeat (-offset) @(posedge clk);
        // A write started ahead of the reset can reach the core and be used before the reset clears it.
        if (offset >= 0) hist_open(2, 32'h20);
        apb_access(1'b1, ADDR_GRAN_WARP, 32'h20, 1'b0, 1'b0, rdata, err, done);
      end
      begin
        if (offset >= 0) @(posedge pclk);
        if (offset < 0) begin
          #(period_ns * 0.25);
        end else if (apb) begin
          repeat (offset) @(posedge pclk);
          #(pq_ns * 1.5);
        end else begin
          #(pq_ns);
          repeat (offset) @(posedge clk);
          #(period_ns * 0.25);
        end
        if (core) rst_n = 1'b0;
        if (apb) presetn = 1'b0;
        fork
          begin
            if (core) begin
              repeat (32) @(posedge clk);
              #(period_ns * 0.25);
              rst_n = 1'b1;
              hist_open(2, 32'h20);
            end
          end
          begin
            if (apb) begin
              repeat (8) @(posedge pclk);
              #(pq_ns);
              presetn = 1'b1;
            end
          end
        join
      end
    join

    // the first access after the resets must complete
    apb_access(1'b0, ADDR_GRAN_WARP, '0, apb, 1'b0, value, read_err, read_done);
    if (!read_done || read_err) begin
      fail($sformatf("first GRAN_WARP read after the reset (offset %0d) failed: done %0d error %0d", offset, read_done, read_err));
      return;
    end
    if (core && apb) begin
      if (value != 32'h8) fail($sformatf("GRAN_WARP reads %h after both resets met a write, expected the reset value", value));
    end else if (core) begin
      if (done && err && value != 32'h8) fail($sformatf("GRAN_WARP reads %h after a write that met the core reset and failed", value));
      if (value != 32'h8 && value != 32'h20) fail($sformatf("GRAN_WARP reads %h after a write that met the core reset", value));
      if (!done) fail($sformatf("GRAN_WARP write that met the core reset (offset %0d) did not complete", offset));
      note($sformatf("core reset %0d clk cycles into a write: apb_pslverr %0d, GRAN_WARP %h", offset, err, value));
    end
    if (core) hist_settle(2, value == 32'h20);
    if (value == 32'h20) model_write(ADDR_GRAN_WARP, value, apb_start_cycle);
  endtask

  task automatic check_core_defaults();
    svc_reg_expect(ADDR_CTRL, 32'h1);
    svc_reg_expect(ADDR_CORE_MASK, 32'hF);
    svc_reg_expect(ADDR_GRAN_WARP, 32'h8);
    svc_reg_expect(ADDR_GRAN_CORE, 32'h80);
    svc_reg_expect(ADDR_ERR_STATUS, 32'h0);
  endtask

  task automatic wait_for(input int what, input int limit);
    int waited;
    bit hit;
    waited = 0;
    hit = 1'b0;
    while (!hit && waited < limit) begin
      cycles(1);
      waited++;
      case (what)
        0: for (int c = 0; c < 4; c++) if (lch_beat[c] == 2) hit = 1'b1;
        default: begin
          for (int c = 0; c < 4; c++) if (out_count[c] > 0) hit = 1'b1;
          if (stp_q.size() == 0 || stp_q_kind[0] != KIND_COMPONENT) hit = 1'b0;
        end
      endcase
    end
    if (!hit) note($sformatf("reset trigger %0d not met within %0d cycles", what, limit));
  endtask

  task automatic test_reset_core();
    power_up(40, 10);
    set_fast();
    set_mixed();
    stall_pct = 20;
    stall_max = 20;
    read_pct = 80;
    read_extra = 2;
    rel_max = 30;
    feeder_on = 1'b1;
    cycles(600);

    // within a launch
    wait_for(0, 2000);
    core_reset(32);
    check_core_defaults();
    cycles(500);

    // with reads in flight and setup inside a primitive
    svc_reg_write(ADDR_GRAN_WARP, 32'd20, 0);
    svc_reg_write(ADDR_CORE_MASK, 32'hA, 0);
    cycles(300);
    wait_for(1, 2000);
    core_reset(32);
    check_core_defaults();
    cycles(500);

    // in every clk cycle of a core-domain write and its handshake
    for (int k = -40; k < 12; k += 2) begin
      apb_write_into_reset(k + (seed % 2), 1'b1, 1'b0);
      cycles(urange(60, 160));
    end

    feeder_on = 1'b0;
    svc_drain(12000);
    svc_check_registers(1'b1);
  endtask

  // TEST: APB RESET ALONE
  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] old;
    logic [31:0] next;
    bit err;
    bit done;
    bit read_err;
    longint launches_before;

    power_up(40, 10);
    set_fast();
    set_mixed();
    read_pct = 80;
    svc_reg_write(ADDR_GRAN_WARP, 32'd12, 0);
    svc_reg_write(ADDR_CORE_MASK, 32'h7, 0);
    feeder_on = 1'b1;
    cycles(400);

    // idle APB reset: the core keeps its configuration and keeps launching
    launches_before = desc_count;
    apb_reset(8);
    pcycles(4);
    if (desc_count == launches_before) fail("no warp launched across an APB reset");
    svc_reg_expect(ADDR_GRAN_WARP, 32'd12);
    svc_reg_expect(ADDR_CORE_MASK, 32'h7);
    svc_reg_expect(ADDR_ID, ID_VALUE);

    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < 8; k++) begin
        for (int n = 0; n <= parity; n++) svc_reg_expect(ADDR_ID, ID_VALUE);
        old = reg_gran_warp;
        next = (old == 32'd12) ? 32'd20 : 32'd12;
        hist_open(2, int'(next));
        fork
          apb_access(1'b1, ADDR_GRAN_WARP, next, 1'b0, 1'b0, rdata, err, done);
          begin
            @(posedge pclk);
            repeat (k) @(posedge pclk);
            #(pq_ns * 1.5);
            presetn = 1'b0;
            repeat (8) @(posedge pclk);
            #(pq_ns);
            presetn = 1'b1;
          end
        join
        // an access started as the APB side leaves reset completes
        apb_access(1'b0, ADDR_GRAN_WARP, '0, 1'b1, 1'b0, value, read_err, done);
        if (!done || read_err) fail($sformatf("GRAN_WARP read started with presetn rising failed (offset %0d)", k));
        if (value != old && value != next)
          fail($sformatf("GRAN_WARP reads %h after an APB reset met the write of %h over %h", value, next, old));
        pcycles(20);
        svc_reg_expect(ADDR_CTRL, 32'h1);
        apb_access(1'b0, ADDR_GRAN_WARP, '0, 1'b0, 1'b0, again, read_err, done);
        if (again != value) fail($sformatf("GRAN_WARP changed from %h to %h after the APB reset with no access", value, again));
        reg_gran_warp = value;
        hist_settle(2, value == next);
        note($sformatf("APB reset %0d pclk cycles into a write after %0d accesses: GRAN_WARP %h (was %h)", k, parity + 1, value, old));
      end
    end

    // a fresh write after the resets is performed once
    svc_reg_write(ADDR_GRAN_WARP, 32'd16, 0);
    svc_reg_expect(ADDR_GRAN_WARP, 32'd16);
    feeder_on = 1'b0;
    svc_drain(12000);
    svc_check_registers(1'b1);
  endtask

  // TEST: BOTH RESETS TOGETHER FROM A RANDOM START
  task automatic test_reset_both();
    power_up(32, 8);
    svc_check_registers(1'b1);
    set_fast();
    set_mixed();
    stall_pct = 20;
    read_pct = 80;
    feeder_on = 1'b1;
    for (int k = 0; k < 8; k++) begin
      cycles(urange(300, 500));
      apb_write_into_reset(k, 1'b1, 1'b1);
      check_core_defaults();
    end
    cycles(300);
    feeder_on = 1'b0;
    svc_drain(12000);
    svc_check_registers(1'b1);
  endtask

  // TEST: CONFIGURATION REGISTERS
  task automatic test_config();
    logic [31:0] value;
    logic [31:0] rdata;
    bit err;
    bit done;
    logic [11:0] bad_addr [$];
    logic [11:0] read_only [$];
    longint launches_before;

    power_up(40, 10);
    set_fast();
    svc_check_registers(1'b1);

    // ID has no wait state, core-domain registers go through the handshake
    apb_access(1'b0, ADDR_ID, '0, 1'b0, 1'b0, value, err, done);
    if (apb_waits != 0) fail($sformatf("ID read took %0d wait states", apb_waits));
    apb_access(1'b0, ADDR_CTRL, '0, 1'b0, 1'b0, value, err, done);
    note($sformatf("CTRL read took %0d wait states", apb_waits));
    if (apb_waits < 1 || apb_waits > 12) fail($sformatf("CTRL read took %0d wait states", apb_waits));

    // back-to-back accesses without an idle cycle
    apb_access(1'b0, ADDR_ID, '0, 1'b0, 1'b1, value, err, done);
    if (value != ID_VALUE) fail("ID read in a burst is wrong");
    hist_open(1, 3);
    apb_access(1'b1, ADDR_CORE_MASK, 32'h3, 1'b1, 1'b1, rdata, err, done);
    hist_settle(1, done && !err);
    if (!done || err) fail("CORE_MASK write in a burst failed");
    else model_write(ADDR_CORE_MASK, 32'h3, apb_start_cycle);
    apb_access(1'b0, ADDR_CORE_MASK, '0, 1'b1, 1'b1, value, err, done);
    if (value != 32'h3) fail($sformatf("CORE_MASK read in a burst is %h", value));
    apb_access(1'b0, ADDR_ID, '0, 1'b1, 1'b0, value, err, done);
    if (value != ID_VALUE) fail("ID read closing a burst is wrong");

    // fields and unused bits
    svc_reg_write(ADDR_CTRL, 32'hFFFF_FFFE, 0);
    svc_reg_expect(ADDR_CTRL, 32'h0);
    svc_reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 0);
    svc_reg_expect(ADDR_CTRL, 32'h1);
    svc_reg_write(ADDR_CORE_MASK, 32'hFFFF_FFF5, 0);
    svc_reg_expect(ADDR_CORE_MASK, 32'h5);
    svc_reg_write(ADDR_GRAN_WARP, 32'hFFFF_FF07, 0);
    svc_reg_expect(ADDR_GRAN_WARP, 32'h7);
    svc_reg_write(ADDR_GRAN_WARP, 32'd255, 0);
    svc_reg_expect(ADDR_GRAN_WARP, 32'd255);
    svc_reg_write(ADDR_GRAN_WARP, 32'd0, 1);
    svc_reg_expect(ADDR_GRAN_WARP, 32'd255);
    svc_reg_write(ADDR_GRAN_CORE, 32'd256, 0);
    svc_reg_expect(ADDR_GRAN_CORE, 32'd256);
    svc_reg_write(ADDR_GRAN_CORE, 32'd257, 1);
    svc_reg_write(ADDR_GRAN_CORE, 32'h1FF, 1);
    svc_reg_expect(ADDR_GRAN_CORE, 32'd256);
    svc_reg_write(ADDR_GRAN_CORE, 32'd0, 0);
    svc_reg_expect(ADDR_GRAN_CORE, 32'd0);
    svc_reg_write(ADDR_ERR_STATUS, 32'hFFFF_FFFF, 0);
    svc_reg_expect(ADDR_ERR_STATUS, 32'h0);

    // error responses write nothing
    bad_addr = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (bad_addr[i]) begin
      apb_access(1'b0, bad_addr[i], '0, 1'b0, 1'b0, value, err, done);
      if (!done || !err) fail($sformatf("read of %h did not give apb_pslverr", bad_addr[i]));
      apb_access(1'b1, bad_addr[i], 32'h5, 1'b0, 1'b0, value, err, done);
      if (!done || !err) fail($sformatf("write to %h did not give apb_pslverr", bad_addr[i]));
    end
    read_only = '{ADDR_ID, ADDR_QUAD_COUNT, ADDR_WARP_COUNT, ADDR_COMP_COUNT, ADDR_READ_COUNT};
    foreach (read_only[i]) svc_reg_write(read_only[i], 32'h1234_5678, 1);
    svc_check_registers(1'b1);

    // no core fits with GRAN_CORE at 0
    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
    launches_before = desc_count;
    for (int i = 0; i < 4; i++) begin
      int p;
      make_prim(2, -1, 0, p);
      svc_add_quads(p, 8, i);
    end
    expect_no_launch(300);
    svc_reg_write(ADDR_GRAN_CORE, 32'h80, 0);
    svc_drain(4000);
    if (desc_count != launches_before + 4) fail("warps did not launch after GRAN_CORE was raised");

    // CORE_MASK steers warps, GRAN_WARP at 255 fits one warp per core
    svc_reg_write(ADDR_GRAN_CORE, 32'd256, 0);
    svc_reg_write(ADDR_GRAN_WARP, 32'd255, 0);
    svc_reg_write(ADDR_CORE_MASK, 32'h5, 0);
    for (int c = 0; c < 4; c++) core_launches[c] = 0;
    set_mixed();
    stall_pct = 30;
    stall_max = 30;
    for (int i = 0; i < 40; i++) svc_random_prim();
    svc_drain(12000);
    if (core_launches[1] != 0 || core_launches[3] != 0 || core_launches[0] + core_launches[2] == 0)
      fail($sformatf("with CORE_MASK 0101 the cores received %0d %0d %0d %0d warps", core_launches[0], core_launches[1], core_launches[2], core_launches[3]));
    svc_reg_write(ADDR_CORE_MASK, 32'hF, 0);
    svc_reg_write(ADDR_GRAN_WARP, 32'd8, 0);
    for (int i = 0; i < 30; i++) svc_random_prim();
    svc_drain(12000);
    svc_check_registers(1'b1);
  endtask

  // MAIN
  task automatic finish_bench();
    int total;
    if (finishing) return;
    finishing = 1'b1;
    if (export_checks == 0) fail("the export bus checker made no check");
    if (port_checks == 0) fail("the port checker made no check");
    if (setup_checks == 0) fail("the setup lane checker made no check");
    total = errors + export_errors + port_errors + launch_errors + timing_errors + setup_errors;
    $display("BENCH NOTE test %s: %0d clk cycles, %0d quads, %0d components, %0d warps, %0d reads (%0d data compared, %0d timed exactly, longest latency %0d), %0d export checks",
             test_name, cycle, quad_count, comp_count, desc_count, read_count, data_reads_checked, timing_exact, timing_max, export_checks);
    $display("BENCH NOTE errors: bench %0d, export %0d, ports %0d, launch %0d, read timing %0d, setup lane %0d (%0d cycles judged, %0d set waits)",
             errors, export_errors, port_errors, launch_errors, timing_errors, setup_errors, setup_checks, setup_set_waits);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string text;
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("print_limit=%d", print_limit)) print_limit = 40;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    void'($urandom(seed));
    pclk_period_ns = 10.0 + 0.002 * real'((seed * 7) % 11 - 5) + 0.0013;
    pclk_offset_ns = 0.37 + real'($urandom % 9000) / 1000.0;
    pq_ns = pclk_period_ns / 4.0;
    hist_reset();
    $display("BENCH NOTE test %s seed %0d, clk %0.4f ns, pclk %0.4f ns from %0.3f ns", test_name, seed, period_ns, pclk_period_ns, pclk_offset_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          pclk = ~pclk;
          #(pclk_period_ns / 2.0);
        end
      end
      feeder();
    join_none

    limit_ns = 150000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_bench();
      end
    join_none

    load_vectors();
    if (vectors_loaded) begin
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "conflicts": test_conflicts();
        "range": test_range();
        "release": test_release();
        "order": test_order();
        "fp": test_fp();
        "small": test_small();
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "reset_both": test_reset_both();
        "config": test_config();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_bench();
  end

endmodule
