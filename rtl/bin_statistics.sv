// Recursive averages of the 2x2 matrix R and the correlation p per slot.
// Each slot of the stored block b - 4 passes a six-stage pipeline: the
// desired spectrum D = Y + E, the products in two stages, the scaled
// samples s, then s - A and A + rnd(s - A, k). A is read from u_ram_r and
// u_ram_p in B(b) + j + 2 and the new value is written back in B(b) + j + 6.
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

  // stage 1: block match and desired spectrum
  logic [3:0]         expected_number;
  logic signed [13:0] desired_re;
  logic signed [13:0] desired_im;

  assign expected_number = bin_frame - 4'd4;
  assign desired_re = sy_re + e_re;
  assign desired_im = sy_im + e_im;

  logic               valid_1;
  logic               match_1;
  logic [6:0]         slot_1;
  logic signed [9:0]  x1_re_1;
  logic signed [9:0]  x1_im_1;
  logic signed [9:0]  x2_re_1;
  logic signed [9:0]  x2_im_1;
  logic signed [11:0] d_re_1;
  logic signed [11:0] d_im_1;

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

    if (desired_re > 14'sd2047)
      d_re_1 <= 12'sd2047;
    else if (desired_re < -14'sd2048)
      d_re_1 <= -12'sd2048;
    else
      d_re_1 <= desired_re[11:0];

    if (desired_im > 14'sd2047)
      d_im_1 <= 12'sd2047;
    else if (desired_im < -14'sd2048)
      d_im_1 <= -12'sd2048;
    else
      d_im_1 <= desired_im[11:0];
  end

  // stage 2: partial products
  // Every product a b is split at bit 6 of b into a signed upper and an
  // unsigned lower part, which are registered on their own. Branch values
  // are sign-extended to the 12 bits of D for this.
  localparam int PRODUCTS = 16;

  logic signed [9:0]  factor_a [0:PRODUCTS-1];
  logic signed [11:0] factor_b [0:PRODUCTS-1];

  always_comb begin
    factor_a[0] = x1_re_1;
    factor_b[0] = x1_re_1;
    factor_a[1] = x1_im_1;
    factor_b[1] = x1_im_1;
    factor_a[2] = x2_re_1;
    factor_b[2] = x2_re_1;
    factor_a[3] = x2_im_1;
    factor_b[3] = x2_im_1;
    factor_a[4] = x1_re_1;
    factor_b[4] = x2_re_1;
    factor_a[5] = x1_im_1;
    factor_b[5] = x2_im_1;
    factor_a[6] = x1_im_1;
    factor_b[6] = x2_re_1;
    factor_a[7] = x1_re_1;
    factor_b[7] = x2_im_1;
    factor_a[8] = x1_re_1;
    factor_b[8] = d_re_1;
    factor_a[9] = x1_im_1;
    factor_b[9] = d_im_1;
    factor_a[10] = x1_im_1;
    factor_b[10] = d_re_1;
    factor_a[11] = x1_re_1;
    factor_b[11] = d_im_1;
    factor_a[12] = x2_re_1;
    factor_b[12] = d_re_1;
    factor_a[13] = x2_im_1;
    factor_b[13] = d_im_1;
    factor_a[14] = x2_im_1;
    factor_b[14] = d_re_1;
    factor_a[15] = x2_re_1;
    factor_b[15] = d_im_1;
  end

  logic               valid_2;
  logic               match_2;
  logic [6:0]         slot_2;
  logic signed [15:0] high_2 [0:PRODUCTS-1];
  logic signed [16:0] low_2 [0:PRODUCTS-1];

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    match_2 <= match_1;
    slot_2 <= slot_1;
    for (int index = 0; index < PRODUCTS; index++) begin
      high_2[index] <= factor_a[index] * signed'(factor_b[index][11:6]);
      low_2[index] <= factor_a[index] * signed'({1'b0, factor_b[index][5:0]});
    end
  end

  // memory read for the slot in stage 2, data in stage 4
  logic [63:0] r_read_data;
  logic [63:0] p_read_data;

  // stage 3: products, sums, update decision and weights
  logic signed [21:0] product_2 [0:PRODUCTS-1];

  always_comb begin
    for (int index = 0; index < PRODUCTS; index++) begin
      product_2[index] = (high_2[index] <<< 6) + low_2[index];
    end
  end

  logic               update_3;
  logic [6:0]         slot_3;
  logic [3:0]         k_r_3;
  logic [3:0]         k_p_3;
  logic signed [22:0] sum_3 [0:AVERAGES-1];

  always_ff @(posedge clk) begin
    if (rst)
      update_3 <= 1'b0;
    else
      update_3 <= valid_2 && match_2 && update_frame;
  end

  always_ff @(posedge clk) begin
    slot_3 <= slot_2;
    k_r_3 <= k_r_eff;
    k_p_3 <= k_p_eff;
    sum_3[0] <= product_2[0] + product_2[1];
    sum_3[1] <= product_2[2] + product_2[3];
    sum_3[2] <= product_2[4] + product_2[5];
    sum_3[3] <= product_2[6] - product_2[7];
    sum_3[4] <= product_2[8] + product_2[9];
    sum_3[5] <= product_2[10] - product_2[11];
    sum_3[6] <= product_2[12] + product_2[13];
    sum_3[7] <= product_2[14] - product_2[15];
  end

  // stage 4: scaled and clamped samples
  logic               update_4;
  logic [6:0]         slot_4;
  logic [3:0]         k_r_4;
  logic [3:0]         k_p_4;
  logic signed [15:0] sample_4 [0:AVERAGES-1];
  logic signed [20:0] scaled_3 [0:AVERAGES-1];

  always_comb begin
    for (int index = 0; index < AVERAGES; index++) begin
      scaled_3[index] = sum_3[index][22:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      update_4 <= 1'b0;
    else
      update_4 <= update_3;
  end

  always_ff @(posedge clk) begin
    slot_4 <= slot_3;
    k_r_4 <= k_r_3;
    k_p_4 <= k_p_3;
    for (int index = 0; index < AVERAGES; index++) begin
      if (scaled_3[index] > 21'sd32767)
        sample_4[index] <= 16'sd32767;
      else if (scaled_3[index] < -21'sd32767)
        sample_4[index] <= -16'sd32767;
      else
        sample_4[index] <= scaled_3[index][15:0];
    end
  end

  // stage 5: difference to the old average
  logic signed [15:0] old_4 [0:AVERAGES-1];
  logic               update_5;
  logic [6:0]         slot_5;
  logic [3:0]         k_r_5;
  logic [3:0]         k_p_5;
  logic signed [15:0] old_5 [0:AVERAGES-1];
  logic signed [16:0] difference_5 [0:AVERAGES-1];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      old_4[index] = r_read_data[16 * index +: 16];
      old_4[index + 4] = p_read_data[16 * index +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      update_5 <= 1'b0;
    else
      update_5 <= update_4;
  end

  always_ff @(posedge clk) begin
    slot_5 <= slot_4;
    k_r_5 <= k_r_4;
    k_p_5 <= k_p_4;
    for (int index = 0; index < AVERAGES; index++) begin
      old_5[index] <= old_4[index];
      difference_5[index] <= sample_4[index] - old_4[index];
    end
  end

  // stage 6: A + rnd(s - A, k), rounded half up
  // We shift (s - A) * 2 right by k, which keeps the bit below the result,
  // and add that bit. This is (s - A + 2^(k-1)) >>> k for every k >= 1 and
  // s - A for k = 0.
  logic [3:0]         k_5 [0:AVERAGES-1];
  logic signed [17:0] shifted_5 [0:AVERAGES-1];
  logic signed [16:0] step_5 [0:AVERAGES-1];
  logic signed [15:0] average_6 [0:AVERAGES-1];

  always_comb begin
    for (int index = 0; index < AVERAGES; index++) begin
      k_5[index] = (index < 4) ? k_r_5 : k_p_5;
      shifted_5[index] = (18'(difference_5[index]) <<< 1) >>> k_5[index];
      step_5[index] = (shifted_5[index] >>> 1) + 17'(shifted_5[index][0]);
    end
  end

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
        average_6[index] <= old_5[index] + step_5[index][15:0];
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
    .read_enable   (valid_2),
    .read_address  (slot_2),
    .read_data     (r_read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (r_write_data),
    .write_mask    ({64{1'b1}})
  );

  ram_128x64 u_ram_p (
    .clk           (clk),
    .read_enable   (valid_2),
    .read_address  (slot_2),
    .read_data     (p_read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (p_write_data),
    .write_mask    ({64{1'b1}})
  );

endmodule
