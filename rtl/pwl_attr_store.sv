// Attribute store with four plane-equation banks, write staging, primitive table and ring tail.
module pwl_attr_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // setup
  input  logic         prim_open_valid,
  input  logic [5:0]   prim_open_slot,
  input  logic [9:0]   prim_open_base,
  input  logic         prim_open_empty,
  input  logic         pe_wr_valid,
  input  logic [9:0]   pe_wr_addr,
  input  logic [95:0]  pe_wr_data,
  input  logic         pe_wr_last,
  input  logic [5:0]   pe_wr_slot,
  input  logic [5:0]   pe_wr_count,
  output logic [10:0]  ring_tail,
  output logic [6:0]   retire_count,
  output logic [3:0]   bank_wr_busy,

  // packer
  input  logic         warp_close_valid,
  input  logic [5:0]   warp_close_prim,
  input  logic         prim_packed_valid,
  input  logic [5:0]   prim_packed_slot,

  // allocator
  input  logic [5:0]   prim_q_slot,
  output logic         prim_q_done,
  output logic [9:0]   prim_q_base,
  output logic [5:0]   prim_q_count,
  input  logic [3:0]   rel_dec_valid,
  input  logic [23:0]  rel_dec_slot,

  // read crossbar
  input  logic [3:0]   bank_rd_en,
  input  logic [31:0]  bank_rd_row,
  output logic [383:0] rd_return
);

  localparam int BANKS = 4;
  localparam int SLOTS = 64;

  // BANKS AND WRITE STAGING
  logic [3:0]       stage_valid_q;
  logic [3:0][7:0]  stage_row_q;
  logic [3:0][95:0] stage_data_q;
  logic [3:0]       bank_read_q;    // bank read at the last edge
  logic [3:0][95:0] rd_return_q;
  logic [3:0]       stage_load;
  logic [3:0][95:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic       stage_clk;
    logic       return_clk;
    logic [7:0] bank_addr;

    assign stage_load[b] = pe_wr_valid & (pe_wr_addr[1:0] == b[1:0]);

    pwl_clock_gate u_stage_gate (
      .clk     (clk),
      .en      (stage_load[b]),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_row_q[b]  <= pe_wr_addr[9:2];
      stage_data_q[b] <= pe_wr_data;
    end

    // The staged write owns the bank for its cycle. The crossbar sees it as
    // bank_wr_busy and grants no read there, so the address mux needs no arbiter.
    assign bank_addr = stage_valid_q[b] ? stage_row_q[b] : bank_rd_row[8*b +: 8];

    pwl_sram_attr u_bank (
      .clk   (clk),
      .ce    (stage_valid_q[b] | bank_rd_en[b]),
      .we    (stage_valid_q[b]),
      .addr  (bank_addr),
      .wdata (stage_data_q[b]),
      .rdata (bank_rdata[b])
    );

    pwl_clock_gate u_return_gate (
      .clk     (clk),
      .en      (bank_read_q[b]),
      .test_en (scan_en),
      .gclk    (return_clk)
    );

    always_ff @(posedge return_clk) begin
      rd_return_q[b] <= bank_rdata[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
      bank_read_q   <= '0;
    end else begin
      stage_valid_q <= stage_load;
      bank_read_q   <= bank_rd_en;
    end
  end

  assign bank_wr_busy = stage_valid_q;
  assign rd_return    = rd_return_q;

  // PRIMITIVE TABLE
  logic [SLOTS-1:0]      slot_done_q;
  logic [SLOTS-1:0]      slot_packed_q;
  logic [SLOTS-1:0][6:0] slot_warps_q;    // warps closed and not released, up to 96
  logic [SLOTS-1:0][9:0] slot_base;
  logic [SLOTS-1:0][5:0] slot_count;
  logic [SLOTS-1:0]      slot_done_next;
  logic [SLOTS-1:0]      slot_packed_next;
  logic [SLOTS-1:0][6:0] slot_warps_next;
  logic [SLOTS-1:0]      slot_retirable;
  logic [SLOTS-1:0]      slot_retirable_q;
  logic [6:0]            retire_count_q;
  logic [10:0]           ring_tail_q;
  logic [SLOTS-1:0]      retire_select_q;   // one-hot copy of retire_count[5:0]
  logic [5:0]            retire_count_slot;
  logic                  retire;
  logic                  retired_q;
  logic [5:0]            retired_count_q;

  // Retire reads registered flags to keep the mux off the status logic. A slot
  // that is done, packed and without warps stays so until it retires, so the
  // flag one cycle late never retires too early, and the pointer has moved on
  // before the stale flag of a retired slot could be read. The one-hot pointer
  // keeps the 64-way muxes to AND-OR trees with light select loads.
  assign retire      = |(slot_retirable_q & retire_select_q);

  always_comb begin
    retire_count_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      retire_count_slot = retire_count_slot | ({6{retire_select_q[i]}} & slot_count[i]);
    end
  end

  // Slot decoders, shared by all slots
  function automatic logic [63:0] slot_decode(input logic [5:0] slot);
    logic [7:0] low;
    logic [7:0] high;
    for (int i = 0; i < 8; i++) begin
      low[i]  = (slot[2:0] == i[2:0]);
      high[i] = (slot[5:3] == i[2:0]);
    end
    for (int i = 0; i < 64; i++) begin
      slot_decode[i] = high[i/8] & low[i%8];
    end
  endfunction

  logic [63:0]      open_hit;
  logic [63:0]      done_hit;
  logic [63:0]      packed_hit;
  logic [63:0]      close_hit;
  logic [63:0]      retire_hit;
  logic [3:0][63:0] release_hit;

  assign open_hit   = {64{prim_open_valid}} & slot_decode(prim_open_slot);
  assign done_hit   = {64{pe_wr_last}} & slot_decode(pe_wr_slot);
  assign packed_hit = {64{prim_packed_valid}} & slot_decode(prim_packed_slot);
  assign close_hit  = {64{warp_close_valid}} & slot_decode(warp_close_prim);
  // the slot retired at the last edge sits just behind the pointer
  assign retire_hit = {64{retired_q}} & {retire_select_q[0], retire_select_q[SLOTS-1:1]};

  for (genvar k = 0; k < 4; k++) begin : gen_release
    assign release_hit[k] = {64{rel_dec_valid[k]}} & slot_decode(rel_dec_slot[6*k +: 6]);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic [2:0] release_total;
    logic [2:0] warps_delta;    // -4 to +1
    logic [6:0] warps_start;
    logic       base_clk;
    logic       count_clk;
    logic [9:0] base_q;
    logic [5:0] count_q;

    assign release_total = {2'b00, release_hit[0][s]} + {2'b00, release_hit[1][s]} + {2'b00, release_hit[2][s]} + {2'b00, release_hit[3][s]};
    assign warps_delta   = {2'b00, close_hit[s]} - release_total;

    // Status
    // A packer event may meet the header of its own primitive in one cycle, so
    // the open clears the old count and flag first and the event then applies.
    assign warps_start         = open_hit[s] ? 7'd0 : slot_warps_q[s];
    assign slot_warps_next[s]  = warps_start + {{4{warps_delta[2]}}, warps_delta};
    assign slot_packed_next[s] = packed_hit[s] | (slot_packed_q[s] & ~open_hit[s]);
    assign slot_done_next[s]   = done_hit[s] | (open_hit[s] ? prim_open_empty : (slot_done_q[s] & ~retire_hit[s]));
    assign slot_retirable[s]   = slot_done_q[s] & slot_packed_q[s] & (slot_warps_q[s] == 7'd0);

    // Base and count
    pwl_clock_gate u_base_gate (
      .clk     (clk),
      .en      (open_hit[s]),
      .test_en (scan_en),
      .gclk    (base_clk)
    );

    pwl_clock_gate u_count_gate (
      .clk     (clk),
      .en      (open_hit[s] | done_hit[s]),
      .test_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= prim_open_base;
    end

    always_ff @(posedge count_clk) begin
      count_q <= done_hit[s] ? pe_wr_count : 6'd0;
    end

    assign slot_base[s]  = base_q;
    assign slot_count[s] = count_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_done_q      <= '0;
      slot_packed_q    <= '0;
      slot_retirable_q <= '0;
    end else begin
      slot_done_q      <= slot_done_next;
      slot_packed_q    <= slot_packed_next;
      slot_retirable_q <= slot_retirable;
    end
  end

  // Every slot is cleared at its header before use, so the counts need no reset
  always_ff @(posedge clk) begin
    slot_warps_q <= slot_warps_next;
  end

  // ALLOCATOR LOOKUP
  assign prim_q_done  = slot_done_q[prim_q_slot];
  assign prim_q_base  = slot_base[prim_q_slot];
  assign prim_q_count = slot_count[prim_q_slot];

  // RETIRE
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_count_q  <= '0;
      retire_select_q <= {{(SLOTS-1){1'b0}}, 1'b1};
    end else if (retire) begin
      retire_count_q  <= retire_count_q + 7'd1;
      retire_select_q <= {retire_select_q[SLOTS-2:0], retire_select_q[SLOTS-1]};
    end
  end

  // The ring tail and the retired slot's done flag follow one cycle after the
  // retire, off the retire mux. Both only hold resources a cycle longer.
  always_ff @(posedge clk) begin
    if (rst) begin
      retired_q   <= 1'b0;
      ring_tail_q <= '0;
    end else begin
      retired_q <= retire;
      if (retired_q) begin
        ring_tail_q <= ring_tail_q + {5'd0, retired_count_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    retired_count_q <= retire_count_slot;
  end

  assign retire_count = retire_count_q;
  assign ring_tail    = ring_tail_q;

endmodule
