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
  output logic [7:0]                        ev_range_ok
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

  // PHASE AND EVALUATION TIME
  // The ring steps sample U on phases 0 to 2 while the time base reads
  // U - P - 3, and the results reach the outputs three samples later.
  logic [2:0] phase;                     // one-hot, equal to dp_phase
  time_t      eval_time, target_time;
  logic       restart;             // a cycle after realign or the fall of sram_ready
  logic       sram_ready_last;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      phase           <= 3'b001;
      eval_time       <= '0;
      target_time     <= '0;
      sram_ready_last <= 1'b0;
    end else begin
      phase           <= (dp_phase == 2'd0) ? 3'b010 : (dp_phase == 2'd1) ? 3'b100 : 3'b001;
      eval_time       <= time_add(dp_time, EVAL_LEAD + 4);
      target_time     <= time_add(dp_time, EVAL_LEAD + 5);
      sram_ready_last <= sram_ready;
    end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) restart <= 1'b0;
    else        restart <= realign || (sram_ready_last && !sram_ready);

  // COMMITS AND DECISIONS
  // Decisions for the slot starting at target_time are taken on phase 1 and
  // loaded on the next sample's three phases, one sample before the ring
  // reaches the boundary.
  logic [7:0]       pend, run, starting;
  logic [7:0][23:0] pend_slot;
  logic [7:0]       accept_pre, late_pre;
  logic [7:0]       start_now, swap_now;
  logic             load_step, capture_step, decide_step;
  logic [7:0]       report_pending;
  logic [7:0][1:0]  report_outcome;
  logic [2:0]       report_beam;
  logic             report_load;
  logic [7:0]       slot_behind;

  assign decide_step = target_time.index == '0;

  // request fields
  logic [1:0]  req_op;
  logic [8:0]  req_address;
  logic [31:0] req_value;
  logic [2:0]  req_beam;
  logic [2:0]  req_term;
  logic [1:0]  req_word;
  logic [7:0]  commit_mask;
  logic [7:0]  commit_taken;         // commit_mask a cycle later, when the commit becomes pending
  logic [23:0] commit_slot;

  assign req_op      = req_data[42:41];
  assign req_address = req_data[40:32];
  assign req_value   = req_data[31:0];
  assign req_beam    = req_address[7:5];
  assign req_term    = req_address[4:2];
  assign req_word    = req_address[1:0];
  // A beam whose report has not left yet takes no commit, because the report
  // carries the slot from pend_slot.
  assign commit_mask = (req_valid && req_op == OP_COMMIT) ?
                       req_value[31:24] & ~pend & ~commit_taken & ~report_pending : '0;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      pend           <= '0;
      pend_slot      <= '0;
      commit_taken   <= '0;
      commit_slot    <= '0;
      run            <= '0;
      starting       <= '0;
      accept_pre     <= '0;
      late_pre       <= '0;
      start_now      <= '0;
      swap_now       <= '0;
      load_step      <= 1'b0;
      capture_step   <= 1'b0;
      report_pending <= '0;
      report_outcome <= '0;
    end else begin
      // report taken into the output register, before any new report of the same beam below
      if (report_load)
        report_pending[report_beam] <= 1'b0;

      // new commits
      commit_taken <= commit_mask;
      commit_slot  <= req_value[23:0];
      for (int b = 0; b < BEAMS; b++)
        if (commit_taken[b]) begin
          pend[b]      <= 1'b1;
          pend_slot[b] <= commit_slot;
        end

      // compare on phase 1
      if (phase[1]) begin
        for (int b = 0; b < BEAMS; b++) begin
          accept_pre[b] <= decide_step && pend[b] && pend_slot[b] == target_time.slot;
          late_pre[b]   <= decide_step && pend[b] && slot_behind[b];
        end
      end

      // decide on phase 2; a late commit is reported at once
      if (phase[2]) begin
        load_step    <= decide_step;
        capture_step <= load_step;
        start_now    <= accept_pre & ~run;
        swap_now     <= accept_pre & run;
        for (int b = 0; b < BEAMS; b++)
          if (late_pre[b]) begin
            pend[b]           <= 1'b0;
            report_pending[b] <= 1'b1;
            report_outcome[b] <= LATE;
          end
        accept_pre <= '0;
        late_pre   <= '0;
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
            report_outcome[b] <= ACCEPTED;
          end
      end

      // A restart cancels every pending commit and stops every track.
      if (restart) begin
        run        <= '0;
        starting   <= '0;
        start_now  <= '0;
        swap_now   <= '0;
        accept_pre <= '0;
        late_pre   <= '0;
        pend       <= '0;
        for (int b = 0; b < BEAMS; b++)
          if (pend[b] || commit_taken[b]) begin
            report_pending[b] <= 1'b1;
            report_outcome[b] <= CANCELLED;
          end
      end
    end

  // slot already started: pend_slot - target_slot in the upper half
  always_comb
    for (int b = 0; b < BEAMS; b++)
      slot_behind[b] = 1'((pend_slot[b] - target_time.slot) >> 23);

  // decision reports, lowest beam first, through one output register
  always_comb begin
    report_beam = '0;
    for (int b = BEAMS - 1; b >= 0; b--)
      if (report_pending[b]) report_beam = 3'(b);
  end

  assign report_load = report_pending != '0 && (!report_valid || report_ready);

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      report_valid <= 1'b0;
      report_data  <= '0;
    end else if (report_load) begin
      report_valid <= 1'b1;
      report_data  <= {report_beam, report_outcome[report_beam], pend_slot[report_beam]};
    end else if (report_ready) begin
      report_valid <= 1'b0;
    end
  assign started      = run;

  // SHADOW PAGES
  // Flip-flops feed the loads, and a copy in block RAM answers reads.
  logic [TRACKS-1:0][3:0][63:0] shadow;
  logic [15:0]                  shadow_copy [256];
  logic [15:0]                  shadow_read;
  logic                         shadow_write;

  assign shadow_write = req_valid && req_op == OP_WRITE && !pend[req_beam] &&
                        !(req_term == 3'd4 && req_word == 2'd3);

  always_ff @(posedge clk_dp) begin
    if (shadow_write)
      shadow_copy[req_address[7:0]] <= req_value[15:0];
    shadow_read <= shadow_copy[req_address[7:0]];
  end

  // The flip-flop pages are written two cycles later through registered
  // track and word enables, because they spread over the whole unit. The
  // page lock keeps any load far from a write.
  logic               write_go;
  logic [7:0]         write_address;
  logic [15:0]        write_value, write_held;
  logic [TRACKS-1:0]  write_track;
  logic [15:0]        write_word;         // {term within the track, word}

  always_ff @(posedge clk_dp) begin
    if (shadow_write) begin
      write_address <= req_address[7:0];
      write_value   <= req_value[15:0];
    end
    write_held <= write_value;
  end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      write_go    <= 1'b0;
      write_track <= '0;
      write_word  <= '0;
    end else begin
      write_go    <= shadow_write;
      write_track <= write_go ? TRACKS'(1) << {write_address[7:5], write_address[4]} : '0;
      write_word  <= write_go ? 16'(1) << write_address[3:0] : '0;
    end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      shadow <= '0;
    end else begin
      for (int t = 0; t < TRACKS; t++)
        for (int m = 0; m < 4; m++)
          for (int w = 0; w < 4; w++)
            if (write_track[t] && write_word[4*m + w])
              shadow[t][m][16*w +: 16] <= write_held;
    end

  // TRACK RINGS
  // Each track keeps its three running terms in a ring that turns once a
  // cycle, so one adder serves T0, T1 and T2 in turn and every update reads
  // the next term before that term is itself updated. T3 holds still.
  logic [TRACKS-1:0][63:0] ring0, ring1, ring2, term3;

  logic chain_takes [TRACKS];             // capture select of each track's chain entry

  // flags of the load step, seen one cycle ahead for the registered selects
  logic [7:0] start_ahead, swap_ahead;

  always_comb begin
    start_ahead = phase[2] ? accept_pre & ~run : start_now;
    swap_ahead  = phase[2] ? accept_pre & run  : swap_now;
    if (restart || (phase[2] && load_step)) begin
      start_ahead = '0;
      swap_ahead  = '0;
    end
  end

  for (genvar j = 0; j < TRACKS; j++) begin : g_track
    localparam int BEAM     = j / 2;
    localparam bit IS_PHASE = (j % 2) == 1;

    logic [63:0] next_term, sum;
    logic [1:0]  pick;                    // next T: 0 the sum, 1 + c page term c
    logic        upper_is_t3;

    // Every track has its own copies of the phase and capture selects, which
    // would otherwise drive a thousand LUTs each. Their reset values differ by
    // track so that synthesis keeps them apart. They agree from the second
    // cycle after reset, when no track holds a set yet.
    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) begin
        upper_is_t3    <= 1'(j % 2);
        chain_takes[j] <= 1'(j % 2);
      end else begin
        upper_is_t3    <= phase[1];
        chain_takes[j] <= (load_step && phase[2]) || (capture_step && !phase[2]);
      end

    assign next_term = upper_is_t3 ? term3[j] : ring1[j];
    assign sum       = ring0[j] + 64'($signed(next_term) >>> 16);

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) pick <= '0;
      else if (phase[2]) pick <= start_ahead[BEAM] ? 2'd1 : 2'd0;
      else if (phase[0]) pick <= (start_ahead[BEAM] || (swap_ahead[BEAM] && !IS_PHASE)) ? 2'd2 : 2'd0;
      else               pick <= (start_ahead[BEAM] || swap_ahead[BEAM]) ? 2'd3 : 2'd0;

    always_ff @(posedge clk_dp or posedge rst_dp)
      if (rst_dp) begin
        ring0[j] <= '0;
        ring1[j] <= '0;
        ring2[j] <= '0;
        term3[j] <= '0;
      end else begin
        ring0[j] <= ring1[j];
        ring1[j] <= ring2[j];
        case (pick)
          2'd0: ring2[j] <= sum;
          2'd1: ring2[j] <= shadow[j][0];
          2'd2: ring2[j] <= shadow[j][1];
          2'd3: ring2[j] <= shadow[j][2];
        endcase
        if (phase[2] && (start_now[BEAM] || swap_now[BEAM]))
          term3[j] <= shadow[j][3];
      end
  end

  // LATCHED STATE
  // T0 to T2 of sample (s, 0) enter one long chain on the three capture
  // phases and then circulate through it, so a read waits at one tap for its
  // term instead of a multiplexer over every track. T3 changes only on a
  // load and is read from the track itself.
  logic [TRACKS-1:0][2:0][63:0] chain;
  logic [5:0]                   chain_count;   // entry at the tap, 3 x (16 - track) + term
  logic [23:0]                  latched_slot;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      chain        <= '0;
      chain_count  <= '0;
      latched_slot <= '0;
    end else begin
      for (int j = 0; j < TRACKS; j++) begin
        chain[j][2] <= chain_takes[j] ? ring0[j] : chain[(j + TRACKS - 1) % TRACKS][0];
        chain[j][1] <= chain[j][2];
        chain[j][0] <= chain[j][1];
      end
      if (capture_step)                  chain_count <= '0;
      else if (chain_count == 6'd47)     chain_count <= '0;
      else                               chain_count <= chain_count + 1'b1;
      if (capture_step && phase[2])      latched_slot <= eval_time.slot;
    end

  // REQUESTS
  // Reads of the latched state wait out the load and capture steps, so a
  // read sees either the old state and slot or the new ones.
  typedef enum logic [1:0] {READY, READ_SHADOW, READ_STATE, RESPOND} request_t;

  request_t    request;
  logic [8:0]  read_address;
  logic [3:0]  read_track;
  logic [5:0]  read_target;
  logic [15:0] state_pick, term3_pick;
  logic        read_here;

  // tap position of a track's T0: 3 x (16 - track) mod 48
  logic [3:0] read_back;

  assign read_track  = {read_address[7:5], read_address[4]};
  assign read_back   = 4'd0 - read_track;
  assign read_target = {read_back, 1'b0} + {2'b0, read_back} + {4'b0, read_address[3:2]};

  // T3 read in three registered steps: track within its group of four, group, word
  logic [3:0][63:0] term3_group;
  logic [63:0]      term3_track;

  always_ff @(posedge clk_dp) begin
    for (int g = 0; g < 4; g++)
      term3_group[g] <= term3[4*g + int'(read_track[1:0])];
    term3_track <= term3_group[read_track[3:2]];
    term3_pick  <= term3_track[16*read_address[1:0] +: 16];
  end

  always_comb begin
    if (read_address[8])
      state_pick = read_address[0] ? {8'b0, latched_slot[23:16]} : latched_slot[15:0];
    else if (read_address[4:0] == 5'b10011)
      state_pick = '0;                    // word 3 of Phi
    else if (read_address[3:2] == 2'd3)
      state_pick = term3_pick;
    else
      state_pick = chain[0][0][16*read_address[1:0] +: 16];
  end

  assign read_here = read_address[8] || read_address[3:2] == 2'd3 || chain_count == read_target;

  logic [1:0] read_wait;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      request      <= READY;
      rsp_valid    <= 1'b0;
      rsp_data     <= '0;
      read_address <= '0;
      read_wait    <= '0;
    end else begin
      case (request)
        READY:
          if (req_valid) begin
            read_address <= req_address;
            case (req_op)
              OP_WRITE: begin
                rsp_data  <= {7'b0, pend[req_beam], 16'b0};
                rsp_valid <= 1'b1;
                request   <= RESPOND;
              end
              OP_COMMIT: begin
                rsp_data  <= {req_value[31:24] & (pend | commit_taken | report_pending), 16'b0};
                rsp_valid <= 1'b1;
                request   <= RESPOND;
              end
              OP_SHADOW: request <= READ_SHADOW;
              default: begin
                read_wait <= 2'd3;
                request   <= READ_STATE;
              end
            endcase
          end

        READ_SHADOW: begin
          rsp_data  <= {8'b0, (read_address[4:0] == 5'b10011) ? 16'b0 : shadow_read};
          rsp_valid <= 1'b1;
          request   <= RESPOND;
        end

        READ_STATE:
          if (load_step || capture_step) begin
            read_wait <= 2'd3;
          end else if (read_wait != 0) begin
            read_wait <= read_wait - 1'b1;
          end else if (read_here) begin
            rsp_data  <= {8'b0, state_pick};
            rsp_valid <= 1'b1;
            request   <= RESPOND;
          end

        RESPOND:
          if (rsp_ready) begin
            rsp_valid <= 1'b0;
            request   <= READY;
          end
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

    // D_int is held to REACH_LOW .. REACH_HIGH for the read index. Inside
    // those bounds the index is exact, and outside them no tap can be valid.
    // The compares take the delay from ring1 a cycle before it reaches ring0.
    always_ff @(posedge clk_dp)
      if (phase[2]) begin
        reach_low  <= $signed(ring1[2*b][63:32]) < REACH_LOW;
        reach_high <= $signed(ring1[2*b][63:32]) > REACH_HIGH;
      end

    // terms of sample U, with the compares that need only the delay
    always_ff @(posedge clk_dp)
      if (phase[0]) begin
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
      if (phase[1]) begin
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
