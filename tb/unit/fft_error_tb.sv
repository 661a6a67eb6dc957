// Unit test of fft_error against the model's block transforms
module fft_error_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCKS = 8;
  localparam int SAMPLES = BLOCKS * 128;
  localparam int LATENCY = 152;
  localparam int PRELUDE = 45;

  logic       clk;
  logic [9:0]  in_re;
  logic [9:0]  in_im;
  logic [6:0]  frame_cycle;
  logic [12:0] bin_re;
  logic [12:0] bin_im;

  fft_error dut (
    .clk         (clk),
    .in_re       (in_re),
    .in_im       (in_im),
    .frame_cycle (frame_cycle),
    .bin_re      (bin_re),
    .bin_im      (bin_im)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  logic [19:0] stimulus [SAMPLES];
  logic [25:0] expected [SAMPLES];
  string       directory;
  int          errors;
  int          checked;

  // The frame counter stands at 0 until frame 0 starts, as after reset.
  task automatic drive(input int cycle);
    int position;
    position = cycle - PRELUDE;
    frame_cycle = (position < 0) ? 7'd0 : 7'(position);
    if (position >= 0 && position < SAMPLES) begin
      {in_im, in_re} = stimulus[position];
    end else begin
      {in_im, in_re} = 20'($urandom);
    end
  endtask

  task automatic check(input int cycle);
    int slot;
    slot = cycle - PRELUDE - LATENCY;
    if (slot >= 0 && slot < SAMPLES) begin
      checked++;
      if ({bin_im, bin_re} !== expected[slot]) begin
        errors++;
        if (errors <= 10) begin
          $display("block %0d slot %0d: got %07h expected %07h", slot / 128, slot % 128, {bin_im, bin_re}, expected[slot]);
        end
      end
    end
  endtask

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/fft_error.in"}, stimulus);
    $readmemh({directory, "/fft_error.out"}, expected);
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < PRELUDE + LATENCY + SAMPLES + 4; cycle++) begin
      @(posedge clk);
      #0.1;
      drive(cycle);
      @(negedge clk);
      check(cycle);
    end

    $display("fft_error: %0d slots checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked == SAMPLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
