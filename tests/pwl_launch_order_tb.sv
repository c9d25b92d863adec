`timescale 1ns/1ps

module pwl_launch_order_tb;

  localparam int MAX_WARPS = 40;
  localparam int ROUNDS = 8;
  localparam int SWEEP = 28;

  localparam logic [11:0] ADDR_CORE_MASK = 12'h008;
  localparam logic [11:0] ADDR_GRAN_WARP = 12'h00C;
  localparam logic [11:0] ADDR_GRAN_CORE = 12'h010;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_QUAD_COUNT = 12'h018;
  localparam logic [11:0] ADDR_WARP_COUNT = 12'h01C;

  // CLOCKS AND RESETS
  real    period_ns = 1.25;
  real    pclk_period_ns = 10.0;
  real    pq_ns = 2.5;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  int     seed = 1;
  longint cycle = 0;
  int     errors = 0;
  bit     finishing = 1'b0;
  string  test_name = "";                         // a single round, run alone instead of the full sequence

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
  logic [255:0] exp_in_data = '0;
  logic [15:0]  exp_in_ctl = '0;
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

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR t=%0.3f cycle %0d: %s", $realtime, cycle, text);
    if (errors == 30) $display("BENCH NOTE further errors are counted but not printed");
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

  // ROUND STATE
  // A round's warps are numbered in closing order, which is also their allocation order.
  int          warp_total = 0;
  int          warp_tile [MAX_WARPS];
  int          warp_ticket [MAX_WARPS];
  int          warp_quads [MAX_WARPS];
  int          warp_prim [MAX_WARPS];
  int          warp_core [MAX_WARPS];
  int          warp_slot [MAX_WARPS];
  int          warp_gran [MAX_WARPS];
  bit          warp_launched [MAX_WARPS];
  logic [63:0] warp_quad [MAX_WARPS][8];
  int          launch_log [MAX_WARPS];
  int          launched = 0;
  int          plan_order [MAX_WARPS];
  int          plan_count = 0;

  int          issue_ticket [64];
  int          launch_ticket [64];
  int          tile_warps [64];
  longint      prim_count = 0;
  longint      quads_sent = 0;
  longint      descriptors = 0;
  int          most_waiting = 0;
  int          hot_tile = 0;
  int          round_tiles [6];
  int          round_tile_count = 1;

  // ALLOCATION MODEL
  // Most free granules, lowest core on a tie, lowest free slot. No release happens while a round allocates.
  int          free_gran [4];
  logic [15:0] free_slots [4];
  logic [3:0]  core_mask = 4'hF;
  int          gran_warp = 8;
  int          gran_core = 128;

  function automatic int choose_core();
    int best;
    best = -1;
    for (int c = 0; c < 4; c++)
      if (core_mask[c] && free_slots[c] != '0 && free_gran[c] >= gran_warp && (best < 0 || free_gran[c] > free_gran[best]))
        best = c;
    return best;
  endfunction

  function automatic int lowest_slot(int c);
    for (int s = 0; s < 16; s++) if (free_slots[c][s]) return s;
    return -1;
  endfunction

  function automatic bit allocate(int w);
    int c;
    int s;
    c = choose_core();
    if (c < 0) return 1'b0;
    s = lowest_slot(c);
    free_gran[c] -= gran_warp;
    free_slots[c][s] = 1'b0;
    warp_core[w] = c;
    warp_slot[w] = s;
    warp_gran[w] = gran_warp;
    return 1'b1;
  endfunction

  function automatic bit fits(int count);
    int          saved_gran [4];
    logic [15:0] saved_slots [4];
    int          c;
    bit          ok;
    saved_gran = free_gran;
    saved_slots = free_slots;
    ok = 1'b1;
    for (int i = 0; i < count && ok; i++) begin
      c = choose_core();
      if (c < 0) ok = 1'b0;
      else begin
        free_gran[c] -= gran_warp;
        free_slots[c][lowest_slot(c)] = 1'b0;
      end
    end
    free_gran = saved_gran;
    free_slots = saved_slots;
    return ok;
  endfunction

  // LAUNCH RULE
  // A core's head is its oldest waiting warp. The bus takes the oldest head whose core is ready
  // and whose ticket is its tile's launch ticket.
  function automatic int pick(input logic [3:0] ready);
    int head [4];
    for (int c = 0; c < 4; c++) head[c] = -1;
    for (int w = warp_total - 1; w >= 0; w--)
      if (!warp_launched[w]) head[warp_core[w]] = w;
    for (int w = 0; w < warp_total; w++)
      if (head[warp_core[w]] == w && ready[warp_core[w]] && launch_ticket[warp_tile[w]] == warp_ticket[w])
        return w;
    return -1;
  endfunction

  function automatic void mark_launched(int w);
    warp_launched[w] = 1'b1;
    launch_ticket[warp_tile[w]] = (warp_ticket[w] + 1) % 64;
    launch_log[launched] = w;
    launched++;
  endfunction

  // Fills plan_order with the launches that the rule gives from the present state, and leaves the state as it was.
  function automatic void plan(input logic [3:0] ready);
    bit saved_launched [MAX_WARPS];
    int saved_ticket [64];
    int saved_count;
    int w;
    saved_launched = warp_launched;
    saved_ticket = launch_ticket;
    saved_count = launched;
    plan_count = 0;
    w = pick(ready);
    while (w >= 0) begin
      plan_order[plan_count] = w;
      plan_count++;
      mark_launched(w);
      w = pick(ready);
    end
    warp_launched = saved_launched;
    launch_ticket = saved_ticket;
    launched = saved_count;
  endfunction

  // STIMULUS
  logic [63:0]  ras_q [$];
  int           ras_q_warp [$];                   // warp of the round that a quad belongs to, -1 for none
  longint       quads_taken = 0;
  logic [129:0] stp_q [$];
  bit           ras_taken = 1'b0;
  bit           stp_taken = 1'b0;
  bit           ras_hold = 1'b0;
  int           ras_pct = 100;
  int           stp_pct = 100;
  int           zero_pct = 0;                     // empty quad before a covered one
  int           tail_pct = 0;                     // eop on an empty quad after the last covered one
  int           seg_count = 0;
  int           seg_tile [8];
  int           seg_quads [8];

  function automatic logic [63:0] make_quad(logic [15:0] coverage, int tile, bit eop);
    logic [63:0] quad;
    quad = {$urandom, $urandom};
    quad[15:0] = coverage;
    quad[49:44] = 6'(tile);
    quad[50] = eop;
    return quad;
  endfunction

  function automatic void push_quad(logic [63:0] quad, int w);
    ras_q.push_back(quad);
    ras_q_warp.push_back(w);
    quads_sent++;
  endfunction

  // One primitive with no components. Segment s becomes one warp of seg_tile[s] with seg_quads[s] quads.
  function automatic void add_primitive();
    int  p;
    int  w;
    int  tile;
    bit  tail;
    bit  eop;
    p = int'(prim_count % 64);
    prim_count++;
    stp_q.push_back({1'b1, 1'b1, $urandom, $urandom, $urandom, $urandom});
    tail = (seg_count == 0) || chance(tail_pct);
    for (int s = 0; s < seg_count; s++) begin
      w = warp_total;
      warp_total++;
      tile = seg_tile[s];
      warp_tile[w] = tile;
      warp_ticket[w] = issue_ticket[tile];
      issue_ticket[tile] = (issue_ticket[tile] + 1) % 64;
      tile_warps[tile]++;
      warp_quads[w] = seg_quads[s];
      warp_prim[w] = p;
      warp_launched[w] = 1'b0;
      if (!allocate(w)) fail($sformatf("bench error: warp %0d of the round fits no core", w));
      for (int q = 0; q < seg_quads[s]; q++) begin
        if (chance(zero_pct)) push_quad(make_quad(16'h0, urange(0, 63), 1'b0), w);
        eop = !tail && s == seg_count - 1 && q == seg_quads[s] - 1;
        warp_quad[w][q] = make_quad(16'(urange(1, 65535)), tile, eop);
        push_quad(warp_quad[w][q], w);
      end
    end
    if (tail) push_quad(make_quad(16'h0, urange(0, 63), 1'b1), warp_total - 1);
    if (warp_total > most_waiting) most_waiting = warp_total;
  endfunction

  function automatic int draw_tile();
    if (chance(40)) return hot_tile;
    return round_tiles[urange(0, round_tile_count - 1)];
  endfunction

  // A warp that is not full closes at a tile change, so two warps of one tile in one primitive need a full first warp.
  function automatic void draw_segments(int room);
    seg_count = 0;
    if (chance(5)) return;
    seg_count = urange(1, room < 3 ? room : 3);
    for (int s = 0; s < seg_count; s++) begin
      seg_tile[s] = draw_tile();
      seg_quads[s] = chance(30) ? 8 : urange(1, 8);
      if (s > 0 && seg_tile[s] == seg_tile[s - 1]) seg_quads[s - 1] = 8;
    end
  endfunction

  function automatic void single(int tile, int quads);
    seg_count = 1;
    seg_tile[0] = tile;
    seg_quads[0] = quads;
  endfunction

  // DRIVERS
  // Inputs change on the falling edge, away from the rising edge that samples them.
  int rel_list [4][16];
  int rel_count [4];
  int rel_next [4];

  always @(negedge clk) begin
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
      if (stp_q.size() > 0 && chance(stp_pct)) begin
        stp_valid = 1'b1;
        {stp_header, stp_last, stp_data} = stp_q[0];
      end
    end
    if (!stp_valid) {stp_header, stp_last, stp_data} = {2'($urandom), $urandom, $urandom, $urandom, $urandom};

    for (int c = 0; c < 4; c++) begin
      rel_valid[c] = 1'b0;
      rel_slot[4*c +: 4] = 4'($urandom);
      if (rst_n && rel_next[c] < rel_count[c]) begin
        rel_valid[c] = 1'b1;
        rel_slot[4*c +: 4] = 4'(rel_list[c][rel_next[c]]);
        rel_next[c]++;
      end
    end
  end

  // LAUNCH MONITOR
  int lch_beat = 0;
  int lch_core = -1;
  int beat_warp = -1;
  int ready_low [4] = '{1000, 1000, 1000, 1000};

  function automatic int find_warp(int tile, int ticket);
    for (int w = 0; w < warp_total; w++)
      if (!warp_launched[w] && warp_tile[w] == tile && warp_ticket[w] == ticket) return w;
    return -1;
  endfunction

  function automatic void check_descriptor(int c, logic [127:0] d);
    int w;
    int tile;
    int ticket;
    descriptors++;
    tile = int'(d[33:28]);
    ticket = int'(d[57:52]);
    w = pick(lch_ready);
    if (w < 0) begin
      fail($sformatf("core %0d took tile %0d ticket %0d although no head of a ready core (%b) is next", c, tile, ticket, lch_ready));
      w = find_warp(tile, ticket);
    end else if (warp_core[w] != c || warp_tile[w] != tile || warp_ticket[w] != ticket) begin
      fail($sformatf("core %0d took tile %0d ticket %0d, the rule gives warp %0d of the round (tile %0d ticket %0d on core %0d), ready %b",
                     c, tile, ticket, w, warp_tile[w], warp_ticket[w], warp_core[w], lch_ready));
      w = find_warp(tile, ticket);
    end
    beat_warp = w;
    if (w < 0) return;
    mark_launched(w);
    if (warp_core[w] != c) return;
    if (int'(d[3:0]) != warp_slot[w] || int'(d[11:4]) != warp_gran[w])
      fail($sformatf("tile %0d ticket %0d on core %0d: slot %0d with %0d granules, expected slot %0d with %0d",
                     tile, ticket, c, d[3:0], d[11:4], warp_slot[w], warp_gran[w]));
    if (d[27:12] != '0)
      fail($sformatf("tile %0d ticket %0d: base %0d and %0d components, expected 0 and 0", tile, ticket, d[21:12], d[27:22]));
    if (int'(d[37:34]) != warp_quads[w] || int'(d[45:38]) != (1 << warp_quads[w]) - 1)
      fail($sformatf("tile %0d ticket %0d: %0d quads with mask %h, expected %0d", tile, ticket, d[37:34], d[45:38], warp_quads[w]));
    if (int'(d[51:46]) != warp_prim[w])
      fail($sformatf("tile %0d ticket %0d: primitive slot %0d, expected %0d", tile, ticket, d[51:46], warp_prim[w]));
    if (d[127:58] != '0) fail($sformatf("tile %0d ticket %0d: bits 127:58 are %h", tile, ticket, d[127:58]));
  endfunction

  function automatic void check_beat(int w, int beat, logic [127:0] d);
    logic [127:0] want;
    want[63:0] = (2 * beat - 2 < warp_quads[w]) ? warp_quad[w][2 * beat - 2] : 64'h0;
    want[127:64] = (2 * beat - 1 < warp_quads[w]) ? warp_quad[w][2 * beat - 1] : 64'h0;
    if (d !== want)
      fail($sformatf("beat %0d of tile %0d ticket %0d is %h, expected %h", beat, warp_tile[w], warp_ticket[w], d, want));
  endfunction

  always @(posedge clk) begin
    int granted;
    cycle++;
    ras_taken = rst_n && ras_valid && ras_ready;
    stp_taken = rst_n && stp_valid && stp_ready;
    if (ras_taken) begin
      void'(ras_q.pop_front());
      void'(ras_q_warp.pop_front());
      quads_taken++;
    end
    if (stp_taken) void'(stp_q.pop_front());

    if (rst_n) begin
      if (!$onehot0(lch_valid)) fail($sformatf("lch_valid %b has more than one bit set", lch_valid));
      granted = -1;
      for (int c = 0; c < 4; c++) begin
        ready_low[c] = lch_ready[c] ? 0 : ready_low[c] + 1;
        if (lch_valid[c] && ready_low[c] >= 3 && lch_beat == 0)
          fail($sformatf("lch_valid[%0d] is high while lch_ready[%0d] has been low for %0d cycles", c, c, ready_low[c]));
        if (lch_valid[c] && lch_ready[c]) granted = c;
      end
      if (granted >= 0) begin
        if (lch_beat == 0) begin
          check_descriptor(granted, lch_data);
          lch_core = granted;
          lch_beat = 1;
        end else begin
          if (granted != lch_core) fail($sformatf("beat %0d of a warp for core %0d went to core %0d", lch_beat, lch_core, granted));
          if (beat_warp >= 0) check_beat(beat_warp, lch_beat, lch_data);
          lch_beat++;
          if (lch_beat == 5) lch_beat = 0;
        end
      end
    end
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waits;
    waits = 0;
    rdata = '0;
    err = 1'b1;
    @(posedge pclk);
    #(pq_ns);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(pq_ns);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h gets no apb_pready", addr));
        break;
      end
    end
    #(pq_ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err) fail($sformatf("write of %h to %h answered with apb_pslverr", data, addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] value;
    bit err;
    apb_access(1'b0, addr, '0, value, err);
    if (err || value !== want) fail($sformatf("register %h reads %h (error %b), expected %h", addr, value, err, want));
  endtask

  task automatic configure(input logic [3:0] mask, input int per_warp);
    if (mask != core_mask) reg_write(ADDR_CORE_MASK, 32'(mask));
    if (per_warp != gran_warp) reg_write(ADDR_GRAN_WARP, 32'(per_warp));
    core_mask = mask;
    gran_warp = per_warp;
  endtask

  // Only between rounds, when no core holds a reservation.
  task automatic set_gran_core(input int granules);
    reg_write(ADDR_GRAN_CORE, 32'(granules));
    gran_core = granules;
    for (int c = 0; c < 4; c++) free_gran[c] = granules;
  endtask

  // SEQUENCING
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (40) @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(posedge pclk);
        #(pq_ns);
        presetn = 1'b1;
      end
    join
    cycles(8);
  endtask

  task automatic round_begin();
    warp_total = 0;
    launched = 0;
  endtask

  // Waits until every quad and setup beat is taken, or until the stream has stood still for 200 cycles.
  // Quads of warps from index spare on may be left waiting.
  task automatic wait_taken(input int spare);
    int     still;
    longint seen;
    still = 0;
    seen = quads_taken;
    while ((ras_q.size() > 0 || stp_q.size() > 0) && still < 200) begin
      cycles(1);
      still = (quads_taken == seen) ? still + 1 : 0;
      seen = quads_taken;
    end
    if (stp_q.size() > 0 || (ras_q.size() > 0 && ras_q_warp[0] < spare))
      fail($sformatf("%0d quads and %0d setup beats not taken, the next quad from warp %0d of %0d (ras_ready %b, stp_ready %b)",
                     ras_q.size(), stp_q.size(), ras_q.size() > 0 ? ras_q_warp[0] : -1, warp_total, ras_ready, stp_ready));
    else if (ras_q.size() > 0)
      note($sformatf("the last warp of %0d waits in the quad stream with %0d quads", warp_total, ras_q.size()));
  endtask

  task automatic wait_launched(input int want, input int limit);
    int waited;
    waited = 0;
    while ((launched < want || lch_beat != 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Cores in ready hold lch_ready high until the round ends, so the contract for the quad beats holds.
  task automatic run_phase(input logic [3:0] ready);
    int want;
    plan(ready);
    want = launched + plan_count;
    lch_ready = ready;
    wait_launched(want, 200 + 16 * plan_count);
    cycles(64);
    if (launched != want || lch_beat != 0)
      fail($sformatf("with lch_ready %b, %0d warps of the round launched, the rule gives %0d", ready, launched, want));
  endtask

  task automatic end_round();
    if (launched != warp_total) fail($sformatf("%0d of the round's %0d warps launched", launched, warp_total));
    if (ras_q.size() > 0) fail($sformatf("%0d quads of the round were never taken", ras_q.size()));
    lch_ready = '0;
    cycles(4);
    for (int c = 0; c < 4; c++) begin
      rel_count[c] = 0;
      rel_next[c] = 0;
    end
    for (int w = 0; w < warp_total; w++) begin
      rel_list[warp_core[w]][rel_count[warp_core[w]]] = warp_slot[w];
      rel_count[warp_core[w]]++;
    end
    for (int c = 0; c < 4; c++)
      for (int i = rel_count[c] - 1; i > 0; i--) begin
        int j;
        int slot;
        j = urange(0, i);
        slot = rel_list[c][i];
        rel_list[c][i] = rel_list[c][j];
        rel_list[c][j] = slot;
      end
    cycles(20);
    for (int w = 0; w < warp_total; w++) begin
      free_gran[warp_core[w]] += warp_gran[w];
      free_slots[warp_core[w]][warp_slot[w]] = 1'b1;
    end
    reg_expect(ADDR_ERR_STATUS, 32'h0);
    reg_expect(ADDR_QUAD_COUNT, 32'(quads_sent));
    reg_expect(ADDR_WARP_COUNT, 32'(descriptors));
  endtask

  // TEST: HAND CASE
  // The case is also in the model's tests. Reset allocates the cores in turn, 0 to 3.
  task automatic hand_round();
    int tiles [8] = '{5, 7, 5, 9, 7, 9, 5, 11};
    int quads [8] = '{3, 8, 1, 5, 2, 7, 4, 6};
    int order [8] = '{0, 2, 3, 6, 7, 1, 4, 5};
    round_begin();
    for (int i = 0; i < 8; i++) begin
      single(tiles[i], quads[i]);
      add_primitive();
    end
    wait_taken(MAX_WARPS);
    cycles(48);
    for (int i = 0; i < 8; i++)
      if (warp_core[i] != i % 4 || warp_slot[i] != i / 4) fail($sformatf("bench error: hand case warp %0d allocated to core %0d slot %0d", i, warp_core[i], warp_slot[i]));
    plan(4'b1101);
    if (plan_count != 5) fail($sformatf("bench error: the rule gives %0d launches for the hand case, not 5", plan_count));
    else for (int i = 0; i < 5; i++)
      if (plan_order[i] != order[i]) fail($sformatf("bench error: launch %0d of the hand case is warp %0d by the rule, not %0d", i, plan_order[i], order[i]));
    run_phase(4'b1101);
    run_phase(4'b1111);
    for (int i = 0; i < 8; i++)
      if (launch_log[i] != order[i])
        fail($sformatf("hand case: launch %0d was warp %0d", i, launch_log[i]));
    end_round();
  endtask

  // TEST: ONE CORE, ALLOCATION BESIDE A LAUNCH
  // Core 0 holds two warps. The third warp's only quad is let go from 6 cycles before to 21 cycles after
  // lch_ready[0] rises, so that its allocation falls before, during and after the first launch, while the
  // second warp is the only one waiting.
  task automatic single_core_round();
    int tiles [3];
    int offset;
    configure(4'h1, 8);
    for (int k = 0; k < SWEEP; k++) begin
      tiles[0] = hot_tile;
      tiles[1] = (k % 2 == 0) ? hot_tile : (hot_tile + 1) % 64;
      tiles[2] = ((k / 2) % 2 == 0) ? hot_tile : (hot_tile + 2) % 64;
      round_begin();
      single(tiles[0], urange(1, 8));
      add_primitive();
      single(tiles[1], urange(1, 8));
      add_primitive();
      wait_taken(MAX_WARPS);
      cycles(32);
      ras_hold = 1'b1;
      single(tiles[2], 1);
      add_primitive();
      cycles(12);
      offset = k - 6;
      if (offset < 0) begin
        ras_hold = 1'b0;
        cycles(-offset);
        lch_ready = 4'b0001;
      end else begin
        lch_ready = 4'b0001;
        if (offset > 0) cycles(offset);
        ras_hold = 1'b0;
      end
      wait_launched(3, 400);
      cycles(16);
      for (int i = 0; i < launched; i++)
        if (launch_log[i] != i) fail($sformatf("single core, quad at %0d cycles: launch %0d was warp %0d", offset, i, launch_log[i]));
      end_round();
    end
    configure(4'hF, 8);
  endtask

  // TEST: RANDOM ROUNDS
  // While every core waits, the block holds 31 closed warps and stops the quad stream at the first quad of
  // a 32nd. A 32-warp round therefore leaves its last warp in the stream until a launch frees a quad buffer
  // slot, and a subset of cores whose first launch would be that warp is widened to all four.
  task automatic random_round(input int r);
    int          target;
    int          batches;
    int          goal;
    int          tries;
    logic [3:0]  ready;
    logic [3:0]  masks [3];
    int          grans [3];
    round_begin();
    round_tile_count = urange(1, 5);
    for (int i = 0; i < round_tile_count; i++) round_tiles[i] = urange(0, 63);
    zero_pct = urange(0, 20);
    tail_pct = urange(0, 40);
    ras_pct = urange(50, 100);
    stp_pct = urange(50, 100);

    if (r == 0) begin
      set_gran_core(128);
      target = 32;
      batches = 1;
      masks[0] = 4'hF;
      grans[0] = 8;
    end else begin
      if (chance(40)) set_gran_core(chance(50) ? 256 : 96 + 32 * urange(0, 2));
      target = urange(21, 32);
      batches = urange(1, 3);
      for (int b = 0; b < batches; b++) begin
        masks[b] = chance(30) ? 4'hF : 4'(urange(1, 15));
        grans[b] = chance(30) ? 8 : urange(1, 16);
      end
    end

    for (int b = 0; b < batches; b++) begin
      configure(masks[b], grans[b]);
      goal = (b == batches - 1) ? target : warp_total + (target - warp_total) / (batches - b);
      tries = 0;
      while (warp_total < goal && tries < 40 && fits(1)) begin
        draw_segments(goal - warp_total);
        if (fits(seg_count)) add_primitive();
        else tries++;
      end
      wait_taken(31);
      cycles(48);
    end

    ready = chance(15) ? 4'hF : 4'(urange(1, 14));
    if (warp_total == 32) begin
      plan(ready);
      if (plan_count > 0 && plan_order[0] == 31) ready = 4'hF;
    end
    note($sformatf("round %0d: %0d warps, last CORE_MASK %b, GRAN_WARP %0d, GRAN_CORE %0d, lch_ready %b", r, warp_total,
                   core_mask, gran_warp, gran_core, ready));
    run_phase(ready);
    if (ready != 4'hF) run_phase(4'hF);
    end_round();
  endtask

  // TEST: TICKET SIXTEEN AHEAD
  // A head whose ticket is 16 above its tile's launch ticket matches it in the low four bits, so only the fifth bit
  // keeps it back. Core 0 takes 16 warps and is then full. With early = 0 they are all of tile T, and the 17th warp
  // of T goes to core 1 while only core 1 is ready. Otherwise core 0 launches its first early warps of T and then
  // stops at a warp of tile U, whose previous ticket waits on core 2, and core 3 takes early + 1 more warps of T
  // before the one for core 1. Keep early below 14, so that the round allocates at most 32 warps. The heads' six-bit
  // ages order warps correctly only up to 31 allocations apart.
  task automatic ticket_ahead_round(input int early);
    int         tile;
    int         other;
    int         last;
    logic [3:0] ready;
    tile = urange(0, 63);
    other = (tile + urange(1, 63)) % 64;
    set_gran_core(128);
    round_begin();

    if (early > 0) begin
      configure(4'h4, 8);
      single(other, urange(1, 8));
      add_primitive();
      wait_taken(MAX_WARPS);
      cycles(48);
    end

    configure(4'h1, 8);
    for (int i = 0; i < 16; i++) begin
      single((early > 0 && i == early) ? other : tile, urange(1, 8));
      add_primitive();
    end
    wait_taken(MAX_WARPS);
    cycles(48);
    if (early > 0) run_phase(4'b0001);

    configure(4'h8, 8);
    for (int i = 0; i < (early > 0 ? early + 1 : 0); i++) begin
      single(tile, urange(1, 8));
      add_primitive();
    end
    wait_taken(MAX_WARPS);
    cycles(48);
    configure(4'h2, 8);
    single(tile, urange(1, 8));
    add_primitive();
    wait_taken(MAX_WARPS);
    cycles(48);

    last = warp_total - 1;
    ready = (early > 0) ? 4'b0011 : 4'b0010;
    plan(ready);
    if (warp_core[last] != 1 || (warp_ticket[last] - launch_ticket[tile] + 64) % 64 != 16 || plan_count != 0)
      fail($sformatf("bench error: ticket %0d of tile %0d on core %0d, launch ticket %0d, %0d launches by the rule",
                     warp_ticket[last], tile, warp_core[last], launch_ticket[tile], plan_count));
    note($sformatf("ticket ahead, %0d launched early: tile %0d ticket %0d on core 1, launch ticket %0d, lch_ready %b",
                   early, tile, warp_ticket[last], launch_ticket[tile], ready));
    run_phase(ready);
    run_phase(4'hF);
    end_round();
    configure(4'hF, 8);
  endtask

  // TEST: OLD HEAD AGAINST A NEW ONE
  // Core 0 holds warp A of tile X and then the first of two warps of tile Z. It is not ready while 32 warps of
  // tile Y launch through cores 2 and 3, and the second warp of Z then goes to core 1, which is ready. Core 0
  // becomes ready from 0 to 11 cycles after that warp's quad is taken. A is 34 allocations older than the new head,
  // so its six-bit age reads younger, and at one offset the new head's pending check holds A back for a cycle.
  // The new head is not next, so A must still launch first.
  task automatic old_head_round(input int offset);
    int tile;
    tile = urange(0, 63);
    set_gran_core(128);
    round_begin();
    lch_ready = 4'b1110;

    configure(4'h1, 8);
    single(tile, urange(1, 8));
    add_primitive();
    single((tile + 2) % 64, urange(1, 8));
    add_primitive();
    wait_taken(MAX_WARPS);
    cycles(48);

    configure(4'hC, 8);
    for (int i = 0; i < 32; i++) begin
      single((tile + 1) % 64, 1);
      add_primitive();
    end
    wait_taken(MAX_WARPS);
    wait_launched(32, 1000);
    cycles(48);
    if (launched != 32) fail($sformatf("old head, offset %0d: %0d of 32 warps of cores 2 and 3 launched", offset, launched));

    configure(4'h2, 8);
    single((tile + 2) % 64, urange(1, 8));
    add_primitive();
    wait_taken(MAX_WARPS);
    if (offset > 0) cycles(offset);
    run_phase(4'hF);
    if (launch_log[32] != 0) fail($sformatf("old head, offset %0d: launch 33 was warp %0d", offset, launch_log[32]));
    end_round();
    configure(4'hF, 8);
  endtask

  // TEST: TWO HEADS 33 ALLOCATIONS APART
  // Core 0 holds warp A and is not ready while 32 warps launch through cores 2 and 3. Warp B of another tile then
  // goes to core 1, and cores 0 and 1 become ready in one cycle. Both heads are next and A is the older. A six-bit
  // allocation age would read A as the younger.
  task automatic age_span_round();
    int tile;
    tile = urange(0, 63);
    set_gran_core(128);
    round_begin();
    lch_ready = 4'b1100;

    configure(4'h1, 8);
    single(tile, urange(1, 8));
    add_primitive();
    wait_taken(MAX_WARPS);
    cycles(48);

    configure(4'hC, 8);
    for (int i = 0; i < 32; i++) begin
      single((tile + 1) % 64, 1);
      add_primitive();
    end
    wait_taken(MAX_WARPS);
    wait_launched(32, 1000);
    cycles(48);
    if (launched != 32) fail($sformatf("age span: %0d of 32 warps of cores 2 and 3 launched", launched));

    configure(4'h2, 8);
    single((tile + 2) % 64, urange(1, 8));
    add_primitive();
    wait_taken(MAX_WARPS);
    cycles(48);
    plan(4'hF);
    if (warp_core[0] != 0 || warp_core[33] != 1 || plan_count != 2 || plan_order[0] != 0)
      fail($sformatf("bench error: age span warps on cores %0d and %0d, %0d launches by the rule, first warp %0d",
                     warp_core[0], warp_core[33], plan_count, plan_order[0]));
    note($sformatf("age span: warp 0 tile %0d on core 0 and warp 33 tile %0d on core 1, lch_ready 1111",
                   tile, (tile + 2) % 64));
    run_phase(4'hF);
    if (launch_log[32] != 0) fail($sformatf("two heads 33 allocations apart: launch 33 was warp %0d", launch_log[32]));
    end_round();
    configure(4'hF, 8);
  endtask

  // MAIN
  task automatic finish_bench();
    int wrapped;
    if (finishing) return;
    finishing = 1'b1;
    wrapped = 0;
    for (int t = 0; t < 64; t++) if (tile_warps[t] > 64) wrapped++;
    if (descriptors == 0) fail("no descriptor was checked");
    if (test_name == "") begin
      if (most_waiting <= 20) fail($sformatf("no round had more than %0d warps, so no quad buffer slot above 20 was used", most_waiting));
      if (wrapped == 0) fail("no tile's ticket wrapped");
    end
    $display("BENCH NOTE seed %0d: %0d descriptors checked, %0d quads, up to %0d warps in a round, %0d tiles past ticket 63, %0d clk cycles, %0d errors",
             seed, descriptors, quads_sent, most_waiting, wrapped, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string text;
    real   limit_ns;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    void'($urandom(seed));
    for (int t = 0; t < 64; t++) begin
      issue_ticket[t] = 0;
      launch_ticket[t] = 0;
      tile_warps[t] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      free_gran[c] = gran_core;
      free_slots[c] = 16'hFFFF;
      rel_count[c] = 0;
      rel_next[c] = 0;
    end
    hot_tile = urange(0, 63);
    $display("BENCH NOTE seed %0d, clk %0.4f ns, pclk %0.4f ns, hot tile %0d", seed, period_ns, pclk_period_ns, hot_tile);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(0.3 + 0.1 * real'(seed % 40));
        forever begin
          pclk = ~pclk;
          #(pclk_period_ns / 2.0);
        end
      end
    join_none

    limit_ns = 60000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: still running after %0.0f ns", limit_ns));
        finish_bench();
      end
    join_none

    power_up();
    if (test_name == "age_span") begin
      age_span_round();
    end else if (test_name != "") begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      hand_round();
      single_core_round();
      for (int r = 0; r < ROUNDS; r++) random_round(r);
      ticket_ahead_round(0);
      ticket_ahead_round(urange(1, 13));
      for (int k = 0; k < 12; k++) old_head_round(k);
      age_span_round();
    end
    finish_bench();
  end

endmodule
