// Carry-save reduction of ROWS rows to a sum and a carry row.
// Each level adds the rows in groups of three with full adders and passes
// the rest on, then the module instantiates itself for the next level, so
// the depth grows with log1.5(ROWS) full adders.
module solver_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int PASSED = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + PASSED;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end
  else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end
  else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = rows[3 * group];
      assign second = rows[3 * group + 1];
      assign third = rows[3 * group + 2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign next_rows[2 * group] = first ^ second ^ third;
      assign next_rows[2 * group + 1] = majority << 1;
    end

    for (genvar row = 0; row < PASSED; row++) begin : g_passed
      assign next_rows[2 * GROUPS + row] = rows[3 * GROUPS + row];
    end

    solver_carry_save #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
