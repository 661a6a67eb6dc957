// Twiddle step of the 8-point groups, W(e, 8) for e = 0 .. 3
module fft_twiddle8 #(
  parameter int WIDTH = 13,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                    clk,
  input  logic [6:0]              index,
  input  logic signed [WIDTH-1:0] data_re,
  input  logic signed [WIDTH-1:0] data_im,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im
);

  localparam int PRODUCT = WIDTH + 10;

  // The twiddles are 512, 362 - 362j, -512j and -362 - 362j (conjugated in
  // the inverse), so every product is 362 times re + im or im - re, or a
  // plain swap. The results match the general formula bit for bit.
  logic [1:0] exponent;

  assign exponent = index[0] ? {index[1], index[2]} : 2'd0;

  // operands
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [WIDTH:0]   operand_sum;
  logic signed [WIDTH:0]   operand_difference;
  logic [1:0]              operand_exponent;

  always_ff @(posedge clk) begin
    operand_re <= data_re;
    operand_im <= data_im;
    operand_sum <= (WIDTH+1)'(data_re) + (WIDTH+1)'(data_im);
    operand_difference <= (WIDTH+1)'(data_im) - (WIDTH+1)'(data_re);
    operand_exponent <= exponent;
  end

  // products by 362 = 256 + 64 + 32 + 8 + 2
  logic signed [PRODUCT-1:0] sum_wide;
  logic signed [PRODUCT-1:0] difference_wide;
  logic signed [PRODUCT-1:0] product_sum;
  logic signed [PRODUCT-1:0] product_difference;
  logic signed [WIDTH-1:0]   delayed_re;
  logic signed [WIDTH-1:0]   delayed_im;
  logic [1:0]                product_exponent;

  assign sum_wide = PRODUCT'(operand_sum);
  assign difference_wide = PRODUCT'(operand_difference);

  always_ff @(posedge clk) begin
    product_sum <= (sum_wide <<< 8) + (sum_wide <<< 6) + (sum_wide <<< 5) + (sum_wide <<< 3) + (sum_wide <<< 1);
    product_difference <= (difference_wide <<< 8) + (difference_wide <<< 6) + (difference_wide <<< 5) + (difference_wide <<< 3) + (difference_wide <<< 1);
    delayed_re <= operand_re;
    delayed_im <= operand_im;
    product_exponent <= operand_exponent;
  end

  // rounding, with the sign applied before it
  logic signed [WIDTH-1:0] round_sum;
  logic signed [WIDTH-1:0] round_negative_sum;
  logic signed [WIDTH-1:0] round_difference;
  logic signed [WIDTH-1:0] round_negative_difference;

  assign round_sum = WIDTH'((product_sum + PRODUCT'(256)) >>> 9);
  assign round_negative_sum = WIDTH'((PRODUCT'(256) - product_sum) >>> 9);
  assign round_difference = WIDTH'((product_difference + PRODUCT'(256)) >>> 9);
  assign round_negative_difference = WIDTH'((PRODUCT'(256) - product_difference) >>> 9);

  always_ff @(posedge clk) begin
    case (product_exponent)
      2'd1: begin
        result_re <= CONJUGATE ? round_negative_difference : round_sum;
        result_im <= CONJUGATE ? round_sum : round_difference;
      end
      2'd2: begin
        result_re <= CONJUGATE ? -delayed_im : delayed_im;
        result_im <= CONJUGATE ? delayed_re : -delayed_re;
      end
      2'd3: begin
        result_re <= CONJUGATE ? round_negative_sum : round_difference;
        result_im <= CONJUGATE ? round_negative_difference : round_negative_sum;
      end
      default: begin
        result_re <= delayed_re;
        result_im <= delayed_im;
      end
    endcase
  end

endmodule
