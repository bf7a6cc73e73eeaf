// Register block and evaluator where two requests meet on one register, word or report.
`timescale 1ns / 1ps

module tb_iface_meet;

  import narni_pkg::*;

  localparam int  SLOT      = 480;
  localparam real HALF_TICK = 1000.0 / 368.64 / 2.0;
  localparam real SAMPLE_NS = 1000.0 / 30.72;
  localparam real SLOT_NS   = SLOT * SAMPLE_NS;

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
  time_t      dp_time = '{slot: 24'h000020, index: '0};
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

  // The register block's slot comes from its own source here, so that its
  // high byte can be made to change at chosen instants.
  logic [23:0] bus_slot = 24'h00FFFF;
  logic [1:0]  crc_error = '0;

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
    .beam_mute ('0), .beam_started, .local_slot (bus_slot),
    .crc_error, .header_dropped ('0), .lock_lost ('0), .frame_dropped ('0),
    .range_event (1'b0), .read_late ('0),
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

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // BUS MASTER, minimum timing
  real strobe_fall, rdy_rise;

  task automatic bus_read(input logic [11:0] address, output logic [15:0] data);
    bus_addr    = address;
    bus_cs_n    = 0;
    bus_rd_n    = 0;
    strobe_fall = $realtime;
    wait (bus_rdy === 1'b1);
    rdy_rise = $realtime;
    data     = bus_data;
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
    strobe_fall  = $realtime;
    wait (bus_rdy === 1'b1);
    rdy_rise     = $realtime;
    bus_cs_n     = 1;
    bus_wr_n     = 1;
    master_drive = 0;
    wait (bus_rdy === 1'b0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [15:0] want, input string what);
    logic [15:0] got;
    bus_read(address, got);
    check(got === want, $sformatf("%s: read %03h gave %04h, expected %04h", what, address, got, want));
  endtask

  task automatic wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // REGISTERS
  localparam logic [11:0] FLAGS          = 12'h004;
  localparam logic [11:0] IRQ_ENABLE     = 12'h005;
  localparam logic [11:0] PENDING        = 12'h007;
  localparam logic [11:0] SLOT_LOW       = 12'h008;
  localparam logic [11:0] SLOT_HIGH      = 12'h009;
  localparam logic [11:0] COMMIT_SLOT    = 12'h030;
  localparam logic [11:0] COMMIT         = 12'h032;
  localparam logic [11:0] SHADOW_ERROR   = 12'h033;
  localparam logic [11:0] STATE_SLOT     = 12'h300;

  function automatic logic [11:0] shadow_address(int beam, int term, int word);
    return 12'h100 + 12'(32 * beam + 4 * term + word);
  endfunction

  function automatic logic [11:0] state_address(int beam, int term, int word);
    return 12'h200 + 12'(32 * beam + 4 * term + word);
  endfunction

  function automatic logic [11:0] decision_address(int beam);
    return 12'h040 + 12'(4 * beam);
  endfunction

  task automatic commit(input int mask, input logic [23:0] slot);
    bus_write(COMMIT_SLOT, slot[15:0]);
    bus_write(COMMIT_SLOT + 1, {8'b0, slot[23:16]});
    bus_write(COMMIT, 16'(mask));
  endtask

  // Waits for beam's report, reads it and its slot; fails after the time given.
  task automatic take_report(input int beam, input real limit, output logic [15:0] decision,
                             output logic [23:0] slot);
    logic [15:0] pending, low, high;
    real         give_up;
    give_up = $realtime + limit;
    do bus_read(PENDING, pending);
    while (!pending[beam] && $realtime < give_up);
    check(pending[beam], $sformatf("no decision report for beam %0d", beam));
    bus_read(decision_address(beam), decision);
    bus_read(decision_address(beam) + 1, low);
    bus_read(decision_address(beam) + 2, high);
    slot = {high[7:0], low};
  endtask

  // PROBES
  // The block's own cycle is watched only to count the coincidences that
  // each sweep is meant to reach.
  int          ctl_cycle = 0;
  int          decode_cycle = -1;        // control cycle of the last DECODE
  int          event_cycle = -1;         // control cycle in which the CRC pulse is applied
  logic [23:0] slot_at_low, slot_at_high;
  int          watch_beam = -1;
  bit          coincided;

  always @(posedge clk_ctl) begin
    ctl_cycle++;
    if (dut.state == dut.DECODE) begin
      decode_cycle = ctl_cycle;
      if (dut.address == SLOT_LOW)  slot_at_low  = dut.slot_ctl;
      if (dut.address == SLOT_HIGH) slot_at_high = dut.slot_ctl;
      if (watch_beam >= 0 && dut.address == decision_address(watch_beam) &&
          dut.report_beam_mask[watch_beam])
        coincided = 1;
    end
    if (dut.event_ctl[0]) event_cycle = ctl_cycle;
  end

  // TESTS
  initial begin
    logic [15:0] value, low, high, decision;
    logic [23:0] slot;
    int          seed;
    int          straddles, coincidences;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #(200.0);
    @(posedge clk_tx) rst_tx <= 0;
    @(posedge clk_dp) rst_dp <= 0;
    @(posedge clk_ctl) rst_ctl <= 0;
    repeat (20) @(posedge clk_ctl);

    // 1. LOCAL_SLOT read low word first while its high byte changes. The
    //    change is placed at every offset from the low word's strobe, so
    //    some changes land between the two reads.
    straddles = 0;
    for (int n = 0; n < 96; n++) begin
      logic [23:0] old_slot, new_slot, got;
      old_slot = (n % 2 == 0) ? 24'h00FFFF : 24'h010000;
      new_slot = (n % 2 == 0) ? 24'h010000 : 24'h00FFFF;
      @(negedge clk_dp) bus_slot <= old_slot;
      repeat (30) @(posedge clk_ctl);
      #($urandom_range(0, 1000) / 100.0);
      fork
        begin
          #(3.0 * (n / 2));
          @(negedge clk_dp) bus_slot <= new_slot;
        end
        begin
          bus_read(SLOT_LOW, low);
          bus_read(SLOT_HIGH, high);
        end
      join
      got = {high[7:0], low};
      check(got == old_slot || got == new_slot,
            $sformatf("LOCAL_SLOT read %06h while it changed from %06h to %06h", got, old_slot, new_slot));
      if (slot_at_low != slot_at_high) straddles++;
    end
    $display("LOCAL_SLOT: %0d of 96 changes landed between the low and the high read", straddles);
    check(straddles > 0, "no LOCAL_SLOT change landed between its two reads");

    // 2. A FLAGS clearing write meeting the event that sets the same bit.
    //    The bit is set before each round, and the event comes at every
    //    offset from the write's strobe.
    coincidences = 0;
    for (int n = 0; n < 96; n++) begin
      real event_ns, clear_fall, clear_rdy;
      int  clear_cycle;
      @(negedge clk_dp) crc_error[0] <= 1;
      @(negedge clk_dp) crc_error[0] <= 0;
      repeat (12) @(posedge clk_ctl);
      #($urandom_range(0, 1000) / 100.0);
      event_cycle = -1;
      fork
        begin
          #(2.5 * n);
          @(negedge clk_dp) crc_error[0] <= 1;
          event_ns = $realtime;
          @(negedge clk_dp) crc_error[0] <= 0;
        end
        begin
          #(80.0);
          bus_write(FLAGS, 16'h0800);
          clear_fall  = strobe_fall;
          clear_rdy   = rdy_rise;
          clear_cycle = decode_cycle;
        end
      join
      repeat (8) @(posedge clk_ctl);
      check(event_cycle > 0, "the CRC pulse never reached the block");
      bus_read(FLAGS, value);
      if (event_cycle == clear_cycle) coincidences++;
      check(value[11] == (event_cycle >= clear_cycle),
            $sformatf("FLAGS[11] %0d with its event in control cycle %0d and the clearing write in %0d",
                      value[11], event_cycle, clear_cycle));
      if (event_ns > clear_rdy)
        check(value[11], "an event after the clearing write's RDY was lost");
      if (event_ns < clear_fall - 100.0)
        check(!value[11], "an event well before the clearing write survived it");
    end
    $display("FLAGS: %0d of 96 events reached the block in the cycle of the clearing write", coincidences);
    check(coincidences > 0, "no event met its clearing write in one cycle");
    bus_write(FLAGS, 16'h1FFF);

    // 3. Two writes to one shadow word before the COMMIT, in both orders
    //    within a half of a term: the committed set holds the later value of
    //    every word.
    begin
      logic [15:0] page [8][4];
      logic [23:0] target;
      int          read_terms [4] = '{0, 1, 4, 5};
      for (int t = 0; t < 8; t++)
        for (int w = 0; w < 4; w++) begin
          page[t][w] = 16'($urandom);
          bus_write(shadow_address(2, t, w), page[t][w]);
        end
      page[0][1] = 16'h1111;  bus_write(shadow_address(2, 0, 1), page[0][1]);
      page[0][0] = 16'h2222;  bus_write(shadow_address(2, 0, 0), page[0][0]);
      page[1][2] = 16'h3333;  bus_write(shadow_address(2, 1, 2), page[1][2]);
      page[1][3] = 16'h4444;  bus_write(shadow_address(2, 1, 3), page[1][3]);
      page[1][2] = 16'h5555;  bus_write(shadow_address(2, 1, 2), page[1][2]);
      page[5][3] = 16'h6666;  bus_write(shadow_address(2, 5, 3), page[5][3]);
      page[5][0] = 16'h7777;  bus_write(shadow_address(2, 5, 0), page[5][0]);
      target = dp_time.slot + 2;
      commit(8'h04, target);
      take_report(2, 4.0 * SLOT_NS, decision, slot);
      check(decision == 16'h8001 && slot == target,
            $sformatf("beam 2 commit reported %04h for slot %06h", decision, slot));
      // the latched state of a starting beam's first sample is its set
      bus_read(STATE_SLOT, value);
      check(value == target[15:0], $sformatf("STATE_SLOT %04h after the start at %06h", value, target));
      foreach (read_terms[k])
        for (int w = 0; w < 4; w++)
          if (read_terms[k] != 4 || w < 3)
            expect_read(state_address(2, read_terms[k], w), page[read_terms[k]][w],
                        $sformatf("committed term %0d word %0d of beam 2", read_terms[k], w));
      bus_read(STATE_SLOT, value);
      check(value == target[15:0], "the state reads crossed a slot boundary");
    end

    // 4. COMMIT_SLOT rewritten while a commit is pending: the commit keeps the
    //    slot it was made for, accepted or cancelled by a datapath reset.
    begin
      logic [23:0] target;
      target = dp_time.slot + 3;
      commit(8'h08, target);
      bus_write(COMMIT_SLOT, 16'(target + 24'd9));
      take_report(3, 5.0 * SLOT_NS, decision, slot);
      check(decision == 16'h8001 && slot == target,
            $sformatf("commit pending across a COMMIT_SLOT write reported %04h for %06h, expected %06h",
                      decision, slot, target));

      target = dp_time.slot + 6;
      commit(8'h10, target);
      bus_write(COMMIT_SLOT, 16'(target + 24'd9));
      @(posedge clk_dp) rst_dp <= 1;
      take_report(4, 2.0 * SLOT_NS, decision, slot);
      check(decision == 16'h8003 && slot == target,
            $sformatf("commit cancelled by a datapath reset reported %04h for %06h, expected %06h",
                      decision, slot, target));
    end

    // 5. Shadow pages keep their contents through a datapath reset
    begin
      logic [15:0] page [8][4];
      @(posedge clk_dp) rst_dp <= 0;
      repeat (10) @(posedge clk_ctl);
      for (int t = 0; t < 8; t++)
        for (int w = 0; w < 4; w++) begin
          page[t][w] = (t == 4 && w == 3) ? 16'h0000 : 16'($urandom);
          bus_write(shadow_address(6, t, w), page[t][w]);
        end
      @(posedge clk_dp) rst_dp <= 1;
      repeat (80) @(posedge clk_dp);
      @(posedge clk_dp) rst_dp <= 0;
      repeat (10) @(posedge clk_ctl);
      for (int t = 0; t < 8; t++)
        for (int w = 0; w < 4; w++)
          expect_read(shadow_address(6, t, w), page[t][w],
                      $sformatf("beam 6 term %0d word %0d after a datapath reset", t, w));
    end

    // 6. A read of DECISION[b] meeting the arrival of its report. The reads
    //    run back to back from every offset around the report, and each
    //    report must be returned as new exactly once.
    coincidences = 0;
    bus_write(SHADOW_ERROR, 16'h00FF);
    for (int n = 0; n < 64; n++) begin
      int          beam, news, reads;
      logic [23:0] target;
      logic [15:0] first_new;
      real         load_ns;
      beam   = n % 8;
      target = dp_time.slot + 2;
      commit(1 << beam, target);
      // The load step of slot s comes P + 5 samples before the datapath
      // boundary, and its report a little after it.
      while (!boundary_ns.exists(int'(target - 1))) @(posedge clk_dp);
      load_ns = boundary_ns[int'(target - 1)] + SLOT_NS - (EVAL_LEAD + 5) * SAMPLE_NS;
      wait_until(load_ns - 100.0 + 5.3 * (n % 32) + $urandom_range(0, 100) / 100.0);
      news       = 0;
      reads      = 0;
      first_new  = '0;
      coincided  = 0;
      watch_beam = beam;
      do begin
        bus_read(decision_address(beam), value);
        reads++;
        if (value[15]) begin
          news++;
          first_new = value;
        end
      end while (news == 0 && reads < 200);
      repeat (4) begin
        bus_read(decision_address(beam), value);
        if (value[15]) news++;
      end
      watch_beam = -1;
      coincidences += coincided;
      check(news == 1, $sformatf("beam %0d report read as new %0d times", beam, news));
      check(first_new == 16'h8001, $sformatf("beam %0d report %04h, expected accepted", beam, first_new));
      bus_read(decision_address(beam) + 1, low);
      bus_read(decision_address(beam) + 2, high);
      check({high[7:0], low} == target, $sformatf("beam %0d decision slot %06h, expected %06h",
                                                   beam, {high[7:0], low}, target));
    end
    $display("DECISION: %0d of 64 reports arrived in the cycle of a read of their register", coincidences);
    check(coincidences > 0, "no report arrived in the cycle of a read of its register");

    // 7. The decision interrupt follows DECISION_PENDING
    begin
      logic [23:0] target;
      bus_write(IRQ_ENABLE, 16'h8000);
      repeat (3) @(posedge clk_ctl);
      check(bus_int_n === 1'b1, "INT_N low with no report pending");
      target = dp_time.slot + 2;
      commit(8'h02, target);
      while (!boundary_ns.exists(int'(target))) @(posedge clk_dp);
      wait_until(boundary_ns[int'(target)] + 2000.0);
      check(bus_int_n === 1'b0, "INT_N high with a report pending and IRQ_ENABLE[15] set");
      expect_read(PENDING, 16'h0002, "DECISION_PENDING before its read");
      expect_read(decision_address(1), 16'h8001, "beam 1 report");
      repeat (3) @(posedge clk_ctl);
      check(bus_int_n === 1'b1, "INT_N low after the report was read");
      bus_write(IRQ_ENABLE, 16'h0000);
    end

    // 8. A shadow write to a pending page after a control reset, which has
    //    made the block forget the commit: the evaluator refuses it and the
    //    page keeps the committed word until the decision
    begin
      logic [23:0] target;
      bus_write(SHADOW_ERROR, 16'h00FF);
      bus_write(FLAGS, 16'h1FFF);
      bus_write(shadow_address(5, 1, 0), 16'hAAAA);
      target = dp_time.slot + 3;
      commit(8'h20, target);
      @(posedge clk_ctl) rst_ctl <= 1;
      repeat (66) @(posedge clk_ctl);
      rst_ctl <= 0;
      repeat (4) @(posedge clk_ctl);
      bus_write(shadow_address(5, 1, 0), 16'h5555);
      expect_read(SHADOW_ERROR, 16'h0020, "SHADOW_ERROR after a write to a page pending across a control reset");
      bus_read(FLAGS, value);
      check(value[7], $sformatf("FLAGS %04h after a refused write to a pending page", value));
      expect_read(shadow_address(5, 1, 0), 16'hAAAA, "pending page after a refused write");
      take_report(5, 5.0 * SLOT_NS, decision, slot);
      check(decision == 16'h8001 && slot == target,
            $sformatf("commit pending across a control reset reported %04h for %06h", decision, slot));
      bus_write(shadow_address(5, 1, 0), 16'h5555);
      expect_read(shadow_address(5, 1, 0), 16'h5555, "page written after its report");
    end

    if (errors == 0) $display("PASS tb_iface_meet");
    else             $display("FAIL tb_iface_meet: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL tb_iface_meet: time-out");
    $finish;
  end

endmodule
