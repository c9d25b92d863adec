// Warp quad storage in two register files, even quads in one and odd quads in the other.
module pwl_quad_buffer (
  input  logic        clk,
  input  logic        qb_wr_en,
  input  logic        qb_wr_odd,
  input  logic [6:0]  qb_wr_row,
  input  logic [63:0] qb_wr_data,
  input  logic        qb_rd_en,
  input  logic [6:0]  qb_rd_row,
  output logic [63:0] qb_rd_even,
  output logic [63:0] qb_rd_odd
);

  pwl_sram_qbuf u_even (
    .clk     (clk),
    .wr_en   (qb_wr_en & ~qb_wr_odd),
    .wr_addr (qb_wr_row),
    .wr_data (qb_wr_data),
    .rd_en   (qb_rd_en),
    .rd_addr (qb_rd_row),
    .rd_data (qb_rd_even)
  );

  pwl_sram_qbuf u_odd (
    .clk     (clk),
    .wr_en   (qb_wr_en & qb_wr_odd),
    .wr_addr (qb_wr_row),
    .wr_data (qb_wr_data),
    .rd_en   (qb_rd_en),
    .rd_addr (qb_rd_row),
    .rd_data (qb_rd_odd)
  );

endmodule
