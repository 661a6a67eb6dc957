// Pipeline stage whose delay line is held in flops
module fft_stage #(
  parameter int WIDTH = 13,
  parameter int DELAY = 32,
  parameter int ROTATION = 0,
  parameter logic [6:0] ROTATION_MASK = 7'd0
) (
  input  logic                    clk,
  input  logic [6:0]              index,
  input  logic signed [WIDTH-1:0] data_re,
  input  logic signed [WIDTH-1:0] data_im,
  output logic signed [WIDTH-1:0] result_re,
  output logic signed [WIDTH-1:0] result_im
);

  logic signed [WIDTH-1:0] feedback_re;
  logic signed [WIDTH-1:0] feedback_im;
  logic [2*WIDTH-1:0]      line;

  fft_butterfly #(
    .WIDTH         (WIDTH),
    .DELAY         (DELAY),
    .ROTATION      (ROTATION),
    .ROTATION_MASK (ROTATION_MASK)
  ) u_butterfly (
    .clk         (clk),
    .index       (index),
    .data_re     (data_re),
    .data_im     (data_im),
    .line_re     (line[WIDTH-1:0]),
    .line_im     (line[2*WIDTH-1:WIDTH]),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im),
    .result_re   (result_re),
    .result_im   (result_im)
  );

  // The butterfly's feedback register is the first word of the line.
  fft_delay_line #(
    .WIDTH  (2 * WIDTH),
    .LENGTH (DELAY - 1)
  ) u_line (
    .clk      (clk),
    .data_in  ({feedback_im, feedback_re}),
    .data_out (line)
  );

endmodule
