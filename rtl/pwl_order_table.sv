// Per-tile issue and launch tickets that keep the warps of one tile in closing order.
module pwl_order_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             tk_issue_valid,
  input  logic [5:0]       tk_issue_tile,
  output logic [5:0]       tk_issue_ticket,
  input  logic [4*6-1:0]   tk_chk_tile,
  output logic [4*6-1:0]   tk_chk_ticket,
  input  logic             tk_launch_valid,
  input  logic [5:0]       tk_launch_tile
);

  localparam int TILES = 64;

  logic [5:0] issue_q [TILES];
  logic [5:0] launch_q [TILES];
  logic [5:0] issue_next;
  logic [5:0] launch_next;

  // LOOKUPS
  assign tk_issue_ticket = issue_q[tk_issue_tile];
  assign issue_next = tk_issue_ticket + 6'd1;
  assign launch_next = launch_q[tk_launch_tile] + 6'd1;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      tk_chk_ticket[port*6 +: 6] = launch_q[tk_chk_tile[port*6 +: 6]];
    end
  end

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
          launch_q[t] <= launch_next;
        end
      end
    end
  end

endmodule
