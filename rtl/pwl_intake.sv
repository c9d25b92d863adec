// Rasterizer quad skid buffer with a registered ready.
module pwl_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ras_valid,
  input  logic [63:0] ras_quad,
  output logic        ras_ready,
  input  logic [6:0]  hdr_count,
  output logic        q_valid,
  output logic [63:0] q_data,
  input  logic        q_ready,
  output logic        quad_event
);

  logic        ready_q;
  logic        out_valid_q;
  logic        skid_valid_q;
  logic [6:0]  prim_count_q;
  logic [63:0] out_data_q;
  logic [63:0] skid_data_q;

  logic        accept;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        prim_end;
  logic        header_now;
  logic        header_next;
  logic        out_gclk;
  logic        skid_gclk;

  // HANDSHAKE
  assign accept = ras_valid & ready_q;
  assign out_free = ~out_valid_q | q_ready;
  assign out_load = out_free & (skid_valid_q | accept);
  assign skid_load = accept & ~out_free;
  assign skid_valid_next = skid_valid_q ? ~out_free : skid_load;

  // HEADER GATE
  // A quad is taken only once setup holds the header of its primitive, counted here by the
  // eop flags taken at the port. The header count only grows, so testing it one cycle
  // early is safe.
  assign prim_end = accept & ras_quad[50];
  assign header_now = hdr_count != prim_count_q;
  assign header_next = hdr_count != (prim_count_q + 7'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      prim_count_q <= '0;
    end else begin
      ready_q <= ~skid_valid_next & (prim_end ? header_next : header_now);
      prim_count_q <= prim_count_q + 7'(prim_end);
      if (out_free) begin
        out_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_next;
    end
  end

  // DATA REGISTERS
  pwl_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  pwl_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data_q <= skid_valid_q ? skid_data_q : ras_quad;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data_q <= ras_quad;
  end

  assign ras_ready = ready_q;
  assign q_valid = out_valid_q;
  assign q_data = out_data_q;
  assign quad_event = accept;

endmodule
