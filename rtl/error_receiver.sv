// Error-return link: block matching, error buffer and link faults.
// Block b is awaited for its marker from 72 cycles after its out_first until
// one cycle before its first entry is read, and a marker opens the awaited
// block, whose errors then fill entries 0 .. 95 of the buffer. The error FFT
// reads entry n - 32 in cycle F(b + 4) + n - 1 with a check that the entry
// is full with this block's error. A block's errors stay valid for its
// update unless a short, long, overflowing or missed block is seen first.
module error_receiver (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       port_accept,
  input  logic       err_valid,
  input  logic [1:0] err_tag,
  input  logic [9:0] err_i,
  input  logic [9:0] err_q,
  input  logic       frame_valid,
  input  logic [6:0] frame_cycle,
  input  logic [3:0] frame_number,
  input  logic       block_sent,
  input  logic [3:0] block_sent_number,
  output logic [9:0] efft_re,
  output logic [9:0] efft_im,
  output logic       errors_valid,
  output logic       link_event
);

  localparam int ENTRIES = 96;
  localparam logic [1:0] TAG_ERROR = 2'd0;
  localparam logic [1:0] TAG_MARKER = 2'd1;

  // read window
  // Frame f reads the entries of block f - 4, so reads start in frame 4 and
  // the first block is decided at the start of frame 5.
  logic [2:0] frames_seen;
  logic       reads_enabled;
  logic       decisions_enabled;
  logic [3:0] read_block;
  logic       read_now;
  logic [6:0] read_entry;

  assign reads_enabled = frames_seen >= 3'd4;
  assign decisions_enabled = frames_seen == 3'd5;
  assign read_block = frame_number - 4'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_seen <= 3'd0;
      read_now <= 1'b0;
    end
    else begin
      if (frame_valid && frame_cycle == 7'd127 && !decisions_enabled) begin
        frames_seen <= frames_seen + 3'd1;
      end
      read_now <= reads_enabled && frame_cycle >= 7'd30 && frame_cycle <= 7'd125;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= frame_cycle - 7'd30;
  end

  // link items
  logic item;
  logic error_item;
  logic marker_item;

  assign item = port_accept && err_valid;
  assign error_item = item && err_tag == TAG_ERROR;
  assign marker_item = item && err_tag == TAG_MARKER;

  // awaited block
  // out_first of block b is in frame cycle 86 of frame b + 2. The block is
  // awaited from frame cycle 31 of frame b + 3 to frame cycle 30 of frame
  // b + 4, which is port cycles O(b) + 72 to O(b) + 199. Windows of
  // successive blocks follow each other, so one block at most is awaited.
  logic       sent_pending;
  logic [3:0] sent_number;
  logic       await_start;
  logic       awaited;
  logic [3:0] awaited_block;
  logic       marker_accept;
  logic       window_end;

  assign window_end = frame_cycle == 7'd30;
  assign await_start = sent_pending && window_end;
  assign marker_accept = marker_item && awaited;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_pending <= 1'b0;
      awaited <= 1'b0;
    end
    else begin
      if (block_sent) begin
        sent_pending <= 1'b1;
      end
      else if (await_start) begin
        sent_pending <= 1'b0;
      end
      awaited <= await_start || (awaited && !marker_accept && !window_end);
    end
  end

  always_ff @(posedge clk) begin
    if (block_sent) begin
      sent_number <= block_sent_number;
    end
    if (await_start) begin
      awaited_block <= sent_number;
    end
  end

  // open block
  logic       marker_seen;
  logic       block_open;
  logic [3:0] open_block;
  logic [6:0] open_count;
  logic       open_dead;
  logic       open_decided;
  logic       open_complete;

  assign open_complete = open_count == 7'd96;

  // buffer state
  logic [ENTRIES-1:0] entry_full;
  logic [20:0]        entry_word [ENTRIES];
  logic [20:0]        read_word;
  logic               read_hit;
  logic               missed;

  assign read_word = entry_word[read_entry];
  assign read_hit = entry_full[read_entry] && read_word[20] == read_block[0];
  assign missed = read_now && !read_hit;

  // write attempt
  // A write to the entry being read in the same cycle is allowed, because
  // the read frees it at that edge.
  logic       error_attempt;
  logic       write_attempt;
  logic [6:0] write_entry;
  logic       entry_busy;
  logic       overflow;
  logic       write;
  logic [3:0] write_block;

  assign error_attempt = error_item && block_open && !open_complete && !open_dead;
  assign write_attempt = marker_accept || error_attempt;
  assign write_entry = marker_accept ? 7'd0 : open_count;
  assign write_block = marker_accept ? awaited_block : open_block;
  assign entry_busy = entry_full[write_entry] && !(read_now && read_entry == write_entry);
  assign overflow = write_attempt && entry_busy;
  assign write = write_attempt && !entry_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_full <= '0;
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write && write_entry == 7'(entry)) begin
          entry_full[entry] <= 1'b1;
        end
        else if (read_now && read_entry == 7'(entry)) begin
          entry_full[entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        write_enable;
    logic        gated_clk;
    logic [20:0] stored_word;

    assign write_enable = write && write_entry == 7'(entry);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_word <= {write_block[0], err_q, err_i};
    end

    assign entry_word[entry] = stored_word;
  end

  // error FFT input
  always_ff @(posedge clk) begin
    if (read_now && read_hit) begin
      efft_re <= read_word[9:0];
      efft_im <= read_word[19:10];
    end
    else begin
      efft_re <= 10'd0;
      efft_im <= 10'd0;
    end
  end

  // link faults
  logic short_block;
  logic long_block;
  logic stray_marker;
  logic missed_open;

  assign short_block = marker_item && block_open && !open_complete;
  assign long_block = error_item && block_open && open_complete;
  assign stray_marker = marker_item && !awaited && marker_seen;
  assign missed_open = missed && block_open && open_block == read_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_seen <= 1'b0;
      block_open <= 1'b0;
      open_block <= 4'd0;
      open_count <= 7'd0;
      open_dead <= 1'b0;
      open_decided <= 1'b0;
    end
    else begin
      if (marker_accept) begin
        marker_seen <= 1'b1;
        block_open <= 1'b1;
        open_block <= awaited_block;
        open_count <= 7'd1;
        open_dead <= 1'b0;
        open_decided <= 1'b0;
      end
      else begin
        if (error_item && block_open && !open_complete) begin
          open_count <= open_count + 7'd1;
        end
        if (missed_open) begin
          open_dead <= 1'b1;
        end
        if (reads_enabled && frame_cycle == 7'd127 && open_block == read_block) begin
          open_decided <= 1'b1;
        end
      end
    end
  end

  // validity per block, indexed by the block number modulo 4
  // An overflow always leaves an entry of its block empty at the read, so
  // only misses, short blocks and long blocks mark a block. Short and long
  // blocks count until cycle F(b + 4) + 127. The marks reach the
  // validity bits through a register, so block b is decided one cycle
  // later, in the first cycle of frame b + 5, and its bit is cleared there.
  logic [3:0] invalid;
  logic [3:0] invalid_set;
  logic [3:0] invalid_pending;
  logic       open_event;
  logic       decide_now;
  logic [1:0] decide_index;
  logic       block_valid;

  assign open_event = (short_block || long_block) && !open_decided;
  assign decide_now = frame_valid && frame_cycle == 7'd0;
  assign decide_index = read_block[1:0] - 2'd1;

  always_comb begin
    invalid_set = 4'd0;
    if (open_event) begin
      invalid_set[open_block[1:0]] = 1'b1;
    end
    if (missed) begin
      invalid_set[read_block[1:0]] = 1'b1;
    end
  end

  assign block_valid = decisions_enabled && !invalid[decide_index] && !invalid_pending[decide_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      invalid_pending <= 4'd0;
      invalid <= 4'd0;
    end
    else begin
      invalid_pending <= invalid_set;
      for (int index = 0; index < 4; index++) begin
        if (decide_now && decide_index == 2'(index)) begin
          invalid[index] <= 1'b0;
        end
        else if (invalid_pending[index]) begin
          invalid[index] <= 1'b1;
        end
      end
    end
  end

  // errors_valid changes in F(b) + 130, after the update of bin frame b - 1
  // has taken the old value.
  logic decided_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_valid <= 1'b0;
      errors_valid <= 1'b0;
    end
    else begin
      if (decide_now) begin
        decided_valid <= block_valid;
      end
      if (frame_valid && frame_cycle == 7'd1) begin
        errors_valid <= decided_valid;
      end
    end
  end

  // flag 1 two cycles after the event
  logic link_fault;
  logic fault_delayed;

  assign link_fault = short_block || long_block || overflow || stray_marker || missed;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_delayed <= 1'b0;
      link_event <= 1'b0;
    end
    else begin
      fault_delayed <= link_fault;
      link_event <= fault_delayed;
    end
  end

endmodule
