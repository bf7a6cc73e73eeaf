// Outbound link looped into an inbound link, with one header lost on four lanes while locked.
`timescale 1ps/1ps

module tb_missing_frame;

  localparam int SLOT_SAMPLES = 480;
  localparam int FRAMES       = SLOT_SAMPLES / 48;
  localparam int READY_AHEAD  = 8;              // a lane presents sample T at T - 8
  localparam int PREFILL      = 24;             // channel bits ahead of every lane's skew
  localparam int RELOCK_FRAMES = 8;
  localparam logic [23:0] FIRST_SLOT = 24'h00_0F00;

  // RUN CONTROL
  int unsigned run_slots    = 8;
  int unsigned corrupt_after = 12;              // frames seen locked before the corrupted header
  int unsigned max_skew     = 16;
  int unsigned stall_percent = 0;
  string       outcome      = "keep";           // keep: zeros and lock kept; retrain: lock lost
  int unsigned corrupt_lanes = 4;

  // CLOCKS
  logic clk_dp = 0, clk_tx = 0, clk_rx = 0;
  int   rx_delay_ps = 2345;

  always #5428 clk_dp = ~clk_dp;
  always #4071 clk_tx = ~clk_tx;
  always @(clk_tx) clk_rx <= #(rx_delay_ps) clk_tx;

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

  logic [3:0]       out_valid;
  logic [3:0][37:0] out_time;
  logic [3:0][23:0] out_sample;
  logic [3:0]       out_muted;

  always @(posedge clk_dp) begin
    automatic logic [37:0] t = timeline(longint'(dp_count / 3) + READY_AHEAD);
    out_valid <= '0;
    if (dp_count % 3 == 0 && !rst_dp)
      for (int b = 0; b < 4; b++) begin
        out_valid[b]  <= 1'b1;
        out_time[b]   <= t;
        out_muted[b]  <= 1'b0;
        out_sample[b] <= sample_value(b, t);
      end
  end

  // DEVICES UNDER TEST
  logic [7:0][3:0] tx_lanes, rx_lanes;
  logic [3:0]      clk_bits;
  logic            rotated, frame_dropped;

  tx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) transmitter (
    .clk_dp, .rst_dp, .out_valid, .out_time, .out_sample, .out_muted, .frame_dropped,
    .clk_tx, .rst_tx, .tx_time, .tx_phase, .tx_rotate(1'b0),
    .lane_bits(tx_lanes), .clk_bits, .rotated);

  logic        wr_valid, wr_ready, wr_mark;
  logic [1:0]  wr_beam;
  logic [23:0] wr_slot, local_slot;
  logic [12:0] wr_word;
  logic [71:0] wr_data;
  logic        frame_lock, crc_error, header_dropped, lock_lost;

  assign local_slot = timeline(dp_count / 3)[37:14];

  rx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) receiver (
    .clk_rx, .rst_rx, .lane_bits(rx_lanes),
    .clk_dp, .rst_dp, .local_slot,
    .wr_valid, .wr_ready, .wr_mark, .wr_beam, .wr_slot, .wr_word, .wr_data,
    .frame_lock, .crc_error, .header_dropped, .lock_lost);

  always @(posedge clk_dp) wr_ready <= $urandom_range(99) >= stall_percent;

  // FRAME RECORDS
  typedef struct {
    bit     sent, corrupt, data, zeros;
    int     deliveries;
    longint sent_ps;
  } frame_record_t;

  frame_record_t frames [longint];
  int     errors = 0;
  longint corrupt_key = -1;
  longint corrupt_ps = 0;
  longint first_lock_ps = -1, relock_ps = -1, lock_fall_ps = -1;
  int     headers_locked = 0;
  int     crc_errors = 0, lock_losses = 0, headers_dropped = 0, frames_dropped = 0;

  function automatic longint key_of(logic [23:0] slot, int frame);
    return longint'(slot) * FRAMES + frame;
  endfunction

  // CHANNEL
  // Each lane is a bit queue behind its own skew. The header of one frame
  // is found on the transmitted bits and loses the first bit of its
  // start-of-frame code on corrupt_lanes lanes while it waits in the queue.
  bit          lane_queue [8][$];
  int          lane_skew [8];
  logic [31:0] history [8];

  always @(negedge clk_tx) begin
    for (int b = 3; b >= 0; b--) begin
      for (int l = 0; l < 8; l++) begin
        lane_queue[l].push_back(tx_lanes[l][b]);
        history[l] = {history[l][30:0], tx_lanes[l][b]};
      end
      if (history[0][31:16] == 16'hFF00 && history[0][15:8] == 8'hA5 && !rst_tx) begin
        automatic logic [23:0] slot  = {history[0][7:0], history[1][7:0], history[2][7:0]};
        automatic logic [13:0] index = {history[3][5:0], history[4][7:0]};
        automatic longint key = key_of(slot, int'(index) / 48);
        frames[key].sent    = 1;
        frames[key].sent_ps = $time;
        if (frame_lock) headers_locked++;
        if (corrupt_key < 0 && headers_locked == corrupt_after) begin
          automatic int lanes[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
          lanes.shuffle();
          for (int n = 0; n < corrupt_lanes; n++) begin
            automatic int position = lane_queue[lanes[n]].size() - 16;
            if (position < 0) $fatal(1, "channel queue too short to corrupt a header");
            lane_queue[lanes[n]][position] = !lane_queue[lanes[n]][position];
          end
          frames[key].corrupt = 1;
          corrupt_key = key;
          corrupt_ps  = $time;
          $display("%t channel: header of frame %h:%0d corrupted on %0d lanes, first lane %0d", $time,
                   slot, index, corrupt_lanes, lanes[0]);
        end
      end
    end
  end

  always @(negedge clk_rx)
    for (int l = 0; l < 8; l++)
      for (int b = 3; b >= 0; b--)
        rx_lanes[l][b] <= lane_queue[l].size() > 0 ? lane_queue[l].pop_front() : 1'b0;

  // RECEIVE CHECKER
  int     token = 0;
  longint token_key = -1;
  bit     token_zero = 1, token_good = 1;

  always @(posedge clk_dp) if (!rst_dp) begin
    if (crc_error) crc_errors++;
    if (lock_lost) lock_losses++;
    if (header_dropped) headers_dropped++;
    if (frame_dropped) frames_dropped++;
    if (frame_lock && first_lock_ps < 0) first_lock_ps = $time;
    if (!frame_lock && first_lock_ps >= 0 && lock_fall_ps < 0) begin
      lock_fall_ps = $time;
      $display("%t rx: frame lock left", $time);
    end
    if (frame_lock && lock_fall_ps >= 0 && relock_ps < 0) begin
      relock_ps = $time;
      $display("%t rx: frame lock again", $time);
    end

    if (wr_valid && wr_ready) begin
      if (!wr_mark) begin
        automatic int frame = int'(wr_word) / 16;
        automatic int word_in_frame = int'(wr_word) % 16;
        automatic logic [71:0] expect_data;
        if (token == 0) begin
          token_key  = key_of(wr_slot, frame);
          token_zero = 1;
          token_good = 1;
        end
        if (key_of(wr_slot, frame) != token_key || wr_beam != 2'(token / 16) || word_in_frame != token % 16) begin
          errors++;
          $display("%t rx: token %0d out of order: slot %h word %0d beam %0d", $time, token, wr_slot, wr_word, wr_beam);
        end
        for (int s = 0; s < 3; s++)
          expect_data[24*s +: 24] = sample_value(wr_beam, {wr_slot, 14'(frame * 48 + word_in_frame * 3 + s)});
        if (wr_data != 72'b0) token_zero = 0;
        if (wr_data != expect_data) token_good = 0;
        token++;
      end else begin
        if (token != 64 || key_of(wr_slot, int'(wr_word[8:0])) != token_key) begin
          errors++;
          $display("%t rx: mark for %h:%0d after %0d tokens", $time, wr_slot, wr_word[8:0], token);
        end else begin
          frames[token_key].deliveries++;
          if (token_good)      frames[token_key].data  = 1;
          else if (token_zero) frames[token_key].zeros = 1;
          else begin
            errors++; $display("%t rx: frame %h:%0d written with wrong data", $time, wr_slot, wr_word[8:0]);
          end
          if (token_key == corrupt_key)
            $display("%t rx: lost frame %h:%0d written as %s", $time, wr_slot, wr_word[8:0],
                     token_zero ? "zeros" : "data");
        end
        token = 0;
      end
    end
  end

  // CHECKS
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  task automatic final_checks();
    longint frame_ps = 48 * 32568;
    int lost = 0, late_lost = 0, zero_frames = 0;
    check(corrupt_key >= 0, "no header was corrupted");
    check(crc_errors == 0, $sformatf("%0d CRC errors for a lost header", crc_errors));
    check(headers_dropped == 0, $sformatf("%0d headers dropped", headers_dropped));
    check(frames_dropped == 0, $sformatf("%0d outbound frames dropped", frames_dropped));

    // every frame of the run, before and after the lost one
    foreach (frames[key]) begin
      automatic frame_record_t r = frames[key];
      if (!r.sent || r.sent_ps <= first_lock_ps || r.sent_ps > $time - 4 * frame_ps) continue;
      check(r.deliveries <= 1, $sformatf("frame %0d delivered %0d times", key, r.deliveries));
      if (key == corrupt_key) continue;
      if (r.zeros) zero_frames++;
      if (!r.data) begin
        lost++;
        if (outcome != "retrain" || r.sent_ps < corrupt_ps || r.sent_ps > corrupt_ps + RELOCK_FRAMES * frame_ps)
          late_lost++;
      end
    end
    check(zero_frames == 0, $sformatf("%0d good frames written as zeros", zero_frames));

    if (outcome == "keep") begin
      // the lock is kept and the lost frame is written as zeros in its place
      check(lock_losses == 0, $sformatf("%0d lock losses for one lost header", lock_losses));
      check(lock_fall_ps < 0, "frame lock left for one lost header");
      check(frames[corrupt_key].deliveries == 1 && frames[corrupt_key].zeros,
            "the lost frame was not written as zeros");
      check(lost == 0, $sformatf("%0d good frames not delivered", lost));
    end else begin
      // the lock is left once, the link retrains and locks within eight frames
      check(lock_losses == 1, $sformatf("%0d lock losses for one lost header", lock_losses));
      check(lock_fall_ps >= corrupt_ps && lock_fall_ps < corrupt_ps + 2 * frame_ps,
            "frame lock not left at the lost header");
      check(relock_ps >= 0 && relock_ps < corrupt_ps + RELOCK_FRAMES * frame_ps,
            "no frame lock within eight frames of the lost header");
      check(!frames[corrupt_key].data, "the lost frame was written with data");
      check(late_lost == 0, $sformatf("%0d good frames lost outside the retrain", late_lost));
    end

    $display("tb_missing_frame: outcome %s, %0d frames sent, %0d lost after the first lock, %0d lock losses, %0d CRC errors, %0d errors",
             outcome, frames.size(), lost, lock_losses, crc_errors, errors);
  endtask

  initial begin
    void'($value$plusargs("slots=%d", run_slots));
    void'($value$plusargs("corrupt_after=%d", corrupt_after));
    void'($value$plusargs("max_skew=%d", max_skew));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("outcome=%s", outcome));
    void'($value$plusargs("corrupt_lanes=%d", corrupt_lanes));
    if (outcome != "keep" && outcome != "retrain") $fatal(1, "+outcome must be keep or retrain");

    for (int l = 0; l < 8; l++) begin
      lane_skew[l] = $urandom_range(max_skew);
      repeat (PREFILL + lane_skew[l]) lane_queue[l].push_back(1'b0);
      history[l] = '0;
    end
    $display("lane skew %p", lane_skew);

    repeat (10) @(posedge clk_dp);
    rst_dp <= 0;
    repeat (5) @(posedge clk_tx); rst_tx <= 0;
    repeat (7) @(posedge clk_rx); rst_rx <= 0;

    repeat (run_slots * SLOT_SAMPLES * 4) @(posedge clk_tx);
    check(first_lock_ps >= 0, "no frame lock");
    final_checks();
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
