// Ephemeris evaluator: sixteen forward-difference tracks, shadow pages, commits and latched state.
module ephemeris #(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic                              clk_dp,
  input  logic                              rst_dp,

  // TIME BASE
  input  narni_pkg::time_t                  dp_time,
  input  logic [1:0]                        dp_phase,
  input  logic                              realign,
  input  logic                              time_locked,  // datapath copy loaded and locked
  input  logic                              sram_ready,

  // REGISTER BLOCK, dp side of its crossings
  input  logic                              req_valid,
  input  logic [42:0]                       req_data,     // op, address, data
  output logic                              rsp_valid,
  input  logic                              rsp_ready,
  output logic [23:0]                       rsp_data,     // refused mask or flag, read data
  output logic                              report_valid,
  input  logic                              report_ready,
  output logic [28:0]                       report_data,  // beam, outcome, slot
  output logic [7:0]                        started,
  output logic                              range_event,

  // TRACK RESULTS FOR OUTPUT TIME T + P
  output logic                              ev_valid,
  output narni_pkg::time_t                  ev_time,
  output narni_pkg::time_t [7:0]            ev_read,
  output logic [7:0][15:0]                  ev_mu,
  output logic [7:0][11:0]                  ev_phase,
  output logic [7:0]                        ev_start,
  output logic [7:0]                        ev_run,
  output logic [7:0]                        ev_range_ok,
  output logic [7:0]                        ev_valid_copy,   // ev_valid, one a lane
  output narni_pkg::time_t [7:0]            ev_time_copy     // ev_time, one a lane
);

  import narni_pkg::*;

  localparam int TRACKS = 2 * BEAMS;

  // Request operations and decision outcomes
  localparam logic [1:0] OP_WRITE  = 2'd0;
  localparam logic [1:0] OP_SHADOW = 2'd1;
  localparam logic [1:0] OP_STATE  = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  localparam logic [1:0] ACCEPTED  = 2'd1;
  localparam logic [1:0] LATE      = 2'd2;
  localparam logic [1:0] CANCELLED = 2'd3;

  // Decisions are taken this many samples before the load step. It centres
  // the commit window on the marker edge, which the datapath copy of the
  // slot boundary follows by 2.2 to 3.7 samples.
  localparam int DECIDE_EARLY = 3;

  // SLOT_SAMPLES = 15 x 2^SHIFT, so the read index needs only a division by 15.
  function automatic int slot_shift();
    int value, shift;
    value = SLOT_SAMPLES;
    shift = 0;
    while (value % 2 == 0) begin
      value /= 2;
      shift++;
    end
    return (value == 15) ? shift : -1;
  endfunction

  localparam int SHIFT      = slot_shift();
  localparam int LIMIT      = DELAY_SLOTS * SLOT_SAMPLES;          // delay limit in samples
  localparam int REACH_LOW  = -SLOT_SAMPLES;                       // D_int bounds of the read index
  localparam int REACH_HIGH = RING_PLACES * SLOT_SAMPLES;
  localparam int RECIPROCAL = 4370;                                // ceil(2^16 / 15)

  if (SHIFT < 0) begin : g_bad_slot
    $fatal(1, "SLOT_SAMPLES must be 15 times a power of two");
  end

  function automatic time_t time_add(time_t value, int amount);
    time_t result;
    int    index;
    index = int'(value.index) + amount;
    result.slot  = value.slot;
    if (index >= SLOT_SAMPLES) begin
      index -= SLOT_SAMPLES;
      result.slot = value.slot + 1'b1;
    end
    result.index = INDEX_BITS'(index);
    return result;
  endfunction

  // Only valid bits, flags, state machines and counters take rst_dp. Terms,
  // times, slots and other data are written before a flag that was reset can
  // let them be used, so they take none, which keeps about 9,500 reset pins
  // off the datapath reset net.

  // PHASE AND EVALUATION TIME
  // The ring steps sample U on phases 0 to 2 while the time base reads
  // U - P - 3, and the results reach the outputs three samples later.
  logic [2:0] phase;                     // one-hot, equal to dp_phase
  time_t      eval_time, target_time;    // sample in the ring, sample of the next load step
  logic       restart;                   // a cycle after realign or the fall of sram_ready
  logic       sram_ready_last;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      phase           <= 3'b001;
      sram_ready_last <= 1'b0;
    end else begin
      phase           <= (dp_phase == 2'd0) ? 3'b010 : (dp_phase == 2'd1) ? 3'b100 : 3'b001;
      sram_ready_last <= sram_ready;
    end

  always_ff @(posedge clk_dp) begin
    eval_time       <= time_add(dp_time, EVAL_LEAD + 4);
    target_time     <= time_add(dp_time, EVAL_LEAD + 5);
  end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) restart <= 1'b0;
    else        restart <= realign || (sram_ready_last && !sram_ready);

  // REQUEST REGISTER
  // The crossing sits in the register block, so every request is taken
  // into a local register before it reaches the commit and page logic.
  logic        request_valid;
  logic [42:0] request;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) request_valid <= 1'b0;
    else        request_valid <= req_valid;

  always_ff @(posedge clk_dp)
    if (req_valid) request <= req_data;

  logic [1:0]  req_op;
  logic [8:0]  req_address;
  logic [31:0] req_value;
  logic [2:0]  req_beam;
  logic [2:0]  req_term;
  logic [1:0]  req_word;

  assign req_op      = request[42:41];
  assign req_address = request[40:32];
  assign req_value   = request[31:0];
  assign req_beam    = req_address[7:5];
  assign req_term    = req_address[4:2];
  assign req_word    = req_address[1:0];

  // TIME BASE LOCK SEEN
  // The time base copy counts from its reset value until its first load, so
  // its slot means nothing until its lock has been seen. A TX reset drops
  // the lock while the copy flywheels on, and does not clear the flag.
  logic time_seen;                       // time_locked since rst_dp

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)           time_seen <= 1'b0;
    else if (time_locked) time_seen <= 1'b1;

  // COMMITS AND DECISIONS
  // A commit is pending two cycles after its request. The decision for slot
  // s is taken on phase 1 of the sample in which target_time is DECIDE_EARLY
  // samples short of (s, 0), and an accepted commit is loaded when
  // target_time reaches (s, 0), one sample before the ring does. No decision
  // is taken before the lock has been seen, so a commit made earlier waits,
  // and the realignment of a first lock cancels it.
  // decide_slot is registered, so it lags target_time by a cycle, but it
  // changes only at index 0, far from the decision.
  logic [7:0]       pend, run, starting, accepted;
  logic [7:0][23:0] pend_slot;
  logic [7:0]       accept_pre, late_pre;
  logic [7:0]       start_now, swap_now;
  logic             decide_step, load_ahead, load_step, capture_step;
  logic [23:0]      decide_slot;      // target_time.slot + 1
  logic [7:0]       slot_behind;

  logic [7:0]  commit_mask;
  logic [7:0]  commit_taken;         // commit_mask a cycle later
  logic [23:0] commit_slot;

  logic [7:0]       report_pending;
  logic [7:0][1:0]  report_outcome;
  logic [2:0]       report_pick;      // lowest pending beam, a cycle old
  logic             report_pick_valid;
  logic             report_load;

  assign decide_step = time_seen && target_time.index == INDEX_BITS'(SLOT_SAMPLES - DECIDE_EARLY);
  assign load_ahead  = target_time.index == '0;

  // A beam whose report has not left yet takes no commit, because the report
  // carries the slot from pend_slot.
  assign commit_mask = (request_valid && req_op == OP_COMMIT) ?
                       req_value[31:24] & ~pend & ~commit_taken & ~report_pending : '0;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      pend           <= '0;
      commit_taken   <= '0;
      run            <= '0;
      starting       <= '0;
      accepted       <= '0;
      accept_pre     <= '0;
      late_pre       <= '0;
      start_now      <= '0;
      swap_now       <= '0;
      load_step      <= 1'b0;
      capture_step   <= 1'b0;
      report_pending <= '0;
    end else begin
      // report taken into the output register, before any new report of the same beam below
      if (report_load)
        report_pending[report_pick] <= 1'b0;

      // new commits
      commit_taken <= commit_mask;
      for (int b = 0; b < BEAMS; b++)
        if (commit_taken[b]) pend[b] <= 1'b1;

      // compare on phase 1
      if (phase[1]) begin
        for (int b = 0; b < BEAMS; b++) begin
          accept_pre[b] <= decide_step && pend[b] && !accepted[b] && pend_slot[b] == decide_slot;
          late_pre[b]   <= decide_step && pend[b] && !accepted[b] && slot_behind[b];
        end
      end

      // decide on phase 2, and set the load flags a sample before the load step
      if (phase[2]) begin
        for (int b = 0; b < BEAMS; b++)
          if (late_pre[b]) begin
            pend[b]           <= 1'b0;
            report_pending[b] <= 1'b1;
          end
        accept_pre   <= '0;
        late_pre     <= '0;
        accepted     <= (load_ahead ? '0 : accepted) | accept_pre;
        load_step    <= load_ahead;
        capture_step <= load_step;
        if (load_ahead) begin
          start_now <= accepted & ~run;
          swap_now  <= accepted & run;
        end
      end

      // run flags change on the load step, after its own sample was tagged
      if (phase[0]) begin
        run      <= run | start_now;
        starting <= start_now;
      end

      // The page stays locked until the load step has read it.
      if (phase[2] && load_step) begin
        start_now <= '0;
        swap_now  <= '0;
        for (int b = 0; b < BEAMS; b++)
          if (start_now[b] || swap_now[b]) begin
            pend[b]           <= 1'b0;
            report_pending[b] <= 1'b1;
          end
      end

      // A restart cancels every pending commit and stops every track.
      if (restart) begin
        run        <= '0;
        starting   <= '0;
        start_now  <= '0;
        swap_now   <= '0;
        accepted   <= '0;
        accept_pre <= '0;
        late_pre   <= '0;
        pend       <= '0;
        for (int b = 0; b < BEAMS; b++)
          if (pend[b] || commit_taken[b]) report_pending[b] <= 1'b1;
      end
    end

  // slots and outcomes, set on the same edges as the flags above
  always_ff @(posedge clk_dp) begin
    decide_slot <= target_time.slot + 1'b1;
    if (request_valid && req_op == OP_COMMIT)
      commit_slot <= req_value[23:0];
    for (int b = 0; b < BEAMS; b++) begin
      if (commit_taken[b])
        pend_slot[b] <= commit_slot;
      if (phase[2] && late_pre[b])
        report_outcome[b] <= LATE;
      if (phase[2] && load_step && (start_now[b] || swap_now[b]))
        report_outcome[b] <= ACCEPTED;
      if (restart && (pend[b] || commit_taken[b]))
        report_outcome[b] <= CANCELLED;
    end
  end

  // slot already started: pend_slot - decide_slot in the upper half
  always_comb
    for (int b = 0; b < BEAMS; b++)
      slot_behind[b] = 1'((pend_slot[b] - decide_slot) >> 23);

  // DECISION REPORTS
  // Reports leave lowest beam first. The pick is registered to keep the
  // priority encoder out of the output multiplexer's path, so it sits out
  // the cycle after each load, in which the loaded beam's bit is still set.
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) report_pick_valid <= 1'b0;
    else        report_pick_valid <= report_pending != '0 && !report_load;

  always_ff @(posedge clk_dp)
    for (int b = BEAMS - 1; b >= 0; b--)
      if (report_pending[b]) report_pick <= 3'(b);

  assign report_load = report_pick_valid && (!report_valid || report_ready);

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)              report_valid <= 1'b0;
    else if (report_load)    report_valid <= 1'b1;
    else if (report_ready)   report_valid <= 1'b0;

  always_ff @(posedge clk_dp)
    if (report_load)
      report_data <= {report_pick, report_outcome[report_pick], pend_slot[report_pick]};

  assign started = run;

  // SHADOW PAGES
  // Each track's page is a pair of block RAMs, one 32-bit half of every
  // term each, written a 16-bit word at a time and read a whole term a
  // cycle at the load step. A copy in one more block RAM answers reads.
  logic [15:0] shadow_copy [256];
  logic [15:0] shadow_read;
  logic        shadow_write;

  assign shadow_write = request_valid && req_op == OP_WRITE && !pend[req_beam] &&
                        !(req_term == 3'd4 && req_word == 2'd3);

  always_ff @(posedge clk_dp) begin
    if (shadow_write)
      shadow_copy[req_address[7:0]] <= req_value[15:0];
    shadow_read <= shadow_copy[req_address[7:0]];
  end

  // Write port, two register stages from the request. The second stage is a
  // copy per track, loaded only for that track's page, so the placer can put
  // it beside the track's two blocks and the long route from the request
  // ends in a flip-flop rather than in sixteen block RAMs. The write lands
  // three edges after the request, long before the next bus access.
  logic [TRACKS-1:0] page_select;        // one-hot, a write to this track is staged
  logic              page_half;
  logic [1:0]        page_write_term;
  logic [3:0]        page_write_bytes;
  logic [15:0]       page_write_value;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) page_select <= '0;
    else
      for (int t = 0; t < TRACKS; t++)
        page_select[t] <= shadow_write && {req_beam, req_term[2]} == 4'(t);

  always_ff @(posedge clk_dp)
    if (shadow_write) begin
      page_half        <= req_word[1];
      page_write_term  <= req_term[1:0];
      page_write_bytes <= req_word[0] ? 4'b1100 : 4'b0011;
      page_write_value <= req_value[15:0];
    end

  // Read address of the load: T0 and T1 on the last two phases before the
  // load step, T2 and T3 on its first two, each two edges before use.
  logic [1:0] page_term;
  logic       load_step_next;

  assign load_step_next = phase[2] ? load_ahead : load_step;

  always_ff @(posedge clk_dp)
    page_term <= load_step_next ? (phase[2] ? 2'd2 : 2'd3) : (phase[0] ? 2'd0 : 2'd1);

  logic [TRACKS-1:0][63:0] page_out;

  for (genvar t = 0; t < TRACKS; t++) begin : g_page
    logic [1:0]  write;                  // per half
    logic [1:0]  write_term;
    logic [3:0]  write_bytes;
    logic [15:0] write_value;

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) write <= '0;
      else        write <= {page_select[t] && page_half, page_select[t] && !page_half};

    always_ff @(posedge clk_dp)
      if (page_select[t]) begin
        write_term  <= page_write_term;
        write_bytes <= page_write_bytes;
        write_value <= page_write_value;
      end

    for (genvar h = 0; h < 2; h++) begin : g_half
      ephemeris_page_ram u_ram (
        .clk           (clk_dp),
        .write         (write[h]),
        .write_address (write_term),
        .write_bytes   (write_bytes),
        .write_data    ({2{write_value}}),
        .read_address  (page_term),
        .read_data     (page_out[t][32*h +: 32])
      );
    end
  end

  // TRACK RINGS
  // Each track keeps its three running terms in a ring that turns once a
  // cycle, so one adder serves T0, T1 and T2 in turn and every update reads
  // the next term before that term is itself updated. T3 holds still.
  logic [TRACKS-1:0][63:0] ring0, ring1, ring2, term3;

  // flags of the load step, seen one cycle ahead for the registered selects
  logic [7:0] start_ahead, swap_ahead;

  always_comb begin
    start_ahead = phase[2] ? (load_ahead ? accepted & ~run : '0) : start_now;
    swap_ahead  = phase[2] ? (load_ahead ? accepted & run  : '0) : swap_now;
    if (restart || (phase[2] && load_step)) begin
      start_ahead = '0;
      swap_ahead  = '0;
    end
  end

  // capture select, per beam; a beam that does not run latches nothing new
  logic [7:0] chain_takes;

  always_ff @(posedge clk_dp)
    chain_takes <= {8{(load_step && phase[2]) || (capture_step && !phase[2])}} & run;

  for (genvar j = 0; j < TRACKS; j++) begin : g_track
    localparam int BEAM     = j / 2;
    localparam bit IS_PHASE = (j % 2) == 1;

    logic [63:0] addend, sum;
    logic        load;                    // ring2 takes the page word
    logic        term3_take;              // T3 is on the page output
    logic [2:0]  tag;                     // marks T2 as it turns with the ring

    // The tag that travels with T2 tells each track on its own when the
    // adder needs T3 next, which keeps the select local to the track. A start
    // loads the ring for three cycles and so writes all of the tag.
    always_ff @(posedge clk_dp) begin
      if (phase[2])      load <= start_ahead[BEAM];
      else if (phase[0]) load <= start_ahead[BEAM] || (swap_ahead[BEAM] && !IS_PHASE);
      else               load <= start_ahead[BEAM] || swap_ahead[BEAM];
      tag <= {load ? phase[2] : tag[0], tag[2:1]};
    end

    // Every start and swap loads the ring on the last phase of the load
    // step, and T3 follows on the next cycle. Taken from the track's own
    // load flag, the enable of its 64 flip-flops stays beside them. A restart
    // in that cycle still loads T3, which is harmless as it stops the track.
    always_ff @(posedge clk_dp)
      term3_take <= load && phase[2];

    assign sum = ring0[j] + 64'($signed(addend) >>> 16);

    always_ff @(posedge clk_dp) begin
      addend   <= tag[1] ? term3[j] : ring2[j];
      ring0[j] <= ring1[j];
      ring1[j] <= ring2[j];
      ring2[j] <= load ? page_out[j] : sum;
      if (term3_take)
        term3[j] <= page_out[j];
    end
  end

  // LATCHED STATE
  // The four terms of sample (s, 0) enter one long chain on the three
  // capture phases, T0 to T2 from the ring and T3 from its register, and
  // then circulate through it, so a read waits at a tap for its term instead
  // of a multiplexer over every track. Taps after tracks 0 and 8 halve the
  // wait.
  logic [TRACKS-1:0][3:0][63:0] chain;
  logic [5:0]                   chain_count;   // word at the first tap, 4 x (16 - track) + term
  logic [23:0]                  latched_slot;
  logic                         state_known;   // a capture since time_seen

  always_ff @(posedge clk_dp)
    for (int j = 0; j < TRACKS; j++) begin
      chain[j][3] <= chain_takes[j / 2] ? term3[j] : chain[(j + TRACKS - 1) % TRACKS][0];
      chain[j][2] <= chain_takes[j / 2] ? ring0[j] : chain[j][3];
      chain[j][1] <= chain[j][2];
      chain[j][0] <= chain[j][1];
    end

  // STATE and STATE_SLOT read zero until the first capture after the lock
  // has been seen.
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      chain_count <= '0;
      state_known <= 1'b0;
    end else begin
      if (capture_step)              chain_count <= '0;
      else                           chain_count <= chain_count + 1'b1;
      if (capture_step && phase[2])  state_known <= time_seen;
    end

  always_ff @(posedge clk_dp)
    if (capture_step && phase[2]) latched_slot <= eval_time.slot;

  // REQUESTS
  // Reads of the latched state wait out the load and capture steps, so a
  // read sees either the old state and slot or the new ones. The word is
  // registered at each tap and again before the response, so a state read
  // is answered a cycle later than the tap would allow.
  typedef enum logic [2:0] {READY, READ_SHADOW, READ_STATE, ANSWER_STATE, RESPOND} request_t;

  request_t         request_state;
  logic [8:0]       read_address;
  logic [5:0]       read_target;
  logic             at_tap, second_tap;   // the word was at a tap in the last cycle, and which
  logic [1:0][15:0] tap_word;             // the addressed word of each tap, a cycle late
  logic [15:0]      state_pick, state_word;
  logic [1:0]       read_wait;

  // The word is at the first tap on count read_target and at the second 32
  // counts later. STATE_SLOT and word 3 of Phi need no tap.
  always_ff @(posedge clk_dp) begin
    at_tap      <= read_address[8] || read_address[4:0] == 5'b10011 ||
                   chain_count == {~read_target[5], read_target[4:0]} || chain_count == read_target;
    second_tap  <= chain_count == {~read_target[5], read_target[4:0]};
    tap_word[0] <= chain[0][0][16*read_address[1:0] +: 16];
    tap_word[1] <= chain[8][0][16*read_address[1:0] +: 16];
  end

  always_comb begin
    if (!state_known)
      state_pick = '0;
    else if (read_address[8])
      state_pick = read_address[0] ? {8'b0, latched_slot[23:16]} : latched_slot[15:0];
    else if (read_address[4:0] == 5'b10011)
      state_pick = '0;                    // word 3 of Phi
    else
      state_pick = tap_word[second_tap];
  end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      request_state <= READY;
      rsp_valid     <= 1'b0;
      read_wait     <= '0;
    end else begin
      case (request_state)
        READY:
          if (request_valid)
            case (req_op)
              OP_WRITE, OP_COMMIT: begin
                rsp_valid     <= 1'b1;
                request_state <= RESPOND;
              end
              OP_SHADOW: request_state <= READ_SHADOW;
              default: begin
                read_wait     <= 2'd3;
                request_state <= READ_STATE;
              end
            endcase

        READ_SHADOW: begin
          rsp_valid     <= 1'b1;
          request_state <= RESPOND;
        end

        READ_STATE:
          if (load_step || capture_step)
            read_wait <= 2'd3;
          else if (read_wait != 0)
            read_wait <= read_wait - 1'b1;
          else if (at_tap)
            request_state <= ANSWER_STATE;

        ANSWER_STATE: begin
          rsp_valid     <= 1'b1;
          request_state <= RESPOND;
        end

        RESPOND:
          if (rsp_ready) begin
            rsp_valid     <= 1'b0;
            request_state <= READY;
          end

        default: request_state <= READY;
      endcase
    end

  // request fields and response data
  always_ff @(posedge clk_dp) begin
    state_word <= state_pick;
    case (request_state)
      READY:
        if (request_valid) begin
          read_address <= req_address;
          read_target  <= {4'd0 - {req_address[7:5], req_address[4]}, req_address[3:2]};
          if (req_op == OP_COMMIT)
            rsp_data <= {req_value[31:24] & (pend | commit_taken | report_pending), 16'b0};
          else
            rsp_data <= {7'b0, pend[req_beam], 16'b0};
        end
      READ_SHADOW:  rsp_data <= {8'b0, (read_address[4:0] == 5'b10011) ? 16'b0 : shadow_read};
      ANSWER_STATE: rsp_data <= {8'b0, state_word};
      default: ;
    endcase
  end

  // READ INDEX, FRACTION AND RANGE
  // Sample U is taken from the rings on phase 0 and presented nine cycles
  // later. Fraction, phase and range go through per-beam registers that
  // step once a sample. The read index takes three pipelines of six stages,
  // each serving three beams on successive cycles, so every beam's index
  // lands in its output register on one of the three cycles before the
  // presentation and is held over it.
  localparam int X_BITS = 24;
  localparam int Z_BITS = 26;

  logic [9:1]  stage_valid;
  time_t       stage_time [9:1];
  logic        primed;                    // eval_time holds a real time

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      stage_valid <= '0;
      primed      <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[8:1], phase[0] && primed};
      primed      <= 1'b1;
    end

  always_ff @(posedge clk_dp) begin
    stage_time[1] <= eval_time;
    for (int s = 2; s <= 9; s++) stage_time[s] <= stage_time[s-1];
  end

  assign ev_valid = stage_valid[9];
  assign ev_time  = stage_time[9];

  // Each lane takes the last stage from a register of its own, kept apart
  // in synthesis, because a single ev_valid enabling the sample registers of
  // all eight lanes became the longest route of the datapath clock.
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_result_copy
    logic  valid_copy;
    time_t time_copy;

    (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) valid_copy <= 1'b0;
      else        valid_copy <= stage_valid[8];

    (* keep *) always_ff @(posedge clk_dp)
      time_copy <= stage_time[8];

    assign ev_valid_copy[beam] = valid_copy;
    assign ev_time_copy[beam]  = time_copy;
  end

  // per beam
  logic [7:0][X_BITS-1:0] reach;          // L + D_int, signed
  logic [7:0]             fraction_any;

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic        below_limit, at_limit, fraction_low_zero;
    logic        reach_low, reach_high;
    logic [15:0] fraction_high;
    logic [11:0] phase_top;
    logic [9:1]  flag_run, flag_start;
    logic [2:0]  held_range;
    logic [2:0][15:0] held_mu;
    logic [2:0][11:0] held_phase;
    logic [2:0]  beam_phase;               // phase, one copy a beam

    // The beam's output stages lie near its lane, across the die from the
    // ring, so each takes the phase from a kept register of its own.
    (* keep *) always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) beam_phase <= 3'b001;
      else        beam_phase <= (dp_phase == 2'd0) ? 3'b010 : (dp_phase == 2'd1) ? 3'b100 : 3'b001;

    // D_int is held to REACH_LOW .. REACH_HIGH for the read index. Inside
    // those bounds the index is exact, and outside them no tap can be valid.
    // The compares take the delay from ring1 a cycle before it reaches ring0.
    always_ff @(posedge clk_dp)
      if (beam_phase[2]) begin
        reach_low  <= $signed(ring1[2*b][63:32]) < REACH_LOW;
        reach_high <= $signed(ring1[2*b][63:32]) > REACH_HIGH;
      end

    // terms of sample U, with the compares that need only the delay
    always_ff @(posedge clk_dp)
      if (beam_phase[0]) begin
        reach[b]          <= X_BITS'(LATENCY) + (reach_low  ? X_BITS'(REACH_LOW)  :
                                                 reach_high ? X_BITS'(REACH_HIGH) : ring0[2*b][32 +: X_BITS]);
        fraction_any[b]   <= ring0[2*b][31:0] != '0;
        fraction_high     <= ring0[2*b][31:16];
        fraction_low_zero <= ring0[2*b][15:0] == '0;
        below_limit       <= !ring0[2*b][63] && ring0[2*b][62:32] < 31'(LIMIT);
        at_limit          <= ring0[2*b][62:32] == 31'(LIMIT);
        phase_top         <= ring0[2*b+1][47:36];
      end

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) begin
        flag_run   <= '0;
        flag_start <= '0;
      end else begin
        flag_run   <= {flag_run[8:1], run[b]};
        flag_start <= {flag_start[8:1], starting[b]};
        if (restart) begin
          flag_run   <= '0;
          flag_start <= '0;
        end
      end

    // mu = (2^32 - D_frac) mod 2^32 >> 16, range and phase, one step a sample
    always_ff @(posedge clk_dp)
      if (beam_phase[1]) begin
        held_mu[0]    <= ~fraction_high + 16'(fraction_low_zero);
        held_range[0] <= below_limit || (at_limit && !fraction_any[b]);
        held_phase[0] <= phase_top;
        held_mu[2:1]    <= held_mu[1:0];
        held_range[2:1] <= held_range[1:0];
        held_phase[2:1] <= held_phase[1:0];
      end

    always_ff @(posedge clk_dp) begin
      ev_mu[b]       <= held_mu[2];
      ev_phase[b]    <= held_phase[2];
      ev_range_ok[b] <= held_range[2];
    end

    assign ev_start[b] = flag_start[9];
    assign ev_run[b]   = flag_run[9];
  end

  // shared index pipelines
  // With z = L + D_int + (D_frac != 0) - u_i - 1, n_int is (u_s, u_i - x)
  // = (u_s, ~z) when -S <= z < 0, (u_s + 1, ~z - S) when z < -S, and
  // (u_s - k, k S + ~z) with k = z / S + 1 otherwise.
  time_t      sample_time;                // U, held over the three entry cycles
  logic [2:0][2:0] index_beam;
  logic [2:0]      index_live;
  time_t [2:0]     index_read;
  logic [1:0] entry;                      // beam of the group entering, 0 to 2

  always_ff @(posedge clk_dp) begin
    if (phase[0]) sample_time <= eval_time;
    entry <= phase[0] ? 2'd0 : (entry == 2'd2) ? 2'd2 : entry + 1'b1;
  end

  for (genvar p = 0; p < 3; p++) begin : g_index
    logic [2:0]              beam [5:1];
    logic                    live [5:1];
    logic signed [Z_BITS-1:0] z [5:1];
    logic [23:0]             slot [5:1];
    logic                    ahead [5:2];        // n_int in the next slot
    logic [INDEX_BITS-1:0]   ahead_index [5:2];
    logic [Z_BITS-SHIFT-1:0] divide_in;
    logic [Z_BITS-SHIFT+12:0] product;
    logic [6:0]              whole_slots [5:4];
    logic [21+SHIFT:0]       whole_samples;
    int                      pick;

    assign pick = 3 * p + int'(entry);

    always_ff @(posedge clk_dp) begin
      // 1: entry
      beam[1] <= 3'(pick);
      live[1] <= primed && pick < BEAMS;
      z[1]    <= $signed({{(Z_BITS-X_BITS){reach[pick % BEAMS][X_BITS-1]}}, reach[pick % BEAMS]})
                 + Z_BITS'(fraction_any[pick % BEAMS]) - $signed({12'b0, sample_time.index}) - Z_BITS'(1);
      slot[1] <= sample_time.slot;

      // 2: multiplier input, or the next slot; 3: its output
      divide_in      <= (Z_BITS-SHIFT)'(z[1] >>> SHIFT);
      ahead[2]       <= z[1] < Z_BITS'(-SLOT_SAMPLES);
      ahead_index[2] <= INDEX_BITS'(~z[1] - Z_BITS'(SLOT_SAMPLES));
      product   <= divide_in * (Z_BITS-SHIFT+13)'(RECIPROCAL);

      // 4: whole slots back; 5: k x SLOT_SAMPLES
      whole_slots[4] <= 7'(product >> 16) + 7'd1;
      whole_slots[5] <= whole_slots[4];
      whole_samples  <= (22+SHIFT)'(((32'(whole_slots[4]) << 4) - 32'(whole_slots[4])) << SHIFT);

      for (int s = 2; s <= 5; s++) begin
        beam[s] <= beam[s-1];
        live[s] <= live[s-1];
      end
      for (int s = 2; s <= 5; s++) z[s] <= z[s-1];
      for (int s = 3; s <= 5; s++) begin
        ahead[s]       <= ahead[s-1];
        ahead_index[s] <= ahead_index[s-1];
      end
      for (int s = 2; s <= 5; s++) slot[s] <= slot[s-1];
    end

    // 6: the read index
    assign index_beam[p] = beam[5];
    assign index_live[p] = live[5];
    assign index_read[p] = ahead[5] ? '{slot: slot[5] + 1'b1, index: ahead_index[5]}
                         : z[5] < 0 ? '{slot: slot[5], index: 14'(~z[5])}
                                    : '{slot: slot[5] - 24'(whole_slots[5]),
                                        index: 14'(whole_samples + (22+SHIFT)'(~z[5]))};
  end

  // beam b is served by pipeline b / 3
  always_ff @(posedge clk_dp)
    for (int b = 0; b < BEAMS; b++)
      if (index_live[b / 3] && index_beam[b / 3] == 3'(b))
        ev_read[b] <= index_read[b / 3];

  // Out-of-range delay of a running beam at an output slot boundary
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) range_event <= 1'b0;
    else        range_event <= ev_valid && ev_time.index == '0 && (ev_run & ~ev_range_ok) != '0;

