// Recursive averages of the 2x2 matrix R and the correlation p per slot.
// Each slot of the stored block b - 4 passes a six-stage pipeline: the sum
// D = Y + E + rnd(85 E, 8), the products in carry-save form, the low and high halves of
// the sums with s - A + 2^(k-1) formed beside the clamp, the shift by k, and
// the new average. A is read from u_ram_r and u_ram_p with the slot in
// B(b) + j and the new value is written back in B(b) + j + 6.
module bin_statistics (
  input  logic               clk,
  input  logic               rst,
  input  logic               init_busy,
  input  logic [6:0]         init_address,
  input  logic               bin_valid,
  input  logic [6:0]         bin_slot,
  input  logic [3:0]         bin_frame,
  input  logic signed [9:0]  sx1_re,
  input  logic signed [9:0]  sx1_im,
  input  logic signed [9:0]  sx2_re,
  input  logic signed [9:0]  sx2_im,
  input  logic signed [9:0]  sy_re,
  input  logic signed [9:0]  sy_im,
  input  logic [3:0]         snumber,
  input  logic signed [12:0] e_re,
  input  logic signed [12:0] e_im,
  input  logic               update_frame,
  input  logic [3:0]         k_r_eff,
  input  logic [3:0]         k_p_eff,
  output logic               slot0_match,
  output logic signed [15:0] r11,
  output logic signed [15:0] r22,
  output logic signed [15:0] r12_re,
  output logic signed [15:0] r12_im,
  output logic signed [15:0] p1_re,
  output logic signed [15:0] p1_im,
  output logic signed [15:0] p2_re,
  output logic signed [15:0] p2_im,
  output logic               slot_updated,
  output logic [6:0]         slot
);

  // Averages are indexed 0 .. 3 for R11, R22, R12.re, R12.im (u_ram_r)
  // and 4 .. 7 for p1.re, p1.im, p2.re, p2.im (u_ram_p).
  localparam int AVERAGES = 8;
  localparam int SUM = 23;
  localparam int LOW = 12;
  localparam int BIASED = 18;
  localparam int DESIRED = 22;

  // stage 1: block match and desired spectrum
  logic [3:0] expected_number;

  assign expected_number = bin_frame - 4'd4;

  // D before its clamp is (256 (Y + E) + 85 E + 128) >> 8, whose five
  // multiples of E, Y and the rounding constant are reduced in carry-save
  // form ahead of one carry-propagate add.
  logic [DESIRED-1:0] desired_re_sum;
  logic [DESIRED-1:0] desired_re_carry;
  logic [DESIRED-1:0] desired_im_sum;
  logic [DESIRED-1:0] desired_im_carry;

  function automatic logic [6:0][DESIRED-1:0] desired_rows(input logic signed [9:0] y, input logic signed [12:0] e);
    logic [DESIRED-1:0] y_wide;
    logic [DESIRED-1:0] e_wide;
    y_wide = DESIRED'(y);
    e_wide = DESIRED'(e);
    return {y_wide << 8, e_wide << 8, e_wide << 6, e_wide << 4, e_wide << 2, e_wide, DESIRED'(128)};
  endfunction

  solver_carry_save #(
    .ROWS  (7),
    .WIDTH (DESIRED)
  ) u_desired_re (
    .rows  (desired_rows(sy_re, e_re)),
    .sum   (desired_re_sum),
    .carry (desired_re_carry)
  );

  solver_carry_save #(
    .ROWS  (7),
    .WIDTH (DESIRED)
  ) u_desired_im (
    .rows  (desired_rows(sy_im, e_im)),
    .sum   (desired_im_sum),
    .carry (desired_im_carry)
  );

  logic               valid_1;
  logic               match_1;
  logic [6:0]         slot_1;
  logic signed [9:0]  x1_re_1;
  logic signed [9:0]  x1_im_1;
  logic signed [9:0]  x2_re_1;
  logic signed [9:0]  x2_im_1;
  logic signed [13:0] desired_re_1;
  logic signed [13:0] desired_im_1;
  logic [4:0][2:0]    x1_re_digits_1;
  logic [4:0][2:0]    x1_im_digits_1;
  logic [4:0][2:0]    x2_re_digits_1;
  logic [4:0][2:0]    x2_im_digits_1;

  // radix-4 Booth digits of a branch value, {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic signed [9:0] value, input int digit);
    logic high;
    logic middle;
    logic low;
    high = value[2 * digit + 1];
    middle = value[2 * digit];
    low = (digit == 0) ? 1'b0 : value[2 * digit - 1];
    return {high & !(middle & low), (high & !middle & !low) | (!high & middle & low), middle ^ low};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      slot0_match <= 1'b0;
    end
    else begin
      valid_1 <= bin_valid;
      slot0_match <= bin_valid && bin_slot == 7'd0 && snumber == expected_number;
    end
  end

  always_ff @(posedge clk) begin
    match_1 <= snumber == expected_number;
    slot_1 <= bin_slot;
    x1_re_1 <= sx1_re;
    x1_im_1 <= sx1_im;
    x2_re_1 <= sx2_re;
    x2_im_1 <= sx2_im;
    for (int i = 0; i < 5; i++) begin
      x1_re_digits_1[i] <= booth_digit(sx1_re, i);
      x1_im_digits_1[i] <= booth_digit(sx1_im, i);
      x2_re_digits_1[i] <= booth_digit(sx2_re, i);
      x2_im_digits_1[i] <= booth_digit(sx2_im, i);
    end
    desired_re_1 <= 14'((desired_re_sum + desired_re_carry) >> 8);
    desired_im_1 <= 14'((desired_im_sum + desired_im_carry) >> 8);
  end

  // stage 2: clamp of D and products in carry-save form
  logic signed [11:0] d_re;
  logic signed [11:0] d_im;

  always_comb begin
    if (desired_re_1 > 14'sd2047)
      d_re = 12'sd2047;
    else if (desired_re_1 < -14'sd2048)
      d_re = -12'sd2048;
    else
      d_re = desired_re_1[11:0];

    if (desired_im_1 > 14'sd2047)
      d_im = 12'sd2047;
    else if (desired_im_1 < -14'sd2048)
      d_im = -12'sd2048;
    else
      d_im = desired_im_1[11:0];
  end

  // Each sum of two products is formed as ten rows, one per Booth digit of
  // the branch values registered in stage 1. A negative row is the inverted
  // multiple of the other factor with zeros shifted in, and its +1 at bit 2i goes into the free low bits of
  // the next row, or into the constant row for the last digit.
  function automatic logic booth_negative(input logic [2:0] digit, input logic negate);
    return (digit[1] || digit[0]) && (digit[2] != negate);
  endfunction

  function automatic logic [SUM-1:0] booth_row(
    input logic signed [11:0] factor,
    input logic [2:0]         digit,
    input logic               negate,
    input int                 position
  );
    logic [SUM-1:0] multiple;
    multiple = digit[1] ? (SUM'(factor) << 1) : digit[0] ? SUM'(factor) : '0;
    return (booth_negative(digit, negate) ? ~multiple : multiple) << (2 * position);
  endfunction

  logic [4:0][2:0]    first_digits [AVERAGES];
  logic signed [11:0] first_factor [AVERAGES];
  logic [4:0][2:0]    second_digits [AVERAGES];
  logic signed [11:0] second_factor [AVERAGES];
  logic               second_negative [AVERAGES];

  always_comb begin
    first_digits[0] = x1_re_digits_1;
    first_factor[0] = 12'(x1_re_1);
    second_digits[0] = x1_im_digits_1;
    second_factor[0] = 12'(x1_im_1);
    second_negative[0] = 1'b0;
    first_digits[1] = x2_re_digits_1;
    first_factor[1] = 12'(x2_re_1);
    second_digits[1] = x2_im_digits_1;
    second_factor[1] = 12'(x2_im_1);
    second_negative[1] = 1'b0;
    first_digits[2] = x1_re_digits_1;
    first_factor[2] = 12'(x2_re_1);
    second_digits[2] = x1_im_digits_1;
    second_factor[2] = 12'(x2_im_1);
    second_negative[2] = 1'b0;
    first_digits[3] = x1_im_digits_1;
    first_factor[3] = 12'(x2_re_1);
    second_digits[3] = x1_re_digits_1;
    second_factor[3] = 12'(x2_im_1);
    second_negative[3] = 1'b1;
    first_digits[4] = x1_re_digits_1;
    first_factor[4] = d_re;
    second_digits[4] = x1_im_digits_1;
    second_factor[4] = d_im;
    second_negative[4] = 1'b0;
    first_digits[5] = x1_im_digits_1;
    first_factor[5] = d_re;
    second_digits[5] = x1_re_digits_1;
    second_factor[5] = d_im;
    second_negative[5] = 1'b1;
    first_digits[6] = x2_re_digits_1;
    first_factor[6] = d_re;
    second_digits[6] = x2_im_digits_1;
    second_factor[6] = d_im;
    second_negative[6] = 1'b0;
    first_digits[7] = x2_im_digits_1;
    first_factor[7] = d_re;
    second_digits[7] = x2_re_digits_1;
    second_factor[7] = d_im;
    second_negative[7] = 1'b1;
  end

  // The last row of the second product and the two corrections at bit 8
  // are registered beside the reduced rows and join them in stage 3, which
  // keeps the clamp of D and the tree within one cycle.
  logic [SUM-1:0] product_sum [AVERAGES];
  logic [SUM-1:0] product_carry [AVERAGES];
  logic [SUM-1:0] product_last [AVERAGES];
  logic [1:0]     product_corrections [AVERAGES];

  for (genvar average = 0; average < AVERAGES; average++) begin : g_products
    logic [10:0][SUM-1:0] rows;

    always_comb begin
      for (int i = 0; i < 5; i++) begin
        rows[i] = booth_row(first_factor[average], first_digits[average][i], 1'b0, i);
        rows[5 + i] = booth_row(second_factor[average], second_digits[average][i], second_negative[average], i);
      end
      for (int i = 1; i < 5; i++) begin
        rows[i] = (rows[i] & ~(SUM'(1) << (2 * i - 2))) | (SUM'(booth_negative(first_digits[average][i - 1], 1'b0)) << (2 * i - 2));
        rows[5 + i] = (rows[5 + i] & ~(SUM'(1) << (2 * i - 2))) | (SUM'(booth_negative(second_digits[average][i - 1], second_negative[average])) << (2 * i - 2));
      end
      rows[10] = (SUM'(booth_negative(first_digits[average][4], 1'b0)) << 8) + (SUM'(booth_negative(second_digits[average][4], second_negative[average])) << 8);
    end

    solver_carry_save #(
      .ROWS  (9),
      .WIDTH (SUM)
    ) u_rows (
      .rows  (rows[8:0]),
      .sum   (product_sum[average]),
      .carry (product_carry[average])
    );

    assign product_last[average] = rows[9];
    assign product_corrections[average] = rows[10][9:8];
  end

  logic           valid_2;
  logic           match_2;
  logic [6:0]     slot_2;
  logic [SUM-1:0] sum_2 [AVERAGES];
  logic [SUM-1:0] carry_2 [AVERAGES];
  logic [SUM-1:0] last_2 [AVERAGES];
  logic [1:0]     corrections_2 [AVERAGES];

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    match_2 <= match_1;
    slot_2 <= slot_1;
    for (int index = 0; index < AVERAGES; index++) begin
      sum_2[index] <= product_sum[index];
      carry_2[index] <= product_carry[index];
      last_2[index] <= product_last[index];
      corrections_2[index] <= product_corrections[index];
    end
  end

  // memory read in B(b) + j, data in stage 3
  logic [63:0] r_read_data;
  logic [63:0] p_read_data;

  // stage 3: low halves of s and of s - A + 2^(k-1), update decision
  // The sample s is the sum shifted right by 2, so we add 4 (2^(k-1) - A)
  // to the sum, which makes (sum + 4 (2^(k-1) - A)) >> 2 equal to
  // s - A + 2^(k-1) (s - A for k = 0) before the clamp. That sum fits in
  // 20 bits.
  logic signed [15:0] old_2 [AVERAGES];
  logic [3:0]         k_2 [AVERAGES];
  logic [BIASED+1:0]  half_step_2 [AVERAGES];
  logic [SUM-1:0]     plain_sum [AVERAGES];
  logic [SUM-1:0]     plain_carry [AVERAGES];
  logic [BIASED+1:0]  biased_sum [AVERAGES];
  logic [BIASED+1:0]  biased_carry [AVERAGES];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      old_2[index] = r_read_data[16 * index +: 16];
      old_2[index + 4] = p_read_data[16 * index +: 16];
      k_2[index] = k_r_eff;
      k_2[index + 4] = k_p_eff;
    end
    for (int index = 0; index < AVERAGES; index++) begin
      half_step_2[index] = (k_2[index] == 4'd0) ? '0 : (BIASED+2)'(2) << k_2[index];
    end
  end

  for (genvar average = 0; average < AVERAGES; average++) begin : g_sums
    logic [3:0][SUM-1:0]    rows;
    logic [5:0][BIASED+1:0] biased_rows;

    always_comb begin
      rows[0] = sum_2[average];
      rows[1] = carry_2[average];
      rows[2] = last_2[average];
      rows[3] = SUM'(corrections_2[average]) << 8;
      biased_rows[0] = rows[0][BIASED+1:0];
      biased_rows[1] = rows[1][BIASED+1:0];
      biased_rows[2] = rows[2][BIASED+1:0];
      biased_rows[3] = rows[3][BIASED+1:0];
      biased_rows[4] = ~((BIASED+2)'(old_2[average]) << 2);
      biased_rows[5] = half_step_2[average] | (BIASED+2)'(1);
    end

    solver_carry_save #(
      .ROWS  (4),
      .WIDTH (SUM)
    ) u_plain (
      .rows  (rows),
      .sum   (plain_sum[average]),
      .carry (plain_carry[average])
    );

    solver_carry_save #(
      .ROWS  (6),
      .WIDTH (BIASED + 2)
    ) u_biased (
      .rows  (biased_rows),
      .sum   (biased_sum[average]),
      .carry (biased_carry[average])
    );
  end

  logic                  update_3;
  logic [6:0]            slot_3;
  logic [3:0]            k_3 [AVERAGES];
  logic signed [15:0]    old_3 [AVERAGES];
  logic [BIASED-1:0]     clamp_high_3 [AVERAGES];
  logic [BIASED-1:0]     clamp_low_3 [AVERAGES];
  logic [SUM-LOW-1:0]    high_sum_3 [AVERAGES];
  logic [SUM-LOW-1:0]    high_carry_3 [AVERAGES];
  logic [LOW-2:0]        low_3 [AVERAGES];
  logic [BIASED-LOW+1:0] biased_high_sum_3 [AVERAGES];
  logic [BIASED-LOW+1:0] biased_high_carry_3 [AVERAGES];
  logic [LOW-2:0]        biased_low_3 [AVERAGES];

  always_ff @(posedge clk) begin
    if (rst)
      update_3 <= 1'b0;
    else
      update_3 <= valid_2 && match_2 && update_frame;
  end

  // The clamped cases need 32767 - A + 2^(k-1) and -32767 - A + 2^(k-1),
  // which we form from ~A in the next stage with these constants.
  always_ff @(posedge clk) begin
    slot_3 <= slot_2;
    for (int index = 0; index < AVERAGES; index++) begin
      k_3[index] <= k_2[index];
      old_3[index] <= old_2[index];
      clamp_high_3[index] <= BIASED'(32768) + BIASED'(half_step_2[index][BIASED+1:2]);
      clamp_low_3[index] <= BIASED'(-32766) + BIASED'(half_step_2[index][BIASED+1:2]);
      high_sum_3[index] <= plain_sum[index][SUM-1:LOW];
      high_carry_3[index] <= plain_carry[index][SUM-1:LOW];
      low_3[index] <= (LOW-1)'(((LOW+1)'(plain_sum[index][LOW-1:0]) + (LOW+1)'(plain_carry[index][LOW-1:0])) >> 2);
      biased_high_sum_3[index] <= biased_sum[index][BIASED+1:LOW];
      biased_high_carry_3[index] <= biased_carry[index][BIASED+1:LOW];
      biased_low_3[index] <= (LOW-1)'(((LOW+1)'(biased_sum[index][LOW-1:0]) + (LOW+1)'(biased_carry[index][LOW-1:0])) >> 2);
    end
  end

  // stage 4: high halves, clamp decision and the clamped candidates
  logic signed [20:0]       scaled_3 [AVERAGES];
  logic signed [BIASED-1:0] unclamped_3 [AVERAGES];

  always_comb begin
    for (int index = 0; index < AVERAGES; index++) begin
      scaled_3[index] = {high_sum_3[index] + high_carry_3[index] + (SUM-LOW)'(low_3[index][LOW-2]), low_3[index][LOW-3:0]};
      unclamped_3[index] = {biased_high_sum_3[index] + biased_high_carry_3[index] + (BIASED-LOW+2)'(biased_low_3[index][LOW-2]), biased_low_3[index][LOW-3:0]};
    end
  end

  logic                     update_4;
  logic [6:0]               slot_4;
  logic [3:0]               k_4 [AVERAGES];
  logic signed [15:0]       old_4 [AVERAGES];
  logic                     above_4 [AVERAGES];
  logic                     below_4 [AVERAGES];
  logic signed [BIASED-1:0] unclamped_4 [AVERAGES];
  logic signed [BIASED-1:0] high_4 [AVERAGES];
  logic signed [BIASED-1:0] low_4 [AVERAGES];

  always_ff @(posedge clk) begin
    if (rst)
      update_4 <= 1'b0;
    else
      update_4 <= update_3;
  end

  always_ff @(posedge clk) begin
    slot_4 <= slot_3;
    for (int index = 0; index < AVERAGES; index++) begin
      k_4[index] <= k_3[index];
      old_4[index] <= old_3[index];
      above_4[index] <= scaled_3[index] > 21'sd32767;
      below_4[index] <= scaled_3[index] < -21'sd32767;
      unclamped_4[index] <= unclamped_3[index];
      high_4[index] <= BIASED'(~old_3[index]) + clamp_high_3[index];
      low_4[index] <= BIASED'(~old_3[index]) + clamp_low_3[index];
    end
  end

  // stage 5: rnd(s - A, k) = (s - A + 2^(k-1)) >> k, or s - A for k = 0
  logic signed [BIASED-1:0] biased_4 [AVERAGES];

  always_comb begin
    for (int index = 0; index < AVERAGES; index++) begin
      if (above_4[index])
        biased_4[index] = high_4[index];
      else if (below_4[index])
        biased_4[index] = low_4[index];
      else
        biased_4[index] = unclamped_4[index];
    end
  end

  logic               update_5;
  logic [6:0]         slot_5;
  logic signed [15:0] old_5 [AVERAGES];
  logic signed [15:0] step_5 [AVERAGES];

  always_ff @(posedge clk) begin
    if (rst)
      update_5 <= 1'b0;
    else
      update_5 <= update_4;
  end

  always_ff @(posedge clk) begin
    slot_5 <= slot_4;
    for (int index = 0; index < AVERAGES; index++) begin
      old_5[index] <= old_4[index];
      step_5[index] <= 16'(biased_4[index] >>> k_4[index]);
    end
  end

  // stage 6: new average
  logic signed [15:0] average_6 [0:AVERAGES-1];

  always_ff @(posedge clk) begin
    if (rst)
      slot_updated <= 1'b0;
    else
      slot_updated <= update_5;
  end

  always_ff @(posedge clk) begin
    slot <= slot_5;
    for (int index = 0; index < AVERAGES; index++) begin
      if (update_5)
        average_6[index] <= old_5[index] + step_5[index];
      else
        average_6[index] <= old_5[index];
    end
  end

  assign r11 = average_6[0];
  assign r22 = average_6[1];
  assign r12_re = average_6[2];
  assign r12_im = average_6[3];
  assign p1_re = average_6[4];
  assign p1_im = average_6[5];
  assign p2_re = average_6[6];
  assign p2_im = average_6[7];

  // statistics memories
  logic        memory_write_enable;
  logic [6:0]  memory_write_address;
  logic [63:0] r_write_data;
  logic [63:0] p_write_data;

  assign memory_write_enable = init_busy || slot_updated;
  assign memory_write_address = init_busy ? init_address : slot;
  assign r_write_data = init_busy ? 64'd0 : {r12_im, r12_re, r22, r11};
  assign p_write_data = init_busy ? 64'd0 : {p2_im, p2_re, p1_im, p1_re};

  ram_128x64 u_ram_r (
    .clk           (clk),
    .read_enable   (bin_valid),
    .read_address  (bin_slot),
    .read_data     (r_read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (r_write_data),
    .write_mask    ({64{1'b1}})
  );

  ram_128x64 u_ram_p (
    .clk           (clk),
    .read_enable   (bin_valid),
    .read_address  (bin_slot),
    .read_data     (p_read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (p_write_data),
    .write_mask    ({64{1'b1}})
  );

endmodule
