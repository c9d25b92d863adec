// Two register stages of the shader export bus, data gated per 64-bit quarter.
module pwl_export_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] exp_in_data,
  input  logic [15:0]  exp_in_ctl,
  output logic [255:0] exp_out_data,
  output logic [15:0]  exp_out_ctl
);

  logic [15:0]      stage1_ctl_q;   // quarter valids and tag
  logic [15:0]      stage2_ctl_q;
  logic [3:0][63:0] stage1_data_q;
  logic [3:0][63:0] stage2_data_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_ctl_q <= '0;
      stage2_ctl_q <= '0;
    end else begin
      stage1_ctl_q <= exp_in_ctl;
      stage2_ctl_q <= stage1_ctl_q;
    end
  end

  // DATA QUARTERS
  for (genvar q = 0; q < 4; q++) begin : gen_quarter
    logic stage1_clk;
    logic stage2_clk;

    pwl_clock_gate u_stage1_gate (
      .clk     (clk),
      .en      (exp_in_ctl[q]),
      .test_en (scan_en),
      .gclk    (stage1_clk)
    );

    pwl_clock_gate u_stage2_gate (
      .clk     (clk),
      .en      (stage1_ctl_q[q]),
      .test_en (scan_en),
      .gclk    (stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data_q[q] <= exp_in_data[64*q +: 64];
    end

    always_ff @(posedge stage2_clk) begin
      stage2_data_q[q] <= stage1_data_q[q];
    end
  end

  assign exp_out_data = stage2_data_q;
  assign exp_out_ctl  = stage2_ctl_q;

endmodule
