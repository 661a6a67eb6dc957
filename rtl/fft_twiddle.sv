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
  localparam int SUM = WIDTH + 9;
  localparam int LOW = 12;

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
    twiddle_im <= rom_im;
  end

  // radix-4 Booth digits of the twiddle, {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic signed [10:0] weight, input int digit);
    logic [11:0] extended;
    logic        high;
    logic        middle;
    logic        low;
    extended = 12'(weight);
    high = extended[2 * digit + 1];
    middle = extended[2 * digit];
    low = (digit == 0) ? 1'b0 : extended[2 * digit - 1];
    return {high & !(middle & low), (high & !middle & !low) | (!high & middle & low), middle ^ low};
  endfunction

  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic [5:0][2:0]         digits_re;
  logic [5:0][2:0]         digits_im;

  always_ff @(posedge clk) begin
    operand_re <= data_re;
    operand_im <= data_im;
    for (int i = 0; i < 6; i++) begin
      digits_re[i] <= booth_digit(twiddle_re, i);
      digits_im[i] <= booth_digit(twiddle_im, i);
    end
  end

  // products in carry-save form
  // Each result is the sum of two products of six Booth rows each, reduced
  // to a sum and a carry row. A negative row is the inverted multiple with
  // zeros shifted in, and its +1 at bit 2i is placed in the free low bits
  // of the next row, or in the constant row with the rounding 256 for the
  // last digit. The conjugate only flips the signs of the w_im products.
  localparam bit NEGATE_RE = !CONJUGATE;
  localparam bit NEGATE_IM = CONJUGATE;

  function automatic logic booth_negative(input logic [2:0] digit, input logic negate);
    return (digit[1] || digit[0]) && (digit[2] != negate);
  endfunction

  function automatic logic [SUM-1:0] booth_row(
    input logic signed [WIDTH-1:0] data,
    input logic [2:0]              digit,
    input logic                    negate,
    input int                      position
  );
    logic [SUM-1:0] multiple;
    multiple = digit[1] ? (SUM'(data) << 1) : digit[0] ? SUM'(data) : '0;
    return (booth_negative(digit, negate) ? ~multiple : multiple) << (2 * position);
  endfunction

  logic [12:0][SUM-1:0] re_rows;
  logic [12:0][SUM-1:0] im_rows;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      re_rows[i] = booth_row(operand_re, digits_re[i], 1'b0, i);
      re_rows[6 + i] = booth_row(operand_im, digits_im[i], NEGATE_RE, i);
      im_rows[i] = booth_row(operand_im, digits_re[i], 1'b0, i);
      im_rows[6 + i] = booth_row(operand_re, digits_im[i], NEGATE_IM, i);
    end
    for (int i = 1; i < 6; i++) begin
      re_rows[i] = (re_rows[i] & ~(SUM'(1) << (2 * i - 2))) | (SUM'(booth_negative(digits_re[i - 1], 1'b0)) << (2 * i - 2));
      re_rows[6 + i] = (re_rows[6 + i] & ~(SUM'(1) << (2 * i - 2))) | (SUM'(booth_negative(digits_im[i - 1], NEGATE_RE)) << (2 * i - 2));
      im_rows[i] = (im_rows[i] & ~(SUM'(1) << (2 * i - 2))) | (SUM'(booth_negative(digits_re[i - 1], 1'b0)) << (2 * i - 2));
      im_rows[6 + i] = (im_rows[6 + i] & ~(SUM'(1) << (2 * i - 2))) | (SUM'(booth_negative(digits_im[i - 1], NEGATE_IM)) << (2 * i - 2));
    end
    re_rows[12] = SUM'(256) + (SUM'(booth_negative(digits_re[5], 1'b0)) << 10) + (SUM'(booth_negative(digits_im[5], NEGATE_RE)) << 10);
    im_rows[12] = SUM'(256) + (SUM'(booth_negative(digits_re[5], 1'b0)) << 10) + (SUM'(booth_negative(digits_im[5], NEGATE_IM)) << 10);
  end

  logic [SUM-1:0] re_sum;
  logic [SUM-1:0] re_carry;
  logic [SUM-1:0] im_sum;
  logic [SUM-1:0] im_carry;

  solver_carry_save #(
    .ROWS  (13),
    .WIDTH (SUM)
  ) u_re_rows (
    .rows  (re_rows),
    .sum   (re_sum),
    .carry (re_carry)
  );

  solver_carry_save #(
    .ROWS  (13),
    .WIDTH (SUM)
  ) u_im_rows (
    .rows  (im_rows),
    .sum   (im_sum),
    .carry (im_carry)
  );

  logic [SUM-1:0] re_sum_1;
  logic [SUM-1:0] re_carry_1;
  logic [SUM-1:0] im_sum_1;
  logic [SUM-1:0] im_carry_1;

  always_ff @(posedge clk) begin
    re_sum_1 <= re_sum;
    re_carry_1 <= re_carry;
    im_sum_1 <= im_sum;
    im_carry_1 <= im_carry;
  end

  // low part, up to the first result bit
  logic [LOW:0]         re_low;
  logic [LOW:0]         im_low;
  logic [SUM-LOW-1:0]   re_high_sum;
  logic [SUM-LOW-1:0]   re_high_carry;
  logic [SUM-LOW-1:0]   im_high_sum;
  logic [SUM-LOW-1:0]   im_high_carry;
  logic [LOW-9:0]       re_low_top;
  logic [LOW-9:0]       im_low_top;

  assign re_low = (LOW+1)'(re_sum_1[LOW-1:0]) + (LOW+1)'(re_carry_1[LOW-1:0]);
  assign im_low = (LOW+1)'(im_sum_1[LOW-1:0]) + (LOW+1)'(im_carry_1[LOW-1:0]);

  always_ff @(posedge clk) begin
    re_high_sum <= re_sum_1[SUM-1:LOW];
    re_high_carry <= re_carry_1[SUM-1:LOW];
    im_high_sum <= im_sum_1[SUM-1:LOW];
    im_high_carry <= im_carry_1[SUM-1:LOW];
    re_low_top <= re_low[LOW:9];
    im_low_top <= im_low[LOW:9];
  end

  // high part and scaling by 2^-9
  always_ff @(posedge clk) begin
    result_re <= {re_high_sum + re_high_carry + (SUM-LOW)'(re_low_top[LOW-9]), re_low_top[LOW-10:0]};
    result_im <= {im_high_sum + im_high_carry + (SUM-LOW)'(im_low_top[LOW-9]), im_low_top[LOW-10:0]};
  end

endmodule
