// Outbound link deframer: aligns on the training words, finds frames, checks CRC, content and pin timing.
module tx_monitor #(
  parameter int     LINK       = 0,
  parameter longint EYE_MIN_FS = 500_000     // data edge to clock edge, either side
) (
  input wire       clk,
  input wire [7:0] data
);
  timeunit 1fs;
  timeprecision 1fs;

  localparam int FRAME_WORDS = 38;

  // EXPECTED FRAMES
  // Keyed by {slot, first index}; each holds its 38 words and its place in
  // the model's list.
  logic [127:0] expected_words [$];
  int           expected_at [longint];
  longint       expected_keys [$];
  bit           received [$];
  int           first_received = -1;
  longint       first_time = -1;

  int frames = 0, matched = 0, crc_errors = 0, unexpected = 0, mismatched = 0;
  int realigns = 0, stray_words = 0, duplicates = 0, eye_errors = 0;

  function automatic longint frame_key(logic [23:0] slot, logic [15:0] index);
    return {24'b0, slot, index};
  endfunction

  task automatic read_expected();
    int          fd, count;
    logic [23:0] slot;
    logic [15:0] index;
    logic [127:0] word;
    string       tag;
    longint      key;
    fd = tb_pkg::open_input($sformatf("tx%0d_frames.txt", LINK));
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %d %d\n", tag, slot, index);
      if (count <= 0) break;
      if (count != 3 || tag != "F") $fatal(1, "tx%0d_frames.txt: unreadable frame line", LINK);
      key = frame_key(slot, index);
      if (expected_at.exists(key)) $fatal(1, "tx%0d_frames.txt: frame %0d/%0d twice", LINK, slot, index);
      expected_at[key] = expected_keys.size();
      expected_keys.push_back(key);
      received.push_back(1'b0);
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if ($fscanf(fd, "%h\n", word) != 1) $fatal(1, "tx%0d_frames.txt: frame %0d/%0d is short", LINK, slot, index);
        expected_words.push_back(word);
      end
    end
    $fclose(fd);
  endtask

  initial begin
    tb_pkg::setup();
    read_expected();
  end

  // EYE
  logic   lane0_level = 1'b0;
  longint lane0_change = 0;
  longint data_change = -1_000_000_000, clock_edge = -1_000_000_000;

  always @(data) begin
    if ($time - clock_edge < EYE_MIN_FS && $time > 0 && !tb_pkg::in_quiet($time)) begin
      eye_errors++;
      if (eye_errors <= 3)
        tb_pkg::error($sformatf("tx%0d: data changes %0d ps after a clock edge", LINK, ($time - clock_edge) / 1000));
    end
    data_change = $time;
    if (data[0] !== lane0_level) lane0_change = $time;
    lane0_level = data[0];
  end

  // FRAME STATE
  logic [127:0] frame [FRAME_WORDS];
  int           in_frame = 0;
  longint       header_time;
  longint       previous_time = -1;
  longint       previous_key = -1;

  // BIT CAPTURE
  // Both clock edges take a bit. Each bit keeps the time of the last lane 0
  // transition before it, which for a header's first bit is the bit's start.
  logic [15:0] lanes [8];
  longint      bit_count = 0;
  longint      start_time [32];
  int          phase = -1;             // bit count mod 16 of a word's last bit
  int          candidate = -1, candidate_hits = 0;
  longint      candidate_bit = 0;

  always @(posedge clk or negedge clk) begin
    bit all_idle;
    if ($time - data_change < EYE_MIN_FS && !tb_pkg::in_quiet($time)) begin
      eye_errors++;
      if (eye_errors <= 3)
        tb_pkg::error($sformatf("tx%0d: data changes %0d ps before a clock edge", LINK, ($time - data_change) / 1000));
    end
    clock_edge = $time;
    for (int lane = 0; lane < 8; lane++) lanes[lane] = {lanes[lane][14:0], data[lane]};
    start_time[bit_count % 32] = lane0_change;
    bit_count++;

    all_idle = 1'b1;
    for (int lane = 0; lane < 8; lane++) if (lanes[lane] != 16'hFF00) all_idle = 1'b0;
    if (all_idle && int'(bit_count % 16) != phase) begin
      if (int'(bit_count % 16) == candidate && bit_count - candidate_bit == 16) candidate_hits++;
      else candidate_hits = 1;
      candidate = int'(bit_count % 16);
      candidate_bit = bit_count;
      if (candidate_hits >= 2) begin
        if (phase >= 0) begin
          realigns++;
          tb_pkg::note($sformatf("tx%0d: word alignment moved", LINK));
        end
        phase = candidate;
        in_frame = 0;
      end
    end
    if (phase >= 0 && int'(bit_count % 16) == phase) take_word();
  end

  // FRAMES
  task automatic take_word();
    logic [127:0] word;
    bit header;
    for (int lane = 0; lane < 8; lane++) word[16 * lane +: 16] = lanes[lane];
    header = 1'b1;
    for (int lane = 0; lane < 8; lane++) if (lanes[lane][15:8] != 8'hA5) header = 1'b0;
    if (in_frame == 0) begin
      if (header) begin
        frame[0] = word;
        in_frame = 1;
        header_time = start_time[(bit_count - 16) % 32];
      end else if (word != {8{16'hFF00}}) begin
        stray_words++;
      end
    end else begin
      frame[in_frame] = word;
      in_frame++;
      if (in_frame == FRAME_WORDS) begin
        in_frame = 0;
        check_frame();
      end
    end
  endtask

  function automatic logic [7:0] header_byte(int lane);
    return frame[0][16 * lane +: 8];
  endfunction

  task automatic check_frame();
    logic [31:0] crc;
    logic [23:0] slot;
    logic [15:0] index;
    longint      key;
    int          at;
    frames++;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < FRAME_WORDS - 1; w++) crc = tb_pkg::crc_word(crc, frame[w]);
    if (frame[FRAME_WORDS - 1] !== {96'b0, crc}) begin
      crc_errors++;
      if (!tb_pkg::in_quiet(header_time) && !tb_pkg::in_quiet($time))
        tb_pkg::error($sformatf("tx%0d: frame with CRC word %h, computed %h", LINK, frame[FRAME_WORDS - 1], crc));
      return;
    end
    slot  = {header_byte(0), header_byte(1), header_byte(2)};
    index = {header_byte(3), header_byte(4)};
    key = frame_key(slot, index);
    tb_pkg::checks++;

    check_timing(slot, index);

    if (!expected_at.exists(key)) begin
      unexpected++;
      if (first_received >= 0 && !tb_pkg::in_quiet(header_time))
        tb_pkg::error($sformatf("tx%0d: frame %0d/%0d is not in the model's list", LINK, slot, index));
      return;
    end
    at = expected_at[key];
    if (received[at]) begin
      duplicates++;
      tb_pkg::error($sformatf("tx%0d: frame %0d/%0d received twice", LINK, slot, index));
      return;
    end
    received[at] = 1'b1;
    if (first_received < 0) begin
      first_received = at;
      first_time = header_time;
    end
    compare(at, slot, index);
  endtask

  // Payload bit p of the 4,608-bit string is bit p mod 128 of word 1 + p / 128.
  function automatic logic [23:0] sample_of(logic [127:0] words [FRAME_WORDS], int beam, int k);
    logic [23:0] value;
    for (int b = 0; b < 24; b++) begin
      int p;
      p = 1152 * beam + 24 * k + b;
      value[b] = words[1 + p / 128][p % 128];
    end
    return value;
  endfunction

  task automatic compare(int at, logic [23:0] slot, logic [15:0] index);
    logic [127:0] want [FRAME_WORDS];
    logic [23:0]  got_sample, want_sample;
    for (int w = 0; w < FRAME_WORDS; w++) want[w] = expected_words[at * FRAME_WORDS + w];
    if (want[0] !== frame[0]) begin
      mismatched++;
      tb_pkg::error($sformatf("tx%0d: frame %0d/%0d header %h, expected %h (beam flags %02h, expected %02h)",
                              LINK, slot, index, frame[0], want[0], header_byte(5), want[0][87:80]));
      return;
    end
    for (int beam = 0; beam < 4; beam++)
      for (int k = 0; k < 48; k++) begin
        got_sample = sample_of(frame, beam, k);
        want_sample = sample_of(want, beam, k);
        if (got_sample !== want_sample) begin
          mismatched++;
          tb_pkg::error($sformatf("tx%0d: frame %0d/%0d first mismatch at beam %0d sample %0d (index %0d): I %0d Q %0d, expected I %0d Q %0d",
                                  LINK, slot, index, 4 * LINK + beam, k, index + k,
                                  $signed(got_sample[23:12]), $signed(got_sample[11:0]),
                                  $signed(want_sample[23:12]), $signed(want_sample[11:0])));
          return;
        end
      end
    matched++;
  endtask

  // PIN TIMING
  // Every slot-boundary frame must leave the same time after its marker on
  // both links, and frames 48 samples apart exactly 48 sample periods apart.
  task automatic check_timing(logic [23:0] slot, logic [15:0] index);
    longint marker, delay, key;
    key = frame_key(slot, index);
    if (previous_key >= 0 && key == previous_key + 48 && previous_time >= 0) begin
      delay = header_time - previous_time;
      if (delay - tb_pkg::samples_fs(48) > 1000 || tb_pkg::samples_fs(48) - delay > 1000)
        tb_pkg::error($sformatf("tx%0d: frame %0d/%0d %0d fs after the previous one, expected %0d",
                                LINK, slot, index, delay, tb_pkg::samples_fs(48)));
    end
    previous_key = key;
    previous_time = header_time;
    if (index != 0) return;
    marker = tb_pkg::marker_before(header_time);
    if (marker < 0) begin
      tb_pkg::error($sformatf("tx%0d: slot %0d boundary frame before any marker", LINK, slot));
      return;
    end
    delay = header_time - marker;
    tb_pkg::boundary_count++;
    if (tb_pkg::boundary_delay < 0) begin
      tb_pkg::boundary_delay = delay;
      tb_pkg::note($sformatf("tx%0d: slot %0d boundary frame leaves %0d fs after its marker", LINK, slot, delay));
    end else if (delay - tb_pkg::boundary_delay > 1000 || tb_pkg::boundary_delay - delay > 1000) begin
      tb_pkg::error($sformatf("tx%0d: slot %0d boundary frame leaves %0d fs after its marker, first was %0d fs",
                              LINK, slot, delay, tb_pkg::boundary_delay));
    end
  endtask

  // END OF RUN
  // An expected frame is due once the first frame has arrived. One missing
  // in a quiet window, or due after the run ends, is excused.
  function automatic void finish(longint end_time, longint slot_samples);
    int missing, excused;
    longint due, slot_delta, index_delta, first_key;
    missing = 0;
    excused = 0;
    if (first_received < 0) begin
      tb_pkg::error($sformatf("tx%0d: no frame of the model's list arrived (%0d frames seen)", LINK, frames));
      return;
    end
    first_key = expected_keys[first_received];
    for (int at = first_received + 1; at < expected_keys.size(); at++) begin
      if (received[at]) continue;
      slot_delta  = ((expected_keys[at] >> 16) - (first_key >> 16)) & 24'hFF_FFFF;
      index_delta = (expected_keys[at] & 16'hFFFF) - (first_key & 16'hFFFF);
      due = first_time + tb_pkg::samples_fs(slot_delta * slot_samples + index_delta);
      if (due + tb_pkg::samples_fs(60) > end_time || tb_pkg::in_quiet(due)
          || tb_pkg::in_quiet(due + tb_pkg::samples_fs(FRAME_WORDS))) begin
        excused++;
        continue;
      end
      missing++;
      if (missing <= 5)
        tb_pkg::error($sformatf("tx%0d: frame %0d/%0d missing (due near %0d ns)", LINK,
                                expected_keys[at] >> 16, expected_keys[at] & 16'hFFFF, due / 1_000_000));
    end
    if (missing > 5) tb_pkg::error($sformatf("tx%0d: %0d frames missing in all", LINK, missing));
    $display("tx%0d: %0d frames, %0d matched, %0d mismatched, %0d CRC errors, %0d not listed, %0d missing, %0d excused, %0d of %0d listed before the first",
             LINK, frames, matched, mismatched, crc_errors, unexpected, missing, excused,
             first_received, expected_keys.size());
    if (stray_words > 0 || realigns > 0)
      $display("tx%0d: %0d words outside frames neither idle nor header, %0d realignments", LINK, stray_words, realigns);
  endfunction

endmodule
