// Clock gate stand-in for the launch choice proof, which models gated flops as enable flops.
module pwl_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk & (en | test_en);

endmodule
