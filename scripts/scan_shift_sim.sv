// Scan shift testbench for the netlist of a placed or final database
`timescale 1ns / 1ps

module scan_shift_sim_tb;
  `include "chains.svh"

  localparam int PATTERN = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  `include "dut.svh"

  int length [CHAINS];
  logic [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int longest;
  int failed;
  int flops;

  initial begin
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTHS[32 * chain +: 32];
      lfsr[chain] = 31'h2545f491 ^ (31'(chain + 1) * 31'h9e3779b);
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      flops += length[chain];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Shift and compare
    // The bit sent before edge k leaves the last flop of a chain of n flops after edge k + n - 1.
    @(negedge clk);
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      sent.push_back(scan_in);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic [CHAINS-1:0] word;
        index = cycle - length[chain] + 1;
        if (index >= 0) begin
          word = sent[index];
          checked[chain]++;
          if (scan_out[chain] !== (word[chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
    end

    // Report per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= PATTERN) begin
        $display("chain %2d: %0d flops, %0d bits checked, PASS", chain, length[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %2d: %0d flops, %0d bits checked, %0d wrong from cycle %0d, FAIL",
                 chain, length[chain], checked[chain], wrong[chain], first_wrong[chain]);
      end
    end
    $display("scan-shift: %0d of %0d chains passed, %0d flops, %s",
             CHAINS - failed, CHAINS, flops, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end
endmodule
