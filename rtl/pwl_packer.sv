// Quad packer building warps of one primitive and one tile, with the closed-warp queue.
module pwl_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        q_valid,
  input  logic [63:0] q_data,
  output logic        q_ready,
  output logic        qb_wr_en,
  output logic        qb_wr_odd,
  output logic [6:0]  qb_wr_row,
  output logic [63:0] qb_wr_data,
  input  logic        ws_free_valid,
  input  logic [4:0]  ws_free_slot,
  output logic        tk_issue_valid,
  output logic [5:0]  tk_issue_tile,
  input  logic [5:0]  tk_issue_ticket,
  output logic        warp_close_valid,
  output logic [5:0]  warp_close_prim,
  output logic        prim_packed_valid,
  output logic [5:0]  prim_packed_slot,
  output logic        wt_close_valid,
  output logic [4:0]  wt_close_slot,
  output logic [5:0]  wt_close_prim,
  output logic [5:0]  wt_close_tile,
  output logic [5:0]  wt_close_ticket,
  output logic [3:0]  wt_close_quads,
  output logic [4:0]  wt_prim_slot,
  input  logic [5:0]  wt_prim,
  output logic        cw_valid,
  output logic [4:0]  cw_slot,
  output logic [5:0]  cw_prim,
  input  logic        cw_ready
);

  localparam int SLOTS = 32;

  // Close event: close flag, packed flag, buffer slot, primitive, tile, quad count
  typedef struct packed {
    logic       close;
    logic       packed_prim;
    logic [4:0] slot;
    logic [5:0] prim;
    logic [5:0] tile;
    logic [3:0] count;
  } close_event_t;

  logic [5:0]         prim_slot_q;
  logic               open_valid_q;
  logic [4:0]         open_slot_q;
  logic [5:0]         open_tile_q;
  logic [2:0]         open_count_q;
  logic [SLOTS-1:0]   free_q;
  logic [1:0]         event_valid_q;
  close_event_t       event_q [2];

  // QUAD DECODE
  logic       take;
  logic       covered;
  logic [5:0] tile;
  logic       eop;
  logic       tile_change;
  logic       new_warp;
  logic [4:0] free_slot;
  logic [4:0] write_slot;
  logic [2:0] quad_index;
  logic [3:0] count_after;
  logic       close_full;
  logic       close_end;
  logic       push_change;
  logic       push_end;
  close_event_t change_event;
  close_event_t end_event;

  assign covered = |q_data[15:0];
  assign tile = q_data[49:44];
  assign eop = q_data[50];

  // Every quad waits for a free buffer slot, also one that joins the open warp.
  assign q_ready = |free_q;
  assign take = q_valid & q_ready;

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free_q[i]) begin
        free_slot = 5'(i);
      end
    end
  end

  assign tile_change = open_valid_q & covered & (tile != open_tile_q);
  assign new_warp = covered & (~open_valid_q | tile_change);
  assign write_slot = new_warp ? free_slot : open_slot_q;
  assign quad_index = new_warp ? 3'd0 : open_count_q;
  assign count_after = {1'b0, quad_index} + 4'd1;
  assign close_full = covered & count_after[3];
  assign close_end = eop & (covered | open_valid_q);

  // QUAD BUFFER WRITE
  assign qb_wr_en = take & covered;
  assign qb_wr_odd = quad_index[0];
  assign qb_wr_row = {write_slot, quad_index[2:1]};
  assign qb_wr_data = q_data;

  // CLOSE EVENTS
  // A covered quad with eop whose tile differs from the open warp closes two warps at
  // once, so events pass through a two-entry queue drained one per cycle. Each cycle adds
  // at most one entry beyond the warps it closes, which bounds the queue at two.
  assign push_change = take & tile_change;
  assign push_end = take & (close_full | eop);

  assign change_event.close = 1'b1;
  assign change_event.packed_prim = 1'b0;
  assign change_event.slot = open_slot_q;
  assign change_event.prim = prim_slot_q;
  assign change_event.tile = open_tile_q;
  assign change_event.count = {1'b0, open_count_q};

  assign end_event.close = close_full | close_end;
  assign end_event.packed_prim = eop;
  assign end_event.slot = covered ? write_slot : open_slot_q;
  assign end_event.prim = prim_slot_q;
  assign end_event.tile = covered ? tile : open_tile_q;
  assign end_event.count = covered ? count_after : {1'b0, open_count_q};

  // PACKER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      prim_slot_q <= '0;
      open_valid_q <= 1'b0;
      free_q <= '1;
    end else begin
      if (take) begin
        prim_slot_q <= prim_slot_q + 6'(eop);
        open_valid_q <= (covered | open_valid_q) & ~(close_full | close_end);
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (ws_free_valid && ws_free_slot == 5'(i)) begin
          free_q[i] <= 1'b1;
        end else if (take && new_warp && free_slot == 5'(i)) begin
          free_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && covered) begin
      open_slot_q <= write_slot;
      open_tile_q <= tile;
      open_count_q <= count_after[2:0];
    end
  end

  // EVENT QUEUE
  logic remain;

  assign remain = event_valid_q[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= '0;
    end else begin
      event_valid_q[0] <= remain | push_change | push_end;
      event_valid_q[1] <= remain ? (push_change | push_end) : (push_change & push_end);
    end
  end

  always_ff @(posedge clk) begin
    if (remain) begin
      event_q[0] <= event_q[1];
    end else if (push_change) begin
      event_q[0] <= change_event;
    end else begin
      event_q[0] <= end_event;
    end
    if (remain && push_change) begin
      event_q[1] <= change_event;
    end else begin
      event_q[1] <= end_event;
    end
  end

  // EVENT ISSUE
  logic push;

  assign push = event_valid_q[0] & event_q[0].close;
  assign tk_issue_valid = push;
  assign tk_issue_tile = event_q[0].tile;
  assign warp_close_valid = push;
  assign warp_close_prim = event_q[0].prim;
  assign prim_packed_valid = event_valid_q[0] & event_q[0].packed_prim;
  assign prim_packed_slot = event_q[0].prim;

  // The closing warp's fields go to its record, and the queue keeps only its slot.
  assign wt_close_valid = push;
  assign wt_close_slot = event_q[0].slot;
  assign wt_close_prim = event_q[0].prim;
  assign wt_close_tile = event_q[0].tile;
  assign wt_close_ticket = tk_issue_ticket;
  assign wt_close_quads = event_q[0].count;

  // CLOSED-WARP QUEUE
  // The head is a registered copy of the oldest entry, with its primitive read from the
  // record. Every queued warp holds a buffer slot, so the 32 entries never overflow.
  logic [4:0]       entry_q [SLOTS];
  logic [4:0]       write_ptr_q;
  logic [4:0]       read_ptr_q;
  logic [5:0]       used_q;
  logic             head_valid_q;
  logic [4:0]       head_slot_q;
  logic [5:0]       head_prim_q;
  logic             pop;
  logic [4:0]       next_ptr;
  logic [5:0]       used_next;
  logic             head_load;
  logic             head_from_queue;
  logic             head_gclk;
  logic [SLOTS-1:0] entry_gclk;

  assign pop = head_valid_q & cw_ready;
  assign next_ptr = read_ptr_q + 5'd1;
  // Both counts are formed before the late pop and then selected.
  logic [5:0] used_stay;
  logic [5:0] used_popped;

  assign used_stay = used_q + 6'(push);
  assign used_popped = used_stay - 6'd1;
  assign used_next = pop ? used_popped : used_stay;
  assign head_load = pop | (push & ~head_valid_q);
  assign head_from_queue = pop && used_q >= 6'd2;
  assign wt_prim_slot = entry_q[next_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      used_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 5'd1;
      end
      if (pop) begin
        read_ptr_q <= next_ptr;
      end
      used_q <= used_next;
      head_valid_q <= pop ? (used_popped != 6'd0) : (used_stay != 6'd0);
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot++) begin : g_entry
      pwl_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (push && write_ptr_q == 5'(slot)),
        .test_en (scan_en),
        .gclk    (entry_gclk[slot])
      );

      logic [4:0] value_q;

      always_ff @(posedge entry_gclk[slot]) begin
        value_q <= event_q[0].slot;
      end

      assign entry_q[slot] = value_q;
    end
  endgenerate

  pwl_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_slot_q <= head_from_queue ? entry_q[next_ptr] : event_q[0].slot;
    head_prim_q <= head_from_queue ? wt_prim : event_q[0].prim;
  end

  assign cw_valid = head_valid_q;
  assign cw_slot = head_slot_q;
  assign cw_prim = head_prim_q;

endmodule
