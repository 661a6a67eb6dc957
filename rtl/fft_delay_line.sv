// Shift register of LENGTH words, a plain wire for LENGTH 0
module fft_delay_line #(
  parameter int WIDTH = 26,
  parameter int LENGTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (LENGTH == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_shift
    logic [WIDTH-1:0] words [LENGTH];

    always_ff @(posedge clk) begin
      words[0] <= data_in;
      for (int i = 1; i < LENGTH; i++) begin
        words[i] <= words[i-1];
      end
    end

    assign data_out = words[LENGTH-1];
  end

endmodule
