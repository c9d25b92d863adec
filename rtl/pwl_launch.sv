// Warp launcher with per-core queues in allocation order and the shared five-beat launch bus.
module pwl_launch (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           al_valid,
  input  logic [1:0]     al_core,
  input  logic [3:0]     al_core_slot,
  input  logic [7:0]     al_gran,
  input  logic [9:0]     al_base,
  input  logic [5:0]     al_count,
  input  logic [4:0]     al_buf_slot,
  output logic           wt_alloc_valid,
  output logic [4:0]     wt_alloc_slot,
  output logic [3:0]     wt_alloc_core_slot,
  output logic [7:0]     wt_alloc_gran,
  output logic [9:0]     wt_alloc_base,
  output logic [5:0]     wt_alloc_count,
  output logic           wt_link_valid,
  output logic [4:0]     wt_link_slot,
  output logic [4:0]     wt_link_next,
  output logic [4:0]     wt_follow_slot,
  input  logic [4:0]     wt_follow_next,
  output logic [4:0]     wt_read_slot,
  input  logic [3:0]     wt_read_core_slot,
  input  logic [7:0]     wt_read_gran,
  input  logic [9:0]     wt_read_base,
  input  logic [5:0]     wt_read_count,
  input  logic [5:0]     wt_read_prim,
  input  logic [5:0]     wt_read_tile,
  input  logic [5:0]     wt_read_ticket,
  input  logic [3:0]     wt_read_quads,
  input  logic [3:0]     lch_ready,
  output logic [3:0]     lch_valid,
  output logic [127:0]   lch_data,
  output logic           qb_rd_en,
  output logic [6:0]     qb_rd_row,
  input  logic [63:0]    qb_rd_even,
  input  logic [63:0]    qb_rd_odd,
  output logic [5:0]     tk_chk_tile,
  input  logic [4:0]     tk_chk_ticket,
  output logic           tk_launch_valid,
  output logic [5:0]     tk_launch_tile,
  output logic [4:0]     tk_launch_next,
  output logic           ws_free_valid,
  output logic [4:0]     ws_free_slot,
  output logic           warp_event
);

  localparam int CORES = 4;

  // Queue head: the fields that the choice needs, in flops
  typedef struct packed {
    logic [4:0] slot;
    logic [5:0] tile;
    logic [5:0] ticket;
    logic [3:0] quads;
  } head_t;

  // WARP RECORD WRITE
  assign wt_alloc_valid = al_valid;
  assign wt_alloc_slot = al_buf_slot;
  assign wt_alloc_core_slot = al_core_slot;
  assign wt_alloc_gran = al_gran;
  assign wt_alloc_base = al_base;
  assign wt_alloc_count = al_count;

  // CORE QUEUES
  // Each core's waiting warps form a list through the records' links. first_q is the
  // oldest warp not yet taken for the head, last_q the youngest.
  logic [4:0]  waiting_q [CORES];
  logic [4:0]  first_q [CORES];
  logic [4:0]  last_q [CORES];
  logic [4:0]  remain [CORES];
  logic [3:0]  head_valid_q;
  head_t       head_q [CORES];
  logic [3:0]  push;
  logic [3:0]  go;
  logic [3:0]  pop;
  logic [3:0]  reload;
  logic [3:0]  head_gclk;
  head_t       record_head;
  logic        load_desc_q;
  logic        pick;
  logic [1:0]  reload_core;
  logic [4:0]  read_index;

  // HEAD RELOAD
  // A head is loaded in two steps: its buffer slot is registered first, then its record is
  // read. A reload never starts in a pick cycle, so its read never meets the descriptor
  // read in the cycle after the pick.
  logic       reload_start;
  logic       reload_go;
  logic       reload_pending_q;
  logic [1:0] reload_core_q;
  logic [4:0] reload_slot_q;

  always_comb begin
    reload_start = 1'b0;
    reload_core = '0;
    for (int c = CORES - 1; c >= 0; c--) begin
      if (!head_valid_q[c] && waiting_q[c] != 5'd0 && !(reload_pending_q && reload_core_q == 2'(c))) begin
        reload_start = 1'b1;
        reload_core = 2'(c);
      end
    end
  end

  assign reload_go = reload_start & ~pick;
  assign wt_follow_slot = first_q[reload_core];

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending_q <= 1'b0;
    end else begin
      reload_pending_q <= reload_go;
    end
  end

  always_ff @(posedge clk) begin
    reload_core_q <= reload_core;
    reload_slot_q <= first_q[reload_core];
  end

  always_comb begin
    reload = '0;
    reload[reload_core_q] = reload_pending_q;
  end

  // LIST UPDATE
  // The link of the core's last warp is written only while another warp of that core is
  // still waiting after this cycle's reload, so a link is never read in its write cycle.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      push[c] = al_valid & (al_core == 2'(c));
      go[c] = reload_go & (reload_core == 2'(c));
      remain[c] = waiting_q[c] - 5'(go[c]);
    end
  end

  assign wt_link_valid = al_valid & (remain[al_core] != 5'd0);
  assign wt_link_slot = last_q[al_core];
  assign wt_link_next = al_buf_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CORES; c++) begin
        waiting_q[c] <= '0;
      end
      head_valid_q <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        waiting_q[c] <= remain[c] + 5'(push[c]);
        if (reload[c]) begin
          head_valid_q[c] <= 1'b1;
        end else if (pop[c]) begin
          head_valid_q[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (push[c]) begin
        last_q[c] <= al_buf_slot;
      end
      if (push[c] && remain[c] == 5'd0) begin
        first_q[c] <= al_buf_slot;
      end else if (go[c]) begin
        first_q[c] <= wt_follow_next;
      end
    end
  end

  // HEAD REGISTERS
  assign record_head.slot = reload_slot_q;
  assign record_head.tile = wt_read_tile;
  assign record_head.ticket = wt_read_ticket;
  assign record_head.quads = wt_read_quads;

  genvar core;
  generate
    for (core = 0; core < CORES; core++) begin : g_head
      pwl_clock_gate u_head_gate (
        .clk     (clk),
        .en      (reload[core]),
        .test_en (scan_en),
        .gclk    (head_gclk[core])
      );

      head_t value_q;

      always_ff @(posedge head_gclk[core]) begin
        value_q <= record_head;
      end

      assign head_q[core] = value_q;
    end
  endgenerate

  // ORDER CHECK
  // One order-table port checks the lowest unchecked head per cycle. A launch marks every
  // head of its tile in the cycle that the table advances, and that takes precedence,
  // because the port still reads the old ticket in that cycle.
  logic [3:0] head_known_q;
  logic [3:0] head_next_q;
  logic [3:0] check_select;
  logic [3:0] unknown;
  logic       launch_valid_q;
  logic [5:0] launch_tile_q;
  logic [5:0] launch_ticket_q;
  logic [5:0] launch_next;

  assign unknown = head_valid_q & ~head_known_q;
  assign check_select = unknown & (~unknown + 4'd1);
  assign launch_next = launch_ticket_q + 6'd1;

  always_comb begin
    tk_chk_tile = '0;
    for (int c = 0; c < CORES; c++) begin
      tk_chk_tile = tk_chk_tile | ({6{check_select[c]}} & head_q[c].tile);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_known_q <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (reload[c]) begin
          head_known_q[c] <= 1'b0;
        end else if (check_select[c] || (launch_valid_q && head_q[c].tile == launch_tile_q)) begin
          head_known_q[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (launch_valid_q && head_q[c].tile == launch_tile_q) begin
        head_next_q[c] <= head_q[c].ticket == launch_next;
      end else if (check_select[c]) begin
        head_next_q[c] <= head_q[c].ticket[4:0] == tk_chk_ticket;
      end
    end
  end

  // ALLOCATION ORDER
  // The core of every waiting warp, oldest first. A pick removes its core's first entry and
  // the entries behind it move up. A counted age would wrap, because a head can wait through
  // any number of allocations to other cores.
  localparam int WAITING = 32;

  logic [5:0]         order_count_q;
  logic [1:0]         order_core_q [WAITING];
  logic [WAITING-1:0] order_match [CORES];
  logic [WAITING-1:0] order_behind [CORES];
  logic [WAITING-1:0] order_shift;
  logic [1:0]         order_up [WAITING];
  logic [5:0]         order_tail;
  logic               older_q [CORES][CORES];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      for (int k = 0; k < WAITING; k++) begin
        order_match[c][k] = 6'(k) < order_count_q && order_core_q[k] == 2'(c);
      end
      order_behind[c][0] = order_match[c][0];
      for (int k = 1; k < WAITING; k++) begin
        order_behind[c][k] = order_behind[c][k - 1] | order_match[c][k];
      end
    end
  end

  always_comb begin
    order_shift = '0;
    for (int c = 0; c < CORES; c++) begin
      order_shift = order_shift | ({WAITING{pop[c]}} & order_behind[c]);
    end
  end

  always_comb begin
    for (int k = 0; k < WAITING - 1; k++) begin
      order_up[k] = order_core_q[k + 1];
    end
    order_up[WAITING - 1] = order_core_q[WAITING - 1];
  end

  assign order_tail = order_count_q - 6'(pick);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count_q <= '0;
    end else begin
      order_count_q <= order_tail + 6'(al_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WAITING; k++) begin
      if (al_valid && order_tail == 6'(k)) begin
        order_core_q[k] <= al_core;
      end else if (order_shift[k]) begin
        order_core_q[k] <= order_up[k];
      end
    end
  end

  // Head i is older than head j when core i's first entry lies ahead of core j's. The
  // registered order is one cycle late, which is safe because a head is reloaded at the
  // earliest two cycles after its core's list changes.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CORES; i++) begin
      for (int j = 0; j < CORES; j++) begin
        older_q[i][j] <= |(order_match[i] & ~order_behind[j]);
      end
    end
  end

  // WARP CHOICE
  // The bus takes the oldest head whose core was ready at the last edge and whose tile is
  // next. An unchecked head of a ready core may be next, so it holds off every younger
  // head until its check. Ready is taken from a register to keep the input port out of
  // the choice.
  logic [3:0] ready_q;
  logic       active_q;
  logic [3:0] candidate;
  logic [3:0] eligible;
  logic [3:0] winner;
  logic [1:0] winner_index;
  head_t      winner_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      ready_q <= lch_ready;
    end
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      candidate[c] = head_valid_q[c] & ready_q[c] & ~active_q & (~head_known_q[c] | head_next_q[c]);
      eligible[c] = candidate[c] & head_known_q[c];
    end
    for (int c = 0; c < CORES; c++) begin
      winner[c] = eligible[c];
      for (int j = 0; j < CORES; j++) begin
        if (j != c) begin
          winner[c] = winner[c] & (~candidate[j] | older_q[c][j]);
        end
      end
    end
  end

  assign pick = |winner;
  assign pop = winner;
  assign winner_index = {winner[3] | winner[2], winner[3] | winner[1]};

  always_comb begin
    winner_head = '0;
    for (int c = 0; c < CORES; c++) begin
      winner_head = winner_head | ({$bits(head_t){winner[c]}} & head_q[c]);
    end
  end

  // The launch ticket advances one cycle after the pick, which keeps the choice and the
  // ticket increment out of one path. The launched warp's ticket was the tile's launch
  // ticket, so the new value is that ticket plus one. Picks are at least seven cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid_q <= 1'b0;
    end else begin
      launch_valid_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    launch_tile_q <= winner_head.tile;
    launch_ticket_q <= winner_head.ticket;
  end

  assign tk_launch_valid = launch_valid_q;
  assign tk_launch_tile = launch_tile_q;
  assign tk_launch_next = launch_next[4:0];

  // ACTIVE WARP
  logic [1:0] active_core_q;
  logic [4:0] active_slot_q;
  logic [3:0] active_quads_q;
  logic [2:0] rows;

  assign rows = 3'((active_quads_q + 4'd1) >> 1);
  assign read_index = load_desc_q ? active_slot_q : reload_slot_q;
  assign wt_read_slot = read_index;

  always_ff @(posedge clk) begin
    if (pick) begin
      active_core_q <= winner_index;
      active_slot_q <= winner_head.slot;
      active_quads_q <= winner_head.quads;
    end
  end

  // QUAD BUFFER READ AHEAD
  // A row is read only when the previous read is sure to leave the register file output
  // this cycle, so the read never depends on lch_ready. The output holds between reads.
  logic         sram_valid_q;
  logic         next_valid_q;
  logic [127:0] next_data_q;
  logic [2:0]   read_row_q;
  logic         read_issue;
  logic         free_valid_q;
  logic [4:0]   free_slot_q;

  assign read_issue = active_q & (read_row_q < rows) & (~sram_valid_q | ~next_valid_q);
  assign qb_rd_en = read_issue;
  assign qb_rd_row = {active_slot_q, read_row_q[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= read_issue & (read_row_q + 3'd1 == rows);
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q <= active_slot_q;
  end

  assign ws_free_valid = free_valid_q;
  assign ws_free_slot = free_slot_q;

  // BEATS
  logic [3:0]   valid_q;
  logic [127:0] data_q;
  logic [2:0]   beat_q;
  logic         transfer;
  logic         last_beat;
  logic [2:0]   next_beat;
  logic         row_present;
  logic [127:0] row_data;
  logic         keep_even;
  logic         keep_odd;
  logic [127:0] beat_data;
  logic [127:0] descriptor;
  logic [7:0]   quad_mask;
  logic         take_row;
  logic         next_to_bus;
  logic         next_fill;
  logic         data_load;
  logic         data_gclk;

  assign transfer = |(valid_q & lch_ready);
  assign last_beat = beat_q == 3'd4;
  assign next_beat = beat_q + 3'd1;
  assign row_present = next_beat <= rows;
  assign row_data = next_valid_q ? next_data_q : {qb_rd_odd, qb_rd_even};
  assign keep_even = {next_beat, 1'b0} - 4'd2 < active_quads_q;
  assign keep_odd = {next_beat, 1'b0} - 4'd1 < active_quads_q;
  assign beat_data = {keep_odd ? row_data[127:64] : 64'd0, keep_even ? row_data[63:0] : 64'd0};

  assign quad_mask = 8'hFF >> (4'd8 - wt_read_quads);
  assign descriptor = {70'd0, wt_read_ticket, wt_read_prim, quad_mask, wt_read_quads,
                       wt_read_tile, wt_read_count, wt_read_base, wt_read_gran,
                       wt_read_core_slot};

  assign take_row = transfer & ~last_beat & row_present;
  assign next_to_bus = take_row & next_valid_q;
  assign next_fill = sram_valid_q & (next_valid_q ? next_to_bus : ~take_row);
  assign data_load = load_desc_q | (transfer & ~last_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      load_desc_q <= 1'b0;
      valid_q <= '0;
      beat_q <= '0;
      read_row_q <= '0;
      sram_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      load_desc_q <= pick;
      if (pick) begin
        active_q <= 1'b1;
        read_row_q <= '0;
      end else begin
        if (transfer && last_beat) begin
          active_q <= 1'b0;
        end
        if (read_issue) begin
          read_row_q <= read_row_q + 3'd1;
        end
      end
      if (load_desc_q) begin
        valid_q <= 4'b0001 << active_core_q;
        beat_q <= '0;
      end else if (transfer) begin
        if (last_beat) begin
          valid_q <= '0;
        end else begin
          beat_q <= next_beat;
        end
      end
      sram_valid_q <= read_issue | (sram_valid_q & ~(take_row & ~next_valid_q) & ~next_fill);
      next_valid_q <= next_fill | (next_valid_q & ~next_to_bus);
    end
  end

  pwl_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= load_desc_q ? descriptor : beat_data;
  end

  // The next row takes a load enable, not a clock gate. Its load depends on lch_ready,
  // which arrives 625 ps into the cycle, and a gate's enable must settle before the
  // gate's own clock, which comes well ahead of the registers' mean arrival.
  always_ff @(posedge clk) begin
    if (next_fill) begin
      next_data_q <= {qb_rd_odd, qb_rd_even};
    end
  end

  // WARP EVENT
  // Registered here because lch_ready arrives late from the east pins and the counter
  // sits far away.
  logic event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 1'b0;
    end else begin
      event_q <= transfer & (beat_q == 3'd0);
    end
  end

  assign lch_valid = valid_q;
  assign lch_data = data_q;
  assign warp_event = event_q;

endmodule
