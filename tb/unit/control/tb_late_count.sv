// Late-read counter of the register block under bursts from all eight lanes.
`timescale 1ns / 1ps

module tb_late_count;

  import narni_pkg::*;

  localparam real HALF_TICK = 1000.0 / 368.64 / 2.0;

  // CLOCKS
  logic clk_ctl = 0, clk_dp = 0, clk_tx = 0;
  int   tick = 0;

  initial forever begin
    #(HALF_TICK);
    tick++;
    if (tick % 6 == 0) clk_ctl = ~clk_ctl;
    if (tick % 4 == 0) clk_dp  = ~clk_dp;
    if (tick % 3 == 0) clk_tx  = ~clk_tx;
  end

  logic rst_ctl = 1, rst_dp = 1, rst_tx = 1;

  // BUS PINS
  logic [11:0] bus_addr = '0;
  wire  [15:0] bus_data;
  logic [15:0] master_data = '0;
  logic        master_drive = 0;
  logic        bus_cs_n = 1, bus_rd_n = 1, bus_wr_n = 1;
  logic        bus_rdy, bus_int_n;
  logic [15:0] bus_data_out;
  logic        bus_data_oe;

  assign bus_data = master_drive ? master_data : 16'bz;
  assign bus_data = bus_data_oe ? bus_data_out : 16'bz;

  // DUT
  logic [5:0]  soft_reset;
  logic [1:0]  tt_offset;
  logic [3:0]  tt_agree;
  logic [7:0]  read_late = '0;
  logic [42:0] ep_req_data;
  logic        ep_req_valid, ep_rsp_ready, ep_report_ready;

  reg_bus dut (
    .clk_ctl, .rst_ctl,
    .bus_addr, .bus_data_in (bus_data), .bus_data_out, .bus_data_oe,
    .bus_cs_n, .bus_rd_n, .bus_wr_n, .bus_rdy, .bus_int_n,
    .soft_reset, .tt_offset, .tt_agree,
    .main_locked (1'b1), .sram_locked (1'b1),
    .clk_dp, .rst_dp,
    .frame_lock ('0), .time_locked (1'b1), .sram_ready (1'b1),
    .beam_mute ('0), .beam_started ('0), .local_slot ('0),
    .crc_error ('0), .header_dropped ('0), .lock_lost ('0), .frame_dropped ('0),
    .range_event (1'b0), .read_late,
    .ep_req_valid, .ep_req_data,
    .ep_rsp_valid (1'b0), .ep_rsp_ready, .ep_rsp_data ('0),
    .ep_report_valid (1'b0), .ep_report_ready, .ep_report_data ('0),
    .clk_tx, .rst_tx, .tx_rotated (1'b0), .tt_disagree (1'b0), .tt_realigned (1'b0)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // BUS MASTER, minimum timing
  task automatic bus_read(input logic [11:0] address, output logic [15:0] data);
    bus_addr = address;
    bus_cs_n = 0;
    bus_rd_n = 0;
    wait (bus_rdy === 1'b1);
    data = bus_data;
    bus_cs_n = 1;
    bus_rd_n = 1;
    wait (bus_rdy === 1'b0);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [15:0] data);
    bus_addr     = address;
    master_data  = data;
    master_drive = 1;
    bus_cs_n     = 0;
    bus_wr_n     = 0;
    wait (bus_rdy === 1'b1);
    bus_cs_n     = 1;
    bus_wr_n     = 1;
    master_drive = 0;
    wait (bus_rdy === 1'b0);
  endtask

  localparam logic [11:0] LATE_LOW = 12'h022;   // counter 9, low word

  task automatic read_late_counter(output longint value);
    logic [15:0] low, high;
    bus_read(LATE_LOW, low);
    bus_read(LATE_LOW + 1, high);
    value = {high, low};
  endtask

  // LANE EVENTS
  // A sample is three clk_dp cycles. Pattern 0 raises every lane on the first
  // cycle of the sample, pattern 1 lane b on cycle b mod 3, and pattern 2
  // every lane on every cycle.
  longint driven = 0;

  task automatic lanes_late(input int samples, input int pattern);
    for (int s = 0; s < samples; s++)
      for (int c = 0; c < 3; c++) begin
        logic [7:0] lanes;
        for (int b = 0; b < 8; b++)
          lanes[b] = (pattern == 0) ? (c == 0) : (pattern == 1) ? (b % 3 == c) : 1'b1;
        @(posedge clk_dp) read_late <= lanes;
        driven += $countones(lanes);
      end
    @(posedge clk_dp) read_late <= '0;
  endtask

  task automatic expect_count(input longint want, input string what);
    longint count;
    logic [15:0] flags;
    #(1000.0);
    read_late_counter(count);
    check(count == want, $sformatf("%s: late-read counter %0d, expected %0d", what, count, want));
    bus_read(12'h004, flags);
    check(flags[9], $sformatf("%s: FLAGS bit 9 not set", what));
    bus_write(12'h004, 16'h0200);
    $display("%s: late-read counter %0d, expected %0d", what, count, want);
  endtask

  // TESTS
  initial begin
    longint count, previous;

    #(200.0);
    @(posedge clk_tx) rst_tx <= 0;
    @(posedge clk_dp) rst_dp <= 0;
    @(posedge clk_ctl) rst_ctl <= 0;
    #(500.0);
    read_late_counter(count);
    check(count == 0, $sformatf("late-read counter %0d after reset", count));

    // all eight lanes late for 100 samples
    lanes_late(100, 0);
    expect_count(800, "eight lanes together, 100 samples");

    // the same lanes spread over the three cycles of each sample
    lanes_late(100, 1);
    expect_count(1600, "eight lanes staggered, 100 samples");

    // every lane on every cycle, read while it counts
    fork
      lanes_late(100, 2);
      begin
        previous = 0;
        repeat (8) begin
          read_late_counter(count);
          check(count >= previous && count <= driven,
                $sformatf("late-read counter %0d during a burst, %0d before, %0d driven", count, previous, driven));
          previous = count;
        end
      end
    join
    expect_count(4000, "every lane every cycle, 100 samples");

    // a control reset clears the counter and counting goes on after it
    bus_write(12'h002, 16'h0020);
    repeat (3) @(posedge clk_ctl);
    rst_ctl <= 1;
    repeat (64) @(posedge clk_ctl);
    rst_ctl <= 0;
    #(200.0);
    read_late_counter(count);
    check(count == 0, $sformatf("late-read counter %0d after a control reset", count));
    lanes_late(100, 0);
    expect_count(800, "eight lanes together after a control reset");

    if (errors == 0) $display("PASS tb_late_count");
    else             $display("FAIL tb_late_count: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL tb_late_count: time-out");
    $finish;
  end

endmodule
