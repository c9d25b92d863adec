`timescale 1ns/1ps

module pwl_tb_export (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   rate_pct,
  input  logic [255:0] exp_out_data,
  input  logic [15:0]  exp_out_ctl,
  output logic [255:0] exp_in_data,
  output logic [15:0]  exp_in_ctl,
  output int           errors,
  output int           checks
);

  localparam int DEPTH = 8;
  // Output sampled at edge k+2 is the output after edge k+1, which must equal the input sampled at edge k.
  localparam int SAMPLE_DELAY = 2;

  longint      edge_index = 0;
  longint      reset_low_edge = -1;
  longint      reset_high_edge = -1;
  logic        rst_sampled = 1'b0;
  bit          armed = 1'b0;
  int          quiet_edges = 0;
  logic [15:0]  ctl_hist [DEPTH];
  logic [255:0] data_hist [DEPTH];
  logic [3:0]   known_hist [DEPTH];
  logic [255:0] loaded_data = '0;
  logic [3:0]   loaded_known = '0;
  int          reports = 0;

  initial begin
    errors = 0;
    checks = 0;
    exp_in_data = '0;
    exp_in_ctl = '0;
    for (int i = 0; i < DEPTH; i++) begin
      ctl_hist[i] = '0;
      data_hist[i] = '0;
      known_hist[i] = '0;
    end
  end

  function automatic bit in_reset_window(longint e);
    if (reset_low_edge < 0) return 1'b0;
    if (e < reset_low_edge + 3) return 1'b0;
    if (reset_high_edge > reset_low_edge && e > reset_high_edge + 2) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report(input string text);
    errors++;
    if (reports < 12) $display("BENCH ERROR t=%0.3f export: %s", $realtime, text);
    reports++;
  endtask

  // SOURCE
  // The source shares the core reset, and it stays idle for the two edges after the
  // reset pin rises so that its first transfer meets the first cycle out of reset.
  always @(negedge clk) begin
    logic [15:0] ctl;
    for (int w = 0; w < 8; w++) exp_in_data[32*w +: 32] = $urandom;
    ctl = '0;
    if (rst_n && quiet_edges >= 2) begin
      ctl[15:4] = 12'($urandom);
      for (int q = 0; q < 4; q++) ctl[q] = (($urandom % 100) < rate_pct);
    end
    exp_in_ctl = ctl;
  end

  // CHECKER
  always @(posedge clk) begin
    int slot;
    int past;
    int alt;
    logic [15:0] want_ctl;

    edge_index++;

    if (!rst_n) begin
      if (!rst_sampled) reset_low_edge = edge_index;
      quiet_edges = 0;
    end else begin
      if (rst_sampled && reset_low_edge >= 0) reset_high_edge = edge_index;
      if (quiet_edges < 2) quiet_edges++;
    end
    rst_sampled = !rst_n;

    for (int q = 0; q < 4; q++) begin
      if (exp_in_ctl[q]) begin
        loaded_data[64*q +: 64] = exp_in_data[64*q +: 64];
        loaded_known[q] = 1'b1;
      end
    end
    slot = int'(edge_index % DEPTH);
    ctl_hist[slot] = exp_in_ctl;
    data_hist[slot] = loaded_data;
    known_hist[slot] = loaded_known;

    if (!armed && reset_low_edge >= 0 && edge_index >= reset_low_edge + 3) armed = 1'b1;

    if (armed) begin
      if (in_reset_window(edge_index)) begin
        checks++;
        if (exp_out_ctl !== 16'h0) report($sformatf("exp_out_ctl %h during core reset, edge %0d", exp_out_ctl, edge_index));
      end else if (edge_index > SAMPLE_DELAY) begin
        past = int'((edge_index - SAMPLE_DELAY) % DEPTH);
        alt = int'((edge_index - SAMPLE_DELAY + 1) % DEPTH);
        want_ctl = ctl_hist[past];
        checks++;
        if (exp_out_ctl !== want_ctl) begin
          if (exp_out_ctl === ctl_hist[alt])
            report($sformatf("exp_out_ctl %h at edge %0d, expected %h (input of edge %0d); it matches the input one edge later",
                             exp_out_ctl, edge_index, want_ctl, edge_index - SAMPLE_DELAY));
          else
            report($sformatf("exp_out_ctl %h at edge %0d, expected %h (input of edge %0d)",
                             exp_out_ctl, edge_index, want_ctl, edge_index - SAMPLE_DELAY));
        end
        for (int q = 0; q < 4; q++) begin
          if (known_hist[past][q] && exp_out_data[64*q +: 64] !== data_hist[past][64*q +: 64]) begin
            if (known_hist[alt][q] && exp_out_data[64*q +: 64] === data_hist[alt][64*q +: 64])
              report($sformatf("exp_out_data quarter %0d at edge %0d matches the load one edge later", q, edge_index));
            else
              report($sformatf("exp_out_data quarter %0d at edge %0d is %h, expected %h",
                               q, edge_index, exp_out_data[64*q +: 64], data_hist[past][64*q +: 64]));
          end
        end
      end
    end
  end

endmodule
