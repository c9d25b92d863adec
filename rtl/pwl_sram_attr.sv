// Attribute bank of 256 plane equations on one single-port SRAM macro.
module pwl_sram_attr (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [95:0] wdata,
  output logic [95:0] rdata
);

  logic [127:0] rd_out;

  // Bits 127:96 are written as zero and never read
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({32'd0, wdata}),
    .rd_out  (rd_out)
  );

  assign rdata = rd_out[95:0];

endmodule
