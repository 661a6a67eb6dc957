// Reciprocal of det for one solver lane, and the det < bound test.
// det is normalised in two stages to a 16-bit mantissa m, and a 128-entry
// table gives the seed y0. The lane's shared multiplier forms m y0 and then
// y0 e for one Newton-Raphson step. The steps run in fixed phases of the
// lane's 8-cycle period, counted from the cycle after the lane loads its slot.
module solver_reciprocal (
  input  logic               clk,
  input  logic [2:0]         phase,
  input  logic signed [35:0] determinant,
  input  logic signed [35:0] bound,
  input  logic signed [50:0] product,
  output logic               below_bound,
  output logic [15:0]        mantissa,
  output logic [15:0]        seed_lookup,
  output logic [15:0]        seed,
  output logic signed [24:0] error,
  output logic signed [16:0] reciprocal,
  output logic [5:0]         weight_shift
);

  // seed table, SEED[i] = floor(2^23 / (128 + i + 0.5) + 0.5)
  logic [127:0][15:0] seed_table;

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_table[index] = 16'((2 ** 25 + 257 + 2 * index) / (2 * (257 + 2 * index)));
  end

  // coarse normalisation by 32, 16 and 8 (phase 7)
  logic [33:0] coarse_value;
  logic [2:0]  coarse_zeros;

  always_comb begin
    coarse_value = determinant[33:0];
    coarse_zeros = 3'd0;
    if (coarse_value[33:2] == '0) begin
      coarse_value = coarse_value << 32;
      coarse_zeros[2] = 1'b1;
    end
    if (coarse_value[33:18] == '0) begin
      coarse_value = coarse_value << 16;
      coarse_zeros[1] = 1'b1;
    end
    if (coarse_value[33:26] == '0) begin
      coarse_value = coarse_value << 8;
      coarse_zeros[0] = 1'b1;
    end
  end

  logic [33:0] coarse_value_1;
  logic [2:0]  coarse_zeros_1;

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      below_bound <= determinant < bound;
      coarse_value_1 <= coarse_value;
      coarse_zeros_1 <= coarse_zeros;
    end
  end

  // fine normalisation by 4, 2 and 1 (phase 0)
  logic [33:0] fine_value;
  logic [2:0]  fine_zeros;

  always_comb begin
    fine_value = coarse_value_1;
    fine_zeros = 3'd0;
    if (fine_value[33:30] == '0) begin
      fine_value = fine_value << 4;
      fine_zeros[2] = 1'b1;
    end
    if (fine_value[33:32] == '0) begin
      fine_value = fine_value << 2;
      fine_zeros[1] = 1'b1;
    end
    if (!fine_value[33]) begin
      fine_value = fine_value << 1;
      fine_zeros[0] = 1'b1;
    end
  end

  // m = det * 2^(15 - s) with s = 33 - leading zeros
  logic [5:0] leading_zeros;

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      mantissa <= fine_value[33:18];
      leading_zeros <= {coarse_zeros_1, fine_zeros};
    end
  end

  // seed, looked up in phase 1 for the first product m y0
  assign seed_lookup = seed_table[mantissa[14:8]];

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      seed <= seed_lookup;
    end
  end

  // e = 2^31 - m y0, taken by the multiplier in phase 5
  logic [32:0] error_full;

  assign error_full = 33'h0_8000_0000 - product[32:0];
  assign error = error_full[24:0];

  // y = y0 + ((y0 e + 2^30) >> 31) (phase 1)
  // Adding 2^30 before the shift only carries into bit 31 when bit 30 is
  // set, so we add bit 30 as a carry instead of a 42-bit sum.
  logic signed [16:0] correction;
  logic [5:0]         leading_zeros_1;

  assign correction = 17'(signed'(product[41:31])) + 17'(product[30]);

  always_ff @(posedge clk) begin
    if (phase == 3'd1) begin
      reciprocal <= signed'({1'b0, seed}) + correction;
    end
  end

  // s + 3 for the weight products, valid in phases 4 to 3
  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      leading_zeros_1 <= leading_zeros;
    end
    if (phase == 3'd3) begin
      weight_shift <= 6'd36 - leading_zeros_1;
    end
  end

endmodule
