// Inbound link fed by a model transmitter on a drifting clock.
`timescale 1ps/1fs

module tb_rx_drift;

  localparam int SLOT_SAMPLES = 480;
  localparam int FRAMES       = SLOT_SAMPLES / 48;
  localparam logic [23:0] FIRST_SLOT = 24'h00_0100;

  int unsigned drift_ppm     = 200;    // forwarded clock slower by this much
  int unsigned drift_fast    = 0;      // 1: faster instead
  int unsigned no_idle       = 0;      // 1: frames back to back, no idle words
  int unsigned frame_count   = 60;
  int unsigned corrupt_every = 5;
  int unsigned stall_percent = 10;
  int unsigned block_store   = 0;      // planted fault: the store refuses words for this many cycles

  // CLOCKS
  logic clk_dp = 0, clk_rx = 0;
  real  rx_half;

  always #5428 clk_dp = ~clk_dp;
  initial begin
    void'($value$plusargs("drift_ppm=%d", drift_ppm));
    void'($value$plusargs("drift_fast=%d", drift_fast));
    rx_half = 4071.0 * (drift_fast != 0 ? 1.0 - drift_ppm * 1.0e-6 : 1.0 + drift_ppm * 1.0e-6);
    forever #(rx_half) clk_rx = ~clk_rx;
  end

  logic rst_dp = 1, rst_rx = 1;
  int unsigned dp_count = 0;
  always @(posedge clk_dp) dp_count <= dp_count + 1;

  function automatic logic [37:0] timeline(longint sample);
    logic [23:0] slot;
    slot = FIRST_SLOT + 24'(sample / SLOT_SAMPLES);
    return {slot, 14'(sample % SLOT_SAMPLES)};
  endfunction

  function automatic logic [23:0] sample_value(int beam, logic [37:0] t);
    logic [31:0] h;
    h = {t[37:14], 8'b0} ^ {18'b0, t[13:0]} ^ (32'(beam) << 28);
    h = h * 32'h9E37_79B1;
    return h[31:8];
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

  // DEVICE UNDER TEST
  logic [7:0][3:0] lanes;
  logic        wr_valid, wr_ready, wr_mark;
  logic [1:0]  wr_beam;
  logic [23:0] wr_slot, local_slot;
  logic [12:0] wr_word;
  logic [71:0] wr_data;
  logic        frame_lock, crc_error, header_dropped, lock_lost;
  logic [37:0] dp_now;

  assign dp_now     = timeline(dp_count / 3);
  assign local_slot = dp_now[37:14];

  rx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) receiver (
    .clk_rx, .rst_rx, .lane_bits(lanes),
    .clk_dp, .rst_dp, .local_slot,
    .wr_valid, .wr_ready, .wr_mark, .wr_beam, .wr_slot, .wr_word, .wr_data,
    .frame_lock, .crc_error, .header_dropped, .lock_lost);

  always @(posedge clk_dp) wr_ready <= $urandom_range(99) >= stall_percent;

  // MODEL TRANSMITTER
  // Words are queued a lane at a time and leave four bits a clk_rx cycle.
  // Frame k has first sample 48k and starts at the first word at or after
  // station time 48k + 48, or straight after the previous frame with no_idle.
  bit lane_queue [8][$];
  int errors = 0;
  int frames_sent = 0, frames_corrupted = 0, crc_errors = 0, delivered = 0;
  bit corrupt [longint];
  bit seen [longint];
  int overflow_seen = 0;
  bit finished = 0;                      // the last frame has been sent

  task automatic send_word(logic [127:0] word);
    for (int l = 0; l < 8; l++)
      for (int b = 15; b >= 0; b--)
        lane_queue[l].push_back(word[16*l + b]);
  endtask

  always @(negedge clk_rx)
    for (int l = 0; l < 8; l++)
      for (int b = 3; b >= 0; b--)
        lanes[l][b] <= lane_queue[l].size() > 0 ? lane_queue[l].pop_front() : 1'b0;

  task automatic send_frame(int k, bit may_corrupt);
    logic [127:0] words [38];
    logic [37:0]  first = timeline(48 * k);
    logic [4607:0] payload;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 48; s++)
        payload[1152*b + 24*s +: 24] = sample_value(b, {first[37:14], first[13:0] + 14'(s)});
    words[0] = '0;
    for (int l = 0; l < 8; l++) words[0][16*l+8 +: 8] = 8'hA5;
    words[0][7:0]   = first[37:30];
    words[0][23:16] = first[29:22];
    words[0][39:32] = first[21:14];
    words[0][55:48] = {2'b0, first[13:8]};
    words[0][71:64] = first[7:0];
    words[0][87:80] = 8'h0F;
    for (int w = 0; w < 36; w++) words[1 + w] = payload[128*w +: 128];
    words[37] = {96'b0, reference_crc(words, 37)};
    if (may_corrupt && corrupt_every != 0 && k % corrupt_every == 3) begin
      automatic int position = $urandom_range(127);
      words[5][position] = !words[5][position];
      corrupt[longint'(first[37:14]) * FRAMES + first[13:0] / 48] = 1;
      frames_corrupted++;
    end
    for (int w = 0; w < 38; w++) begin
      send_word(words[w]);
      repeat (4) @(posedge clk_rx);
    end
    frames_sent++;
  endtask

  // RECEIVE CHECKER
  int     token = 0;
  longint token_key;
  bit     token_good, token_zero;

  always @(posedge clk_dp) if (!rst_dp) begin
    if (crc_error) crc_errors++;
    if (header_dropped) begin errors++; $display("%t rx: header dropped", $time); end
    if (lock_lost && !finished) begin errors++; $display("%t rx: lock lost", $time); end
    if (wr_valid && wr_ready) begin
      if (!wr_mark) begin
        automatic int frame = int'(wr_word) / 16;
        automatic logic [71:0] expect_data;
        if (token == 0) begin
          token_key  = longint'(wr_slot) * FRAMES + frame;
          token_good = 1;
          token_zero = 1;
        end
        for (int s = 0; s < 3; s++)
          expect_data[24*s +: 24] = sample_value(wr_beam, {wr_slot, 14'(int'(wr_word) * 3 + s)});
        if (wr_data != expect_data) token_good = 0;
        if (wr_data != 72'b0) token_zero = 0;
        token++;
      end else begin
        if (token != 64) begin errors++; $display("%t rx: mark after %0d tokens", $time, token); end
        if (seen.exists(token_key)) begin errors++; $display("%t rx: frame %0d twice", $time, token_key); end
        seen[token_key] = 1;
        delivered++;
        if (finished && token_zero) begin
          // the frame predicted after the last one is written as zeros
        end else if (corrupt.exists(token_key) ? !token_zero : !token_good) begin
          errors++; $display("%t rx: frame %0d wrong (corrupted %0d)", $time, token_key, corrupt.exists(token_key));
        end
        token = 0;
      end
    end
  end

  // the crossing FIFO must never refuse a word
  always @(posedge clk_rx)
    if (receiver.fifo_valid && !receiver.fifo_ready && !receiver.rx_rst) begin
      errors++;
      if (overflow_seen == 0) $display("%t crossing FIFO full", $time);
      overflow_seen = 1;
    end

  initial begin
    int k = 0;
    void'($value$plusargs("no_idle=%d", no_idle));
    void'($value$plusargs("frames=%d", frame_count));
    void'($value$plusargs("corrupt_every=%d", corrupt_every));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("block_store=%d", block_store));
    $display("forwarded clock half period %0.3f ps, %s idle words", rx_half, no_idle != 0 ? "no" : "with");

    repeat (10) @(posedge clk_dp);
    rst_dp <= 0;
    repeat (8) @(posedge clk_rx);
    rst_rx <= 0;

    // the clock monitor needs about 70 words to release the link
    repeat (300) begin
      send_word({8{16'hFF00}});
      repeat (4) @(posedge clk_rx);
    end
    // the first frame is due at least two frames after the idle start
    k = (dp_count / 3) / 48 + 2;
    for (int n = 0; n < frame_count; n++, k++) begin
      if (no_idle == 0)
        while (dp_count / 3 < 48 * k + 48) begin
          send_word({8{16'hFF00}});
          repeat (4) @(posedge clk_rx);
        end
      // the first frames align the link and need not be framed
      send_frame(k, n >= 3);
    end
    finished = 1;
    repeat (20) begin
      send_word({8{16'hFF00}});
      repeat (4) @(posedge clk_rx);
    end
    repeat (200) @(posedge clk_dp);

    // the first two frames acquire the lock and may or may not be written
    if (delivered < frames_sent - 2) begin
      errors++; $display("rx: %0d of %0d frames delivered", delivered, frames_sent);
    end
    if (crc_errors != frames_corrupted) begin
      errors++; $display("rx: %0d CRC errors, %0d frames corrupted", crc_errors, frames_corrupted);
    end
    $display("tb_rx_drift: %0d frames sent, %0d delivered, %0d corrupted, %0d CRC errors, %0d errors",
             frames_sent, delivered, frames_corrupted, crc_errors, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("block_store=%d", block_store));
    if (block_store != 0) begin
      #(64'd40_000_000);
      force receiver.store_ready = 1'b0;
      repeat (block_store) @(posedge clk_dp);
      release receiver.store_ready;
    end
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
