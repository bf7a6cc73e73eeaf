// Slot queue with both banks against the part models: frames written by
// timestamp, reads by output time, boundary invalidation, place reuse, zeroed
// and broken frames, and resets of each side in mid-traffic.
`timescale 1ps/1ps

module tb_slot_queue;
  import narni_pkg::*;

  localparam int  SLOT_SAMPLES = 480;
  localparam int  FRAMES       = SLOT_SAMPLES / FRAME_SAMPLES;
  localparam int  SLOT_CYCLES  = 3 * SLOT_SAMPLES;      // clk_dp cycles a slot
  localparam int  FRAME_CYCLES = 3 * FRAME_SAMPLES;
  localparam time DP_PERIOD    = 10851;
  localparam time SRAM_PERIOD  = 6510;
  localparam time PHASE        = 3662;
  localparam int  SLOTS        = 72;
  localparam int  SETTLE_MARK  = 400;                   // clk_dp cycles
  localparam int  SETTLE_EVENT = 120;
  localparam int  SETTLE_CLEAR = 1200;                  // after a clear of every place
  localparam int  RESPONSE_LIMIT = 3 * READ_DELAY;
  localparam real WRITE_ALLOCATION = 20.0;              // samples, write step of the latency budget

  // CLOCKS AND RESETS
  logic clk_dp = 1'b0, clk_sram = 1'b0;
  logic [1:0] clk_sram_fwd = 2'b00;
  logic rst_dp = 1'b0, rst_sram = 1'b0;

  initial forever #(DP_PERIOD / 2) clk_dp = !clk_dp;
  initial begin
    #(SRAM_PERIOD / 4);
    forever #(SRAM_PERIOD / 2) clk_sram = !clk_sram;
  end
  initial begin
    #(SRAM_PERIOD / 4 + PHASE);
    forever #(SRAM_PERIOD / 2) clk_sram_fwd = ~clk_sram_fwd;
  end

  // DUT
  logic [1:0]              wr_valid, wr_ready, wr_mark;
  logic [1:0][1:0]         wr_beam;
  slot_t [1:0]             wr_slot;
  logic [1:0][12:0]        wr_word;
  logic [1:0][71:0]        wr_data;
  logic [7:0]              rd_req_valid, rd_req_ready, rd_rsp_valid, rd_rsp_ok;
  slot_t [7:0]             rd_req_slot;
  logic [7:0][12:0]        rd_req_word;
  logic [7:0][71:0]        rd_rsp_data;
  slot_t                   local_slot;
  logic                    slot_boundary, realign, sram_ready;
  logic [8:0]              sram_ready_copy;
  logic                    sa_clk, sa_ce_n, sa_we_n, sb_clk, sb_ce_n, sb_we_n;
  logic [20:0]             sa_addr, sb_addr;
  wire  [71:0]             sa_dq, sb_dq;
  logic [71:0]             a_drivers, b_drivers;

  slot_queue #(.SLOT_SAMPLES(SLOT_SAMPLES)) dut (.*);

  zbt_sram part_a (.sram_clk(sa_clk), .sram_addr(sa_addr), .sram_ce_n(sa_ce_n),
                   .sram_we_n(sa_we_n), .sram_dq(sa_dq), .fpga_driving(|a_drivers));
  zbt_sram part_b (.sram_clk(sb_clk), .sram_addr(sb_addr), .sram_ce_n(sb_ce_n),
                   .sram_we_n(sb_we_n), .sram_dq(sb_dq), .fpga_driving(|b_drivers));

  for (genvar i = 0; i < 72; i++) begin : probe
    assign a_drivers[i] = dut.bank[0].pins_a.controller.pins.dq_pin[i].buffer.driving;
    assign b_drivers[i] = dut.bank[1].pins_b.controller.pins.dq_pin[i].buffer.driving;
  end

  // TIME
  int    now = 0;                     // clk_dp cycles
  slot_t start_slot = 24'hFF_FFF8;    // the run crosses the slot number wrap
  int    errors = 0;

  always @(posedge clk_dp) now <= now + 1;

  function automatic slot_t slot_at(int cycle);
    return start_slot + 24'(cycle / SLOT_CYCLES);
  endfunction

  always @(posedge clk_dp) begin
    local_slot    <= slot_at(now);
    slot_boundary <= now > 0 && now % SLOT_CYCLES == 0;
  end

  // EVENTS
  // Every invalidation of a place (boundary, realignment, reset) is kept
  // with its time, so the expected answer of a read can be worked out.
  int place_event [2][64][$];
  int all_event [$];

  always @(posedge clk_dp)
    if (now > 0 && now % SLOT_CYCLES == 0)
      for (int l = 0; l < 2; l++)
        place_event[l][int'(6'(slot_at(now) + 24'd3))].push_back(now);

  function automatic int last_invalidation(int link, int place, int limit);
    int latest = -1;
    foreach (place_event[link][place][i])
      if (place_event[link][place][i] <= limit && place_event[link][place][i] > latest)
        latest = place_event[link][place][i];
    foreach (all_event[i])
      if (all_event[i] <= limit && all_event[i] > latest)
        latest = all_event[i];
    return latest;
  endfunction

  function automatic logic [71:0] pattern(int link, int beam, slot_t slot, int word);
    return {8'(link * 4 + beam), slot, 13'(word), 3'b101, slot ^ 24'h5A5A5A};
  endfunction

  // FRAME RECORDS
  // state: 0 not written, 1 complete, 2 zeroed, 3 unknown (a reset or clear
  // may have cut it), 4 broken run
  typedef struct {
    int state;
    int first_token;
    int mark_time;
    bit zeroed;
  } frame_t;

  frame_t frames [2][logic [23:0]][FRAMES];

  function automatic frame_t frame_of(int link, slot_t slot, int frame);
    frame_t none;
    none.state = 0;
    none.first_token = 0;
    none.mark_time = 0;
    none.zeroed = 1'b0;
    if (!frames[link].exists(slot)) return none;
    return frames[link][slot][frame];
  endfunction

  function automatic int near_event(int first, int last);
    foreach (all_event[i])
      if (all_event[i] + SETTLE_CLEAR >= first && all_event[i] <= last + SETTLE_EVENT)
        return 1;
    return 0;
  endfunction

  // WRITERS
  // Each link writes every frame of the current slot as the frame store
  // does: 64 words in beam order then the mark, one token a cycle.
  int frames_written = 0, frames_zeroed = 0, frames_missing = 0, frames_broken = 0;

  // +frame_offset=<n> moves the frames' first tokens against the read grid
  int frame_offset = 10;
  initial void'($value$plusargs("frame_offset=%d", frame_offset));

  for (genvar link = 0; link < 2; link++) begin : writer
    initial begin
      wr_valid[link] = 1'b0;
      wr_mark[link]  = 1'b0;
      @(posedge sram_ready);
      forever begin
        slot_t slot;
        int    frame, kind, first;
        time   first_time;
        // wait for the next frame time of the current slot
        @(posedge clk_dp);
        while (now % FRAME_CYCLES != frame_offset) @(posedge clk_dp);
        slot  = slot_at(now);
        frame = (now % SLOT_CYCLES) / FRAME_CYCLES;
        if (!frames[link].exists(slot))
          foreach (frames[link][slot][f]) frames[link][slot][f].state = 0;
        // 0 normal, 1 zeroed (CRC error), 2 missing, 3 broken run
        kind = (slot % 5 == 3 && frame == 3) ? 1 :
               (slot % 7 == 2 && frame == 6) ? 2 :
               (slot % 6 == 4 && frame == 8 && link == 1) ? 3 : 0;
        first = now;
        first_time = $time;
        if (kind != 2) begin
          for (int k = 0; k < 65; k++) begin
            int beam, word;
            beam = k / 16;
            word = 16 * frame + k % 16;
            if (kind == 3 && k == 21) continue;
            wr_valid[link] <= 1'b1;
            wr_mark[link]  <= k == 64;
            wr_beam[link]  <= 2'(beam);
            wr_slot[link]  <= slot;
            wr_word[link]  <= k == 64 ? 13'(frame) : 13'(word);
            wr_data[link]  <= kind == 1 ? '0 : pattern(link, beam, slot, word);
            @(posedge clk_dp);
            while (!wr_ready[link]) @(posedge clk_dp);
          end
          wr_valid[link] <= 1'b0;
        end
        if (kind != 2 && !near_event(first, now))
          mark_due[link][{slot[5:0], 9'(frame)}] = first_time + 64 * DP_PERIOD;
        frames[link][slot][frame].first_token = first;
        frames[link][slot][frame].mark_time  = now;
        frames[link][slot][frame].zeroed     = kind == 1;
        frames[link][slot][frame].state =
            near_event(first, now) ? 3 : kind == 0 ? 1 : kind == 1 ? 2 : kind == 2 ? 0 : 4;
        case (kind)
          0: frames_written++;
          1: frames_zeroed++;
          2: frames_missing++;
          default: frames_broken++;
        endcase
      end
    end
  end

  // WRITE LATENCY
  // From the cycle in which the frame store would emit the mark (its first
  // token plus 64 cycles) to the mark at S4, where its bit is written after
  // the frame's last write has been issued.
  localparam time SAMPLE_PERIOD = 3 * DP_PERIOD;
  time mark_due [2][logic [14:0]];
  int  marks_timed = 0;
  real latency_sum = 0.0, latency_worst = 0.0, latency_best = 1.0e9;

  for (genvar link = 0; link < 2; link++) begin : mark_timer
    always @(posedge clk_sram)
      if (!rst_sram && dut.bank[link].manager.s4_mark) begin
        logic [14:0] key;
        key = dut.bank[link].manager.s4_bit_addr;
        if (mark_due[link].exists(key)) begin
          real latency;
          latency = real'($time - mark_due[link][key]) / real'(SAMPLE_PERIOD);
          latency_sum += latency;
          if (latency > latency_worst) latency_worst = latency;
          if (latency < latency_best) latency_best = latency;
          marks_timed++;
          mark_due[link].delete(key);
        end
      end
  end

  // READERS
  // Beam b of a link reads slot t - depth[b]: 1 and 2 are well inside the
  // ring, 60 is the oldest place still valid, 61 was invalidated at this
  // slot's boundary and 64 is the same place reused by the current slot.
  typedef struct {
    slot_t slot;
    int    word;
    int    time_issued;
  } request_t;

  request_t outstanding [8][$];
  int depth_choice [5] = '{1, 2, 60, 61, 64};
  int checked_ok = 0, checked_not_ok = 0, unchecked = 0, responses = 0, max_latency = 0;
  int min_latency = 1 << 30;
  int wrong_ok = 0, wrong_data = 0, missing = 0;
  int first_cycle_requests = 0, refused = 0;
  logic sram_ready_before = 1'b0;

  always @(posedge clk_dp) sram_ready_before <= sram_ready;

  // +phase=<four digits> puts beam b of each link on the sample grid at
  // phase digit b: it reads on the samples s with (s + phase) mod 3 of 0 (one
  // word in three samples) or, with +fast, of 0 or 1 (two in three).
  bit fast, phased;
  string phase_text;
  int phase [4] = '{0, 0, 0, 0};

  initial begin
    fast = $test$plusargs("fast");
    phased = $value$plusargs("phase=%s", phase_text);
    if (phased) begin
      if (phase_text.len() != 4) $fatal(1, "+phase takes four digits, not %s", phase_text);
      for (int b = 0; b < 4; b++) begin
        phase[b] = phase_text[b] - "0";
        if (phase[b] < 0 || phase[b] > 2) $fatal(1, "+phase digit %0d is not 0, 1 or 2", b);
      end
      $display("beam phases %s%s", phase_text, fast ? ", two words in three samples" : "");
    end
  end

  function automatic bit on_grid(int beam, int cycle);
    int position;
    if (cycle % 3 != 0) return 1'b0;
    position = (cycle / 3 + phase[beam % 4]) % 3;
    return fast ? position != 2 : position == 0;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : reader
    int word_index = 0;
    int pace = 0;
    int interval = 9;
    initial if (fast) interval = 3;
    initial rd_req_valid[b] = 1'b0;

    always @(posedge clk_dp) begin
      logic  send;
      slot_t slot;
      int    depth;

      // a request is listed in the cycle in which the port takes it
      if (rd_req_valid[b] && !rd_req_ready[b])
        refused++;
      else if (rd_req_valid[b] && sram_ready && !rst_dp)
        outstanding[b].push_back('{rd_req_slot[b], int'(rd_req_word[b]), now});

      rd_req_valid[b] <= 1'b0;
      pace = pace + 1;
      // a request in the first cycle after a reset, then one every 9 cycles,
      // or with +fast two in 9 cycles, 3 and 6 apart, as a lane whose read
      // index steps by two samples every sample
      send = sram_ready && (!sram_ready_before ||
                            (phased ? pace >= 3 && on_grid(b, now) : pace >= interval));
      if (send && !sram_ready_before) first_cycle_requests++;
      if (send) begin
        pace = 0;
        if (fast) interval = interval == 3 ? 6 : 3;
        depth = depth_choice[(b % 4 + now / 997) % 5];
        slot = slot_at(now + 2) - 24'(depth);
        word_index = (word_index + 7) % (SLOT_SAMPLES / 3);
        rd_req_valid[b] <= 1'b1;
        rd_req_slot[b]  <= slot;
        rd_req_word[b]  <= 13'(word_index);
      end
    end
  end

  // RESPONSE CHECK
  // A response is checked before the reset flush of the same edge, because
  // the sequence's reset can land on the edge that takes the last response.
  always @(posedge clk_dp) begin
    for (int b = 0; b < 8; b++)
      if (rd_rsp_valid[b]) begin
        request_t request;
        frame_t   record;
        int       link, frame, latest, expected;
        logic [71:0] data_expected;

        responses++;
        if (outstanding[b].size() == 0) begin
          $display("FAIL beam %0d: response with no request at cycle %0d", b, now);
          errors++;
          continue;
        end
        request = outstanding[b].pop_front();
        link    = b / 4;
        frame   = request.word / 16;
        record  = frame_of(link, request.slot, frame);
        if (now - request.time_issued > max_latency) max_latency = now - request.time_issued;
        if (now - request.time_issued < min_latency) min_latency = now - request.time_issued;

        // expected ok: 1 yes, 0 no, -1 either
        if (record.state == 0 || record.state == 4)
          expected = 0;
        else if (record.state == 3 || request.time_issued < record.mark_time + SETTLE_MARK)
          expected = -1;
        else begin
          latest = last_invalidation(link, int'(request.slot[5:0]), request.time_issued + SETTLE_EVENT);
          if (latest < record.first_token - SETTLE_EVENT)
            expected = 1;
          else if (latest + SETTLE_EVENT < request.time_issued && latest > record.mark_time)
            expected = 0;
          else
            expected = -1;
        end

        data_expected = record.zeroed ? '0 : pattern(link, b % 4, request.slot, request.word);

        if (expected == -1) unchecked++;
        else if (expected == 1) checked_ok++;
        else checked_not_ok++;

        if (expected != -1 && rd_rsp_ok[b] != 1'(expected)) wrong_ok++;
        if (rd_rsp_ok[b] && rd_rsp_data[b] !== data_expected) wrong_data++;
        if ((expected != -1 && rd_rsp_ok[b] != 1'(expected)) ||
            (rd_rsp_ok[b] && rd_rsp_data[b] !== data_expected)) begin
          if (errors < 20)
            $display("FAIL beam %0d slot %h word %0d (issued %0d, frame state %0d): ok %0d expected %0d, data %h expected %h at cycle %0d",
                     b, request.slot, request.word, request.time_issued, record.state,
                     rd_rsp_ok[b], expected, rd_rsp_data[b], data_expected, now);
          errors++;
        end
      end

    // flush on every reset: both sides of each crossing drop their words
    if (rst_dp || !sram_ready)
      for (int b = 0; b < 8; b++) outstanding[b].delete();
  end

  // response deadline
  always @(posedge clk_dp)
    for (int b = 0; b < 8; b++)
      if (outstanding[b].size() != 0 && now - outstanding[b][0].time_issued > RESPONSE_LIMIT) begin
        if (errors < 20)
          $display("FAIL beam %0d: no response within %0d cycles of cycle %0d", b,
                   RESPONSE_LIMIT, outstanding[b][0].time_issued);
        errors++;
        missing++;
        void'(outstanding[b].pop_front());
      end

  // SEQUENCE
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_dp);
  endtask

  // +run_in=<slots> shortens the first phase, and +fault=<n> plants a fault
  // in bank A to see the checks fail: 1 marks set no bit, 2 a write may follow
  // a read directly, 3 every place looks owned, 4 a write turn ends as soon as
  // a read waits.
  int run_in = 62, fault = 0;

  initial begin
    void'($value$plusargs("run_in=%d", run_in));
    if ($value$plusargs("fault=%d", fault)) $display("planted fault %0d", fault);
    case (fault)
      1: force dut.bank[0].manager.set_bit = 1'b0;
      2: force dut.bank[0].manager.last_read = 1'b0;
      3: force dut.bank[0].manager.own = 1'b1;
      4: force dut.bank[0].manager.turn_spent = 1'b1;
      default: ;
    endcase
  end

  initial begin
    wr_beam = '0; wr_slot = '0; wr_word = '0; wr_data = '0;
    realign = 1'b0;
    #1;
    rst_dp = 1'b1;
    rst_sram = 1'b1;
    wait_cycles(20);
    rst_sram <= 1'b0;
    rst_dp <= 1'b0;
    all_event.push_back(now);

    // run in long enough to read 60 slots back
    wait_cycles(run_in * SLOT_CYCLES + 200);

    // SRAM side reset in mid-traffic
    $display("SRAM reset at cycle %0d", now);
    all_event.push_back(now);
    @(posedge clk_sram) rst_sram <= 1'b1;
    repeat (40) @(posedge clk_sram);
    rst_sram <= 1'b0;
    wait_cycles(3 * SLOT_CYCLES + 500);

    // datapath side reset alone
    $display("datapath reset at cycle %0d", now);
    all_event.push_back(now);
    rst_dp <= 1'b1;
    wait_cycles(64);
    rst_dp <= 1'b0;
    wait_cycles(2 * SLOT_CYCLES + 300);

    // time-base realignment
    $display("realignment at cycle %0d", now);
    all_event.push_back(now);
    realign <= 1'b1;
    wait_cycles(1);
    realign <= 1'b0;
    wait_cycles(3 * SLOT_CYCLES);

    report();
  end

  // bank A load: accesses, and idle cycles spent while work was waiting
  int load_reads = 0, load_writes = 0, load_gaps = 0, load_cycles = 0;

  // write backlog: tokens held in bank A's backlog, and cycles in which a
  // link could not hand over its token while the SRAM side was up
  int backlog_worst = 0, writer_held [2] = '{0, 0};

  always @(posedge clk_sram)
    if (!rst_sram) begin
      int held;
      held = int'(10'(dut.bank[0].token_backlog.write_pointer - dut.bank[0].token_backlog.read_pointer)) +
             int'(dut.bank[0].token_backlog.head_count) + int'(dut.bank[0].token_backlog.in_flight);
      if (held > backlog_worst) backlog_worst = held;
    end

  always @(posedge clk_dp)
    for (int l = 0; l < 2; l++)
      if (sram_ready && wr_valid[l] && !wr_ready[l]) writer_held[l]++;

  // read wait at S0: cycles from a read head becoming valid to its pick
  int head_age [4] = '{0, 0, 0, 0};
  int read_wait_worst = 0;

  always @(posedge clk_sram)
    if (rst_sram)
      head_age = '{0, 0, 0, 0};
    else
      for (int b = 0; b < 4; b++)
        if (dut.bank[0].manager.rq_ready[b]) begin
          if (head_age[b] > read_wait_worst) read_wait_worst = head_age[b];
          head_age[b] = 0;
        end else if (dut.bank[0].manager.rq_valid[b])
          head_age[b]++;

  // reads that a waiting write let pass, and turns that reads had to give
  // way to
  int read_run_worst = 0, forced_turns = 0;

  always @(posedge clk_sram)
    if (!rst_sram) begin
      if (int'(dut.bank[0].manager.read_count) > read_run_worst)
        read_run_worst = int'(dut.bank[0].manager.read_count);
      if (!dut.bank[0].manager.turn_open && dut.bank[0].manager.read_due &&
          dut.bank[0].manager.read_waiting && dut.bank[0].manager.write_waiting)
        forced_turns++;
    end

  int window_busy = 0, window_cycles = 0, worst_busy = 0;
  localparam int WINDOW_CYCLES = 240;                   // clk_sram cycles of one frame

  always @(posedge clk_sram)
    if (!rst_sram) begin
      logic busy;
      load_cycles++;
      if (dut.bank[0].manager.pick == 3) load_reads++;
      if (dut.bank[0].manager.pick == 1) load_writes++;
      if (dut.bank[0].manager.pick == 0 &&
          (dut.bank[0].manager.read_waiting || dut.bank[0].manager.wq_valid)) load_gaps++;
      busy = dut.bank[0].manager.pick != 0 || dut.bank[0].manager.read_waiting ||
             dut.bank[0].manager.wq_valid;
      window_busy += int'(busy);
      window_cycles++;
      if (window_cycles == WINDOW_CYCLES) begin
        if (window_busy > worst_busy) worst_busy = window_busy;
        window_busy = 0;
        window_cycles = 0;
      end
    end

  int capture_count [2][72];

  for (genvar i = 0; i < 72; i++) begin : capture_probe
    always @(posedge clk_sram) begin
      capture_count[0][i] = dut.bank[0].pins_a.controller.pins.dq_pin[i].in_register.violations;
      capture_count[1][i] = dut.bank[1].pins_b.controller.pins.dq_pin[i].in_register.violations;
    end
  end

  task automatic report();
    int captures = 0;
    foreach (capture_count[l, i]) captures += capture_count[l][i];
    $display("frames: %0d written, %0d zeroed, %0d missing, %0d broken",
             frames_written, frames_zeroed, frames_missing, frames_broken);
    $display("responses %0d: %0d checked ok, %0d checked not ok, %0d near an event; first-cycle requests %0d, refused %0d",
             responses, checked_ok, checked_not_ok, unchecked, first_cycle_requests, refused);
    $display("errors: %0d wrong ok, %0d wrong data, %0d missing responses", wrong_ok, wrong_data, missing);
    $display("bank A cycles %0d: reads %0d, writes %0d, idle with work waiting %0d",
             load_cycles, load_reads, load_writes, load_gaps);
    $display("bank A busy in the worst frame: %0d of %0d cycles", worst_busy, WINDOW_CYCLES);
    $display("write latency over %0d marks: best %0.2f, mean %0.2f, worst %0.2f samples",
             marks_timed, latency_best, latency_sum / (marks_timed > 0 ? marks_timed : 1), latency_worst);
    $display("response %0d to %0d clk_dp cycles (limit %0d)", min_latency, max_latency, RESPONSE_LIMIT);
    $display("bank A write backlog worst %0d tokens; writers held %0d and %0d clk_dp cycles",
             backlog_worst, writer_held[0], writer_held[1]);
    $display("bank A read wait at S0 worst %0d clk_sram cycles, reads passing a waiting write %0d, turns forced by reads %0d",
             read_wait_worst, read_run_worst, forced_turns);
    $display("bank A part: %0d writes, %0d reads, setup %0d hold %0d contention %0d first-edge CE %0d",
             part_a.writes, part_a.reads, part_a.setup_violations, part_a.hold_violations,
             part_a.contentions, part_a.ce_first_edge_errors);
    $display("bank B part: %0d writes, %0d reads, setup %0d hold %0d contention %0d first-edge CE %0d",
             part_b.writes, part_b.reads, part_b.setup_violations, part_b.hold_violations,
             part_b.contentions, part_b.ce_first_edge_errors);
    if (part_a.setup_violations + part_a.hold_violations + part_a.contentions +
        part_a.ce_first_edge_errors + part_b.setup_violations + part_b.hold_violations +
        part_b.contentions + part_b.ce_first_edge_errors + captures != 0) begin
      $display("FAIL pin checks, capture register violations %0d", captures);
      errors++;
    end
    if (latency_worst > WRITE_ALLOCATION) begin
      $display("FAIL write latency above the %0.1f-sample allocation", WRITE_ALLOCATION);
      errors++;
    end
    if (checked_ok < 1000 || checked_not_ok < 200 || first_cycle_requests < 16) begin
      $display("FAIL too few checked responses");
      errors++;
    end
    if (errors == 0) $display("PASS tb_slot_queue");
    else             $display("FAIL tb_slot_queue, %0d errors", errors);
    $finish;
  endtask

endmodule
