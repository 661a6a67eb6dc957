// Sample buffer of one branch: 64 entries, sample n in entry n mod 64.
// Block b reads samples base(b) + c in cycle F(b) + c, and we check every
// read for underrun and every write for overrun. After a faulty frame the
// next base is re-aligned to 48 samples behind the write count, and the
// fault leaves as block_fault in the first cycle of the next frame.
module input_buffer (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       port_accept,
  input  logic       in_valid,
  input  logic [7:0] in_i,
  input  logic [7:0] in_q,
  input  logic       frame_valid,
  input  logic [6:0] frame_cycle,
  output logic       level_reached,
  output logic [7:0] sample_i,
  output logic [7:0] sample_q,
  output logic       block_fault
);

  localparam int ENTRIES = 64;
  localparam logic [8:0] START_LEVEL = 9'(calpe_pkg::START_LEVEL);

  // write side
  // Sample numbers and read indices are kept modulo 512. Their differences
  // stay well inside +-256 because every fault re-aligns the next frame.
  logic       accept;
  logic [8:0] write_count;
  logic [8:0] write_count_next;

  assign accept = port_accept && in_valid;
  assign write_count_next = write_count + {8'd0, accept};
  assign level_reached = accept && !frame_valid && write_count == START_LEVEL - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 9'd0;
    end
    else begin
      write_count <= write_count_next;
    end
  end

  // entry banks
  logic [7:0] entry_i [ENTRIES];
  logic [7:0] entry_q [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       write_enable;
    logic       gated_clk;
    logic [7:0] stored_i;
    logic [7:0] stored_q;

    assign write_enable = accept && write_count[5:0] == 6'(entry);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_i <= in_i;
      stored_q <= in_q;
    end

    assign entry_i[entry] = stored_i;
    assign entry_q[entry] = stored_q;
  end

  // read index
  // read_index is the index of the current cycle, except in cycle 0 of a
  // frame after a sample that arrived in the last cycle of the frame before
  // and overran it. That sample is only seen now, so we switch to the
  // realigned base with one multiplexer in front of the entry read.
  logic       frame_start;
  logic       overrun_pending;
  logic       overrun;
  logic       late_realign;
  logic       fault_seen;
  logic [8:0] realigned_base;
  logic [8:0] read_index;
  logic [8:0] read_index_now;
  logic [8:0] oldest_needed;
  logic [8:0] oldest_needed_now;
  logic [8:0] realign_index;
  logic       frame_end;
  logic       frame_fault;

  assign overrun = accept && overrun_pending;
  assign late_realign = frame_start && overrun;
  assign read_index_now = late_realign ? realigned_base : read_index;
  assign block_fault = frame_start && (fault_seen || overrun);
  assign frame_end = frame_valid && frame_cycle == 7'd127;
  assign realign_index = write_count_next - START_LEVEL;

  // oldest sample a write may not overwrite: base + min(c, 96)
  assign oldest_needed_now = frame_cycle <= 7'd96 ? read_index_now : oldest_needed;

  always_ff @(posedge clk) begin
    oldest_needed <= oldest_needed_now;
    if (frame_end) begin
      realigned_base <= realign_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!frame_valid) begin
      read_index <= 9'd0;
    end
    else if (frame_end && frame_fault) begin
      read_index <= realign_index;
    end
    else if (frame_end) begin
      read_index <= oldest_needed;
    end
    else begin
      read_index <= read_index_now + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end
    else begin
      frame_start <= frame_end;
    end
  end

  // fault checks
  logic [8:0] read_margin;
  logic [8:0] write_margin;
  logic       underrun;

  assign read_margin = read_index_now - write_count;
  assign write_margin = write_count_next - oldest_needed_now;
  assign underrun = frame_valid && !read_margin[8];
  assign frame_fault = fault_seen || underrun || overrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_pending <= 1'b0;
      fault_seen <= 1'b0;
    end
    else begin
      overrun_pending <= frame_valid && !write_margin[8] && write_margin[7:6] != 2'b00;
      // Every frame starts at least 32 samples behind the write count, so
      // cycle 0 never underruns and only the late overrun belongs here.
      if (frame_start) begin
        fault_seen <= 1'b0;
      end
      else begin
        fault_seen <= frame_fault;
      end
    end
  end

  // read multiplexer
  assign sample_i = entry_i[read_index_now[5:0]];
  assign sample_q = entry_q[read_index_now[5:0]];

endmodule
