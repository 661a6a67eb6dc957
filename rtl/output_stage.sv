// Output registers and sticky status flags.
// Sample n of block b leaves the inverse FFT in F(b) + 308 + n, and we send
// n = 32 .. 127 from F(b + 2) + 86 on, one cycle after the clamp register.
// The out_ flops read 0 outside the 96 samples, and block 0 is the first sent.
module output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] sample_re,
  input  logic [15:0] sample_im,
  input  logic        frame_valid,
  input  logic [6:0]  frame_cycle,
  input  logic [3:0]  frame_number,
  input  logic        block_fault,
  input  logic        link_event,
  input  logic        clamp_event,
  input  logic        config_event,
  input  logic [3:0]  flag_clear,
  output logic        out_valid,
  output logic        out_first,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [3:0]  out_flags,
  output logic        block_sent,
  output logic [3:0]  block_sent_number
);

  // clamp register
  logic [11:0] clamped_i;
  logic [11:0] clamped_q;

  always_ff @(posedge clk) begin
    if (sample_re[15:11] != {5{sample_re[15]}}) begin
      clamped_i <= {sample_re[15], {11{!sample_re[15]}}};
    end
    else begin
      clamped_i <= sample_re[11:0];
    end
    if (sample_im[15:11] != {5{sample_im[15]}}) begin
      clamped_q <= {sample_im[15], {11{!sample_im[15]}}};
    end
    else begin
      clamped_q <= sample_im[11:0];
    end
  end

  // send window
  // Position 0 is the cycle before out_first. The window opens with cycle 85
  // of frame 2, so sending is raised one cycle before that.
  logic       sending;
  logic [6:0] position;
  logic       send_next;

  assign position = frame_cycle - 7'd85;
  assign send_next = sending && position < 7'd96;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
    end
    else if (frame_valid && frame_number == 4'd2 && frame_cycle == 7'd84) begin
      sending <= 1'b1;
    end
  end

  // output port flops
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_i <= 12'd0;
      out_q <= 12'd0;
    end
    else begin
      out_valid <= send_next;
      out_first <= send_next && position == 7'd0;
      out_i <= send_next ? clamped_i : 12'd0;
      out_q <= send_next ? clamped_q : 12'd0;
    end
  end

  assign block_sent = out_first;
  assign block_sent_number = frame_number - 4'd2;

  // status flags, a set wins over a clear in the same cycle
  logic [3:0] flag_set;

  assign flag_set = {config_event, clamp_event, link_event, block_fault};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_flags <= 4'd0;
    end
    else begin
      out_flags <= (out_flags & ~flag_clear) | flag_set;
    end
  end

endmodule
