// One lane of the weight solver, which takes a slot every 8 cycles. Two
// multipliers form the 16 products of det, bound and the numerators in the
// first period, and a third, shared with solver_reciprocal, forms 1/det and
// then scales the four numerator parts by it. Each step has a fixed phase
// of the period (phase 0 is the cycle after the load, counted as cycle 0),
// so the slots overlap without conflict, and the result is held in cycles
// 54 to 61 for the write port.
module solver_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         phase,
  input  logic               load_solve,
  input  logic [6:0]         load_slot,
  input  logic signed [15:0] load_r11,
  input  logic signed [15:0] load_r22,
  input  logic signed [15:0] load_r12_re,
  input  logic signed [15:0] load_r12_im,
  input  logic signed [15:0] load_p1_re,
  input  logic signed [15:0] load_p1_im,
  input  logic signed [15:0] load_p2_re,
  input  logic signed [15:0] load_p2_im,
  input  logic [15:0]        load_delta,
  output logic               result_solve,
  output logic               result_clamp,
  output logic [6:0]         result_slot,
  output logic [63:0]        result_weights
);

  // slot registers, loaded in phase 7
  logic               slot_solve;
  logic [6:0]         slot;
  logic signed [15:0] r11;
  logic signed [15:0] r22;
  logic signed [15:0] r12_re;
  logic signed [15:0] r12_im;
  logic signed [15:0] p1_re;
  logic signed [15:0] p1_im;
  logic signed [15:0] p2_re;
  logic signed [15:0] p2_im;
  logic [15:0]        delta;

  always_ff @(posedge clk) begin
    if (rst)
      slot_solve <= 1'b0;
    else if (phase == 3'd7)
      slot_solve <= load_solve;
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      slot <= load_slot;
      r11 <= load_r11;
      r22 <= load_r22;
      r12_re <= load_r12_re;
      r12_im <= load_r12_im;
      p1_re <= load_p1_re;
      p1_im <= load_p1_im;
      p2_re <= load_p2_re;
      p2_im <= load_p2_im;
      delta <= load_delta;
    end
  end

  // a = R11 + delta, d = R22 + delta and R11 + R22 + delta (phase 0)
  // R11 and R22 are never negative, so bit 15 is dropped.
  logic signed [17:0] diagonal_a;
  logic signed [17:0] diagonal_d;
  logic signed [17:0] diagonal_sum;

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      diagonal_a <= signed'({3'd0, r11[14:0]}) + signed'({2'd0, delta});
      diagonal_d <= signed'({3'd0, r22[14:0]}) + signed'({2'd0, delta});
      diagonal_sum <= signed'({3'd0, r11[14:0]}) + signed'({3'd0, r22[14:0]}) + signed'({2'd0, delta});
    end
  end

  // operands of the two product multipliers
  // Products that enter the sums negated get their first factor negated,
  // so the sums below need no subtraction.
  logic signed [17:0] first_a;
  logic signed [17:0] first_b;
  logic signed [17:0] second_a;
  logic signed [17:0] second_b;
  logic               first_negate;
  logic               second_negate;

  always_comb begin
    case (phase)
      3'd0: begin
        first_a = 18'(r12_re);
        first_b = 18'(r12_re);
        first_negate = 1'b1;
        second_a = 18'(r12_im);
        second_b = 18'(r12_im);
        second_negate = 1'b1;
      end
      3'd1: begin
        first_a = diagonal_a;
        first_b = diagonal_d;
        first_negate = 1'b0;
        second_a = signed'({2'd0, delta});
        second_b = diagonal_sum;
        second_negate = 1'b0;
      end
      3'd2: begin
        first_a = diagonal_d;
        first_b = 18'(p1_re);
        first_negate = 1'b0;
        second_a = 18'(r12_re);
        second_b = 18'(p2_re);
        second_negate = 1'b1;
      end
      3'd3: begin
        first_a = 18'(r12_im);
        first_b = 18'(p2_im);
        first_negate = 1'b0;
        second_a = diagonal_d;
        second_b = 18'(p1_im);
        second_negate = 1'b0;
      end
      3'd4: begin
        first_a = 18'(r12_re);
        first_b = 18'(p2_im);
        first_negate = 1'b1;
        second_a = 18'(r12_im);
        second_b = 18'(p2_re);
        second_negate = 1'b1;
      end
      3'd5: begin
        first_a = diagonal_a;
        first_b = 18'(p2_re);
        first_negate = 1'b0;
        second_a = 18'(r12_re);
        second_b = 18'(p1_re);
        second_negate = 1'b1;
      end
      3'd6: begin
        first_a = 18'(r12_im);
        first_b = 18'(p1_im);
        first_negate = 1'b1;
        second_a = diagonal_a;
        second_b = 18'(p2_im);
        second_negate = 1'b0;
      end
      default: begin
        first_a = 18'(r12_re);
        first_b = 18'(p1_im);
        first_negate = 1'b1;
        second_a = 18'(r12_im);
        second_b = 18'(p1_re);
        second_negate = 1'b0;
      end
    endcase
  end

  logic signed [17:0] first_operand_a;
  logic signed [17:0] first_operand_b;
  logic signed [17:0] second_operand_a;
  logic signed [17:0] second_operand_b;

  always_ff @(posedge clk) begin
    first_operand_a <= first_negate ? -first_a : first_a;
    first_operand_b <= first_b;
    second_operand_a <= second_negate ? -second_a : second_a;
    second_operand_b <= second_b;
  end

  // product multipliers, product of phase k out in phase k + 4
  logic signed [35:0] first_product;
  logic signed [35:0] second_product;

  solver_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_first (
    .clk     (clk),
    .a       (first_operand_a),
    .b       (first_operand_b),
    .product (first_product)
  );

  solver_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18)
  ) u_second (
    .clk     (clk),
    .a       (second_operand_a),
    .b       (second_operand_b),
    .product (second_product)
  );

  // sums of products, two cycles each
  // Each sum takes the second product of the phase before, the first
  // product of its own phase and either the first product of the phase
  // before or its own second product. The products of phase k arrive in
  // phase k + 4, and the sums are written in phase k + 5: det (6),
  // num1.re (0), num1.im (1), num2.re (3) and num2.im (4).
  logic signed [35:0] first_delayed;
  logic signed [35:0] second_delayed;

  always_ff @(posedge clk) begin
    first_delayed <= first_product;
    second_delayed <= second_product;
  end

  // three operands to two rows
  logic        take_first;
  logic [35:0] third;
  logic [35:0] reduced_sum;
  logic [35:0] reduced_carry;

  assign take_first = phase == 3'd5 || phase == 3'd7 || phase == 3'd2;
  assign third = take_first ? first_delayed : second_product;
  assign reduced_sum = second_delayed ^ first_product ^ third;
  assign reduced_carry = ((second_delayed & first_product) | (second_delayed & third) | (first_product & third)) << 1;

  // The 36-bit add is split into three 12-bit segments, each added for a
  // carry in of 0 and of 1, and the carries select them in the next cycle.
  localparam int SEGMENT = 12;
  localparam int SEGMENTS = 3;

  logic [SEGMENTS-1:0][SEGMENT:0] sum_zero;
  logic [SEGMENTS-1:0][SEGMENT:0] sum_one;

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      sum_zero[segment] <= {1'b0, reduced_sum[segment * SEGMENT +: SEGMENT]}
                           + {1'b0, reduced_carry[segment * SEGMENT +: SEGMENT]};
      sum_one[segment] <= (SEGMENT + 1)'(({1'b0, reduced_sum[segment * SEGMENT +: SEGMENT], 1'b1}
                                          + {1'b0, reduced_carry[segment * SEGMENT +: SEGMENT], 1'b1}) >> 1);
    end
  end

  logic [35:0]      resolved;
  logic [SEGMENT:0] selected;
  logic             carry_in;

  always_comb begin
    carry_in = 1'b0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      selected = carry_in ? sum_one[segment] : sum_zero[segment];
      resolved[segment * SEGMENT +: SEGMENT] = selected[SEGMENT-1:0];
      carry_in = selected[SEGMENT];
    end
  end

  logic signed [35:0] accumulated;

  assign accumulated = signed'(resolved);

  // |num| < 2^33, so the numerators keep 34 bits
  logic signed [35:0] determinant;
  logic signed [35:0] bound;
  logic signed [33:0] numerator [4];

  always_ff @(posedge clk) begin
    if (phase == 3'd5)
      bound <= second_product;
    if (phase == 3'd6)
      determinant <= accumulated;
    if (phase == 3'd0)
      numerator[0] <= accumulated[33:0];
    if (phase == 3'd1)
      numerator[1] <= accumulated[33:0];
    if (phase == 3'd3)
      numerator[2] <= accumulated[33:0];
    if (phase == 3'd4)
      numerator[3] <= accumulated[33:0];
  end

  // reciprocal of det
  logic               below_bound;
  logic [15:0]        mantissa;
  logic [15:0]        seed_lookup;
  logic [15:0]        seed;
  logic signed [24:0] error;
  logic signed [16:0] reciprocal;
  logic [5:0]         weight_shift;
  logic signed [50:0] shared_product;

  solver_reciprocal u_reciprocal (
    .clk          (clk),
    .phase        (phase),
    .determinant  (determinant),
    .bound        (bound),
    .product      (shared_product),
    .below_bound  (below_bound),
    .mantissa     (mantissa),
    .seed_lookup  (seed_lookup),
    .seed         (seed),
    .error        (error),
    .reciprocal   (reciprocal),
    .weight_shift (weight_shift)
  );

  // numerators kept for the weight products (phase 7)
  logic signed [33:0] numerator_hold [4];

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      for (int part = 0; part < 4; part++) begin
        numerator_hold[part] <= numerator[part];
      end
    end
  end

  // operands of the shared multiplier
  // Phase 1 loads m y0 and phase 5 loads y0 e for the reciprocal. Phases
  // 2, 3, 4 and 6 load the four numerator parts of the slot before with its
  // y, which is valid in phases 2 to 1.
  logic signed [33:0] shared_a;
  logic signed [16:0] shared_b;

  always_ff @(posedge clk) begin
    case (phase)
      3'd1: begin
        shared_a <= signed'({18'd0, mantissa});
        shared_b <= signed'({1'b0, seed_lookup});
      end
      3'd5: begin
        shared_a <= 34'(error);
        shared_b <= signed'({1'b0, seed});
      end
      3'd2: begin
        shared_a <= numerator_hold[0];
        shared_b <= reciprocal;
      end
      3'd3: begin
        shared_a <= numerator_hold[1];
      end
      3'd4: begin
        shared_a <= numerator_hold[2];
      end
      3'd6: begin
        shared_a <= numerator_hold[3];
        shared_b <= reciprocal;
      end
      default: begin
        shared_a <= shared_a;
      end
    endcase
  end

  // products: m y0 in phase 5, y0 e in phase 1, num y in phases 6, 7, 0 and 2
  solver_multiplier #(
    .A_WIDTH (34),
    .B_WIDTH (17)
  ) u_shared (
    .clk     (clk),
    .a       (shared_a),
    .b       (shared_b),
    .product (shared_product)
  );

  // z = num y >> (s + 3)
  logic signed [47:0] scaled;

  always_ff @(posedge clk) begin
    scaled <= 48'(shared_product >>> weight_shift);
  end

  // w = clamp((z + 1) >> 1)
  // z >= 65535 and z <= -65536 are exactly the cases that clamp, so the
  // rounding add only needs the low 18 bits.
  logic               weight_high;
  logic               weight_low;
  logic signed [17:0] rounded;

  always_ff @(posedge clk) begin
    weight_high <= scaled >= 48'sd65535;
    weight_low <= scaled <= -48'sd65536;
    rounded <= (signed'(scaled[17:0]) + 18'sd1) >>> 1;
  end

  logic signed [15:0] weight;

  always_comb begin
    if (weight_high)
      weight = 16'sd32767;
    else if (weight_low)
      weight = -16'sd32767;
    else
      weight = rounded[15:0];
  end

  // collect w1.re, w1.im, w2.re, w2.im (phases 0, 1, 2 and 4)
  logic [63:0] weights;

  always_ff @(posedge clk) begin
    if (phase <= 3'd2 || phase == 3'd4) begin
      weights <= {weight, weights[63:16]};
    end
  end

  // slot state, then the result held until its write cycle
  // The weights are complete in cycle 29 and must be held in cycles 54 to
  // 61, so the result moves on in every phase 5 through three registers.
  localparam int HOLD_STAGES = 3;

  logic        solve_1;
  logic        solve_2;
  logic        solve_3;
  logic [6:0]  slot_1;
  logic [6:0]  slot_2;
  logic [6:0]  slot_3;
  logic        clamp_2;
  logic        clamp_3;
  logic        hold_solve [HOLD_STAGES];
  logic        hold_clamp [HOLD_STAGES];
  logic [6:0]  hold_slot [HOLD_STAGES];
  logic [63:0] hold_weights [HOLD_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_1 <= 1'b0;
      solve_2 <= 1'b0;
      solve_3 <= 1'b0;
      for (int stage = 0; stage < HOLD_STAGES; stage++) begin
        hold_solve[stage] <= 1'b0;
      end
      result_solve <= 1'b0;
    end
    else begin
      if (phase == 3'd7)
        solve_1 <= slot_solve;
      if (phase == 3'd5) begin
        solve_2 <= solve_1;
        solve_3 <= solve_2;
        hold_solve[0] <= solve_3;
        for (int stage = 1; stage < HOLD_STAGES; stage++) begin
          hold_solve[stage] <= hold_solve[stage - 1];
        end
        result_solve <= hold_solve[HOLD_STAGES - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      slot_1 <= slot;
    end
    if (phase == 3'd5) begin
      slot_2 <= slot_1;
      clamp_2 <= below_bound;
      slot_3 <= slot_2;
      clamp_3 <= clamp_2;
      hold_clamp[0] <= clamp_3;
      hold_slot[0] <= slot_3;
      hold_weights[0] <= weights;
      for (int stage = 1; stage < HOLD_STAGES; stage++) begin
        hold_clamp[stage] <= hold_clamp[stage - 1];
        hold_slot[stage] <= hold_slot[stage - 1];
        hold_weights[stage] <= hold_weights[stage - 1];
      end
      result_clamp <= hold_clamp[HOLD_STAGES - 1];
      result_slot <= hold_slot[HOLD_STAGES - 1];
      result_weights <= hold_weights[HOLD_STAGES - 1];
    end
  end

endmodule
