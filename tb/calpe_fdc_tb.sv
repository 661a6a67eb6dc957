// Calpe-FDC top-level testbench
`timescale 1ns/1ps

module calpe_fdc_tb;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_BLOCKS = MAX_CYCLES / 128 + 4;
  localparam int MAX_ERRORS = 4;
  localparam int WATCHDOG_MARGIN = 100;

  // Schedule figures of the ports
  localparam int FRAME = 128;
  localparam int BLOCK_OUTPUTS = 96;
  localparam int START_LEVEL = 48;
  localparam int BUFFER_ENTRIES = 64;
  localparam int ACCEPT_DELAY = 130;
  localparam int FIRST_OUTPUT_DELAY = 342;
  localparam int MIN_WAIT = 312;
  localparam int X_CHECK_DELAY = 3;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic br_valid;
  logic [7:0] br_a_i;
  logic [7:0] br_a_q;
  logic [7:0] br_b_i;
  logic [7:0] br_b_q;
  logic err_valid;
  logic [1:0] err_tag;
  logic [9:0] err_i;
  logic [9:0] err_q;
  logic out_valid;
  logic out_first;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [3:0] out_flags;

  calpe_fdc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .br_valid(br_valid),
    .br_a_i(br_a_i),
    .br_a_q(br_a_q),
    .br_b_i(br_b_i),
    .br_b_q(br_b_q),
    .err_valid(err_valid),
    .err_tag(err_tag),
    .err_i(err_i),
    .err_q(err_q),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_i(out_i),
    .out_q(out_q),
    .out_flags(out_flags)
  );

  // Vectors
  logic [31:0] length_word [0:0];
  logic [56:0] stimulus [MAX_CYCLES];
  logic [29:0] expected [MAX_CYCLES];
  int length;
  string test_name;
  real period_ns;
  int period_ps;
  real high_ns;
  real low_ns;
  real drive_ns;

  // Run state
  int cycle;
  int errors;
  int compared;
  bit seen_reset;
  int check_from;
  bit previous_rst_n;

  // Input side, since the last reset
  bit in_reset;
  bit running;
  int accept_start;
  int accepted;
  int frame_zero;
  int accept_cycle [MAX_CYCLES];
  int accepted_after [MAX_CYCLES];
  int block_base [MAX_BLOCKS];
  bit block_fault [MAX_BLOCKS];

  // Output side, since the last reset
  bit first_seen;
  int first_count;
  int last_first;
  int valid_in_block;
  int output_count;
  int steady_start;
  int steady_start_count;
  int steady_end;
  int steady_end_count;
  int worst_latency;
  int latency_samples;

  // The calling process runs on after $finish in Verilator, so we park it
  event never;
  task automatic fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish(0);
    @(never);
  endtask

  task automatic report_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic compare_port(input string port, input int width, input logic [11:0] want, input logic [11:0] got);
    if (got !== want) begin
      $display("MISMATCH cycle %0d port %s expected %0d'h%0h got %0d'h%0h", cycle, port, width, want, width, got);
      errors++;
    end
  endtask

  task automatic apply_inputs(input int index);
    logic [56:0] word;

    word = stimulus[index];
    rst_n = word[56];
    br_valid = word[55];
    br_a_i = word[54:47];
    br_a_q = word[46:39];
    br_b_i = word[38:31];
    br_b_q = word[30:23];
    err_valid = word[22];
    err_tag = word[21:20];
    err_i = word[19:10];
    err_q = word[9:0];
    scan_en = 1'b0;
  endtask

  task automatic clear_output_side();
    first_seen = 0;
    first_count = 0;
    last_first = 0;
    valid_in_block = 0;
    output_count = 0;
    steady_start = -1;
    steady_start_count = 0;
    steady_end = -1;
    steady_end_count = 0;
  endtask

  task automatic clear_input_side();
    running = 0;
    accepted = 0;
    frame_zero = -1;
  endtask

  // Expected words
  task automatic compare_expected();
    logic [29:0] want;

    want = expected[cycle];
    if (want == '1) begin
      return;
    end
    compared++;
    compare_port("out_valid", 1, 12'(want[29]), 12'(out_valid));
    compare_port("out_first", 1, 12'(want[28]), 12'(out_first));
    compare_port("out_i", 12, want[27:16], out_i);
    compare_port("out_q", 12, want[15:4], out_q);
    compare_port("out_flags", 4, 12'(want[3:0]), 12'(out_flags));
  endtask

  // Latency of one output sample
  task automatic measure_latency(input int position);
    int block;
    int sample;
    int latency;

    block = output_count / BLOCK_OUTPUTS;
    if (frame_zero < 0 || block >= MAX_BLOCKS || block_fault[block]) begin
      return;
    end
    sample = block_base[block] + 32 + position;
    if (sample < 0) begin
      return;
    end
    if (sample >= accepted) begin
      report_error($sformatf("output %0d (block %0d, n = %0d) leaves before sample %0d was accepted",
                             output_count, block, 32 + position, sample));
      return;
    end
    latency = cycle - accept_cycle[sample];
    if (latency < MIN_WAIT) begin
      report_error($sformatf("sample %0d leaves %0d cycles after acceptance, minimum %0d",
                             sample, latency, MIN_WAIT));
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    latency_samples++;
  endtask

  // Port properties that hold whatever the data
  task automatic check_properties();
    int position;
    logic [29:0] outputs;

    // Icarus gives a stale $isunknown of a concatenation, so we test a copy
    outputs = {out_valid, out_first, out_i, out_q, out_flags};
    if ($isunknown(outputs)) begin
      report_error($sformatf("unknown output: out_valid %b out_first %b out_i %h out_q %h out_flags %h",
                             out_valid, out_first, out_i, out_q, out_flags));
    end

    // out_ registers clear in the cycle after rst_n is low
    if (!previous_rst_n) begin
      if (outputs != '0) begin
        report_error("outputs not cleared in the cycle after rst_n low");
      end
      clear_output_side();
      return;
    end

    if (!out_valid && (out_i != '0 || out_q != '0)) begin
      report_error($sformatf("out_i %h out_q %h while out_valid is low", out_i, out_q));
    end
    if (out_first && !out_valid) begin
      report_error("out_first without out_valid");
    end

    // Block starts
    if (out_first) begin
      if (!first_seen) begin
        if (frame_zero < 0) begin
          report_error($sformatf("out_first with %0d samples accepted since A0, frame 0 needs %0d",
                                 accepted, START_LEVEL));
        end else if (cycle != frame_zero + FIRST_OUTPUT_DELAY) begin
          report_error($sformatf("first out_first in cycle %0d, expected O(0) = %0d (sample 47 accepted in %0d)",
                                 cycle, frame_zero + FIRST_OUTPUT_DELAY, accept_cycle[START_LEVEL - 1]));
        end
        first_seen = 1;
      end else begin
        if (cycle - last_first != FRAME) begin
          report_error($sformatf("out_first %0d cycles after the previous one", cycle - last_first));
        end
        if (valid_in_block != BLOCK_OUTPUTS) begin
          report_error($sformatf("%0d out_valid cycles between out_first pulses", valid_in_block));
        end
      end
      first_count++;
      last_first = cycle;
      valid_in_block = 0;
      if (first_count == 2) begin
        steady_start = cycle;
        steady_start_count = output_count;
      end
      if (first_count > 2) begin
        steady_end = cycle;
        steady_end_count = output_count;
      end
    end else if (first_seen && cycle - last_first == FRAME) begin
      report_error("out_first missing 128 cycles after the previous one");
    end

    // Sample positions in the block
    if (out_valid) begin
      if (!first_seen) begin
        report_error("out_valid before the first out_first");
        return;
      end
      position = cycle - last_first;
      if (position >= BLOCK_OUTPUTS) begin
        report_error($sformatf("out_valid %0d cycles after out_first", position));
        return;
      end
      measure_latency(position);
      valid_in_block++;
      output_count++;
    end else if (first_seen && cycle - last_first < BLOCK_OUTPUTS) begin
      report_error($sformatf("out_valid low %0d cycles after out_first", cycle - last_first));
    end
  endtask

  // Acceptance and the input buffer's frame accounting
  task automatic track_inputs();
    int block;
    int slot;

    if (!rst_n) begin
      if (!seen_reset) begin
        seen_reset = 1;
        check_from = cycle + X_CHECK_DELAY;
      end
      in_reset = 1;
      clear_input_side();
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      running = 1;
      accept_start = cycle + ACCEPT_DELAY;
    end
    if (!running) begin
      return;
    end

    if (cycle >= accept_start && br_valid) begin
      accept_cycle[accepted] = cycle;
      accepted++;
      if (accepted == START_LEVEL) begin
        frame_zero = cycle + 2;
      end
    end
    accepted_after[cycle] = accepted;
    if (frame_zero < 0 || cycle < frame_zero) begin
      return;
    end

    block = (cycle - frame_zero) / FRAME;
    slot = (cycle - frame_zero) % FRAME;
    if (block >= MAX_BLOCKS) begin
      return;
    end
    if (slot == 0) begin
      block_fault[block] = 0;
      if (block == 0) begin
        block_base[block] = 0;
      end else if (block_fault[block - 1]) begin
        block_base[block] = accepted_after[cycle - 2] - START_LEVEL;
      end else begin
        block_base[block] = block_base[block - 1] + BLOCK_OUTPUTS;
      end
    end

    // Underrun and overrun
    if (block_base[block] + slot >= accepted_after[cycle - 2]) begin
      block_fault[block] = 1;
    end
    if (cycle >= accept_start && br_valid) begin
      if (accepted - 1 - BUFFER_ENTRIES >= block_base[block] + (slot < BLOCK_OUTPUTS ? slot : BLOCK_OUTPUTS)) begin
        block_fault[block] = 1;
      end
    end
  endtask

  // Watchdog
  initial begin
    wait (length > 0);
    #((length + WATCHDOG_MARGIN) * period_ns);
    fail($sformatf("watchdog: %0d cycles exceeded", length + WATCHDOG_MARGIN));
  end

  // Main sequence
  initial begin
    int handle;
    string base_name;

    clk = 1'b0;
    length = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = 0.010;

    base_name = {"tests/cases/", test_name};
    foreach (length_word[index]) begin
      length_word[index] = '0;
    end
    handle = $fopen({base_name, ".len"}, "r");
    if (handle == 0) begin
      fail($sformatf("missing vectors %s.len", base_name));
    end
    $fclose(handle);
    handle = $fopen({base_name, ".in"}, "r");
    if (handle == 0) begin
      fail($sformatf("missing vectors %s.in", base_name));
    end
    $fclose(handle);
    handle = $fopen({base_name, ".out"}, "r");
    if (handle == 0) begin
      fail($sformatf("missing vectors %s.out", base_name));
    end
    $fclose(handle);
    $readmemh({base_name, ".len"}, length_word);
    if (length_word[0] == 0 || length_word[0] > MAX_CYCLES) begin
      fail($sformatf("%s.len gives %0d cycles, 1 to %0d allowed", base_name, length_word[0], MAX_CYCLES));
    end
    length = int'(length_word[0]);
    $readmemh({base_name, ".in"}, stimulus, 0, length - 1);
    $readmemh({base_name, ".out"}, expected, 0, length - 1);
    $display("test %s: %0d cycles at %0d ps", test_name, length, period_ps);

    errors = 0;
    compared = 0;
    seen_reset = 0;
    check_from = 0;
    previous_rst_n = 1;
    in_reset = 0;
    worst_latency = 0;
    latency_samples = 0;
    clear_input_side();
    clear_output_side();

    // Cycle -1 carries the inputs of cycle 0
    apply_inputs(0);
    #(period_ns);

    for (cycle = 0; cycle < length; cycle++) begin
      clk = 1'b1;
      #(drive_ns);
      apply_inputs(cycle);
      #(high_ns - drive_ns);
      clk = 1'b0;

      // Outputs are steady since the rising edge
      compare_expected();
      if (seen_reset && cycle >= check_from) begin
        check_properties();
      end
      track_inputs();
      previous_rst_n = rst_n;
      if (errors >= MAX_ERRORS) begin
        fail($sformatf("stopped after %0d errors in cycle %0d", errors, cycle));
      end
      #(low_ns);
    end

    // Measurements
    if (errors > 0) begin
      fail($sformatf("%0d errors", errors));
    end
    if (test_name == "workload") begin
      if (steady_end < 0) begin
        fail("workload: fewer than three out_first pulses, no steady frame to measure");
      end
      if (latency_samples == 0) begin
        fail("workload: no output sample could be traced to its input");
      end
      $display("FIGURE output_msps %0.2f",
               (steady_end_count - steady_start_count) * 1.0e6 / ((steady_end - steady_start) * period_ps));
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    if (!seen_reset) begin
      fail("rst_n never asserted");
    end
    $display("test %s: %0d cycles compared, %0d output samples, worst latency %0d cycles",
             test_name, compared, output_count, worst_latency);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
