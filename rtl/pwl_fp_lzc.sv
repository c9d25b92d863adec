// Leading-zero counter built as a binary tree, giving WIDTH for a zero input.
module pwl_fp_lzc #(
  parameter int WIDTH = 28,
  localparam int LEVELS = $clog2(WIDTH + 1),
  localparam int SPAN = 1 << LEVELS
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count
);

  // A one right below the value caps the count at WIDTH.
  logic [SPAN-1:0] padded;

  assign padded = {value, 1'b1, {(SPAN - WIDTH - 1){1'b0}}};

  // TREE
  genvar level;
  genvar group;
  generate
    for (level = 0; level <= LEVELS; level++) begin : g_level
      localparam int GROUPS = SPAN >> level;
      localparam int BITS = (level == 0) ? 1 : level;

      logic [GROUPS-1:0]           present;
      logic [GROUPS-1:0][BITS-1:0] zeros;

      for (group = 0; group < GROUPS; group++) begin : g_group
        if (level == 0) begin : g_leaf
          assign present[group] = padded[SPAN - 1 - group];
          assign zeros[group] = 1'b0;
        end else begin : g_node
          logic            high_present;
          logic            low_present;
          logic [BITS-1:0] high_zeros;
          logic [BITS-1:0] low_zeros;

          assign high_present = g_level[level - 1].present[2 * group];
          assign low_present = g_level[level - 1].present[2 * group + 1];

          if (level == 1) begin : g_first
            assign high_zeros = 1'b0;
            assign low_zeros = 1'b1;
          end else begin : g_upper
            assign high_zeros = {1'b0, g_level[level - 1].zeros[2 * group]};
            assign low_zeros = {1'b1, g_level[level - 1].zeros[2 * group + 1]};
          end

          assign present[group] = high_present | low_present;
          assign zeros[group] = high_present ? high_zeros : low_zeros;
        end
      end
    end
  endgenerate

  assign count = g_level[LEVELS].zeros[0];

endmodule
