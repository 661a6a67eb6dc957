// Per-slot weights w1, w2 for the combiner
module weight_memory (
  input  logic               clk,
  input  logic               init_busy,
  input  logic [6:0]         init_address,
  input  logic               frame_valid,
  input  logic [6:0]         frame_cycle,
  input  logic               write_enable,
  input  logic [6:0]         write_slot,
  input  logic [63:0]        write_data,
  output logic signed [15:0] w1_re,
  output logic signed [15:0] w1_im,
  output logic signed [15:0] w2_re,
  output logic signed [15:0] w2_im
);

  localparam logic [63:0] INIT_WORD = {16'sd0, 16'sd0, 16'sd0, 16'sd4096};

  // write port, initialisation first
  logic        memory_write_enable;
  logic [6:0]  memory_write_address;
  logic [63:0] memory_write_data;

  assign memory_write_enable = init_busy || write_enable;
  assign memory_write_address = init_busy ? init_address : write_slot;
  assign memory_write_data = init_busy ? INIT_WORD : write_data;

  // read address
  // Slot j is read in F(b+1) + 22 + j, which is B(b) + j - 2, so reading
  // starts with frame 0 and also covers slots 0 and 1 before bin_valid.
  logic [6:0]  read_slot;
  logic [63:0] read_data;

  assign read_slot = frame_cycle - 7'd22;

  ram_128x64 u_ram (
    .clk           (clk),
    .read_enable   (frame_valid),
    .read_address  (read_slot),
    .read_data     (read_data),
    .write_enable  (memory_write_enable),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    ({64{1'b1}})
  );

  assign w1_re = read_data[15:0];
  assign w1_im = read_data[31:16];
  assign w2_re = read_data[47:32];
  assign w2_im = read_data[63:48];

endmodule
