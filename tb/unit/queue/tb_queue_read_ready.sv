// Read port through SRAM resets released at every phase of the datapath clock.
`timescale 1ps/1ps

module tb_queue_read_ready;
  import narni_pkg::*;

  localparam int  SLOT_SAMPLES   = 480;
  localparam int  WORDS          = SLOT_SAMPLES / 3;
  localparam int  SLOT_CYCLES    = 3 * SLOT_SAMPLES;    // clk_dp cycles a slot
  localparam int  FRAME_CYCLES   = 3 * FRAME_SAMPLES;
  localparam time DP_PERIOD      = 10851;
  localparam time SRAM_PERIOD    = 6510;
  localparam time PHASE          = 3662;
  localparam int  RELEASES       = 15;                  // clk_sram edges in three samples
  localparam int  RESET_CYCLES   = 30;                  // clk_sram cycles
  localparam int  EVENT_SLOTS    = 3;
  localparam int  SETTLE_MARK    = 200;                 // clk_dp cycles after a frame's mark
  localparam int  SETTLE_CLEAR   = 1200;                // clk_dp cycles after a release
  localparam int  RESPONSE_LIMIT = 3 * READ_DELAY;
  localparam int  BURST_LIMIT    = 400;                 // clk_dp cycles, answer of a burst request
  localparam int  BURST_CYCLES   = 60;
  localparam int  BURST_DRAIN    = 200;                 // clk_dp cycles, a burst's backlog drains
  localparam int  READY_LAG      = 4;                   // clk_dp cycles, reset to a closed crossing
  localparam int  OK_WANTED      = 50;                  // checked ok answers a beam and event

  // CLOCKS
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
  slot_t start_slot = 24'h00_0100;
  int    errors = 0;

  always @(posedge clk_dp) now <= now + 1;

  function automatic slot_t slot_at(int cycle);
    return start_slot + 24'(cycle / SLOT_CYCLES);
  endfunction

  always @(posedge clk_dp) begin
    local_slot    <= slot_at(now);
    slot_boundary <= now > 0 && now % SLOT_CYCLES == 0;
  end

  function automatic logic [71:0] pattern(int link, int beam, slot_t slot, int word);
    return {8'(link * 4 + beam), slot, 13'(word), 3'b101, slot ^ 24'h5A5A5A};
  endfunction

  // RESET HISTORY
  // Cycles at which rst_sram rose and at which sram_ready rose again.
  int reset_start [$];
  int ready_again [$];

  function automatic bit reset_between(int first, int last);
    foreach (reset_start[i])
      if (reset_start[i] >= first && reset_start[i] <= last) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int last_ready(int cycle);
    int latest = -1;
    foreach (ready_again[i])
      if (ready_again[i] <= cycle && ready_again[i] > latest) latest = ready_again[i];
    return latest;
  endfunction

  // WRITERS
  // Every frame of the current slot, 64 words in beam order and the mark,
  // one token a cycle while the port takes them. Tokens change on the
  // falling edge, where wr_ready already holds what the next rising edge
  // samples, to avoid a race with the port's registered ready.
  typedef struct {
    int first;
    int mark;
  } frame_t;

  frame_t frames [2][logic [32:0]];   // {slot, frame}

  function automatic logic [32:0] frame_key(slot_t slot, int frame);
    return {slot, 9'(frame)};
  endfunction

  for (genvar link = 0; link < 2; link++) begin : writer
    initial begin
      wr_valid[link] = 1'b0;
      wr_mark[link]  = 1'b0;
      @(posedge sram_ready);
      forever begin
        slot_t slot;
        int    frame, first;
        @(negedge clk_dp);
        while (now % FRAME_CYCLES != 10) @(negedge clk_dp);
        slot  = slot_at(now);
        frame = (now % SLOT_CYCLES) / FRAME_CYCLES;
        first = now;
        for (int k = 0; k < 65; k++) begin
          int beam, word;
          beam = k / 16;
          word = 16 * frame + k % 16;
          wr_valid[link] = 1'b1;
          wr_mark[link]  = k == 64;
          wr_beam[link]  = 2'(beam);
          wr_slot[link]  = slot;
          wr_word[link]  = k == 64 ? 13'(frame) : 13'(word);
          wr_data[link]  = pattern(link, beam, slot, word);
          while (!wr_ready[link]) @(negedge clk_dp);
          @(negedge clk_dp);
        end
        wr_valid[link] = 1'b0;
        frames[link][frame_key(slot, frame)] = '{first, now};
      end
    end
  end

  // READERS
  // Each beam reads one word in three samples of slot t - 1, beams of a link
  // on different samples, in the same cycle of the sample as the lanes, and
  // once more in the first cycle in which it sees sram_ready again. During a
  // burst every beam of one link offers a request in every cycle, which
  // fills its request crossing so that the port must refuse.
  typedef struct {
    slot_t slot;
    int    word;
    int    cycle;
    bit    burst;
  } request_t;

  request_t outstanding [8][$];
  int   read_word [8];
  int   burst_link = -1, burst_end = 0;
  logic sram_ready_before = 1'b0;
  int   taken = 0, refused = 0, refused_after_ready = 0, responses = 0, ignored = 0;
  int   checked_ok = 0, checked_not_ok = 0, unchecked = 0;
  int   wrong_word = 0, wrong_ok = 0, unanswered = 0, unasked = 0, open_in_reset = 0;
  int   longest_response = 0;
  int   ok_this_event [8];

  always @(posedge clk_dp) sram_ready_before <= sram_ready;

  function automatic bit on_grid(int beam, int cycle);
    return cycle % 3 == 2 && (cycle / 3 + beam % 4) % 3 == 0;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : reader
    initial begin
      read_word[b] = 40 * (b % 4);
      rd_req_valid[b] = 1'b0;
    end

    always @(posedge clk_dp) begin
      bit in_burst;

      if (rd_req_valid[b] && rd_req_ready[b] && sram_ready) begin
        outstanding[b].push_back('{rd_req_slot[b], int'(rd_req_word[b]), now,
                                   burst_link == b / 4 && now < burst_end + BURST_DRAIN});
        taken++;
      end else if (rd_req_valid[b] && !rd_req_ready[b]) begin
        refused++;
        if (sram_ready && !(burst_link == b / 4 && now < burst_end + BURST_DRAIN))
          refused_after_ready++;
      end

      in_burst = burst_link == b / 4 && now < burst_end;
      rd_req_valid[b] <= 1'b0;
      if (sram_ready && (in_burst || on_grid(b, now) || !sram_ready_before)) begin
        rd_req_valid[b] <= 1'b1;
        rd_req_slot[b]  <= slot_at(now + 1) - 24'd1;
        rd_req_word[b]  <= 13'(read_word[b]);
        read_word[b] = (read_word[b] + 1) % WORDS;
      end
    end
  end

  // RESPONSE CHECK
  // A response takes the oldest taken request of its beam. With ok set its
  // data must be the word written at that request's address, so an answer
  // to a refused request, or a list shifted by one, shows as a wrong word.
  // The list is emptied while sram_ready is low, as the lane does.
  always @(posedge clk_dp) begin
    for (int b = 0; b < 8; b++)
      if (rd_rsp_valid[b] && !sram_ready)
        ignored++;
      else if (rd_rsp_valid[b]) begin
        request_t    request;
        logic [32:0] key;
        int          link, expected;

        responses++;
        if (outstanding[b].size() == 0) begin
          if (unasked < 10) $display("FAIL beam %0d: response with no taken request at cycle %0d", b, now);
          unasked++;
          continue;
        end
        request = outstanding[b].pop_front();
        link = b / 4;
        key  = frame_key(request.slot, request.word / 16);
        if (now - request.cycle > longest_response) longest_response = now - request.cycle;

        // expected ok: 1 yes, 0 no, -1 either
        expected = -1;
        if (frames[link].exists(key)) begin
          frame_t record;
          record = frames[link][key];
          if (reset_between(record.first, request.cycle))
            expected = reset_between(record.mark, request.cycle - SETTLE_MARK) ? 0 : -1;
          else if (record.first > last_ready(request.cycle) + SETTLE_CLEAR &&
                   record.mark + SETTLE_MARK < request.cycle)
            expected = 1;
        end

        if (expected == 1) checked_ok++;
        else if (expected == 0) checked_not_ok++;
        else unchecked++;

        if (rd_rsp_ok[b] && rd_rsp_data[b] !== pattern(link, b % 4, request.slot, request.word)) begin
          if (wrong_word < 10)
            $display("FAIL beam %0d: slot %h word %0d taken at cycle %0d answered with %h at cycle %0d",
                     b, request.slot, request.word, request.cycle, rd_rsp_data[b], now);
          wrong_word++;
        end else if (expected != -1 && rd_rsp_ok[b] != 1'(expected)) begin
          if (wrong_ok < 10)
            $display("FAIL beam %0d: slot %h word %0d taken at cycle %0d answered ok %0d, expected %0d",
                     b, request.slot, request.word, request.cycle, rd_rsp_ok[b], expected);
          wrong_ok++;
        end else if (expected == 1)
          ok_this_event[b]++;
      end

    if (!sram_ready)
      for (int b = 0; b < 8; b++) outstanding[b].delete();

    for (int b = 0; b < 8; b++)
      if (outstanding[b].size() != 0 &&
          now - outstanding[b][0].cycle > (outstanding[b][0].burst ? BURST_LIMIT : RESPONSE_LIMIT)) begin
        if (unanswered < 10)
          $display("FAIL beam %0d: slot %h word %0d taken at cycle %0d not answered by cycle %0d", b,
                   outstanding[b][0].slot, outstanding[b][0].word, outstanding[b][0].cycle, now);
        unanswered++;
        void'(outstanding[b].pop_front());
      end
  end

  // PORT CLOSED IN RESET
  // The request crossing sees the SRAM side's reset through a synchronizer,
  // so its ready may stay high for a few cycles after rst_sram rises.
  int reset_age = 0;

  always @(posedge clk_dp) begin
    reset_age <= rst_sram ? reset_age + 1 : 0;
    if (reset_age > READY_LAG && rd_req_ready != '0) begin
      if (open_in_reset < 10)
        $display("FAIL cycle %0d: rd_req_ready %b while rst_sram is asserted", now, rd_req_ready);
      open_in_reset++;
    end
  end

  // RELEASE TIMING
  // For each release, the clk_dp cycles until sram_ready and until the last
  // beam's rd_req_ready rise.
  int release_cycle = -1, to_sram_ready [RELEASES], to_port_ready [RELEASES];
  int release_phase [RELEASES];
  int event_index = -1;
  bit ready_seen [8];

  always @(posedge clk_dp)
    if (event_index >= 0 && release_cycle >= 0 && !rst_sram) begin
      if (sram_ready && !sram_ready_before) begin
        to_sram_ready[event_index] = now - release_cycle;
        ready_again.push_back(now);
        if (rd_req_ready != '1) begin
          $display("FAIL release %0d: sram_ready rose with rd_req_ready %b", event_index, rd_req_ready);
          errors++;
        end
      end
      for (int b = 0; b < 8; b++)
        if (rd_req_ready[b] && !ready_seen[b]) begin
          ready_seen[b] = 1'b1;
          if (now - release_cycle > to_port_ready[event_index])
            to_port_ready[event_index] = now - release_cycle;
        end
    end

  // SEQUENCE
  // +releases=<n> runs the first n release phases only.
  int releases = RELEASES;

  initial begin
    void'($value$plusargs("releases=%d", releases));
    if (releases < 1 || releases > RELEASES) $fatal(1, "+releases takes 1 to %0d", RELEASES);
  end

  initial begin
    wr_beam = '0; wr_slot = '0; wr_word = '0; wr_data = '0;
    rd_req_slot = '0; rd_req_word = '0;
    realign = 1'b0;
    #1;
    rst_dp = 1'b1;
    rst_sram = 1'b1;
    repeat (20) @(posedge clk_dp);
    rst_sram <= 1'b0;
    rst_dp <= 1'b0;
    @(posedge sram_ready);
    ready_again.push_back(now);

    // two slots to fill the ring behind the readers
    repeat (3 * SLOT_CYCLES) @(posedge clk_dp);

    for (int k = 0; k < releases; k++) begin
      int edges;

      // reset in mid-stream, 200 cycles into the slot
      while (now % SLOT_CYCLES != 200) @(posedge clk_dp);
      foreach (ok_this_event[b]) ok_this_event[b] = 0;
      @(posedge clk_sram);
      rst_sram <= 1'b1;
      reset_start.push_back(now);
      repeat (RESET_CYCLES) @(posedge clk_sram);

      // release on the k-th clk_sram edge after the first cycle of a sample
      // whose read group is beam 0's
      @(posedge clk_dp);
      while (now % 9 != 0) @(posedge clk_dp);
      edges = 0;
      while (edges <= k) begin
        @(posedge clk_sram);
        edges++;
      end
      release_phase[k] = now % 9;
      rst_sram <= 1'b0;
      release_cycle = now;
      event_index = k;
      to_sram_ready[k] = -1;
      to_port_ready[k] = -1;
      foreach (ready_seen[b]) ready_seen[b] = 1'b0;

      // a burst on one link from the first cycle of sram_ready, and one on
      // the other link in mid-stream
      @(posedge sram_ready);
      burst_link = k % 2;
      burst_end = now + BURST_CYCLES;
      repeat (SLOT_CYCLES) @(posedge clk_dp);
      burst_link = 1 - k % 2;
      burst_end = now + BURST_CYCLES;

      repeat ((EVENT_SLOTS - 1) * SLOT_CYCLES - 400) @(posedge clk_dp);
      for (int b = 0; b < 8; b++)
        if (ok_this_event[b] < OK_WANTED) begin
          $display("FAIL release %0d: beam %0d had %0d checked ok answers, fewer than %0d",
                   k, b, ok_this_event[b], OK_WANTED);
          errors++;
        end
    end

    repeat (2 * BURST_LIMIT) @(posedge clk_dp);
    report();
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL tb_queue_read_ready: time-out at cycle %0d", now);
    $finish;
  end

  task automatic report();
    $display("release  clk_sram edge  cycle in 9  to sram_ready  to last rd_req_ready");
    for (int k = 0; k < releases; k++)
      $display("%7d  %13d  %10d  %12d  %20d", k, k + 1, release_phase[k], to_sram_ready[k],
               to_port_ready[k]);
    $display("requests %0d taken, %0d refused (%0d with sram_ready high outside a burst)",
             taken, refused, refused_after_ready);
    $display("responses %0d: %0d checked ok, %0d checked not ok, %0d unchecked, %0d ignored in reset; longest %0d cycles",
             responses, checked_ok, checked_not_ok, unchecked, ignored, longest_response);
    $display("errors: %0d wrong word, %0d wrong ok, %0d unanswered, %0d unasked, %0d ready in reset",
             wrong_word, wrong_ok, unanswered, unasked, open_in_reset);
    $display("bank A part: setup %0d hold %0d contention %0d; bank B part: setup %0d hold %0d contention %0d",
             part_a.setup_violations, part_a.hold_violations, part_a.contentions,
             part_b.setup_violations, part_b.hold_violations, part_b.contentions);
    errors += wrong_word + wrong_ok + unanswered + unasked + open_in_reset;
    errors += part_a.setup_violations + part_a.hold_violations + part_a.contentions +
              part_b.setup_violations + part_b.hold_violations + part_b.contentions;
    if (refused == 0) begin
      $display("FAIL no request was refused, so the refusal rule was not exercised");
      errors++;
    end
    if (errors == 0) $display("PASS tb_queue_read_ready");
    else             $display("FAIL tb_queue_read_ready, %0d errors", errors);
    $finish;
  endtask

endmodule
