// Launch choice invariant with the lemmas that make it inductive, bound into pwl_launch.
module pwl_launch_props (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        al_valid,
  input logic [1:0]  al_core,
  input logic        active_q,
  input logic        load_desc_q,
  input logic        launch_valid_q,
  input logic [3:0]  valid_q,
  input logic [2:0]  beat_q,
  input logic        pick,
  input logic [3:0]  head_valid_q,
  input logic [3:0]  head_known_q,
  input logic        older_q [4][4],
  input logic [5:0]  order_count_q,
  input logic [5:0]  order_tail,
  input logic [31:0] order_match [4],
  input logic [31:0] order_behind [4],
  input logic [4:0]  waiting_q [4],
  input logic        reload_pending_q,
  input logic [1:0]  reload_core_q
);

  logic init_q = 1'b1;
  always_ff @(posedge clk) init_q <= 1'b0;

  // CYCLES SINCE THE LAST PICK
  // Ghost counter, 1 in the cycle after a pick, saturating at 7.
  logic [2:0] age_q;
  always_ff @(posedge clk) begin
    if (rst) age_q <= 3'd7;
    else if (pick) age_q <= 3'd1;
    else if (age_q != 3'd7) age_q <= age_q + 3'd1;
  end

  // ASSUMPTIONS
  always_comb begin
    if (init_q) assume (rst);
    assume (!scan_en);
    // The allocated warp holds a quad-buffer slot besides every listed warp, and a picked
    // warp keeps its slot until ws_free_valid, after the pick cycle. Allowing an allocation
    // at 32 listed warps in a pick cycle would wrap waiting_q.
    if (al_valid) assume (order_count_q <= 6'd31);
  end

  // CORE STATES
  // Core states: E empty, N needs reload, P reload pending, U head unchecked, L head checked.
  logic [3:0] st_p, st_n, st_e, st_u, st_l, has;
  logic [5:0] listed [4];
  logic       o [4][4];       // o[j][c]: an entry of j lies ahead of c's first entry
  logic       inv [4][4];     // inversion: j older than c, c further on than j
  logic [3:0] late;
  logic [2:0] n_count, ne_count;
  logic [2:0] ne_below [4];
  logic       bad;
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      st_p[c] = reload_pending_q && reload_core_q == 2'(c);
      st_u[c] = head_valid_q[c] && !head_known_q[c];
      st_l[c] = head_valid_q[c] && head_known_q[c];
      st_n[c] = !head_valid_q[c] && !st_p[c] && waiting_q[c] != 5'd0;
      st_e[c] = !head_valid_q[c] && !st_p[c] && waiting_q[c] == 5'd0;
      has[c] = !st_e[c];
      listed[c] = 6'($countones(order_match[c]));
    end
    n_count = 3'($countones(st_n));
    ne_count = 3'($countones(st_n | st_e));
    for (int j = 0; j < 4; j++) begin
      ne_below[j] = 3'd0;
      for (int i = 0; i < 4; i++)
        if (i < j && (st_n[i] || st_e[i])) ne_below[j] = ne_below[j] + 3'd1;
    end
    for (int j = 0; j < 4; j++) begin
      late[j] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        o[j][c] = |(order_match[j] & ~order_behind[c]);
        inv[j][c] = (j != c) && has[c] && o[j][c] &&
                    ((st_n[j] && (st_p[c] || st_u[c] || st_l[c] || (st_n[c] && c < j))) ||
                     (st_p[j] && (st_u[c] || st_l[c])) ||
                     (st_u[j] && st_l[c]));
        if (inv[j][c]) late[j] = 1'b1;
      end
    end
    bad = 1'b0;
    for (int j = 0; j < 4; j++)
      for (int c = 0; c < 4; c++)
        if (j != c && head_valid_q[j] && !head_known_q[j] && head_valid_q[c] && head_known_q[c] && older_q[j][c])
          bad = 1'b1;
  end

  // MAIN INVARIANT
  // On a free bus no unchecked head is older than a checked one.
  always_comb begin
    if (!init_q) begin
`ifdef SEL
      if (`SEL == 6) unchecked_not_older: assert (active_q || !bad);
`else
      unchecked_not_older: assert (active_q || !bad);
`endif
    end
  end

  // LEMMAS
  // With SEL set, only group SEL is asserted, and every group and the main invariant are
  // assumed to have held in the previous cycle. Proving each group so is simultaneous
  // induction over all of them, and one solver call per group stays small.
  logic [7:0]  g_bus;
  logic [8:0]  g_cnt;
  logic        g_backlog;
  logic [11:0] g_late;
  logic [15:0] g_older;
  logic        g_main;
  always_comb begin
    g_bus[0] = age_q != 3'd0;
    g_bus[1] = active_q || age_q == 3'd7;
    g_bus[2] = active_q || (valid_q == 4'd0 && !load_desc_q);
    g_bus[3] = !active_q || (load_desc_q == (age_q == 3'd1));
    g_bus[4] = !load_desc_q || valid_q == 4'd0;
    g_bus[5] = !active_q || age_q == 3'd1 || (valid_q != 4'd0 && {1'b0, beat_q} + 4'd2 <= {1'b0, age_q});
    g_bus[6] = $countones(valid_q) <= 1;
    g_bus[7] = beat_q <= 3'd4;
    g_cnt[0] = order_count_q <= 6'd32;
    for (int c = 0; c < 4; c++) begin
      g_cnt[1 + c] = listed[c] == 6'(waiting_q[c]) + 6'(head_valid_q[c]) + 6'(st_p[c]);
      g_cnt[5 + c] = !(st_p[c] && head_valid_q[c]);
    end
    g_backlog = n_count <= 3'd1 || 4'(age_q) + 4'(ne_count) <= 4'd5;
    for (int j = 0; j < 4; j++) begin
      g_late[3*j]     = !(late[j] && st_n[j]) || 4'(age_q) + 4'(ne_below[j]) <= 4'd4;
      g_late[3*j + 1] = !(late[j] && st_p[j]) || age_q <= 3'd5;
      g_late[3*j + 2] = (!(late[j] && st_u[j]) || age_q <= 3'd6) && $countones(st_u) <= 1;
    end
    for (int j = 0; j < 4; j++)
      for (int c = 0; c < 4; c++)
        g_older[4*j + c] = j == c || !(head_valid_q[j] && head_valid_q[c]) || older_q[j][c] == o[j][c];
    g_main = active_q || !bad;
  end

  logic ok_q;
  always_ff @(posedge clk) ok_q <= init_q || (&g_bus && &g_cnt && g_backlog && &g_late && &g_older && g_main);

  always_comb begin
    if (!init_q) begin
`ifdef SEL
      assume (ok_q);
      if (`SEL == 1) assert (&g_bus);
      if (`SEL == 7) assert (g_cnt[1]);
      if (`SEL == 8) assert (g_cnt[2]);
      if (`SEL == 9) assert (g_cnt[3]);
      if (`SEL == 10) assert (g_cnt[4]);
      if (`SEL == 11) assert (g_cnt[0] && &g_cnt[8:5]);
      if (`SEL == 3) assert (g_backlog);
      if (`SEL == 4) assert (&g_late);
      if (`SEL == 5) assert (&g_older);
`elsif MAIN_ONLY
`else
      assert (&g_bus);
      assert (&g_cnt);
      assert (g_backlog);
      assert (&g_late);
      assert (&g_older);
`endif
    end
  end
`ifdef COVERS
  // REACHABILITY
  always_comb begin
    if (!init_q) begin
      cov_pick: cover (pick);
      cov_free_u_and_l: cover (!active_q && st_u != 4'd0 && st_l != 4'd0);
      cov_three_n: cover (n_count == 3'd3);
      cov_late_n_age4: cover (|(late & st_n) && age_q == 3'd4);
      cov_late_u_age6: cover (|(late & st_u) && age_q == 3'd6);
      cov_late_u_age6_free_next: cover (|(late & st_u) && age_q == 3'd6 && valid_q != 4'd0 && beat_q == 3'd4);
    end
  end
`endif
endmodule

bind pwl_launch pwl_launch_props u_props (.*);
