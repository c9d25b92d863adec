// Per-tile issue and launch tickets that keep the warps of one tile in closing order.
module pwl_order_table (
  input  logic       clk,
  input  logic       rst,
  input  logic       tk_issue_valid,
  input  logic [5:0] tk_issue_tile,
  output logic [5:0] tk_issue_ticket,
  input  logic [5:0] tk_chk_tile,
  output logic [4:0] tk_chk_ticket,
  input  logic       tk_launch_valid,
  input  logic [5:0] tk_launch_tile,
  input  logic [4:0] tk_launch_next
);

  localparam int TILES = 64;

  // At most 32 warps wait between their ticket and their launch, one per buffer slot, so
  // the low five bits of a launch ticket compare exactly.
  logic [5:0] issue_q [TILES];
  logic [4:0] launch_q [TILES];
  logic [5:0] issue_next;

  // LOOKUPS
  assign tk_issue_ticket = issue_q[tk_issue_tile];
  assign issue_next = tk_issue_ticket + 6'd1;
  assign tk_chk_ticket = launch_q[tk_chk_tile];

  // TICKET COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TILES; t++) begin
        issue_q[t] <= '0;
        launch_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (tk_issue_valid && tk_issue_tile == 6'(t)) begin
          issue_q[t] <= issue_next;
        end
        if (tk_launch_valid && tk_launch_tile == 6'(t)) begin
          launch_q[t] <= tk_launch_next;
        end
      end
    end
  end

endmodule
