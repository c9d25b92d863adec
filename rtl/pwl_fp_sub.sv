// Binary32 subtractor with flushed subnormals, four pipeline stages.
module pwl_fp_sub (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_x,
  input  logic [31:0] in_y,
  output logic        out_valid,
  output logic [31:0] out_diff
);

  // STAGE VALIDS
  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;
  logic s4_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= in_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  // CLOCK GATES
  logic s1_gclk;
  logic s2_gclk;
  logic s3_gclk;
  logic s4_gclk;

  pwl_clock_gate u_gate_s1 (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(s1_gclk));
  pwl_clock_gate u_gate_s2 (.clk(clk), .en(s1_valid_q), .test_en(scan_en), .gclk(s2_gclk));
  pwl_clock_gate u_gate_s3 (.clk(clk), .en(s2_valid_q), .test_en(scan_en), .gclk(s3_gclk));
  pwl_clock_gate u_gate_s4 (.clk(clk), .en(s3_valid_q), .test_en(scan_en), .gclk(s4_gclk));

  // STAGE 1: UNPACK, ORDER BY MAGNITUDE
  logic        x_sign;
  logic        y_sign;
  logic [7:0]  x_exp;
  logic [7:0]  y_exp;
  logic        x_zero;
  logic        y_zero;
  logic        x_inf;
  logic        y_inf;
  logic        x_nan;
  logic        y_nan;
  logic [30:0] x_mag;
  logic [30:0] y_mag;
  logic [23:0] x_sig;
  logic [23:0] y_sig;
  logic        swap;
  logic [8:0]  x_minus_y;
  logic [8:0]  y_minus_x;
  logic [7:0]  exp_gap;
  logic [4:0]  align_shift;

  assign x_sign = in_x[31];
  assign y_sign = in_y[31];
  assign x_exp = in_x[30:23];
  assign y_exp = in_y[30:23];

  assign x_zero = (x_exp == 8'd0);
  assign y_zero = (y_exp == 8'd0);
  assign x_inf = (x_exp == 8'hFF) && (in_x[22:0] == 23'd0);
  assign y_inf = (y_exp == 8'hFF) && (in_y[22:0] == 23'd0);
  assign x_nan = (x_exp == 8'hFF) && (in_x[22:0] != 23'd0);
  assign y_nan = (y_exp == 8'hFF) && (in_y[22:0] != 23'd0);

  assign x_mag = x_zero ? 31'd0 : in_x[30:0];
  assign y_mag = y_zero ? 31'd0 : in_y[30:0];
  assign x_sig = x_zero ? 24'd0 : {1'b1, in_x[22:0]};
  assign y_sig = y_zero ? 24'd0 : {1'b1, in_y[22:0]};

  assign swap = (y_mag > x_mag);

  assign x_minus_y = {1'b0, x_exp} - {1'b0, y_exp};
  assign y_minus_x = {1'b0, y_exp} - {1'b0, x_exp};
  assign exp_gap = swap ? y_minus_x[7:0] : x_minus_y[7:0];
  assign align_shift = (exp_gap[7:5] != 3'd0) ? 5'd31 : exp_gap[4:0];

  logic [23:0] s1_big_sig_q;
  logic [23:0] s1_small_sig_q;
  logic [7:0]  s1_exp_q;
  logic [4:0]  s1_shift_q;
  logic        s1_sign_q;
  logic        s1_subtract_q;
  logic        s1_nan_q;
  logic        s1_inf_q;
  logic        s1_zero_sign_q;

  // The result sign is the larger operand's, which is also the sign of an infinite result.
  always_ff @(posedge s1_gclk) begin
    s1_big_sig_q <= swap ? y_sig : x_sig;
    s1_small_sig_q <= swap ? x_sig : y_sig;
    s1_exp_q <= swap ? y_exp : x_exp;
    s1_shift_q <= align_shift;
    s1_sign_q <= swap ? ~y_sign : x_sign;
    s1_subtract_q <= (x_sign == y_sign);
    s1_nan_q <= x_nan | y_nan | (x_inf & y_inf & (x_sign == y_sign));
    s1_inf_q <= x_inf | y_inf;
    s1_zero_sign_q <= x_zero & y_zero & x_sign & ~y_sign;
  end

  // STAGE 2: ALIGN AND ADD
  logic [26:0] big_field;
  logic [26:0] small_aligned;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [26:0] small_field;
  logic [26:0] addend;
  logic [28:0] total;

  assign big_field = {s1_big_sig_q, 3'b000};
  assign small_aligned = {s1_small_sig_q, 3'b000} >> s1_shift_q;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      sticky_mask[bit_index] = ({1'b0, s1_shift_q} > 6'(bit_index + 3));
    end
  end

  assign sticky = |(s1_small_sig_q & sticky_mask);
  assign small_field = {small_aligned[26:1], small_aligned[0] | sticky};

  // The extra low bit carries the increment of the two's complement.
  assign addend = small_field ^ {27{s1_subtract_q}};
  assign total = {1'b0, big_field, s1_subtract_q} + {s1_subtract_q, addend, s1_subtract_q};

  logic [27:0] s2_sum_q;
  logic [7:0]  s2_exp_q;
  logic        s2_sign_q;
  logic        s2_nan_q;
  logic        s2_inf_q;
  logic        s2_zero_sign_q;

  always_ff @(posedge s2_gclk) begin
    s2_sum_q <= total[28:1];
    s2_exp_q <= s1_exp_q;
    s2_sign_q <= s1_sign_q;
    s2_nan_q <= s1_nan_q;
    s2_inf_q <= s1_inf_q;
    s2_zero_sign_q <= s1_zero_sign_q;
  end

  // STAGE 3: NORMALIZE
  logic [4:0]  lead_zeros;
  logic [27:0] normalized;

  pwl_fp_lzc #(.WIDTH(28)) u_lzc (
    .value (s2_sum_q),
    .count (lead_zeros)
  );

  // Coarse steps first, since the upper count bits settle first.
  always_comb begin
    normalized = s2_sum_q;
    for (int step = 4; step >= 0; step--) begin
      if (lead_zeros[step]) begin
        normalized = normalized << (1 << step);
      end
    end
  end


  logic [22:0] s3_frac_q;
  logic        s3_round_q;
  logic        s3_sticky_q;
  logic [9:0]  s3_exp_q;
  logic [9:0]  s3_exp_up_q;
  logic        s3_sign_q;
  logic        s3_zero_q;
  logic        s3_nan_q;
  logic        s3_inf_q;
  logic        s3_zero_sign_q;

  // Both exponents are kept so that the rounding carry only selects between them.
  always_ff @(posedge s3_gclk) begin
    s3_frac_q <= normalized[26:4];
    s3_round_q <= normalized[3];
    s3_sticky_q <= |normalized[2:0];
    s3_exp_q <= {2'b00, s2_exp_q} + 10'd1 - {5'd0, lead_zeros};
    s3_exp_up_q <= {2'b00, s2_exp_q} + 10'd2 - {5'd0, lead_zeros};
    s3_sign_q <= s2_sign_q;
    s3_zero_q <= (s2_sum_q == 28'd0);
    s3_nan_q <= s2_nan_q;
    s3_inf_q <= s2_inf_q;
    s3_zero_sign_q <= s2_zero_sign_q;
  end

  // STAGE 4: ROUND AND PACK
  logic        round_up;
  logic [23:0] rounded;
  logic        carry;
  logic        overflow;
  logic        underflow;
  logic [7:0]  exp_field;
  logic [31:0] result;

  assign round_up = s3_round_q & (s3_sticky_q | s3_frac_q[0]);
  assign rounded = {1'b0, s3_frac_q} + {23'd0, round_up};
  assign carry = rounded[23];
  assign overflow = carry ? (~s3_exp_up_q[9] & (s3_exp_up_q[8:0] >= 9'd255)) : (~s3_exp_q[9] & (s3_exp_q[8:0] >= 9'd255));
  assign underflow = carry ? (s3_exp_up_q[9] | (s3_exp_up_q == 10'd0)) : (s3_exp_q[9] | (s3_exp_q == 10'd0));
  assign exp_field = carry ? s3_exp_up_q[7:0] : s3_exp_q[7:0];

  always_comb begin
    if (s3_nan_q) begin
      result = 32'h7FC0_0000;
    end else if (s3_inf_q | (~s3_zero_q & overflow)) begin
      result = {s3_sign_q, 8'hFF, 23'd0};
    end else if (s3_zero_q) begin
      result = {s3_zero_sign_q, 31'd0};
    end else if (underflow) begin
      result = {s3_sign_q, 31'd0};
    end else begin
      result = {s3_sign_q, exp_field, rounded[22:0]};
    end
  end

  logic [31:0] s4_diff_q;

  always_ff @(posedge s4_gclk) begin
    s4_diff_q <= result;
  end

  assign out_valid = s4_valid_q;
  assign out_diff = s4_diff_q;

endmodule
