// Inbound link given frames with a good CRC whose first sample index is not a frame start.
`timescale 1ps/1fs

module tb_rx_index;

  localparam int SLOT_SAMPLES = 480;
  localparam int FRAMES       = SLOT_SAMPLES / 48;
  localparam logic [23:0] FIRST_SLOT = 24'h00_0100;
  localparam int EITHER       = -1;       // lock state not checked

  typedef enum {GOOD, BAD_CRC, PLUS_8, PLUS_16, PLUS_24, AT_SLOT, HIGH_BITS} header_t;
  typedef enum {DATA, ANY, ZEROS, NOTHING} outcome_t;

  typedef struct {
    header_t  header;
    outcome_t outcome;
    int       lock;                       // frame_lock after the verdict, or EITHER
    int       losses;                     // lock_lost pulses so far
  } step_t;

  int unsigned drift_fast = 0;           // 1: forwarded clock 200 ppm fast, else slow

  // CLOCKS
  logic clk_dp = 0, clk_rx = 0;
  real  rx_half;

  always #5428 clk_dp = ~clk_dp;
  initial begin
    void'($value$plusargs("drift_fast=%d", drift_fast));
    rx_half = 4071.0 * (drift_fast != 0 ? 0.9998 : 1.0002);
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

  always @(posedge clk_dp) wr_ready <= $urandom_range(99) >= 10;

  // FRAME PLAN
  step_t plan [$];
  int    position_of [longint];           // frame key to plan step
  int    errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("%t %s", $time, message);
  endtask

  function automatic void add(header_t header, outcome_t outcome, int lock, int losses);
    plan.push_back('{header, outcome, lock, losses});
  endfunction

  // AT_SLOT goes first, so that a receiver which takes it writes frame 10,
  // past the slot, before any wrong lock can turn its data into zeros.
  header_t bad_headers [5] = '{AT_SLOT, PLUS_24, HIGH_BITS, PLUS_8, PLUS_16};

  initial begin
    // unlocked
    add(GOOD, ANY, EITHER, 0);            // may go to the deskew alone
    add(BAD_CRC, NOTHING, 0, 0);          // unlocked whatever the first frame did
    foreach (bad_headers[h]) begin
      add(bad_headers[h], NOTHING, 0, 0);
      add(GOOD, DATA, 0, 0);
    end
    add(GOOD, DATA, 1, 0);

    // locked
    foreach (bad_headers[h]) begin
      add(bad_headers[h], ZEROS, 1, 0);
      add(GOOD, DATA, 1, 0);
    end

    // three bad frames in a row keep the lock, the fourth loses it
    add(PLUS_16, ZEROS, 1, 0);
    add(PLUS_8, ZEROS, 1, 0);
    add(HIGH_BITS, ZEROS, 1, 0);
    add(GOOD, DATA, 1, 0);
    add(PLUS_8, ZEROS, 1, 0);
    add(PLUS_16, ZEROS, 1, 0);
    add(AT_SLOT, ZEROS, 1, 0);
    add(HIGH_BITS, ZEROS, 0, 1);

    // retrain and lock again
    repeat (5) add(GOOD, ANY, EITHER, 1);
    repeat (3) add(GOOD, DATA, 1, 1);
  end

  // MODEL TRANSMITTER
  bit lane_queue [8][$];

  task automatic send_word(logic [127:0] word);
    for (int l = 0; l < 8; l++)
      for (int b = 15; b >= 0; b--)
        lane_queue[l].push_back(word[16*l + b]);
  endtask

  task automatic send_idle();
    send_word({8{16'hFF00}});
    repeat (4) @(posedge clk_rx);
  endtask

  always @(negedge clk_rx)
    for (int l = 0; l < 8; l++)
      for (int b = 3; b >= 0; b--)
        lanes[l][b] <= lane_queue[l].size() > 0 ? lane_queue[l].pop_front() : 1'b0;

  function automatic longint frame_key(logic [23:0] slot, int frame);
    return longint'(slot) * FRAMES + frame;
  endfunction

  // The payload is always that of frame k, so a wrongly accepted header
  // shows up as good data at frame k.
  task automatic send_frame(int k, header_t header);
    logic [127:0]  words [38];
    logic [37:0]   first = timeline(48 * k);
    logic [15:0]   index = 16'(first[13:0]);
    logic [4607:0] payload;
    case (header)
      PLUS_8:    index = index + 16'd8;
      PLUS_16:   index = index + 16'd16;
      PLUS_24:   index = index + 16'd24;
      AT_SLOT:   index = 16'(SLOT_SAMPLES);
      HIGH_BITS: index = index | 16'h4000;
      default:   ;
    endcase
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 48; s++)
        payload[1152*b + 24*s +: 24] = sample_value(b, {first[37:14], first[13:0] + 14'(s)});
    words[0] = '0;
    for (int l = 0; l < 8; l++) words[0][16*l+8 +: 8] = 8'hA5;
    words[0][7:0]   = first[37:30];
    words[0][23:16] = first[29:22];
    words[0][39:32] = first[21:14];
    words[0][55:48] = index[15:8];
    words[0][71:64] = index[7:0];
    words[0][87:80] = 8'h0F;
    for (int w = 0; w < 36; w++) words[1 + w] = payload[128*w +: 128];
    words[37] = {96'b0, reference_crc(words, 37)};
    if (header == BAD_CRC) words[5][77] = !words[5][77];
    for (int w = 0; w < 38; w++) begin
      send_word(words[w]);
      repeat (4) @(posedge clk_rx);
    end
  endtask

  // RECEIVE CHECKER
  int          delivered [$];             // marks seen per plan step
  int          crc_errors = 0, lock_losses = 0, zero_frames = 0, data_frames = 0;
  bit          finished = 0;
  longint      after_last;                // the frame predicted after the last one
  int          token = 0, token_frame;
  logic [23:0] token_slot;
  bit          token_good, token_zero;

  task automatic judge_frame();
    longint key = frame_key(token_slot, token_frame);
    int n;
    if (token_frame >= FRAMES) begin
      fail($sformatf("rx: frame %0d of slot %0h written, past the slot", token_frame, token_slot));
      return;
    end
    if (!position_of.exists(key)) begin
      if (!(finished && token_zero && key == after_last))
        fail($sformatf("rx: frame %0d of slot %0h was never sent", token_frame, token_slot));
      return;
    end
    n = position_of[key];
    delivered[n]++;
    if (delivered[n] > 1) fail($sformatf("rx: frame %0d written twice", n));
    case (plan[n].outcome)
      NOTHING: fail($sformatf("rx: frame %0d (%s) written before lock", n, plan[n].header.name()));
      ZEROS:   if (!token_zero) fail($sformatf("rx: frame %0d (%s) written with data, zeros expected",
                                               n, plan[n].header.name()));
      default: if (!token_good) fail($sformatf("rx: frame %0d written wrong", n));
    endcase
    if (token_zero) zero_frames++; else data_frames++;
  endtask

  always @(posedge clk_dp) if (!rst_dp) begin
    if (crc_error) crc_errors++;
    if (header_dropped) fail("rx: header dropped");
    if (lock_lost && !finished) lock_losses++;
    if (wr_valid && wr_ready) begin
      if (token == 0) begin
        token_slot  = wr_slot;
        token_frame = int'(wr_word) / 16;
        token_good  = 1;
        token_zero  = 1;
      end
      if (!wr_mark) begin
        automatic logic [71:0] expect_data;
        if (wr_slot != token_slot || wr_beam != 2'(token / 16) || int'(wr_word) != token_frame * 16 + token % 16)
          fail($sformatf("rx: token %0d of frame %0d has slot %0h beam %0d word %0d",
                         token, token_frame, wr_slot, wr_beam, wr_word));
        for (int s = 0; s < 3; s++)
          expect_data[24*s +: 24] = sample_value(wr_beam, {wr_slot, 14'(int'(wr_word) * 3 + s)});
        if (wr_data != expect_data) token_good = 0;
        if (wr_data != 72'b0) token_zero = 0;
        token++;
      end else begin
        if (token != 64 || wr_slot != token_slot || int'(wr_word[8:0]) != token_frame)
          fail($sformatf("rx: mark for frame %0d of slot %0h after %0d tokens", wr_word[8:0], wr_slot, token));
        else
          judge_frame();
        token = 0;
      end
    end
  end

  // Checked once the verdict of the frame before is out, about ten idle words
  // after its CRC word.
  task automatic check_after(int n);
    if (plan[n].lock != EITHER && int'(frame_lock) != plan[n].lock)
      fail($sformatf("rx: frame_lock %0d after frame %0d (%s), expected %0d",
                     frame_lock, n, plan[n].header.name(), plan[n].lock));
    if (lock_losses != plan[n].losses)
      fail($sformatf("rx: %0d lock losses after frame %0d (%s), expected %0d",
                     lock_losses, n, plan[n].header.name(), plan[n].losses));
  endtask

  initial begin
    int first_k;
    int bad_index = 0;
    repeat (10) @(posedge clk_dp);
    rst_dp <= 0;
    repeat (8) @(posedge clk_rx);
    rst_rx <= 0;

    // the clock monitor needs about 70 words to release the link
    repeat (300) send_idle();

    first_k = (dp_count / 3) / 48 + 2;
    foreach (plan[n]) begin
      automatic logic [37:0] first = timeline(48 * (first_k + n));
      position_of[frame_key(first[37:14], first[13:0] / 48)] = n;
      delivered.push_back(0);
      if (!(plan[n].header inside {GOOD, BAD_CRC})) bad_index++;
    end
    begin
      automatic logic [37:0] next = timeline(48 * (first_k + plan.size()));
      after_last = frame_key(next[37:14], next[13:0] / 48);
    end

    foreach (plan[n]) begin
      while (dp_count / 3 < 48 * (first_k + n) + 48) send_idle();
      if (n > 0) check_after(n - 1);
      send_frame(first_k + n, plan[n].header);
    end
    repeat (12) send_idle();
    check_after(plan.size() - 1);
    finished = 1;
    repeat (20) send_idle();
    repeat (200) @(posedge clk_dp);

    foreach (plan[n])
      if (plan[n].outcome inside {DATA, ZEROS} && delivered[n] == 0)
        fail($sformatf("rx: frame %0d (%s) not written", n, plan[n].header.name()));
    if (crc_errors != 1) fail($sformatf("rx: %0d CRC errors, 1 frame sent with a bad CRC", crc_errors));
    $display("tb_rx_index: %0d frames, %0d bad index, %0d data, %0d zeros, %0d lock loss, %0d errors",
             plan.size(), bad_index, data_frames, zero_frames, lock_losses, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
