// Error FFT, the forward pipeline at error scale with an unclamped output.
// Errors enter in natural order with frame_cycle (zeros for the first 32
// samples) and the slot values leave in bit-reversed order exactly 152
// cycles later, block after block. Stages 1 and 2 keep their lines in
// register file macros, the later stages in flops.
module fft_error (
  input  logic        clk,
  input  logic [9:0]  in_re,
  input  logic [9:0]  in_im,
  input  logic [6:0]  frame_cycle,
  output logic [12:0] bin_re,
  output logic [12:0] bin_im
);

  localparam int WIDTH = 13;

  // Element indices at the stage inputs. An element that enters in cycle
  // F(b) + c reaches the input of a step with latency L in F(b) + c + L,
  // so its index register loads frame_cycle - (L - 1). The twiddle tables
  // are read two cycles early and take frame_cycle - (L - 3), and T6
  // decodes its signs one cycle early with frame_cycle - (L - 2).
  logic [6:0] index_stage1;
  logic [6:0] index_stage2;
  logic [6:0] index_twiddle2;
  logic [6:0] index_stage3;
  logic [6:0] index_stage4;
  logic [6:0] index_twiddle4;
  logic [6:0] index_stage5;
  logic [6:0] index_stage6;
  logic [6:0] index_twiddle6;
  logic [6:0] index_stage7;

  always_ff @(posedge clk) begin
    index_stage1 <= frame_cycle - 7'd5;
    index_stage2 <= frame_cycle - 7'd70;
    index_twiddle2 <= frame_cycle - 7'd101;
    index_stage3 <= frame_cycle - 7'd107;
    index_stage4 <= frame_cycle - 7'd124;
    index_twiddle4 <= frame_cycle - 7'd3;
    index_stage5 <= frame_cycle - 7'd9;
    index_stage6 <= frame_cycle - 7'd14;
    index_twiddle6 <= frame_cycle - 7'd16;
    index_stage7 <= frame_cycle - 7'd20;
  end

  // input delay and scaling by 4
  logic [19:0]             sample;
  logic signed [WIDTH-1:0] input_re;
  logic signed [WIDTH-1:0] input_im;

  fft_delay_line #(
    .WIDTH  (20),
    .LENGTH (6)
  ) u_input_delay (
    .clk      (clk),
    .data_in  ({in_im, in_re}),
    .data_out (sample)
  );

  assign input_re = {sample[9], sample[9:0], 2'd0};
  assign input_im = {sample[19], sample[19:10], 2'd0};

  // stage 1 and T1, line in the 64-word macro
  logic signed [WIDTH-1:0] stage1_re;
  logic signed [WIDTH-1:0] stage1_im;
  logic signed [WIDTH-1:0] feedback1_re;
  logic signed [WIDTH-1:0] feedback1_im;
  logic [63:0]             line64_data;

  fft_butterfly #(
    .WIDTH         (WIDTH),
    .DELAY         (64),
    .ROTATION      (1),
    .ROTATION_MASK (7'b1100000)
  ) u_stage1 (
    .clk         (clk),
    .index       (index_stage1),
    .data_re     (input_re),
    .data_im     (input_im),
    .line_re     (line64_data[12:0]),
    .line_im     (line64_data[25:13]),
    .feedback_re (feedback1_re),
    .feedback_im (feedback1_im),
    .result_re   (stage1_re),
    .result_im   (stage1_im)
  );

  // The read address leads the write address by 3, one cycle for the
  // feedback register and two for the read, so the loop holds 64 words.
  ram_64x64 u_line64 (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (index_stage1[5:0] + 6'd3),
    .read_data     (line64_data),
    .write_enable  (1'b1),
    .write_address (index_stage1[5:0]),
    .write_data    ({38'd0, feedback1_im, feedback1_re}),
    .write_mask    ({38'd0, {26{1'b1}}})
  );

  // stage 2 and T2, line in the 32-word macro
  logic signed [WIDTH-1:0] stage2_re;
  logic signed [WIDTH-1:0] stage2_im;
  logic signed [WIDTH-1:0] twiddle2_re;
  logic signed [WIDTH-1:0] twiddle2_im;

  logic signed [WIDTH-1:0] feedback2_re;
  logic signed [WIDTH-1:0] feedback2_im;
  logic [45:0]             line32_data;

  fft_butterfly #(
    .WIDTH (WIDTH),
    .DELAY (32)
  ) u_stage2 (
    .clk         (clk),
    .index       (index_stage2),
    .data_re     (stage1_re),
    .data_im     (stage1_im),
    .line_re     (line32_data[12:0]),
    .line_im     (line32_data[25:13]),
    .feedback_re (feedback2_re),
    .feedback_im (feedback2_im),
    .result_re   (stage2_re),
    .result_im   (stage2_im)
  );

  ram_32x46 u_line32 (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (index_stage2[4:0] + 5'd3),
    .read_data     (line32_data),
    .write_enable  (1'b1),
    .write_address (index_stage2[4:0]),
    .write_data    ({20'd0, feedback2_im, feedback2_re}),
    .write_mask    ({20'd0, {26{1'b1}}})
  );

  fft_twiddle #(
    .WIDTH     (WIDTH),
    .POINTS    (128),
    .CONJUGATE (1'b0)
  ) u_twiddle2 (
    .clk         (clk),
    .index_ahead (index_twiddle2),
    .data_re     (stage2_re),
    .data_im     (stage2_im),
    .result_re   (twiddle2_re),
    .result_im   (twiddle2_im)
  );

  // stage 3 and T3
  logic signed [WIDTH-1:0] stage3_re;
  logic signed [WIDTH-1:0] stage3_im;

  fft_stage #(
    .WIDTH         (WIDTH),
    .DELAY         (16),
    .ROTATION      (1),
    .ROTATION_MASK (7'b0011000)
  ) u_stage3 (
    .clk       (clk),
    .index     (index_stage3),
    .data_re   (twiddle2_re),
    .data_im   (twiddle2_im),
    .result_re (stage3_re),
    .result_im (stage3_im)
  );

  // stage 4 and T4
  logic signed [WIDTH-1:0] stage4_re;
  logic signed [WIDTH-1:0] stage4_im;
  logic signed [WIDTH-1:0] twiddle4_re;
  logic signed [WIDTH-1:0] twiddle4_im;

  fft_stage #(
    .WIDTH (WIDTH),
    .DELAY (8)
  ) u_stage4 (
    .clk       (clk),
    .index     (index_stage4),
    .data_re   (stage3_re),
    .data_im   (stage3_im),
    .result_re (stage4_re),
    .result_im (stage4_im)
  );

  fft_twiddle #(
    .WIDTH     (WIDTH),
    .POINTS    (32),
    .CONJUGATE (1'b0)
  ) u_twiddle4 (
    .clk         (clk),
    .index_ahead (index_twiddle4),
    .data_re     (stage4_re),
    .data_im     (stage4_im),
    .result_re   (twiddle4_re),
    .result_im   (twiddle4_im)
  );

  // stage 5 and T5
  logic signed [WIDTH-1:0] stage5_re;
  logic signed [WIDTH-1:0] stage5_im;

  fft_stage #(
    .WIDTH         (WIDTH),
    .DELAY         (4),
    .ROTATION      (1),
    .ROTATION_MASK (7'b0000110)
  ) u_stage5 (
    .clk       (clk),
    .index     (index_stage5),
    .data_re   (twiddle4_re),
    .data_im   (twiddle4_im),
    .result_re (stage5_re),
    .result_im (stage5_im)
  );

  // stage 6 and T6
  logic signed [WIDTH-1:0] stage6_re;
  logic signed [WIDTH-1:0] stage6_im;
  logic signed [WIDTH-1:0] twiddle6_re;
  logic signed [WIDTH-1:0] twiddle6_im;

  fft_stage #(
    .WIDTH (WIDTH),
    .DELAY (2)
  ) u_stage6 (
    .clk       (clk),
    .index     (index_stage6),
    .data_re   (stage5_re),
    .data_im   (stage5_im),
    .result_re (stage6_re),
    .result_im (stage6_im)
  );

  fft_twiddle8 #(
    .WIDTH     (WIDTH),
    .CONJUGATE (1'b0)
  ) u_twiddle6 (
    .clk         (clk),
    .index_ahead (index_twiddle6),
    .data_re     (stage6_re),
    .data_im     (stage6_im),
    .result_re   (twiddle6_re),
    .result_im   (twiddle6_im)
  );

  // stage 7
  logic signed [WIDTH-1:0] stage7_re;
  logic signed [WIDTH-1:0] stage7_im;

  fft_stage #(
    .WIDTH (WIDTH),
    .DELAY (1)
  ) u_stage7 (
    .clk       (clk),
    .index     (index_stage7),
    .data_re   (twiddle6_re),
    .data_im   (twiddle6_im),
    .result_re (stage7_re),
    .result_im (stage7_im)
  );

  // output register
  always_ff @(posedge clk) begin
    bin_re <= stage7_re;
    bin_im <= stage7_im;
  end

endmodule
