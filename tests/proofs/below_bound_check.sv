// Lane 0's below_bound beside a second reciprocal unit on the same operands
// The frame sequencer, the statistics and the weight solver are the design's
// own, and every other input is free, bin_valid included. The second unit
// u_mutant reads the lane's phase, det and bound, and the proof script
// mutates its below_bound update, so check_ok compares the two registers.
module below_bound_check (
  input  logic               clk,
  input  logic               rst,
  input  logic               level_reached,
  input  logic               bin_valid,
  input  logic signed [9:0]  sx1_re,
  input  logic signed [9:0]  sx1_im,
  input  logic signed [9:0]  sx2_re,
  input  logic signed [9:0]  sx2_im,
  input  logic signed [9:0]  sy_re,
  input  logic signed [9:0]  sy_im,
  input  logic [3:0]         snumber,
  input  logic signed [12:0] e_re,
  input  logic signed [12:0] e_im,
  input  logic               update_frame,
  input  logic [3:0]         k_r_eff,
  input  logic [3:0]         k_p_eff,
  input  logic               solve_frame,
  input  logic               select_frame,
  input  logic               select_branch,
  input  logic [15:0]        solve_delta,
  output logic               check_ok
);

  // frame schedule
  logic       init_busy;
  logic [6:0] init_address;
  logic       port_accept;
  logic       frame_valid;
  logic [6:0] frame_cycle;
  logic [3:0] frame_number;
  logic       sequencer_bin_valid;
  logic       bin_start_next;
  logic [6:0] bin_slot;
  logic [3:0] bin_frame;

  frame_sequencer u_seq (
    .clk            (clk),
    .rst            (rst),
    .level_reached  (level_reached),
    .init_busy      (init_busy),
    .init_address   (init_address),
    .port_accept    (port_accept),
    .frame_valid    (frame_valid),
    .frame_cycle    (frame_cycle),
    .frame_number   (frame_number),
    .bin_valid      (sequencer_bin_valid),
    .bin_start_next (bin_start_next),
    .bin_slot       (bin_slot),
    .bin_frame      (bin_frame)
  );

  // statistics
  logic               slot0_match;
  logic signed [15:0] r11;
  logic signed [15:0] r22;
  logic signed [15:0] r12_re;
  logic signed [15:0] r12_im;
  logic signed [15:0] p1_re;
  logic signed [15:0] p1_im;
  logic signed [15:0] p2_re;
  logic signed [15:0] p2_im;
  logic               slot_updated;
  logic [6:0]         stats_slot;

  bin_statistics u_stats (
    .clk          (clk),
    .rst          (rst),
    .init_busy    (init_busy),
    .init_address (init_address),
    .bin_valid    (bin_valid),
    .bin_slot     (bin_slot),
    .bin_frame    (bin_frame),
    .sx1_re       (sx1_re),
    .sx1_im       (sx1_im),
    .sx2_re       (sx2_re),
    .sx2_im       (sx2_im),
    .sy_re        (sy_re),
    .sy_im        (sy_im),
    .snumber      (snumber),
    .e_re         (e_re),
    .e_im         (e_im),
    .update_frame (update_frame),
    .k_r_eff      (k_r_eff),
    .k_p_eff      (k_p_eff),
    .slot0_match  (slot0_match),
    .r11          (r11),
    .r22          (r22),
    .r12_re       (r12_re),
    .r12_im       (r12_im),
    .p1_re        (p1_re),
    .p1_im        (p1_im),
    .p2_re        (p2_re),
    .p2_im        (p2_im),
    .slot_updated (slot_updated),
    .slot         (stats_slot)
  );

  // weight solver
  logic        write_enable;
  logic [6:0]  write_slot;
  logic [63:0] write_data;
  logic        clamp_event;

  weight_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .bin_frame     (bin_frame),
    .r11           (r11),
    .r22           (r22),
    .r12_re        (r12_re),
    .r12_im        (r12_im),
    .p1_re         (p1_re),
    .p1_im         (p1_im),
    .p2_re         (p2_re),
    .p2_im         (p2_im),
    .slot_updated  (slot_updated),
    .slot          (stats_slot),
    .solve_frame   (solve_frame),
    .select_frame  (select_frame),
    .select_branch (select_branch),
    .solve_delta   (solve_delta),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .clamp_event   (clamp_event)
  );

  // second reciprocal unit on lane 0's operands
  logic [2:0]         lane_phase;
  logic               lane_solving;
  logic               lane_below_bound;
  logic               mutant_below_bound;
  logic [15:0]        mutant_mantissa;
  logic [15:0]        mutant_seed_lookup;
  logic [15:0]        mutant_seed;
  logic signed [24:0] mutant_error;
  logic signed [16:0] mutant_reciprocal;
  logic [5:0]         mutant_weight_shift;

  assign lane_phase = u_solver.g_lane[0].u_lane.phase;
  assign lane_solving = u_solver.g_lane[0].u_lane.solve_1;
  assign lane_below_bound = u_solver.g_lane[0].u_lane.below_bound;

  solver_reciprocal u_mutant (
    .clk          (clk),
    .phase        (lane_phase),
    .determinant  (u_solver.g_lane[0].u_lane.determinant),
    .bound        (u_solver.g_lane[0].u_lane.bound),
    .product      (u_solver.g_lane[0].u_lane.shared_product),
    .below_bound  (mutant_below_bound),
    .mantissa     (mutant_mantissa),
    .seed_lookup  (mutant_seed_lookup),
    .seed         (mutant_seed),
    .error        (mutant_error),
    .reciprocal   (mutant_reciprocal),
    .weight_shift (mutant_weight_shift)
  );

  // checked from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // The lane reads below_bound only in phase 5, into clamp_2 beside
  // solve_2 <= solve_1. Phases 0 to 5 are checked because that makes the
  // property inductive, and the sequencer's held bin_slot supports it.
  logic slot_held_at_reset_value;
  logic bound_agrees;

  assign slot_held_at_reset_value = frame_valid || bin_slot == 7'd104;
  assign bound_agrees = !(lane_solving && lane_phase <= 3'd5) || lane_below_bound == mutant_below_bound;
  assign check_ok = !reset_seen || (slot_held_at_reset_value && bound_agrees);

endmodule
