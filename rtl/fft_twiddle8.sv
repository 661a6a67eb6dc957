// Twiddle step of the 8-point groups, W(e, 8) for e = 0 .. 3
module fft_twiddle8 #(
  parameter int WIDTH = 13,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                    clk,
  input  logic [6:0]              index_ahead,
  input  logic signed [WIDTH-1:0] data_re,
  input  logic signed [WIDTH-1:0] data_im,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im
);

  localparam int SUM = WIDTH + 9;
  localparam int LOW = 12;

  // The twiddles are 512, 362 - 362j, -512j and -362 - 362j (conjugated in
  // the inverse). Each result part is therefore (c (a re + b im) + 256) >> 9
  // with c = 362 or 512 and a, b in {-1, 0, 1}, which we build as ten
  // shifted rows (362 = 256 + 64 + 32 + 8 + 2) and reduce in carry-save
  // form. For c = 512 the rounding is exact, so the plain swaps come out
  // unchanged, and every result matches the general formula bit for bit.
  // The signs are decoded a cycle early and registered, so the index is
  // that of the element one cycle ahead of data_re and data_im.
  logic [1:0] exponent;

  assign exponent = index_ahead[0] ? {index_ahead[1], index_ahead[2]} : 2'd0;

  // signs of re and im in each result part, 0 for an unused operand
  logic signed [1:0] re_from_re;
  logic signed [1:0] re_from_im;
  logic signed [1:0] im_from_re;
  logic signed [1:0] im_from_im;
  logic              uses_362;

  always_ff @(posedge clk) begin
    uses_362 <= exponent[0];
    case (exponent)
      2'd1: begin
        re_from_re <= 2'sd1;
        re_from_im <= CONJUGATE ? -2'sd1 : 2'sd1;
        im_from_re <= CONJUGATE ? 2'sd1 : -2'sd1;
        im_from_im <= 2'sd1;
      end
      2'd2: begin
        re_from_re <= 2'sd0;
        re_from_im <= CONJUGATE ? -2'sd1 : 2'sd1;
        im_from_re <= CONJUGATE ? 2'sd1 : -2'sd1;
        im_from_im <= 2'sd0;
      end
      2'd3: begin
        re_from_re <= -2'sd1;
        re_from_im <= CONJUGATE ? -2'sd1 : 2'sd1;
        im_from_re <= CONJUGATE ? 2'sd1 : -2'sd1;
        im_from_im <= -2'sd1;
      end
      default: begin
        re_from_re <= 2'sd1;
        re_from_im <= 2'sd0;
        im_from_re <= 2'sd0;
        im_from_im <= 2'sd1;
      end
    endcase
  end

  // rows, a subtracted row inverted with its +1 in the constant row
  function automatic logic [SUM-1:0] shifted_row(
    input logic signed [WIDTH-1:0] data,
    input logic signed [1:0]       sign,
    input int                      shift
  );
    logic [SUM-1:0] row;
    row = (sign != 2'sd0) ? (SUM'(data) << shift) : '0;
    return (sign < 2'sd0) ? ~row : row;
  endfunction

  function automatic int row_shift(input logic times_362, input int position);
    int shifts [5];
    shifts = '{8, 6, 5, 3, 1};
    return times_362 ? shifts[position] : 9;
  endfunction

  function automatic logic [SUM-1:0] constant_row(
    input logic              times_362,
    input logic signed [1:0] from_re,
    input logic signed [1:0] from_im
  );
    int rows;
    int inverted;
    rows = times_362 ? 5 : 1;
    inverted = ((from_re < 2'sd0) ? rows : 0) + ((from_im < 2'sd0) ? rows : 0);
    return SUM'(256 + inverted);
  endfunction

  logic [10:0][SUM-1:0] re_rows;
  logic [10:0][SUM-1:0] im_rows;

  always_comb begin
    re_rows = '0;
    im_rows = '0;
    for (int i = 0; i < 5; i++) begin
      if (uses_362 || i == 0) begin
        re_rows[i] = shifted_row(data_re, re_from_re, row_shift(uses_362, i));
        re_rows[5 + i] = shifted_row(data_im, re_from_im, row_shift(uses_362, i));
        im_rows[i] = shifted_row(data_re, im_from_re, row_shift(uses_362, i));
        im_rows[5 + i] = shifted_row(data_im, im_from_im, row_shift(uses_362, i));
      end
    end
    re_rows[10] = constant_row(uses_362, re_from_re, re_from_im);
    im_rows[10] = constant_row(uses_362, im_from_re, im_from_im);
  end

  logic [SUM-1:0] re_sum;
  logic [SUM-1:0] re_carry;
  logic [SUM-1:0] im_sum;
  logic [SUM-1:0] im_carry;

  solver_carry_save #(
    .ROWS  (11),
    .WIDTH (SUM)
  ) u_re_rows (
    .rows  (re_rows),
    .sum   (re_sum),
    .carry (re_carry)
  );

  solver_carry_save #(
    .ROWS  (11),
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
  logic [LOW:0]       re_low;
  logic [LOW:0]       im_low;
  logic [SUM-LOW-1:0] re_high_sum;
  logic [SUM-LOW-1:0] re_high_carry;
  logic [SUM-LOW-1:0] im_high_sum;
  logic [SUM-LOW-1:0] im_high_carry;
  logic [LOW-9:0]     re_low_top;
  logic [LOW-9:0]     im_low_top;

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
