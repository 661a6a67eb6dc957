// Signed product in three register stages for the weight solver.
// Stage 1 recodes b into radix-4 Booth digits, forms one partial product
// row per digit and reduces the rows to a sum and a carry row. Each row has
// its sign bit inverted and one constant row makes up for it, so no row
// needs sign extension. A negative digit takes the inverted row, and its +1
// goes into a row of its own. Stage 2 adds the two rows in 18-bit segments,
// each for a carry in of 0 and of 1, and stage 3 selects the segments from
// the carries.
module solver_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;

  // constant row for the inverted sign bits
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // Booth digits and partial products
  logic signed [A_WIDTH:0]      a_extended;
  logic signed [2*DIGITS:0]     b_extended;
  logic [ROWS-1:0][WIDTH-1:0]   rows;
  logic [WIDTH-1:0]             negate_row;
  logic [A_WIDTH:0]             row_bits;
  logic                         low;
  logic                         middle;
  logic                         high;
  logic                         one;
  logic                         two;

  assign a_extended = (A_WIDTH + 1)'(a);
  assign b_extended = {(2 * DIGITS)'(b), 1'b0};

  always_comb begin
    negate_row = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      low = b_extended[2 * digit];
      middle = b_extended[2 * digit + 1];
      high = b_extended[2 * digit + 2];
      one = middle ^ low;
      two = (high && !middle && !low) || (!high && middle && low);
      row_bits = ({(A_WIDTH + 1){one}} & a_extended) | ({(A_WIDTH + 1){two}} & (a_extended << 1));
      row_bits = row_bits ^ {(A_WIDTH + 1){high}};
      row_bits[A_WIDTH] = !row_bits[A_WIDTH];
      rows[digit] = WIDTH'(row_bits) << (2 * digit);
      negate_row[2 * digit] = high;
    end
    rows[DIGITS] = negate_row;
    rows[DIGITS + 1] = CORRECTION;
  end

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  solver_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_carry_save (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  // stage 1: carry-save rows
  logic [WIDTH-1:0] sum_1;
  logic [WIDTH-1:0] carry_1;

  always_ff @(posedge clk) begin
    sum_1 <= sum;
    carry_1 <= carry;
  end

  // stage 2: segment sums for a carry in of 0 and of 1
  localparam int SEGMENT = 18;
  localparam int SEGMENTS = (WIDTH + SEGMENT - 1) / SEGMENT;

  logic [SEGMENTS*SEGMENT-1:0]    sum_padded;
  logic [SEGMENTS*SEGMENT-1:0]    carry_padded;
  logic [SEGMENTS-1:0][SEGMENT:0] sum_zero;
  logic [SEGMENTS-1:0][SEGMENT:0] sum_one;

  assign sum_padded = (SEGMENTS * SEGMENT)'(sum_1);
  assign carry_padded = (SEGMENTS * SEGMENT)'(carry_1);

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      sum_zero[segment] <= {1'b0, sum_padded[segment * SEGMENT +: SEGMENT]}
                           + {1'b0, carry_padded[segment * SEGMENT +: SEGMENT]};
      sum_one[segment] <= (SEGMENT + 1)'(({1'b0, sum_padded[segment * SEGMENT +: SEGMENT], 1'b1}
                                          + {1'b0, carry_padded[segment * SEGMENT +: SEGMENT], 1'b1}) >> 1);
    end
  end

  // stage 3: carry select
  logic [SEGMENTS*SEGMENT-1:0] resolved;
  logic [SEGMENT:0]            selected;
  logic                        carry_in;

  always_comb begin
    carry_in = 1'b0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      selected = carry_in ? sum_one[segment] : sum_zero[segment];
      resolved[segment * SEGMENT +: SEGMENT] = selected[SEGMENT-1:0];
      carry_in = selected[SEGMENT];
    end
  end

  always_ff @(posedge clk) begin
    product <= signed'(resolved[WIDTH-1:0]);
  end

endmodule
