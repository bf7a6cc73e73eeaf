// Outbound link through jumps of output time, a gearbox rotation change and a TX reset with the time base unlocked.
`timescale 1ps/1ps

module tb_tx_realign;

  localparam int SLOT_SAMPLES = 480;
  localparam int READY_AHEAD  = 8;              // a lane presents sample T at T - 8
  localparam int EXCUSE       = 8;              // samples after a datapath jump with no timing check
  localparam logic [23:0] FIRST_SLOT = 24'h00_0200;

  // CLOCKS
  logic clk_dp = 0, clk_tx = 0;
  always #5428 clk_dp = ~clk_dp;
  always #4071 clk_tx = ~clk_tx;

  logic rst_dp = 1, rst_tx = 1;
  logic time_locked = 1;
  logic rotate = 0;

  // TIME
  // Each side runs its own shift of the timeline, so the TX time base can
  // move before the datapath copy follows, as at a realignment.
  longint tx_count = 0, dp_count = 0;
  longint tx_shift = 0, dp_shift = 0;
  int     phase_offset = 0;
  logic   muted_now = 0;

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

  function automatic longint tx_sample();
    return (tx_count + phase_offset) / 4 - tx_shift;
  endfunction

  always @(posedge clk_tx) tx_count <= tx_count + 1;
  always @(posedge clk_dp) dp_count <= dp_count + 1;

  logic [37:0] tx_time;
  logic [1:0]  tx_phase;
  assign tx_time  = timeline(tx_sample());
  assign tx_phase = 2'((tx_count + phase_offset) % 4);

  // SAMPLE SOURCE
  logic [3:0]       out_valid;
  logic [3:0][37:0] out_time;
  logic [3:0][23:0] out_sample;
  logic [3:0]       out_muted;

  always @(posedge clk_dp) begin
    automatic logic [37:0] t = timeline(dp_count / 3 + READY_AHEAD - dp_shift);
    out_valid <= '0;
    if (dp_count % 3 == 0 && !rst_dp)
      for (int b = 0; b < 4; b++) begin
        out_valid[b]  <= 1'b1;
        out_time[b]   <= t;
        out_muted[b]  <= muted_now;
        out_sample[b] <= muted_now ? 24'b0 : sample_value(b, t);
      end
  end

  // DEVICE UNDER TEST
  logic [7:0][3:0] lanes;
  logic [3:0]      clk_bits;
  logic            rotated, frame_dropped;

  tx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) transmitter (
    .clk_dp, .rst_dp, .time_locked, .out_valid, .out_time, .out_sample, .out_muted, .frame_dropped,
    .clk_tx, .rst_tx, .tx_time, .tx_phase, .tx_rotate(rotate),
    .lane_bits(lanes), .clk_bits, .rotated);

  // CHECKS
  int errors = 0, frames_sent = 0, frames_cut = 0, lane_frames = 0, drops = 0;
  int drops_counted = 1;                       // 0 while drops are allowed
  longint excuse_until = -1;                   // tx_count before which release times are not checked
  int     expect_index_zero = 0;               // the next frame must start an output slot
  int     expect_muted = 0;                    // frames must carry no beam flag
  int     slot_frames [logic [23:0]];          // frames sent, by slot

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

  always @(posedge clk_dp) if (frame_dropped && drops_counted != 0) begin
    drops++;
    errors++; $display("%t tx: frame dropped", $time);
  end

  // line bits of every lane, by absolute bit position
  bit     line [8][longint];
  longint line_cycle = 0;

  always @(posedge clk_tx) begin
    for (int l = 0; l < 8; l++)
      for (int b = 3; b >= 0; b--) line[l][4 * line_cycle + 3 - b] = lanes[l][b];
    line_cycle++;
  end

  // Every frame is read off send_word, checked, and then found again on the
  // lane bits at the position that the rotation in use gives.
  logic [127:0] words [38];
  int           count = -1;
  longint       header_cycle;

  task automatic check_lanes(input logic [127:0] frame [38], input longint first_bit, input bit rotation);
    for (int w = 0; w < 38; w++)
      for (int l = 0; l < 8; l++)
        for (int i = 0; i < 16; i++)
          if (line[l][first_bit + 16 * w + i] !== frame[w][16 * l + 15 - i]) begin
            errors++;
            $display("%t lanes: frame word %0d lane %0d bit %0d wrong at rotation %0d", $time, w, l, i, rotation);
            return;
          end
    lane_frames++;
  endtask

  // a reset cuts the frame on the line short
  always @(posedge clk_tx) if (transmitter.tx_side_rst) count = -1;

  always @(posedge clk_tx) if (!transmitter.tx_side_rst && transmitter.phase == 2'd1) begin
    automatic logic [127:0] word = transmitter.send_word;
    automatic int votes = 0;
    for (int l = 0; l < 8; l++) votes += int'(word[16*l+8 +: 8] == 8'hA5);
    if (count >= 0 && word == {8{16'hFF00}}) begin
      // cut by a jump of the time base; the rest of the frame is idle words
      frames_cut++;
      count = -1;
      if (tx_count > excuse_until) begin
        errors++; $display("%t tx: frame cut outside a jump", $time);
      end
    end else if (count < 0 && votes == 8) begin
      words[0] = word;
      count = 1;
      header_cycle = tx_count - 1;               // phase 0 of the header's period
    end else if (count > 0) begin
      words[count] = word;
      count++;
      if (count == 38) begin
        automatic logic [23:0] slot  = {words[0][7:0], words[0][23:16], words[0][39:32]};
        automatic logic [13:0] index = {words[0][53:48], words[0][71:64]};
        automatic logic [3:0]  flags = words[0][83:80];
        automatic longint sent_at = (header_cycle + phase_offset) / 4 - tx_shift;
        count = -1;
        frames_sent++;
        if (slot_frames.exists(slot)) slot_frames[slot]++;
        else                          slot_frames[slot] = 1;
        if (words[37] != {96'b0, reference_crc(words, 37)}) begin
          errors++; $display("%t tx: frame %h:%0d CRC word wrong", $time, slot, index);
        end
        for (int b = 0; b < 4; b++)
          for (int k = 0; k < 48; k++) begin
            automatic int position = 1152 * b + 24 * k;
            automatic logic [23:0] expected = flags[b] ? sample_value(b, {slot, index + 14'(k)}) : 24'b0;
            automatic logic [23:0] got;
            for (int i = 0; i < 24; i++) got[i] = words[1 + (position + i) / 128][(position + i) % 128];
            if (got != expected) begin
              errors++; $display("%t tx: frame %h:%0d beam %0d sample %0d wrong", $time, slot, index, b, k);
              break;
            end
          end
        if (header_cycle > excuse_until) begin
          if (timeline(sent_at - narni_pkg::FRAME_LEAD) != {slot, index}) begin
            errors++;
            $display("%t tx: frame %h:%0d released at %h:%0d", $time, slot, index,
                     timeline(sent_at)[37:14], timeline(sent_at)[13:0]);
          end
          if (expect_index_zero != 0 && index != 0) begin
            errors++; $display("%t tx: first frame after a restart at index %0d", $time, index);
          end
          if (expect_muted != 0 && flags != 0) begin
            errors++; $display("%t tx: frame %h:%0d flags %b after the realignment", $time, slot, index, flags);
          end
          expect_index_zero = 0;
        end
        // the header's first group is on the lanes a cycle after phase 0
        fork
          automatic logic [127:0] saved [38] = words;
          automatic longint start = 4 * (header_cycle + 1);
          automatic bit rotation = transmitter.rotated;
          begin
            repeat (8) @(posedge clk_tx);
            check_lanes(saved, start + (rotation ? 2 : 0), rotation);
          end
        join_none
      end
    end
  end

  task automatic wait_samples(int samples);
    repeat (4 * samples) @(posedge clk_tx);
  endtask

  task automatic wait_tx_boundary();
    do @(posedge clk_tx); while (tx_time[13:0] != 0 || tx_phase != 0);
  endtask

  // A realignment that moves time back by `back` samples: the TX side first,
  // then the datapath copy at the next TX slot boundary, muting every beam.
  task automatic realign(int back);
    $display("%t realignment %0d samples back", $time, back);
    excuse_until = 64'h7FFF_FFFF_FFFF;
    drops_counted = 0;
    tx_shift += back;
    wait_tx_boundary();
    repeat (5) @(posedge clk_dp);
    dp_shift += back;
    muted_now = 1;
    drops_counted = 1;
    excuse_until = tx_count + 4 * EXCUSE;
    expect_index_zero = 1;
    expect_muted = 1;
  endtask

  int backs [3] = '{30, 200, SLOT_SAMPLES};

  initial begin
    repeat (10) @(posedge clk_dp); rst_dp <= 0;
    repeat (5) @(posedge clk_tx); rst_tx <= 0;

    wait_samples(2 * SLOT_SAMPLES + 100);
    if (frames_sent < 10) begin
      errors++; $display("only %0d frames in two slots", frames_sent);
    end

    // C8: back by less than a slot, by more than a frame lead, and by one
    // slot. Frames stop at the jump and every frame of the slot after the
    // next TX boundary is sent.
    foreach (backs[i]) begin
      automatic logic [23:0] resume_slot;
      wait_samples(100 + $urandom_range(200));
      realign(backs[i]);
      resume_slot = tx_time[37:14] + 24'd1;
      wait_samples(2 * SLOT_SAMPLES);
      muted_now = 0;
      expect_muted = 0;
      wait_samples(SLOT_SAMPLES);
      if (!slot_frames.exists(resume_slot) || slot_frames[resume_slot] != SLOT_SAMPLES / 48) begin
        errors++;
        $display("%t tx: slot %h after the realignment sent %0d frames", $time, resume_slot,
                 slot_frames.exists(resume_slot) ? slot_frames[resume_slot] : 0);
      end
    end

    // C9: the rotation changes in mid-frame and with a jump of tx_phase
    wait_samples(30);
    rotate = 1;
    wait_samples(SLOT_SAMPLES);
    if (!rotated) begin
      errors++; $display("rotation not taken");
    end
    wait (transmitter.build_kind == 2'd2);
    excuse_until = tx_count + 4 * 60;
    phase_offset += 2;
    rotate = 0;
    wait_samples(SLOT_SAMPLES);
    if (rotated) begin
      errors++; $display("rotation not dropped");
    end
    wait (transmitter.build_kind == 2'd2);
    excuse_until = tx_count + 4 * 60;
    phase_offset += 1;
    wait_samples(SLOT_SAMPLES);
    excuse_until = -1;

    // TX reset with the time base unlocked: nothing is collected and nothing
    // counts as dropped until it locks again
    drops_counted = 1;
    @(negedge clk_tx) rst_tx = 1;
    time_locked = 0;
    tx_shift += 123;
    repeat (64) @(posedge clk_tx);
    rst_tx <= 0;
    wait_samples(SLOT_SAMPLES + 100);
    tx_shift -= 123;
    repeat (2) @(posedge clk_dp);
    time_locked = 1;
    expect_index_zero = 1;
    wait_samples(2 * SLOT_SAMPLES);

    $display("tb_tx_realign: %0d frames sent, %0d found on the lanes, %0d cut, %0d drops, %0d errors",
             frames_sent, lane_frames, frames_cut, drops, errors);
    if (frames_cut == 0) begin
      errors++; $display("no frame was cut by a phase jump");
    end
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
