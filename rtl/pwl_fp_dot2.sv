// Sum of two exact products with one rounding to binary32, five pipeline stages.
module pwl_fp_dot2 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        first_sign,
  input  logic [8:0]  first_exp,
  input  logic [47:0] first_sig,
  input  logic        first_zero,
  input  logic        first_inf,
  input  logic        first_nan,
  input  logic        second_sign,
  input  logic [8:0]  second_exp,
  input  logic [47:0] second_sig,
  input  logic        second_zero,
  input  logic        second_inf,
  input  logic        second_nan,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // STAGE VALIDS
  logic d1_valid_q;
  logic d2_valid_q;
  logic d3_valid_q;
  logic d4_valid_q;
  logic d5_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid_q <= 1'b0;
      d2_valid_q <= 1'b0;
      d3_valid_q <= 1'b0;
      d4_valid_q <= 1'b0;
      d5_valid_q <= 1'b0;
    end else begin
      d1_valid_q <= in_valid;
      d2_valid_q <= d1_valid_q;
      d3_valid_q <= d2_valid_q;
      d4_valid_q <= d3_valid_q;
      d5_valid_q <= d4_valid_q;
    end
  end

  // CLOCK GATES
  logic d1_gclk;
  logic d2_gclk;
  logic d3_gclk;
  logic d4_gclk;
  logic d5_gclk;

  pwl_clock_gate u_gate_d1 (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(d1_gclk));
  pwl_clock_gate u_gate_d2 (.clk(clk), .en(d1_valid_q), .test_en(scan_en), .gclk(d2_gclk));
  pwl_clock_gate u_gate_d3 (.clk(clk), .en(d2_valid_q), .test_en(scan_en), .gclk(d3_gclk));
  pwl_clock_gate u_gate_d4 (.clk(clk), .en(d3_valid_q), .test_en(scan_en), .gclk(d4_gclk));
  pwl_clock_gate u_gate_d5 (.clk(clk), .en(d4_valid_q), .test_en(scan_en), .gclk(d5_gclk));

  // STAGE 1: ORDER BY MAGNITUDE
  // Products are normalized and a zero product has exponent 0, so exponent and significand compare as one number.
  logic       swap;
  logic [9:0] first_minus_second;
  logic [9:0] second_minus_first;
  logic [8:0] exp_gap;
  logic [5:0] align_shift;

  assign swap = ({second_exp, second_sig} > {first_exp, first_sig});
  assign first_minus_second = {1'b0, first_exp} - {1'b0, second_exp};
  assign second_minus_first = {1'b0, second_exp} - {1'b0, first_exp};
  assign exp_gap = swap ? second_minus_first[8:0] : first_minus_second[8:0];
  assign align_shift = (exp_gap[8:6] != 3'd0) ? 6'd63 : exp_gap[5:0];

  logic [47:0] d1_big_sig_q;
  logic [47:0] d1_small_sig_q;
  logic [8:0]  d1_exp_q;
  logic [5:0]  d1_shift_q;
  logic        d1_sign_q;
  logic        d1_subtract_q;
  logic        d1_nan_q;
  logic        d1_inf_q;
  logic        d1_inf_sign_q;
  logic        d1_zero_sign_q;

  always_ff @(posedge d1_gclk) begin
    d1_big_sig_q <= swap ? second_sig : first_sig;
    d1_small_sig_q <= swap ? first_sig : second_sig;
    d1_exp_q <= swap ? second_exp : first_exp;
    d1_shift_q <= align_shift;
    d1_sign_q <= swap ? second_sign : first_sign;
    d1_subtract_q <= first_sign ^ second_sign;
    d1_nan_q <= first_nan | second_nan | (first_inf & second_inf & (first_sign ^ second_sign));
    d1_inf_q <= first_inf | second_inf;
    d1_inf_sign_q <= first_inf ? first_sign : second_sign;
    d1_zero_sign_q <= first_zero & second_zero & first_sign & second_sign;
  end

  // STAGE 2: ALIGN
  // Two bits below the larger product keep a one-place alignment exact, and a sticky bit below them stands
  // for everything shifted further.
  logic [49:0] small_aligned;
  logic [47:0] sticky_mask;
  logic        sticky;

  assign small_aligned = {d1_small_sig_q, 2'b00} >> d1_shift_q;

  always_comb begin
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      sticky_mask[bit_index] = ({1'b0, d1_shift_q} > 7'(bit_index + 2));
    end
  end

  assign sticky = |(d1_small_sig_q & sticky_mask);

  logic [47:0] d2_big_sig_q;
  logic [49:0] d2_small_field_q;
  logic [8:0]  d2_exp_q;
  logic        d2_sign_q;
  logic        d2_subtract_q;
  logic        d2_nan_q;
  logic        d2_inf_q;
  logic        d2_inf_sign_q;
  logic        d2_zero_sign_q;

  always_ff @(posedge d2_gclk) begin
    d2_big_sig_q <= d1_big_sig_q;
    d2_small_field_q <= {small_aligned[49:1], small_aligned[0] | sticky};
    d2_exp_q <= d1_exp_q;
    d2_sign_q <= d1_sign_q;
    d2_subtract_q <= d1_subtract_q;
    d2_nan_q <= d1_nan_q;
    d2_inf_q <= d1_inf_q;
    d2_inf_sign_q <= d1_inf_sign_q;
    d2_zero_sign_q <= d1_zero_sign_q;
  end

  // STAGE 3: ADD
  logic [49:0] addend;
  logic [51:0] total;

  // The extra low bit carries the increment of the two's complement.
  assign addend = d2_small_field_q ^ {50{d2_subtract_q}};
  assign total = {1'b0, d2_big_sig_q, 2'b00, d2_subtract_q} + {d2_subtract_q, addend, d2_subtract_q};

  logic [50:0] d3_sum_q;
  logic [9:0]  d3_exp_base_q;
  logic        d3_sign_q;
  logic        d3_nan_q;
  logic        d3_inf_q;
  logic        d3_inf_sign_q;
  logic        d3_zero_sign_q;

  // The result exponent is the larger exponent less 126 and the leading zeros.
  always_ff @(posedge d3_gclk) begin
    d3_sum_q <= total[51:1];
    d3_exp_base_q <= {1'b0, d2_exp_q} - 10'd126;
    d3_sign_q <= d2_sign_q;
    d3_nan_q <= d2_nan_q;
    d3_inf_q <= d2_inf_q;
    d3_inf_sign_q <= d2_inf_sign_q;
    d3_zero_sign_q <= d2_zero_sign_q;
  end

  // STAGE 4: NORMALIZE
  logic [5:0]  lead_zeros;
  logic [50:0] normalized;

  pwl_fp_lzc #(.WIDTH(51)) u_lzc (
    .value (d3_sum_q),
    .count (lead_zeros)
  );

  // Coarse steps first, since the upper count bits settle first.
  always_comb begin
    normalized = d3_sum_q;
    for (int step = 5; step >= 0; step--) begin
      if (lead_zeros[step]) begin
        normalized = normalized << (1 << step);
      end
    end
  end

  logic [22:0] d4_frac_q;
  logic        d4_round_q;
  logic        d4_sticky_q;
  logic [9:0]  d4_exp_q;
  logic [9:0]  d4_exp_up_q;
  logic        d4_sign_q;
  logic        d4_zero_q;
  logic        d4_nan_q;
  logic        d4_inf_q;
  logic        d4_inf_sign_q;
  logic        d4_zero_sign_q;

  // Both exponents are kept so that the rounding carry only selects between them.
  always_ff @(posedge d4_gclk) begin
    d4_frac_q <= normalized[49:27];
    d4_round_q <= normalized[26];
    d4_sticky_q <= |normalized[25:0];
    d4_exp_q <= d3_exp_base_q - {4'd0, lead_zeros};
    d4_exp_up_q <= d3_exp_base_q + 10'd1 - {4'd0, lead_zeros};
    d4_sign_q <= d3_sign_q;
    d4_zero_q <= (d3_sum_q == 51'd0);
    d4_nan_q <= d3_nan_q;
    d4_inf_q <= d3_inf_q;
    d4_inf_sign_q <= d3_inf_sign_q;
    d4_zero_sign_q <= d3_zero_sign_q;
  end

  // STAGE 5: ROUND AND PACK
  logic        round_up;
  logic [23:0] rounded;
  logic        carry;
  logic        overflow;
  logic        underflow;
  logic [7:0]  exp_field;
  logic [31:0] result;

  assign round_up = d4_round_q & (d4_sticky_q | d4_frac_q[0]);
  assign rounded = {1'b0, d4_frac_q} + {23'd0, round_up};
  assign carry = rounded[23];
  assign overflow = carry ? (~d4_exp_up_q[9] & (d4_exp_up_q[8:0] >= 9'd255)) : (~d4_exp_q[9] & (d4_exp_q[8:0] >= 9'd255));
  assign underflow = carry ? (d4_exp_up_q[9] | (d4_exp_up_q == 10'd0)) : (d4_exp_q[9] | (d4_exp_q == 10'd0));
  assign exp_field = carry ? d4_exp_up_q[7:0] : d4_exp_q[7:0];

  always_comb begin
    if (d4_nan_q) begin
      result = 32'h7FC0_0000;
    end else if (d4_inf_q) begin
      result = {d4_inf_sign_q, 8'hFF, 23'd0};
    end else if (d4_zero_q) begin
      result = {d4_zero_sign_q, 31'd0};
    end else if (overflow) begin
      result = {d4_sign_q, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {d4_sign_q, 31'd0};
    end else begin
      result = {d4_sign_q, exp_field, rounded[22:0]};
    end
  end

  logic [31:0] d5_result_q;

  always_ff @(posedge d5_gclk) begin
    d5_result_q <= result;
  end

  assign out_valid = d5_valid_q;
  assign out_result = d5_result_q;

endmodule
