// Unit test of the combiner against the model, latency 4
module combiner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 4096;
  localparam int LATENCY = 4;

  typedef struct packed {
    logic signed [15:0] w2_im;
    logic signed [15:0] w2_re;
    logic signed [15:0] w1_im;
    logic signed [15:0] w1_re;
    logic signed [9:0]  x2_im;
    logic signed [9:0]  x2_re;
    logic signed [9:0]  x1_im;
    logic signed [9:0]  x1_re;
  } stimulus_t;

  logic              clk;
  stimulus_t         current;
  logic signed [9:0] y_re;
  logic signed [9:0] y_im;

  combiner dut (
    .clk   (clk),
    .x1_re (current.x1_re),
    .x1_im (current.x1_im),
    .x2_re (current.x2_re),
    .x2_im (current.x2_im),
    .w1_re (current.w1_re),
    .w1_im (current.w1_im),
    .w2_re (current.w2_re),
    .w2_im (current.w2_im),
    .y_re  (y_re),
    .y_im  (y_im)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  stimulus_t   stimulus [MAX_CYCLES];
  logic [19:0] expected [MAX_CYCLES];
  logic [31:0] length [1];
  string       directory;
  int          errors;
  int          checked;

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/combiner.len"}, length);
    $readmemh({directory, "/combiner.in"}, stimulus);
    $readmemh({directory, "/combiner.out"}, expected);
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < int'(length[0]) + LATENCY; cycle++) begin
      @(posedge clk);
      #0.1;
      current = (cycle < int'(length[0])) ? stimulus[cycle] : stimulus_t'(0);
      @(negedge clk);
      if (cycle >= LATENCY) begin
        checked++;
        if ({y_im, y_re} !== expected[cycle - LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("input %0d: got %05h expected %05h", cycle - LATENCY, {y_im, y_re}, expected[cycle - LATENCY]);
          end
        end
      end
    end

    $display("combiner: %0d slots checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked == int'(length[0])) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
