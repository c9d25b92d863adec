// Core-domain configuration, error status and event counters.
module pwl_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [5:2]  acc_addr,   // word index, ID and unmapped addresses never arrive
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_err,

  input  logic        any_reserved,
  output logic        cfg_enable,
  output logic [3:0]  cfg_core_mask,
  output logic [7:0]  cfg_gran_warp,
  output logic [8:0]  cfg_gran_core,
  output logic        cfg_gran_load,

  input  logic        quad_event,
  input  logic        warp_event,
  input  logic        comp_event,
  input  logic [3:0]  read_event,
  input  logic [3:0]  range_err,
  input  logic [3:0]  rel_err,
  input  logic        fmt_error
);

  localparam logic [3:0] CTRL       = 4'd1;
  localparam logic [3:0] CORE_MASK  = 4'd2;
  localparam logic [3:0] GRAN_WARP  = 4'd3;
  localparam logic [3:0] GRAN_CORE  = 4'd4;
  localparam logic [3:0] ERR_STATUS = 4'd5;
  localparam logic [3:0] QUAD_COUNT = 4'd6;
  localparam logic [3:0] WARP_COUNT = 4'd7;
  localparam logic [3:0] COMP_COUNT = 4'd8;
  localparam logic [3:0] READ_COUNT = 4'd9;

  logic        enable_q;
  logic [3:0]  core_mask_q;
  logic [7:0]  gran_warp_q;
  logic [8:0]  gran_core_q;
  logic [8:0]  err_status_q;

  logic        quad_event_q;
  logic        warp_event_q;
  logic        comp_event_q;
  logic [3:0]  read_event_q;
  logic [8:0]  err_event_q;   // {fmt_error, rel_err, range_err}

  logic [31:0] quad_count_q;
  logic [31:0] warp_count_q;
  logic [31:0] comp_count_q;
  logic [31:0] read_count_q;

  logic        write;
  logic        gran_warp_ok;
  logic        gran_core_ok;
  logic [8:0]  err_clear;
  logic [2:0]  read_step;
  logic [31:0] read_value;
  logic        quad_clk;
  logic        warp_clk;
  logic        comp_clk;
  logic        read_clk;

  // WRITE CHECKS
  assign write = acc_valid && acc_write;
  assign gran_warp_ok = acc_wdata[7:0] != 8'd0;
  assign gran_core_ok = !any_reserved && acc_wdata <= 32'd256;

  always_comb begin
    acc_err = 1'b0;
    if (acc_write) begin
      case (acc_addr)
        GRAN_WARP:  acc_err = !gran_warp_ok;
        GRAN_CORE:  acc_err = !gran_core_ok;
        QUAD_COUNT: acc_err = 1'b1;
        WARP_COUNT: acc_err = 1'b1;
        COMP_COUNT: acc_err = 1'b1;
        READ_COUNT: acc_err = 1'b1;
        default:    acc_err = 1'b0;
      endcase
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      core_mask_q <= 4'hF;
      gran_warp_q <= 8'd8;
      gran_core_q <= 9'd128;
    end else begin
      if (write && acc_addr == CTRL) begin
        enable_q <= acc_wdata[0];
      end
      if (write && acc_addr == CORE_MASK) begin
        core_mask_q <= acc_wdata[3:0];
      end
      if (write && acc_addr == GRAN_WARP && gran_warp_ok) begin
        gran_warp_q <= acc_wdata[7:0];
      end
      if (write && acc_addr == GRAN_CORE && gran_core_ok) begin
        gran_core_q <= acc_wdata[8:0];
      end
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_core_mask = core_mask_q;
  assign cfg_gran_warp = gran_warp_q;
  assign cfg_gran_core = gran_core_q;

  // The load pulse goes out in the cycle of the write, so the allocator makes no reservation in the cycle that
  // any_reserved has not seen yet.
  assign cfg_gran_load = write && acc_addr == GRAN_CORE && gran_core_ok;

  // EVENT INPUT REGISTERS
  // Events arrive from every corner of the block, so they are registered before the counters and the status bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_event_q <= 1'b0;
      warp_event_q <= 1'b0;
      comp_event_q <= 1'b0;
      read_event_q <= 4'd0;
      err_event_q <= 9'd0;
    end else begin
      quad_event_q <= quad_event;
      warp_event_q <= warp_event;
      comp_event_q <= comp_event;
      read_event_q <= read_event;
      err_event_q <= {fmt_error, rel_err, range_err};
    end
  end

  // ERROR STATUS
  // A clear and an event in one cycle leave the bit set.
  assign err_clear = write && acc_addr == ERR_STATUS ? acc_wdata[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_status_q <= 9'd0;
    end else begin
      err_status_q <= (err_status_q & ~err_clear) | err_event_q;
    end
  end

  // EVENT COUNTERS
  pwl_clock_gate u_quad_gate (
    .clk     (clk),
    .en      (rst || quad_event_q),
    .test_en (scan_en),
    .gclk    (quad_clk)
  );

  pwl_clock_gate u_warp_gate (
    .clk     (clk),
    .en      (rst || warp_event_q),
    .test_en (scan_en),
    .gclk    (warp_clk)
  );

  pwl_clock_gate u_comp_gate (
    .clk     (clk),
    .en      (rst || comp_event_q),
    .test_en (scan_en),
    .gclk    (comp_clk)
  );

  pwl_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rst || read_event_q != 4'd0),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  assign read_step = 3'(read_event_q[0]) + 3'(read_event_q[1]) + 3'(read_event_q[2]) + 3'(read_event_q[3]);

  always_ff @(posedge quad_clk) begin
    if (rst) begin
      quad_count_q <= 32'd0;
    end else begin
      quad_count_q <= quad_count_q + 32'd1;
    end
  end

  always_ff @(posedge warp_clk) begin
    if (rst) begin
      warp_count_q <= 32'd0;
    end else begin
      warp_count_q <= warp_count_q + 32'd1;
    end
  end

  always_ff @(posedge comp_clk) begin
    if (rst) begin
      comp_count_q <= 32'd0;
    end else begin
      comp_count_q <= comp_count_q + 32'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_count_q <= 32'd0;
    end else begin
      read_count_q <= read_count_q + 32'(read_step);
    end
  end

  // READ DATA
  always_comb begin
    case (acc_addr)
      CTRL:       read_value = {31'd0, enable_q};
      CORE_MASK:  read_value = {28'd0, core_mask_q};
      GRAN_WARP:  read_value = {24'd0, gran_warp_q};
      GRAN_CORE:  read_value = {23'd0, gran_core_q};
      ERR_STATUS: read_value = {23'd0, err_status_q};
      QUAD_COUNT: read_value = quad_count_q;
      WARP_COUNT: read_value = warp_count_q;
      COMP_COUNT: read_value = comp_count_q;
      READ_COUNT: read_value = read_count_q;
      default:    read_value = 32'd0;
    endcase
  end

  // Writes and refused accesses read as zero.
  assign acc_rdata = acc_valid && !acc_write ? read_value : 32'd0;

endmodule
