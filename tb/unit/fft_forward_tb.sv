// Unit test of fft_forward against the model's block transforms
module fft_forward_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCKS = 8;
  localparam int SAMPLES = BLOCKS * 128;
  localparam int LATENCY = 152;
  localparam int PRELUDE = 45;

  logic       clk;
  logic [7:0] in_i;
  logic [7:0] in_q;
  logic [6:0] frame_cycle;
  logic [9:0] bin_re;
  logic [9:0] bin_im;

  fft_forward dut (
    .clk         (clk),
    .in_i        (in_i),
    .in_q        (in_q),
    .frame_cycle (frame_cycle),
    .bin_re      (bin_re),
    .bin_im      (bin_im)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  logic [15:0] stimulus [SAMPLES];
  logic [19:0] expected [SAMPLES];
  string       directory;
  int          errors;
  int          checked;

  // The frame counter stands at 0 until frame 0 starts, as after reset.
  task automatic drive(input int cycle);
    int position;
    position = cycle - PRELUDE;
    frame_cycle = (position < 0) ? 7'd0 : 7'(position);
    if (position >= 0 && position < SAMPLES) begin
      {in_q, in_i} = stimulus[position];
    end else begin
      {in_q, in_i} = 16'($urandom);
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
          $display("block %0d slot %0d: got %05h expected %05h", slot / 128, slot % 128, {bin_im, bin_re}, expected[slot]);
        end
      end
    end
  endtask

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/fft_forward.in"}, stimulus);
    $readmemh({directory, "/fft_forward.out"}, expected);
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < PRELUDE + LATENCY + SAMPLES + 4; cycle++) begin
      @(posedge clk);
      #0.1;
      drive(cycle);
      @(negedge clk);
      check(cycle);
    end

    $display("fft_forward: %0d slots checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked == SAMPLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
