// Update counting and the start-up phases of the adaptation.
// Slot 1 of each bin frame decides whether the frame updates the averages
// and with which weights, and whether it chooses the branch or solves.
// In the choice frame we sum R22 - R11 over the statistics stream, and the
// chosen branch is written by the solver in the following bin frame.
module adapt_control (
  input  logic               clk,
  input  logic               rst,
  input  logic               bin_valid,
  input  logic [6:0]         bin_slot,
  input  logic               slot0_match,
  input  logic               errors_valid,
  input  logic [3:0]         k_r,
  input  logic [3:0]         k_p,
  input  logic [15:0]        delta,
  input  logic signed [15:0] r11,
  input  logic signed [15:0] r22,
  output logic               update_frame,
  output logic [3:0]         k_r_eff,
  output logic [3:0]         k_p_eff,
  output logic               solve_frame,
  output logic               select_frame,
  output logic               select_branch,
  output logic [15:0]        solve_delta
);

  localparam logic [10:0] COUNT_LIMIT = 11'd1024;
  localparam logic [2:0] HOLD_FRAMES = 3'd5;

  logic decide;
  logic report;

  assign decide = bin_valid && bin_slot == 7'd1;
  assign report = bin_valid && bin_slot == 7'd5;

  // update_now count including this frame, and its log2
  logic [10:0] count;
  logic [10:0] count_next;
  logic [3:0]  count_log;

  assign count_next = count == COUNT_LIMIT ? COUNT_LIMIT : count + 11'd1;

  always_comb begin
    count_log = 4'd0;
    for (int bit_index = 1; bit_index < 11; bit_index++) begin
      if (count_next[bit_index]) begin
        count_log = 4'(bit_index);
      end
    end
  end

  // frame decision
  logic       chosen;
  logic [2:0] hold_count;
  logic       update_now;
  logic       choose_now;
  logic       solve_now;
  logic       choice_frame;
  logic       choice_previous;
  logic       solve_pending;

  assign update_now = slot0_match && errors_valid && hold_count == 3'd0;
  assign choose_now = update_now && !chosen && count_log >= k_r;
  assign solve_now = update_now && chosen && count_log >= k_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 11'd0;
      chosen <= 1'b0;
      hold_count <= 3'd0;
      update_frame <= 1'b0;
      choice_frame <= 1'b0;
      choice_previous <= 1'b0;
      solve_pending <= 1'b0;
    end
    else if (decide) begin
      if (choose_now) begin
        count <= 11'd0;
      end
      else if (update_now) begin
        count <= count_next;
      end
      if (choose_now) begin
        chosen <= 1'b1;
        hold_count <= HOLD_FRAMES;
      end
      else if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
      update_frame <= update_now;
      choice_frame <= choose_now;
      choice_previous <= choice_frame;
      solve_pending <= solve_now;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      k_r_eff <= count_log < k_r ? count_log : k_r;
      k_p_eff <= count_log < k_p ? count_log : k_p;
    end
  end

  // branch sums
  // Slot j leaves u_stats in B(b) + j + 6 and its difference is registered
  // a cycle later, so the last slot of the choice frame is added in cycle 6
  // of the next bin frame and the branch is known from cycle 7.
  logic signed [16:0] slot_difference;
  logic signed [22:0] power_difference;
  logic signed [22:0] power_difference_next;
  logic               branch_ready;

  assign power_difference_next = power_difference + 23'(slot_difference);

  always_ff @(posedge clk) begin
    slot_difference <= 17'(r22) - 17'(r11);
  end

  always_ff @(posedge clk) begin
    if (bin_slot == 7'd7) begin
      power_difference <= 23'(slot_difference);
    end
    else begin
      power_difference <= power_difference_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_ready <= 1'b0;
      select_branch <= 1'b0;
    end
    else begin
      branch_ready <= bin_valid && bin_slot == 7'd6;
      if (branch_ready) begin
        select_branch <= power_difference > 0;
      end
    end
  end

  // solver controls
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_frame <= 1'b0;
      select_frame <= 1'b0;
      solve_delta <= 16'd0;
    end
    else if (report) begin
      solve_frame <= solve_pending;
      select_frame <= choice_previous;
      solve_delta <= delta;
    end
  end

endmodule
