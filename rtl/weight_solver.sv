// The weight solver forms w1 and w2 of the due slots, SOLVER_BINS a frame,
// from the regularised 2x2 MMSE solution. A due slot is caught in a hold
// register when the statistics stream brings it and handed to the lanes in
// turn, each lane loading in the last cycle of its own 8-cycle period, so
// the lanes see a regular stream whatever the frame's due offset. The write
// port follows the stream 64 cycles behind and takes each slot's weights
// from its lane, or the selection weight in a select frame.
module weight_solver #(
  parameter int BINS = calpe_pkg::SOLVER_BINS
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         bin_frame,
  input  logic signed [15:0] r11,
  input  logic signed [15:0] r22,
  input  logic signed [15:0] r12_re,
  input  logic signed [15:0] r12_im,
  input  logic signed [15:0] p1_re,
  input  logic signed [15:0] p1_im,
  input  logic signed [15:0] p2_re,
  input  logic signed [15:0] p2_im,
  input  logic               slot_updated,
  input  logic [6:0]         slot,
  input  logic               solve_frame,
  input  logic               select_frame,
  input  logic               select_branch,
  input  logic [15:0]        solve_delta,
  output logic               write_enable,
  output logic [6:0]         write_slot,
  output logic [63:0]        write_data,
  output logic               clamp_event
);

  localparam int INTERVAL = calpe_pkg::FRAME / BINS;
  localparam int LANES = BINS / 16;
  localparam int INTERVAL_BITS = (INTERVAL == 8) ? 3 : (INTERVAL == 4) ? 2 : 1;
  localparam int LANE_BITS = (LANES == 4) ? 2 : 1;

  // due rule
  // Slots 122 to 127 reach the solver after bin_frame has moved on to the
  // next frame, so their frame number is bin_frame - 1.
  logic [3:0] slot_frame;
  logic       due;

  assign slot_frame = (slot >= 7'(calpe_pkg::FRAME - calpe_pkg::LAT_STATS)) ? bin_frame - 4'd1 : bin_frame;
  assign due = slot[INTERVAL_BITS-1:0] == slot_frame[INTERVAL_BITS-1:0];

  // hold register for the due slot
  logic               held_solve;
  logic [6:0]         held_slot;
  logic signed [15:0] held_r11;
  logic signed [15:0] held_r22;
  logic signed [15:0] held_r12_re;
  logic signed [15:0] held_r12_im;
  logic signed [15:0] held_p1_re;
  logic signed [15:0] held_p1_im;
  logic signed [15:0] held_p2_re;
  logic signed [15:0] held_p2_im;
  logic [15:0]        held_delta;

  always_ff @(posedge clk) begin
    if (rst)
      held_solve <= 1'b0;
    else if (due)
      held_solve <= solve_frame && !select_frame && slot_updated;
  end

  always_ff @(posedge clk) begin
    if (due) begin
      held_slot <= slot;
      held_r11 <= r11;
      held_r22 <= r22;
      held_r12_re <= r12_re;
      held_r12_im <= r12_im;
      held_p1_re <= p1_re;
      held_p1_im <= p1_im;
      held_p2_re <= p2_re;
      held_p2_im <= p2_im;
      held_delta <= solve_delta;
    end
  end

  // lane periods
  // Lane L loads the hold register when the stream is at a slot
  // INTERVAL * (L + 1) modulo 8, which is phase 7 of its period. Every
  // INTERVAL-slot window of a frame holds exactly one due slot, and the
  // window ends before the next due slot overwrites the hold register.
  logic [2:0] lane_phase [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_phase[lane] <= slot[2:0] - 3'(INTERVAL * (lane + 1));
    end
  end

  logic        lane_solve [LANES];
  logic        lane_clamp [LANES];
  logic [6:0]  lane_slot [LANES];
  logic [63:0] lane_weights [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    solver_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .phase          (lane_phase[lane]),
      .load_solve     (held_solve),
      .load_slot      (held_slot),
      .load_r11       (held_r11),
      .load_r22       (held_r22),
      .load_r12_re    (held_r12_re),
      .load_r12_im    (held_r12_im),
      .load_p1_re     (held_p1_re),
      .load_p1_im     (held_p1_im),
      .load_p2_re     (held_p2_re),
      .load_p2_im     (held_p2_im),
      .load_delta     (held_delta),
      .result_solve   (lane_solve[lane]),
      .result_clamp   (lane_clamp[lane]),
      .result_slot    (lane_slot[lane]),
      .result_weights (lane_weights[lane])
    );
  end

  // selection of the frame being written
  // The write of slot j follows 64 cycles after its input, so a frame's
  // writes start when the stream is at slot 62 of the same frame.
  logic output_select;
  logic output_branch;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_select <= 1'b0;
      output_branch <= 1'b0;
    end
    else if (slot == 7'(calpe_pkg::LAT_SOLVER - 2)) begin
      output_select <= select_frame;
      output_branch <= select_branch;
    end
  end

  // write port
  // The slot stream from u_stats has no reset, so decision_lane can be
  // unknown after a reset. We qualify the lane hits with the lanes' reset
  // solve bits to keep write_enable and clamp_seen known.
  logic lanes_solving;

  always_comb begin
    lanes_solving = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_solving = lanes_solving || lane_solve[lane];
    end
  end

  localparam logic [63:0] SELECT_A = 64'h0000_0000_0000_1000;
  localparam logic [63:0] SELECT_B = 64'h0000_1000_0000_0000;

  logic [6:0] decision_slot;
  logic [LANE_BITS-1:0] decision_lane;
  logic       lane_match;

  assign decision_slot = slot + 7'(calpe_pkg::FRAME - calpe_pkg::LAT_SOLVER + 1);
  assign decision_lane = LANE_BITS'(decision_slot[2:0] >> INTERVAL_BITS);
  assign lane_match = lane_solve[decision_lane] && lane_slot[decision_lane] == decision_slot;

  always_ff @(posedge clk) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= output_select || (lanes_solving && lane_match && !lane_clamp[decision_lane]);
  end

  always_ff @(posedge clk) begin
    write_slot <= decision_slot;
    if (output_select)
      write_data <= output_branch ? SELECT_B : SELECT_A;
    else
      write_data <= lane_weights[decision_lane];
  end

  // clamp event, B(b+1) + 80 for the slots of bin frame b
  // Slot 127 of frame b is decided in B(b+1) + 68, and the event leaves
  // 12 registers later.
  localparam int EVENT_DELAY = 12;

  logic                   clamp_seen;
  logic                   frame_end;
  logic                   clamp_hit;
  logic [EVENT_DELAY-1:0] clamp_delay;

  assign frame_end = decision_slot == 7'd127;
  assign clamp_hit = lanes_solving && lane_match && lane_clamp[decision_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_seen <= 1'b0;
      clamp_delay <= '0;
    end
    else begin
      clamp_seen <= !frame_end && (clamp_seen || clamp_hit);
      clamp_delay <= {clamp_delay[EVENT_DELAY-2:0], frame_end && (clamp_seen || clamp_hit)};
    end
  end

  assign clamp_event = clamp_delay[EVENT_DELAY-1];

endmodule
