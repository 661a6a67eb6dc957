// Per-bin combiner Y = conj(w1) X1 + conj(w2) X2.
// X and w come straight from the FFT output registers and the weight read
// register, so the first stage reduces the partial products of each branch
// to a sum and a carry row without an input register. The second stage
// merges the two branches and adds the low 14 bits, the third the high 14
// bits, and the fourth clamps, so Y leaves exactly four cycles after X and w.
module combiner (
  input  logic              clk,
  input  logic signed [9:0]  x1_re,
  input  logic signed [9:0]  x1_im,
  input  logic signed [9:0]  x2_re,
  input  logic signed [9:0]  x2_im,
  input  logic signed [15:0] w1_re,
  input  logic signed [15:0] w1_im,
  input  logic signed [15:0] w2_re,
  input  logic signed [15:0] w2_im,
  output logic signed [9:0]  y_re,
  output logic signed [9:0]  y_im
);

  localparam int WIDTH = 28;
  localparam int ROWS = 21;
  localparam int LOW = 14;

  // One row of w * x for bit i of x, sign-extended to 28 bits. The row of
  // the sign bit is subtracted, and a subtracted row is inverted here with
  // its +1 collected in the constant row.
  function automatic logic [WIDTH-1:0] partial_row(
    input logic signed [15:0] weight,
    input logic signed [9:0]  sample,
    input int                 position,
    input logic               negate
  );
    logic [WIDTH-1:0] row;
    row = sample[position] ? (WIDTH'(weight) << position) : '0;
    return ((position == 9) != negate) ? ~row : row;
  endfunction

  // stage 1: partial products of each branch in carry-save form
  // The constant row holds the rounding 2048 and one for every inverted
  // row: 4 in the real part, 1 + 9 + 1 + 9 in the imaginary part.
  logic [ROWS-1:0][WIDTH-1:0] re_rows_1;
  logic [ROWS-1:0][WIDTH-1:0] re_rows_2;
  logic [ROWS-1:0][WIDTH-1:0] im_rows_1;
  logic [ROWS-1:0][WIDTH-1:0] im_rows_2;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      re_rows_1[i] = partial_row(w1_re, x1_re, i, 1'b0);
      re_rows_1[10 + i] = partial_row(w1_im, x1_im, i, 1'b0);
      re_rows_2[i] = partial_row(w2_re, x2_re, i, 1'b0);
      re_rows_2[10 + i] = partial_row(w2_im, x2_im, i, 1'b0);
      im_rows_1[i] = partial_row(w1_re, x1_im, i, 1'b0);
      im_rows_1[10 + i] = partial_row(w1_im, x1_re, i, 1'b1);
      im_rows_2[i] = partial_row(w2_re, x2_im, i, 1'b0);
      im_rows_2[10 + i] = partial_row(w2_im, x2_re, i, 1'b1);
    end
    re_rows_1[20] = WIDTH'(2048 + 4);
    re_rows_2[20] = '0;
    im_rows_1[20] = WIDTH'(2048 + 20);
    im_rows_2[20] = '0;
  end

  logic [WIDTH-1:0] re_sum_1;
  logic [WIDTH-1:0] re_carry_1;
  logic [WIDTH-1:0] re_sum_2;
  logic [WIDTH-1:0] re_carry_2;
  logic [WIDTH-1:0] im_sum_1;
  logic [WIDTH-1:0] im_carry_1;
  logic [WIDTH-1:0] im_sum_2;
  logic [WIDTH-1:0] im_carry_2;

  solver_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_re_branch1 (
    .rows  (re_rows_1),
    .sum   (re_sum_1),
    .carry (re_carry_1)
  );

  solver_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_re_branch2 (
    .rows  (re_rows_2),
    .sum   (re_sum_2),
    .carry (re_carry_2)
  );

  solver_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_im_branch1 (
    .rows  (im_rows_1),
    .sum   (im_sum_1),
    .carry (im_carry_1)
  );

  solver_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_im_branch2 (
    .rows  (im_rows_2),
    .sum   (im_sum_2),
    .carry (im_carry_2)
  );

  logic [3:0][WIDTH-1:0] re_rows;
  logic [3:0][WIDTH-1:0] im_rows;

  always_ff @(posedge clk) begin
    re_rows <= {re_carry_2, re_sum_2, re_carry_1, re_sum_1};
    im_rows <= {im_carry_2, im_sum_2, im_carry_1, im_sum_1};
  end

  // stage 2: both branches, low part of the sum
  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

  solver_carry_save #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_re_merge (
    .rows  (re_rows),
    .sum   (re_sum),
    .carry (re_carry)
  );

  solver_carry_save #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_im_merge (
    .rows  (im_rows),
    .sum   (im_sum),
    .carry (im_carry)
  );

  logic [LOW:0]           re_low;
  logic [LOW:0]           im_low;
  logic [WIDTH-LOW-1:0]   re_high_sum;
  logic [WIDTH-LOW-1:0]   re_high_carry;
  logic [WIDTH-LOW-1:0]   im_high_sum;
  logic [WIDTH-LOW-1:0]   im_high_carry;
  logic [2:0]             re_low_top;
  logic [2:0]             im_low_top;

  assign re_low = (LOW+1)'(re_sum[LOW-1:0]) + (LOW+1)'(re_carry[LOW-1:0]);
  assign im_low = (LOW+1)'(im_sum[LOW-1:0]) + (LOW+1)'(im_carry[LOW-1:0]);

  always_ff @(posedge clk) begin
    re_high_sum <= re_sum[WIDTH-1:LOW];
    re_high_carry <= re_carry[WIDTH-1:LOW];
    im_high_sum <= im_sum[WIDTH-1:LOW];
    im_high_carry <= im_carry[WIDTH-1:LOW];
    re_low_top <= re_low[LOW:LOW-2];
    im_low_top <= im_low[LOW:LOW-2];
  end

  // stage 3: high part, giving (s + 2048) >> 12
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  always_ff @(posedge clk) begin
    scaled_re <= {re_high_sum + re_high_carry + (WIDTH-LOW)'(re_low_top[2]), re_low_top[1:0]};
    scaled_im <= {im_high_sum + im_high_carry + (WIDTH-LOW)'(im_low_top[2]), im_low_top[1:0]};
  end

  // stage 4: clamp
  always_ff @(posedge clk) begin
    if (scaled_re > 16'sd511)
      y_re <= 10'sd511;
    else if (scaled_re < -16'sd512)
      y_re <= -10'sd512;
    else
      y_re <= scaled_re[9:0];

    if (scaled_im > 16'sd511)
      y_im <= 10'sd511;
    else if (scaled_im < -16'sd512)
      y_im <= -10'sd512;
    else
      y_im <= scaled_im[9:0];
  end

endmodule
