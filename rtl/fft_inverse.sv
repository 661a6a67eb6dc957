// Inverse 128-point FFT, radix-2^2 single-path delay feedback in DIT order.
// Slot values enter in bit-reversed order with the slot counter and the time
// samples leave in natural order exactly 152 cycles later, block after
// block. The stages run from the shortest line to the longest, so the last
// two (32 and 64 words) sit in register file macros and the others in flops.
module fft_inverse (
  input  logic        clk,
  input  logic [9:0]  in_re,
  input  logic [9:0]  in_im,
  input  logic [6:0]  slot,
  output logic [15:0] sample_re,
  output logic [15:0] sample_im
);

  localparam int WIDTH = 16;

  // Element indices at the stage inputs, loaded with slot - (L - 1) for a
  // step whose input lags the unit input by L cycles. The twiddle tables
  // are read two cycles early and take slot - (L - 3), and T6* decodes
  // its signs one cycle early with slot - (L - 2).
  logic [6:0] index_stage7;
  logic [6:0] index_twiddle6;
  logic [6:0] index_stage6;
  logic [6:0] index_stage5;
  logic [6:0] index_twiddle4;
  logic [6:0] index_stage4;
  logic [6:0] index_stage3;
  logic [6:0] index_twiddle2;
  logic [6:0] index_stage2;
  logic [6:0] index_stage1;

  always_ff @(posedge clk) begin
    index_stage7 <= slot - 7'd6;
    index_twiddle6 <= slot - 7'd7;
    index_stage6 <= slot - 7'd11;
    index_stage5 <= slot - 7'd14;
    index_twiddle4 <= slot - 7'd17;
    index_stage4 <= slot - 7'd23;
    index_stage3 <= slot - 7'd32;
    index_twiddle2 <= slot - 7'd47;
    index_stage2 <= slot - 7'd53;
    index_stage1 <= slot - 7'd86;
  end

  // input delay and scaling by 32
  logic [19:0]             value;
  logic signed [WIDTH-1:0] input_re;
  logic signed [WIDTH-1:0] input_im;

  fft_delay_line #(
    .WIDTH  (20),
    .LENGTH (7)
  ) u_input_delay (
    .clk      (clk),
    .data_in  ({in_im, in_re}),
    .data_out (value)
  );

  assign input_re = {value[9], value[9:0], 5'd0};
  assign input_im = {value[19], value[19:10], 5'd0};

  // stage 7 and T6*
  logic signed [WIDTH-1:0] stage7_re;
  logic signed [WIDTH-1:0] stage7_im;
  logic signed [WIDTH-1:0] twiddle6_re;
  logic signed [WIDTH-1:0] twiddle6_im;

  fft_stage #(
    .WIDTH (WIDTH),
    .DELAY (1)
  ) u_stage7 (
    .clk       (clk),
    .index     (index_stage7),
    .data_re   (input_re),
    .data_im   (input_im),
    .result_re (stage7_re),
    .result_im (stage7_im)
  );

  fft_twiddle8 #(
    .WIDTH     (WIDTH),
    .CONJUGATE (1'b1)
  ) u_twiddle6 (
    .clk         (clk),
    .index_ahead (index_twiddle6),
    .data_re     (stage7_re),
    .data_im     (stage7_im),
    .result_re   (twiddle6_re),
    .result_im   (twiddle6_im)
  );

  // stage 6 and T5*
  logic signed [WIDTH-1:0] stage6_re;
  logic signed [WIDTH-1:0] stage6_im;

  fft_stage #(
    .WIDTH         (WIDTH),
    .DELAY         (2),
    .ROTATION      (2),
    .ROTATION_MASK (7'b0000110)
  ) u_stage6 (
    .clk       (clk),
    .index     (index_stage6),
    .data_re   (twiddle6_re),
    .data_im   (twiddle6_im),
    .result_re (stage6_re),
    .result_im (stage6_im)
  );

  // stage 5 and T4*
  logic signed [WIDTH-1:0] stage5_re;
  logic signed [WIDTH-1:0] stage5_im;
  logic signed [WIDTH-1:0] twiddle4_re;
  logic signed [WIDTH-1:0] twiddle4_im;

  fft_stage #(
    .WIDTH (WIDTH),
    .DELAY (4)
  ) u_stage5 (
    .clk       (clk),
    .index     (index_stage5),
    .data_re   (stage6_re),
    .data_im   (stage6_im),
    .result_re (stage5_re),
    .result_im (stage5_im)
  );

  fft_twiddle #(
    .WIDTH     (WIDTH),
    .POINTS    (32),
    .CONJUGATE (1'b1)
  ) u_twiddle4 (
    .clk         (clk),
    .index_ahead (index_twiddle4),
    .data_re     (stage5_re),
    .data_im     (stage5_im),
    .result_re   (twiddle4_re),
    .result_im   (twiddle4_im)
  );

  // stage 4 and T3*
  logic signed [WIDTH-1:0] stage4_re;
  logic signed [WIDTH-1:0] stage4_im;

  fft_stage #(
    .WIDTH         (WIDTH),
    .DELAY         (8),
    .ROTATION      (2),
    .ROTATION_MASK (7'b0011000)
  ) u_stage4 (
    .clk       (clk),
    .index     (index_stage4),
    .data_re   (twiddle4_re),
    .data_im   (twiddle4_im),
    .result_re (stage4_re),
    .result_im (stage4_im)
  );

  // stage 3 and T2*
  logic signed [WIDTH-1:0] stage3_re;
  logic signed [WIDTH-1:0] stage3_im;
  logic signed [WIDTH-1:0] twiddle2_re;
  logic signed [WIDTH-1:0] twiddle2_im;

  fft_stage #(
    .WIDTH (WIDTH),
    .DELAY (16)
  ) u_stage3 (
    .clk       (clk),
    .index     (index_stage3),
    .data_re   (stage4_re),
    .data_im   (stage4_im),
    .result_re (stage3_re),
    .result_im (stage3_im)
  );

  fft_twiddle #(
    .WIDTH     (WIDTH),
    .POINTS    (128),
    .CONJUGATE (1'b1)
  ) u_twiddle2 (
    .clk         (clk),
    .index_ahead (index_twiddle2),
    .data_re     (stage3_re),
    .data_im     (stage3_im),
    .result_re   (twiddle2_re),
    .result_im   (twiddle2_im)
  );

  // stage 2 and T1*, line in the 32-word macro
  logic signed [WIDTH-1:0] stage2_re;
  logic signed [WIDTH-1:0] stage2_im;
  logic signed [WIDTH-1:0] feedback2_re;
  logic signed [WIDTH-1:0] feedback2_im;
  logic [45:0]             line32_data;

  fft_butterfly #(
    .WIDTH         (WIDTH),
    .DELAY         (32),
    .ROTATION      (2),
    .ROTATION_MASK (7'b1100000)
  ) u_stage2 (
    .clk         (clk),
    .index       (index_stage2),
    .data_re     (twiddle2_re),
    .data_im     (twiddle2_im),
    .line_re     (line32_data[15:0]),
    .line_im     (line32_data[31:16]),
    .feedback_re (feedback2_re),
    .feedback_im (feedback2_im),
    .result_re   (stage2_re),
    .result_im   (stage2_im)
  );

  // The read address leads the write address by 3, one cycle for the
  // feedback register and two for the read, so each loop holds DELAY words.
  ram_32x46 u_line32 (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (index_stage2[4:0] + 5'd3),
    .read_data     (line32_data),
    .write_enable  (1'b1),
    .write_address (index_stage2[4:0]),
    .write_data    ({14'd0, feedback2_im, feedback2_re}),
    .write_mask    ({14'd0, {32{1'b1}}})
  );

  // stage 1, line in the 64-word macro
  logic signed [WIDTH-1:0] feedback1_re;
  logic signed [WIDTH-1:0] feedback1_im;
  logic [63:0]             line64_data;

  fft_butterfly #(
    .WIDTH (WIDTH),
    .DELAY (64)
  ) u_stage1 (
    .clk         (clk),
    .index       (index_stage1),
    .data_re     (stage2_re),
    .data_im     (stage2_im),
    .line_re     (line64_data[15:0]),
    .line_im     (line64_data[31:16]),
    .feedback_re (feedback1_re),
    .feedback_im (feedback1_im),
    .result_re   (sample_re),
    .result_im   (sample_im)
  );

  ram_64x64 u_line64 (
    .clk           (clk),
    .read_enable   (1'b1),
    .read_address  (index_stage1[5:0] + 6'd3),
    .read_data     (line64_data),
    .write_enable  (1'b1),
    .write_address (index_stage1[5:0]),
    .write_data    ({32'd0, feedback1_im, feedback1_re}),
    .write_mask    ({32'd0, {32{1'b1}}})
  );

endmodule
