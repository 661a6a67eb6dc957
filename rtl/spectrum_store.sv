// Spectrum store for the statistics update four blocks later.
// Block b goes to memory b mod 4, slot j in cycle B(b) + j + 5, with its
// number in the top four bits, or the number plus 8 for a block that the
// input buffer marked invalid, which no read can match. The same memory is
// read for block b - 4 with slot j in B(b) + j - 2, so the word reaches
// u_stats in B(b) + j, seven cycles before the write of block b replaces it.
module spectrum_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              init_busy,
  input  logic [6:0]        init_address,
  input  logic              frame_valid,
  input  logic [6:0]        frame_cycle,
  input  logic [3:0]        frame_number,
  input  logic              bin_valid,
  input  logic [6:0]        bin_slot,
  input  logic [3:0]        bin_frame,
  input  logic              bin_start_next,
  input  logic              block_fault,
  input  logic signed [9:0] x1_re,
  input  logic signed [9:0] x1_im,
  input  logic signed [9:0] x2_re,
  input  logic signed [9:0] x2_im,
  input  logic signed [9:0] y_re,
  input  logic signed [9:0] y_im,
  output logic signed [9:0] sx1_re,
  output logic signed [9:0] sx1_im,
  output logic signed [9:0] sx2_re,
  output logic signed [9:0] sx2_im,
  output logic signed [9:0] sy_re,
  output logic signed [9:0] sy_im,
  output logic [3:0]        snumber
);

  localparam int WRITE_DELAY = 5;
  localparam logic [63:0] INIT_WORD = {4'd8, 60'd0};

  // block fault bookkeeping
  // The fault of block b arrives 24 cycles before bin frame b, so we hold
  // it and move it to frame_fault when that frame starts.
  logic fault_pending;
  logic frame_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      fault_pending <= 1'b0;
      frame_fault <= 1'b0;
    end
    else if (bin_start_next) begin
      fault_pending <= 1'b0;
      frame_fault <= fault_pending;
    end
    else if (block_fault) begin
      fault_pending <= 1'b1;
    end
  end

  // write pipeline
  logic        write_valid [1:WRITE_DELAY];
  logic [6:0]  write_slot [1:WRITE_DELAY];
  logic [3:0]  write_number [1:WRITE_DELAY];
  logic [19:0] write_x1 [1:WRITE_DELAY];
  logic [19:0] write_x2 [1:WRITE_DELAY];
  logic [19:0] write_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= WRITE_DELAY; stage++) begin
        write_valid[stage] <= 1'b0;
      end
    end
    else begin
      write_valid[1] <= bin_valid;
      for (int stage = 2; stage <= WRITE_DELAY; stage++) begin
        write_valid[stage] <= write_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_slot[1] <= bin_slot;
    write_number[1] <= {bin_frame[3] ^ frame_fault, bin_frame[2:0]};
    write_x1[1] <= {x1_im, x1_re};
    write_x2[1] <= {x2_im, x2_re};
    for (int stage = 2; stage <= WRITE_DELAY; stage++) begin
      write_slot[stage] <= write_slot[stage - 1];
      write_number[stage] <= write_number[stage - 1];
      write_x1[stage] <= write_x1[stage - 1];
      write_x2[stage] <= write_x2[stage - 1];
    end
    write_y <= {y_im, y_re};
  end

  // write port, initialisation first
  logic        block_write;
  logic [1:0]  memory_write_select;
  logic [6:0]  memory_write_address;
  logic [63:0] memory_write_data;

  always_comb begin
    if (init_busy) begin
      block_write = 1'b1;
      memory_write_address = init_address;
      memory_write_data = INIT_WORD;
    end
    else begin
      block_write = write_valid[WRITE_DELAY];
      memory_write_address = write_slot[WRITE_DELAY];
      memory_write_data = {write_number[WRITE_DELAY], write_y, write_x2[WRITE_DELAY], write_x1[WRITE_DELAY]};
    end
  end

  assign memory_write_select = write_number[WRITE_DELAY][1:0];

  // read address and memory
  // Slot j of bin frame b is read in F(b+1) + 22 + j. Reads start with
  // frame 0, so slots 0 and 1 of bin frame 0 are read before bin_valid.
  logic [6:0] read_slot;
  logic [1:0] read_select;
  logic [1:0] read_select_1;
  logic [1:0] read_select_2;

  assign read_slot = frame_cycle - 7'd22;
  assign read_select = frame_number[1:0] - ((frame_cycle < 7'd22) ? 2'd2 : 2'd1);

  always_ff @(posedge clk) begin
    read_select_1 <= read_select;
    read_select_2 <= read_select_1;
  end

  // four block memories
  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [63:0] read_data [0:3];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_enable[index] = frame_valid && read_select == 2'(index);
      write_enable[index] = init_busy || (block_write && memory_write_select == 2'(index));
    end
  end

  ram_128x64 u_ram0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_slot),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    ({64{1'b1}})
  );

  ram_128x64 u_ram1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_slot),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    ({64{1'b1}})
  );

  ram_128x64 u_ram2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_slot),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    ({64{1'b1}})
  );

  ram_128x64 u_ram3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_slot),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    ({64{1'b1}})
  );

  // stored block out
  logic [63:0] stored_word;

  assign stored_word = read_data[read_select_2];
  assign sx1_re = stored_word[9:0];
  assign sx1_im = stored_word[19:10];
  assign sx2_re = stored_word[29:20];
  assign sx2_im = stored_word[39:30];
  assign sy_re = stored_word[49:40];
  assign sy_im = stored_word[59:50];
  assign snumber = stored_word[63:60];

endmodule
