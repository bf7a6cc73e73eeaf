// Inbound frame store: holds each frame until its CRC verdict, then writes it or zeros.
module frame_store #(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic         clk_dp,
  input  logic         rst_dp,
  input  logic         rx_down,          // inbound side in reset, its FIFO flushed

  // link words from the crossing FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_crc_ok,        // with a verdict
  input  logic [1:0]   in_tag,
  input  logic [127:0] in_word,

  input  logic [23:0]  local_slot,
  input  logic         time_locked,

  // write tokens
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_mark,
  output logic [1:0]   wr_beam,
  output logic [23:0]  wr_slot,
  output logic [12:0]  wr_word,
  output logic [71:0]  wr_data,

  output logic         frame_lock,
  output logic         crc_error,
  output logic         header_dropped,
  output logic         lock_lost,
  output logic         retrain
);

  localparam int FRAMES = SLOT_SAMPLES / 48;

  localparam logic [1:0] TAG_HEADER  = 2'd0;
  localparam logic [1:0] TAG_PAYLOAD = 2'd1;
  localparam logic [1:0] TAG_END     = 2'd2;
  localparam logic [1:0] TAG_MISSING = 2'd3;

  localparam logic [1:0] JOB_OPEN  = 2'd0;
  localparam logic [1:0] JOB_NONE  = 2'd1;
  localparam logic [1:0] JOB_DATA  = 2'd2;
  localparam logic [1:0] JOB_ZEROS = 2'd3;

  typedef enum logic [1:0] {UNLOCKED, CANDIDATE, LOCKED} lock_state_t;

  // floor(value / 3) and value mod 3, two bits a step
  function automatic logic [11:0] divide_by_three(logic [9:0] value);
    logic [1:0] remainder;
    logic [9:0] quotient;
    logic [3:0] partial;
    remainder = 2'd0;
    for (int i = 4; i >= 0; i--) begin
      partial = {remainder, value[2*i +: 2]};
      case (partial)
        4'd0, 4'd1, 4'd2:    quotient[2*i +: 2] = 2'd0;
        4'd3, 4'd4, 4'd5:    quotient[2*i +: 2] = 2'd1;
        4'd6, 4'd7, 4'd8:    quotient[2*i +: 2] = 2'd2;
        default:             quotient[2*i +: 2] = 2'd3;
      endcase
      case (partial)
        4'd0, 4'd3, 4'd6, 4'd9:  remainder = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10: remainder = 2'd1;
        default:                 remainder = 2'd2;
      endcase
    end
    return {remainder, quotient};
  endfunction

  function automatic logic in_window(logic [23:0] slot, logic [23:0] local_now);
    logic [23:0] difference;
    difference = slot - local_now;
    return difference <= 24'd2 || difference >= 24'hFF_FFFE;
  endfunction

  // BUFFER RING
  // Eight buffers of 64 tokens. A buffer is taken at a header (or a missing
  // frame) and returned when its tokens have been emitted.
  logic [3:0]  head, tail;
  logic        ring_full;
  logic [1:0]  job_mode  [8];
  logic [23:0] job_slot  [8];
  logic [8:0]  job_frame [8];
  logic [3:0]  job_flags [8];

  logic        emit_done;

  assign ring_full = (head - tail) == 4'd8;

  (* ram_style = "block" *) logic [71:0] tokens [512];

  // RECEIVE AND GEARBOX
  logic         receiving, holding;      // holding: the frame owns receive_buffer
  logic         cutting;                 // receiving, and tokens still to cut
  logic [2:0]   receive_buffer;
  logic [5:0]   token_count;             // tokens written in this frame
  logic [6:0]   token_offset;
  logic         word_taken;              // the last word that the token needs is in word_last
  logic         word_step;               // the next token ends one payload word later
  logic [127:0] word_last, word_prev;
  logic         token_ready, frame_written;
  logic         decide;                  // a verdict is taken this cycle
  logic         verdict_ready;           // the verdict just made is on the tail buffer

  logic [23:0]  header_slot;
  logic [8:0]   header_frame;
  logic [3:0]   header_flags;
  logic         header_index_ok;

  // Token k ends in payload word (72k + 71) / 128, and the next token ends in
  // the same word or the one after. A payload word is taken only when no
  // token is ready, so one flag, set by the word and cleared by a token that
  // steps to the next word, tells whether the token's last word is in.
  function automatic logic ends_later(int token);
    return (72 * (token + 1) + 71) / 128 != (72 * token + 71) / 128;
  endfunction

  function automatic logic [63:0] steps_after();
    for (int k = 0; k < 64; k++)
      steps_after[k] = ends_later(k + 1);
  endfunction

  localparam logic [63:0] STEPS_AFTER = steps_after();   // bit k: word_step after token k

  logic [6:0] next_offset;

  assign next_offset = token_offset >= 7'd56 ? token_offset - 7'd56 : token_offset + 7'd72;
  assign token_ready = cutting && word_taken;

  logic take;
  assign in_ready = !rx_down && !(in_tag != TAG_HEADER && in_tag != TAG_MISSING && token_ready);
  assign take = in_valid && in_ready;

  // header fields
  logic [15:0] index_field, header_index;
  logic [11:0] index_split;
  assign index_field = {in_word[55:48], in_word[71:64]};
  assign index_split = divide_by_three(header_index[13:4]);

  // the frame number is needed only at the verdict, so it is formed a cycle late
  always_ff @(posedge clk_dp) begin
    header_frame    <= index_split[8:0];
    header_index_ok <= header_index < 16'(SLOT_SAMPLES) && header_index[3:0] == 4'd0 &&
                       index_split[11:10] == 2'd0;
  end

  // TOKEN CUTTER
  // Every token lies in the 24 bytes formed by the newer word over the upper
  // half of the older one, starting at byte token_select. The selection is
  // built as two 4-way steps, which yosys maps smaller than a shifter.
  logic [191:0] token_source;
  logic [3:0]   token_select;
  logic [167:0] token_fine;              // 21 bytes, shifted by token_select[1:0]
  logic [71:0]  token_bits;

  assign token_source = {word_last, word_prev[127:64]};
  assign token_select = token_offset[6:3] ^ 4'b1000;

  always_comb begin
    for (int j = 0; j < 21; j++)
      case (token_select[1:0])
        2'd0:    token_fine[8*j +: 8] = token_source[8*j      +: 8];
        2'd1:    token_fine[8*j +: 8] = token_source[8*j + 8  +: 8];
        2'd2:    token_fine[8*j +: 8] = token_source[8*j + 16 +: 8];
        default: token_fine[8*j +: 8] = token_source[8*j + 24 +: 8];
      endcase
    for (int b = 0; b < 9; b++)
      case (token_select[3:2])
        2'd0:    token_bits[8*b +: 8] = token_fine[8*b      +: 8];
        2'd1:    token_bits[8*b +: 8] = token_fine[8*b + 32 +: 8];
        2'd2:    token_bits[8*b +: 8] = token_fine[8*b + 64 +: 8];
        default: token_bits[8*b +: 8] = token_fine[8*b + 96 +: 8];
      endcase
  end

  logic        token_write;
  logic [8:0]  token_address;
  logic [71:0] token_data;

  always_ff @(posedge clk_dp) begin
    token_write   <= token_ready && holding;
    token_address <= {receive_buffer, token_count};
    token_data    <= token_bits;
    if (token_write)
      tokens[token_address] <= token_data;
  end

  // VERDICT
  logic        decide_missing, decide_crc_ok;
  logic        window_ok, match;         // registered every cycle
  logic        window_counted;
  lock_state_t lock_state;
  logic [23:0] expect_slot;
  logic [8:0]  expect_frame;
  logic [2:0]  bad_run;
  logic [23:0] next_slot, header_next_slot;
  logic [8:0]  next_frame, header_next_frame;
  logic        expect_window_ok;

  // The verdict is taken in the cycle that the end of a frame or a missing
  // frame leaves the FIFO. Its inputs from the header and the prediction are
  // registered all the time, and are settled long before the frame ends.
  logic verdict_good, verdict_store, verdict_data, verdict_zeros, verdict_bad;

  assign decide         = take && ((in_tag == TAG_END && receiving) || in_tag == TAG_MISSING);
  assign decide_missing = in_tag == TAG_MISSING;
  assign decide_crc_ok  = in_crc_ok && frame_written;

  always_ff @(posedge clk_dp) begin
    window_ok        <= in_window(header_slot, local_slot);
    window_counted   <= time_locked;
    expect_window_ok <= in_window(expect_slot, local_slot);
    match            <= header_slot == expect_slot && header_frame == expect_frame;
  end

  always_comb begin
    verdict_good  = decide_crc_ok && header_index_ok && !decide_missing;
    verdict_store = holding && !decide_missing;
    if (lock_state == LOCKED) begin
      verdict_data  = verdict_good && match && window_ok && verdict_store;
      verdict_bad   = !verdict_data;
      verdict_zeros = !verdict_data && expect_window_ok;
    end else begin
      verdict_data  = verdict_good && window_ok && verdict_store;
      verdict_bad   = !verdict_good;
      verdict_zeros = 1'b0;
    end
  end

  // successors are registered, since a verdict needs them only a frame later
  always_ff @(posedge clk_dp) begin
    next_slot  <= expect_slot;
    next_frame <= expect_frame + 9'd1;
    if (expect_frame == 9'(FRAMES - 1)) begin
      next_frame <= '0;
      next_slot  <= expect_slot + 24'd1;
    end
    header_next_slot  <= header_slot;
    header_next_frame <= header_frame + 9'd1;
    if (header_frame == 9'(FRAMES - 1)) begin
      header_next_frame <= '0;
      header_next_slot  <= header_slot + 24'd1;
    end
  end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      head            <= '0;
      receiving       <= 1'b0;
      cutting         <= 1'b0;
      frame_written   <= 1'b0;
      holding         <= 1'b0;
      receive_buffer  <= '0;
      header_slot     <= '0;
      header_index    <= '0;
      header_flags    <= '0;
      lock_state      <= UNLOCKED;
      bad_run         <= '0;
      expect_slot     <= '0;
      expect_frame    <= '0;
      crc_error       <= 1'b0;
      header_dropped  <= 1'b0;
      lock_lost       <= 1'b0;
      retrain         <= 1'b0;
      verdict_ready   <= 1'b0;
      token_count     <= '0;
      token_offset    <= '0;
      word_taken      <= 1'b0;
      word_step       <= 1'b0;
      for (int b = 0; b < 8; b++) job_mode[b] <= JOB_NONE;
    end else begin
      crc_error      <= 1'b0;
      header_dropped <= 1'b0;
      lock_lost      <= 1'b0;
      retrain        <= 1'b0;
      verdict_ready  <= 1'b0;

      // gearbox
      // The 64th token ends with the 36th payload word, so its cut ends the frame.
      if (token_ready) begin
        token_count  <= token_count + 6'd1;
        token_offset <= next_offset;
        word_step    <= STEPS_AFTER[token_count];
        if (word_step)
          word_taken <= 1'b0;
        if (token_count == 6'd63) begin
          cutting       <= 1'b0;
          frame_written <= 1'b1;
        end
      end
      if (take && in_tag == TAG_PAYLOAD && receiving)
        word_taken <= 1'b1;

      // frame start
      if (take && in_tag == TAG_HEADER) begin
        if (holding)
          job_mode[receive_buffer] <= JOB_NONE;
        receiving       <= 1'b1;
        cutting         <= 1'b1;
        frame_written   <= 1'b0;
        holding         <= !ring_full;
        token_count     <= '0;
        token_offset    <= '0;
        word_taken      <= 1'b0;
        word_step       <= ends_later(0);
        header_slot     <= {in_word[7:0], in_word[23:16], in_word[39:32]};
        header_index    <= index_field;
        header_flags    <= in_word[83:80];
        if (!ring_full) begin
          job_mode[head[2:0]] <= JOB_OPEN;
          receive_buffer      <= head[2:0];
          head                <= head + 4'd1;
        end
      end

      // frame end or missing frame
      if (decide) begin
        receiving <= 1'b0;
        cutting   <= 1'b0;
      end

      // lock rules
      if (decide) begin
        holding        <= 1'b0;
        crc_error      <= !decide_missing && !decide_crc_ok;
        // Until the time base locks, local_slot may be a count from reset,
        // so a frame outside the window is dropped without a count.
        header_dropped <= verdict_good && !window_ok && window_counted;

        if (verdict_store)
          job_mode[receive_buffer] <= JOB_NONE;

        if (verdict_data)
          job_mode[receive_buffer] <= JOB_DATA;

        // zeros take the frame's own buffer, or a fresh one when it is missing
        if (verdict_zeros && verdict_store) begin
          job_mode[receive_buffer] <= JOB_ZEROS;
        end else if (verdict_zeros && !ring_full) begin
          job_mode[head[2:0]] <= JOB_ZEROS;
          head                <= head + 4'd1;
        end

        if (lock_state == LOCKED) begin
          expect_slot  <= next_slot;
          expect_frame <= next_frame;
        end else if (verdict_good && window_ok) begin
          if (lock_state == CANDIDATE && match) lock_state <= LOCKED;
          else                                  lock_state <= CANDIDATE;
          expect_slot  <= header_next_slot;
          expect_frame <= header_next_frame;
        end else begin
          lock_state <= UNLOCKED;
        end

        verdict_ready <= (verdict_data || (verdict_zeros && verdict_store)) &&
                         receive_buffer == tail[2:0] && tail != head;

        if (!verdict_bad) bad_run <= '0;
        else              bad_run <= bad_run + 3'd1;

        // A missing frame while locked is one more bad frame, written as
        // zeros, since a header lost to bit errors leaves the lanes aligned.
        if ((decide_missing && lock_state != LOCKED) || (verdict_bad && bad_run == 3'd3)) begin
          lock_state <= UNLOCKED;
          lock_lost  <= lock_state == LOCKED;
          retrain    <= 1'b1;
          bad_run    <= '0;
        end
      end

      // inbound side reset: drop the open frame and the lock
      if (rx_down) begin
        if (holding)
          job_mode[receive_buffer] <= JOB_NONE;
        receiving      <= 1'b0;
        cutting        <= 1'b0;
        holding        <= 1'b0;
        lock_state     <= UNLOCKED;
        lock_lost      <= lock_state == LOCKED;
        bad_run        <= '0;
      end

      // emitted buffers return to the ring
      if (emit_done)
        job_mode[tail[2:0]] <= JOB_NONE;
    end

  always_ff @(posedge clk_dp)
    if (take && in_tag == TAG_PAYLOAD && receiving) begin
      word_prev <= word_last;
      word_last <= in_word;
    end

  // JOB WRITE
  // The job fields reach their LUT RAM a cycle after the verdict, from
  // registers, so the verdict logic ends at flip-flops. While locked a data
  // frame matches the expected frame, so the lock state alone selects the
  // fields. The emitter's first read of a verdict on the tail buffer falls in
  // the cycle of the write and takes the registered fields instead.
  logic        job_write;
  logic [2:0]  job_write_buffer;
  logic [23:0] job_write_slot;
  logic [8:0]  job_write_frame;
  logic [3:0]  job_write_flags;

  always_ff @(posedge clk_dp) begin
    job_write        <= decide && (verdict_data || (verdict_zeros && (verdict_store || !ring_full)));
    job_write_buffer <= verdict_zeros && !verdict_store ? head[2:0] : receive_buffer;
    job_write_slot   <= lock_state == LOCKED ? expect_slot : header_slot;
    job_write_frame  <= lock_state == LOCKED ? expect_frame : header_frame;
    job_write_flags  <= header_flags;
    if (job_write) begin
      job_slot[job_write_buffer]  <= job_write_slot;
      job_frame[job_write_buffer] <= job_write_frame;
      job_flags[job_write_buffer] <= job_write_flags;
    end
  end

  assign frame_lock = lock_state == LOCKED;

  // EMITTER
  // A read is issued only while the queue and the read in flight hold fewer
  // than four tokens. The RAM output goes straight into the queue's storage,
  // and the mask for zeros is applied on the way out.
  logic [6:0]  emit_count;              // 64 data tokens, then the mark
  logic        emit_active, emit_issue;
  logic [1:0]  job_now;
  logic [2:0]  queue_count;
  logic        read_valid;
  logic        read_mark, read_zero;
  logic [1:0]  read_beam;
  logic [23:0] read_slot;
  logic [12:0] read_word;
  logic [71:0] read_data;
  logic        queue_push, queue_pop;

  // Readiness of the job at the tail is registered, and the cycle after the
  // tail moves is skipped so a stale readiness never issues. A verdict on the
  // tail buffer itself starts the emission a cycle early.
  logic job_ready, tail_moved;

  assign job_now     = job_mode[tail[2:0]];
  assign emit_active = (job_ready || verdict_ready) && !tail_moved;
  assign emit_issue  = emit_active && (queue_count + 3'(read_valid) < 3'd4);
  assign emit_done   = emit_issue && emit_count == 7'd64;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      tail         <= '0;
      emit_count   <= '0;
      job_ready    <= 1'b0;
      tail_moved   <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_valid   <= emit_issue;
      job_ready    <= tail != head && (job_now == JOB_DATA || job_now == JOB_ZEROS);
      tail_moved   <= emit_done || (tail != head && job_now == JOB_NONE && !tail_moved);
      if (emit_issue)
        emit_count <= emit_done ? 7'd0 : emit_count + 7'd1;
      if (emit_done || (tail != head && job_now == JOB_NONE && !tail_moved))
        tail <= tail + 4'd1;
    end

  logic [23:0] tail_slot;
  logic [8:0]  tail_frame;
  logic [3:0]  tail_flags;

  assign tail_slot  = verdict_ready ? job_write_slot  : job_slot[tail[2:0]];
  assign tail_frame = verdict_ready ? job_write_frame : job_frame[tail[2:0]];
  assign tail_flags = verdict_ready ? job_write_flags : job_flags[tail[2:0]];

  always_ff @(posedge clk_dp)
    if (emit_issue) begin
      read_data <= tokens[{tail[2:0], emit_count[5:0]}];
      read_mark <= emit_count[6];
      read_zero <= emit_count[6] || job_now == JOB_ZEROS || !tail_flags[emit_count[5:4]];
      read_beam <= emit_count[6] ? 2'd0 : emit_count[5:4];
      read_slot <= tail_slot;
      read_word <= emit_count[6] ? {4'b0, tail_frame} : {tail_frame, emit_count[3:0]};
    end

  // OUTPUT QUEUE
  (* ram_style = "distributed" *) logic [112:0] queue [4];
  logic [1:0]  queue_write, queue_read;
  logic        queue_zero;
  logic [71:0] queue_data;

  assign queue_push = read_valid;
  assign queue_pop  = wr_valid && wr_ready;

  always_ff @(posedge clk_dp)
    if (queue_push)
      queue[queue_write] <= {read_zero, read_mark, read_beam, read_slot, read_word, read_data};

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_write <= queue_write + 2'd1;
      if (queue_pop)  queue_read  <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end

  assign wr_valid = queue_count != 3'd0;
  assign {queue_zero, wr_mark, wr_beam, wr_slot, wr_word, queue_data} = queue[queue_read];
  assign wr_data  = queue_zero ? 72'b0 : queue_data;

endmodule
