// Unit test of ram_128x64: read latency, write mask and read-data hold
module ram_128x64_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 4096;

  typedef struct packed {
    logic [63:0] write_mask;
    logic [63:0] write_data;
    logic [6:0]  write_address;
    logic        write_enable;
    logic [6:0]  read_address;
    logic        read_enable;
  } stimulus_t;

  typedef struct packed {
    logic        check;
    logic [63:0] read_data;
  } response_t;

  logic        clk;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  ram_128x64 dut (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  initial clk = 1'b0;
  always #0.4715 clk = ~clk;

  stimulus_t   stimulus [MAX_CYCLES];
  response_t   expected [MAX_CYCLES];
  response_t   response;
  stimulus_t   current;
  logic [31:0] length [1];
  string       directory;
  int          errors;
  int          checked;

  initial begin
    directory = "tests/cases/unit";
    void'($value$plusargs("vectors=%s", directory));
    $readmemh({directory, "/ram_128x64.len"}, length);
    $readmemh({directory, "/ram_128x64.in"}, stimulus);
    $readmemh({directory, "/ram_128x64.out"}, expected);
    errors = 0;
    checked = 0;

    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      @(posedge clk);
      #0.1;
      current = stimulus[cycle];
      read_enable = current.read_enable;
      read_address = current.read_address;
      write_enable = current.write_enable;
      write_address = current.write_address;
      write_data = current.write_data;
      write_mask = current.write_mask;
      @(negedge clk);
      response = expected[cycle];
      if (response.check) begin
        checked++;
        if (read_data !== response.read_data) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: read %016h expected %016h", cycle, read_data, response.read_data);
          end
        end
      end
    end

    $display("ram_128x64: %0d reads checked, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
