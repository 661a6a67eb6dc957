// Unit test of spectrum_store: write and read schedule, faults, resets
module spectrum_store_tb;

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
    logic [9:0] y_im;
    logic [9:0] y_re;
    logic [9:0] x2_im;
    logic [9:0] x2_re;
    logic [9:0] x1_im;
    logic [9:0] x1_re;
    logic       block_fault;
    timing_t    timing;
  } stimulus_t;

  typedef struct packed {
    logic        check;
    logic [63:0] word;
  } response_t;

  logic       clk;
  stimulus_t  current;
  logic [9:0] sx1_re;
  logic [9:0] sx1_im;
  logic [9:0] sx2_re;
  logic [9:0] sx2_im;
  logic [9:0] sy_re;
  logic [9:0] sy_im;
  logic [3:0] snumber;

  spectrum_store dut (
    .clk            (clk),
    .rst            (current.timing.rst),
    .init_busy      (current.timing.init_busy),
    .init_address   (current.timing.init_address),
    .frame_valid    (current.timing.frame_valid),
    .frame_cycle    (current.timing.frame_cycle),
    .frame_number   (current.timing.frame_number),
    .bin_valid      (current.timing.bin_valid),
    .bin_slot       (current.timing.bin_slot),
    .bin_frame      (current.timing.bin_frame),
    .bin_start_next (current.timing.bin_start_next),
    .block_fault    (current.block_fault),
    .x1_re          (current.x1_re),
    .x1_im          (current.x1_im),
    .x2_re          (current.x2_re),
    .x2_im          (current.x2_im),
    .y_re           (current.y_re),
    .y_im           (current.y_im),
    .sx1_re         (sx1_re),
    .sx1_im         (sx1_im),
    .sx2_re         (sx2_re),
    .sx2_im         (sx2_im),
    .sy_re          (sy_re),
    .sy_im          (sy_im),
    .snumber        (snumber)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  stimulus_t   stimulus [MAX_CYCLES];
  response_t   expected [MAX_CYCLES];
  response_t   response;
  logic [31:0] length [1];
  logic [63:0] word;
  string       directory;
  int          errors;
  int          checked;

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/spectrum_store.len"}, length);
    $readmemh({directory, "/spectrum_store.in"}, stimulus);
    $readmemh({directory, "/spectrum_store.out"}, expected);
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      @(posedge clk);
      #0.1;
      current = stimulus[cycle];
      @(negedge clk);
      response = expected[cycle];
      word = {snumber, sy_im, sy_re, sx2_im, sx2_re, sx1_im, sx1_re};
      if (response.check) begin
        checked++;
        if (word !== response.word) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: got %016h expected %016h", cycle, word, response.word);
          end
        end
      end
    end

    $display("spectrum_store: %0d slots checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
