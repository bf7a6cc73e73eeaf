// Write share of one SRAM bank when four beams read fast on different samples.
`timescale 1ps/1ps

module tb_queue_write_share;
  import narni_pkg::*;

  localparam int  SLOT_SAMPLES  = 480;
  localparam int  WORDS         = SLOT_SAMPLES / 3;
  localparam int  SLOT_CYCLES   = 3 * SLOT_SAMPLES;     // clk_dp cycles a slot
  localparam int  FRAME_CYCLES  = 3 * FRAME_SAMPLES;
  localparam time DP_PERIOD     = 10851;
  localparam time SRAM_PERIOD   = 6510;
  localparam time PHASE         = 3662;
  localparam time SAMPLE_PERIOD = 3 * DP_PERIOD;

  localparam real WRITE_ALLOCATION = 20.0;              // samples, latency budget
  localparam int  BACKLOG_LIMIT    = 128;               // words, two frames
  localparam int  STORE_SPARE      = 6;                 // frame store buffers beyond the two in use
  localparam int  PATH_WORDS       = 480 + 16 + 16;     // backlog FIFO, crossing, heads and pipeline
  localparam int  RESPONSE_LIMIT   = 3 * READ_DELAY;    // clk_dp cycles
  localparam int  SETTLE           = 200;               // clk_dp cycles after a frame's last write

  // A write is seen at the part's clock edge. The queue issued it three
  // clk_sram cycles and the forwarded clock's phase earlier (controller issue
  // register, command pipe, I/O register), so that lag is taken off.
  localparam time PIN_LAG = 3 * SRAM_PERIOD + PHASE;

  // Writers start at slot 1, after the clear that follows the reset, readers
  // at slot 3, and frames are timed from slot 4 on.
  localparam int WRITE_START   = SLOT_CYCLES;
  localparam int READ_START    = 3 * SLOT_CYCLES;
  localparam int MEASURE_START = 4 * SLOT_CYCLES;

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

  // LOAD SETTINGS
  // +step=2 reads as lanes whose index steps two samples a sample (two words
  // in three samples), +step=1 as lanes at one sample a sample. +phases_a and
  // +phases_b give each beam's sample phase, one digit a beam.
  int    step = 2;
  string phases_text [2];
  int    phase [8];
  int    frames_wanted = 600;                           // timed frames a bank

  initial begin
    phases_text[0] = "0011";
    phases_text[1] = "0120";
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("phases_a=%s", phases_text[0]));
    void'($value$plusargs("phases_b=%s", phases_text[1]));
    void'($value$plusargs("frames=%d", frames_wanted));
    for (int l = 0; l < 2; l++) begin
      if (phases_text[l].len() != 4) $fatal(1, "phases must have four digits");
      for (int b = 0; b < 4; b++) phase[4 * l + b] = phases_text[l][b] - "0";
    end
    if (step != 1 && step != 2) $fatal(1, "step must be 1 or 2");
    $display("read step %0d samples a sample, phases bank A %s, bank B %s, %0d frames a bank",
             step, phases_text[0], phases_text[1], frames_wanted);
  end

  // A beam at two samples a sample adds a word on two samples of every three
  // and skips the one where (sample - phase) mod 3 is 2. At one sample a
  // sample it adds a word where (sample - phase) mod 3 is 0.
  function automatic bit beam_reads(int beam, int sample);
    int position = (sample + 3 - phase[beam]) % 3;
    return step == 2 ? position != 2 : position == 0;
  endfunction

  // TIME
  int    now = 0;                     // clk_dp cycles
  slot_t start_slot = 24'h00_0040;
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

  // FRAME RECORDS
  typedef struct {
    time due;                         // the frame store has the frame
    int  due_cycle;
    int  words_written;
    time last_write;
    int  done_cycle;                  // -1 until every word is written
  } frame_t;

  frame_t frames [2][logic [32:0]];   // {slot, frame}
  slot_t  place_slot [2][64];
  bit     bank_live [2] = '{1'b1, 1'b1};
  int     overrun_cycle [2] = '{-1, -1};

  function automatic logic [32:0] frame_key(slot_t slot, int frame);
    return {slot, 9'(frame)};
  endfunction

  // WRITERS
  // A frame falls due every 144 clk_dp cycles. Its 64 words and mark are
  // offered one a cycle as the frame store emits them, and a frame that falls
  // due while the last one is still held waits behind it.
  int words_taken [2] = '{0, 0}, words_written [2] = '{0, 0};
  int backlog_peak [2] = '{0, 0}, held_peak [2] = '{0, 0};
  logic [32:0] due_list [2][$];

  for (genvar link = 0; link < 2; link++) begin : writer
    localparam int OFFSET = 10 + 37 * link;

    always @(posedge clk_dp)
      if (bank_live[link] && now >= WRITE_START && now % FRAME_CYCLES == OFFSET) begin
        slot_t  slot;
        int     frame;
        frame_t record;
        slot  = slot_at(now);
        frame = (now % SLOT_CYCLES) / FRAME_CYCLES;
        record.due           = $time;
        record.due_cycle     = now;
        record.words_written = 0;
        record.last_write    = 0;
        record.done_cycle    = -1;
        frames[link][frame_key(slot, frame)] = record;
        place_slot[link][int'(slot[5:0])] = slot;
        due_list[link].push_back(frame_key(slot, frame));
      end

    // Tokens change on the falling edge, where wr_ready already holds what
    // the next rising edge samples. Driven from this process on the rising
    // edge, a token raced the port's registered ready in Verilator and was
    // counted as taken one cycle before the port took it.
    initial begin
      wr_valid[link] = 1'b0;
      wr_mark[link]  = 1'b0;
      forever begin
        logic [32:0] key;
        slot_t slot;
        int    frame;
        @(negedge clk_dp);
        if (due_list[link].size() == 0 || !bank_live[link]) continue;
        key   = due_list[link].pop_front();
        slot  = key[32:9];
        frame = int'(key[8:0]);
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
          if (k != 64) words_taken[link]++;
          @(negedge clk_dp);
        end
        wr_valid[link] = 1'b0;
      end
    end
  end

  // WRITES AT THE PINS
  int  frames_timed [2] = '{0, 0}, frames_late [2] = '{0, 0};
  real latency_sum [2] = '{0.0, 0.0}, latency_worst [2] = '{0.0, 0.0};

  task automatic write_seen(int link, logic [20:0] address);
    slot_t       slot;
    int          word;
    logic [32:0] key;
    word = int'(address[12:0]);
    slot = place_slot[link][int'(address[18:13])];
    key  = frame_key(slot, word / 16);
    words_written[link]++;
    if (!frames[link].exists(key)) begin
      $display("FAIL bank %0d: write to place %0d word %0d of no frame offered", link,
               address[18:13], word);
      errors++;
      return;
    end
    frames[link][key].words_written++;
    frames[link][key].last_write = $time - PIN_LAG;
    if (frames[link][key].words_written == 64) begin
      real latency;
      frames[link][key].done_cycle = now;
      latency = real'(frames[link][key].last_write - frames[link][key].due - 64 * DP_PERIOD) /
                real'(SAMPLE_PERIOD);
      if (frames[link][key].due_cycle >= MEASURE_START && bank_live[link] &&
          frames_timed[link] < frames_wanted) begin
        frames_timed[link]++;
        latency_sum[link] += latency;
        if (latency > latency_worst[link]) latency_worst[link] = latency;
        if (latency > WRITE_ALLOCATION) begin
          if (frames_late[link] < 5)
            $display("bank %0d frame %0d of slot %h: last write %0.2f samples after the frame store's mark",
                     link, word / 16, slot, latency);
          frames_late[link]++;
        end
      end
    end
  endtask

  always @(posedge sa_clk) if (!sa_ce_n && !sa_we_n) write_seen(0, sa_addr);
  always @(posedge sb_clk) if (!sb_ce_n && !sb_we_n) write_seen(1, sb_addr);

  // BACKLOG
  // Words taken by the write port and not yet written to the part, and
  // frames waiting in the frame store behind the one being emitted. A bank
  // whose store needs more than its spare buffers is given up, because the
  // store would then be discarding frames.
  always @(posedge clk_dp)
    for (int l = 0; l < 2; l++) begin
      int backlog;
      backlog = words_taken[l] - words_written[l];
      if (now >= MEASURE_START && bank_live[l]) begin
        if (backlog > backlog_peak[l]) backlog_peak[l] = backlog;
        if (due_list[l].size() > held_peak[l]) held_peak[l] = due_list[l].size();
      end
      if (bank_live[l] && due_list[l].size() > STORE_SPARE) begin
        $display("FAIL bank %0d: %0d frames held in the store at cycle %0d (%0.1f us), frames no longer kept",
                 l, due_list[l].size(), now, real'(now) * real'(DP_PERIOD) / 1.0e6);
        overrun_cycle[l] = now;
        bank_live[l] = 1'b0;
      end else if (bank_live[l] && backlog > PATH_WORDS) begin
        $display("FAIL bank %0d: %0d words taken and not written at cycle %0d, more than the write path holds",
                 l, backlog, now);
        overrun_cycle[l] = now;
        bank_live[l] = 1'b0;
      end
    end

  // READERS
  // Each beam reads consecutive words of slot t - 2, which the writers
  // finished a slot earlier, with its requests in the same cycle of the
  // sample as the other beams, as the lanes send them.
  typedef struct {
    slot_t slot;
    int    word;
    int    cycle;
  } request_t;

  request_t outstanding [8][$];
  int read_word [8];
  int reads_ok [2] = '{0, 0}, reads_unchecked [2] = '{0, 0}, reads_wrong [2] = '{0, 0};
  int reads_late [2] = '{0, 0}, reads_refused [2] = '{0, 0}, longest_response [2] = '{0, 0};

  for (genvar b = 0; b < 8; b++) begin : reader
    initial begin
      read_word[b] = 40 * b;
      rd_req_valid[b] = 1'b0;
    end

    always @(posedge clk_dp) begin
      // listed only when the port takes it
      if (rd_req_valid[b] && rd_req_ready[b])
        outstanding[b].push_back('{rd_req_slot[b], int'(rd_req_word[b]), now});
      else if (rd_req_valid[b]) begin
        if (reads_refused[b / 4] < 5)
          $display("FAIL beam %0d: request for word %0d refused at cycle %0d", b, rd_req_word[b], now);
        reads_refused[b / 4]++;
      end

      rd_req_valid[b] <= 1'b0;
      if (bank_live[b / 4] && now >= READ_START && now % 3 == 2 && beam_reads(b, now / 3)) begin
        slot_t slot;
        slot = slot_at(now + 1) - 24'd2;
        rd_req_valid[b] <= 1'b1;
        rd_req_slot[b]  <= slot;
        rd_req_word[b]  <= 13'(read_word[b]);
        read_word[b] = (read_word[b] + 1) % WORDS;
      end
    end
  end

  // SCOREBOARD
  // A read of a frame written SETTLE cycles before it was requested must
  // come back ok with the word written at its address. Any ok answer must
  // carry that word.
  always @(posedge clk_dp)
    for (int b = 0; b < 8; b++) begin
      int link;
      link = b / 4;
      if (rd_rsp_valid[b]) begin
        request_t    request;
        logic [32:0] key;
        bit          written;
        if (outstanding[b].size() == 0) begin
          $display("FAIL beam %0d: response with no request at cycle %0d", b, now);
          errors++;
          continue;
        end
        request = outstanding[b].pop_front();
        if (now - request.cycle > longest_response[link]) longest_response[link] = now - request.cycle;
        key = frame_key(request.slot, request.word / 16);
        written = frames[link].exists(key) && frames[link][key].done_cycle >= 0 &&
                  frames[link][key].done_cycle + SETTLE < request.cycle;
        if (rd_rsp_ok[b] && rd_rsp_data[b] !== pattern(link, b % 4, request.slot, request.word) ||
            written && !rd_rsp_ok[b]) begin
          if (reads_wrong[link] < 5)
            $display("FAIL beam %0d slot %h word %0d (requested at %0d): ok %0d data %h",
                     b, request.slot, request.word, request.cycle, rd_rsp_ok[b], rd_rsp_data[b]);
          reads_wrong[link]++;
        end else if (written) reads_ok[link]++;
        else reads_unchecked[link]++;
      end
      if (outstanding[b].size() != 0 && now - outstanding[b][0].cycle > RESPONSE_LIMIT) begin
        if (reads_late[link] < 5)
          $display("FAIL beam %0d: no response within %0d cycles of cycle %0d", b,
                   RESPONSE_LIMIT, outstanding[b][0].cycle);
        reads_late[link]++;
        void'(outstanding[b].pop_front());
      end
    end

  // SEQUENCE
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

    wait ((frames_timed[0] >= frames_wanted || !bank_live[0]) &&
          (frames_timed[1] >= frames_wanted || !bank_live[1]));
    repeat (2 * RESPONSE_LIMIT) @(posedge clk_dp);
    report();
  end

  // three times the frames' own time, from the start of the measurement
  initial begin
    #1;
    #((MEASURE_START + 3 * frames_wanted * FRAME_CYCLES) * DP_PERIOD);
    $display("FAIL time-out with %0d and %0d frames timed, %0d and %0d frames held in the store",
             frames_timed[0], frames_timed[1], due_list[0].size(), due_list[1].size());
    errors++;
    report();
  end

  task automatic report();
    string name [2] = '{"A", "B"};
    for (int l = 0; l < 2; l++) begin
      bit failed;
      $display("bank %s phases %s: %0d frames timed, write latency mean %0.2f worst %0.2f samples (allocation %0.1f), %0d over",
               name[l], phases_text[l], frames_timed[l],
               latency_sum[l] / (frames_timed[l] > 0 ? frames_timed[l] : 1), latency_worst[l],
               WRITE_ALLOCATION, frames_late[l]);
      $display("bank %s backlog peak %0d words (limit %0d), frames held in the store peak %0d, reads %0d ok, %0d unchecked, %0d wrong, %0d late, %0d refused, longest response %0d cycles",
               name[l], backlog_peak[l], BACKLOG_LIMIT, held_peak[l], reads_ok[l], reads_unchecked[l],
               reads_wrong[l], reads_late[l], reads_refused[l], longest_response[l]);
      failed = !bank_live[l] || frames_timed[l] < frames_wanted || frames_late[l] != 0 ||
               backlog_peak[l] > BACKLOG_LIMIT || reads_wrong[l] != 0 || reads_late[l] != 0 ||
               reads_refused[l] != 0 ||
               reads_ok[l] < 1000;
      if (!bank_live[l])
        $display("FAIL bank %s: given up at cycle %0d", name[l], overrun_cycle[l]);
      else if (frames_timed[l] < frames_wanted || reads_ok[l] < 1000)
        $display("FAIL bank %s: too few frames or reads checked", name[l]);
      $display("%s bank %s step %0d phases %s", failed ? "FAIL" : "PASS", name[l], step,
               phases_text[l]);
      if (failed) errors++;
    end
    $display("bank A part: setup %0d hold %0d contention %0d; bank B part: setup %0d hold %0d contention %0d",
             part_a.setup_violations, part_a.hold_violations, part_a.contentions,
             part_b.setup_violations, part_b.hold_violations, part_b.contentions);
    if (part_a.setup_violations + part_a.hold_violations + part_a.contentions +
        part_b.setup_violations + part_b.hold_violations + part_b.contentions != 0) errors++;
    if (errors == 0) $display("PASS tb_queue_write_share");
    else             $display("FAIL tb_queue_write_share, %0d errors", errors);
    $finish;
  endtask

endmodule
