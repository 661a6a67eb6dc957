// Per-bin combiner Y = conj(w1) X1 + conj(w2) X2.
// The inputs are registered, then every 16 x 10 product is split into the
// products of X with the upper and lower weight bytes. The third stage adds
// all partial products with the rounding constant, and the fourth shifts
// and clamps, so Y leaves exactly four cycles after X and w arrive.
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

  // stage 1: input registers
  logic signed [9:0]  x1_re_1;
  logic signed [9:0]  x1_im_1;
  logic signed [9:0]  x2_re_1;
  logic signed [9:0]  x2_im_1;
  logic signed [15:0] w1_re_1;
  logic signed [15:0] w1_im_1;
  logic signed [15:0] w2_re_1;
  logic signed [15:0] w2_im_1;

  always_ff @(posedge clk) begin
    x1_re_1 <= x1_re;
    x1_im_1 <= x1_im;
    x2_re_1 <= x2_re;
    x2_im_1 <= x2_im;
    w1_re_1 <= w1_re;
    w1_im_1 <= w1_im;
    w2_re_1 <= w2_re;
    w2_im_1 <= w2_im;
  end

  // weight bytes, upper signed and lower unsigned
  logic signed [7:0] w1_re_high;
  logic signed [7:0] w1_im_high;
  logic signed [7:0] w2_re_high;
  logic signed [7:0] w2_im_high;
  logic signed [8:0] w1_re_low;
  logic signed [8:0] w1_im_low;
  logic signed [8:0] w2_re_low;
  logic signed [8:0] w2_im_low;

  assign w1_re_high = w1_re_1[15:8];
  assign w1_im_high = w1_im_1[15:8];
  assign w2_re_high = w2_re_1[15:8];
  assign w2_im_high = w2_im_1[15:8];
  assign w1_re_low = signed'({1'b0, w1_re_1[7:0]});
  assign w1_im_low = signed'({1'b0, w1_im_1[7:0]});
  assign w2_re_low = signed'({1'b0, w2_re_1[7:0]});
  assign w2_im_low = signed'({1'b0, w2_im_1[7:0]});

  // stage 2: partial products
  logic signed [17:0] w1re_x1re_high;
  logic signed [17:0] w1im_x1im_high;
  logic signed [17:0] w2re_x2re_high;
  logic signed [17:0] w2im_x2im_high;
  logic signed [17:0] w1re_x1im_high;
  logic signed [17:0] w1im_x1re_high;
  logic signed [17:0] w2re_x2im_high;
  logic signed [17:0] w2im_x2re_high;
  logic signed [18:0] w1re_x1re_low;
  logic signed [18:0] w1im_x1im_low;
  logic signed [18:0] w2re_x2re_low;
  logic signed [18:0] w2im_x2im_low;
  logic signed [18:0] w1re_x1im_low;
  logic signed [18:0] w1im_x1re_low;
  logic signed [18:0] w2re_x2im_low;
  logic signed [18:0] w2im_x2re_low;

  always_ff @(posedge clk) begin
    w1re_x1re_high <= w1_re_high * x1_re_1;
    w1im_x1im_high <= w1_im_high * x1_im_1;
    w2re_x2re_high <= w2_re_high * x2_re_1;
    w2im_x2im_high <= w2_im_high * x2_im_1;
    w1re_x1im_high <= w1_re_high * x1_im_1;
    w1im_x1re_high <= w1_im_high * x1_re_1;
    w2re_x2im_high <= w2_re_high * x2_im_1;
    w2im_x2re_high <= w2_im_high * x2_re_1;
    w1re_x1re_low <= w1_re_low * x1_re_1;
    w1im_x1im_low <= w1_im_low * x1_im_1;
    w2re_x2re_low <= w2_re_low * x2_re_1;
    w2im_x2im_low <= w2_im_low * x2_im_1;
    w1re_x1im_low <= w1_re_low * x1_im_1;
    w1im_x1re_low <= w1_im_low * x1_re_1;
    w2re_x2im_low <= w2_re_low * x2_im_1;
    w2im_x2re_low <= w2_im_low * x2_re_1;
  end

  // stage 3: sums with the rounding constant
  logic signed [27:0] sum_re_high;
  logic signed [27:0] sum_im_high;
  logic signed [27:0] sum_re_low;
  logic signed [27:0] sum_im_low;
  logic signed [27:0] sum_re_2;
  logic signed [27:0] sum_im_2;
  logic signed [27:0] sum_re_3;
  logic signed [27:0] sum_im_3;

  assign sum_re_high = w1re_x1re_high + w1im_x1im_high + w2re_x2re_high + w2im_x2im_high;
  assign sum_im_high = w1re_x1im_high - w1im_x1re_high + w2re_x2im_high - w2im_x2re_high;
  assign sum_re_low = w1re_x1re_low + w1im_x1im_low + w2re_x2re_low + w2im_x2im_low;
  assign sum_im_low = w1re_x1im_low - w1im_x1re_low + w2re_x2im_low - w2im_x2re_low;
  assign sum_re_2 = (sum_re_high <<< 8) + sum_re_low + 28'sd2048;
  assign sum_im_2 = (sum_im_high <<< 8) + sum_im_low + 28'sd2048;

  always_ff @(posedge clk) begin
    sum_re_3 <= sum_re_2;
    sum_im_3 <= sum_im_2;
  end

  // stage 4: shift and clamp
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  assign scaled_re = sum_re_3[27:12];
  assign scaled_im = sum_im_3[27:12];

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
