// Four-state check of the links: no unknown control output after reset.
`timescale 1ps/1ps

module tb_link_xcheck;

  localparam int SLOT_SAMPLES = 480;

  logic clk_dp = 0, clk_tx = 0;
  logic rst_dp = 1, rst_tx = 1;
  integer dp_count = 0, tx_count = 0, errors = 0, checked = 0, tokens = 0;
  integer bad_input = 0;                       // planted fault: an unknown lane bit

  always #5428 clk_dp = ~clk_dp;
  always #4071 clk_tx = ~clk_tx;
  always @(posedge clk_dp) dp_count <= dp_count + 1;
  always @(posedge clk_tx) tx_count <= tx_count + 1;

  function automatic logic [37:0] timeline(integer sample);
    timeline = {24'(sample / SLOT_SAMPLES), 14'(sample % SLOT_SAMPLES)};
  endfunction

  // SOURCE
  logic [3:0]       out_valid;
  logic [3:0][37:0] out_time;
  logic [3:0][23:0] out_sample;
  logic [3:0]       out_muted;

  always @(posedge clk_dp) begin
    out_valid <= {4{dp_count % 3 == 0}};
    out_time  <= {4{timeline(dp_count / 3 + 8)}};
    out_sample <= {4{24'(dp_count * 7)}};
    out_muted <= 4'b0;
  end

  logic [37:0] tx_time;
  logic [1:0]  tx_phase;
  assign tx_time  = timeline(tx_count / 4);
  assign tx_phase = 2'(tx_count % 4);

  // LINKS, looped lane for lane on one clock
  logic [7:0][3:0] lanes, rx_lanes;
  logic [3:0]      clk_bits;
  logic            rotated, frame_dropped;
  logic            wr_valid, wr_mark, frame_lock, crc_error, header_dropped, lock_lost;
  logic [1:0]      wr_beam;
  logic [23:0]     wr_slot;
  logic [12:0]     wr_word;
  logic [71:0]     wr_data;

  tx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) transmitter (
    .clk_dp, .rst_dp, .out_valid, .out_time, .out_sample, .out_muted, .frame_dropped,
    .clk_tx, .rst_tx, .tx_time, .tx_phase, .tx_rotate(1'b0),
    .lane_bits(lanes), .clk_bits, .rotated);

  assign rx_lanes = (bad_input != 0 && dp_count == 3000) ? {32{1'bx}} : lanes;

  rx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) receiver (
    .clk_rx(clk_tx), .rst_rx(rst_tx), .lane_bits(rx_lanes),
    .clk_dp, .rst_dp, .local_slot(24'(timeline(dp_count / 3) >> 14)),
    .wr_valid, .wr_ready(1'b1), .wr_mark, .wr_beam, .wr_slot, .wr_word, .wr_data,
    .frame_lock, .crc_error, .header_dropped, .lock_lost);

  // CHECKS, from 20 cycles after each reset ends
  always @(posedge clk_dp) if (dp_count > 40) begin
    checked = checked + 1;
    if ($isunknown({wr_valid, frame_lock, crc_error, header_dropped, lock_lost, frame_dropped})) begin
      if (errors < 5) $display("%t unknown datapath control output", $time);
      errors = errors + 1;
    end
    if (wr_valid === 1'b1) begin
      tokens = tokens + 1;
      if ($isunknown({wr_mark, wr_beam, wr_slot, wr_word, wr_data})) begin
        if (errors < 5) $display("%t unknown token", $time);
        errors = errors + 1;
      end
    end
  end

  always @(posedge clk_tx) if (tx_count > 40)
    // each is tested alone, since Icarus misjudges a concatenation that
    // holds a packed array of two dimensions
    if ($isunknown(lanes) || $isunknown(clk_bits) || $isunknown(rotated)) begin
      if (errors < 5) $display("%t unknown outbound lane", $time);
      errors = errors + 1;
    end

  initial begin
    if ($value$plusargs("bad_input=%d", bad_input)) ;
    repeat (10) @(posedge clk_dp);
    rst_dp <= 0;
    repeat (4) @(posedge clk_tx);
    rst_tx <= 0;
    repeat (9000) @(posedge clk_dp);
    if (!frame_lock) begin
      $display("no frame lock");
      errors = errors + 1;
    end
    if (tokens < 1000) begin
      $display("only %0d tokens", tokens);
      errors = errors + 1;
    end
    $display("tb_link_xcheck: %0d cycles checked, %0d tokens, %0d errors", checked, tokens, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
