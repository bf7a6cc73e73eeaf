// One beam's read staging, tap window, Farrow, NCO and mixer, and mute state.
module beam_lane
  import narni_pkg::*;
#(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic        clk_dp,
  input  logic        rst_dp,

  // EVALUATOR
  input  logic        ev_valid,
  input  time_t       ev_time,
  input  time_t       ev_read,
  input  logic [15:0] ev_mu,
  input  logic [11:0] ev_phase,
  input  logic        ev_start,
  input  logic        ev_run,
  input  logic        ev_range_ok,

  // READ PORT
  input  logic        sram_ready,
  output logic        rd_req_valid,
  output slot_t       rd_req_slot,
  output logic [WORD_BITS-1:0] rd_req_word,
  input  logic        rd_req_ready,
  input  logic        rd_rsp_valid,
  input  logic [71:0] rd_rsp_data,
  input  logic        rd_rsp_ok,

  // OUTPUT
  output logic        out_valid,
  output time_t       out_time,
  output sample_t     out_sample,
  output logic        out_muted,
  output logic        read_late
);

  localparam int WORDS = SLOT_SAMPLES / 3;

  if (SLOT_SAMPLES % 48 != 0 || SLOT_SAMPLES >= 2 ** INDEX_BITS) begin : g_slot_fault
    $fatal(1, "beam_lane: SLOT_SAMPLES must be a multiple of 48 below 2^%0d", INDEX_BITS);
  end
  if (READ_DELAY < 5 || READ_DELAY > 14) begin : g_delay_fault
    $fatal(1, "beam_lane: READ_DELAY outside the 16-entry delay line");
  end

  // Cycle offsets from ev_valid
  localparam int MU_CYCLE   = 3 * READ_DELAY - 6;    // mu_valid of the Farrow
  localparam int MUTE_CYCLE = 3 * READ_DELAY + 8;    // mute state update
  localparam int NCO_CYCLE  = 3 * READ_DELAY + 14;   // phase_valid of the NCO

  // PHASE AND SAMPLE TOKENS
  // The token line carries ev_valid to each later step, so that nothing left
  // in the distributed RAM before a reset is taken for a sample.
  // The phase is one-hot because it enables registers all over the lane, and
  // a decoded count cost a second long hop on the way.
  logic [2:0]            phase;
  logic [NCO_CYCLE-1:0]  token;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      phase <= 3'b001;
      token <= '0;
    end else begin
      phase <= ev_valid ? 3'b010 : {phase[1:0], phase[2]};
      token <= {token[NCO_CYCLE-2:0], ev_valid};
    end
  end

  // EVALUATOR SAMPLE
  time_t       in_time, in_read;
  logic [15:0] in_mu;
  logic [11:0] in_phase;
  logic        in_start, in_run, in_range_ok;

  always_ff @(posedge clk_dp) begin
    if (ev_valid) begin
      in_time     <= ev_time;
      in_read     <= ev_read;
      in_mu       <= ev_mu;
      in_phase    <= ev_phase;
      in_start    <= ev_start;
      in_run      <= ev_run;
      in_range_ok <= ev_range_ok;
    end
  end

  // WORD AND POSITION OF N_INT
  // Restoring division by three, seven quotient bits a cycle.
  function automatic logic [8:0] divide_part(logic [1:0] remainder_in, logic [6:0] bits);
    logic [1:0] remainder;
    logic [2:0] trial;
    logic [6:0] quotient;
    remainder = remainder_in;
    for (int i = 6; i >= 0; i--) begin
      trial       = {remainder, bits[i]};
      quotient[i] = trial >= 3'd3;
      remainder   = quotient[i] ? 2'(trial - 3'd3) : trial[1:0];
    end
    return {quotient, remainder};
  endfunction

  logic [6:0]           quotient_high;
  logic [1:0]           remainder_high;
  logic [WORD_BITS-1:0] read_word;
  logic [1:0]           read_position;

  logic [6:0] quotient_low;
  logic [1:0] remainder_low;

  assign {quotient_low, remainder_low} = divide_part(remainder_high, in_read.index[6:0]);

  always_ff @(posedge clk_dp) begin
    if (phase[1]) {quotient_high, remainder_high} <= divide_part(2'd0, in_read.index[13:7]);
    if (phase[2]) begin
      read_word     <= WORD_BITS'({quotient_high, quotient_low});
      read_position <= remainder_low;
    end
  end

  // STEP CHECK
  // The distance to the end of the previous slot is kept with the previous
  // index, so the cross-slot step needs no second adder in series.
  slot_t   previous_slot, previous_slot_next;
  index_t  previous_index;
  logic [INDEX_BITS:0] previous_to_end;
  logic    previous_run;
  logic    step_ok, fresh, at_boundary;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      previous_run <= 1'b0;
    end else if (phase[1] && token[0]) begin
      logic signed [INDEX_BITS+1:0] step_same, step_next;
      step_same = $signed({2'b00, in_read.index}) - $signed({2'b00, previous_index});
      step_next = $signed({2'b00, in_read.index}) + $signed({1'b0, previous_to_end});
      step_ok <= (in_read.slot == previous_slot && step_same >= 0 && step_same <= 2) ||
                 (in_read.slot == previous_slot_next && step_next >= 0 && step_next <= 2);
      at_boundary <= in_time.index == '0;
      fresh       <= !previous_run;
      previous_run       <= in_run;
      previous_slot      <= in_read.slot;
      previous_slot_next <= in_read.slot + 1'b1;
      previous_index     <= in_read.index;
      previous_to_end    <= (INDEX_BITS+1)'(SLOT_SAMPLES) - {1'b0, in_read.index};
    end
  end

  // READ STREAM
  // The window n_int - 2 .. n_int + 3 covers the words from that of n_int - 2
  // to the one after that of n_int. A broken stream restarts only at an output
  // slot boundary whose own step is good, or after a sample without a track.
  logic                 active, stream_ok;
  logic [2:0]           epoch, sample_epoch;
  slot_t                next_slot;
  logic [WORD_BITS-1:0] next_word, previous_word;
  logic [1:0]           pending;
  logic [3:0]           window_entry;
  logic [1:0]           window_position;

  logic                 restart, carry_on;
  logic [1:0]           pending_next;                  // pending after this sample's decision
  logic                 issue_now, retry_now;          // registered, high in phase 1 only
  logic                 request_now;
  logic [15:0]          next_select;                   // entry of next_word, one-hot
  logic [3:0]           request_entry;

  // Retry and request limit
  slot_t                retry_slot;
  logic [WORD_BITS-1:0] retry_word;
  logic [3:0]           retry_entry;
  logic [15:0]          retry_select;
  logic [1:0]           used_history, mark_history;    // last two request slots, newest in bit 0
  logic                 held;

  assign request_now   = issue_now || retry_now;
  assign request_entry = retry_now ? retry_entry : next_word[3:0];

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      active  <= 1'b0;
      pending <= '0;
      epoch   <= '0;
      held    <= 1'b0;
      used_history <= '0;
      mark_history <= '0;
    end else if (phase[0] && token[2]) begin
      active  <= restart || carry_on;
      pending <= pending_next;
      if (restart || pending_next == '0) held <= 1'b0;
      if (restart) begin
        epoch        <= epoch + 1'b1;
        mark_history <= '0;
        next_select  <= 16'b1 << window_entry;
        if (read_position == 2'd2) begin
          next_slot <= in_read.slot;
          next_word <= read_word;
        end else if (read_word == '0) begin
          next_slot <= in_read.slot - 1'b1;
          next_word <= WORD_BITS'(WORDS - 1);
        end else begin
          next_slot <= in_read.slot;
          next_word <= read_word - 1'b1;
        end
      end
      previous_word <= read_word;
    end else if (phase[1]) begin
      used_history <= {used_history[0], request_now};
      mark_history <= {mark_history[0], retry_now || (issue_now && held)};
      if (issue_now) begin
        pending     <= pending - 1'b1;
        held        <= 1'b0;
        next_select <= {next_select[14:0], next_select[15]};
        if (next_word == WORD_BITS'(WORDS - 1)) begin
          next_slot <= next_slot + 1'b1;
          next_word <= '0;
        end else begin
          next_word <= next_word + 1'b1;
        end
      end else if (pending != '0) begin
        held <= 1'b1;
      end
    end
  end

  // Stream decision and delay-line fields
  always_comb begin
    restart         = in_run && (in_start || (!active && at_boundary && (step_ok || fresh)));
    carry_on        = in_run && active && step_ok;
    stream_ok       = restart || carry_on;
    sample_epoch    = epoch + 3'(restart);
    window_entry    = (read_position == 2'd2) ? read_word[3:0] : read_word[3:0] - 1'b1;
    window_position = (read_position == 2'd0) ? 2'd1 : (read_position == 2'd1) ? 2'd2 : 2'd0;
    pending_next    = pending;
    if (token[2]) begin
      if (restart)       pending_next = (read_position == 2'd2) ? 2'd2 : 2'd3;
      else if (carry_on) pending_next = pending + 2'(read_word != previous_word);
      else               pending_next = '0;
    end
  end

  // RETRIES
  // A window word whose last read came back invalid, or was never taken, is
  // read again in a free slot, newest first, because a word read before its
  // frame was written would otherwise stay invalid while n_int holds it in
  // the window. With nothing pending, next_word lies just past the window.
  // The three words are looked up in phase 2, and in phase 0 the coming slot
  // is settled into registers, so that no request logic lies between the
  // stream decision and the tap store entries.
  logic [15:0] entry_present, entry_ok, entry_waiting;
  logic [3:1]  retry_stale;                 // words next_word - 1 to next_word - 3

  always_ff @(posedge clk_dp) begin
    if (phase[2]) begin
      for (int back = 1; back <= 3; back++) begin
        logic [3:0] entry;
        entry = next_word[3:0] - 4'(back);
        retry_stale[back] <= !entry_waiting[entry] && !(entry_present[entry] && entry_ok[entry]);
      end
    end
  end

  // A retry or a held word marks its slot. A third request in a row waits
  // when either of the two before it is marked, so that retries never take a
  // running stream above two requests in three samples. A restart clears the
  // marks.
  always_ff @(posedge clk_dp) begin
    logic [1:0] back;
    back = retry_stale[1] ? 2'd1 : retry_stale[2] ? 2'd2 : 2'd3;
    if (rst_dp || !phase[0]) begin
      issue_now <= 1'b0;
      retry_now <= 1'b0;
    end else begin
      issue_now <= pending_next != '0 && !(&used_history && |mark_history && !(token[2] && restart));
      retry_now <= token[2] && carry_on && pending_next == '0 && !(&used_history) &&
                   (retry_stale[1] || retry_stale[2] || (retry_stale[3] && read_position != 2'd2));
    end

    if (phase[0]) begin
      retry_entry  <= next_word[3:0] - {2'b00, back};
      retry_select <= 16'b1 << (next_word[3:0] - {2'b00, back});
      if (next_word < WORD_BITS'(back)) begin
        retry_slot <= next_slot - 1'b1;
        retry_word <= next_word + WORD_BITS'(WORDS) - WORD_BITS'(back);
      end else begin
        retry_slot <= next_slot;
        retry_word <= next_word - WORD_BITS'(back);
      end
    end
  end

  // REQUESTS AND RESPONSES
  // Each tap store entry counts its requests, so a response to an entry that
  // has since been requested again is dropped. A request joins the
  // outstanding list only in the cycle in which the port takes it. An entry
  // waits from its request until the response, or only until the next cycle
  // when the port does not take the request. A new word's request makes its
  // entry absent, while a retry leaves the last verdict in place until its
  // own response.
  localparam int OUTSTANDING = 16;

  logic [1:0]  entry_count [16];
  logic [5:0]  outstanding [OUTSTANDING];
  logic [3:0]  outstanding_head, outstanding_tail;
  logic [4:0]  outstanding_used;
  logic        send_now, response_now, unexpected;
  logic [5:0]  request_tag;                 // entry and count of the request on the port
  logic        request_claimed, request_taken;

  logic        rsp_valid;
  logic [71:0] rsp_data;
  logic        rsp_ok;
  logic [3:0]  rsp_entry;
  logic [15:0] rsp_select;
  logic [1:0]  rsp_count;

  // The head of the outstanding list is decoded with the response and the
  // count compared per entry in the next cycle, to keep the list read and a
  // wide multiplexer off that path. The data is written whatever the count,
  // because a later request to the same entry is answered later.
  assign send_now      = request_now && sram_ready && outstanding_used != 5'(OUTSTANDING);
  assign request_taken = rd_req_valid && rd_req_ready;
  assign response_now  = rd_rsp_valid && sram_ready && outstanding_used != '0;
  assign unexpected    = rd_rsp_valid && sram_ready && outstanding_used == '0;

  always_ff @(posedge clk_dp) begin
    rsp_valid  <= response_now && !rst_dp;
    rsp_data   <= rd_rsp_data;
    rsp_ok     <= rd_rsp_ok;
    {rsp_entry, rsp_count} <= outstanding[outstanding_head];
    rsp_select <= 16'b1 << outstanding[outstanding_head][5:2];

    rd_req_valid    <= send_now;
    request_claimed <= request_now && !rst_dp;
    if (request_now) begin
      rd_req_slot <= retry_now ? retry_slot : next_slot;
      rd_req_word <= retry_now ? retry_word : next_word;
      request_tag <= {request_entry, entry_count[request_entry] + 2'd1};
    end
    if (request_taken) outstanding[outstanding_tail] <= request_tag;

    if (rst_dp) begin
      rd_req_valid     <= 1'b0;
      outstanding_head <= '0;
      outstanding_tail <= '0;
      outstanding_used <= '0;
      entry_present    <= '0;
      entry_ok         <= '0;
      entry_waiting    <= '0;
      for (int e = 0; e < 16; e++) entry_count[e] <= '0;
    end else begin
      if (!sram_ready) begin
        outstanding_head <= '0;
        outstanding_tail <= '0;
        outstanding_used <= '0;
      end else begin
        outstanding_head <= outstanding_head + 4'(response_now);
        outstanding_tail <= outstanding_tail + 4'(request_taken);
        outstanding_used <= outstanding_used + 5'(request_taken) - 5'(response_now);
      end
      for (int e = 0; e < 16; e++) begin
        if (rsp_valid && rsp_select[e] && entry_count[e] == rsp_count) begin
          entry_present[e] <= 1'b1;
          entry_ok[e]      <= rsp_ok;
          entry_waiting[e] <= 1'b0;
        end
      end
      if (request_claimed && !request_taken) entry_waiting[request_tag[5:2]] <= 1'b0;
      for (int e = 0; e < 16; e++) begin
        if ((issue_now && next_select[e]) || (retry_now && retry_select[e])) begin
          if (!retry_now) entry_present[e] <= 1'b0;
          entry_waiting[e] <= 1'b1;
          entry_count[e]   <= entry_count[e] + 2'd1;
        end
      end
      if (!sram_ready) entry_waiting <= '0;
    end
  end

  // TAP STORE
  // Three banks by position in the word, so any three consecutive samples
  // are one read of each bank.
  logic [3:0]  bank_address [3];
  logic [23:0] bank_data [3];

  for (genvar j = 0; j < 3; j++) begin : g_bank
    logic [23:0] store [16];
    always_ff @(posedge clk_dp) if (rsp_valid) store[rsp_entry] <= rsp_data[24*j +: 24];
    assign bank_data[j] = store[bank_address[j]];
  end

  // DELAY LINE
  // The Farrow takes mu 15 cycles before the taps, so that its tap weights
  // are ready when the taps are.
  typedef struct packed {
    time_t      sample_time;
    logic [3:0] entry;
    logic [1:0] position;
    logic [11:0] phase;
    logic       stream_ok;
    logic [2:0] epoch;
    logic       run;
    logic       range_ok;
    logic       boundary;
  } line_t;

  line_t       line [16];
  line_t       line_entry, line_out;
  logic [3:0]  line_write, line_store, line_read, mu_read;
  logic [15:0] mu_line [16];
  logic [15:0] mu_entry, mu_out;
  line_t       check;
  logic [15:0] check_mu;

  // The RAM spreads over many slices, so its addresses, write data and read
  // data are all registered. A write lands one cycle after its sample's phase
  // 0 and each read one cycle before its use, so the latency is unchanged.
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      line_write <= '0;
      line_read  <= 4'(-(READ_DELAY + 1));
      mu_read    <= 4'(-(READ_DELAY - 4));
    end else if (phase[0]) begin
      line_write <= line_write + 1'b1;
      line_read  <= line_read + 1'b1;
      mu_read    <= mu_read + 1'b1;
    end

    if (phase[0]) begin
      line_store <= line_write;
      line_entry <= {in_time, window_entry, window_position, in_phase, stream_ok,
                     sample_epoch, in_run, in_range_ok, at_boundary};
      mu_entry   <= in_mu;
      check      <= line_out;
    end
    if (phase[1]) begin
      line[line_store]    <= line_entry;
      mu_line[line_store] <= mu_entry;
      check_mu            <= mu_out;
    end
    if (phase[2]) line_out <= line[line_read];
    if (phase[0]) mu_out   <= mu_line[mu_read];
  end

  // TAP CHECK
  // A restart within READ_DELAY + 1 samples after a sample may have claimed
  // its entries for other words, so the epoch must still be the sample's own.
  logic taps_ok, taps_late;

  always_ff @(posedge clk_dp) begin
    if (phase[1]) begin
      logic [3:0] second, third;
      logic       present, ok;
      second  = check.entry + 4'd1;
      third   = check.entry + 4'd2;
      present = entry_present[check.entry] && entry_present[second] &&
                (check.position == 2'd0 || entry_present[third]);
      ok      = entry_ok[check.entry] && entry_ok[second] &&
                (check.position == 2'd0 || entry_ok[third]);
      taps_ok   <= present && ok && check.epoch == epoch;
      taps_late <= !present;
    end
  end

  // TAP READ
  // Taps 0 to 2 in the check cycle, taps 3 to 5 one word on in the next.
  logic signed [11:0] tap_i [6], tap_q [6];

  always_ff @(posedge clk_dp) begin
    for (int j = 0; j < 3; j++) begin
      if (phase[0])      bank_address[j] <= line_out.entry + 4'(j < int'(line_out.position));
      else if (phase[1]) bank_address[j] <= bank_address[j] + 1'b1;
    end
  end

  always_ff @(posedge clk_dp) begin
    for (int i = 0; i < 3; i++) begin
      if (phase[1]) {tap_i[i], tap_q[i]} <= bank_data[rotate(check.position, 2'(i))];
      if (phase[2]) {tap_i[i + 3], tap_q[i + 3]} <= bank_data[rotate(check.position, 2'(i))];
    end
  end

  function automatic logic [1:0] rotate(logic [1:0] position, logic [1:0] offset);
    logic [2:0] sum;
    sum = {1'b0, position} + {1'b0, offset};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // MUTE STATE
  logic muted;

  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      muted     <= 1'b1;
      read_late <= 1'b0;
    end else begin
      read_late <= unexpected;
      if (phase[2] && token[MUTE_CYCLE-1]) begin
        if (muted)
          muted <= !(check.boundary && taps_ok && check.stream_ok && check.run && check.range_ok);
        else
          muted <= !(taps_ok && check.stream_ok && check.run && (check.range_ok || !check.boundary));
        if (check.stream_ok && taps_late) read_late <= 1'b1;
      end
    end
  end

  // FARROW, NCO AND MIXER
  logic               z_valid;
  logic signed [15:0] y_i, y_q;
  logic signed [11:0] z_i, z_q;

  farrow resampler (
    .clk(clk_dp), .rst(rst_dp),
    .mu_valid(token[MU_CYCLE-1]), .mu(check_mu),
    .taps_valid(token[MU_CYCLE+14]), .tap_i, .tap_q,
    .y_i, .y_q);

  // SIDE STAGES
  // Time, phase and mute travel beside the arithmetic, one stage a sample.
  time_t       side_time [6];
  logic [11:0] side_phase [2];
  logic [5:0]  side_muted;

  always_ff @(posedge clk_dp) begin
    if (phase[0]) begin
      side_time[0]  <= check.sample_time;
      side_phase[0] <= check.phase;
      side_phase[1] <= side_phase[0];
      for (int s = 1; s < 6; s++) side_time[s] <= side_time[s - 1];
    end
    if (rst_dp)              side_muted <= '1;
    else if (phase[0])  side_muted <= {side_muted[4:0], muted};
  end

  nco_mixer mixer (
    .clk(clk_dp), .rst(rst_dp),
    .phase_valid(token[NCO_CYCLE-1]), .phase_in(side_phase[1]),
    .y_i, .y_q,
    .z_valid, .z_i, .z_q);

  // OUTPUT
  always_ff @(posedge clk_dp) begin
    if (rst_dp) begin
      out_valid <= 1'b0;
      out_muted <= 1'b1;
    end else begin
      out_valid <= z_valid;
      out_muted <= side_muted[5];
    end
    out_time   <= side_time[5];
    out_sample <= side_muted[5] ? '0 : {z_i, z_q};
  end

endmodule
