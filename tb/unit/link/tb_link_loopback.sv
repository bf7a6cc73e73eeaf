// Outbound link looped into an inbound link at bit level.
`timescale 1ps/1ps

module tb_link_loopback;

  localparam int SLOT_SAMPLES = 480;
  localparam int FRAMES       = SLOT_SAMPLES / 48;
  localparam int SAMPLE_PS    = 32568;          // 3 x 10856 and 4 x 8142
  localparam int READY_AHEAD  = 8;              // a lane presents sample T at T - 8
  localparam logic [23:0] FIRST_SLOT = 24'hFF_FFFD;

  // run control, set from plusargs
  int unsigned run_slots    = 16;
  int unsigned corrupt_every = 7;
  int unsigned stops        = 2;
  int unsigned resets       = 1;                // rounds of RX, datapath and TX resets
  int unsigned window_test  = 0;                // local slot three slots off for two slots
  int unsigned window_unlocked = 0;             // and the time base unlocked meanwhile
  int unsigned slip_test    = 0;                // every lane slips by two bits once
  int unsigned stall_percent = 10;
  int unsigned rotate       = 0;
  int unsigned max_skew     = 20;
  int unsigned bad_crc_check = 0;              // plants a wrong expectation

  // CLOCKS
  logic clk_dp = 0, clk_tx = 0, clk_rx = 0;
  logic rx_clock_on = 1;
  int   rx_delay_ps = 1234;

  always #5428 clk_dp = ~clk_dp;
  always #4071 clk_tx = ~clk_tx;
  always @(clk_tx) clk_rx <= #(rx_delay_ps) (clk_tx & rx_clock_on);

  logic rst_dp = 1, rst_tx = 1, rst_rx = 1;

  // TIME
  int unsigned tx_count = 0, dp_count = 0;

  function automatic logic [37:0] timeline(longint sample);
    logic [23:0] slot;
    slot = FIRST_SLOT + 24'(sample / SLOT_SAMPLES);
    return {slot, 14'(sample % SLOT_SAMPLES)};
  endfunction

  always @(posedge clk_tx) tx_count <= tx_count + 1;
  always @(posedge clk_dp) dp_count <= dp_count + 1;

  logic [37:0] tx_time;
  logic [1:0]  tx_phase;
  assign tx_time  = timeline(tx_count / 4);
  assign tx_phase = 2'(tx_count % 4);

  // SAMPLE SOURCE
  function automatic logic [23:0] sample_value(int beam, logic [37:0] t);
    logic [31:0] h;
    h = {t[37:14], 8'b0} ^ {18'b0, t[13:0]} ^ (32'(beam) << 28);
    h = h * 32'h9E37_79B1;
    return h[31:8];
  endfunction

  // a beam is muted for one sample in some frames, so its flag is clear
  function automatic logic muted(int beam, logic [37:0] t);
    int frame;
    frame = int'(t[13:0]) / 48;
    return (frame % 4 == beam) && (t[15:14] == 2'd1) && (int'(t[13:0]) % 48 == 17);
  endfunction

  function automatic logic flag_of(int beam, logic [37:0] first);
    return !((int'(first[13:0]) / 48) % 4 == beam && first[15:14] == 2'd1);
  endfunction

  logic [3:0]       out_valid;
  logic [3:0][37:0] out_time;
  logic [3:0][23:0] out_sample;
  logic [3:0]       out_muted;

  always @(posedge clk_dp) begin
    automatic longint sample = longint'(dp_count / 3) + READY_AHEAD;
    automatic logic [37:0] t = timeline(sample);
    out_valid <= '0;
    if (dp_count % 3 == 0 && !rst_dp) begin
      for (int b = 0; b < 4; b++) begin
        out_valid[b]  <= 1'b1;
        out_time[b]   <= t;
        out_muted[b]  <= muted(b, t);
        out_sample[b] <= muted(b, t) ? 24'b0 : sample_value(b, t);
        if (muted(b, t) && $test$plusargs("trace")) $display("%t source: beam %0d muted at %h:%0d", $time, b, t[37:14], t[13:0]);
      end
    end
  end

  // DEVICES UNDER TEST
  logic [7:0][3:0] tx_lanes, rx_lanes;
  logic [3:0]      clk_bits;
  logic            rotated, frame_dropped;

  tx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) transmitter (
    .clk_dp, .rst_dp, .out_valid, .out_time, .out_sample, .out_muted, .frame_dropped,
    .clk_tx, .rst_tx, .tx_time, .tx_phase, .tx_rotate(rotate[0]),
    .lane_bits(tx_lanes), .clk_bits, .rotated);

  logic        wr_valid, wr_ready, wr_mark;
  logic [1:0]  wr_beam;
  logic [23:0] wr_slot, local_slot;
  logic [12:0] wr_word;
  logic [71:0] wr_data;
  logic        frame_lock, crc_error, header_dropped, lock_lost;

  logic [37:0] dp_now;
  assign dp_now     = timeline(dp_count / 3);
  logic [23:0] slot_offset = '0;            // moves the local slot for the window test
  logic        time_locked = 1'b1;
  assign local_slot = dp_now[37:14] + slot_offset;

  rx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) receiver (
    .clk_rx, .rst_rx, .lane_bits(rx_lanes),
    .clk_dp, .rst_dp, .local_slot, .time_locked,
    .wr_valid, .wr_ready, .wr_mark, .wr_beam, .wr_slot, .wr_word, .wr_data,
    .frame_lock, .crc_error, .header_dropped, .lock_lost);

  always @(posedge clk_dp) wr_ready <= $urandom_range(99) >= stall_percent;

  // CHANNEL
  // Bits leave the transmitter four a cycle, wait in one queue a lane behind
  // that lane's skew and a common slip, and enter the receiver four a cycle.
  bit lane_queue [8][$];
  int lane_skew [8];
  int flip_lane = -1;

  task automatic fill_channel();
    int slip = $urandom_range(3);
    for (int l = 0; l < 8; l++) begin
      lane_queue[l].delete();
      repeat (lane_skew[l] + slip + 8) lane_queue[l].push_back(1'b0);
    end
  endtask

  always @(negedge clk_tx) begin
    for (int l = 0; l < 8; l++)
      for (int b = 3; b >= 0; b--) begin
        automatic bit value = tx_lanes[l][b];
        if (flip_lane == l && b == 1) begin
          value = !value;
          flip_lane = -1;
        end
        lane_queue[l].push_back(value);
      end
  end

  always @(negedge clk_rx)
    for (int l = 0; l < 8; l++)
      for (int b = 3; b >= 0; b--)
        rx_lanes[l][b] <= lane_queue[l].size() > 0 ? lane_queue[l].pop_front() : 1'b0;

  // TRANSMIT MONITOR
  // Frames are read off the word the transmitter sends, checked for their
  // release time and CRC, and entered into the scoreboard.
  typedef struct {
    bit sent, corrupt, disturbed, delivered;
    bit [3:0] flags;
    longint sent_at;
    longint crc_done_ps;
  } frame_record_t;

  frame_record_t frames [longint];
  int errors = 0;
  int frames_sent = 0, frames_corrupted = 0, frames_delivered = 0, zero_frames = 0;
  int crc_errors = 0, lock_losses = 0, drops_reported = 0, headers_dropped = 0;
  int disturbing = 0;                          // no corruption, frames may be lost
  int crc_blind = 0;                           // CRC errors from the event itself
  longint first_locked_key = -1;
  longint latency_min = 64'd1 << 40, latency_max = 0;

  function automatic longint key_of(logic [23:0] slot, int frame);
    return longint'(slot) * FRAMES + frame;
  endfunction

  function automatic logic [31:0] reference_crc(logic [127:0] words [38], int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int w = 0; w < count; w++)
      for (int i = 127; i >= 0; i--) begin
        automatic logic feedback = crc[31] ^ words[w][i];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc ^= 32'h04C1_1DB7;
      end
    return crc;
  endfunction

  logic [127:0] monitor_words [38];
  int           monitor_count = -1;
  int           corrupt_countdown = 3;
  int           corrupt_word = -1;           // header, a payload word or the CRC word
  longint       monitor_key;

  // a reset of either side cuts the frame on the line short
  always @(posedge clk_tx) if (transmitter.tx_side_rst) monitor_count = -1;

  always @(posedge clk_tx) if (tx_phase == 2'd1 && !transmitter.tx_side_rst) begin
    automatic logic [127:0] word = transmitter.send_word;
    automatic int votes = 0;
    for (int l = 0; l < 8; l++) votes += int'(word[16*l+8 +: 8] == 8'hA5);
    if (monitor_count < 0 && votes == 8) begin
      automatic logic [23:0] slot  = {word[7:0], word[23:16], word[39:32]};
      automatic logic [13:0] index = {word[53:48], word[71:64]};
      automatic longint sent_at = longint'(tx_count / 4);
      automatic longint first = sent_at - narni_pkg::FRAME_LEAD;
      monitor_key = key_of(slot, int'(index) / 48);
      if (tx_restart_check != 0) begin
        if (index != 0) begin
          errors++; $display("%t tx: first frame after a TX reset starts at index %0d", $time, index);
        end
        tx_restart_check = 0;
      end
      if (timeline(first) != {slot, index}) begin
        errors++;
        $display("%t tx: frame %h:%0d sent at sample %0d, release due at %h:%0d",
                 $time, slot, index, sent_at, timeline(first)[37:14], timeline(first)[13:0]);
      end
      frames[monitor_key].sent      = 1;
      frames[monitor_key].flags     = word[83:80];
      frames[monitor_key].sent_at   = sent_at;
      frames[monitor_key].disturbed = disturbing > 0;
      for (int b = 0; b < 4; b++)
        if (word[80+b] != flag_of(b, {slot, index})) begin
          errors++; $display("%t tx: frame %h:%0d beam %0d flag %0d", $time, slot, index, b, word[80+b]);
        end
      frames_sent++;
      monitor_words[0] = word;
      monitor_count = 1;

      // one bit of a lane's word flips, in the start-of-frame code, the
      // payload or the CRC word
      corrupt_word = -1;
      if (corrupt_every != 0 && frame_lock && disturbing == 0) corrupt_countdown--;
      if (corrupt_every != 0 && frame_lock && disturbing == 0 && corrupt_countdown == 0) begin
        corrupt_countdown = corrupt_every;
        corrupt_word = $urandom_range(2) == 0 ? 0 : $urandom_range(1) == 0 ? 10 : 37;
        frames[monitor_key].corrupt = 1;
        frames_corrupted++;
        if (corrupt_word == 0) flip_lane = $urandom_range(7);
      end
    end else if (monitor_count > 0) begin
      monitor_words[monitor_count] = word;
      if (monitor_count == corrupt_word) flip_lane = $urandom_range(7);
      if (monitor_count == 37) begin
        // the last group of the CRC word leaves three cycles after this one
        automatic longint done_ps = $time + 3 * 8142;
        automatic logic [31:0] expect_crc = reference_crc(monitor_words, 37);
        automatic logic [23:0] slot  = {monitor_words[0][7:0], monitor_words[0][23:16], monitor_words[0][39:32]};
        automatic logic [13:0] index = {monitor_words[0][53:48], monitor_words[0][71:64]};
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 48; k++) begin
            automatic int position = 1152 * b + 24 * k;
            automatic logic [23:0] expect_sample = flag_of(b, {slot, index}) ?
                sample_value(b, {slot, index + 14'(k)}) : 24'b0;
            automatic logic [23:0] got;
            for (int i = 0; i < 24; i++)
              got[i] = monitor_words[1 + (position + i) / 128][(position + i) % 128];
            if (got != expect_sample) begin
              errors++;
              $display("%t tx: frame %h:%0d beam %0d sample %0d is %h, expected %h", $time, slot, index, b, k, got, expect_sample);
            end
          end
        if (word != {96'b0, expect_crc}) begin
          errors++; $display("%t tx: CRC word %h, expected %h", $time, word, expect_crc);
        end
        frames[monitor_key].crc_done_ps = done_ps;
        monitor_count = -1;
      end else begin
        monitor_count++;
      end
    end
  end

  // RECEIVE CHECKER
  int     token = 0;
  longint token_key = -1;
  bit     token_zero = 1;
  bit     token_good = 1;

  always @(posedge clk_dp) if (rst_dp) token = 0;

  always @(posedge clk_dp) if (!rst_dp) begin
    if (crc_error && crc_blind == 0) crc_errors++;
    if (lock_lost) lock_losses++;
    if (frame_dropped) drops_reported++;
    if (header_dropped) headers_dropped++;

    if (wr_valid && wr_ready) begin
      if (!wr_mark) begin
        automatic int frame = int'(wr_word) / 16;
        automatic int word_in_frame = int'(wr_word) % 16;
        automatic longint key = key_of(wr_slot, frame);
        automatic logic [71:0] expect_data;
        if (token == 0) begin
          token_key  = key;
          token_zero = 1;
          token_good = 1;
        end
        if (key != token_key || wr_beam != 2'(token / 16) || word_in_frame != token % 16) begin
          errors++;
          $display("%t rx: token %0d out of order: slot %h word %0d beam %0d", $time, token, wr_slot, wr_word, wr_beam);
        end
        for (int s = 0; s < 3; s++) begin
          automatic logic [37:0] t = {wr_slot, 14'(frame * 48 + word_in_frame * 3 + s)};
          automatic logic [37:0] first = {wr_slot, 14'(frame * 48)};
          expect_data[24*s +: 24] = flag_of(wr_beam, first) ? sample_value(wr_beam, t) : 24'b0;
        end
        if (wr_data != 72'b0) token_zero = 0;
        if (wr_data != expect_data) begin
          if (token_good && $test$plusargs("trace")) $display("%t rx: slot %h word %0d beam %0d data %h expected %h", $time, wr_slot, wr_word, wr_beam, wr_data, expect_data);
          token_good = 0;
        end
        token++;
      end else begin
        if (token != 64 || key_of(wr_slot, int'(wr_word[8:0])) != token_key) begin
          errors++;
          $display("%t rx: mark for %h:%0d after %0d tokens", $time, wr_slot, wr_word[8:0], token);
        end else if (!frames.exists(token_key) || !frames[token_key].sent) begin
          if (!token_zero) begin
            errors++; $display("%t rx: data for frame %h:%0d never sent", $time, wr_slot, wr_word[8:0]);
          end
          zero_frames++;
        end else begin
          automatic frame_record_t record = frames[token_key];
          if (record.delivered) begin
            errors++; $display("%t rx: frame %h:%0d delivered twice", $time, wr_slot, wr_word[8:0]);
          end
          frames[token_key].delivered = 1;
          frames_delivered++;
          if (!record.disturbed && record.crc_done_ps > 0) begin
            automatic longint latency = $time - record.crc_done_ps;
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
          end
          if (token_zero && !token_good) zero_frames++;
          if (record.corrupt ^ (bad_crc_check != 0)) begin
            if (!token_zero) begin
              errors++; $display("%t rx: corrupted frame %h:%0d delivered with data", $time, wr_slot, wr_word[8:0]);
            end
          end else if (!token_good && !(record.disturbed && token_zero)) begin
            errors++; $display("%t rx: frame %h:%0d data wrong", $time, wr_slot, wr_word[8:0]);
          end
        end
        if (first_locked_key < 0 && frame_lock) first_locked_key = token_key;
        token = 0;
      end
    end
  end

  // CLOCK STOP AND RETURN
  // frames in flight around the outage may be lost or written as zeros
  task automatic stop_rx_clock(int stop_ns);
    disturbing++;
    repeat (100 * 4) @(posedge clk_tx);
    crc_blind++;
    @(negedge clk_tx);
    rx_clock_on = 0;
    #(stop_ns * 1000);
    rst_rx = 1;
    rx_delay_ps = 500 + $urandom_range(7000);
    fill_channel();
    rx_clock_on = 1;
    repeat (8) @(posedge clk_rx);
    rst_rx <= 0;
    fork
      begin
        repeat (60 * 4 * 4) @(posedge clk_tx);
        disturbing--;
        crc_blind--;
      end
    join_none
  endtask

  // ONE DOMAIN RESET ALONE
  // The release is placed at each phase of the sample in turn, so a sample
  // arrives in the first datapath cycle after the reset in one round of three.
  int expected_losses = 0;
  int tx_restart_check = 0;

  task automatic reset_domain(int which, int round);
    disturbing++;
    repeat (100 * 4) @(posedge clk_tx);
    crc_blind++;
    case (which)
      0: begin
        expected_losses++;
        @(negedge clk_rx);
        rst_rx = 1;
        repeat (16 + $urandom_range(48)) @(posedge clk_rx);
        rst_rx <= 0;
      end
      1: begin
        @(negedge clk_dp);
        rst_dp = 1;
        repeat (64) @(posedge clk_dp);
        while (dp_count % 3 != round % 3) @(posedge clk_dp);
        rst_dp <= 0;
      end
      default: begin
        expected_losses++;
        @(negedge clk_tx);
        rst_tx = 1;
        repeat (64) @(posedge clk_tx);
        rst_tx <= 0;
        tx_restart_check = 1;
      end
    endcase
    fork
      begin
        repeat (SLOT_SAMPLES * 4 + 60 * 4 * 4) @(posedge clk_tx);
        disturbing--;
        crc_blind--;
      end
    join_none
  endtask

  task automatic wait_lock(int limit_samples);
    int waited = 0;
    while (!frame_lock && waited < limit_samples * 3) begin @(posedge clk_dp); waited++; end
    if (!frame_lock) begin
      errors++; $display("%t rx: no frame lock within %0d samples", $time, limit_samples);
    end else begin
      $display("%t rx: frame lock after %0d samples", $time, waited / 3);
    end
  endtask

  initial begin
    void'($value$plusargs("slots=%d", run_slots));
    void'($value$plusargs("corrupt_every=%d", corrupt_every));
    void'($value$plusargs("stops=%d", stops));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("window_test=%d", window_test));
    void'($value$plusargs("window_unlocked=%d", window_unlocked));
    void'($value$plusargs("slip_test=%d", slip_test));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("rotate=%d", rotate));
    void'($value$plusargs("max_skew=%d", max_skew));
    void'($value$plusargs("bad_crc_check=%d", bad_crc_check));

    for (int l = 0; l < 8; l++) lane_skew[l] = $urandom_range(max_skew);
    lane_skew[$urandom_range(7)] = 0;
    lane_skew[$urandom_range(7)] = max_skew;
    $display("lane skew %p, rotate %0d", lane_skew, rotate);
    fill_channel();

    repeat (10) @(posedge clk_dp);
    rst_dp <= 0;
    repeat (5) @(posedge clk_tx); rst_tx <= 0;
    repeat (7) @(posedge clk_rx); rst_rx <= 0;

    wait_lock(6 * 48 + 1000);

    fork
      for (int s = 0; s < stops; s++) begin
        repeat (SLOT_SAMPLES * 4 * 2 + $urandom_range(SLOT_SAMPLES * 4)) @(posedge clk_tx);
        stop_rx_clock(1000 + $urandom_range(4000));
        wait_lock(8 * 48 + 1000);
      end
      repeat (run_slots * SLOT_SAMPLES * 4) @(posedge clk_tx);
    join

    // a receive divider that slips by one edge-clock cycle shifts every lane
    // by two bits; the link must lose the lock and find it again
    if (slip_test != 0) begin
      disturbing++;
      repeat (100 * 4) @(posedge clk_tx);
      crc_blind++;
      expected_losses++;
      @(negedge clk_tx);
      for (int l = 0; l < 8; l++) repeat (2) lane_queue[l].push_front(1'b0);
      repeat (8 * 48 * 4) @(posedge clk_tx);
      wait_lock(SLOT_SAMPLES + 8 * 48 + 1000);
      repeat (60 * 4 * 4) @(posedge clk_tx);
      disturbing--;
      crc_blind--;
    end

    // headers three slots from the local slot are dropped, and the lock
    // goes; they are counted only while the time base is locked
    if (window_test != 0) begin
      disturbing++;
      repeat (100 * 4) @(posedge clk_tx);
      crc_blind++;
      slot_offset = 24'd3;
      time_locked = window_unlocked == 0;
      expected_losses++;
      repeat (SLOT_SAMPLES * 4 * 2) @(posedge clk_tx);
      if (window_unlocked == 0 && headers_dropped == 0) begin
        errors++; $display("%t rx: no header dropped with the local slot three slots off", $time);
      end
      if (window_unlocked != 0 && headers_dropped != 0) begin
        errors++; $display("%t rx: %0d headers counted as dropped with the time base unlocked", $time, headers_dropped);
      end
      time_locked = 1'b1;
      if (frame_lock) begin
        errors++; $display("%t rx: still locked with the local slot three slots off", $time);
      end
      slot_offset = '0;
      wait_lock(SLOT_SAMPLES + 8 * 48 + 1000);
      repeat (60 * 4 * 4) @(posedge clk_tx);
      disturbing--;
      crc_blind--;
    end else if (headers_dropped != 0) begin
      errors++; $display("rx: %0d headers dropped", headers_dropped);
    end

    for (int r = 0; r < resets * 3; r++) begin
      reset_domain(r % 3, r / 3);
      wait_lock(SLOT_SAMPLES + 8 * 48 + 1000);
      repeat (SLOT_SAMPLES * 4 * 2) @(posedge clk_tx);
    end

    // every frame sent while the link was locked and undisturbed arrived
    disturbing++;
    repeat (200 * 3) @(posedge clk_dp);
    foreach (frames[key])
      if (frames[key].sent && !frames[key].delivered && !frames[key].disturbed &&
          first_locked_key >= 0 && key > first_locked_key && frames[key].sent_at + 200 < tx_count / 4) begin
        errors++; $display("rx: frame %0d sent and not delivered", key);
      end
    foreach (frames[key])
      if (frames[key].corrupt && !frames[key].delivered)
        $display("corrupted frame %0d (slot %h frame %0d) was not delivered", key, key / FRAMES, key % FRAMES);
    if (crc_errors != frames_corrupted) begin
      errors++; $display("rx: %0d CRC errors reported, %0d frames corrupted", crc_errors, frames_corrupted);
    end
    if (lock_losses != stops + expected_losses) begin
      errors++; $display("rx: %0d lock losses for %0d clock stops and %0d resets", lock_losses, stops, expected_losses);
    end
    if (drops_reported != 0) begin
      errors++; $display("tx: %0d frames dropped", drops_reported);
    end
    if (frames_delivered < frames_sent * 3 / 4) begin
      errors++; $display("rx: %0d of %0d frames delivered", frames_delivered, frames_sent);
    end

    $display("latency from the CRC word at the transmitter to the mark: %0.2f to %0.2f samples",
             real'(latency_min) / SAMPLE_PS, real'(latency_max) / SAMPLE_PS);
    $display("tb_link_loopback: %0d frames sent, %0d delivered, %0d corrupted, %0d zero frames, %0d CRC errors, %0d lock losses, %0d headers dropped, %0d errors",
             frames_sent, frames_delivered, frames_corrupted, zero_frames, crc_errors, lock_losses, headers_dropped, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
