`timescale 1ns/1ps

module pwl_tb_launch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lch_valid,
  input  logic [3:0]   lch_ready,
  input  logic [127:0] lch_data,
  output int           errors,
  output int           warps
);

  longint       edge_index = 0;
  longint       reset_low_edge = -1;
  bit           was_low = 1'b0;
  bit           armed = 1'b0;
  int           warp_core = -1;
  int           beat = 0;
  logic [3:0]   last_valid = '0;
  logic [3:0]   last_ready = '0;
  logic [127:0] last_data = '0;
  int           reports = 0;

  initial begin
    errors = 0;
    warps = 0;
  end

  task automatic report(input string text);
    errors++;
    if (reports < 12) $display("BENCH ERROR t=%0.3f launch: %s", $realtime, text);
    reports++;
  endtask

  always @(posedge clk) begin
    int granted;
    bit in_reset;

    edge_index++;
    if (!rst_n && !was_low) reset_low_edge = edge_index;
    was_low = !rst_n;
    if (!armed && reset_low_edge >= 0 && edge_index >= reset_low_edge + 3) armed = 1'b1;

    // Launches in flight are discarded with the cores, so tracking restarts with the reset.
    in_reset = !rst_n || (reset_low_edge >= 0 && edge_index < reset_low_edge + 3);
    if (in_reset) begin
      warp_core = -1;
      beat = 0;
    end else if (armed) begin
      if (!$onehot0(lch_valid)) report($sformatf("lch_valid %b has more than one bit set", lch_valid));

      for (int c = 0; c < 4; c++) begin
        if (last_valid[c] && !last_ready[c]) begin
          if (!lch_valid[c]) report($sformatf("lch_valid[%0d] fell before its beat transferred", c));
          else if (lch_data !== last_data) report($sformatf("lch_data changed on core %0d before its beat transferred", c));
        end
      end

      if (warp_core >= 0 && beat > 0) begin
        if (!lch_ready[warp_core])
          report($sformatf("protocol error: core %0d dropped lch_ready within a warp (beat %0d pending)", warp_core, beat));
        for (int c = 0; c < 4; c++)
          if (c != warp_core && lch_valid[c]) report($sformatf("lch_valid[%0d] raised while core %0d has beat %0d pending", c, warp_core, beat));
      end

      granted = -1;
      for (int c = 0; c < 4; c++) if (lch_valid[c] && lch_ready[c]) granted = c;
      if (granted >= 0) begin
        if (beat == 0) begin
          warp_core = granted;
          beat = 1;
        end else begin
          if (granted != warp_core) report($sformatf("beat %0d of a warp for core %0d went to core %0d", beat, warp_core, granted));
          beat++;
          if (beat == 5) begin
            beat = 0;
            warp_core = -1;
            warps++;
          end
        end
      end
    end
    last_valid = lch_valid;
    last_ready = lch_ready;
    last_data = lch_data;
  end

endmodule
