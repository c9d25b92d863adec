// Warp allocator reserving register granules and a warp slot on one of four shader cores.
module pwl_allocator (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          cw_valid,
  input  logic [4:0]    cw_slot,
  input  logic [5:0]    cw_prim,
  output logic          cw_ready,
  output logic [5:0]    prim_q_slot,
  input  logic          prim_q_done,
  input  logic [9:0]    prim_q_base,
  input  logic [5:0]    prim_q_count,
  input  logic          cfg_enable,
  input  logic [3:0]    cfg_core_mask,
  input  logic [7:0]    cfg_gran_warp,
  input  logic [8:0]    cfg_gran_core,
  input  logic          cfg_gran_load,
  output logic          any_reserved,
  input  logic [3:0]    rel_valid,
  input  logic [15:0]   rel_slot,
  output logic [3:0]    rel_dec_valid,
  output logic [4*6-1:0] rel_dec_slot,
  output logic [3:0]    rel_err,
  output logic          al_valid,
  output logic [1:0]    al_core,
  output logic [3:0]    al_core_slot,
  output logic [7:0]    al_gran,
  output logic [9:0]    al_base,
  output logic [5:0]    al_count,
  output logic [4:0]    al_buf_slot
);

  localparam int CORES = 4;
  localparam int WARP_SLOTS = 16;

  // CORE STATE
  logic [8:0]            free_gran_q [CORES];
  logic [WARP_SLOTS-1:0] free_slot_q [CORES];
  logic [7:0]            slot_gran_q [CORES][WARP_SLOTS];
  logic [5:0]            slot_prim_q [CORES][WARP_SLOTS];

  // CONFIGURATION COPY
  // Local copies keep the configuration wires out of the single-cycle decision path.
  logic       enable_q;
  logic [3:0] mask_q;
  logic [7:0] gran_warp_q;
  logic       load_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      mask_q <= 4'hF;
      gran_warp_q <= 8'd8;
      load_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      mask_q <= cfg_core_mask;
      gran_warp_q <= cfg_gran_warp;
      load_q <= cfg_gran_load;
    end
  end

  // RELEASE PORT REGISTERS
  logic [3:0]  rel_valid_q;
  logic [15:0] rel_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid_q <= '0;
    end else begin
      rel_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_slot_q <= rel_slot;
  end

  // RELEASE LOOKUP
  logic [3:0]            rel_hit;
  logic [3:0]            rel_miss;
  logic [7:0]            rel_gran [CORES];
  logic [5:0]            rel_prim [CORES];
  logic [WARP_SLOTS-1:0] rel_clear [CORES];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      rel_hit[c] = rel_valid_q[c] & ~free_slot_q[c][rel_slot_q[c*4 +: 4]];
      rel_miss[c] = rel_valid_q[c] & free_slot_q[c][rel_slot_q[c*4 +: 4]];
      rel_gran[c] = rel_hit[c] ? slot_gran_q[c][rel_slot_q[c*4 +: 4]] : 8'd0;
      rel_prim[c] = slot_prim_q[c][rel_slot_q[c*4 +: 4]];
      rel_clear[c] = '0;
      rel_clear[c][rel_slot_q[c*4 +: 4]] = rel_hit[c];
    end
  end

  // FIT CHECK
  logic [3:0] fit;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      fit[c] = mask_q[c] & (|free_slot_q[c]) & (free_gran_q[c] >= {1'b0, gran_warp_q});
    end
  end

  // CORE CHOICE
  // Six pairwise compares feed one AND-OR level, so the choice stays flat. Core i beats
  // core j when it has more free granules, or as many and the lower index.
  logic       beats [CORES][CORES];
  logic [3:0] win;

  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      for (int j = 0; j < CORES; j++) begin
        beats[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < CORES; i++) begin
      for (int j = i + 1; j < CORES; j++) begin
        beats[i][j] = free_gran_q[i] >= free_gran_q[j];
        beats[j][i] = ~beats[i][j];
      end
    end
    for (int c = 0; c < CORES; c++) begin
      win[c] = fit[c];
      for (int j = 0; j < CORES; j++) begin
        if (j != c) begin
          win[c] = win[c] & (~fit[j] | beats[c][j]);
        end
      end
    end
  end

  // LOWEST FREE SLOT
  logic [WARP_SLOTS-1:0] first_free [CORES];
  logic [3:0]            first_index [CORES];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      first_free[c] = free_slot_q[c] & (~free_slot_q[c] + 16'd1);
      first_index[c] = '0;
      for (int s = 0; s < WARP_SLOTS; s++) begin
        if (first_free[c][s]) begin
          first_index[c] = first_index[c] | 4'(s);
        end
      end
    end
  end

  // DECISION
  // A granule load blocks decisions in its pulse cycle and in the cycle that applies it.
  logic       alloc;
  logic [3:0] grant;
  logic [1:0] win_index;
  logic [3:0] win_slot;

  assign alloc = cw_valid & prim_q_done & enable_q & (|fit) & ~cfg_gran_load & ~load_q;
  assign grant = win & {CORES{alloc}};
  assign cw_ready = alloc;
  assign prim_q_slot = cw_prim;

  assign win_index = {win[3] | win[2], win[3] | win[1]};
  assign win_slot = ({4{win[0]}} & first_index[0]) | ({4{win[1]}} & first_index[1]) |
                    ({4{win[2]}} & first_index[2]) | ({4{win[3]}} & first_index[3]);

  // COUNTER UPDATE
  // Both granule results are formed ahead of the decision, which then only selects.
  logic [8:0] gran_kept [CORES];
  logic [8:0] gran_taken [CORES];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      gran_kept[c] = free_gran_q[c] + {1'b0, rel_gran[c]};
      gran_taken[c] = gran_kept[c] - {1'b0, gran_warp_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CORES; c++) begin
        free_gran_q[c] <= 9'd128;
        free_slot_q[c] <= '1;
      end
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (load_q) begin
          free_gran_q[c] <= cfg_gran_core;
        end else begin
          free_gran_q[c] <= grant[c] ? gran_taken[c] : gran_kept[c];
        end
        free_slot_q[c] <= (free_slot_q[c] | rel_clear[c]) & ~(grant[c] ? first_free[c] : 16'd0);
      end
    end
  end

  // Every core's lowest free slot takes the head warp's values whether or not it wins,
  // which keeps the decision out of the slot table enables. A free entry is never read.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      for (int s = 0; s < WARP_SLOTS; s++) begin
        if (cw_valid && first_free[c][s]) begin
          slot_gran_q[c][s] <= gran_warp_q;
          slot_prim_q[c][s] <= cw_prim;
        end
      end
    end
  end

  // RESERVATION FLAG
  logic any_reserved_q;
  logic held;

  always_comb begin
    held = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      held = held | ~&(free_slot_q[c] | rel_clear[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      any_reserved_q <= 1'b0;
    end else begin
      any_reserved_q <= held | alloc;
    end
  end

  assign any_reserved = any_reserved_q;

  // RELEASE OUTPUTS
  logic [3:0]     rel_dec_valid_q;
  logic [4*6-1:0] rel_dec_slot_q;
  logic [3:0]     rel_err_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_dec_valid_q <= '0;
      rel_err_q <= '0;
    end else begin
      rel_dec_valid_q <= rel_hit;
      rel_err_q <= rel_miss;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      rel_dec_slot_q[c*6 +: 6] <= rel_prim[c];
    end
  end

  assign rel_dec_valid = rel_dec_valid_q;
  assign rel_dec_slot = rel_dec_slot_q;
  assign rel_err = rel_err_q;

  // ALLOCATION OUTPUT
  logic        al_valid_q;
  logic [34:0] al_data_q;
  logic        al_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      al_valid_q <= 1'b0;
    end else begin
      al_valid_q <= alloc;
    end
  end

  pwl_clock_gate u_al_gate (
    .clk     (clk),
    .en      (cw_valid),
    .test_en (scan_en),
    .gclk    (al_gclk)
  );

  always_ff @(posedge al_gclk) begin
    al_data_q <= {win_index, win_slot, gran_warp_q, prim_q_base, prim_q_count, cw_slot};
  end

  assign al_valid = al_valid_q;
  assign {al_core, al_core_slot, al_gran, al_base, al_count, al_buf_slot} = al_data_q;

endmodule
