// Register block and evaluator behind the asynchronous bus at minimum timing.
`timescale 1ns / 1ps

module tb_reg_bus;

  import narni_pkg::*;

  localparam int  SLOT      = 480;
  localparam real HALF_TICK = 1000.0 / 368.64 / 2.0;
  localparam real SAMPLE_NS = 1000.0 / 30.72;
  localparam real LAG_MIN   = 2.2;      // marker edge to datapath boundary, samples
  localparam real LAG_MAX   = 3.7;

  // CLOCKS, all from one tick train
  logic clk_ctl = 0, clk_dp = 0, clk_tx = 0;
  int   tick = 0;

  initial forever begin
    #(HALF_TICK);
    tick++;
    if (tick % 6 == 0) clk_ctl = ~clk_ctl;
    if (tick % 4 == 0) clk_dp  = ~clk_dp;
    if (tick % 3 == 0) clk_tx  = ~clk_tx;
  end

  // RESETS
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

  // DUT SIDE SIGNALS
  logic [5:0]  soft_reset;
  logic [1:0]  tt_offset;
  logic [3:0]  tt_agree;
  logic        main_locked = 1, sram_locked = 0;
  logic [1:0]  frame_lock = 2'b01;
  logic        time_locked = 1, sram_ready = 1, tx_rotated = 1;
  logic [7:0]  beam_mute = 8'hA5;
  logic [1:0]  crc_error = 0, header_dropped = 0, lock_lost = 0, frame_dropped = 0;
  logic        range_event = 0;
  logic [7:0]  read_late = 0;
  logic        tt_disagree = 0, tt_realigned = 0;

  logic        ep_req_valid, ep_rsp_valid, ep_rsp_ready, ep_report_valid, ep_report_ready;
  logic [42:0] ep_req_data;
  logic [23:0] ep_rsp_data;
  logic [28:0] ep_report_data;
  logic [7:0]  beam_started;

  // datapath time base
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

  localparam logic [1:0] BOARD_OFFSET = 2'd1;

  reg_bus #(.MARKER_OFFSET(BOARD_OFFSET)) dut (
    .bus_data_in (bus_data),
    .local_slot  (dp_time.slot),
    .time_locked (time_locked),
    .*
  );

  time_t            ev_time;
  time_t [7:0]      ev_read;
  logic [7:0][15:0] ev_mu;
  logic [7:0][11:0] ev_phase;
  logic [7:0]       ev_start, ev_run, ev_range_ok;
  logic             ev_valid, ep_range_event;

  ephemeris #(.SLOT_SAMPLES(SLOT)) evaluator (
    .clk_dp, .rst_dp, .dp_time, .dp_phase, .realign(1'b0), .time_locked, .sram_ready,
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

  // BUS MASTER
  // Minimum timing: address, data and strobe change together, the strobe
  // is released as soon as RDY is seen, and the next access starts as soon
  // as RDY has fallen. Extra gaps are random when +slow is given.
  bit  slow = 0;
  real last_rdy_rise, last_rdy_fall;

  task automatic gap();
    if (slow) #($urandom_range(0, 40) * 1.0);
    else      #($urandom_range(0, 1000) / 1000.0);
  endtask

  // longest strobe-to-RDY time by kind: local, shadow write, shadow read, state read, commit
  real longest [5] = '{0.0, 0.0, 0.0, 0.0, 0.0};

  function automatic int kind_of(logic [11:0] address, bit write);
    if (address[11:8] == 4'h1) return write ? 1 : 2;
    if (address[11:8] == 4'h2 || address[11:4] == 8'h30) return 3;
    if (write && address == 12'h032) return 4;
    return 0;
  endfunction

  task automatic note(logic [11:0] address, bit write, real start);
    int kind;
    kind = kind_of(address, write);
    if ($realtime - start > longest[kind]) longest[kind] = $realtime - start;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [15:0] data);
    real start;
    gap();
    start = $realtime;
    bus_addr = address;
    bus_cs_n = 0;
    bus_rd_n = 0;
    wait (bus_rdy === 1'b1);
    last_rdy_rise = $realtime;
    note(address, 0, start);
    data = bus_data;
    bus_cs_n = 1;
    bus_rd_n = 1;
    bus_addr = $urandom;
    wait (bus_rdy === 1'b0);
    last_rdy_fall = $realtime;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [15:0] data);
    real start;
    gap();
    start = $realtime;
    bus_addr     = address;
    master_data  = data;
    master_drive = 1;
    bus_cs_n     = 0;
    bus_wr_n     = 0;
    wait (bus_rdy === 1'b1);
    last_rdy_rise = $realtime;
    note(address, 1, start);
    bus_cs_n     = 1;
    bus_wr_n     = 1;
    master_drive = 0;
    bus_addr     = $urandom;
    master_data  = $urandom;
    wait (bus_rdy === 1'b0);
    last_rdy_fall = $realtime;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [15:0] want, input string what);
    logic [15:0] got;
    bus_read(address, got);
    check(got === want, $sformatf("%s: read %03h gave %04h, expected %04h", what, address, got, want));
  endtask

  // Turn-around: the image drives D only inside a read, never with WR_N low.
  always @(bus_data_oe or master_drive or bus_wr_n)
    if (bus_data_oe && (master_drive || !bus_wr_n)) begin
      $display("ERROR data bus driven by both sides at %0.3f ns", $realtime);
      errors++;
    end

  // SOFT RESETS
  int   soft_count [6];
  real  soft_time [6];
  logic auto_ctl_reset = 1;

  always @(posedge clk_ctl)
    for (int d = 0; d < 6; d++)
      if (soft_reset[d]) begin
        soft_count[d]++;
        soft_time[d] = $realtime;
      end

  // the clock and reset unit stretches a control request to 64 cycles
  always @(posedge clk_ctl)
    if (soft_reset[5] && auto_ctl_reset) fork
      begin
        repeat (3) @(posedge clk_ctl);
        rst_ctl <= 1;
        repeat (64) @(posedge clk_ctl);
        rst_ctl <= 0;
      end
    join_none

  // EVENT SOURCES
  task automatic pulse_dp(input int which, input int count);
    repeat (count) begin
      @(posedge clk_dp);
      case (which)
        0: crc_error[0] <= 1;        1: crc_error[1] <= 1;
        2: header_dropped[0] <= 1;   3: header_dropped[1] <= 1;
        4: lock_lost[0] <= 1;        5: lock_lost[1] <= 1;
        6: frame_dropped[0] <= 1;    7: frame_dropped[1] <= 1;
        8: range_event <= 1;
      endcase
      @(posedge clk_dp);
      {crc_error, header_dropped, lock_lost, frame_dropped, range_event} <= '0;
      repeat (8) @(posedge clk_dp);
    end
  endtask

  task automatic pulse_tx(input int which, input int count);
    repeat (count) begin
      @(posedge clk_tx);
      if (which == 0) tt_disagree <= 1; else tt_realigned <= 1;
      @(posedge clk_tx);
      tt_disagree  <= 0;
      tt_realigned <= 0;
      repeat (12) @(posedge clk_tx);
    end
  endtask

  longint late_total = 0;

  always @(posedge clk_dp) late_total <= late_total + $countones(read_late);

  // 32-bit counter read, low word first unless the planted order is asked for
  bit high_first = 0;

  task automatic read_counter(input int index, output longint value);
    logic [15:0] low, high;
    if (high_first) begin
      bus_read(12'h011 + 2 * index, high);
      bus_read(12'h010 + 2 * index, low);
    end else begin
      bus_read(12'h010 + 2 * index, low);
      bus_read(12'h011 + 2 * index, high);
    end
    value = {high, low};
  endtask

  // EVALUATOR HELPERS
  function automatic logic [11:0] shadow_address(int beam, int term, int word);
    return 12'h100 + 12'(32 * beam + 4 * term + word);
  endfunction

  task automatic write_page(input int beam, input longint delay);
    for (int term = 0; term < 8; term++)
      for (int word = 0; word < 4; word++) begin
        longint value;
        value = (term == 0) ? delay : longint'({$urandom, $urandom}) >>> 20;
        bus_write(shadow_address(beam, term, word), 16'(value >> (16 * word)));
      end
  endtask

  task automatic commit(input int mask, input logic [23:0] slot);
    bus_write(12'h030, slot[15:0]);
    bus_write(12'h031, {8'b0, slot[23:16]});
    bus_write(12'h032, 16'(mask));
  endtask

  task automatic wait_decision(input int beam, output logic [15:0] decision, output logic [23:0] slot);
    logic [15:0] pending, low, high;
    int          tries;
    tries = 0;
    do begin
      bus_read(12'h007, pending);
      tries++;
    end while (!pending[beam] && tries < 4000);
    check(pending[beam], $sformatf("no decision for beam %0d", beam));
    bus_read(12'h040 + 12'(4 * beam), decision);
    bus_read(12'h041 + 12'(4 * beam), low);
    bus_read(12'h042 + 12'(4 * beam), high);
    slot = {high[7:0], low};
  endtask

  // TESTS
  initial begin
    logic [15:0] value, decision;
    logic [23:0] slot;
    longint      count;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    slow       = $test$plusargs("slow");
    high_first = $test$plusargs("high_first");

    #(200.0);
    @(posedge clk_tx) rst_tx <= 0;
    @(posedge clk_dp) rst_dp <= 0;
    @(posedge clk_ctl) rst_ctl <= 0;

    // 1. Identity, reset values and write masks; the first access starts in
    //    the first control cycle after the reset ends.
    expect_read(12'h000, 16'h4E54, "ID after reset");
    expect_read(12'h001, 16'h0100, "VERSION");
    expect_read(12'h006, {14'h000C, BOARD_OFFSET}, "TT_CONTROL reset value");
    bus_write(12'h006, 16'hFFFF);
    expect_read(12'h006, 16'h00F3, "TT_CONTROL mask");
    check(tt_offset == 2'd3 && tt_agree == 4'hF, "TT_CONTROL outputs");
    bus_write(12'h005, 16'hFFFF);
    expect_read(12'h005, 16'h9FFF, "IRQ_ENABLE mask");
    bus_write(12'h005, 16'h0000);
    bus_write(12'h030, 16'hBEEF);
    bus_write(12'h031, 16'h12AB);
    expect_read(12'h030, 16'hBEEF, "COMMIT_SLOT low");
    expect_read(12'h031, 16'h00AB, "COMMIT_SLOT high");
    expect_read(12'h0FF, 16'h0000, "unlisted address");
    repeat (20) @(posedge clk_ctl);
    expect_read(12'h003, 16'h01F5, "STATUS");
    expect_read(12'h00A, 16'h00A5, "BEAM_MUTE");

    // 2. Two soft resets in one write, then the control reset after its access
    bus_write(12'h002, 16'h000C);
    repeat (4) @(posedge clk_ctl);
    check(soft_count[2] == 1 && soft_count[3] == 1 && soft_time[2] == soft_time[3],
          "datapath and SRAM requests not one pulse each in one cycle");
    check(soft_count[0] + soft_count[1] + soft_count[4] + soft_count[5] == 0, "stray soft reset");
    bus_write(12'h006, 16'h0011);
    bus_write(12'h002, 16'h0020);
    repeat (6) @(posedge clk_ctl);
    check(soft_count[5] == 1 && soft_time[5] > last_rdy_fall,
          "control reset requested before its own access ended");
    wait (rst_ctl === 1'b1);
    wait (rst_ctl === 1'b0);
    @(posedge clk_ctl);
    expect_read(12'h006, {14'h000C, BOARD_OFFSET}, "first access after a control reset");

    // 3. A strobe held across a reset is not taken as a new access
    auto_ctl_reset = 0;
    bus_addr = 12'h000;
    bus_cs_n = 0;
    bus_rd_n = 0;
    #(5.0);
    rst_ctl = 1;
    #(300.0);
    @(posedge clk_ctl) rst_ctl <= 0;
    #(1000.0);
    check(bus_rdy === 1'b0, "a strobe held across a reset was served");
    bus_cs_n = 1;
    bus_rd_n = 1;
    #(200.0);
    check(bus_rdy === 1'b0, "RDY after a strobe held across a reset");
    expect_read(12'h000, 16'h4E54, "access after a held strobe");
    auto_ctl_reset = 1;

    // 4. Events, flags, counters and the interrupt
    fork
      pulse_dp(0, 3); pulse_dp(1, 1); pulse_dp(2, 2); pulse_dp(3, 4); pulse_dp(4, 1);
      pulse_dp(5, 2); pulse_dp(6, 5); pulse_dp(7, 1); pulse_dp(8, 1);
      pulse_tx(0, 7); pulse_tx(1, 1);
    join
    repeat (10) @(posedge clk_ctl);
    begin
      int want [10] = '{3, 1, 2, 4, 1, 2, 7, 5, 1, 0};
      for (int c = 0; c < 9; c++) begin
        read_counter(c, count);
        check(count == want[c], $sformatf("counter %0d is %0d, expected %0d", c, count, want[c]));
      end
    end
    expect_read(12'h004, 16'h1D3F, "FLAGS after events");
    check(bus_int_n === 1'b1, "interrupt with nothing enabled");
    bus_write(12'h005, 16'h0010);
    repeat (3) @(posedge clk_ctl);
    check(bus_int_n === 1'b0, "interrupt not asserted for an enabled flag");
    bus_write(12'h004, 16'h0010);
    expect_read(12'h004, 16'h1D2F, "FLAGS after clearing bit 4");
    repeat (3) @(posedge clk_ctl);
    check(bus_int_n === 1'b1, "interrupt stays after its flag was cleared");
    bus_write(12'h005, 16'h0000);
    bus_write(12'h004, 16'h1FFF);

    // 5. A counter read across a carry of its low word
    fork
      begin
        repeat (9000) begin
          @(posedge clk_dp) read_late <= 8'hFF;
        end
        @(posedge clk_dp) read_late <= 0;
      end
      begin
        longint previous;
        previous = 0;
        repeat (60) begin
          read_counter(9, count);
          check(count >= previous && count <= late_total,
                $sformatf("late-read counter %0h after %0h, %0h counted", count, previous, late_total));
          previous = count;
        end
      end
    join
    repeat (20) @(posedge clk_ctl);
    read_counter(9, count);
    check(count == late_total, $sformatf("late-read counter %0d, %0d counted", count, late_total));
    check(late_total > 32'h10000, "the late-read burst did not cross a carry");

    // 6. LOCAL_SLOT, latched on its low word
    bus_read(12'h008, value);
    slot[15:0] = value;
    bus_read(12'h009, value);
    slot[23:16] = value[7:0];
    check(slot == dp_time.slot || slot + 1 == dp_time.slot,
          $sformatf("LOCAL_SLOT %06h, time base at %06h", slot, dp_time.slot));

    // 7. Shadow pages, a commit, its decision and the page lock
    write_page(0, 64'h0000_0100_8000_0000);
    expect_read(shadow_address(0, 0, 2), 16'h0100, "shadow read back");
    bus_write(shadow_address(0, 4, 3), 16'h7777);
    expect_read(shadow_address(0, 4, 3), 16'h0000, "word 3 of Phi");
    commit(8'h01, dp_time.slot + 3);
    bus_write(shadow_address(0, 1, 0), 16'h5555);
    expect_read(12'h033, 16'h0001, "SHADOW_ERROR after a write to a locked page");
    commit(8'h01, dp_time.slot + 4);
    expect_read(12'h033, 16'h0001, "SHADOW_ERROR after a second commit");
    bus_write(12'h033, 16'h00FF);
    wait_decision(0, decision, slot);
    check(decision == 16'h8001, $sformatf("decision %04h, expected accepted", decision));
    expect_read(12'h007, 16'h0000, "DECISION_PENDING after its read");
    expect_read(12'h040, 16'h0001, "DECISION new bit cleared by its read");
    repeat (3 * SLOT * 2) @(posedge clk_dp);
    check(beam_started[0], "beam 0 not started after its accepted commit");
    expect_read(12'h00B, 16'h0001, "BEAM_STARTED");
    bus_read(12'h300, value);
    check(value == 16'(dp_time.slot) || value + 1 == 16'(dp_time.slot), "STATE_SLOT");
    bus_read(12'h200, value);
    bus_write(shadow_address(0, 1, 0), 16'h5555);
    expect_read(12'h033, 16'h0000, "a write after the decision is taken");

    // 8. Commit timing. The rule counts from the marker edge, which this
    //    bench does not have. The datapath boundary follows that edge by
    //    LAG_MIN to LAG_MAX samples, so RDY at least P + 4 + LAG_MIN samples
    //    before the datapath boundary must be accepted and RDY later than
    //    P + LAG_MAX samples before it must be refused.
    begin
      real latest_accepted, earliest_refused;
      latest_accepted  = 1.0e9;     // least lead among accepted commits
      earliest_refused = -1.0e9;    // greatest lead among refused ones
      for (int n = 0; n < 24; n++) begin
        int          beam;
        logic [23:0] target;
        real         start, lead, boundary;
        beam   = 1 + n % 7;
        target = dp_time.slot + 2;
        write_page(beam, 64'h0000_0200_0000_0000);
        bus_write(12'h030, target[15:0]);
        bus_write(12'h031, {8'b0, target[23:16]});
        while (!boundary_ns.exists(int'(target - 1))) @(posedge clk_dp);
        boundary = boundary_ns[int'(target - 1)] + SLOT * SAMPLE_NS;
        start = boundary - (EVAL_LEAD + 14.0 - 0.4 * n) * SAMPLE_NS;
        #(start - $realtime);
        bus_write(12'h032, 16'(1 << beam));
        lead = (boundary - last_rdy_rise) / SAMPLE_NS;
        wait_decision(beam, decision, slot);
        check(slot == target, "decision for another slot");
        if (decision[1:0] == 2'd1 && lead < latest_accepted)  latest_accepted  = lead;
        if (decision[1:0] == 2'd2 && lead > earliest_refused) earliest_refused = lead;
        if (lead >= EVAL_LEAD + 4 + LAG_MIN)
          check(decision[1:0] == 2'd1, $sformatf("commit with RDY %0.2f samples ahead refused", lead));
        if (lead < EVAL_LEAD + LAG_MAX)
          check(decision[1:0] == 2'd2, $sformatf("commit with RDY %0.2f samples ahead accepted", lead));
        check(decision[1:0] inside {2'd1, 2'd2}, "commit neither accepted nor refused");
      end
      $display("commit timing: accepted with RDY down to %0.2f samples ahead, refused from %0.2f samples ahead",
               latest_accepted, earliest_refused);
      check(latest_accepted < 1.0e8 && earliest_refused > -1.0e8, "the sweep did not see both outcomes");
      bus_read(12'h034, value);
      check(value != 0, "COMMIT_LATE not set by late commits");
      bus_write(12'h034, 16'h00FF);
    end

    // 9. Datapath reset: accesses complete, commits are cancelled
    commit(8'h01, dp_time.slot + 5);
    @(posedge clk_dp) rst_dp <= 1;
    #(500.0);
    expect_read(shadow_address(0, 0, 2), 16'h0000, "shadow read with the datapath in reset");
    commit(8'h02, dp_time.slot + 5);
    wait_decision(0, decision, slot);
    check(decision == 16'h8003, $sformatf("pending commit at a datapath reset gave %04h", decision));
    wait_decision(1, decision, slot);
    check(decision == 16'h8003, $sformatf("commit during a datapath reset gave %04h", decision));
    @(posedge clk_dp) rst_dp <= 0;
    @(posedge clk_ctl);
    bus_write(shadow_address(2, 0, 0), 16'h1234);
    repeat (10) @(posedge clk_ctl);
    bus_read(shadow_address(2, 0, 0), value);
    check(value inside {16'h0000, 16'h1234}, "write in the first cycle after a datapath reset");
    bus_write(shadow_address(2, 0, 0), 16'h4321);
    expect_read(shadow_address(2, 0, 0), 16'h4321, "shadow after a datapath reset");

    $display("longest strobe to RDY: local %0.1f ns, shadow write %0.1f ns, shadow read %0.1f ns, state read %0.1f ns, commit %0.1f ns",
             longest[0], longest[1], longest[2], longest[3], longest[4]);

    if (errors == 0) $display("PASS tb_reg_bus");
    else             $display("FAIL tb_reg_bus: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL tb_reg_bus: time-out");
    $finish;
  end

endmodule
