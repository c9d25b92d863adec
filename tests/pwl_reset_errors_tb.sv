`timescale 1ns/1ps

// Error events and the core reset, from the interface specification (Resets; Configuration registers; Setup
// beats). Releases of unreserved slots, out-of-range reads and component beats while no primitive is open are placed
// at the clk edges around a core reset, and ERR_STATUS is read on APB after it.
// The core reset returns the core-domain registers to their reset values, so no event sampled before edge r+2 may
// leave an ERR_STATUS bit, where edge n is the first clk edge that samples rst_n low and edge r the first that
// samples it high. A release sampled at edge r+2 acts, and so do a read and a beat that transfer at edge r+3, the
// first edge after rd_req_ready and stp_ready rise again.
module pwl_reset_errors_tb;

  localparam logic [11:0] ADDR_ERR_STATUS = 12'h014;
  localparam int RESET_LENGTH = 32;              // the specification's minimum for rst_n, in clk cycles
  localparam int KIND_RELEASE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_FORMAT = 2;

  // CLOCKS AND RESETS
  real    period_ns = 1.25;
  real    pclk_period_ns = 10.0;
  real    pq_ns = 2.5;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;
  int     seed = 1;
  longint cycle = 0;                              // clk edges so far: edge k sets cycle to k
  int     errors = 0;
  int     cases = 0;
  bit     finishing = 1'b0;

  // DUT PORTS
  logic         ras_valid = 1'b0;
  logic         ras_ready;
  logic [63:0]  ras_quad = '0;
  logic         stp_valid = 1'b0;
  logic         stp_ready;
  logic         stp_header = 1'b0;
  logic         stp_last = 1'b0;
  logic [127:0] stp_data = '0;
  logic [3:0]   lch_valid;
  logic [3:0]   lch_ready = '0;
  logic [127:0] lch_data;
  logic [3:0]   rd_req_valid = '0;
  logic [3:0]   rd_req_ready;
  logic [63:0]  rd_req_addr = '0;
  logic [3:0]   rd_rsp_valid;
  logic [383:0] rd_rsp_data;
  logic [3:0]   rel_valid = '0;
  logic [15:0]  rel_slot = '0;
  logic [255:0] exp_in_data = '0;
  logic [15:0]  exp_in_ctl = '0;
  logic [255:0] exp_out_data;
  logic [15:0]  exp_out_ctl;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  pwl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .ras_valid    (ras_valid),
    .ras_ready    (ras_ready),
    .ras_quad     (ras_quad),
    .stp_valid    (stp_valid),
    .stp_ready    (stp_ready),
    .stp_header   (stp_header),
    .stp_last     (stp_last),
    .stp_data     (stp_data),
    .lch_valid    (lch_valid),
    .lch_ready    (lch_ready),
    .lch_data     (lch_data),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .rel_valid    (rel_valid),
    .rel_slot     (rel_slot),
    .exp_in_data  (exp_in_data),
    .exp_in_ctl   (exp_in_ctl),
    .exp_out_data (exp_out_data),
    .exp_out_ctl  (exp_out_ctl),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // REPORTING
  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR t=%0.3f cycle %0d: %s", $realtime, cycle, text);
    if (errors == 30) $display("BENCH NOTE further errors are counted but not printed");
  endfunction

  function automatic void note(input string text);
    $display("BENCH NOTE cycle %0d: %s", cycle, text);
  endfunction

  // SCHEDULE
  // Every drive is planned by the number of the clk edge that samples it. Edges from rst_low_from to rst_low_to - 1
  // sample rst_n low. At an edge named in event_edge one event of event_kind is offered: on every core a release of
  // an unreserved slot or a read request of an address of 1024 or above, or one component beat from setup, which
  // is a format error since no primitive is open.
  longint rst_low_from = 0;
  longint rst_low_to = 40;
  longint event_edge [$];
  int     event_kind = KIND_RELEASE;
  int     events_made = 0;                        // releases sampled, and reads and beats transferred
  int     offered_count = 0;                      // reads and beats offered, each for one edge

  always @(posedge clk) cycle++;

  // Inputs change on the falling edge, for the rising edge that follows.
  always @(negedge clk) begin
    longint sampled_at;
    bit     now;
    sampled_at = cycle + 1;
    rst_n = !(sampled_at >= rst_low_from && sampled_at < rst_low_to);
    now = 1'b0;
    foreach (event_edge[i]) if (event_edge[i] == sampled_at) now = 1'b1;
    rel_valid = '0;
    rd_req_valid = '0;
    stp_valid = 1'b0;
    {stp_header, stp_last, stp_data} = {2'($urandom), $urandom, $urandom, $urandom, $urandom};
    for (int c = 0; c < 4; c++) begin
      rel_slot[4*c +: 4] = 4'($urandom);
      rd_req_addr[16*c +: 16] = 16'($urandom);
    end
    if (now && event_kind == KIND_RELEASE) begin
      // With no warp launched since the last core reset, no slot is reserved.
      rel_valid = 4'hF;
      events_made += 4;
    end
    if (now && event_kind == KIND_READ) begin
      rd_req_valid = 4'hF;
      for (int c = 0; c < 4; c++) rd_req_addr[16*c +: 16] = 16'd1024 + 16'($urandom % 64512);
      offered_count += 4;
    end
    if (now && event_kind == KIND_FORMAT) begin
      // the last beat of a primitive, with the reserved bits 0
      stp_valid = 1'b1;
      stp_header = 1'b0;
      stp_last = 1'b1;
      stp_data = {31'h0, 1'($urandom), $urandom, $urandom, $urandom};
      offered_count += 1;
    end
    // A read request or a beat transfers at the edge if its ready is high just before it.
    #(period_ns * 0.4);
    if (now && event_kind == KIND_READ)
      for (int c = 0; c < 4; c++) if (rd_req_ready[c]) events_made++;
    if (now && event_kind == KIND_FORMAT && stp_ready) events_made++;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waits;
    waits = 0;
    rdata = '0;
    err = 1'b1;
    @(posedge pclk);
    #(pq_ns);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(pq_ns);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h gets no apb_pready", addr));
        break;
      end
    end
    #(pq_ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic expect_errors(input logic [31:0] want, input string where);
    logic [31:0] value;
    bit err;
    apb_access(1'b0, ADDR_ERR_STATUS, '0, value, err);
    if (err || value !== want)
      fail($sformatf("ERR_STATUS reads %h (apb_pslverr %b) %s, expected %h", value, err, where, want));
  endtask

  task automatic clear_errors();
    logic [31:0] rdata;
    bit err;
    apb_access(1'b1, ADDR_ERR_STATUS, 32'h1FF, rdata, err);
    if (err) fail("the ERR_STATUS clear was answered with apb_pslverr");
    expect_errors(32'h0, "after its clear");
  endtask

  // SEQUENCING
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_RELEASE: return "releases of unreserved slots";
      KIND_READ: return "out-of-range reads";
      default: return "a component beat with no primitive open";
    endcase
  endfunction

  // the ERR_STATUS bits that one offer sets, and the events that it makes
  function automatic logic [31:0] kind_bits(input int kind);
    case (kind)
      KIND_RELEASE: return 32'h0F0;
      KIND_READ: return 32'h00F;
      default: return 32'h100;
    endcase
  endfunction

  function automatic int kind_count(input int kind);
    return (kind == KIND_FORMAT) ? 1 : 4;
  endfunction

  // Each core makes one event at a planned edge with no reset near it, and its bits are read and cleared.
  task automatic event_alone(input int kind);
    int made;
    event_kind = kind;
    made = events_made;
    event_edge.delete();
    event_edge.push_back(cycle + 4);
    cycles(12);
    event_edge.delete();
    if (events_made - made != kind_count(kind))
      fail($sformatf("%0d of %0d events of %s were made with no reset", events_made - made, kind_count(kind),
                     kind_name(kind)));
    expect_errors(kind_bits(kind), $sformatf("after %s with no reset", kind_name(kind)));
    clear_errors();
  endtask

  // One core reset, with each core making an event at edge n + offset, or at edge r + offset with at_end. Events
  // sampled before edge r+2 must leave no bit; one sampled at r+2 or later sets its bits.
  task automatic event_around_reset(input int kind, input bit at_end, input int offset);
    longint n;
    longint r;
    longint at;
    int made;
    int offered;
    logic [31:0] want;
    string where;
    event_kind = kind;
    n = cycle + 8;
    r = n + RESET_LENGTH;
    at = at_end ? r + offset : n + offset;
    where = $sformatf("edge %s%s%0d", at_end ? "r" : "n", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
    made = events_made;
    offered = offered_count;
    event_edge.delete();
    event_edge.push_back(at);
    rst_low_from = n;
    rst_low_to = r;
    // past edge r+2 and the event, with room for its error bits to settle
    while (cycle < r + 2 || cycle < at + 2) cycles(1);
    cycles(8);
    event_edge.delete();
    want = 32'h0;
    if (at >= r + 2) want = kind_bits(kind);
    // A release is always sampled, and a read or a beat must transfer when it comes after the reset.
    if (kind == KIND_RELEASE && events_made - made != 4)
      fail($sformatf("%0d of 4 releases were sampled at %s", events_made - made, where));
    if (kind != KIND_RELEASE && at >= r + 2 && events_made - made != kind_count(kind))
      fail($sformatf("%0d of %0d transfers of %s at %s, after the reset", events_made - made, kind_count(kind),
                     kind_name(kind), where));
    if (kind != KIND_RELEASE && offered_count - offered != kind_count(kind))
      fail($sformatf("%0d of %0d offers of %s were made at %s", offered_count - offered, kind_count(kind),
                     kind_name(kind), where));
    expect_errors(want, $sformatf("after %s sampled at %s of a core reset", kind_name(kind), where));
    note($sformatf("%s at %s of a core reset (%0d of %0d events made), ERR_STATUS read after it, expected %h",
                   kind_name(kind), where, events_made - made, kind_count(kind), want));
    if (want != 32'h0) clear_errors();
    cases++;
  endtask

  task automatic power_up();
    rst_low_from = 0;
    rst_low_to = 40;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    #(pq_ns);
    presetn = 1'b1;
    while (cycle < rst_low_to + 8) cycles(1);
  endtask

  // MAIN
  task automatic finish_bench();
    if (finishing) return;
    finishing = 1'b1;
    $display("BENCH NOTE seed %0d: %0d reset cases, %0d events sampled, %0d clk cycles, %0d errors",
             seed, cases, events_made, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string text;
    real   limit_ns;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    void'($urandom(seed));
    $display("BENCH NOTE seed %0d, clk %0.4f ns, pclk %0.4f ns", seed, period_ns, pclk_period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(0.3 + 0.1 * real'(seed % 40));
        forever begin
          pclk = ~pclk;
          #(pclk_period_ns / 2.0);
        end
      end
    join_none

    limit_ns = 20000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: still running after %0.0f ns", limit_ns));
        finish_bench();
      end
    join_none

    power_up();
    expect_errors(32'h0, "after power-up");
    for (int kind = KIND_RELEASE; kind <= KIND_FORMAT; kind++) begin
      event_alone(kind);
      // before and into the reset, up to edge n+1, the last before rd_req_ready and stp_ready are low
      for (int k = -3; k <= 1; k++) event_around_reset(kind, 1'b0, k);
      // at its end; rd_req_ready and stp_ready are low until edge r+2, and a request or a beat is held until it
      // transfers, so the first after the reset is offered at edge r+3
      for (int k = (kind == KIND_RELEASE) ? 0 : 3; k <= ((kind == KIND_RELEASE) ? 3 : 4); k++)
        event_around_reset(kind, 1'b1, k);
    end
    finish_bench();
  end

endmodule
