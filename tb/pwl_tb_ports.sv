`timescale 1ns/1ps

module pwl_tb_ports (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        ras_ready,
  input  logic        stp_ready,
  input  logic [3:0]  lch_valid,
  input  logic [3:0]  rd_req_ready,
  input  logic [3:0]  rd_rsp_valid,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pready,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pslverr,
  output int          errors,
  output int          checks
);

  realtime clk_rise = -1.0;
  realtime pclk_rise = -1.0;
  longint  clk_edges = 0;
  longint  pclk_edges = 0;
  longint  core_low_edge = -1;
  longint  core_high_edge = -1;
  longint  apb_low_edge = -1;
  longint  apb_high_edge = -1;
  bit      core_was_low = 1'b0;
  bit      apb_was_low = 1'b0;
  bit      core_armed = 1'b0;
  bit      apb_armed = 1'b0;
  logic [31:0] last_prdata = '0;
  logic        last_pslverr = 1'b0;
  int      reports = 0;

  initial begin
    errors = 0;
    checks = 0;
  end

  task automatic report(input string text);
    errors++;
    if (reports < 12) $display("BENCH ERROR t=%0.3f ports: %s", $realtime, text);
    reports++;
  endtask

  function automatic bit window(longint e, longint low, longint high);
    if (low < 0 || e < low + 3) return 1'b0;
    if (high > low && e > high + 2) return 1'b0;
    return 1'b1;
  endfunction

  // REGISTERED OUTPUTS
  // Inputs change away from the rising edges, so an output that moves at any other
  // time has a combinational path from an input.
  always @(posedge clk) clk_rise = $realtime;
  always @(posedge pclk) pclk_rise = $realtime;

  always @(ras_ready or stp_ready or lch_valid or rd_req_ready or rd_rsp_valid) begin
    if (core_armed && $realtime != clk_rise)
      report($sformatf("a core ready or valid output changed away from a clk edge (ras_ready %b stp_ready %b lch_valid %b rd_req_ready %b rd_rsp_valid %b)",
                       ras_ready, stp_ready, lch_valid, rd_req_ready, rd_rsp_valid));
  end

  always @(apb_pready or apb_prdata or apb_pslverr) begin
    if (apb_armed && $realtime != pclk_rise)
      report("an APB response output changed away from a pclk edge");
  end

  // CORE RESET
  always @(posedge clk) begin
    clk_edges++;
    if (!rst_n) begin
      if (!core_was_low) core_low_edge = clk_edges;
    end else if (core_was_low && core_low_edge >= 0) begin
      core_high_edge = clk_edges;
    end
    core_was_low = !rst_n;
    if (!core_armed && core_low_edge >= 0 && clk_edges >= core_low_edge + 3) core_armed = 1'b1;

    if (core_armed && window(clk_edges, core_low_edge, core_high_edge)) begin
      checks++;
      if (ras_ready !== 1'b0 || stp_ready !== 1'b0 || lch_valid !== 4'h0 || rd_req_ready !== 4'h0 || rd_rsp_valid !== 4'h0)
        report($sformatf("core outputs active in core reset at clk edge %0d (ras_ready %b stp_ready %b lch_valid %b rd_req_ready %b rd_rsp_valid %b)",
                         clk_edges, ras_ready, stp_ready, lch_valid, rd_req_ready, rd_rsp_valid));
    end
  end

  // APB RESET AND PROTOCOL
  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn) begin
      if (!apb_was_low) apb_low_edge = pclk_edges;
    end else if (apb_was_low && apb_low_edge >= 0) begin
      apb_high_edge = pclk_edges;
    end
    apb_was_low = !presetn;
    if (!apb_armed && apb_low_edge >= 0 && pclk_edges >= apb_low_edge + 3) apb_armed = 1'b1;

    // Between the pin and the synchronized reset the APB side may still finish the
    // access that the master has abandoned, so only the reset window proper is judged.
    if (apb_armed) begin
      checks++;
      if (window(pclk_edges, apb_low_edge, apb_high_edge)) begin
        if (apb_pready !== 1'b0) report($sformatf("apb_pready high in APB reset at pclk edge %0d", pclk_edges));
      end else if (!window(pclk_edges + 3, apb_low_edge, apb_high_edge) && !window(pclk_edges - 1, apb_low_edge, apb_high_edge)) begin
        if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
          report($sformatf("apb_pready high outside an access phase at pclk edge %0d", pclk_edges));
        if (apb_pready !== 1'b1 && (apb_prdata !== last_prdata || apb_pslverr !== last_pslverr))
          report($sformatf("apb_prdata or apb_pslverr changed without apb_pready at pclk edge %0d", pclk_edges));
      end
    end
    last_prdata = apb_prdata;
    last_pslverr = apb_pslverr;
  end

endmodule
