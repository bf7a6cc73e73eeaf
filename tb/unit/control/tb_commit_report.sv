// Commits that meet an earlier commit of the same beam still waiting for its decision report.
`timescale 1ns / 1ps

module tb_commit_report;

  import narni_pkg::*;

  localparam int  SLOT      = 480;
  localparam real HALF_TICK = 1000.0 / 368.64 / 2.0;
  localparam real SAMPLE_NS = 1000.0 / 30.72;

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

  // DATAPATH TIME BASE
  time_t      dp_time = '{slot: 24'h000010, index: '0};
  logic [1:0] dp_phase = 0;
  real        boundary_ns [int];

  always @(posedge clk_dp) begin
    if (dp_phase == 2) begin
      dp_phase <= 0;
      if (dp_time.index == SLOT - 1) begin
        dp_time.index <= 0;
        dp_time.slot  <= dp_time.slot + 1;
        boundary_ns[int'(dp_time.slot + 1)] = $realtime;
      end else begin
        dp_time.index <= dp_time.index + 1;
      end
    end else begin
      dp_phase <= dp_phase + 1;
    end
  end

  // DUT
  logic [5:0]       soft_reset;
  logic [1:0]       tt_offset;
  logic [3:0]       tt_agree;
  logic             ep_req_valid, ep_rsp_valid, ep_rsp_ready, ep_report_valid, ep_report_ready;
  logic [42:0]      ep_req_data;
  logic [23:0]      ep_rsp_data;
  logic [28:0]      ep_report_data;
  logic [7:0]       beam_started;
  logic             ep_range_event;
  time_t            ev_time;
  time_t [7:0]      ev_read;
  logic [7:0][15:0] ev_mu;
  logic [7:0][11:0] ev_phase;
  logic [7:0]       ev_start, ev_run, ev_range_ok;
  logic             ev_valid;

  reg_bus dut (
    .clk_ctl, .rst_ctl,
    .bus_addr, .bus_data_in (bus_data), .bus_data_out, .bus_data_oe,
    .bus_cs_n, .bus_rd_n, .bus_wr_n, .bus_rdy, .bus_int_n,
    .soft_reset, .tt_offset, .tt_agree,
    .main_locked (1'b1), .sram_locked (1'b1),
    .clk_dp, .rst_dp,
    .frame_lock ('0), .time_locked (1'b1), .sram_ready (1'b1),
    .beam_mute ('0), .beam_started, .local_slot (dp_time.slot),
    .crc_error ('0), .header_dropped ('0), .lock_lost ('0), .frame_dropped ('0),
    .range_event (ep_range_event), .read_late ('0),
    .ep_req_valid, .ep_req_data, .ep_rsp_valid, .ep_rsp_ready, .ep_rsp_data,
    .ep_report_valid, .ep_report_ready, .ep_report_data,
    .clk_tx, .rst_tx, .tx_rotated (1'b0), .tt_disagree (1'b0), .tt_realigned (1'b0)
  );

  ephemeris #(.SLOT_SAMPLES(SLOT)) evaluator (
    .clk_dp, .rst_dp, .dp_time, .dp_phase, .realign (1'b0), .time_locked (1'b1), .sram_ready (1'b1),
    .req_valid (ep_req_valid), .req_data (ep_req_data),
    .rsp_valid (ep_rsp_valid), .rsp_ready (ep_rsp_ready), .rsp_data (ep_rsp_data),
    .report_valid (ep_report_valid), .report_ready (ep_report_ready), .report_data (ep_report_data),
    .started (beam_started), .range_event (ep_range_event),
    .ev_valid, .ev_time, .ev_read, .ev_mu, .ev_phase, .ev_start, .ev_run, .ev_range_ok
  );

  // the clock and reset unit stretches a control request to 64 cycles
  always @(posedge clk_ctl)
    if (soft_reset[5]) fork
      begin
        repeat (3) @(posedge clk_ctl);
        rst_ctl <= 1;
        repeat (64) @(posedge clk_ctl);
        rst_ctl <= 0;
      end
    join_none

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // BUS MASTER, minimum timing
  real last_fall, last_rdy_rise;

  task automatic bus_read(input logic [11:0] address, output logic [15:0] data);
    bus_addr = address;
    bus_cs_n = 0;
    bus_rd_n = 0;
    last_fall = $realtime;
    wait (bus_rdy === 1'b1);
    last_rdy_rise = $realtime;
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
    last_fall    = $realtime;
    wait (bus_rdy === 1'b1);
    last_rdy_rise = $realtime;
    bus_cs_n     = 1;
    bus_wr_n     = 1;
    master_drive = 0;
    wait (bus_rdy === 1'b0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [15:0] mask, input logic [15:0] want,
                             input string what);
    logic [15:0] got;
    bus_read(address, got);
    check((got & mask) === want, $sformatf("%s: read %03h gave %04h under mask %04h, expected %04h",
                                           what, address, got, mask, want));
  endtask

  // REGISTER HELPERS
  localparam logic [11:0] FLAGS = 12'h004, PENDING = 12'h007, STARTED = 12'h00B;
  localparam logic [11:0] COMMIT_SLOT = 12'h030, COMMIT = 12'h032;
  localparam logic [11:0] SHADOW_ERROR = 12'h033, COMMIT_LATE = 12'h034;

  function automatic logic [11:0] decision_address(int beam);
    return 12'h040 + 12'(4 * beam);
  endfunction

  task automatic set_slot(input logic [23:0] slot);
    bus_write(COMMIT_SLOT, slot[15:0]);
    bus_write(COMMIT_SLOT + 1, {8'b0, slot[23:16]});
  endtask

  task automatic read_decision(input int beam, output logic [15:0] decision, output logic [23:0] slot);
    logic [15:0] low, high;
    bus_read(decision_address(beam), decision);
    bus_read(decision_address(beam) + 1, low);
    bus_read(decision_address(beam) + 2, high);
    slot = {high[7:0], low};
  endtask

  // wait for a report of one beam; gives up after the time given
  task automatic wait_report(input int beam, input real limit_ns, output bit seen);
    logic [15:0] pending;
    real         stop;
    stop = $realtime + limit_ns;
    seen = 0;
    while (!seen && $realtime < stop) begin
      bus_read(PENDING, pending);
      seen = pending[beam];
    end
  endtask

  task automatic expect_report(input int beam, input logic [1:0] outcome, input logic [23:0] slot,
                               input real limit_ns, input string what);
    bit          seen;
    logic [15:0] decision;
    logic [23:0] decided;
    wait_report(beam, limit_ns, seen);
    check(seen, $sformatf("%s: no decision report for beam %0d", what, beam));
    if (seen) begin
      read_decision(beam, decision, decided);
      check(decision == {1'b1, 13'b0, outcome} && decided == slot,
            $sformatf("%s: beam %0d reports %04h for slot %06h, expected outcome %0d for slot %06h",
                      what, beam, decision, decided, outcome, slot));
    end
  endtask

  task automatic expect_no_report(input int beam, input real span_ns, input string what);
    bit seen;
    wait_report(beam, span_ns, seen);
    check(!seen, $sformatf("%s: unexpected decision report for beam %0d", what, beam));
  endtask

  task automatic clear_sticky();
    bus_write(SHADOW_ERROR, 16'h00FF);
    bus_write(COMMIT_LATE, 16'h00FF);
    bus_write(FLAGS, 16'h1FFF);
  endtask

  function automatic real boundary_of(logic [23:0] slot);
    return boundary_ns[int'(dp_time.slot)] + real'(int'(slot - dp_time.slot)) * SLOT * SAMPLE_NS;
  endfunction

  task automatic wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  task automatic wait_slot_start(input logic [23:0] slot, input real fraction = 0.05);
    while (dp_time.slot != slot) @(posedge clk_dp);
    wait_until(boundary_ns[int'(slot)] + fraction * SLOT * SAMPLE_NS);
  endtask

  localparam real DECIDE_SAMPLES = EVAL_LEAD + 5;   // decision for (s, 0) is taken P + 5 samples ahead

  // TESTS
  initial begin
    logic [15:0] value, decision;
    logic [23:0] slot, target;
    real         rdy_lead;

    #(200.0);
    @(posedge clk_tx) rst_tx <= 0;
    @(posedge clk_dp) rst_dp <= 0;
    @(posedge clk_ctl) rst_ctl <= 0;
    while (!boundary_ns.exists(int'(dp_time.slot))) @(posedge clk_dp);

    // 1. A late commit, then at once a commit of the same beam for the next slot
    target = dp_time.slot + 2;
    set_slot(target);
    wait_until(boundary_of(target) - 20 * SAMPLE_NS - 230.0);
    bus_write(COMMIT, 16'h0002);
    rdy_lead = (boundary_of(target) - last_rdy_rise) / SAMPLE_NS;
    bus_write(COMMIT_SLOT, 16'(target + 1));
    bus_write(COMMIT, 16'h0006);
    $display("late commit: RDY %0.2f samples before its boundary, next commit's RDY %0.0f ns later",
             rdy_lead, last_rdy_rise - (boundary_of(target) - rdy_lead * SAMPLE_NS));
    check(rdy_lead < EVAL_LEAD, "the late commit was not late");
    expect_read(SHADOW_ERROR, 16'h00FF, 16'h0002, "commit right after a late commit's RDY");
    expect_read(FLAGS, 16'h0080, 16'h0080, "FLAGS bit 7 after a refused commit");
    expect_report(1, 2'd2, target, 2.5 * SLOT * SAMPLE_NS, "late commit");
    $display("late commit: its report was read %0.2f samples after its boundary",
             ($realtime - boundary_of(target)) / SAMPLE_NS);
    expect_read(COMMIT_LATE, 16'h00FF, 16'h0002, "COMMIT_LATE after the late commit");
    expect_report(2, 2'd1, target + 1, 2.0 * SLOT * SAMPLE_NS, "other beam of the second mask");
    expect_no_report(1, 1.5 * SLOT * SAMPLE_NS, "refused second commit");
    expect_read(STARTED, 16'h0006, 16'h0004, "BEAM_STARTED after the refused commit");

    // the beam takes a commit made after its late report was read
    clear_sticky();
    target = dp_time.slot + 2;
    set_slot(target);
    bus_write(COMMIT, 16'h0002);
    expect_read(SHADOW_ERROR, 16'h00FF, 16'h0000, "commit after reading the late report");
    expect_report(1, 2'd1, target, 3.0 * SLOT * SAMPLE_NS, "commit after reading the late report");

    // 2. A commit for a slot already started, then at once one for a later slot
    clear_sticky();
    wait_slot_start(dp_time.slot + 1, 0.3);
    target = dp_time.slot;
    set_slot(target);
    bus_write(COMMIT, 16'h0008);
    set_slot(target + 2);
    bus_write(COMMIT, 16'h0008);
    expect_read(SHADOW_ERROR, 16'h00FF, 16'h0008, "commit right after a commit for a started slot");
    expect_report(3, 2'd2, target, 2.0 * SLOT * SAMPLE_NS, "commit for a started slot");
    expect_no_report(3, 2.0 * SLOT * SAMPLE_NS, "refused commit after one for a started slot");

    // 3. Eight late reports leave lowest beam first; beam 7 is committed again
    //    at several instants while they leave, and once after its report is read.
    for (int round = 0; round < 12; round++) begin
      logic [23:0] late_slot, next_slot;
      real         decide_ns, start_ns;
      logic [15:0] errors_seen;
      bit          taken;
      clear_sticky();
      wait_slot_start(dp_time.slot + 1, 0.3);
      late_slot = dp_time.slot;
      set_slot(late_slot);
      bus_write(COMMIT, 16'h00FF);
      next_slot = late_slot + 3;
      set_slot(next_slot);
      decide_ns = boundary_of(late_slot + 1) - DECIDE_SAMPLES * SAMPLE_NS;
      if (round < 11) begin
        start_ns = decide_ns + 100.0 * round;
        wait_until(start_ns);
        bus_write(COMMIT, 16'h0080);
      end else begin
        // after the controller has read beam 7's report
        wait_until(decide_ns);
        expect_report(7, 2'd2, late_slot, 2.0 * SLOT * SAMPLE_NS, "beam 7 before its new commit");
        start_ns = $realtime;
        bus_write(COMMIT, 16'h0080);
      end
      bus_read(SHADOW_ERROR, errors_seen);
      taken = !errors_seen[7];
      for (int b = 0; b < 7; b++)
        expect_report(b, 2'd2, late_slot, 2.0 * SLOT * SAMPLE_NS, $sformatf("round %0d late mask", round));
      if (round < 11)
        expect_report(7, 2'd2, late_slot, 2.0 * SLOT * SAMPLE_NS, $sformatf("round %0d late mask", round));
      if (taken) expect_report(7, 2'd1, next_slot, 4.0 * SLOT * SAMPLE_NS,
                               $sformatf("round %0d commit of beam 7 taken", round));
      else       expect_no_report(7, 4.0 * SLOT * SAMPLE_NS, $sformatf("round %0d commit of beam 7 refused", round));
      if (taken) $display("reports leaving: commit of beam 7 started %0.0f ns after the decision, taken",
                          start_ns - decide_ns);
      else       $display("reports leaving: commit of beam 7 started %0.0f ns after the decision, refused",
                          start_ns - decide_ns);
      if (round == 0)  check(!taken, "a commit made while beam 7's late report had not left was taken");
      if (round == 11) check(taken, "a commit made after reading beam 7's report was refused");
    end

    // 4. A control reset forgets the register block's pending commit, but the
    //    evaluator keeps it; a commit right after the reset meets it.
    clear_sticky();
    target = dp_time.slot + 3;
    set_slot(target);
    bus_write(COMMIT, 16'h0010);
    bus_write(12'h002, 16'h0020);
    wait (rst_ctl === 1'b1);
    wait (rst_ctl === 1'b0);
    @(posedge clk_ctl);
    set_slot(target + 1);
    bus_write(COMMIT, 16'h0010);
    expect_read(SHADOW_ERROR, 16'h00FF, 16'h0010, "commit after a control reset, one pending");
    expect_read(FLAGS, 16'h0080, 16'h0080, "FLAGS bit 7 after a control reset and a refused commit");
    expect_report(4, 2'd1, target, 4.0 * SLOT * SAMPLE_NS, "commit pending across a control reset");
    expect_no_report(4, 2.0 * SLOT * SAMPLE_NS, "commit refused after a control reset");

    if (errors == 0) $display("PASS tb_commit_report");
    else             $display("FAIL tb_commit_report: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("FAIL tb_commit_report: time-out");
    $finish;
  end

endmodule
