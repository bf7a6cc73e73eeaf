// Time base and outbound link through lasting marker moves of 250 bits, realignments and TX resets.
`timescale 1ns / 1fs

module tb_gearbox_realign;

  import narni_pkg::*;

  localparam int    SLOT        = 480;
  localparam int    CYCLES      = 4 * SLOT;
  localparam real   BIT_NS      = 1000.0 / 491.52;
  localparam real   SLOT_NS     = CYCLES * 4 * BIT_NS;
  localparam real   HALF_NS     = 1000.0 / 368.64 / 2.0;
  localparam int    READY_AHEAD = 8;              // a lane presents sample T at T - 8
  localparam int    MOVE_BITS   = 250;
  localparam logic [23:0] FIRST_TAG = 24'h0A_0000;

  // CLOCKS
  // One 737.28 MHz tick train gives both clocks, so their ratio is exact.
  logic clk_tx = 0, clk_dp = 0;
  int   tick = 0;

  initial forever begin
    #(HALF_NS);
    tick++;
    if (tick % 3 == 0) clk_tx = ~clk_tx;
    if (tick % 4 == 0) clk_dp = ~clk_dp;
  end

  // DEVICES UNDER TEST
  logic       rst_tx = 1, rst_dp = 1;
  logic [3:0] tt_bits = '0;
  logic [1:0] tt_offset = '0;
  logic [3:0] tt_agree = 4'd3;
  time_t      tx_time, dp_time;
  logic [1:0] tx_phase, dp_phase;
  logic       tx_rotate, tx_locked, tt_disagree, tt_realigned;
  logic       dp_boundary, locked, realign;

  time_base #(.SLOT_SAMPLES(SLOT)) timing (.*);

  logic [3:0]       out_valid;
  logic [3:0][37:0] out_time;
  logic [3:0][23:0] out_sample;
  logic [3:0]       out_muted;
  logic [7:0][3:0]  lane_bits;
  logic [3:0]       clk_bits;
  logic             rotated, frame_dropped;

  tx_link #(.SLOT_SAMPLES(SLOT)) transmitter (
    .clk_dp, .rst_dp, .out_valid, .out_time, .out_sample, .out_muted, .frame_dropped,
    .clk_tx, .rst_tx, .tx_time, .tx_phase, .tx_rotate,
    .lane_bits, .clk_bits, .rotated);

  // LINE MODEL
  typedef struct {
    real         at;          // rising edge, ns from cycle 0 of clk_tx
    logic [23:0] tag;
  } marker_t;

  marker_t markers[$];
  int      phase_sel = 0;     // 1: CLKDIVF started on the other edge-clock edge
  real     sample_skew = 0.3; // sampling instant inside a bit, in bits
  longint  tx_cycle = 0;

  function automatic logic line_at(real t);
    foreach (markers[m]) begin
      real d;
      d = t - markers[m].at;
      if (d >= 0.0 && d < 2900.0) begin
        if (d < 200.0) return 1'b1;
        if (d < 500.0) return 1'b0;
        return markers[m].tag[23 - int'($floor((d - 500.0) / 100.0))];
      end
    end
    return 1'b0;
  endfunction

  function automatic real bit_time(longint cycle, int j);
    return (4.0 * cycle + j + 2.0 * phase_sel + sample_skew) * BIT_NS;
  endfunction

  always @(posedge clk_tx) begin
    logic [3:0] next;
    tx_cycle <= tx_cycle + 1;
    for (int j = 0; j < 4; j++) next[3 - j] = line_at(bit_time(tx_cycle + 1, j));
    tt_bits <= next;
  end

  function automatic real marker_at(logic [23:0] slot);
    foreach (markers[m]) if (markers[m].tag == slot) return markers[m].at;
    return -1.0;
  endfunction

  // SAMPLE SOURCE
  // The beams run on the datapath copy of output time, restart muted at every
  // realign pulse and unmute at the second slot boundary after it, as if a
  // set committed after the realignment reached its slot there.
  function automatic logic [23:0] sample_value(int beam, logic [37:0] t);
    logic [31:0] h;
    h = {t[37:14], 8'b0} ^ {18'b0, t[13:0]} ^ (32'(beam) << 28);
    h = h * 32'h9E37_79B1;
    return h[31:8];
  endfunction

  function automatic logic [37:0] time_plus(logic [37:0] t, int samples);
    int index = int'(t[13:0]) + samples;
    return index >= SLOT ? {t[37:14] + 24'd1, 14'(index - SLOT)} : {t[37:14], 14'(index)};
  endfunction

  function automatic bit slot_before(logic [23:0] a, logic [23:0] b);
    return $signed(a - b) < 0;
  endfunction

  bit          running = 0, realign_seen = 0;
  logic [23:0] unmute_slot = '0;
  int          dp_realigns = 0;

  always @(posedge clk_dp) begin
    if (realign_seen) begin
      unmute_slot <= dp_time.slot + 24'd2;
      running     <= 1;
    end
    realign_seen <= realign;
    if (realign) dp_realigns++;
  end

  always @(posedge clk_dp) begin
    out_valid <= '0;
    if (running && !rst_dp && dp_phase == 2'd0) begin
      automatic logic [37:0] t = time_plus(dp_time, READY_AHEAD);
      automatic logic muted = slot_before(t[37:14], unmute_slot);
      for (int b = 0; b < 4; b++) begin
        out_valid[b]  <= 1'b1;
        out_time[b]   <= t;
        out_muted[b]  <= muted;
        out_sample[b] <= muted ? 24'b0 : sample_value(b, t);
      end
    end
  end

  // CHECK STATE
  int     errors = 0;
  longint reference_pin = 0;
  bit     have_reference = 0;
  bit     move_pending = 0;          // markers moved, realignment not yet taken
  bit     after_realign = 0;         // a realignment taken, TX not reset since
  bit     flag_window = 0;
  logic [23:0] flags_clear_before = '0;
  int     realigns_tx = 0, disagreements = 0, drops = 0;
  int     frames_seen = 0, boundaries_checked = 0, boundaries_after_realign = 0, boundaries_wrong = 0;
  int     flagged_after_realign = 0;
  string  state_name = "steady";

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  always @(posedge clk_tx) begin
    if (tt_disagree) disagreements++;
    if (tt_realigned) begin
      realigns_tx++;
      move_pending       = 0;
      after_realign      = 1;
      state_name         = "after a realignment, before a TX reset";
      flag_window        = 1;
      flags_clear_before = tx_time.slot + 24'd3;
      $display("%t tx: realigned in slot %h, rotate %0d, gearbox %0d", $realtime, tx_time.slot,
               tx_rotate, rotated);
    end
  end

  always @(posedge clk_dp) if (frame_dropped) drops++;

  // OUTBOUND DEFRAMER
  // Lane bits are taken in time order on the edge-clock bit grid. A header is
  // the training word's eight zeros followed by 0xA5 on lane 0, and every lane
  // then carries its part of the 38 words.
  logic [31:0]  history [8];
  logic [127:0] words [38];
  int           word_count = -1, bit_count = 0;
  longint       header_pin = 0;

  function automatic logic [31:0] reference_crc(logic [127:0] frame [38], int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int w = 0; w < count; w++)
      for (int i = 127; i >= 0; i--) begin
        automatic logic feedback = crc[31] ^ frame[w][i];
        crc = {crc[30:0], 1'b0};
        if (feedback) crc ^= 32'h04C1_1DB7;
      end
    return crc;
  endfunction

  always @(negedge clk_tx) begin
    if (rst_tx) begin
      word_count = -1;
      for (int l = 0; l < 8; l++) history[l] = '0;
    end else begin
      for (int b = 3; b >= 0; b--) begin
        for (int l = 0; l < 8; l++) history[l] = {history[l][30:0], lane_bits[l][b]};
        if (word_count >= 0) begin
          bit_count++;
          if (bit_count == 16) begin
            for (int l = 0; l < 8; l++) words[word_count][16*l +: 16] = history[l][15:0];
            bit_count = 0;
            word_count++;
            if (word_count == 38) begin
              frame_done();
              word_count = -1;
            end
          end
        end else if (history[0][31:16] == 16'hFF00 && history[0][15:8] == 8'hA5) begin
          for (int l = 0; l < 8; l++) words[0][16*l +: 16] = history[l][15:0];
          header_pin = 4 * (tx_cycle - 1) + (3 - b) - 15 + 2 * phase_sel;
          word_count = 1;
          bit_count  = 0;
        end
      end
    end
  end

  task automatic frame_done();
    logic [23:0] slot  = {words[0][7:0], words[0][23:16], words[0][39:32]};
    logic [13:0] index = {words[0][53:48], words[0][71:64]};
    logic [3:0]  flags = words[0][83:80];
    frames_seen++;

    check(words[37] == {96'b0, reference_crc(words, 37)},
          $sformatf("frame %h:%0d CRC word %h", slot, index, words[37]));
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 48; k++) begin
        automatic int position = 1152 * b + 24 * k;
        automatic logic [23:0] got;
        automatic logic [23:0] want = flags[b] ? sample_value(b, {slot, index + 14'(k)}) : 24'b0;
        for (int i = 0; i < 24; i++) got[i] = words[1 + (position + i) / 128][(position + i) % 128];
        if (got != want) begin
          errors++;
          if (errors < 20)
            $display("ERROR frame %h:%0d beam %0d sample %0d is %h, expected %h", slot, index, b, k, got, want);
        end
      end

    // no beam leaves unmuted between a realignment and the recommit
    if (flag_window && !slot_before(slot, flags_clear_before)) flag_window = 0;
    if (flag_window && flags != 0) begin
      flagged_after_realign++;
      check(0, $sformatf("frame %h:%0d leaves after the realignment with beam flags %b", slot, index, flags));
    end

    // the slot-boundary frame leaves a fixed number of bits after its marker
    if (index == 0 && marker_at(slot) >= 0.0) begin
      longint pin = header_pin - longint'($floor(marker_at(slot) / BIT_NS + 0.5));
      if (!have_reference) begin
        reference_pin  = pin;
        have_reference = 1;
        $display("%t slot %h boundary %0d bits after its marker (reference)", $realtime, slot, pin);
      end else if (!move_pending) begin
        boundaries_checked++;
        if (after_realign) boundaries_after_realign++;
        if (pin != reference_pin) begin
          boundaries_wrong++;
          check(0, $sformatf("slot %h boundary %0d bits after its marker, %0d expected (%s, rotate %0d, gearbox %0d)",
                             slot, pin, reference_pin, state_name, tx_rotate, rotated));
        end else begin
          $display("%t slot %h boundary on the reference bit (%s)", $realtime, slot, state_name);
        end
      end
    end
  endtask

  // SEQUENCE
  task automatic run_until(real ns);
    if (ns > $realtime) #(ns - $realtime);
  endtask

  task automatic reset_tx();
    @(posedge clk_tx) rst_tx = 1;
    #(200.0);
    @(posedge clk_tx) rst_tx = 0;
    after_realign = 0;
    state_name    = "after a TX reset";
  endtask

  // markers from slot `from` on move later by `bits` bit times
  task automatic move_markers(int from, int bits);
    foreach (markers[m]) if (m >= from) markers[m].at += bits * BIT_NS;
  endtask

  initial begin
    real base;
    int  first_move = 8, second_move = 20;
    int  realigns_before;

    void'($value$plusargs("phase=%d", phase_sel));
    void'($value$plusargs("first_move=%d", first_move));
    void'($value$plusargs("offset=%d", tt_offset));

    // The edge lies half a bit from a sample instant, at position 1 of its
    // group with offset 0, so the rotation changes with every 250-bit move.
    base = $floor(20_000.0 / (4 * BIT_NS)) * 4 * BIT_NS
           + (1.0 + 2.0 * phase_sel + sample_skew - 0.5 - tt_offset) * BIT_NS;
    for (int n = 0; n < 32; n++) begin
      marker_t m;
      m.at  = base + n * SLOT_NS;
      m.tag = FIRST_TAG + 24'(n);
      markers.push_back(m);
    end

    #(100.0);
    @(posedge clk_dp) rst_dp = 0;
    @(posedge clk_tx) rst_tx = 0;

    // lock and reference
    run_until(base + (first_move - 2) * SLOT_NS);
    check(tx_locked && locked, "time base not locked");
    check(have_reference, "no slot-boundary frame before the first move");

    // lasting move of 250 bits, realignment, then a TX reset
    for (int round = 0; round < 2; round++) begin
      automatic int from = round == 0 ? first_move : second_move;
      realigns_before = realigns_tx;
      move_markers(from, MOVE_BITS);
      run_until(markers[from].at - 100.0);
      move_pending = 1;
      run_until(markers[from + 6].at + 3000.0);
      check(realigns_tx == realigns_before + 1,
            $sformatf("move %0d: %0d realignments", round + 1, realigns_tx - realigns_before));
      check(boundaries_after_realign >= 2, $sformatf("move %0d: %0d boundaries checked after the realignment",
                                                     round + 1, boundaries_after_realign));
      boundaries_after_realign = 0;
      reset_tx();
      run_until(markers[from + 10].at + 3000.0);
      check(tx_locked && locked, $sformatf("move %0d: no lock after the TX reset", round + 1));
    end

    check(frames_seen > 0, "no outbound frame");
    check(drops < 40, $sformatf("%0d outbound frames dropped", drops));
    $display("tb_gearbox_realign: phase %0d offset %0d, %0d frames, %0d slot boundaries checked, %0d off, %0d frames flagged after a realignment, %0d realignments, %0d datapath realign pulses, %0d drops, %0d errors",
             phase_sel, tt_offset, frames_seen, boundaries_checked, boundaries_wrong, flagged_after_realign,
             realigns_tx, dp_realigns, drops, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL time-out");
    $finish;
  end

endmodule
