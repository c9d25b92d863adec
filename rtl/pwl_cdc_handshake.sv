// Request and acknowledge toggle handshake that carries one register access from pclk to clk.
module pwl_cdc_handshake (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  output logic        hold_off,
  input  logic        req_start,
  input  logic        req_write,
  input  logic [5:2]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [5:2]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  logic        reset_delay_q;
  logic        reset_level_q;  // tells the core to acknowledge without acting
  logic        req_q;
  logic        hold_write_q;
  logic [5:2]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        hold_clk;
  logic        ack_sync;
  logic        req_sync;
  logic        level_sync;
  logic        seen_q;
  logic        respond_q;
  logic        ack_q;
  logic        req_edge;
  logic        blocked;
  logic        capture_clk;
  logic        acc_write_q;
  logic [5:2]  acc_addr_q;
  logic [31:0] acc_wdata_q;
  logic        rsp_clk;
  logic [31:0] rsp_rdata_q;
  logic        rsp_err_q;

  // APB SIDE
  // The level rises one pclk before the request toggle is cleared and falls one pclk before accesses resume, so the
  // core never takes the clear or the next toggle for a new request.
  always_ff @(posedge pclk) begin
    reset_delay_q <= prst;
    reset_level_q <= prst || reset_delay_q;
  end

  assign hold_off = prst || reset_level_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      if (reset_delay_q) begin
        req_q <= 1'b0;
      end
    end else if (req_start) begin
      req_q <= !req_q;
    end
  end

  pwl_clock_gate u_hold_gate (
    .clk     (pclk),
    .en      (req_start),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write_q <= req_write;
    hold_addr_q <= req_addr;
    hold_wdata_q <= req_wdata;
  end

  pwl_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign rsp_valid = ack_sync == req_q;
  assign rsp_rdata = rsp_rdata_q;
  assign rsp_err = rsp_err_q;

  // CORE SIDE
  pwl_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  pwl_sync u_level_sync (
    .clk (clk),
    .d   (reset_level_q),
    .q   (level_sync)
  );

  // These follow the request in every cycle, also in reset, so a reset never leaves the toggles apart.
  always_ff @(posedge clk) begin
    seen_q <= req_sync;
    respond_q <= req_edge;
    ack_q <= seen_q;
  end

  assign req_edge = req_sync != seen_q;

  // CAPTURE OF THE HELD REQUEST
  pwl_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (req_edge),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    acc_write_q <= hold_write_q;
    acc_addr_q <= hold_addr_q;
    acc_wdata_q <= hold_wdata_q;
  end

  // ACCESS AND RESPONSE
  assign blocked = rst || level_sync;
  assign acc_valid = respond_q && !blocked;
  assign acc_write = acc_write_q;
  assign acc_addr = acc_addr_q;
  assign acc_wdata = acc_wdata_q;

  pwl_clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (respond_q),
    .test_en (scan_en),
    .gclk    (rsp_clk)
  );

  // The response is loaded at the edge that toggles the acknowledge, so it is stable before the toggle crosses.
  always_ff @(posedge rsp_clk) begin
    rsp_rdata_q <= acc_rdata;
    rsp_err_q <= blocked || acc_err;
  end

endmodule
