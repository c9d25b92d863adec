// Plane-equation read crossbar with per-core request queues, bank arbitration and return path.
module pwl_read_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // cores
  input  logic [3:0]   rd_req_valid,
  input  logic [63:0]  rd_req_addr,
  output logic [3:0]   rd_req_ready,
  output logic [3:0]   rd_rsp_valid,
  output logic [383:0] rd_rsp_data,

  // banks
  input  logic [3:0]   bank_wr_busy,
  output logic [3:0]   bank_rd_en,
  output logic [31:0]  bank_rd_row,
  input  logic [383:0] rd_return,

  // events
  output logic [3:0]   range_err,
  output logic [3:0]   read_event
);

  localparam int CORES = 4;
  localparam int BANKS = 4;

  // REQUEST QUEUES
  // Two entries per core. The head sits in a fixed register so that the
  // arbiters read it without a mux. An entry keeps the row and the bank as a
  // one-hot vector, all zero for an address of 1024 or above.
  logic [3:0]       head_valid_q;
  logic [3:0][7:0]  head_row_q;
  logic [3:0][3:0]  head_bank_q;
  logic [3:0]       next_valid_q;
  logic [3:0][7:0]  next_row_q;
  logic [3:0][3:0]  next_bank_q;
  logic [3:0]       ready_q;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [3:0]       head_valid_next;
  logic [3:0]       next_valid_next;
  logic [3:0]       head_range;

  for (genvar c = 0; c < CORES; c++) begin : gen_queue
    logic [7:0] in_row;
    logic [3:0] in_bank;
    logic       in_range;

    assign in_row   = rd_req_addr[16*c+2 +: 8];
    assign in_range = |rd_req_addr[16*c+10 +: 6];

    for (genvar b = 0; b < BANKS; b++) begin : gen_decode
      assign in_bank[b] = ~in_range & (rd_req_addr[16*c +: 2] == b[1:0]);
    end

    assign push[c]       = rd_req_valid[c] & ready_q[c];
    assign head_range[c] = ~|head_bank_q[c];

    assign head_valid_next[c] = push[c] | next_valid_q[c] | (head_valid_q[c] & ~pop[c]);
    assign next_valid_next[c] = pop[c] ? (next_valid_q[c] & push[c]) : (next_valid_q[c] | (head_valid_q[c] & push[c]));

    // The head reloads whenever it is empty or leaves, from the second entry if
    // that is valid, else from the port. Loads without a request are discarded by
    // the valid bit.
    always_ff @(posedge clk) begin
      if (pop[c] | ~head_valid_q[c]) begin
        head_row_q[c]  <= next_valid_q[c] ? next_row_q[c] : in_row;
        head_bank_q[c] <= next_valid_q[c] ? next_bank_q[c] : in_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (push[c]) begin
        next_row_q[c]  <= in_row;
        next_bank_q[c] <= in_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= '0;
      next_valid_q <= '0;
      ready_q      <= '0;
    end else begin
      head_valid_q <= head_valid_next;
      next_valid_q <= next_valid_next;
      ready_q      <= ~(head_valid_next & next_valid_next);
    end
  end

  assign rd_req_ready = ready_q;

  // BANK ARBITRATION
  // Round robin as a priority matrix decoded from the pointer, so a grant is
  // two gate levels after the requests. The setup write only gates the result,
  // which keeps bank_wr_busy, a long wire from the banks, near the end of the
  // path. The row mux ignores it because the bank drops a read address while
  // it writes.
  logic [3:0][1:0] rr_ptr_q;     // per bank, the core with first priority
  logic [3:0][3:0] bank_grant;   // [bank][core]
  logic [3:0][3:0] core_grant;   // [core][bank]

  for (genvar b = 0; b < BANKS; b++) begin : gen_arbiter
    logic [3:0]      request;
    logic [3:0]      winner;
    logic [3:0][3:0] ahead;      // [core][other]: other has priority over core
    logic [7:0]      row_select;

    for (genvar c = 0; c < CORES; c++) begin : gen_request
      assign request[c] = head_valid_q[c] & head_bank_q[c][b];

      for (genvar o = 0; o < CORES; o++) begin : gen_order
        assign ahead[c][o] = ((2'(o) - rr_ptr_q[b]) < (2'(c) - rr_ptr_q[b]));
      end

      assign winner[c] = request[c] & ~|(request & ahead[c]);
    end

    assign bank_grant[b] = winner & {4{~bank_wr_busy[b]}};
    assign bank_rd_en[b] = |request & ~bank_wr_busy[b];

    always_comb begin
      row_select = '0;
      for (int c = 0; c < CORES; c++) begin
        row_select = row_select | ({8{winner[c]}} & head_row_q[c]);
      end
    end

    assign bank_rd_row[8*b +: 8] = row_select;

    always_ff @(posedge clk) begin
      if (rst) begin
        rr_ptr_q[b] <= '0;
      end else if (bank_rd_en[b]) begin
        rr_ptr_q[b] <= {winner[3] | winner[2], winner[3] | winner[1]} + 2'd1;
      end
    end
  end

  for (genvar c = 0; c < CORES; c++) begin : gen_grant
    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
      assign core_grant[c][b] = bank_grant[b][c];
    end

    // Out-of-range requests need no bank and leave the queue at once
    assign pop[c]       = head_valid_q[c] & (head_range[c] | |core_grant[c]);
    assign range_err[c] = head_valid_q[c] & head_range[c];
  end

  // RETURN PATH
  // Grant cycle -> SRAM read -> rd_return_q (attribute store) -> xbar_q -> output
  // register. The bank select travels as a one-hot vector that is all zero for
  // an out-of-range read, so the crossbar mux returns zeros for it.
  logic [3:0]       issue_valid_q;
  logic [3:0][3:0]  issue_bank_q;
  logic [3:0]       return_valid_q;
  logic [3:0][3:0]  return_bank_q;
  logic [3:0]       xbar_valid_q;
  logic [3:0][95:0] xbar_q;
  logic [3:0]       rsp_valid_q;
  logic [3:0][95:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q  <= '0;
      return_valid_q <= '0;
      xbar_valid_q   <= '0;
      rsp_valid_q    <= '0;
    end else begin
      issue_valid_q  <= pop;
      return_valid_q <= issue_valid_q;
      xbar_valid_q   <= return_valid_q;
      rsp_valid_q    <= xbar_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank_q  <= core_grant;
    return_bank_q <= issue_bank_q;
  end

  for (genvar c = 0; c < CORES; c++) begin : gen_return
    logic        xbar_clk;
    logic        rsp_clk;
    logic [95:0] xbar_select;

    // Kept to an AND-OR mux: rd_return_q sits at the banks, xbar_q at the east edge
    always_comb begin
      xbar_select = '0;
      for (int b = 0; b < BANKS; b++) begin
        xbar_select = xbar_select | ({96{return_bank_q[c][b]}} & rd_return[96*b +: 96]);
      end
    end

    pwl_clock_gate u_xbar_gate (
      .clk     (clk),
      .en      (return_valid_q[c]),
      .test_en (scan_en),
      .gclk    (xbar_clk)
    );

    // A return caught by reset is dropped, so the output keeps the last one
    pwl_clock_gate u_rsp_gate (
      .clk     (clk),
      .en      (xbar_valid_q[c] & ~rst),
      .test_en (scan_en),
      .gclk    (rsp_clk)
    );

    always_ff @(posedge xbar_clk) begin
      xbar_q[c] <= xbar_select;
    end

    always_ff @(posedge rsp_clk) begin
      rsp_data_q[c] <= xbar_q[c];
    end
  end

  assign rd_rsp_valid = rsp_valid_q;
  assign rd_rsp_data  = rsp_data_q;
  assign read_event   = rsp_valid_q;

endmodule
