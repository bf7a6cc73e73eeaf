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

  // Each tick is timed from zero, because a delay of TICK_NS rounded to the
  // femtosecond every tick would drift 0.14 ns a millisecond from the marker.
  initial forever begin
    #(real'(tick + 1) * TICK_NS - $realtime);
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
  // The rule is the specification's commit rule, in samples from the rise of
  // RDY to the marker edge of the commit's slot at the time-tag pin. The
  // evaluator's own window, derived against the datapath copy of the slot
  // boundary, is checked as well.
  real accept_lead = EVAL_LEAD + 4;
  real refuse_lead = EVAL_LEAD;
  real copy_accept_lead = EVAL_LEAD + 5.67;
  real copy_refuse_lead = EVAL_LEAD + 4.51;
  real latency     = 211.0;
  int  beam        = 0;
  real copy_accepted = 1.0e9, copy_refused = -1.0e9;

  // The commit write for a slot is started about `lead` samples plus the
  // last write's latency ahead of the slot's marker edge.
  task automatic commit_at(input string where, input real lead, output real rdy_lead, output logic [1:0] outcome);
    logic [23:0] target, decided;
    logic [15:0] decision;
    real         edge_ns, rdy_ns, copy_lead;
    longint      n;

    n = longint'($ceil(($realtime + 1000.0 + lead * SAMPLE_NS + latency - marker_base) / SLOT_NS));
    target = first_tag + 24'(n);
    bus_write(12'h030, target[15:0]);
    bus_write(12'h031, {8'b0, target[23:16]});
    edge_ns = marker_of(target);
    wait_until(edge_ns - lead * SAMPLE_NS - latency);
    bus_write(12'h032, 16'(1 << beam));
    latency  = last_rdy_rise - last_fall;
    rdy_ns   = last_rdy_rise;
    rdy_lead = (edge_ns - rdy_ns) / SAMPLE_NS;

    wait_decision(beam, decision, decided);
    check(decided == target && decision[15] && decision[1:0] inside {2'd1, 2'd2},
          $sformatf("%s: report %04h for slot %06h after a commit for %06h", where, decision, decided, target));
    outcome = decision[1:0];
    if (rdy_lead >= accept_lead)
      check(outcome == 2'd1, $sformatf("%s: RDY %0.2f samples before the marker edge, refused", where, rdy_lead));
    if (rdy_lead < refuse_lead)
      check(outcome == 2'd2, $sformatf("%s: RDY %0.2f samples before the marker edge, accepted", where, rdy_lead));

    // against the datapath copy of the boundary
    wait_until(edge_ns + 8.0 * SAMPLE_NS);
    check(dp_boundary_ns.exists(int'(target)), $sformatf("%s: no datapath boundary of slot %06h", where, target));
    copy_lead = dp_boundary_ns.exists(int'(target)) ? (dp_boundary_ns[int'(target)] - rdy_ns) / SAMPLE_NS : 0.0;
    if (outcome == 2'd1 && copy_lead < copy_accepted) copy_accepted = copy_lead;
    if (outcome == 2'd2 && copy_lead > copy_refused)  copy_refused  = copy_lead;
    if (copy_lead >= copy_accept_lead)
      check(outcome == 2'd1, $sformatf("%s: RDY %0.2f samples before the datapath boundary, refused", where, copy_lead));
    if (copy_lead < copy_refuse_lead)
      check(outcome == 2'd2, $sformatf("%s: RDY %0.2f samples before the datapath boundary, accepted", where, copy_lead));
    beam = (beam + 1) % 8;
  endtask

  // Marker positions: six steps of half a datapath cycle with TT_CONTROL[1:0]
  // at 0, then for every TT_CONTROL[1:0] two edges for each of the 16 line
  // samples of a sample period. An edge just after the line sample before and
  // an edge just before the line sample itself are both seen at that sample,
  // so they are the earliest and latest edges that give one boundary.
  localparam int CLOCK_POSITIONS = 6;
  localparam int EDGE_POSITIONS  = 32;

  real        position_shift  [$];
  logic [1:0] position_offset [$];

  initial begin
    for (int k = 0; k < CLOCK_POSITIONS; k++) begin
      position_shift.push_back(k * 4 * TICK_NS + 0.37);
      position_offset.push_back(2'd0);
    end
    for (int offset = 0; offset < 4; offset++)
      for (int i = 0; i < EDGE_POSITIONS / 2; i++) begin
        // line samples fall 0.45 + 1.5 i ticks into a sample period
        position_shift.push_back((0.45 + 1.5 * i) * TICK_NS + 0.05);
        position_shift.push_back((0.45 + 1.5 * (i + 1)) * TICK_NS - 0.05);
        position_offset.push_back(2'(offset));
        position_offset.push_back(2'(offset));
      end
  end

  // outcomes at each position, and over each TT_CONTROL[1:0]
  real least_accepted [int], most_refused [int], nearest_accept [int], nearest_refuse [int];
  real lag_low [4], lag_high [4], group_accepted [4], group_refused [4];
  real group_accept_low [4], group_accept_high [4], group_refuse_low [4], group_refuse_high [4];

  bit detail = 0;

  function automatic string samples(real value);
    return (value > 1.0e8 || value < -1.0e8) ? "none" : $sformatf("%0.2f", value);
  endfunction

  initial begin
    detail = $test$plusargs("detail");
    if ($value$plusargs("accept_lead=%f", accept_lead)) ;
    if ($value$plusargs("refuse_lead=%f", refuse_lead)) ;
    if ($value$plusargs("copy_accept_lead=%f", copy_accept_lead)) ;
    if ($value$plusargs("copy_refuse_lead=%f", copy_refuse_lead)) ;
    $display("rule: accepted with RDY %0.2f samples or more before the marker edge, refused below %0.2f",
             accept_lead, refuse_lead);
    $display("evaluator: accepted with RDY %0.2f samples or more before the datapath boundary, refused below %0.2f",
             copy_accept_lead, copy_refuse_lead);
    #1;
    foreach (lag_low[g]) begin
      lag_low[g] = 1.0e9;           lag_high[g] = -1.0e9;
      group_accepted[g] = 1.0e9;    group_refused[g] = -1.0e9;
      group_accept_low[g] = 1.0e9;  group_accept_high[g] = -1.0e9;
      group_refuse_low[g] = 1.0e9;  group_refuse_high[g] = -1.0e9;
    end

    foreach (position_shift[p]) begin
      string       where;
      real         lag, base, rdy_lead;
      logic [1:0]  outcome;
      logic [15:0] control;
      logic [23:0] probe_slot;

      where = $sformatf("position %0d", p);
      least_accepted[p] = 1.0e9;
      most_refused[p]   = -1.0e9;
      nearest_accept[p] = 1.0e9;
      nearest_refuse[p] = -1.0e9;

      // reset under a new marker timeline
      rst_tx = 1; rst_dp = 1; rst_ctl = 1;
      dp_boundary_ns.delete();
      base = $ceil(($realtime + 5000.0) / SAMPLE_NS) * SAMPLE_NS + position_shift[p];
      marker_base  = base;
      first_tag    = 24'h000100;
      marker_count = 1_000_000;
      #(300.0);
      @(posedge clk_tx) rst_tx <= 0;
      @(posedge clk_dp) rst_dp <= 0;
      @(posedge clk_ctl) rst_ctl <= 0;
      bus_write(12'h006, 16'h0030 | 16'(position_offset[p]));
      bus_read(12'h006, control);
      check(control == (16'h0030 | 16'(position_offset[p])), $sformatf("%s: TT_CONTROL reads %04h", where, control));

      wait_until(base + 3.5 * SLOT_NS);
      check(time_locked, $sformatf("%s: time base not locked", where));
      probe_slot = 24'h000103;
      check(dp_boundary_ns.exists(int'(probe_slot)), $sformatf("%s: no datapath boundary of slot %06h", where, probe_slot));
      lag = dp_boundary_ns.exists(int'(probe_slot)) ?
            (dp_boundary_ns[int'(probe_slot)] - marker_of(probe_slot)) / SAMPLE_NS : 0.0;

      // sweep of whole samples, at the clock positions
      if (p < CLOCK_POSITIONS)
        for (int lead = 28; lead <= 36; lead++) begin
          commit_at(where, lead, rdy_lead, outcome);
          if (outcome == 2'd1 && rdy_lead < least_accepted[p]) least_accepted[p] = rdy_lead;
          if (outcome == 2'd2 && rdy_lead > most_refused[p])   most_refused[p]   = rdy_lead;
        end

      // Probes in quarter samples from 0.75 samples inside the refusal limit
      // to 0.75 outside the acceptance limit. RDY rises on clk_ctl, every half
      // sample, so at least one lands within half a sample outside each limit.
      for (real lead = refuse_lead - 0.75; lead < accept_lead + 0.8; lead += 0.25) begin
        commit_at(where, lead, rdy_lead, outcome);
        if (outcome == 2'd1 && rdy_lead < least_accepted[p]) least_accepted[p] = rdy_lead;
        if (outcome == 2'd2 && rdy_lead > most_refused[p])   most_refused[p]   = rdy_lead;
        if (rdy_lead >= accept_lead && rdy_lead < nearest_accept[p]) nearest_accept[p] = rdy_lead;
        if (rdy_lead < refuse_lead && rdy_lead > nearest_refuse[p])  nearest_refuse[p] = rdy_lead;
      end
      check(nearest_accept[p] < accept_lead + 0.5,
            $sformatf("%s: no commit with RDY within half a sample above %0.2f samples", where, accept_lead));
      check(nearest_refuse[p] >= refuse_lead - 0.5,
            $sformatf("%s: no commit with RDY within half a sample below %0.2f samples", where, refuse_lead));

      if (p < CLOCK_POSITIONS) begin
        $display("%s: datapath boundary %0.2f samples after the marker edge, accepted down to %s, refused from %s samples before it, limit probes at %s and %s",
                 where, lag, samples(least_accepted[p]), samples(most_refused[p]), samples(nearest_accept[p]),
                 samples(nearest_refuse[p]));
      end else begin
        int g;
        g = position_offset[p];
        if (lag < lag_low[g])                        lag_low[g] = lag;
        if (lag > lag_high[g])                       lag_high[g] = lag;
        if (least_accepted[p] < group_accepted[g])   group_accepted[g] = least_accepted[p];
        if (most_refused[p] > group_refused[g])      group_refused[g] = most_refused[p];
        if (nearest_accept[p] < group_accept_low[g]) group_accept_low[g] = nearest_accept[p];
        if (nearest_accept[p] > group_accept_high[g]) group_accept_high[g] = nearest_accept[p];
        if (nearest_refuse[p] < group_refuse_low[g]) group_refuse_low[g] = nearest_refuse[p];
        if (nearest_refuse[p] > group_refuse_high[g]) group_refuse_high[g] = nearest_refuse[p];
        if (detail)
          $display("%s: offset %0d, edge %0.2f ns into the sample, boundary %0.2f samples after it, accepted down to %s, refused from %s, limit probes at %s and %s",
                   where, g, position_shift[p], lag, samples(least_accepted[p]), samples(most_refused[p]),
                   samples(nearest_accept[p]), samples(nearest_refuse[p]));
      end
    end

    for (int g = 0; g < 4; g++)
      $display("offset %0d, %0d edge positions: datapath boundary %0.2f to %0.2f samples after the marker edge, accepted down to %s, refused from %s samples before it, limit probes at %s to %s and %s to %s",
               g, EDGE_POSITIONS, lag_low[g], lag_high[g], samples(group_accepted[g]), samples(group_refused[g]),
               samples(group_accept_low[g]), samples(group_accept_high[g]), samples(group_refuse_low[g]),
               samples(group_refuse_high[g]));

    $display("datapath boundary: accepted with RDY down to %s samples before it, refused from %s",
             samples(copy_accepted), samples(copy_refused));

    if (errors == 0) $display("PASS tb_commit_window");
    else             $display("FAIL tb_commit_window: %0d errors", errors);
    $finish;
  end

  initial begin
    #(400_000_000.0);
    $display("FAIL tb_commit_window: time-out");
    $finish;
  end

endmodule
