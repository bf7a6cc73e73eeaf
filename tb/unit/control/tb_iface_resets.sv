// Register reads and accesses around soft resets, with the clock and reset unit and the time base.
`timescale 1ns / 1fs

module tb_iface_resets;

  import narni_pkg::*;

  localparam int     SLOT          = 480;
  localparam longint SAMPLE_FS_NUM = 97_656_250;     // sample period = 97,656,250 / 3 fs
  localparam real    SAMPLE_NS     = 1000.0 / 30.72;
  localparam real    BIT_NS        = SAMPLE_NS / 16.0;
  localparam real    SLOT_NS       = SLOT * SAMPLE_NS;
  localparam real    CTL_NS        = 1000.0 / 61.44;
  localparam real    DP_NS         = 1000.0 / 92.16;

  // REFERENCE
  logic ref_clk = 0;

  initial
    for (longint k = 1; ; k++) begin
      #((k * SAMPLE_FS_NUM / 6 - (k - 1) * SAMPLE_FS_NUM / 6) * 1.0e-6);
      ref_clk = (k % 2 == 0);
    end

  // CLOCKS AND RESETS
  logic       rst_n = 0;
  logic       clk_dp, clk_ctl, clk_sram, clk_tx, tx_gear_rst;
  logic [1:0] clk_sram_fwd, eclk_tx, eclk_tx90;
  logic [1:0] rx_eclk_stop, rx_div_rst, rx_gear_rst, rx_clock_present, rst_rx;
  logic       main_locked, sram_locked, rst_dp, rst_sram, rst_tx, rst_ctl;
  logic [5:0] soft_reset;

  clock_reset clocks (
    .ref_clk, .rst_n, .clk_dp, .clk_ctl, .clk_sram, .clk_sram_fwd, .clk_tx, .eclk_tx, .eclk_tx90,
    .tx_gear_rst, .clk_rx ('0), .rx_eclk_stop, .rx_div_rst, .rx_gear_rst, .soft_reset, .main_locked,
    .sram_locked, .rx_clock_present, .rst_rx, .rst_dp, .rst_sram, .rst_tx, .rst_ctl
  );

  // TIME-TAG LINE, one marker a slot with tags counting up once markers_on is set
  logic        tt_in = 0;
  bit          markers_on = 0;
  real         marker_base = 40 * SAMPLE_NS + 4 * BIT_NS;
  logic [23:0] tag_base = 24'h0A0000;    // tag of marker 0
  bit          power_up = 0;

  task automatic wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // A run with +first_tag=<hex> is a power-up run, with markers from 30 us
  // and that tag on marker 0.
  initial begin
    if ($value$plusargs("first_tag=%h", tag_base)) begin
      power_up    = 1;
      markers_on  = 1;
      marker_base = 922 * SAMPLE_NS + 4 * BIT_NS;
    end
    for (longint n = 0; ; n++) begin
      logic [23:0] tag;
      real         edge_ns;
      edge_ns = marker_base + n * SLOT_NS;
      wait_until(edge_ns);
      tag = tag_base + 24'(n);
      if (markers_on) begin
        tt_in = 1;
        wait_until(edge_ns + 200.0);
        tt_in = 0;
        for (int i = 0; i < 24; i++) begin
          wait_until(edge_ns + 500.0 + 100.0 * i);
          tt_in = tag[23 - i];
        end
        wait_until(edge_ns + 2900.0);
        tt_in = 0;
      end
    end
  end

  // TIME BASE
  logic [3:0] tt_bits;
  time_t      tx_time, dp_time;
  logic [1:0] tx_phase, dp_phase;
  logic       tx_rotate, tx_locked, tt_disagree, tt_realigned;
  logic       dp_boundary, time_locked, realign;
  logic [1:0] tt_offset;
  logic [3:0] tt_agree;

  tt_io tag_input (.clk_tx, .eclk_tx (eclk_tx[0]), .gear_rst (tx_gear_rst), .pin_tt (tt_in), .tt_bits);

  time_base #(.SLOT_SAMPLES(SLOT)) timing (
    .clk_tx, .rst_tx, .tt_bits, .tx_time, .tx_phase, .tx_rotate, .tx_locked, .tt_disagree, .tt_realigned,
    .tt_offset, .tt_agree, .clk_dp, .rst_dp, .dp_time, .dp_phase, .dp_boundary, .locked (time_locked),
    .realign
  );

  // EVENT SOURCES, driven between datapath edges
  logic [1:0] crc_error = '0;
  logic [7:0] read_late = '0;

  // BUS PINS AND REGISTER BLOCK
  logic [11:0] bus_addr = '0;
  wire  [15:0] bus_data;
  logic [15:0] master_data = '0;
  logic        master_drive = 0;
  logic        bus_cs_n = 1, bus_rd_n = 1, bus_wr_n = 1;
  logic        bus_rdy, bus_int_n;
  logic [15:0] bus_data_out;
  logic        bus_data_oe;
  logic [42:0] ep_req_data;
  logic        ep_req_valid, ep_rsp_ready, ep_report_ready;
  logic        ep_rsp_valid, ep_report_valid, ep_range_event;
  logic [23:0] ep_rsp_data;
  logic [28:0] ep_report_data;
  logic [7:0]  beam_started;

  assign bus_data = master_drive ? master_data : 16'bz;
  assign bus_data = bus_data_oe ? bus_data_out : 16'bz;

  reg_bus #(.MARKER_OFFSET(2'd1)) registers (
    .clk_ctl, .rst_ctl,
    .bus_addr, .bus_data_in (bus_data), .bus_data_out, .bus_data_oe,
    .bus_cs_n, .bus_rd_n, .bus_wr_n, .bus_rdy, .bus_int_n,
    .soft_reset, .tt_offset, .tt_agree,
    .main_locked, .sram_locked,
    .clk_dp, .rst_dp,
    .frame_lock ('0), .time_locked, .sram_ready (1'b1),
    .beam_mute ('0), .beam_started, .local_slot (dp_time.slot),
    .crc_error, .header_dropped ('0), .lock_lost ('0), .frame_dropped ('0),
    .range_event (ep_range_event), .read_late,
    .ep_req_valid, .ep_req_data,
    .ep_rsp_valid, .ep_rsp_ready, .ep_rsp_data,
    .ep_report_valid, .ep_report_ready, .ep_report_data,
    .clk_tx, .rst_tx, .tx_rotated (tx_rotate), .tt_disagree, .tt_realigned
  );

  // EVALUATOR
  // Ports that share a name with a signal of the bench (the clock, the
  // reset and the time base) are connected by name.
  ephemeris #(.SLOT_SAMPLES(SLOT)) evaluator (
    .sram_ready (1'b1),
    .req_valid (ep_req_valid), .req_data (ep_req_data),
    .rsp_valid (ep_rsp_valid), .rsp_ready (ep_rsp_ready), .rsp_data (ep_rsp_data),
    .report_valid (ep_report_valid), .report_ready (ep_report_ready), .report_data (ep_report_data),
    .started (beam_started), .range_event (ep_range_event),
    .ev_valid (), .ev_time (), .ev_read (), .ev_mu (), .ev_phase (), .ev_start (), .ev_run (),
    .ev_range_ok (), .ev_valid_copy (), .ev_time_copy (),
    .*
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // BUS MASTER
  // Minimum timing. An access that gets no RDY within the time given is
  // abandoned, as a controller that times out would.
  real strobe_fall, rdy_rise, rdy_fall;

  task automatic bus_access(input logic [11:0] address, input bit write, input logic [15:0] data_in,
                            input real limit, output logic [15:0] data_out, output bit done);
    real stop;
    bus_addr     = address;
    master_data  = data_in;
    master_drive = write;
    bus_cs_n     = 0;
    bus_rd_n     = write;
    bus_wr_n     = !write;
    strobe_fall  = $realtime;
    stop = $realtime + limit;
    fork
      wait (bus_rdy === 1'b1);
      wait_until(stop);
    join_any
    disable fork;
    done     = bus_rdy === 1'b1;
    rdy_rise = $realtime;
    data_out = bus_data;
    bus_cs_n     = 1;
    bus_rd_n     = 1;
    bus_wr_n     = 1;
    master_drive = 0;
    if (done) begin
      wait (bus_rdy === 1'b0);
      rdy_fall = $realtime;
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [15:0] data);
    bit done;
    bus_access(address, 0, '0, 2000.0, data, done);
    check(done, $sformatf("read %03h got no RDY", address));
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [15:0] data);
    logic [15:0] unused;
    bit          done;
    bus_access(address, 1, data, 2000.0, unused, done);
    check(done, $sformatf("write %03h got no RDY", address));
  endtask

  task automatic read_slot(output logic [23:0] slot);
    logic [15:0] low, high;
    bus_read(12'h008, low);
    bus_read(12'h009, high);
    slot = {high[7:0], low};
  endtask

  // STATE_SLOT of beam 0, low word read again until it holds across the high word
  task automatic read_state_slot(output logic [23:0] slot);
    logic [15:0] low, high, again;
    bit          settled;
    settled = 0;
    bus_read(12'h300, low);
    for (int tries = 0; tries < 3 && !settled; tries++) begin
      bus_read(12'h301, high);
      bus_read(12'h300, again);
      settled = again === low;
      low = again;
    end
    check(settled, $sformatf("STATE_SLOT low word still changing after three reads, %04h", low));
    slot = {high[7:0], low};
  endtask

  // The latched slot changes P + 3 samples ahead of the output slot, so a
  // STATE_SLOT read between two LOCAL_SLOT reads gives either of them or
  // the slot after it.
  function automatic bit state_matches(input logic [23:0] state, input logic [23:0] first, input logic [23:0] last);
    return state === first || state === first + 24'd1 || state === last || state === last + 24'd1;
  endfunction

  task automatic read_counter(input int index, output logic [31:0] value);
    logic [15:0] low, high;
    bus_read(12'h010 + 12'(2 * index), low);
    bus_read(12'h011 + 12'(2 * index), high);
    value = {high, low};
  endtask

  // COMMITS
  // Every word of a page is written, D set to 100 + beam samples and the
  // other terms zero.
  task automatic write_page(input int beam);
    for (int term = 0; term < 8; term++)
      for (int word = 0; word < 4; word++)
        bus_write(12'h100 + 12'(32 * beam + 4 * term + word), (term == 0 && word == 2) ? 16'(100 + beam) : 16'h0000);
  endtask

  real commit_rdy;                      // RDY of the last COMMIT write

  task automatic commit(input logic [7:0] mask, input logic [23:0] slot);
    logic [15:0] refused;
    bus_write(12'h030, slot[15:0]);
    bus_write(12'h031, {8'b0, slot[23:16]});
    bus_write(12'h032, {8'b0, mask});
    commit_rdy = rdy_rise;
    bus_read(12'h033, refused);
    check(refused == 0, $sformatf("SHADOW_ERROR %04h after COMMIT %02h for slot %06h", refused, mask, slot));
  endtask

  // DECISION[b] and its slot, once DECISION_PENDING shows the report
  task automatic take_report(input int beam, input real limit, output logic [15:0] decision,
                             output logic [23:0] slot);
    logic [15:0] pending, low, high;
    real         stop;
    stop = $realtime + limit;
    do bus_read(12'h007, pending);
    while (!pending[beam] && $realtime < stop);
    check(pending[beam], $sformatf("no decision report for beam %0d within %0.1f us", beam, limit / 1000.0));
    bus_read(12'h040 + 12'(4 * beam), decision);
    bus_read(12'h041 + 12'(4 * beam), low);
    bus_read(12'h042 + 12'(4 * beam), high);
    slot = {high[7:0], low};
  endtask

  // DECISION_PENDING and BEAM_STARTED are read until the datapath copy of
  // the time base locks. A read that ends before the lock and shows a
  // report or a started beam is an error.
  real locked_at;

  always @(posedge time_locked) locked_at = $realtime;

  task automatic watch_until_locked(input string what, input real limit);
    logic [15:0] pending, started;
    logic [7:0]  early_reports, early_starts;
    real         first_report, first_start, stop;
    int          reads;
    stop          = $realtime + limit;
    early_reports = '0;
    early_starts  = '0;
    reads         = 0;
    while (time_locked !== 1'b1 && $realtime < stop) begin
      bus_read(12'h007, pending);
      if (pending[7:0] != 0 && time_locked !== 1'b1 && early_reports == 0) begin
        early_reports = pending[7:0];
        first_report  = rdy_rise;
      end
      bus_read(12'h00B, started);
      if (started[7:0] != 0 && time_locked !== 1'b1 && early_starts == 0) begin
        early_starts = started[7:0];
        first_start  = rdy_rise;
      end
      reads++;
    end
    check(time_locked === 1'b1, $sformatf("%s: time base not locked within %0.1f us", what, limit / 1000.0));
    $display("%s: %0d reads of DECISION_PENDING and BEAM_STARTED before the time base locked at %0.2f us",
             what, reads, locked_at / 1000.0);
    check(reads > 0, $sformatf("%s: no read before the time base locked", what));
    check(early_reports == 0, $sformatf("%s: decision report before the time base locked, beams %02h at %0.2f us and the lock at %0.2f us",
                                        what, early_reports, first_report / 1000.0, locked_at / 1000.0));
    check(early_starts == 0, $sformatf("%s: BEAM_STARTED %02h at %0.2f us, before the time base locked at %0.2f us",
                                       what, early_starts, first_start / 1000.0, locked_at / 1000.0));
  endtask

  // RESET MONITOR
  real dp_rise, dp_fall, ctl_rise, ctl_fall;
  real dp_request;                        // last soft request reaching the datapath domain

  always @(posedge rst_dp)  dp_rise  = $realtime;
  always @(negedge rst_dp)  dp_fall  = $realtime;
  always @(posedge rst_ctl) ctl_rise = $realtime;
  always @(negedge rst_ctl) ctl_fall = $realtime;

  always @(posedge clk_dp)
    if (clocks.u_reset_dp.request != clocks.u_reset_dp.request_last) dp_request = $realtime;

  function automatic real cycles(real from, real to, real period);
    return (to - from) / period;
  endfunction

  // output slot of the time base, kept through its resets
  logic [23:0] slot_kept;

  always @(posedge clk_dp) if (!rst_dp) slot_kept <= dp_time.slot;

  // Once the time base is locked, STATE_SLOT may read zero until the
  // evaluator's next capture, which comes within a slot, and then gives the
  // latched slot.
  task automatic check_state_locked(input string what);
    logic [23:0] state, first, last;
    real         seen_locked;
    seen_locked = $realtime;
    do begin
      read_slot(first);
      read_state_slot(state);
      read_slot(last);
    end while (state == 0 && $realtime < seen_locked + 1.5 * SLOT_NS);
    $display("STATE_SLOT %06h %0.2f slots after the time base was seen locked after %s, LOCAL_SLOT %06h and %06h around it",
             state, ($realtime - seen_locked) / SLOT_NS, what, first, last);
    check(state != 0, $sformatf("STATE_SLOT still zero %0.2f slots after the time base was seen locked after %s",
                                ($realtime - seen_locked) / SLOT_NS, what));
    check(state_matches(state, first, last),
          $sformatf("STATE_SLOT %06h with the time base locked after %s, LOCAL_SLOT %06h and %06h around it",
                    state, what, first, last));
  endtask

  task automatic wait_relock(input string what);
    logic [15:0] status;
    logic [23:0] slot, state;
    real         stop;
    int          unlocked_reads, unlocked_state_reads;
    #(300.0);
    stop = $realtime + 3 * SLOT_NS;
    unlocked_reads = 0;
    unlocked_state_reads = 0;
    do begin
      bus_read(12'h003, status);
      read_slot(slot);
      if (!status[4]) begin
        unlocked_reads++;
        check(slot == 0, $sformatf("LOCAL_SLOT %06h while the time base is unlocked after %s", slot, what));
        read_state_slot(state);
        bus_read(12'h003, status);
        if (!status[4]) begin
          unlocked_state_reads++;
          check(state == 0, $sformatf("STATE_SLOT %06h while the time base is unlocked after %s", state, what));
        end
      end
    end while (!status[4] && $realtime < stop);
    $display("%s: %0d LOCAL_SLOT and %0d STATE_SLOT reads with STATUS[4] clear", what, unlocked_reads,
             unlocked_state_reads);
    check(status[4], $sformatf("time base not locked again after %s", what));
    check(unlocked_reads > 0, $sformatf("no read while the time base was unlocked after %s", what));
    read_slot(slot);
    check(slot == dp_time.slot, $sformatf("LOCAL_SLOT %06h after %s and relock, time base at %06h",
                                          slot, what, dp_time.slot));
    check_state_locked(what);
  endtask

  // POWER-UP COMMIT
  // Commits made before the first lock wait for it, and the realignment of
  // that lock cancels them.
  task automatic power_up_commit();
    logic [15:0] value, decision;
    logic [23:0] target, slot;
    real         stop, answered;
    bit          done;
    string       what;
    what = $sformatf("power-up with marker 0 tagged %06h", tag_base);

    stop = $realtime + 40_000.0;
    do begin
      bus_access(12'h000, 0, '0, 2000.0, value, done);
      if (!done) #(500.0);
    end while (!done && $realtime < stop);
    check(done, "no RDY after power-up");
    answered = $realtime;
    do bus_read(12'h003, value);
    while (!(value[7] && value[5]) && $realtime < answered + 10_000.0);
    $display("%s: bus answered at %0.2f us, STATUS %04h at %0.2f us", what, answered / 1000.0, value, rdy_rise / 1000.0);
    check(value == 16'h00E3, $sformatf("%s: STATUS %04h after power-up, expected 00E3", what, value));

    write_page(0);
    write_page(1);
    target = tag_base + 24'd4;
    commit(8'h03, target);
    $display("%s: COMMIT 03 for slot %06h, the slot of marker 4, with RDY at %0.2f us", what, target, commit_rdy / 1000.0);
    bus_read(12'h003, value);
    check(value[7] && !value[4], $sformatf("%s: STATUS %04h after the COMMIT, expected the datapath ready and the time base unlocked",
                                           what, value));

    watch_until_locked(what, 3 * SLOT_NS);
    check(dp_time.slot == tag_base + 24'd2, $sformatf("%s: time base locked in slot %06h, expected marker 2 (%06h)",
                                                     what, dp_time.slot, tag_base + 24'd2));
    for (int beam = 0; beam < 2; beam++) begin
      take_report(beam, 5000.0, decision, slot);
      $display("%s: beam %0d reported %04h for slot %06h, read at %0.2f us", what, beam, decision, slot,
               rdy_rise / 1000.0);
      check(decision == 16'h8003 && slot == target,
            $sformatf("%s: beam %0d reported %04h for slot %06h, expected 8003 (cancelled) for %06h",
                      what, beam, decision, slot, target));
    end
    bus_read(12'h00B, value);
    check(value == 0, $sformatf("%s: BEAM_STARTED %02h after the commits were cancelled", what, value));
  endtask

  task automatic finish_run();
    if (errors == 0) $display("PASS tb_iface_resets");
    else             $display("FAIL tb_iface_resets: %0d errors", errors);
    $finish;
  endtask

  // TESTS
  initial begin
    logic [15:0] value;
    logic [23:0] slot, before_reset;
    logic [31:0] count;
    real         stop, first_request;
    bit          done;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #(1000.0);
    rst_n = 1;

    if (power_up) begin
      power_up_commit();
      finish_run();
    end

    // 0. Power-up with the reference running and no marker: the time base
    //    never locks, and LOCAL_SLOT and STATE_SLOT read zero once a slot
    //    for six slots, while the datapath copy flywheels and the evaluator
    //    captures on it
    stop = $realtime + 6 * SLOT_NS;
    do begin
      bus_access(12'h000, 0, '0, 2000.0, value, done);
      if (!done) #(500.0);
    end while (!done && $realtime < stop);
    check(done, "no RDY after power-up");
    begin
      logic [15:0] status_before;
      logic [23:0] state;
      real         answered;
      int          unlocked_reads;
      answered = $realtime;
      unlocked_reads = 0;
      for (int k = 0; k < 6; k++) begin
        wait_until(answered + k * SLOT_NS);
        bus_read(12'h003, status_before);
        read_slot(slot);
        read_state_slot(state);
        bus_read(12'h003, value);
        check(!value[4], $sformatf("STATUS %04h shows the time base locked with no marker", value));
        if (!status_before[4] && !value[4]) begin
          unlocked_reads++;
          check(slot == 0, $sformatf("LOCAL_SLOT %06h with STATUS[4] clear and no marker ever, %0.2f slots after the datapath left reset",
                                     slot, ($realtime - dp_fall) / SLOT_NS));
          check(state == 0, $sformatf("STATE_SLOT %06h with STATUS[4] clear and no marker ever, %0.2f slots after the datapath left reset",
                                      state, ($realtime - dp_fall) / SLOT_NS));
        end
      end
      $display("no marker: %0d LOCAL_SLOT and STATE_SLOT reads with STATUS[4] clear, the last %0.2f slots after the datapath left reset",
               unlocked_reads, ($realtime - dp_fall) / SLOT_NS);
      check(unlocked_reads == 6, $sformatf("%0d of 6 slot reads with no marker saw STATUS[4] clear", unlocked_reads));
      check(rst_dp === 1'b0 && $realtime - dp_fall > 4 * SLOT_NS,
            "the reads with no marker did not reach four slots after the datapath left reset");
    end
    markers_on = 1;

    // 1. Start-up: LOCAL_SLOT and STATE_SLOT once the time base is locked
    stop = $realtime + 6 * SLOT_NS;
    do begin
      bus_access(12'h003, 0, '0, 2000.0, value, done);
      if (!done) #(500.0);
    end while (!(done && value[4]) && $realtime < stop);
    check(done && value[4], "time base not locked after start-up");
    read_slot(slot);
    check(slot == dp_time.slot, $sformatf("LOCAL_SLOT %06h at start-up, time base at %06h", slot, dp_time.slot));
    check_state_locked("start-up");

    // 2. Datapath soft reset: 64 cycles and two more edges. The next access
    //    already finds the datapath in reset.
    bus_write(12'h002, 16'h0004);
    bus_read(12'h003, value);
    check(!value[7], $sformatf("STATUS %04h in the access after a datapath SOFT_RESET write", value));
    wait (rst_dp === 1'b1);
    wait (rst_dp === 1'b0);
    #(1.0);
    $display("datapath soft reset held for %0.2f cycles", cycles(dp_rise, dp_fall, DP_NS));
    check(cycles(dp_rise, dp_fall, DP_NS) > 65.9 && cycles(dp_rise, dp_fall, DP_NS) < 66.1,
          $sformatf("datapath soft reset held for %0.2f cycles, expected 66", cycles(dp_rise, dp_fall, DP_NS)));

    // 3. After the datapath reset LOCAL_SLOT reads zero until the time base
    //    is locked again, and then follows it
    wait_relock("a datapath reset");

    // 4. A second request inside a datapath soft reset restarts its 64
    //    cycles. Reads meanwhile give the slot held before the reset.
    before_reset = slot_kept;
    bus_write(12'h002, 16'h0004);
    wait (rst_dp === 1'b1);
    first_request = dp_request;
    before_reset = slot_kept;
    bus_write(12'h002, 16'h0004);
    bus_read(12'h003, value);
    check(!value[7] && !value[4], $sformatf("STATUS %04h with the datapath in reset", value));
    read_slot(slot);
    check(slot == before_reset, $sformatf("LOCAL_SLOT %06h during a datapath reset, %06h before it", slot, before_reset));
    check(rst_dp === 1'b1, "the reads did not fall inside the datapath reset");
    wait (rst_dp === 1'b0);
    #(1.0);
    $display("second request %0.2f cycles after the first, reset held %0.2f cycles, released %0.2f cycles after the second",
             cycles(first_request, dp_request, DP_NS), cycles(dp_rise, dp_fall, DP_NS),
             cycles(dp_request, dp_fall, DP_NS));
    check(dp_request > first_request + 10.0 * DP_NS, "the second request did not reach the datapath during its reset");
    check(cycles(dp_request, dp_fall, DP_NS) > 65.9 && cycles(dp_request, dp_fall, DP_NS) < 66.1,
          $sformatf("datapath reset released %0.2f cycles after the second request, expected 66",
                    cycles(dp_request, dp_fall, DP_NS)));
    wait_relock("a restarted datapath reset");

    // 5. Control soft reset: it starts on the fourth control edge after RDY
    //    falls and lasts 64 cycles and two edges. An access that starts
    //    after RDY falls gets no RDY and changes nothing, even when its strobe
    //    is held past the release.
    bus_write(12'h006, 16'h0052);
    bus_write(12'h002, 16'h0020);
    #(1.0);
    bus_access(12'h005, 1, 16'h0010, 2500.0, value, done);
    check(!done, "an access started after the control reset's RDY fell was served");
    $display("control reset %0.2f cycles after RDY fell, held for %0.2f cycles",
             cycles(rdy_fall, ctl_rise, CTL_NS), cycles(ctl_rise, ctl_fall, CTL_NS));
    check(cycles(rdy_fall, ctl_rise, CTL_NS) > 3.9 && cycles(rdy_fall, ctl_rise, CTL_NS) < 4.1,
          $sformatf("control reset %0.2f cycles after RDY fell, expected 4", cycles(rdy_fall, ctl_rise, CTL_NS)));
    check(cycles(ctl_rise, ctl_fall, CTL_NS) > 65.9 && cycles(ctl_rise, ctl_fall, CTL_NS) < 66.1,
          $sformatf("control reset held for %0.2f cycles, expected 66", cycles(ctl_rise, ctl_fall, CTL_NS)));
    #(200.0);
    bus_read(12'h005, value);
    check(value == 16'h0000, $sformatf("IRQ_ENABLE %04h: the access in the reset window was taken", value));
    bus_read(12'h006, value);
    check(value == 16'h0031, $sformatf("TT_CONTROL %04h after a control reset", value));

    // 6. After a control reset LOCAL_SLOT reads zero until the next slot
    //    boundary, although the time base stays locked
    bus_read(12'h003, value);
    check(value[4], "time base unlocked by a control reset");
    slot = dp_time.slot;
    begin
      logic [23:0] seen;
      read_slot(seen);
      $display("LOCAL_SLOT reads %06h after a control reset, time base at %06h", seen, dp_time.slot);
      check(dp_time.slot == slot, "the read after the control reset crossed a slot boundary");
      check(seen == 0, $sformatf("LOCAL_SLOT %06h after a control reset, before the next boundary", seen));
      while (dp_time.slot == slot) @(posedge clk_dp);
      #(300.0);
      read_slot(seen);
      check(seen == dp_time.slot, $sformatf("LOCAL_SLOT %06h after the next boundary, time base at %06h",
                                            seen, dp_time.slot));
    end

    // 7. Events during a control reset: pulse events are lost, late reads
    //    are held on the datapath side and counted after the release
    bus_write(12'h004, 16'h1FFF);
    read_counter(0, count);
    check(count == 0, $sformatf("rx0 CRC counter %0d before the test", count));
    bus_write(12'h002, 16'h0020);
    wait (rst_ctl === 1'b1);
    #(100.0);
    repeat (3) begin
      @(negedge clk_dp) crc_error[0] = 1;
      @(negedge clk_dp) crc_error[0] = 0;
      repeat (20) @(negedge clk_dp);
    end
    repeat (10) @(negedge clk_dp) read_late = 8'hFF;
    @(negedge clk_dp) read_late = '0;
    check(rst_ctl === 1'b1, "the events did not fall inside the control reset");
    wait (rst_ctl === 1'b0);
    #(500.0);
    read_counter(0, count);
    check(count == 0, $sformatf("rx0 CRC counter %0d after three errors during a control reset", count));
    read_counter(9, count);
    check(count == 80, $sformatf("late-read counter %0d after 80 late reads during a control reset", count));
    bus_read(12'h004, value);
    check(value == 16'h0200, $sformatf("FLAGS %04h after the events of a control reset", value));

    // 8. An access whose strobe falls as the control reset ends is served
    bus_write(12'h002, 16'h0020);
    wait (rst_ctl === 1'b1);
    wait (rst_ctl === 1'b0);
    bus_read(12'h000, value);
    check(value == 16'h4E54, $sformatf("ID %04h read from the release of a control reset", value));

    // 9. TX soft reset: STATUS shows TX not ready and the time base
    //    unlocked, LOCAL_SLOT follows the flywheel of the datapath copy from
    //    one slot to the next until the time base locks again, and
    //    STATE_SLOT keeps the evaluator's captures and never reads zero.
    //    The reset starts after the marker and tag of an odd slot, so that
    //    the relock takes its timing from an even marker. Odd and even
    //    markers land a bit apart, and only from an even one does step 10
    //    tell a marker tolerance of one bit from one of two.
    @(posedge clk_dp iff dp_time.slot[0] && dp_time.index == 153);
    bus_write(12'h002, 16'h0010);
    bus_read(12'h003, value);
    check(!value[5] && !value[4], $sformatf("STATUS %04h during a TX reset", value));
    begin
      logic [23:0] state;
      bit          in_reset;
      in_reset = rst_tx;
      read_state_slot(state);
      check(in_reset, "the STATE_SLOT read did not start inside the TX reset");
      check(state != 0, "STATE_SLOT 000000 read from inside a TX reset");
    end
    wait (rst_tx === 1'b0);
    while (dp_time.index != 10) @(posedge clk_dp);
    read_slot(slot);
    check(slot == dp_time.slot, $sformatf("LOCAL_SLOT %06h after a TX reset, time base at %06h", slot, dp_time.slot));
    begin
      logic [23:0] first_slot, copy_slot, state, last;
      int          unlocked_slots;
      unlocked_slots = 0;
      first_slot = dp_time.slot;
      forever begin
        copy_slot = dp_time.slot;
        while (dp_time.slot == copy_slot) @(posedge clk_dp);
        while (dp_time.index != 10) @(posedge clk_dp);
        copy_slot = dp_time.slot;
        bus_read(12'h003, value);
        if (value[4]) break;
        read_slot(slot);
        unlocked_slots++;
        check(slot != 0 && slot == copy_slot,
              $sformatf("LOCAL_SLOT %06h in the slot after a TX reset with STATUS[4] clear, time base copy at %06h",
                        slot, copy_slot));
        read_state_slot(state);
        read_slot(last);
        check(state != 0 && state_matches(state, slot, last),
              $sformatf("STATE_SLOT %06h in the slot after a TX reset with STATUS[4] clear, LOCAL_SLOT %06h and %06h around it",
                        state, slot, last));
        if (unlocked_slots == 4) break;
      end
      $display("TX reset: LOCAL_SLOT read in %0d later slots with STATUS[4] clear, from %06h", unlocked_slots, first_slot);
      check(unlocked_slots > 0, "the time base locked again within a slot of a TX reset, LOCAL_SLOT not read across a boundary");
    end
    stop = $realtime + 4 * SLOT_NS;
    do bus_read(12'h003, value); while (!value[4] && $realtime < stop);
    check(value[5] && value[4], $sformatf("STATUS %04h after a TX reset", value));
    begin
      logic [23:0] state, first, last;
      read_slot(first);
      read_state_slot(state);
      read_slot(last);
      check(state != 0 && state_matches(state, first, last),
            $sformatf("STATE_SLOT %06h after a TX reset and relock, LOCAL_SLOT %06h and %06h around it",
                      state, first, last));
    end

    // 10. TT_CONTROL[1:0] written while the time base is locked. The markers
    //     here sit on a sampling instant, so they land a bit apart from one
    //     slot to the next, within the bit that the receiver accepts. A
    //     change of one bit realigns nothing. A change of two bits makes the
    //     markers disagree, and the time base realigns on the third.
    begin
      logic [31:0] disagreements, later;
      logic        rotate_before;
      real         changed;
      bus_write(12'h004, 16'h1FFF);
      read_counter(6, disagreements);
      rotate_before = tx_rotate;
      bus_write(12'h006, 16'h0032);
      #(4 * SLOT_NS);
      bus_read(12'h004, value);
      read_counter(6, later);
      $display("offset moved by one bit while locked: FLAGS %04h, %0d disagreements in four slots",
               value, later - disagreements);
      check(!value[5] && tx_rotate == rotate_before,
            $sformatf("offset moved by one bit while locked: FLAGS %04h, time base realigned", value));
      bus_write(12'h006, 16'h0031);
      #(2 * SLOT_NS);
      bus_write(12'h004, 16'h1FFF);
      read_counter(6, disagreements);
      bus_write(12'h006, 16'h0033);
      changed = $realtime;
      stop = $realtime + 6 * SLOT_NS;
      do begin
        #(SLOT_NS / 4);
        bus_read(12'h004, value);
      end while (!value[5] && $realtime < stop);
      read_counter(6, later);
      $display("offset moved by two bits while locked: realigned %0.2f slots after the write, %0d disagreements",
               ($realtime - changed) / SLOT_NS, later - disagreements);
      check(value[5] && value[4] && $realtime - changed < 4 * SLOT_NS,
            $sformatf("offset moved by two bits while locked: FLAGS %04h, no realignment within four slots", value));
    end

    // 11. Datapath reset alone, with a COMMIT for slot k + 2 made as soon as
    //     STATUS[7] is set after a reset released early in slot k. The
    //     copy of the time base reloads at boundary k + 1, so the commit
    //     waits for it and is accepted. The tags first move to the upper
    //     half of the slot numbers, where a decision against the copy's
    //     count from reset would refuse the commit as late.
    begin
      logic [15:0] decision;
      logic [23:0] target, reported;
      real         changed, boundary, ready;
      int          lead, accepted;
      bus_write(12'h004, 16'h1FFF);
      tag_base += 24'h800000 + 24'($urandom_range(0, 24'h500000));
      changed = $realtime;
      stop = $realtime + 6 * SLOT_NS;
      do begin
        #(SLOT_NS / 4);
        bus_read(12'h004, value);
      end while (!value[5] && $realtime < stop);
      #(SLOT_NS);
      bus_read(12'h003, value);
      read_slot(slot);
      $display("tags moved to the upper half: realigned within %0.2f slots, LOCAL_SLOT %06h a slot later",
               ($realtime - changed) / SLOT_NS - 1.0, slot);
      check(value[4] && slot[23] && slot == dp_time.slot,
            $sformatf("tags moved to the upper half: STATUS %04h and LOCAL_SLOT %06h a slot after FLAGS[5], time base at %06h",
                      value, slot, dp_time.slot));

      for (int beam = 0; beam < 8; beam++) write_page(beam);

      lead = $urandom_range(9, 16);
      @(posedge clk_dp iff dp_time.index == SLOT - 80 && dp_phase == 0);
      read_slot(slot);
      check(slot == dp_time.slot, $sformatf("LOCAL_SLOT %06h before a datapath reset, time base at %06h", slot, dp_time.slot));
      target = slot + 24'd3;
      @(posedge clk_dp iff dp_time.index == SLOT - lead && dp_phase == 0);
      boundary = $realtime + lead * SAMPLE_NS;
      bus_write(12'h002, 16'h0004);
      do bus_read(12'h003, value);
      while (!value[7] && $realtime < boundary + SLOT_NS / 2);
      ready = rdy_rise;
      check(value[7] && !value[4],
            $sformatf("datapath reset alone: STATUS %04h, expected the datapath ready and the time base not yet locked", value));
      commit(8'hFF, target);
      $display("datapath reset alone: SOFT_RESET write %0d samples before boundary k, release %0.2f samples after it, STATUS[7] read at %0.2f and COMMIT FF for k + 2 = %06h with RDY at %0.2f",
               lead, (dp_fall - boundary) / SAMPLE_NS, (ready - boundary) / SAMPLE_NS, target, (commit_rdy - boundary) / SAMPLE_NS);
      check(time_locked !== 1'b1, "datapath reset alone: the COMMIT came after the time base had locked again");

      watch_until_locked("datapath reset alone", SLOT_NS);
      $display("datapath reset alone: time base locked %0.2f samples after boundary k, in slot %06h",
               (locked_at - boundary) / SAMPLE_NS, dp_time.slot);
      check(dp_time.slot == target - 24'd1,
            $sformatf("datapath reset alone: time base locked in slot %06h, expected k + 1 (%06h)", dp_time.slot, target - 24'd1));

      @(posedge clk_dp iff dp_time.index == SLOT / 2);
      bus_read(12'h00B, value);
      check(value == 0, $sformatf("datapath reset alone: BEAM_STARTED %02h in the middle of slot k + 1", value));
      @(posedge clk_dp iff dp_time.slot == target && dp_time.index == 10);
      bus_read(12'h00B, value);
      check(value == 16'h00FF, $sformatf("datapath reset alone: BEAM_STARTED %02h at index 10 of slot k + 2, expected FF", value));
      accepted = 0;
      for (int beam = 0; beam < 8; beam++) begin
        take_report(beam, SLOT_NS, decision, reported);
        if (decision == 16'h8001 && reported == target) accepted++;
        check(decision == 16'h8001 && reported == target,
              $sformatf("datapath reset alone: beam %0d reported %04h for slot %06h, expected 8001 (accepted) for k + 2 = %06h",
                        beam, decision, reported, target));
      end
      $display("datapath reset alone: BEAM_STARTED %02h at index 10 of k + 2, %0d of 8 beams reported accepted for k + 2",
               value, accepted);
    end

    finish_run();
  end

  initial begin
    #(3_000_000.0);
    $display("FAIL tb_iface_resets: time-out");
    $finish;
  end

endmodule
