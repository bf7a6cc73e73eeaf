// Two clocks joined by one of each crossing cell, for the timing check's tests.

module crossings #(
  parameter bit GLUE   = 1'b0,          // 1 puts a gate in front of the level synchronizer
  parameter bit INVERT = 1'b0,          // 1 puts an inverter there, which cannot glitch
  parameter bit RAW    = 1'b0           // 1 samples a clk_a register straight into clk_b
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  output logic out_a,
  output logic out_b
);

  // RESETS
  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .rst_in(!rst_n), .rst_out(rst_a));
  reset_sync reset_b (.clk(clk_b), .rst_in(!rst_n), .rst_out(rst_b));

  // SOURCE COUNTER
  logic [7:0] count_a;
  logic       flag_a, mask_a;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      count_a <= '0;
      flag_a  <= 1'b0;
      mask_a  <= 1'b0;
    end else begin
      count_a <= count_a + 1'b1;
      flag_a  <= count_a[3];
      mask_a  <= count_a[5];
    end

  // LEVEL
  logic level_b;

  logic level_a;

  assign level_a = GLUE ? flag_a & mask_a : INVERT ? !flag_a : flag_a;

  cdc_sync level_crossing (.clk(clk_b), .d(level_a), .q(level_b));

  // PULSE
  logic pulse_b;

  cdc_pulse pulse_crossing (
    .src_clk(clk_a), .src_rst(rst_a), .src_pulse(count_a == 8'hff),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_pulse(pulse_b));

  // WORDS
  logic       word_ready, word_valid;
  logic [7:0] word;

  cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(2)) word_crossing (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(count_a[0]), .wr_ready(word_ready), .wr_data(count_a),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(word_valid), .rd_ready(1'b1), .rd_data(word));

  // RETURN
  logic [7:0] total_b, total_a;
  logic       total_ready, total_valid;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b)           total_b <= '0;
    else if (word_valid) total_b <= total_b + word;

  cdc_handshake #(.WIDTH(8)) return_crossing (
    .src_clk(clk_b), .src_rst(rst_b), .src_valid(pulse_b), .src_ready(total_ready), .src_data(total_b),
    .dst_clk(clk_a), .dst_rst(rst_a), .dst_valid(total_valid), .dst_data(total_a));

  // UNSYNCHRONIZED
  logic raw_b;

  always_ff @(posedge clk_b) raw_b <= RAW ? count_a[2] : 1'b0;

  // OUTPUTS
  always_ff @(posedge clk_a) out_a <= ^total_a ^ total_valid ^ word_ready;
  always_ff @(posedge clk_b) out_b <= ^total_b ^ level_b ^ total_ready ^ raw_b;

endmodule
