// Commit deadline of the register block and evaluator, judged from the marker edge on the time-tag line.
`timescale 1ns / 1fs

module tb_commit_window;

  import narni_pkg::*;

  localparam int  SLOT      = 480;
  localparam real TICK_NS   = 1000.0 / 737.28;
  localparam real SAMPLE_NS = 1000.0 / 30.72;
  localparam real BIT_NS    = SAMPLE_NS / 16.0;
  localparam real SLOT_NS   = SLOT * SAMPLE_NS;

  // CLOCKS, all from one 737.28 MHz tick train
  logic clk_ctl = 0, clk_dp = 0, clk_tx = 0;
  int   tick = 0;

  initial forever begin
    #(TICK_NS);
    tick++;
    if (tick % 6 == 0) clk_ctl = ~clk_ctl;
    if (tick % 4 == 0) clk_dp  = ~clk_dp;
    if (tick % 3 == 0) clk_tx  = ~clk_tx;
  end

  logic rst_ctl = 1, rst_dp = 1, rst_tx = 1;

  // TIME-TAG LINE
  // Markers rise at marker_base plus whole slots. The group on tt_bits at a
  // clk_tx edge holds the line at the four bit instants before that edge,
  // earliest in bit 3, as the IDDRX2F gives it.
  real         marker_base = 1.0e12;
  logic [23:0] first_tag;
  int          marker_count = 0;
  logic [3:0]  tt_bits = '0;
  real         sample_skew = 0.3;

  function automatic logic line_at(real t);
    real    d;
    longint n;
    if (t < marker_base) return 1'b0;
    n = longint'($floor((t - marker_base) / SLOT_NS));
    if (n >= marker_count) return 1'b0;
    d = t - marker_base - n * SLOT_NS;
    if (d < 200.0) return 1'b1;
    if (d < 500.0 || d >= 2900.0) return 1'b0;
    return 24'(first_tag + 24'(n)) >> (23 - int'($floor((d - 500.0) / 100.0)));
  endfunction

  always @(posedge clk_tx) begin
    logic [3:0] group;
    for (int j = 0; j < 4; j++) group[3 - j] = line_at($realtime - (4 - j - sample_skew) * BIT_NS);
    tt_bits <= group;
  end

  function automatic real marker_of(logic [23:0] slot);
    return marker_base + real'(int'(slot - first_tag)) * SLOT_NS;
  endfunction

  // TIME BASE
  time_t      tx_time, dp_time;
  logic [1:0] tx_phase, dp_phase;
  logic       tx_rotate, tx_locked, tt_disagree, tt_realigned;
  logic       dp_boundary, time_locked, realign;
  logic [1:0] tt_offset;
  logic [3:0] tt_agree;

  time_base #(.SLOT_SAMPLES(SLOT)) timing (
    .clk_tx, .rst_tx, .tt_bits, .tx_time, .tx_phase, .tx_rotate, .tx_locked, .tt_disagree, .tt_realigned,
    .tt_offset, .tt_agree, .clk_dp, .rst_dp, .dp_time, .dp_phase, .dp_boundary, .locked (time_locked),
    .realign
  );

  // start of the clk_dp cycle that shows phase 0 of (s, 0)
  real dp_boundary_ns [int];

  always @(posedge clk_dp)
    if (time_locked && dp_boundary) dp_boundary_ns[int'(dp_time.slot)] = $realtime - 8 * TICK_NS;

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

  // REGISTER BLOCK AND EVALUATOR
  logic [5:0]       soft_reset;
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

  reg_bus #(.MARKER_OFFSET(2'd0)) registers (
    .clk_ctl, .rst_ctl,
    .bus_addr, .bus_data_in (bus_data), .bus_data_out, .bus_data_oe,
    .bus_cs_n, .bus_rd_n, .bus_wr_n, .bus_rdy, .bus_int_n,
    .soft_reset, .tt_offset, .tt_agree,
    .main_locked (1'b1), .sram_locked (1'b1),
    .clk_dp, .rst_dp,
    .frame_lock ('0), .time_locked, .sram_ready (1'b1),
    .beam_mute ('0), .beam_started, .local_slot (dp_time.slot),
    .crc_error ('0), .header_dropped ('0), .lock_lost ('0), .frame_dropped ('0),
    .range_event (ep_range_event), .read_late ('0),
    .ep_req_valid, .ep_req_data, .ep_rsp_valid, .ep_rsp_ready, .ep_rsp_data,
    .ep_report_valid, .ep_report_ready, .ep_report_data,
    .clk_tx, .rst_tx, .tx_rotated (tx_rotate), .tt_disagree, .tt_realigned
  );

  ephemeris #(.SLOT_SAMPLES(SLOT)) evaluator (
    .clk_dp, .rst_dp, .dp_time, .dp_phase, .realign, .sram_ready (1'b1),
    .req_valid (ep_req_valid), .req_data (ep_req_data),
    .rsp_valid (ep_rsp_valid), .rsp_ready (ep_rsp_ready), .rsp_data (ep_rsp_data),
    .report_valid (ep_report_valid), .report_ready (ep_report_ready), .report_data (ep_report_data),
    .started (beam_started), .range_event (ep_range_event),
    .ev_valid, .ev_time, .ev_read, .ev_mu, .ev_phase, .ev_start, .ev_run, .ev_range_ok
  );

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

  task automatic wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  task automatic wait_decision(input int beam, output logic [15:0] decision, output logic [23:0] slot);
    logic [15:0] pending, low, high;
    real         stop;
    stop = $realtime + 3.0 * SLOT_NS;
    pending = '0;
    while (!pending[beam] && $realtime < stop) bus_read(12'h007, pending);
    check(pending[beam], $sformatf("no decision report for beam %0d", beam));
    bus_read(12'h040 + 12'(4 * beam), decision);
    bus_read(12'h041 + 12'(4 * beam), low);
    bus_read(12'h042 + 12'(4 * beam), high);
    slot = {high[7:0], low};
  endtask

  // TESTS
  // The window comes from the interface specification's commit rule, in
  // samples from RDY to the marker edge of the commit's slot.
  real accept_lead = EVAL_LEAD + 4;
  real refuse_lead = EVAL_LEAD;

  initial begin
    real shifts [$];
    real latency;
    int  beam;

    if ($value$plusargs("accept_lead=%f", accept_lead)) ;
    if ($value$plusargs("refuse_lead=%f", refuse_lead)) ;
    $display("rule: accepted with RDY %0.2f samples or more before the marker edge, refused below %0.2f",
             accept_lead, refuse_lead);

    // marker edge against the clocks, in steps of half a datapath cycle
    for (int k = 0; k < 6; k++) shifts.push_back(k * 4 * TICK_NS + 0.37);
    latency = 211.0;
    beam = 0;

    foreach (shifts[p]) begin
      real lag, least_accepted, most_refused;
      real base;

      rst_tx = 1; rst_dp = 1; rst_ctl = 1;
      base = $ceil(($realtime + 5000.0) / SAMPLE_NS) * SAMPLE_NS + shifts[p];
      marker_base  = base;
      first_tag    = 24'h000100;
      marker_count = 40;
      #(300.0);
      @(posedge clk_tx) rst_tx <= 0;
      @(posedge clk_dp) rst_dp <= 0;
      @(posedge clk_ctl) rst_ctl <= 0;

      wait_until(base + 3.5 * SLOT_NS);
      check(time_locked, $sformatf("position %0d: time base not locked", p));
      lag = (dp_boundary_ns[24'h000103] - marker_of(24'h000103)) / SAMPLE_NS;
      least_accepted = 1.0e9;
      most_refused = -1.0e9;

      for (int lead = 28; lead <= 36; lead++) begin
        logic [23:0] target, decided;
        logic [15:0] decision;
        real         edge_ns, rdy_lead;
        target = dp_time.slot + 2;
        bus_write(12'h030, target[15:0]);
        bus_write(12'h031, {8'b0, target[23:16]});
        edge_ns = marker_of(target);
        wait_until(edge_ns - lead * SAMPLE_NS - latency);
        bus_write(12'h032, 16'(1 << beam));
        latency  = last_rdy_rise - last_fall;
        rdy_lead = (edge_ns - last_rdy_rise) / SAMPLE_NS;
        wait_decision(beam, decision, decided);
        check(decided == target && decision[15] && decision[1:0] inside {2'd1, 2'd2},
              $sformatf("position %0d: report %04h for slot %06h after a commit for %06h", p, decision, decided, target));
        if (decision[1:0] == 2'd1 && rdy_lead < least_accepted) least_accepted = rdy_lead;
        if (decision[1:0] == 2'd2 && rdy_lead > most_refused)   most_refused   = rdy_lead;
        if (rdy_lead >= accept_lead)
          check(decision[1:0] == 2'd1, $sformatf("position %0d: RDY %0.2f samples before the marker edge, refused",
                                                 p, rdy_lead));
        if (rdy_lead < refuse_lead)
          check(decision[1:0] == 2'd2, $sformatf("position %0d: RDY %0.2f samples before the marker edge, accepted",
                                                 p, rdy_lead));
        beam = (beam + 1) % 8;
      end
      $display("position %0d: datapath boundary %0.2f samples after the marker edge, accepted down to %0.2f, refused from %0.2f samples before it",
               p, lag, least_accepted, most_refused);
    end

    if (errors == 0) $display("PASS tb_commit_window");
    else             $display("FAIL tb_commit_window: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL tb_commit_window: time-out");
    $finish;
  end

endmodule
