// Reset synchronizer, used synchronously, with a bypass for test mode.
module pwl_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_meta_q;  // first stage, feeds reset_sync_q only
  logic reset_sync_q;

  always_ff @(posedge clk) begin
    reset_meta_q <= ~rst_pin_n;
    reset_sync_q <= reset_meta_q;
  end

  // In test mode the pin drives the reset nets directly, so scan can control them.
  assign rst = test_mode ? ~rst_pin_n : reset_sync_q;

endmodule
