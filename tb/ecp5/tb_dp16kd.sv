// Random compare of the DP16KD model against the behavioural queue RAMs.
module tb_dp16kd;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 0;
  always #3.25 clk = ~clk;

  // FIFO RAM
  logic        write;
  logic [8:0]  write_address, read_address;
  logic [71:0] write_data, gate_data, rtl_data;

  queue_ram_gate #(.WIDTH(72)) gate_ram (.clk, .write, .write_address, .write_data, .read_address, .read_data(gate_data));
  queue_ram      #(.WIDTH(72)) rtl_ram  (.clk, .write, .write_address, .write_data, .read_address, .read_data(rtl_data));

  // FRAME BITMAP
  logic [14:0] a_address, b_address;
  logic        a_write, b_write, gate_bit, rtl_bit;

  queue_bitmap_gate gate_map (.clk, .a_address, .a_write, .a_read(gate_bit), .b_address, .b_write);
  queue_bitmap      rtl_map  (.clk, .a_address, .a_write, .a_read(rtl_bit), .b_address, .b_write);

  // The queue reads a bit only on a cycle without a mark. On a mark the
  // block in its NORMAL write mode holds its last read, where the
  // behavioural branch gives the old bit, so those cycles are not compared.
  logic [1:0] marked = '0;
  always @(posedge clk)
    marked <= {marked[0], a_write};

  int errors = 0, compares = 0, seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    {write, a_write, b_write} = '0;
    {write_address, read_address, a_address, b_address} = '0;
    write_data = '0;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      if (cycle > 4) begin
        compares++;
        if (gate_data !== rtl_data) begin
          errors++;
          if (errors < 5) $display("ERROR: cycle %0d RAM read %h, expected %h", cycle, gate_data, rtl_data);
        end
        if (!marked[1] && gate_bit !== rtl_bit) begin
          errors++;
          if (errors < 5) $display("ERROR: cycle %0d bitmap read %b, expected %b", cycle, gate_bit, rtl_bit);
        end
      end
      write = $urandom_range(1, 0);
      write_address = 9'($urandom_range(63, 0));
      read_address = 9'($urandom_range(63, 0));
      write_data = {$urandom, $urandom, $urandom};
      a_address = {1'($urandom), 8'd0, 6'($urandom)};
      b_address = {1'($urandom), 8'd0, 6'($urandom)};
      a_write = $urandom_range(3, 0) == 0;
      b_write = $urandom_range(3, 0) == 0 && b_address != a_address;
    end
    $display("TB RESULT: %s, %0d compares, %0d errors", errors == 0 ? "PASS" : "FAIL", compares, errors);
    $finish;
  end
endmodule
