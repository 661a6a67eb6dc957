// Unit test of bin_statistics against the model's averages
module bin_statistics_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 8192;

  typedef struct packed {
    logic       bin_start_next;
    logic [3:0] bin_frame;
    logic [6:0] bin_slot;
    logic       bin_valid;
    logic [3:0] frame_number;
    logic [6:0] frame_cycle;
    logic       frame_valid;
    logic [6:0] init_address;
    logic       init_busy;
    logic       rst;
  } timing_t;

  typedef struct packed {
    logic [3:0]  k_p_eff;
    logic [3:0]  k_r_eff;
    logic        update_frame;
    logic [12:0] e_im;
    logic [12:0] e_re;
    logic [3:0]  snumber;
    logic [9:0]  sy_im;
    logic [9:0]  sy_re;
    logic [9:0]  sx2_im;
    logic [9:0]  sx2_re;
    logic [9:0]  sx1_im;
    logic [9:0]  sx1_re;
    timing_t     timing;
  } stimulus_t;

  typedef struct packed {
    logic         match_check;
    logic         match;
    logic         check;
    logic [6:0]   slot;
    logic         slot_updated;
    logic [127:0] averages;
  } response_t;

  logic        clk;
  stimulus_t   current;
  logic        slot0_match;
  logic [15:0] r11;
  logic [15:0] r22;
  logic [15:0] r12_re;
  logic [15:0] r12_im;
  logic [15:0] p1_re;
  logic [15:0] p1_im;
  logic [15:0] p2_re;
  logic [15:0] p2_im;
  logic        slot_updated;
  logic [6:0]  slot;

  bin_statistics dut (
    .clk          (clk),
    .rst          (current.timing.rst),
    .init_busy    (current.timing.init_busy),
    .init_address (current.timing.init_address),
    .bin_valid    (current.timing.bin_valid),
    .bin_slot     (current.timing.bin_slot),
    .bin_frame    (current.timing.bin_frame),
    .sx1_re       (current.sx1_re),
    .sx1_im       (current.sx1_im),
    .sx2_re       (current.sx2_re),
    .sx2_im       (current.sx2_im),
    .sy_re        (current.sy_re),
    .sy_im        (current.sy_im),
    .snumber      (current.snumber),
    .e_re         (current.e_re),
    .e_im         (current.e_im),
    .update_frame (current.update_frame),
    .k_r_eff      (current.k_r_eff),
    .k_p_eff      (current.k_p_eff),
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
    .slot         (slot)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  stimulus_t    stimulus [MAX_CYCLES];
  response_t    expected [MAX_CYCLES];
  response_t    response;
  logic [31:0]  length [1];
  logic [127:0] averages;
  string        directory;
  int           errors;
  int           checked;
  int           updates;
  int           frame_checks;

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/bin_statistics.len"}, length);
    $readmemh({directory, "/bin_statistics.in"}, stimulus);
    $readmemh({directory, "/bin_statistics.out"}, expected);
    errors = 0;
    checked = 0;
    updates = 0;
    frame_checks = 0;

    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      @(posedge clk);
      #0.1;
      current = stimulus[cycle];
      @(negedge clk);
      response = expected[cycle];
      averages = {p2_im, p2_re, p1_im, p1_re, r12_im, r12_re, r22, r11};
      if (response.check) begin
        checked++;
        updates += int'(slot_updated);
        if (averages !== response.averages || slot_updated !== response.slot_updated || slot !== response.slot) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d slot %0d: got %032h %0d expected %032h %0d", cycle, slot, averages, slot_updated,
                     response.averages, response.slot_updated);
          end
        end
      end
      if (response.match_check) begin
        frame_checks++;
        if (slot0_match !== response.match) begin
          errors++;
          $display("cycle %0d: slot0_match %0d expected %0d", cycle, slot0_match, response.match);
        end
      end
    end

    $display("bin_statistics: %0d slots checked, %0d updated, %0d frame matches, %0d mismatches", checked, updates, frame_checks, errors);
    if (errors == 0 && checked > 3000 && updates > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