endmodule


// Half of one track's shadow page: 32 bits of each of the four terms, in one block RAM.
module ephemeris_page_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [1:0]  write_address,
  input  logic [3:0]  write_bytes,
  input  logic [31:0] write_data,
  input  logic [1:0]  read_address,
  output logic [31:0] read_data       // two edges after read_address
);

`ifdef SYNTHESIS
  // A DP16KD as 512 x 36 with byte enables on ADA[3:0] and its output
  // register on, which cuts its clock to out to 0.72 ns. yosys does not use
  // that register when it maps an inferred RAM, so the block is placed here.
  logic [35:0] data_in, data_out;

  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign data_in[9*k +: 9]   = {1'b0, write_data[8*k +: 8]};
    assign read_data[8*k +: 8] = data_out[9*k +: 8];
  end

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
  ) memory (
      .CLKA(clk), .WEA(1'b1), .CEA(write), .OCEA(1'b1), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .CLKB(clk), .WEB(1'b0), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADA0(write_bytes[0]), .ADA1(write_bytes[1]), .ADA2(write_bytes[2]), .ADA3(write_bytes[3]),
      .ADA4(1'b0), .ADA5(write_address[0]), .ADA6(write_address[1]),
      .ADA7(1'b0), .ADA8(1'b0), .ADA9(1'b0), .ADA10(1'b0), .ADA11(1'b0), .ADA12(1'b0), .ADA13(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
      .ADB5(read_address[0]), .ADB6(read_address[1]),
      .ADB7(1'b0), .ADB8(1'b0), .ADB9(1'b0), .ADB10(1'b0), .ADB11(1'b0), .ADB12(1'b0), .ADB13(1'b0),
      .DIA0(data_in[0]),   .DIB0(data_in[18]),
      .DIA1(data_in[1]),   .DIB1(data_in[19]),
      .DIA2(data_in[2]),   .DIB2(data_in[20]),
      .DIA3(data_in[3]),   .DIB3(data_in[21]),
      .DIA4(data_in[4]),   .DIB4(data_in[22]),
      .DIA5(data_in[5]),   .DIB5(data_in[23]),
      .DIA6(data_in[6]),   .DIB6(data_in[24]),
      .DIA7(data_in[7]),   .DIB7(data_in[25]),
      .DIA8(data_in[8]),   .DIB8(data_in[26]),
      .DIA9(data_in[9]),   .DIB9(data_in[27]),
      .DIA10(data_in[10]), .DIB10(data_in[28]),
      .DIA11(data_in[11]), .DIB11(data_in[29]),
      .DIA12(data_in[12]), .DIB12(data_in[30]),
      .DIA13(data_in[13]), .DIB13(data_in[31]),
      .DIA14(data_in[14]), .DIB14(data_in[32]),
      .DIA15(data_in[15]), .DIB15(data_in[33]),
      .DIA16(data_in[16]), .DIB16(data_in[34]),
      .DIA17(data_in[17]), .DIB17(data_in[35]),
      .DOA0(data_out[0]),   .DOB0(data_out[18]),
      .DOA1(data_out[1]),   .DOB1(data_out[19]),
      .DOA2(data_out[2]),   .DOB2(data_out[20]),
      .DOA3(data_out[3]),   .DOB3(data_out[21]),
      .DOA4(data_out[4]),   .DOB4(data_out[22]),
      .DOA5(data_out[5]),   .DOB5(data_out[23]),
      .DOA6(data_out[6]),   .DOB6(data_out[24]),
      .DOA7(data_out[7]),   .DOB7(data_out[25]),
      .DOA8(data_out[8]),   .DOB8(data_out[26]),
      .DOA9(data_out[9]),   .DOB9(data_out[27]),
      .DOA10(data_out[10]), .DOB10(data_out[28]),
      .DOA11(data_out[11]), .DOB11(data_out[29]),
      .DOA12(data_out[12]), .DOB12(data_out[30]),
      .DOA13(data_out[13]), .DOB13(data_out[31]),
      .DOA14(data_out[14]), .DOB14(data_out[32]),
      .DOA15(data_out[15]), .DOB15(data_out[33]),
      .DOA16(data_out[16]), .DOB16(data_out[34]),
      .DOA17(data_out[17]), .DOB17(data_out[35])
  );
`else
  logic [31:0] storage [4];
  logic [31:0] array_out;

  // zero after configuration, as the block is
  initial
    for (int a = 0; a < 4; a++) storage[a] = '0;

  always_ff @(posedge clk) begin
    if (write)
      for (int k = 0; k < 4; k++)
        if (write_bytes[k]) storage[write_address][8*k +: 8] <= write_data[8*k +: 8];
    array_out <= storage[read_address];
    read_data <= array_out;
  end
`endif

endmodule
