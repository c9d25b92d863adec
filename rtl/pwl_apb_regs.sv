// APB3 slave for the configuration registers, with the identification register kept local.
module pwl_apb_regs (
  input  logic        pclk,
  input  logic        prst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        hold_off,   // reset or its tail, no access may start
  output logic        req_start,
  output logic        req_write,
  output logic [5:2]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  localparam logic [31:0] ID_VALUE = 32'h5057_4C01;
  localparam logic [3:0]  LAST_INDEX = 4'd9;

  logic        started_q;
  logic        waiting_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        start;
  logic        aligned;
  logic        mapped;
  logic        id_access;
  logic        core_access;
  logic        local_err;
  logic        load_local;
  logic        load_core;
  logic        load_response;
  logic        prdata_clk;

  // ADDRESS DECODE
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign mapped = apb_paddr[11:6] == 6'd0 && apb_paddr[5:2] <= LAST_INDEX;
  assign id_access = apb_paddr[5:2] == 4'd0;
  assign core_access = aligned && mapped && !id_access;
  assign local_err = !aligned || !mapped || apb_pwrite;

  // ACCESS START AND RESPONSE
  assign start = apb_psel && !started_q && !hold_off;
  assign req_start = start && core_access;
  assign load_local = start && !core_access;
  assign load_core = waiting_q && rsp_valid;
  assign load_response = load_local || load_core;

  assign req_write = apb_pwrite;
  assign req_addr = apb_paddr[5:2];
  assign req_wdata = apb_pwdata;

  always_ff @(posedge pclk) begin
    if (prst) begin
      started_q <= 1'b0;
      waiting_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      if (start) begin
        started_q <= 1'b1;
      end else if (pready_q && apb_penable) begin
        started_q <= 1'b0;
      end
      if (req_start) begin
        waiting_q <= 1'b1;
      end else if (load_core) begin
        waiting_q <= 1'b0;
      end
      pready_q <= load_response;
      if (load_local) begin
        pslverr_q <= local_err;
      end else if (load_core) begin
        pslverr_q <= rsp_err;
      end
    end
  end

  // READ DATA
  pwl_clock_gate u_prdata_gate (
    .clk     (pclk),
    .en      (load_response),
    .test_en (scan_en),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (load_local) begin
      prdata_q <= local_err ? 32'd0 : ID_VALUE;
    end else begin
      prdata_q <= rsp_rdata;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
