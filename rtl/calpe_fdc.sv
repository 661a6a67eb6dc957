// Calpe-FDC two-branch frequency-domain MMSE diversity combiner.
// Both branches are transformed in overlap-save blocks, combined per bin
// with solved weights and transformed back, while the returned errors
// update the per-bin statistics behind the weights. The port flops of the
// inputs sit here and every unit runs on the one frame schedule of u_seq.
module calpe_fdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        br_valid,
  input  logic [7:0]  br_a_i,
  input  logic [7:0]  br_a_q,
  input  logic [7:0]  br_b_i,
  input  logic [7:0]  br_b_q,
  input  logic        err_valid,
  input  logic [1:0]  err_tag,
  input  logic [9:0]  err_i,
  input  logic [9:0]  err_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [3:0]  out_flags
);

  // reset
  logic rst;

  reset_sync u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // input port flops
  logic       br_valid_port;
  logic [7:0] br_a_i_port;
  logic [7:0] br_a_q_port;
  logic [7:0] br_b_i_port;
  logic [7:0] br_b_q_port;
  logic       err_valid_port;
  logic [1:0] err_tag_port;
  logic [9:0] err_i_port;
  logic [9:0] err_q_port;

  always_ff @(posedge clk) begin
    br_valid_port <= br_valid;
    br_a_i_port <= br_a_i;
    br_a_q_port <= br_a_q;
    br_b_i_port <= br_b_i;
    br_b_q_port <= br_b_q;
    err_valid_port <= err_valid;
    err_tag_port <= err_tag;
    err_i_port <= err_i;
    err_q_port <= err_q;
  end

  // frame schedule
  logic       init_busy;
  logic [6:0] init_address;
  logic       port_accept;
  logic       frame_valid;
  logic [6:0] frame_cycle;
  logic [3:0] frame_number;
  logic       bin_valid;
  logic       bin_start_next;
  logic [6:0] bin_slot;
  logic [3:0] bin_frame;
  logic       level_reached;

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
    .bin_valid      (bin_valid),
    .bin_start_next (bin_start_next),
    .bin_slot       (bin_slot),
    .bin_frame      (bin_frame)
  );

  // input buffers
  // Both buffers see the same accepts and frames, so branch B's level and
  // fault outputs repeat branch A's and are left open.
  logic [7:0] sample_a_i;
  logic [7:0] sample_a_q;
  logic [7:0] sample_b_i;
  logic [7:0] sample_b_q;
  logic       block_fault;

  input_buffer u_inbuf_a (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .port_accept   (port_accept),
    .in_valid      (br_valid_port),
    .in_i          (br_a_i_port),
    .in_q          (br_a_q_port),
    .frame_valid   (frame_valid),
    .frame_cycle   (frame_cycle),
    .level_reached (level_reached),
    .sample_i      (sample_a_i),
    .sample_q      (sample_a_q),
    .block_fault   (block_fault)
  );

  input_buffer u_inbuf_b (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .port_accept   (port_accept),
    .in_valid      (br_valid_port),
    .in_i          (br_b_i_port),
    .in_q          (br_b_q_port),
    .frame_valid   (frame_valid),
    .frame_cycle   (frame_cycle),
    .level_reached (),
    .sample_i      (sample_b_i),
    .sample_q      (sample_b_q),
    .block_fault   ()
  );

  // forward transforms
  logic [9:0] x1_re;
  logic [9:0] x1_im;
  logic [9:0] x2_re;
  logic [9:0] x2_im;

  fft_forward u_fft_a (
    .clk         (clk),
    .in_i        (sample_a_i),
    .in_q        (sample_a_q),
    .frame_cycle (frame_cycle),
    .bin_re      (x1_re),
    .bin_im      (x1_im)
  );

  fft_forward u_fft_b (
    .clk         (clk),
    .in_i        (sample_b_i),
    .in_q        (sample_b_q),
    .frame_cycle (frame_cycle),
    .bin_re      (x2_re),
    .bin_im      (x2_im)
  );

  // weights and combiner
  logic        weight_write_enable;
  logic [6:0]  weight_write_slot;
  logic [63:0] weight_write_data;
  logic [15:0] w1_re;
  logic [15:0] w1_im;
  logic [15:0] w2_re;
  logic [15:0] w2_im;
  logic [9:0]  y_re;
  logic [9:0]  y_im;

  weight_memory u_weights (
    .clk          (clk),
    .init_busy    (init_busy),
    .init_address (init_address),
    .frame_valid  (frame_valid),
    .frame_cycle  (frame_cycle),
    .write_enable (weight_write_enable),
    .write_slot   (weight_write_slot),
    .write_data   (weight_write_data),
    .w1_re        (w1_re),
    .w1_im        (w1_im),
    .w2_re        (w2_re),
    .w2_im        (w2_im)
  );

  combiner u_comb (
    .clk   (clk),
    .x1_re (x1_re),
    .x1_im (x1_im),
    .x2_re (x2_re),
    .x2_im (x2_im),
    .w1_re (w1_re),
    .w1_im (w1_im),
    .w2_re (w2_re),
    .w2_im (w2_im),
    .y_re  (y_re),
    .y_im  (y_im)
  );

  // inverse transform and output
  logic [15:0] time_re;
  logic [15:0] time_im;
  logic        link_event;
  logic        clamp_event;
  logic        config_event;
  logic [3:0]  flag_clear;
  logic        block_sent;
  logic [3:0]  block_sent_number;

  // slot j of the combined spectrum arrives in B(b) + j + 4
  logic [6:0] combined_slot;

  assign combined_slot = bin_slot - 7'd4;

  fft_inverse u_ifft (
    .clk       (clk),
    .in_re     (y_re),
    .in_im     (y_im),
    .slot      (combined_slot),
    .sample_re (time_re),
    .sample_im (time_im)
  );

  output_stage u_out (
    .clk               (clk),
    .rst               (rst),
    .sample_re         (time_re),
    .sample_im         (time_im),
    .frame_valid       (frame_valid),
    .frame_cycle       (frame_cycle),
    .frame_number      (frame_number),
    .block_fault       (block_fault),
    .link_event        (link_event),
    .clamp_event       (clamp_event),
    .config_event      (config_event),
    .flag_clear        (flag_clear),
    .out_valid         (out_valid),
    .out_first         (out_first),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_flags         (out_flags),
    .block_sent        (block_sent),
    .block_sent_number (block_sent_number)
  );

  // spectrum store
  logic [9:0] sx1_re;
  logic [9:0] sx1_im;
  logic [9:0] sx2_re;
  logic [9:0] sx2_im;
  logic [9:0] sy_re;
  logic [9:0] sy_im;
  logic [3:0] snumber;

  spectrum_store u_store (
    .clk            (clk),
    .rst            (rst),
    .init_busy      (init_busy),
    .init_address   (init_address),
    .frame_valid    (frame_valid),
    .frame_cycle    (frame_cycle),
    .frame_number   (frame_number),
    .bin_valid      (bin_valid),
    .bin_slot       (bin_slot),
    .bin_frame      (bin_frame),
    .bin_start_next (bin_start_next),
    .block_fault    (block_fault),
    .x1_re          (x1_re),
    .x1_im          (x1_im),
    .x2_re          (x2_re),
    .x2_im          (x2_im),
    .y_re           (y_re),
    .y_im           (y_im),
    .sx1_re         (sx1_re),
    .sx1_im         (sx1_im),
    .sx2_re         (sx2_re),
    .sx2_im         (sx2_im),
    .sy_re          (sy_re),
    .sy_im          (sy_im),
    .snumber        (snumber)
  );

  // error return
  logic [9:0]  efft_re;
  logic [9:0]  efft_im;
  logic [12:0] e_re;
  logic [12:0] e_im;
  logic        errors_valid;

  error_receiver u_erx (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .port_accept       (port_accept),
    .err_valid         (err_valid_port),
    .err_tag           (err_tag_port),
    .err_i             (err_i_port),
    .err_q             (err_q_port),
    .frame_valid       (frame_valid),
    .frame_cycle       (frame_cycle),
    .frame_number      (frame_number),
    .block_sent        (block_sent),
    .block_sent_number (block_sent_number),
    .efft_re           (efft_re),
    .efft_im           (efft_im),
    .errors_valid      (errors_valid),
    .link_event        (link_event)
  );

  fft_error u_efft (
    .clk         (clk),
    .in_re       (efft_re),
    .in_im       (efft_im),
    .frame_cycle (frame_cycle),
    .bin_re      (e_re),
    .bin_im      (e_im)
  );

  // configuration
  logic [3:0]  k_r;
  logic [3:0]  k_p;
  logic [15:0] delta;

  config_registers u_cfg (
    .clk            (clk),
    .rst            (rst),
    .port_accept    (port_accept),
    .err_valid      (err_valid_port),
    .err_tag        (err_tag_port),
    .err_i          (err_i_port),
    .err_q          (err_q_port),
    .bin_start_next (bin_start_next),
    .k_r            (k_r),
    .k_p            (k_p),
    .delta          (delta),
    .flag_clear     (flag_clear),
    .config_event   (config_event)
  );

  // statistics
  logic        slot0_match;
  logic        update_frame;
  logic [3:0]  k_r_eff;
  logic [3:0]  k_p_eff;
  logic [15:0] r11;
  logic [15:0] r22;
  logic [15:0] r12_re;
  logic [15:0] r12_im;
  logic [15:0] p1_re;
  logic [15:0] p1_im;
  logic [15:0] p2_re;
  logic [15:0] p2_im;
  logic        slot_updated;
  logic [6:0]  stats_slot;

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

  // adaptation and solver
  logic        solve_frame;
  logic        select_frame;
  logic        select_branch;
  logic [15:0] solve_delta;

  adapt_control u_adapt (
    .clk           (clk),
    .rst           (rst),
    .bin_valid     (bin_valid),
    .bin_slot      (bin_slot),
    .slot0_match   (slot0_match),
    .errors_valid  (errors_valid),
    .k_r           (k_r),
    .k_p           (k_p),
    .delta         (delta),
    .r11           (r11),
    .r22           (r22),
    .update_frame  (update_frame),
    .k_r_eff       (k_r_eff),
    .k_p_eff       (k_p_eff),
    .solve_frame   (solve_frame),
    .select_frame  (select_frame),
    .select_branch (select_branch),
    .solve_delta   (solve_delta)
  );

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
    .write_enable  (weight_write_enable),
    .write_slot    (weight_write_slot),
    .write_data    (weight_write_data),
    .clamp_event   (clamp_event)
  );

endmodule
