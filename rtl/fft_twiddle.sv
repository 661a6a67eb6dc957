// Twiddle step of a radix-2^2 pipeline, four cycles from data to result
module fft_twiddle #(
  parameter int WIDTH = 13,
  parameter int POINTS = 128,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                    clk,
  input  logic [6:0]              index_ahead,
  input  logic signed [WIDTH-1:0] data_re,
  input  logic signed [WIDTH-1:0] data_im,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im
);

  localparam int QUARTER = POINTS / 4;
  localparam int SCALE = 128 / POINTS;
  localparam int PRODUCT = WIDTH + 7;
  localparam int SUM = WIDTH + 13;

  // The exponent and the table are each given a register stage, so the
  // index is that of the element two cycles ahead of data_re and data_im.
  logic [6:0] remainder;
  logic       half_bit;
  logic       quarter_bit;
  logic [6:0] exponent;

  // exponent (p mod Np/4) * (h + 2d), scaled to W(k, 128)
  assign remainder = index_ahead & 7'(QUARTER - 1);
  assign half_bit = (index_ahead & 7'(POINTS / 2)) != 7'd0;
  assign quarter_bit = (index_ahead & 7'(QUARTER)) != 7'd0;
  assign exponent = (half_bit ? remainder : 7'd0) + (quarter_bit ? {remainder[5:0], 1'b0} : 7'd0);

  logic [6:0] table_exponent;

  always_ff @(posedge clk) begin
    table_exponent <= 7'(exponent * SCALE);
  end

  // table
  logic signed [10:0] rom_re;
  logic signed [10:0] rom_im;
  logic signed [10:0] twiddle_re;
  logic signed [10:0] twiddle_im;

  fft_twiddle_rom u_rom (
    .exponent (table_exponent),
    .w_re     (rom_re),
    .w_im     (rom_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_im <= CONJUGATE ? -rom_im : rom_im;
  end

  // We form three real products instead of four:
  //   re' = wr (re + im) - im (wr + wi)
  //   im' = wr (re + im) + re (wi - wr)
  // The sums are exact integers, so the rounding below is unchanged, and
  // |wr + wi| and |wi - wr| stay under 725, within 11 bits.
  logic signed [WIDTH:0]   operand_sum;
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [10:0]      w_real;
  logic signed [10:0]      w_sum;
  logic signed [10:0]      w_difference;

  always_ff @(posedge clk) begin
    operand_sum <= (WIDTH+1)'(data_re) + (WIDTH+1)'(data_im);
    operand_re <= data_re;
    operand_im <= data_im;
    w_real <= twiddle_re;
    w_sum <= twiddle_re + twiddle_im;
    w_difference <= twiddle_im - twiddle_re;
  end

  // Each twiddle operand is split into a signed upper part (bits 10..5)
  // and an unsigned lower part (bits 4..0), so the first register stage
  // holds six narrow partial products.
  logic signed [5:0] real_high;
  logic signed [5:0] real_low;
  logic signed [5:0] sum_high;
  logic signed [5:0] sum_low;
  logic signed [5:0] difference_high;
  logic signed [5:0] difference_low;

  assign real_high = w_real[10:5];
  assign real_low = {1'b0, w_real[4:0]};
  assign sum_high = w_sum[10:5];
  assign sum_low = {1'b0, w_sum[4:0]};
  assign difference_high = w_difference[10:5];
  assign difference_low = {1'b0, w_difference[4:0]};

  // partial products
  logic signed [PRODUCT-1:0] common_high;
  logic signed [PRODUCT-1:0] common_low;
  logic signed [PRODUCT-1:0] im_sum_high;
  logic signed [PRODUCT-1:0] im_sum_low;
  logic signed [PRODUCT-1:0] re_difference_high;
  logic signed [PRODUCT-1:0] re_difference_low;

  always_ff @(posedge clk) begin
    common_high <= operand_sum * real_high;
    common_low <= operand_sum * real_low;
    im_sum_high <= operand_im * sum_high;
    im_sum_low <= operand_im * sum_low;
    re_difference_high <= operand_re * difference_high;
    re_difference_low <= operand_re * difference_low;
  end

  // products
  logic signed [SUM-1:0] common;
  logic signed [SUM-1:0] im_sum;
  logic signed [SUM-1:0] re_difference;

  always_ff @(posedge clk) begin
    common <= (SUM'(common_high) <<< 5) + SUM'(common_low) + SUM'(256);
    im_sum <= (SUM'(im_sum_high) <<< 5) + SUM'(im_sum_low);
    re_difference <= (SUM'(re_difference_high) <<< 5) + SUM'(re_difference_low);
  end

  // rounding and scaling
  logic signed [SUM-1:0] total_re;
  logic signed [SUM-1:0] total_im;

  assign total_re = common - im_sum;
  assign total_im = common + re_difference;

  always_ff @(posedge clk) begin
    result_re <= WIDTH'(total_re >>> 9);
    result_im <= WIDTH'(total_im >>> 9);
  end

endmodule
