// Setup unit that turns primitive coefficients and component vertex values into plane equations.
module pwl_setup #(
  parameter int SETUP_LANES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         stp_valid,
  output logic         stp_ready,
  input  logic         stp_header,
  input  logic         stp_last,
  input  logic [127:0] stp_data,

  input  logic [10:0]  ring_tail,
  input  logic [6:0]   retire_count,
  output logic [6:0]   hdr_count,

  output logic         prim_open_valid,
  output logic [5:0]   prim_open_slot,
  output logic [9:0]   prim_open_base,
  output logic         prim_open_empty,

  output logic         pe_wr_valid,
  output logic [9:0]   pe_wr_addr,
  output logic [95:0]  pe_wr_data,
  output logic         pe_wr_last,
  output logic [5:0]   pe_wr_slot,
  output logic [5:0]   pe_wr_count,

  output logic         fmt_error,
  output logic         comp_event
);

  // Pipeline positions counted from the cycle in which a beat is taken from the input buffer.
  localparam int SUB_STAGES = 4;
  localparam int MUL_STAGES = 2;
  localparam int DOT_STAGES = 5;
  localparam int ROUNDS = (SETUP_LANES == 2) ? 2 : 4;              // multiplier cycles per component
  localparam int COEF_STAGE = SUB_STAGES - 1;                        // first coefficient operand load
  localparam int MUL_STAGE = SUB_STAGES;                             // first multiplier cycle
  localparam int PRODUCT_STAGE = SUB_STAGES + MUL_STAGES;            // first product
  localparam int FREE_STAGE = COEF_STAGE + ROUNDS - 1;               // last coefficient operand load
  localparam int WRITE_STAGE = PRODUCT_STAGE + DOT_STAGES + ROUNDS - 1;
  localparam int GX_STAGE = WRITE_STAGE - ROUNDS / 2;

  // INPUT SKID BUFFER
  logic         head_valid_q;
  logic         head_header_q;
  logic         head_last_q;
  logic [127:0] head_data_q;
  logic         skid_valid_q;
  logic         skid_header_q;
  logic         skid_last_q;
  logic [127:0] skid_data_q;
  logic         ready_q;
  logic         in_fire;
  logic         take;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;

  assign in_fire = stp_valid & ready_q;
  assign head_free = take | ~head_valid_q;
  assign head_load = head_free & (skid_valid_q | in_fire);
  assign skid_load = ~head_free & in_fire;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid_q | in_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= skid_valid_q | in_fire;
      end
      skid_valid_q <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  logic head_gclk;
  logic skid_gclk;

  pwl_clock_gate u_gate_head (.clk(clk), .en(head_load), .test_en(scan_en), .gclk(head_gclk));
  pwl_clock_gate u_gate_skid (.clk(clk), .en(skid_load), .test_en(scan_en), .gclk(skid_gclk));

  always_ff @(posedge head_gclk) begin
    head_header_q <= skid_valid_q ? skid_header_q : stp_header;
    head_last_q <= skid_valid_q ? skid_last_q : stp_last;
    head_data_q <= skid_valid_q ? skid_data_q : stp_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_header_q <= stp_header;
    skid_last_q <= stp_last;
    skid_data_q <= stp_data;
  end

  assign stp_ready = ready_q;

  // ADMISSION
  logic [3:0]  set_busy_q;
  logic        open_q;
  logic [1:0]  open_set_q;
  logic [5:0]  open_slot_q;
  logic [5:0]  open_count_q;
  logic [6:0]  hdr_count_q;
  logic [10:0] ring_head_q;
  logic        table_ok_q;
  logic        ring_ok_q;
  logic        slot_free;
  logic        component_kept;
  logic        header_ok;
  logic        component_ok;
  logic        take_header;
  logic        take_component;
  logic        take_kept;
  logic        take_arith;
  logic        take_marker;
  logic        take_end;
  logic        take_set;
  logic [1:0]  free_set;
  logic        format_bad;

  // Control pipeline, one entry per component or primitive end.
  logic [WRITE_STAGE:1] ctl_write_q;
  logic [WRITE_STAGE - 1:1] ctl_marker_q;
  logic [WRITE_STAGE:1] ctl_end_q;
  logic [WRITE_STAGE:1] ctl_arith;
  logic [FREE_STAGE:1][1:0] ctl_set;
  logic [WRITE_STAGE:1]     ctl_flat;

  // Components enter the multipliers one every ROUNDS cycles.
  assign slot_free = ~|ctl_write_q[ROUNDS - 1:1];

  assign component_kept = open_q & (open_count_q != 6'd63);
  assign header_ok = table_ok_q & ~&set_busy_q;
  assign component_ok = ~component_kept | (ring_ok_q & slot_free);
  assign take = head_valid_q & (head_header_q ? header_ok : component_ok);

  assign take_header = take & head_header_q;
  assign take_component = take & ~head_header_q;
  assign take_kept = take_component & component_kept;
  assign take_arith = take_kept & ~head_data_q[96];
  assign take_set = take_header & ~head_last_q;

  // A header closes an open primitive, and so does a last component past the 63rd.
  assign take_marker = (take_header & open_q) | (take_component & open_q & ~component_kept & head_last_q);
  assign take_end = take_marker | (take_kept & head_last_q);

  assign format_bad = (take_header & open_q)
                    | (take_component & ~component_kept)
                    | (take_kept & (head_data_q[127:97] != 31'd0));

  always_comb begin
    free_set = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (!set_busy_q[index]) begin
        free_set = 2'(index);
      end
    end
  end

  logic [6:0]  hdr_count_next;
  logic [10:0] ring_head_next;
  logic [6:0]  table_used;
  logic [10:0] ring_used;

  assign hdr_count_next = hdr_count_q + {6'd0, take_header};
  assign ring_head_next = ring_head_q + {10'd0, take_kept};
  assign table_used = hdr_count_next - retire_count;
  assign ring_used = ring_head_next - ring_tail;

  // The checks use this cycle's own updates and last cycle's retirements, which only delays a beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      hdr_count_q <= 7'd0;
      ring_head_q <= 11'd0;
      table_ok_q <= 1'b0;
      ring_ok_q <= 1'b0;
    end else begin
      if (take_header) begin
        open_q <= ~head_last_q;
      end else if (take_component & head_last_q) begin
        open_q <= 1'b0;
      end
      hdr_count_q <= hdr_count_next;
      ring_head_q <= ring_head_next;
      table_ok_q <= ~table_used[6];
      ring_ok_q <= ~ring_used[10];
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      open_set_q <= free_set;
      open_slot_q <= hdr_count_q[5:0];
      open_count_q <= 6'd0;
    end else if (take_kept) begin
      open_count_q <= open_count_q + 6'd1;
    end
  end

  assign hdr_count = hdr_count_q;

  // HEADER EVENT AND FORMAT ERROR
  logic       prim_open_valid_q;
  logic [5:0] prim_open_slot_q;
  logic [9:0] prim_open_base_q;
  logic       prim_open_empty_q;
  logic       fmt_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_open_valid_q <= 1'b0;
      fmt_error_q <= 1'b0;
    end else begin
      prim_open_valid_q <= take_header;
      fmt_error_q <= format_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      prim_open_slot_q <= hdr_count_q[5:0];
      prim_open_base_q <= ring_head_q[9:0];
      prim_open_empty_q <= head_last_q;
    end
  end

  assign prim_open_valid = prim_open_valid_q;
  assign prim_open_slot = prim_open_slot_q;
  assign prim_open_base = prim_open_base_q;
  assign prim_open_empty = prim_open_empty_q;
  assign fmt_error = fmt_error_q;

  // COEFFICIENT SETS
  logic [3:0][127:0] coef_set;
  logic [3:0]        set_free;

  genvar set_index;
  generate
    for (set_index = 0; set_index < 4; set_index++) begin : g_set
      logic         set_gclk;
      logic [127:0] coef_q;

      pwl_clock_gate u_gate_set (
        .clk     (clk),
        .en      (take_set & (free_set == 2'(set_index))),
        .test_en (scan_en),
        .gclk    (set_gclk)
      );

      always_ff @(posedge set_gclk) begin
        coef_q <= head_data_q;
      end

      assign coef_set[set_index] = coef_q;
      assign set_free[set_index] = ctl_end_q[FREE_STAGE] & (ctl_set[FREE_STAGE] == 2'(set_index));
    end
  endgenerate

  // A set freed in a cycle is taken again at the earliest in the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy_q <= 4'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (take_set && (free_set == 2'(index))) begin
          set_busy_q[index] <= 1'b1;
        end else if (set_free[index]) begin
          set_busy_q[index] <= 1'b0;
        end
      end
    end
  end

  // CONTROL PIPELINE
  logic [31:0] reference;

  // Reference value after the input rules.
  always_comb begin
    if (head_data_q[30:23] == 8'd0) begin
      reference = {head_data_q[31], 31'd0};
    end else if ((head_data_q[30:23] == 8'hFF) && (head_data_q[22:0] != 23'd0)) begin
      reference = 32'h7FC0_0000;
    end else begin
      reference = head_data_q[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_write_q <= '0;
      ctl_marker_q <= '0;
      ctl_end_q <= '0;
    end else begin
      ctl_write_q <= {ctl_write_q[WRITE_STAGE - 1:1], take_kept};
      ctl_marker_q <= {ctl_marker_q[WRITE_STAGE - 2:1], take_marker};
      ctl_end_q <= {ctl_end_q[WRITE_STAGE - 1:1], take_end};
    end
  end

  genvar stage;
  generate
    for (stage = 1; stage <= WRITE_STAGE; stage++) begin : g_ctl
      logic        ctl_gclk;
      logic        load;
      logic [5:0]  slot_in;
      logic        flat_in;
      logic [31:0] ref_in;
      logic [5:0]  slot_q;
      logic        flat_q;
      logic [31:0] ref_q;

      if (stage == 1) begin : g_first
        assign load = take_kept | take_marker;
        assign slot_in = open_slot_q;
        assign flat_in = head_data_q[96];
        assign ref_in = reference;
      end else begin : g_next
        assign load = ctl_write_q[stage - 1] | ctl_marker_q[stage - 1];
        assign slot_in = g_ctl[stage - 1].slot_q;
        assign flat_in = g_ctl[stage - 1].flat_q;
        assign ref_in = g_ctl[stage - 1].ref_q;
      end

      pwl_clock_gate u_gate_ctl (.clk(clk), .en(load), .test_en(scan_en), .gclk(ctl_gclk));

      always_ff @(posedge ctl_gclk) begin
        slot_q <= slot_in;
        flat_q <= flat_in;
        ref_q <= ref_in;
      end

      // The set tag is needed only up to the last coefficient load.
      if (stage <= FREE_STAGE) begin : g_tag
        logic [1:0] set_in;
        logic [1:0] set_q;

        if (stage == 1) begin : g_first_tag
          assign set_in = open_set_q;
        end else begin : g_next_tag
          assign set_in = ctl_set[stage - 1];
        end

        always_ff @(posedge ctl_gclk) begin
          set_q <= set_in;
        end

        assign ctl_set[stage] = set_q;
      end

      assign ctl_flat[stage] = flat_q;
      assign ctl_arith[stage] = ctl_write_q[stage] & ~flat_q;
    end
  endgenerate

  // SUBTRACTORS
  logic [31:0] first_diff;
  logic [31:0] second_diff;

  pwl_fp_sub u_sub_first (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (take_arith),
    .in_x      (head_data_q[63:32]),
    .in_y      (head_data_q[31:0]),
    .out_valid (),
    .out_diff  (first_diff)
  );

  pwl_fp_sub u_sub_second (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (take_arith),
    .in_x      (head_data_q[95:64]),
    .in_y      (head_data_q[31:0]),
    .out_valid (),
    .out_diff  (second_diff)
  );

  // MULTIPLIER LANES AND FUSED ADDER
  logic        dot_valid;
  logic        dot_first_sign;
  logic [8:0]  dot_first_exp;
  logic [47:0] dot_first_sig;
  logic        dot_first_zero;
  logic        dot_first_inf;
  logic        dot_first_nan;
  logic        dot_second_sign;
  logic [8:0]  dot_second_exp;
  logic [47:0] dot_second_sig;
  logic        dot_second_zero;
  logic        dot_second_inf;
  logic        dot_second_nan;

  generate
    if (SETUP_LANES == 2) begin : g_two_lanes
      // Lane 0 forms d1*a then d1*c, lane 1 forms d2*b then d2*d.
      logic [31:0]  coef_first_q;
      logic [31:0]  coef_second_q;
      logic         coef_load;
      logic         coef_gclk;
      logic         mul_valid;
      logic         first_valid;
      logic [127:0] coef_round_first;
      logic [127:0] coef_round_second;

      assign coef_load = ctl_arith[COEF_STAGE] | ctl_arith[COEF_STAGE + 1];

      pwl_clock_gate u_gate_coef (.clk(clk), .en(coef_load), .test_en(scan_en), .gclk(coef_gclk));

      assign coef_round_first = coef_set[ctl_set[COEF_STAGE]];
      assign coef_round_second = coef_set[ctl_set[COEF_STAGE + 1]];

      always_ff @(posedge coef_gclk) begin
        if (ctl_arith[COEF_STAGE]) begin
          coef_first_q <= coef_round_first[31:0];
          coef_second_q <= coef_round_first[63:32];
        end else begin
          coef_first_q <= coef_round_second[95:64];
          coef_second_q <= coef_round_second[127:96];
        end
      end

      assign mul_valid = ctl_arith[MUL_STAGE] | ctl_arith[MUL_STAGE + 1];

      pwl_fp_mul u_mul_first (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (mul_valid),
        .in_a      (first_diff),
        .in_b      (coef_first_q),
        .out_valid (first_valid),
        .out_sign  (dot_first_sign),
        .out_exp   (dot_first_exp),
        .out_sig   (dot_first_sig),
        .out_zero  (dot_first_zero),
        .out_inf   (dot_first_inf),
        .out_nan   (dot_first_nan)
      );

      pwl_fp_mul u_mul_second (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (mul_valid),
        .in_a      (second_diff),
        .in_b      (coef_second_q),
        .out_valid (),
        .out_sign  (dot_second_sign),
        .out_exp   (dot_second_exp),
        .out_sig   (dot_second_sig),
        .out_zero  (dot_second_zero),
        .out_inf   (dot_second_inf),
        .out_nan   (dot_second_nan)
      );

      assign dot_valid = first_valid;
    end else begin : g_one_lane
      // One lane forms d1*a, d2*b, d1*c, d2*d, and the first product of each pair waits a cycle.
      logic [31:0] coef_q;
      logic        coef_load;
      logic        coef_gclk;
      logic [31:0] coef_next;
      logic        mul_valid;
      logic [31:0] multiplicand;
      logic        product_valid;
      logic        product_sign;
      logic [8:0]  product_exp;
      logic [47:0] product_sig;
      logic        product_zero;
      logic        product_inf;
      logic        product_nan;
      logic        hold_load;
      logic        hold_gclk;
      logic        hold_sign_q;
      logic [8:0]  hold_exp_q;
      logic [47:0] hold_sig_q;
      logic        hold_zero_q;
      logic        hold_inf_q;
      logic        hold_nan_q;

      assign coef_load = |ctl_arith[COEF_STAGE + 3:COEF_STAGE];

      always_comb begin
        coef_next = '0;
        for (int round = 0; round < 4; round++) begin
          logic [127:0] chosen;
          chosen = coef_set[ctl_set[COEF_STAGE + round]];
          if (ctl_arith[COEF_STAGE + round]) begin
            coef_next = chosen[32 * round +: 32];
          end
        end
      end

      pwl_clock_gate u_gate_coef (.clk(clk), .en(coef_load), .test_en(scan_en), .gclk(coef_gclk));

      always_ff @(posedge coef_gclk) begin
        coef_q <= coef_next;
      end

      assign mul_valid = |ctl_arith[MUL_STAGE + 3:MUL_STAGE];
      assign multiplicand = (ctl_arith[MUL_STAGE + 1] | ctl_arith[MUL_STAGE + 3]) ? second_diff : first_diff;

      pwl_fp_mul u_mul (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (mul_valid),
        .in_a      (multiplicand),
        .in_b      (coef_q),
        .out_valid (product_valid),
        .out_sign  (product_sign),
        .out_exp   (product_exp),
        .out_sig   (product_sig),
        .out_zero  (product_zero),
        .out_inf   (product_inf),
        .out_nan   (product_nan)
      );

      assign hold_load = ctl_arith[PRODUCT_STAGE] | ctl_arith[PRODUCT_STAGE + 2];

      pwl_clock_gate u_gate_hold (.clk(clk), .en(hold_load), .test_en(scan_en), .gclk(hold_gclk));

      always_ff @(posedge hold_gclk) begin
        hold_sign_q <= product_sign;
        hold_exp_q <= product_exp;
        hold_sig_q <= product_sig;
        hold_zero_q <= product_zero;
        hold_inf_q <= product_inf;
        hold_nan_q <= product_nan;
      end

      assign dot_valid = ctl_arith[PRODUCT_STAGE + 1] | ctl_arith[PRODUCT_STAGE + 3];
      assign dot_first_sign = hold_sign_q;
      assign dot_first_exp = hold_exp_q;
      assign dot_first_sig = hold_sig_q;
      assign dot_first_zero = hold_zero_q;
      assign dot_first_inf = hold_inf_q;
      assign dot_first_nan = hold_nan_q;
      assign dot_second_sign = product_sign;
      assign dot_second_exp = product_exp;
      assign dot_second_sig = product_sig;
      assign dot_second_zero = product_zero;
      assign dot_second_inf = product_inf;
      assign dot_second_nan = product_nan;
    end
  endgenerate

  logic [31:0] gradient;

  pwl_fp_dot2 u_dot (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (dot_valid),
    .first_sign  (dot_first_sign),
    .first_exp   (dot_first_exp),
    .first_sig   (dot_first_sig),
    .first_zero  (dot_first_zero),
    .first_inf   (dot_first_inf),
    .first_nan   (dot_first_nan),
    .second_sign (dot_second_sign),
    .second_exp  (dot_second_exp),
    .second_sig  (dot_second_sig),
    .second_zero (dot_second_zero),
    .second_inf  (dot_second_inf),
    .second_nan  (dot_second_nan),
    .out_valid   (),
    .out_result  (gradient)
  );

  // PLANE EQUATION WRITE
  logic [31:0] gx_q;
  logic        gx_gclk;

  pwl_clock_gate u_gate_gx (.clk(clk), .en(ctl_write_q[GX_STAGE]), .test_en(scan_en), .gclk(gx_gclk));

  always_ff @(posedge gx_gclk) begin
    gx_q <= ctl_flat[GX_STAGE] ? 32'd0 : gradient;
  end

  logic [9:0] write_addr_q;
  logic [5:0] write_count_q;

  // The count includes the write at the output when there is one.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr_q <= 10'd0;
      write_count_q <= 6'd0;
    end else begin
      if (ctl_write_q[WRITE_STAGE]) begin
        write_addr_q <= write_addr_q + 10'd1;
      end
      if (ctl_end_q[WRITE_STAGE]) begin
        write_count_q <= {5'd0, ctl_write_q[WRITE_STAGE - 1]};
      end else begin
        write_count_q <= write_count_q + {5'd0, ctl_write_q[WRITE_STAGE - 1]};
      end
    end
  end

  assign pe_wr_valid = ctl_write_q[WRITE_STAGE];
  assign pe_wr_addr = write_addr_q;
  assign pe_wr_data = {ctl_flat[WRITE_STAGE] ? 32'd0 : gradient, gx_q, g_ctl[WRITE_STAGE].ref_q};
  assign pe_wr_last = ctl_end_q[WRITE_STAGE];
  assign pe_wr_slot = g_ctl[WRITE_STAGE].slot_q;
  assign pe_wr_count = write_count_q;
  assign comp_event = ctl_write_q[WRITE_STAGE];

endmodule
