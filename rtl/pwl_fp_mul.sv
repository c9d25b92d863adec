// Exact binary32 product with a radix-4 Booth multiplier and a registered carry-save tree.
module pwl_fp_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic        out_sign,
  output logic [8:0]  out_exp,     // exponent sum, 0 for a zero product
  output logic [47:0] out_sig,     // normalized, bit 47 set unless zero
  output logic        out_zero,
  output logic        out_inf,
  output logic        out_nan
);

  localparam int ROWS = 13;
  localparam int TREE_LEVELS = 5;

  // STAGE VALIDS
  logic m1_valid_q;
  logic m2_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= in_valid;
      m2_valid_q <= m1_valid_q;
    end
  end

  // CLOCK GATES
  logic m1_gclk;
  logic m2_gclk;

  pwl_clock_gate u_gate_m1 (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(m1_gclk));
  pwl_clock_gate u_gate_m2 (.clk(clk), .en(m1_valid_q), .test_en(scan_en), .gclk(m2_gclk));

  // OPERAND CLASSES
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_sig;
  logic [25:0] b_sig;

  assign a_exp = in_a[30:23];
  assign b_exp = in_b[30:23];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_inf = (a_exp == 8'hFF) && (in_a[22:0] == 23'd0);
  assign b_inf = (b_exp == 8'hFF) && (in_b[22:0] == 23'd0);
  assign a_nan = (a_exp == 8'hFF) && (in_a[22:0] != 23'd0);
  assign b_nan = (b_exp == 8'hFF) && (in_b[22:0] != 23'd0);

  // Zero operands keep their hidden bit here, and stage 2 clears the product instead.
  assign a_sig = {1'b1, in_a[22:0]};
  assign b_sig = {3'b001, in_b[22:0]};

  // BOOTH DIGITS AND PARTIAL PRODUCTS
  logic [ROWS-1:0]       digit_one;
  logic [ROWS-1:0]       digit_two;
  logic [ROWS-1:0]       digit_neg;
  logic [24:0]           a_single;
  logic [24:0]           a_double;
  logic [ROWS-1:0][47:0] rows;

  assign a_single = {1'b0, a_sig};
  assign a_double = {a_sig, 1'b0};

  // Sign extension by the usual constant pattern, the negation bit of each row in the row below.
  genvar digit;
  generate
    for (digit = 0; digit < ROWS; digit++) begin : g_row
      logic        upper;
      logic        middle;
      logic        lower;
      logic [24:0] partial;
      logic [50:0] wide;

      assign upper = b_sig[2 * digit + 1];
      assign middle = b_sig[2 * digit];

      if (digit == 0) begin : g_first
        assign lower = 1'b0;
        assign wide = 51'({~upper, upper, upper, partial});
      end else begin : g_next
        assign lower = b_sig[2 * digit - 1];
        assign wide = (51'({1'b1, ~upper, partial}) << (2 * digit)) | (51'(digit_neg[digit - 1]) << (2 * digit - 2));
      end

      assign digit_one[digit] = middle ^ lower;
      assign digit_two[digit] = (upper & ~middle & ~lower) | (~upper & middle & lower);
      assign digit_neg[digit] = upper;
      assign partial = (({25{digit_one[digit]}} & a_single) | ({25{digit_two[digit]}} & a_double)) ^ {25{upper}};
      assign rows[digit] = wide[47:0];
    end
  endgenerate

  // CARRY-SAVE TREE
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  genvar level;
  genvar triple;
  genvar spare;
  generate
    for (level = 0; level <= TREE_LEVELS; level++) begin : g_tree
      localparam int COUNT = rows_at(level);
      logic [COUNT-1:0][47:0] row;

      if (level == 0) begin : g_leaves
        assign row = rows;
      end else begin : g_reduce
        localparam int PREVIOUS = rows_at(level - 1);

        for (triple = 0; triple < PREVIOUS / 3; triple++) begin : g_csa
          logic [47:0] first;
          logic [47:0] second;
          logic [47:0] third;
          logic [47:0] majority;

          assign first = g_tree[level - 1].row[3 * triple];
          assign second = g_tree[level - 1].row[3 * triple + 1];
          assign third = g_tree[level - 1].row[3 * triple + 2];
          assign majority = (first & second) | (first & third) | (second & third);
          assign row[2 * triple] = first ^ second ^ third;
          assign row[2 * triple + 1] = {majority[46:0], 1'b0};
        end

        for (spare = 0; spare < PREVIOUS % 3; spare++) begin : g_pass
          assign row[2 * (PREVIOUS / 3) + spare] = g_tree[level - 1].row[3 * (PREVIOUS / 3) + spare];
        end
      end
    end
  endgenerate

  // STAGE 1 REGISTERS
  logic [47:0] m1_sum_q;
  logic [47:0] m1_carry_q;
  logic        m1_sign_q;
  logic [8:0]  m1_exp_q;
  logic        m1_zero_q;
  logic        m1_inf_q;
  logic        m1_nan_q;

  always_ff @(posedge m1_gclk) begin
    m1_sum_q <= g_tree[TREE_LEVELS].row[0];
    m1_carry_q <= g_tree[TREE_LEVELS].row[1];
    m1_sign_q <= in_a[31] ^ in_b[31];
    m1_exp_q <= {1'b0, a_exp} + {1'b0, b_exp};
    m1_zero_q <= a_zero | b_zero;
    m1_inf_q <= a_inf | b_inf;
    m1_nan_q <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
  end

  // STAGE 2: FINAL ADDER AND NORMALIZE
  logic [47:0] product;
  logic [47:0] normalized;
  logic [8:0]  exp_next;

  assign product = m1_sum_q + m1_carry_q;
  assign exp_next = m1_exp_q + 9'd1;

  always_comb begin
    if (m1_zero_q) begin
      normalized = 48'd0;
    end else if (product[47]) begin
      normalized = product;
    end else begin
      normalized = {product[46:0], 1'b0};
    end
  end

  logic        m2_sign_q;
  logic [8:0]  m2_exp_q;
  logic [47:0] m2_sig_q;
  logic        m2_zero_q;
  logic        m2_inf_q;
  logic        m2_nan_q;

  always_ff @(posedge m2_gclk) begin
    m2_sign_q <= m1_sign_q;
    m2_exp_q <= m1_zero_q ? 9'd0 : (product[47] ? exp_next : m1_exp_q);
    m2_sig_q <= normalized;
    m2_zero_q <= m1_zero_q;
    m2_inf_q <= m1_inf_q;
    m2_nan_q <= m1_nan_q;
  end

  assign out_valid = m2_valid_q;
  assign out_sign = m2_sign_q;
  assign out_exp = m2_exp_q;
  assign out_sig = m2_sig_q;
  assign out_zero = m2_zero_q;
  assign out_inf = m2_inf_q;
  assign out_nan = m2_nan_q;

endmodule
