// Unit test of weight_solver against the model's solve()
module weight_solver_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int BINS = 32;

  localparam int MAX_CYCLES = 8192;
  localparam int RESET_CYCLES = 4;

  logic               clk;
  logic               rst;
  logic [3:0]         bin_frame;
  logic signed [15:0] r11;
  logic signed [15:0] r22;
  logic signed [15:0] r12_re;
  logic signed [15:0] r12_im;
  logic signed [15:0] p1_re;
  logic signed [15:0] p1_im;
  logic signed [15:0] p2_re;
  logic signed [15:0] p2_im;
  logic               slot_updated;
  logic [6:0]         slot;
  logic               solve_frame;
  logic               select_frame;
  logic               select_branch;
  logic [15:0]        solve_delta;
  logic               write_enable;
  logic [6:0]         write_slot;
  logic [63:0]        write_data;
  logic               clamp_event;

  weight_solver #(
    .BINS (BINS)
  ) dut (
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
    .slot          (slot),
    .solve_frame   (solve_frame),
    .select_frame  (select_frame),
    .select_branch (select_branch),
    .solve_delta   (solve_delta),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .clamp_event   (clamp_event)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  logic [158:0] stimulus [MAX_CYCLES];
  logic [72:0]  expected [MAX_CYCLES];
  logic [31:0]  length [1];
  int           cycles;
  string        directory;
  int           errors;
  int           writes;
  int           events;

  // Before cycle 0 the inputs are random, as from a pipeline that has
  // just left reset.
  task automatic drive(input int cycle);
    logic [158:0] word;
    if (cycle >= 0 && cycle < cycles) begin
      word = stimulus[cycle];
    end else begin
      word = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
    {bin_frame, solve_delta, select_branch, select_frame, solve_frame, slot_updated, slot,
     p2_im, p2_re, p1_im, p1_re, r12_im, r12_re, r22, r11} = word;
  endtask

  task automatic check(input int cycle);
    logic        want_event;
    logic        want_enable;
    logic [6:0]  want_slot;
    logic [63:0] want_data;
    {want_event, want_enable, want_slot, want_data} = expected[cycle];
    writes += int'(want_enable);
    events += int'(want_event);
    if (write_enable !== want_enable || clamp_event !== want_event
        || (want_enable && (write_slot !== want_slot || write_data !== want_data))) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: got enable %b slot %0d data %016h event %b, expected %b %0d %016h %b",
                 cycle, write_enable, write_slot, write_data, clamp_event,
                 want_enable, want_slot, want_data, want_event);
      end
    end
  endtask

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/weight_solver.len"}, length);
    cycles = int'(length[0]);
    $readmemh({directory, "/weight_solver.in"}, stimulus);
    $readmemh($sformatf("%s/weight_solver_%0d.out", directory, BINS), expected);
    errors = 0;
    writes = 0;
    events = 0;
    rst = 1'b1;

    for (int cycle = -RESET_CYCLES; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      rst = cycle < 0;
      drive(cycle);
      @(negedge clk);
      if (cycle >= 0) begin
        check(cycle);
      end
    end

    $display("weight_solver %0d bins: %0d cycles, %0d writes, %0d clamp events, %0d mismatches",
             BINS, cycles, writes, events, errors);
    if (errors == 0 && cycles > 0 && writes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
