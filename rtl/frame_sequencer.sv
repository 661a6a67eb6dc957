// Memory initialisation after reset, then the frame and bin frame counters.
// The first frame starts one cycle after level_reached and never moves until
// the next reset. Bin frame b starts 152 cycles after frame b, so its slot
// counter runs 24 cycles behind the frame cycle.
module frame_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       level_reached,
  output logic       init_busy,
  output logic [6:0] init_address,
  output logic       port_accept,
  output logic       frame_valid,
  output logic [6:0] frame_cycle,
  output logic [3:0] frame_number,
  output logic       bin_valid,
  output logic       bin_start_next,
  output logic [6:0] bin_slot,
  output logic [3:0] bin_frame
);

  // initialisation and port acceptance
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_address <= 7'd0;
      port_accept <= 1'b0;
    end
    else begin
      if (init_busy) begin
        init_address <= init_address + 7'd1;
      end
      if (init_address == 7'd127) begin
        init_busy <= 1'b0;
      end
      port_accept <= !init_busy;
    end
  end

  // frame counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
      frame_cycle <= 7'd0;
      frame_number <= 4'd0;
    end
    else begin
      if (level_reached) begin
        frame_valid <= 1'b1;
      end
      if (frame_valid) begin
        frame_cycle <= frame_cycle + 7'd1;
      end
      if (frame_valid && frame_cycle == 7'd127) begin
        frame_number <= frame_number + 4'd1;
      end
    end
  end

  // bin frame counters
  // B(b) - 1 is cycle 23 of frame b + 1, so the first pulse waits for frame 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_start_next <= 1'b0;
      bin_frame <= 4'd0;
    end
    else begin
      bin_start_next <= frame_cycle == 7'd22 && (bin_valid || frame_number == 4'd1);
      if (bin_start_next) begin
        bin_valid <= 1'b1;
        bin_frame <= frame_number - 4'd1;
      end
    end
  end

  // bin_slot runs 24 cycles behind frame_cycle and, like it, holds until F(0)
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_slot <= 7'd104;
    end
    else if (frame_valid) begin
      bin_slot <= bin_slot + 7'd1;
    end
  end

endmodule
