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
  input  logic [5:0]     al_tile,
  input  logic [5:0]     al_ticket,
  input  logic [3:0]     al_quads,
  input  logic [5:0]     al_prim,
  input  logic [4:0]     al_buf_slot,
  input  logic [3:0]     lch_ready,
  output logic [3:0]     lch_valid,
  output logic [127:0]   lch_data,
  output logic           qb_rd_en,
  output logic [6:0]     qb_rd_row,
  input  logic [63:0]    qb_rd_even,
  input  logic [63:0]    qb_rd_odd,
  output logic [4*6-1:0] tk_chk_tile,
  input  logic [4*6-1:0] tk_chk_ticket,
  output logic           tk_launch_valid,
  output logic [5:0]     tk_launch_tile,
  output logic           ws_free_valid,
  output logic [4:0]     ws_free_slot,
  output logic           warp_event
);

  localparam int CORES = 4;
  localparam int DEPTH = 16;
  localparam int BUF_SLOTS = 32;

  // Warp record, kept per buffer slot from allocation to launch
  typedef struct packed {
    logic [3:0] core_slot;
    logic [7:0] gran;
    logic [9:0] base;
    logic [5:0] count;
    logic [5:0] prim;
    logic [5:0] tile;
    logic [5:0] ticket;
    logic [3:0] quads;
    logic [5:0] age;
  } warp_t;

  // Queue head: the fields that the choice needs, in flops
  typedef struct packed {
    logic [4:0] slot;
    logic [5:0] tile;
    logic [5:0] ticket;
    logic [3:0] quads;
    logic [5:0] age;
  } head_t;

  // ALLOCATION AGE
  // At most 32 warps wait in the queues (one per buffer slot), so a six-bit age compares
  // correctly modulo 64.
  logic [5:0] age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_q <= '0;
    end else if (al_valid) begin
      age_q <= age_q + 6'd1;
    end
  end

  // WARP TABLE
  warp_t                record_q [BUF_SLOTS];
  warp_t                record_in;
  logic [BUF_SLOTS-1:0] record_gclk;
  logic [4:0]           read_index;
  warp_t                record_out;

  assign record_in.core_slot = al_core_slot;
  assign record_in.gran = al_gran;
  assign record_in.base = al_base;
  assign record_in.count = al_count;
  assign record_in.prim = al_prim;
  assign record_in.tile = al_tile;
  assign record_in.ticket = al_ticket;
  assign record_in.quads = al_quads;
  assign record_in.age = age_q;

  genvar slot;
  generate
    for (slot = 0; slot < BUF_SLOTS; slot++) begin : g_record
      pwl_clock_gate u_record_gate (
        .clk     (clk),
        .en      (al_valid && al_buf_slot == 5'(slot)),
        .test_en (scan_en),
        .gclk    (record_gclk[slot])
      );

      warp_t value_q;

      always_ff @(posedge record_gclk[slot]) begin
        value_q <= record_in;
      end

      assign record_q[slot] = value_q;
    end
  endgenerate

  assign record_out = record_q[read_index];

  // CORE QUEUES
  logic [4:0]  entry_q [CORES][DEPTH];
  logic [3:0]  write_ptr_q [CORES];
  logic [3:0]  read_ptr_q [CORES];
  logic [4:0]  used_q [CORES];
  logic [3:0]  head_valid_q;
  head_t       head_q [CORES];
  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  bypass;
  logic [3:0]  reload;
  logic [3:0]  head_load;
  logic [3:0]  head_gclk;
  head_t       head_in [CORES];
  head_t       al_head;
  logic        load_desc_q;
  logic        pick;
  logic [1:0]  reload_core;
  logic [4:0]  reload_slot;

  assign al_head.slot = al_buf_slot;
  assign al_head.tile = al_tile;
  assign al_head.ticket = al_ticket;
  assign al_head.quads = al_quads;
  assign al_head.age = age_q;

  // HEAD RELOAD
  // A head that was popped reloads in two steps: its buffer slot is registered first, then
  // its record is read. A reload never starts in a pick cycle, so its read never meets the
  // descriptor read in the cycle after the pick.
  logic       reload_start;
  logic       reload_pending_q;
  logic [1:0] reload_core_q;
  logic [4:0] reload_slot_q;

  always_comb begin
    reload_start = 1'b0;
    reload_core = '0;
    for (int c = CORES - 1; c >= 0; c--) begin
      if (!head_valid_q[c] && used_q[c] != 5'd0 && !(reload_pending_q && reload_core_q == 2'(c))) begin
        reload_start = 1'b1;
        reload_core = 2'(c);
      end
    end
  end

  assign reload_slot = entry_q[reload_core][read_ptr_q[reload_core]];

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending_q <= 1'b0;
    end else begin
      reload_pending_q <= reload_start & ~pick;
    end
  end

  always_ff @(posedge clk) begin
    reload_core_q <= reload_core;
    reload_slot_q <= reload_slot;
  end

  always_comb begin
    reload = '0;
    reload[reload_core_q] = reload_pending_q;
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      push[c] = al_valid & (al_core == 2'(c));
      bypass[c] = push[c] & (used_q[c] == 5'd0);
      head_load[c] = bypass[c] | reload[c];
      if (bypass[c]) begin
        head_in[c] = al_head;
      end else begin
        head_in[c].slot = reload_slot_q;
        head_in[c].tile = record_out.tile;
        head_in[c].ticket = record_out.ticket;
        head_in[c].quads = record_out.quads;
        head_in[c].age = record_out.age;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CORES; c++) begin
        write_ptr_q[c] <= '0;
        read_ptr_q[c] <= '0;
        used_q[c] <= '0;
      end
      head_valid_q <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (push[c]) begin
          write_ptr_q[c] <= write_ptr_q[c] + 4'd1;
        end
        if (pop[c]) begin
          read_ptr_q[c] <= read_ptr_q[c] + 4'd1;
        end
        used_q[c] <= used_q[c] + 5'(push[c]) - 5'(pop[c]);
        if (head_load[c]) begin
          head_valid_q[c] <= 1'b1;
        end else if (pop[c]) begin
          head_valid_q[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push[c] && write_ptr_q[c] == 4'(e)) begin
          entry_q[c][e] <= al_buf_slot;
        end
      end
    end
  end

  genvar core;
  generate
    for (core = 0; core < CORES; core++) begin : g_head
      pwl_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load[core]),
        .test_en (scan_en),
        .gclk    (head_gclk[core])
      );

      head_t value_q;

      always_ff @(posedge head_gclk[core]) begin
        value_q <= head_in[core];
      end

      assign head_q[core] = value_q;

      assign tk_chk_tile[core*6 +: 6] = head_q[core].tile;
    end
  endgenerate

  // WARP CHOICE
  // The bus takes the oldest head whose core was ready at the last edge and whose tile is
  // next. Ready is taken from a register to keep the input port out of the choice.
  logic [3:0] ready_q;
  logic       active_q;
  logic [3:0] eligible;
  logic       older [CORES][CORES];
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
      eligible[c] = head_valid_q[c] & ready_q[c] & ~active_q &
                    (head_q[c].ticket == tk_chk_ticket[c*6 +: 6]);
    end
    for (int i = 0; i < CORES; i++) begin
      for (int j = 0; j < CORES; j++) begin
        older[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < CORES; i++) begin
      for (int j = i + 1; j < CORES; j++) begin
        older[i][j] = head_q[i].age - head_q[j].age >= 6'd32;
        older[j][i] = ~older[i][j];
      end
    end
    for (int c = 0; c < CORES; c++) begin
      winner[c] = eligible[c];
      for (int j = 0; j < CORES; j++) begin
        if (j != c) begin
          winner[c] = winner[c] & (~eligible[j] | older[c][j]);
        end
      end
    end
  end

  assign pick = |eligible;
  assign pop = winner;
  assign winner_index = {winner[3] | winner[2], winner[3] | winner[1]};

  always_comb begin
    winner_head = '0;
    for (int c = 0; c < CORES; c++) begin
      winner_head = winner_head | ({$bits(head_t){winner[c]}} & head_q[c]);
    end
  end

  // The launch ticket advances one cycle after the pick, which keeps the choice and the
  // ticket increment out of one path. Picks are at least seven cycles apart.
  logic       launch_valid_q;
  logic [5:0] launch_tile_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid_q <= 1'b0;
    end else begin
      launch_valid_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    launch_tile_q <= winner_head.tile;
  end

  assign tk_launch_valid = launch_valid_q;
  assign tk_launch_tile = launch_tile_q;

  // ACTIVE WARP
  logic [1:0] active_core_q;
  logic [4:0] active_slot_q;
  logic [3:0] active_quads_q;
  logic [2:0] rows;

  assign rows = 3'((active_quads_q + 4'd1) >> 1);
  assign read_index = load_desc_q ? active_slot_q : reload_slot_q;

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
  logic         next_gclk;

  assign transfer = |(valid_q & lch_ready);
  assign last_beat = beat_q == 3'd4;
  assign next_beat = beat_q + 3'd1;
  assign row_present = next_beat <= rows;
  assign row_data = next_valid_q ? next_data_q : {qb_rd_odd, qb_rd_even};
  assign keep_even = {next_beat, 1'b0} - 4'd2 < active_quads_q;
  assign keep_odd = {next_beat, 1'b0} - 4'd1 < active_quads_q;
  assign beat_data = {keep_odd ? row_data[127:64] : 64'd0, keep_even ? row_data[63:0] : 64'd0};

  assign quad_mask = 8'hFF >> (4'd8 - record_out.quads);
  assign descriptor = {70'd0, record_out.ticket, record_out.prim, quad_mask, record_out.quads,
                       record_out.tile, record_out.count, record_out.base, record_out.gran,
                       record_out.core_slot};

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

  pwl_clock_gate u_next_gate (
    .clk     (clk),
    .en      (next_fill),
    .test_en (scan_en),
    .gclk    (next_gclk)
  );

  always_ff @(posedge next_gclk) begin
    next_data_q <= {qb_rd_odd, qb_rd_even};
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
