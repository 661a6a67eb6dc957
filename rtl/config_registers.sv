// Configuration packets from the error-return link.
// A header names the register and the next accepted item must carry its
// data. Written values wait in pending registers and move to the outputs
// when the next bin frame starts, so a packet accepted in cycle t takes
// effect in the first bin frame that starts in t + 3 or later.
module config_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_accept,
  input  logic        err_valid,
  input  logic [1:0]  err_tag,
  input  logic [9:0]  err_i,
  input  logic [9:0]  err_q,
  input  logic        bin_start_next,
  output logic [3:0]  k_r,
  output logic [3:0]  k_p,
  output logic [15:0] delta,
  output logic [3:0]  flag_clear,
  output logic        config_event
);

  localparam logic [1:0] TAG_HEADER = 2'd2;
  localparam logic [1:0] TAG_DATA = 2'd3;
  localparam logic [7:0] K_STATS_RESET = 8'h66;
  localparam logic [15:0] DELTA_RESET = 16'd16;
  localparam logic [3:0] K_LIMIT = 4'd10;

  // packet decoding
  logic        item;
  logic        header_pending;
  logic [1:0]  header_address;
  logic        packet_data;
  logic        broken;
  logic        bad_address;
  logic        stray_data;
  logic [19:0] data;

  assign item = port_accept && err_valid;
  assign packet_data = item && header_pending && err_tag == TAG_DATA;
  assign broken = item && header_pending && err_tag != TAG_DATA;
  assign bad_address = item && err_tag == TAG_HEADER && err_i[1:0] == 2'd3;
  assign stray_data = item && !header_pending && err_tag == TAG_DATA;
  assign data = {err_q, err_i};

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
    end
    else if (item) begin
      header_pending <= err_tag == TAG_HEADER;
    end
  end

  always_ff @(posedge clk) begin
    if (item && err_tag == TAG_HEADER) begin
      header_address <= err_i[1:0];
    end
  end

  // pending values
  logic [7:0]  pending_k_stats;
  logic [15:0] pending_delta;
  logic [3:0]  pending_clear;
  logic [3:0]  new_clear;

  assign new_clear = packet_data && header_address == 2'd2 ? data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_k_stats <= K_STATS_RESET;
      pending_delta <= DELTA_RESET;
      pending_clear <= 4'd0;
    end
    else begin
      if (packet_data && header_address == 2'd0) begin
        pending_k_stats <= data[7:0];
      end
      if (packet_data && header_address == 2'd1) begin
        pending_delta <= data[15:0];
      end
      if (bin_start_next) begin
        pending_clear <= new_clear;
      end
      else begin
        pending_clear <= pending_clear | new_clear;
      end
    end
  end

  // frame-aligned registers
  always_ff @(posedge clk) begin
    if (rst) begin
      k_r <= K_STATS_RESET[3:0];
      k_p <= K_STATS_RESET[7:4];
      delta <= DELTA_RESET;
      flag_clear <= 4'd0;
    end
    else begin
      if (bin_start_next) begin
        k_r <= pending_k_stats[3:0] > K_LIMIT ? K_LIMIT : pending_k_stats[3:0];
        k_p <= pending_k_stats[7:4] > K_LIMIT ? K_LIMIT : pending_k_stats[7:4];
        delta <= pending_delta == 16'd0 ? 16'd1 : pending_delta;
      end
      flag_clear <= bin_start_next ? pending_clear : 4'd0;
    end
  end

  // flag 3 two cycles after the port flops
  logic event_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_delayed <= 1'b0;
      config_event <= 1'b0;
    end
    else begin
      event_delayed <= broken || bad_address || stray_data;
      config_event <= event_delayed;
    end
  end

endmodule
