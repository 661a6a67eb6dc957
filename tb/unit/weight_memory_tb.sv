// Unit test of weight_memory: read schedule, solver writes, initial weights
module weight_memory_tb;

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
    logic [63:0] write_data;
    logic [6:0]  write_slot;
    logic        write_enable;
    timing_t     timing;
  } stimulus_t;

  typedef struct packed {
    logic        check;
    logic [63:0] word;
  } response_t;

  logic        clk;
  stimulus_t   current;
  logic [15:0] w1_re;
  logic [15:0] w1_im;
  logic [15:0] w2_re;
  logic [15:0] w2_im;

  weight_memory dut (
    .clk          (clk),
    .init_busy    (current.timing.init_busy),
    .init_address (current.timing.init_address),
    .frame_valid  (current.timing.frame_valid),
    .frame_cycle  (current.timing.frame_cycle),
    .write_enable (current.write_enable),
    .write_slot   (current.write_slot),
    .write_data   (current.write_data),
    .w1_re        (w1_re),
    .w1_im        (w1_im),
    .w2_re        (w2_re),
    .w2_im        (w2_im)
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
    $readmemh({directory, "/weight_memory.len"}, length);
    $readmemh({directory, "/weight_memory.in"}, stimulus);
    $readmemh({directory, "/weight_memory.out"}, expected);
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      @(posedge clk);
      #0.1;
      current = stimulus[cycle];
      @(negedge clk);
      response = expected[cycle];
      word = {w2_im, w2_re, w1_im, w1_re};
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

    $display("weight_memory: %0d slots checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
