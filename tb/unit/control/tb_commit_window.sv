// Commit deadline of the register block and evaluator, judged from the marker edge on the time-tag line.
`timescale 1ns / 1fs

module tb_commit_window;

  import narni_pkg::*;

  localparam int  SLOT      = 480;
  localparam real TICK_NS   = 1000.0 / 737.28;
  localparam real SAMPLE_NS = 1000.0 / 30.72;
  localparam real BIT_NS    = SAMPLE_NS / 16.0;
  localparam real SLOT_NS   = SLOT * SAMPLE_NS;

  // CLOCKS, from one 737.28 MHz tick train
  // clk_tx rises on ticks 3 + 6m, clk_dp on 4 + 8i and clk_ctl on 6 + 12j,
  // the last two later by dp_shift and ctl_shift. The shifts only grow, and
  // only while every domain is in reset, so no edge is ever taken back.
  logic clk_ctl = 0, clk_dp = 0, clk_tx = 0;
  int   tick = 0;
  real  dp_shift = 0.0, ctl_shift = 0.0;

  // Every edge is timed from zero, because a delay of TICK_NS rounded to the
  // femtosecond every tick would drift 0.14 ns a millisecond from the marker.
  initial forever begin
    #(real'(tick + 1) * TICK_NS - $realtime);
    tick++;
    if (tick % 3 == 0) clk_tx = ~clk_tx;
  end

  initial begin
    longint n = 1;
    forever begin
      #(real'(n) * 4.0 * TICK_NS + dp_shift - $realtime);
      clk_dp = n[0];
      n++;
    end
  end

  initial begin
    longint n = 1;
    forever begin
      #(real'(n) * 6.0 * TICK_NS + ctl_shift - $realtime);
      clk_ctl = n[0];
      n++;
    end
  end

  // the least shift at or after the present one that equals target modulo period
  function automatic real later_shift(real shift, real target, real period);
    return shift + (target - shift - period * $floor((target - shift) / period));
  endfunction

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

  // starts of the clk_tx cycle of TX (s, 0) phase 0 and of the clk_dp cycle
  // that shows phase 0 of (s, 0)
  real tx_boundary_ns [int], dp_boundary_ns [int];

  always @(posedge clk_tx)
    if (tx_locked && tx_time.index == '0 && tx_phase == 2'd0) tx_boundary_ns[int'(tx_time.slot)] = $realtime - 6 * TICK_NS;

  always @(posedge clk_dp)
    if (time_locked && dp_boundary) dp_boundary_ns[int'(dp_time.slot)] = $realtime - 8 * TICK_NS;

  // WORD CROSSING ROUTE
  // The time word's request may reach the first synchronizer stage up to one
  // clk_dp period after it toggles. With late_word set, that stage holds its
  // value through the first clk_dp edge after every toggle, as a request
  // that arrives just after that edge would.
  bit         late_word = 0;
  logic [1:0] held_chain;

  always @(timing.u_word.request)
    if (late_word) begin
      held_chain = timing.u_word.req_chain;
      force timing.u_word.req_chain = held_chain;
      @(posedge clk_dp);
      #0.001;
      release timing.u_word.req_chain;
    end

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

  // Commit arrivals at the evaluator, by the clk_dp cycle in which
  // ep_req_valid is set.
  longint arrival_sample;
  int     arrival_phase;
  bit     arrival_seen = 0;

  always @(posedge clk_dp)
    if (ep_req_valid && ep_req_data[42:41] == 2'd3) begin
      arrival_sample = longint'(dp_time.slot) * SLOT + longint'(dp_time.index);
      arrival_phase  = int'(dp_phase);
      arrival_seen   = 1;
    end

  ephemeris #(.SLOT_SAMPLES(SLOT)) evaluator (
    .clk_dp, .rst_dp, .dp_time, .dp_phase, .realign, .time_locked, .sram_ready (1'b1),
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
  // evaluator's deadline and its derived window, against the marker edge and
  // against the datapath copy of the slot boundary, are checked as well.
  real accept_lead        = EVAL_LEAD + 4;
  real refuse_lead        = EVAL_LEAD;
  real marker_accept_lead = EVAL_LEAD + 3.42;
  real marker_refuse_lead = EVAL_LEAD + 0.84;
  real copy_accept_lead   = EVAL_LEAD + 5.67;
  real copy_refuse_lead   = EVAL_LEAD + 4.51;
  real lag_low            = 2.25;          // derived marker lag, samples
  real lag_high           = 3.667;
  real latency            = 211.0;
  int  beam               = 0;
  real copy_accepted = 1.0e9, copy_refused = -1.0e9;
  int  deadline_offset;                    // clk_dp cycles from the deadline to the last commit's arrival

  // The commit write for a slot is started about `lead` samples plus the
  // last write's latency ahead of the slot's marker edge.
  task automatic commit_at(input string where, input real lead, output real rdy_lead, output logic [1:0] outcome);
    logic [23:0] target, decided;
    logic [15:0] decision;
    real         edge_ns, rdy_ns, copy_lead;
    longint      n, deadline;

    n = longint'($ceil(($realtime + 1000.0 + lead * SAMPLE_NS + latency - marker_base) / SLOT_NS));
    target = first_tag + 24'(n);
    bus_write(12'h030, target[15:0]);
    bus_write(12'h031, {8'b0, target[23:16]});
    edge_ns = marker_of(target);
    wait_until(edge_ns - lead * SAMPLE_NS - latency);
    arrival_seen = 0;
    bus_write(12'h032, 16'(1 << beam));
    latency  = last_rdy_rise - last_fall;
    rdy_ns   = last_rdy_rise;
    rdy_lead = (edge_ns - rdy_ns) / SAMPLE_NS;

    // deadline: the request reaches the evaluator by phase 1 of (s, 0) - P - 9
    check(arrival_seen, $sformatf("%s: commit for %06h never reached the evaluator", where, target));
    deadline = longint'(target) * SLOT - EVAL_LEAD - 9;
    deadline_offset = 3 * int'(arrival_sample - deadline) + arrival_phase - 1;

    wait_decision(beam, decision, decided);
    check(decided == target && decision[15] && decision[1:0] inside {2'd1, 2'd2},
          $sformatf("%s: report %04h for slot %06h after a commit for %06h", where, decision, decided, target));
    outcome = decision[1:0];
    if (deadline_offset <= 0)
      check(outcome == 2'd1, $sformatf("%s: commit arriving at the deadline - %0d cycles refused", where, -deadline_offset));
    else
      check(outcome == 2'd2, $sformatf("%s: commit arriving at the deadline + %0d cycles accepted", where, deadline_offset));
    if (rdy_lead >= accept_lead)
      check(outcome == 2'd1, $sformatf("%s: RDY %0.2f samples before the marker edge, refused", where, rdy_lead));
    if (rdy_lead < refuse_lead)
      check(outcome == 2'd2, $sformatf("%s: RDY %0.2f samples before the marker edge, accepted", where, rdy_lead));
    if (rdy_lead >= marker_accept_lead)
      check(outcome == 2'd1, $sformatf("%s: refused with RDY %0.2f samples before the marker edge, inside the derived acceptance",
                                       where, rdy_lead));
    if (rdy_lead < marker_refuse_lead)
      check(outcome == 2'd2, $sformatf("%s: accepted with RDY %0.2f samples before the marker edge, inside the derived refusal",
                                       where, rdy_lead));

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
    if (detail)
      $display("%s: commit for %06h arriving at the deadline %0s%0d cycles, RDY %0.2f samples before the marker edge, %s",
               where, target, deadline_offset < 0 ? "- " : "+ ", deadline_offset < 0 ? -deadline_offset : deadline_offset,
               rdy_lead, outcome_name(outcome));
    beam = (beam + 1) % 8;
  endtask

  // MARKER POSITIONS
  // Six steps of half a datapath cycle with TT_CONTROL[1:0] at 0, then for
  // every TT_CONTROL[1:0] two edges for each of the 16 line samples of a
  // sample period. An edge just after the line sample before and an edge just
  // before the line sample itself are both seen at that sample, so they are
  // the earliest and latest edges that give one boundary. Last come the two
  // ends of the marker lag, each with two clk_ctl phases.
  localparam int CLOCK_POSITIONS = 6;
  localparam int EDGE_POSITIONS  = 32;

  typedef enum int {CLOCK_STEP, EDGE_STEP, LAG_END} kind_t;

  kind_t      position_kind   [$];
  real        position_shift  [$];
  logic [1:0] position_offset [$];
  int         position_end    [$];         // 0 low end, 1 high end
  int         position_ctl    [$];         // clk_ctl phase of an end

  bit extremes_only = 0;

  initial begin
    extremes_only = $test$plusargs("extremes_only");
    if (!extremes_only) begin
      for (int k = 0; k < CLOCK_POSITIONS; k++) begin
        position_kind.push_back(CLOCK_STEP);
        position_shift.push_back(k * 4 * TICK_NS + 0.37);
        position_offset.push_back(2'd0);
        position_end.push_back(0);
        position_ctl.push_back(0);
      end
      for (int offset = 0; offset < 4; offset++)
        for (int i = 0; i < EDGE_POSITIONS / 2; i++) begin
          // line samples fall 0.45 + 1.5 i ticks into a sample period
          for (int side = 0; side < 2; side++) begin
            position_kind.push_back(EDGE_STEP);
            position_shift.push_back(side == 0 ? (0.45 + 1.5 * i) * TICK_NS + 0.05 : (0.45 + 1.5 * (i + 1)) * TICK_NS - 0.05);
            position_offset.push_back(2'(offset));
            position_end.push_back(0);
            position_ctl.push_back(0);
          end
        end
    end
    for (int lag_end = 0; lag_end < 2; lag_end++)
      for (int phase = 0; phase < 2; phase++) begin
        position_kind.push_back(LAG_END);
        position_shift.push_back(0.0);
        position_offset.push_back(lag_end == 0 ? 2'd0 : 2'd3);
        position_end.push_back(lag_end);
        position_ctl.push_back(phase);
      end
  end

  // ENDS OF THE MARKER LAG
  // Low end: TT_CONTROL[1:0] at 0, the edge on the last line sample of its
  // group, the group shown at the very instant of that sample, and the time
  // word taken at a clk_dp edge just after its request toggles. High end:
  // TT_CONTROL[1:0] at 3, the edge just after the first line sample of its
  // group, the group shown five bit times after its last sample, and the
  // word taken two clk_dp edges later, the first of them just before the
  // toggle. Each end runs with clk_ctl edges 2 and 6 ticks after the clk_dp
  // edge of one phase, which between them let a commit reach the evaluator
  // in every clk_dp cycle.
  bit no_late_word = 0;

  task automatic place_end(input int lag_end, input int ctl_phase, output real base);
    longint m;
    real    group_ns, toggle_ns, taken_ns;

    m        = longint'($ceil((($realtime + 5000.0) / TICK_NS - 3.0) / 6.0));
    group_ns = real'(3 + 6 * m) * TICK_NS;
    if (lag_end == 0) begin
      sample_skew = 1.0;
      base        = group_ns - 0.001;
      toggle_ns   = group_ns + 5.0 * 6.0 * TICK_NS;
      taken_ns    = toggle_ns + 0.01;
      late_word   = 0;
    end else begin
      sample_skew = -4.0;
      base        = group_ns - 8.0 * BIT_NS + 0.001;
      toggle_ns   = group_ns + 6.0 * 6.0 * TICK_NS;
      taken_ns    = toggle_ns + 8.0 * TICK_NS - 0.01;
      late_word   = !no_late_word;
    end
    dp_shift  = later_shift(dp_shift, taken_ns - 4.0 * TICK_NS, 8.0 * TICK_NS);

    // clk_ctl edges 2 or 6 ticks after an edge of one clk_dp phase, fixed by
    // the edge that takes the word
    ctl_shift = later_shift(ctl_shift, taken_ns + (2.0 + 4.0 * ctl_phase - 6.0) * TICK_NS, 12.0 * TICK_NS);
  endtask

  // outcomes at each position, and over each TT_CONTROL[1:0]
  real least_accepted [int], most_refused [int], nearest_accept [int], nearest_refuse [int];
  real lag_low_seen [4], lag_high_seen [4], group_accepted [4], group_refused [4];
  real group_accept_low [4], group_accept_high [4], group_refuse_low [4], group_refuse_high [4];
  real lag_least = 1.0e9, lag_most = -1.0e9;

  // commits one cycle before, at and after the deadline at each end
  bit  end_seen [2][3];
  real end_lead [2][3];
  logic [1:0] end_outcome [2][3];

  bit detail = 0;

  function automatic string samples(real value);
    return (value > 1.0e8 || value < -1.0e8) ? "none" : $sformatf("%0.2f", value);
  endfunction

  function automatic string outcome_name(logic [1:0] outcome);
    string name;
    case (outcome)
      2'd1:    name = "accepted";
      2'd2:    name = "refused";
      default: name = "no report";
    endcase
    return name;
  endfunction

  function automatic string end_name(int lag_end);
    string name;
    name = lag_end == 0 ? "low" : "high";
    return name;
  endfunction

  initial begin
    detail       = $test$plusargs("detail");
    no_late_word = $test$plusargs("no_late_word");
    if ($value$plusargs("accept_lead=%f", accept_lead)) ;
    if ($value$plusargs("refuse_lead=%f", refuse_lead)) ;
    if ($value$plusargs("marker_accept_lead=%f", marker_accept_lead)) ;
    if ($value$plusargs("marker_refuse_lead=%f", marker_refuse_lead)) ;
    if ($value$plusargs("copy_accept_lead=%f", copy_accept_lead)) ;
    if ($value$plusargs("copy_refuse_lead=%f", copy_refuse_lead)) ;
    if ($value$plusargs("lag_low=%f", lag_low)) ;
    if ($value$plusargs("lag_high=%f", lag_high)) ;
    $display("rule: accepted with RDY %0.2f samples or more before the marker edge, refused below %0.2f",
             accept_lead, refuse_lead);
    $display("evaluator: accepted with RDY %0.2f samples or more before the marker edge, refused below %0.2f",
             marker_accept_lead, marker_refuse_lead);
    $display("evaluator: accepted with RDY %0.2f samples or more before the datapath boundary, refused below %0.2f",
             copy_accept_lead, copy_refuse_lead);
    #1;
    foreach (lag_low_seen[g]) begin
      lag_low_seen[g] = 1.0e9;      lag_high_seen[g] = -1.0e9;
      group_accepted[g] = 1.0e9;    group_refused[g] = -1.0e9;
      group_accept_low[g] = 1.0e9;  group_accept_high[g] = -1.0e9;
      group_refuse_low[g] = 1.0e9;  group_refuse_high[g] = -1.0e9;
    end

    foreach (position_shift[p]) begin
      string       where;
      real         lag, base, rdy_lead, to_tx, to_copy;
      logic [1:0]  outcome;
      logic [15:0] control;
      logic [23:0] probe_slot;

      if (position_kind[p] == LAG_END)
        where = $sformatf("%s end, clk_ctl phase %0d", end_name(position_end[p]), position_ctl[p]);
      else
        where = $sformatf("position %0d", p);
      least_accepted[p] = 1.0e9;
      most_refused[p]   = -1.0e9;
      nearest_accept[p] = 1.0e9;
      nearest_refuse[p] = -1.0e9;

      // reset under a new marker timeline
      rst_tx = 1; rst_dp = 1; rst_ctl = 1;
      dp_boundary_ns.delete();
      tx_boundary_ns.delete();
      if (position_kind[p] == LAG_END) begin
        place_end(position_end[p], position_ctl[p], base);
      end else begin
        sample_skew = 0.3;
        late_word   = 0;
        base = $ceil(($realtime + 5000.0) / SAMPLE_NS) * SAMPLE_NS + position_shift[p];
      end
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
      check(dp_boundary_ns.exists(int'(probe_slot)) && tx_boundary_ns.exists(int'(probe_slot)),
            $sformatf("%s: no boundary of slot %06h", where, probe_slot));
      lag     = dp_boundary_ns.exists(int'(probe_slot)) ?
                (dp_boundary_ns[int'(probe_slot)] - marker_of(probe_slot)) / SAMPLE_NS : 0.0;
      to_tx   = tx_boundary_ns.exists(int'(probe_slot)) ?
                (tx_boundary_ns[int'(probe_slot)] - marker_of(probe_slot)) / BIT_NS : 0.0;
      to_copy = dp_boundary_ns.exists(int'(probe_slot)) && tx_boundary_ns.exists(int'(probe_slot)) ?
                dp_boundary_ns[int'(probe_slot)] - tx_boundary_ns[int'(probe_slot)] : 0.0;
      if (lag < lag_least) lag_least = lag;
      if (lag > lag_most)  lag_most  = lag;

      // sweep of whole samples, at the clock positions
      if (position_kind[p] == CLOCK_STEP)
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
        if (position_kind[p] == LAG_END && deadline_offset >= -1 && deadline_offset <= 1 &&
            !end_seen[position_end[p]][deadline_offset + 1]) begin
          end_seen[position_end[p]][deadline_offset + 1]    = 1;
          end_lead[position_end[p]][deadline_offset + 1]    = rdy_lead;
          end_outcome[position_end[p]][deadline_offset + 1] = outcome;
        end
      end
      check(nearest_accept[p] < accept_lead + 0.5,
            $sformatf("%s: no commit with RDY within half a sample above %0.2f samples", where, accept_lead));
      check(nearest_refuse[p] >= refuse_lead - 0.5,
            $sformatf("%s: no commit with RDY within half a sample below %0.2f samples", where, refuse_lead));

      if (position_kind[p] == CLOCK_STEP) begin
        $display("%s: datapath boundary %0.2f samples after the marker edge, accepted down to %s, refused from %s samples before it, limit probes at %s and %s",
                 where, lag, samples(least_accepted[p]), samples(most_refused[p]), samples(nearest_accept[p]),
                 samples(nearest_refuse[p]));
      end else if (position_kind[p] == LAG_END) begin
        $display("%s: TX boundary %0.2f bit times after the marker edge, datapath boundary %0.2f ns after it, lag %0.3f samples, accepted down to %s, refused from %s samples before the edge",
                 where, to_tx, to_copy, lag, samples(least_accepted[p]), samples(most_refused[p]));
      end else begin
        int g;
        g = position_offset[p];
        if (lag < lag_low_seen[g])                   lag_low_seen[g] = lag;
        if (lag > lag_high_seen[g])                  lag_high_seen[g] = lag;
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

    if (!extremes_only)
      for (int g = 0; g < 4; g++)
        $display("offset %0d, %0d edge positions: datapath boundary %0.2f to %0.2f samples after the marker edge, accepted down to %s, refused from %s samples before it, limit probes at %s to %s and %s to %s",
                 g, EDGE_POSITIONS, lag_low_seen[g], lag_high_seen[g], samples(group_accepted[g]), samples(group_refused[g]),
                 samples(group_accept_low[g]), samples(group_accept_high[g]), samples(group_refuse_low[g]),
                 samples(group_refuse_high[g]));

    $display("datapath boundary: accepted with RDY down to %s samples before it, refused from %s",
             samples(copy_accepted), samples(copy_refused));

    // deadline commits at each end
    for (int e = 0; e < 2; e++)
      for (int d = -1; d <= 1; d++) begin
        string name, step;
        step = d < 0 ? "one cycle before" : d == 0 ? "at" : "one cycle after";
        name = $sformatf("%s end, commit %s the deadline", end_name(e), step);
        check(end_seen[e][d + 1], $sformatf("%s: no such commit", name));
        if (end_seen[e][d + 1])
          $display("%s: %s with RDY %0.2f samples before the marker edge", name,
                   outcome_name(end_outcome[e][d + 1]), end_lead[e][d + 1]);
      end

    // The ends are limits that an edge approaches and never reaches, so the
    // lags reached must come within 0.005 samples (0.16 ns) of them.
    $display("marker lag reached: %0.3f to %0.3f samples, derived %0.3f to %0.3f", lag_least, lag_most, lag_low, lag_high);
    check(lag_least <= lag_low + 0.005 && lag_most >= lag_high - 0.005,
          $sformatf("marker lag reached %0.3f to %0.3f samples does not cover the derived %0.3f to %0.3f",
                    lag_least, lag_most, lag_low, lag_high));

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
