// Delay-feedback butterfly of one pipeline stage, with its trivial rotation
module fft_butterfly #(
  parameter int WIDTH = 13,
  parameter int DELAY = 64,
  parameter int ROTATION = 0,
  parameter logic [6:0] ROTATION_MASK = 7'd0
) (
  input  logic                    clk,
  input  logic [6:0]              index,
  input  logic signed [WIDTH-1:0] data_re,
  input  logic signed [WIDTH-1:0] data_im,
  input  logic signed [WIDTH-1:0] line_re,
  input  logic signed [WIDTH-1:0] line_im,
  output logic signed [WIDTH-1:0] feedback_re,
  output logic signed [WIDTH-1:0] feedback_im,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im
);

  // ROTATION: 0 none, 1 multiply by -j, 2 multiply by +j
  localparam logic [6:0] SPAN = 7'(DELAY);

  logic       second_half;
  logic [6:0] output_index;
  logic       rotate;

  assign second_half = (index & SPAN) != 7'd0;
  assign output_index = index - SPAN;
  assign rotate = (ROTATION != 0) && ((output_index & ROTATION_MASK) == ROTATION_MASK);

  // sum and difference, halved with rounding
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   difference_im;

  assign sum_re = (WIDTH+1)'(line_re) + (WIDTH+1)'(data_re) + (WIDTH+1)'(1);
  assign sum_im = (WIDTH+1)'(line_im) + (WIDTH+1)'(data_im) + (WIDTH+1)'(1);
  assign difference_re = (WIDTH+1)'(line_re) - (WIDTH+1)'(data_re) + (WIDTH+1)'(1);
  assign difference_im = (WIDTH+1)'(line_im) - (WIDTH+1)'(data_im) + (WIDTH+1)'(1);

  // In the first half of each 2 * DELAY window the line drains the
  // differences of the previous window and takes the new inputs.
  logic signed [WIDTH-1:0] stage_re;
  logic signed [WIDTH-1:0] stage_im;

  assign stage_re = second_half ? WIDTH'(sum_re >>> 1) : line_re;
  assign stage_im = second_half ? WIDTH'(sum_im >>> 1) : line_im;

  always_ff @(posedge clk) begin
    feedback_re <= second_half ? WIDTH'(difference_re >>> 1) : data_re;
    feedback_im <= second_half ? WIDTH'(difference_im >>> 1) : data_im;
  end

  // trivial rotation
  // The negated value is formed from the inverted operands in the same
  // adder, because a separate negation after the sum doubles the carry
  // chain. -((l + d + 1) >> 1) equals (-l - d) >> 1 = (~l + ~d + 2) >> 1.
  logic signed [WIDTH+1:0] negative_sum_re;
  logic signed [WIDTH+1:0] negative_sum_im;
  logic signed [WIDTH-1:0] negative_re;
  logic signed [WIDTH-1:0] negative_im;

  assign negative_sum_re = (WIDTH+2)'(~line_re) + (WIDTH+2)'(~data_re) + (WIDTH+2)'(2);
  assign negative_sum_im = (WIDTH+2)'(~line_im) + (WIDTH+2)'(~data_im) + (WIDTH+2)'(2);
  assign negative_re = second_half ? WIDTH'(negative_sum_re >>> 1) : -line_re;
  assign negative_im = second_half ? WIDTH'(negative_sum_im >>> 1) : -line_im;

  always_ff @(posedge clk) begin
    if (rotate && ROTATION == 1) begin
      result_re <= stage_im;
      result_im <= negative_re;
    end else if (rotate) begin
      result_re <= negative_im;
      result_im <= stage_re;
    end else begin
      result_re <= stage_re;
      result_im <= stage_im;
    end
  end

endmodule
