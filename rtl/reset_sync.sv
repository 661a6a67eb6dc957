// Two-flop synchroniser for the release of rst_n
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end
    else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  assign rst = ~release_stages[1];

endmodule
