// Unit test of fft_inverse against the model's block transforms
module fft_inverse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCKS = 8;
  localparam int SAMPLES = BLOCKS * 128;
  localparam int LATENCY = 152;
  localparam int PRELUDE = 45;

  logic       clk;
  logic [9:0]  in_re;
  logic [9:0]  in_im;
  logic [6:0]  slot;
  logic [15:0] sample_re;
  logic [15:0] sample_im;

  fft_inverse dut (
    .clk         (clk),
    .in_re     (in_re),
    .in_im     (in_im),
    .slot      (slot),
    .sample_re (sample_re),
    .sample_im (sample_im)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  logic [19:0] stimulus [SAMPLES];
  logic [31:0] expected [SAMPLES];
  string       directory;
  int          errors;
  int          checked;

  // The slot counter stands at 0 until bin frame 0 starts, as after reset.
  task automatic drive(input int cycle);
    int position;
    position = cycle - PRELUDE;
    slot = (position < 0) ? 7'd0 : 7'(position);
    if (position >= 0 && position < SAMPLES) begin
      {in_im, in_re} = stimulus[position];
    end else begin
      {in_im, in_re} = 20'($urandom);
    end
  endtask

  task automatic check(input int cycle);
    int sample;
    sample = cycle - PRELUDE - LATENCY;
    if (sample >= 0 && sample < SAMPLES) begin
      checked++;
      if ({sample_im, sample_re} !== expected[sample]) begin
        errors++;
        if (errors <= 10) begin
          $display("block %0d sample %0d: got %08h expected %08h", sample / 128, sample % 128, {sample_im, sample_re}, expected[sample]);
        end
      end
    end
  endtask

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/fft_inverse.in"}, stimulus);
    $readmemh({directory, "/fft_inverse.out"}, expected);
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < PRELUDE + LATENCY + SAMPLES + 4; cycle++) begin
      @(posedge clk);
      #0.1;
      drive(cycle);
      @(negedge clk);
      check(cycle);
    end

    $display("fft_inverse: %0d samples checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked == SAMPLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
