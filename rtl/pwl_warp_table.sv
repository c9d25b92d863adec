// Warp records, one per quad-buffer slot, written by the packer at close and by launch at allocation.
module pwl_warp_table (
  input  logic       clk,
  input  logic       scan_en,

  // packer close
  input  logic       close_valid,
  input  logic [4:0] close_slot,
  input  logic [5:0] close_prim,
  input  logic [5:0] close_tile,
  input  logic [5:0] close_ticket,
  input  logic [3:0] close_quads,

  // launch allocation and link
  input  logic       alloc_valid,
  input  logic [4:0] alloc_slot,
  input  logic [3:0] alloc_core_slot,
  input  logic [7:0] alloc_gran,
  input  logic [9:0] alloc_base,
  input  logic [5:0] alloc_count,
  input  logic       link_valid,
  input  logic [4:0] link_slot,
  input  logic [4:0] link_next,

  // reads
  input  logic [4:0] prim_slot,
  output logic [5:0] prim,
  input  logic [4:0] follow_slot,
  output logic [4:0] follow_next,
  input  logic [4:0] read_slot,
  output logic [3:0] read_core_slot,
  output logic [7:0] read_gran,
  output logic [9:0] read_base,
  output logic [5:0] read_count,
  output logic [5:0] read_prim,
  output logic [5:0] read_tile,
  output logic [5:0] read_ticket,
  output logic [3:0] read_quads
);

  localparam int SLOTS = 32;

  typedef struct packed {
    logic [5:0] prim;
    logic [5:0] tile;
    logic [5:0] ticket;
    logic [3:0] quads;
  } close_t;

  typedef struct packed {
    logic [3:0] core_slot;
    logic [7:0] gran;
    logic [9:0] base;
    logic [5:0] count;
  } alloc_t;

  close_t close_q [SLOTS];
  alloc_t alloc_q [SLOTS];
  logic [4:0] link_q [SLOTS];
  close_t close_in;
  alloc_t alloc_in;
  close_t close_out;
  alloc_t alloc_out;

  assign close_in.prim = close_prim;
  assign close_in.tile = close_tile;
  assign close_in.ticket = close_ticket;
  assign close_in.quads = close_quads;

  assign alloc_in.core_slot = alloc_core_slot;
  assign alloc_in.gran = alloc_gran;
  assign alloc_in.base = alloc_base;
  assign alloc_in.count = alloc_count;

  // RECORDS
  // Each field group has its own writer and its own clock gate per slot.
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot++) begin : g_record
      logic close_gclk;
      logic alloc_gclk;
      logic link_gclk;

      pwl_clock_gate u_close_gate (
        .clk     (clk),
        .en      (close_valid && close_slot == 5'(slot)),
        .test_en (scan_en),
        .gclk    (close_gclk)
      );

      pwl_clock_gate u_alloc_gate (
        .clk     (clk),
        .en      (alloc_valid && alloc_slot == 5'(slot)),
        .test_en (scan_en),
        .gclk    (alloc_gclk)
      );

      pwl_clock_gate u_link_gate (
        .clk     (clk),
        .en      (link_valid && link_slot == 5'(slot)),
        .test_en (scan_en),
        .gclk    (link_gclk)
      );

      close_t close_value_q;
      alloc_t alloc_value_q;
      logic [4:0] link_value_q;

      always_ff @(posedge close_gclk) begin
        close_value_q <= close_in;
      end

      always_ff @(posedge alloc_gclk) begin
        alloc_value_q <= alloc_in;
      end

      always_ff @(posedge link_gclk) begin
        link_value_q <= link_next;
      end

      assign close_q[slot] = close_value_q;
      assign alloc_q[slot] = alloc_value_q;
      assign link_q[slot] = link_value_q;
    end
  endgenerate

  // READ PORTS
  assign prim = close_q[prim_slot].prim;
  assign follow_next = link_q[follow_slot];

  assign close_out = close_q[read_slot];
  assign alloc_out = alloc_q[read_slot];

  assign read_core_slot = alloc_out.core_slot;
  assign read_gran = alloc_out.gran;
  assign read_base = alloc_out.base;
  assign read_count = alloc_out.count;
  assign read_prim = close_out.prim;
  assign read_tile = close_out.tile;
  assign read_ticket = close_out.ticket;
  assign read_quads = close_out.quads;

endmodule
