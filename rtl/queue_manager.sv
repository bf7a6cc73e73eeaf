// Place tables, scheduler and access pipeline of one link's SRAM bank.

module queue_manager
  import narni_pkg::*;
#(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic        clk_sram,
  input  logic        rst_sram,

  // WRITE TOKEN HEAD
  input  logic        wq_valid,
  output logic        wq_ready,
  input  logic        wq_mark,
  input  logic [1:0]  wq_beam,
  input  slot_t       wq_slot,
  input  logic [12:0] wq_word,
  input  logic        wq_new_run,       // the token does not continue the word before it

  // WRITE DATA HEAD, taken at S2
  input  logic [71:0] wd_data,
  output logic        wd_ready,

  // READ FIFO HEADS
  input  logic [3:0]          rq_valid,
  input  logic [3:0]          rq_arriving,   // the head is valid from the next cycle
  output logic [3:0]          rq_ready,
  input  slot_t [3:0]         rq_slot,
  input  logic [3:0][12:0]    rq_word,

  // SLOT WORD
  input  logic        ts_valid,
  input  logic        ts_realign,
  input  slot_t       ts_slot,

  // CONTROLLER
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [20:0] cmd_addr,
  output logic [71:0] cmd_data,
  input  logic        rsp_valid,
  input  logic [71:0] rsp_data,

  // RESPONSES
  output logic        resp_valid,
  output logic [1:0]  resp_beam,
  output logic        resp_ok,
  output logic [71:0] resp_data
);

  localparam int FRAMES      = SLOT_SAMPLES / FRAME_SAMPLES;
  localparam int WRITE_TURN  = 12;       // write-side ops a turn keeps while reads wait
  localparam int READ_TURN   = 24;       // reads a waiting write lets pass before its turn

  typedef enum logic [2:0] {
    OP_NOP, OP_W, OP_M, OP_R, OP_INV, OP_INV_ALL
  } op_t;

  // TABLES
  logic [63:0]        valid, pending;
  logic [63:0]        engine_pending;    // pending, read by the clear engine
  // slot_high is kept in two arrays with an address register each
  (* ram_style = "distributed" *) logic [7:0] slot_high_low [64];   // bits 7:0
  (* ram_style = "distributed" *) logic [9:0] slot_high_top [64];   // bits 17:8
  slot_t              t_low;             // t - 3, the window's first slot
  logic [20:0]        t_next_high;       // (t_low + 8)[23:3]
  logic               t_known;

  logic        run_good, run_full;       // run_full: the count is 64
  logic [5:0]  run_count;                // low bits of the count
  logic [6:0]  run_step;                 // the count after one more word, held at 127
  logic        run_last;                 // the count is 63
  logic [5:0]  run_place;                // place of the run's first token

  // SLOT WORD HOLD
  // A word not yet taken is replaced by the newer slot with the realign bit
  // set, so that a skipped boundary cannot leave its place valid.
  logic       hold_valid, hold_realign, take_slot_word;
  slot_t      hold_low;
  logic [20:0] hold_next_high;
  logic [5:0] hold_place;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      hold_valid   <= 1'b0;
      hold_realign <= 1'b0;
    end else if (ts_valid) begin
      hold_valid   <= 1'b1;
      hold_realign <= ts_realign || (hold_valid && !take_slot_word);
    end else if (take_slot_word) begin
      hold_valid   <= 1'b0;
      hold_realign <= 1'b0;
    end

  always_ff @(posedge clk_sram)
    if (ts_valid) begin
      hold_low       <= ts_slot - 24'd3;
      hold_next_high <= 21'((ts_slot + 24'd5) >> 3);
      hold_place     <= ts_slot[5:0] + 6'd3;
    end

  // S0 SELECT
  // Every decision below is a few gates of flip-flops, and a pop only moves
  // a head pointer, so the scheduler stays off the wide paths.
  logic       last_read, last_write;
  logic       turn_open, turn_spent, turn_last, turn_close, read_due;
  logic [3:0] turn_left;
  logic [4:0] read_count;
  logic       read_waiting, read_here, read_go, write_waiting, read_free;
  logic       take_read, take_write, take_mark, turn_op;
  logic [3:0] read_point;                // the beam whose head may be read, one-hot
  /* verilator lint_off UNUSEDSIGNAL */
  op_t        pick;                  // for the testbench's load count
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_waiting  = |rq_valid;
  assign read_here     = |(rq_valid & read_point);
  assign write_waiting = wq_valid || hold_valid;

  // Outside a write turn reads go first, and the gap after a W is filled by
  // a mark or the slot word. In a turn the order is mark, slot word, W. Only
  // the read grant and the pointer's move see the read heads. Every other
  // decision, the token pop and the S1 field select included, is made from
  // flip-flops, and the read heads' pops see only the pointer's one-hot bit.
  assign read_go   = read_here && !last_write;
  assign read_free = turn_open || last_write;   // no read can go this cycle

  assign take_read      = !turn_open && read_go;
  assign take_mark      = wq_valid && wq_mark && read_free;
  assign take_slot_word = hold_valid && !(wq_valid && wq_mark) && read_free;
  assign take_write     = turn_open && wq_valid && !wq_mark && !hold_valid && !last_read;

  // take_write, take_mark or take_slot_word while a turn is open, written
  // out so that the turn's close and count do not wait for the three
  assign turn_op = hold_valid || (wq_valid && (wq_mark || !last_read));

  always_comb
    if (take_read)           pick = OP_R;
    else if (take_write)     pick = OP_W;
    else if (take_mark)      pick = OP_M;
    else if (take_slot_word) pick = hold_realign ? OP_INV_ALL : OP_INV;
    else                     pick = OP_NOP;

  assign wq_ready = take_write || take_mark;

  assign rq_ready = {4{!turn_open && !last_write}} & read_point & rq_valid;

  // Round robin. After a read, or while its beam is empty, the pointer moves
  // to the nearest beam whose head is valid or arrives in this cycle, so a
  // request that reaches its head finds the pointer there.
  logic [3:0] present;

  assign present = rq_valid | rq_arriving;

  // The move is worked out on the one-hot pointer and its copies, so that
  // no encode or rotate lies before their registers. The neighbours are
  // indexed by (b + k) % 4 on int. A cast such as 2'(b - 1) keeps the sign
  // of int, so synthesis reads 2'b11 as -1 and the bit as out of range,
  // while Verilator reads it as bit 3.
  logic [3:0] next_point;

  always_comb
    for (int b = 0; b < 4; b++)
      next_point[b] = (present[b] && (read_point[(b + 3) % 4] ||
                                      (read_point[(b + 2) % 4] && !present[(b + 3) % 4]) ||
                                      (read_point[(b + 1) % 4] && !present[(b + 3) % 4] && !present[(b + 2) % 4]))) ||
                      (read_point[b] && !present[(b + 1) % 4] && !present[(b + 2) % 4] && !present[(b + 3) % 4]);

  // WRITE TURN
  // The turn opens one cycle after write-side work is seen waiting with no
  // read head valid, or after it has waited through READ_TURN reads. It keeps
  // WRITE_TURN write-side ops while reads wait and any number while none
  // does, so writes get at least WRITE_TURN of every READ_TURN + WRITE_TURN + 3
  // cycles at any read load. The open decision is registered to keep the
  // read heads off the pop, and the cycle it costs is usually the gap that a
  // W needs after a read anyway.
  assign turn_close = read_waiting && (turn_spent || (turn_last && turn_op) || !write_waiting);

  logic turn_open_next;

  assign turn_open_next = turn_open ? !turn_close : write_waiting && (!read_waiting || read_due);

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      last_read  <= 1'b0;
      last_write <= 1'b0;
      turn_open  <= 1'b0;
      turn_left  <= '0;
      turn_spent <= 1'b1;
      turn_last  <= 1'b0;
      read_count <= '0;
      read_due   <= 1'b0;
      read_point <= 4'b0001;
    end else begin
      last_read  <= take_read;
      last_write <= take_write;

      if (take_read || !read_here)
        read_point <= next_point;

      turn_open <= turn_open_next;

      if (!turn_open) begin
        turn_left  <= 4'(WRITE_TURN);
        turn_spent <= 1'b0;
        turn_last  <= 1'b0;
      end else begin
        if (turn_op && !turn_spent) begin
          turn_left  <= turn_left - 1'b1;
          turn_spent <= turn_last;
          turn_last  <= turn_left == 4'd2;
        end
      end

      // A read is counted on the edge after it is taken, which keeps the
      // read grant off the counter. The due flag is therefore raised one
      // read early, so that no more than READ_TURN + 1 reads pass.
      if (turn_open) begin
        read_count <= '0;
        read_due   <= 1'b0;
      end else if (last_read && write_waiting && !read_due) begin
        read_count <= read_count + 1'b1;
        read_due   <= read_count == 5'(READ_TURN - 2);
      end
    end

  // S1 LOOK-UP
  logic        s1_read, s1_write, s1_mark, s1_inv, s1_all;
  logic [1:0]  s1_beam;
  slot_t       s1_slot;
  logic [12:0] s1_word;
  logic [5:0]  s1_place, s1_hold_place;
  slot_t       s1_hold_low;
  logic [20:0] s1_hold_next_high;
  logic        s1_new_run;

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s1_read  <= 1'b0;
      s1_write <= 1'b0;
      s1_mark  <= 1'b0;
      s1_inv   <= 1'b0;
      s1_all   <= 1'b0;
    end else begin
      s1_read  <= take_read;
      s1_write <= take_write;
      s1_mark  <= take_mark;
      s1_inv   <= take_slot_word && !hold_realign;
      s1_all   <= take_slot_word && hold_realign;
    end

  // Field select copies. read_free and read_point are repeated in registers
  // of their own for each group of S1 fields, and the place goes to a
  // register for each of its users (the two slot_high arrays, valid,
  // pending and the comparisons), because each of those nets had some 40
  // loads.
  logic [2:0]      select_free;          // read_free, for the place, slot[23:6] and word
  logic [2:0][3:0] select_point;         // read_point, for the same groups
  logic [5:0]      s1_low_place, s1_top_place;
  logic [2:0]      s1_valid_place, s1_pending_place;

  // Each copy is a register of its own, with keep, because synthesis
  // merges equal bits of one register and equal registers without keep.
  for (genvar group = 0; group < 3; group++) begin : field_select
    logic       free;
    logic [3:0] point;

    (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
      if (rst_sram) begin
        free  <= 1'b0;
        point <= 4'b0001;
      end else begin
        free <= turn_open_next || take_write;
        if (take_read || !read_here)
          point <= next_point;
      end

    assign select_free[group]  = free;
    assign select_point[group] = point;
  end

  // the read heads are selected by AND and OR, one level less than a mux tree
  logic [5:0]  select_place, read_place;
  logic [17:0] read_high;
  logic [12:0] read_word;

  always_comb begin
    read_place = '0;
    read_high  = '0;
    read_word  = '0;
    for (int b = 0; b < 4; b++) begin
      read_place |= rq_slot[b][5:0] & {6{select_point[0][b]}};
      read_high  |= rq_slot[b][23:6] & {18{select_point[1][b]}};
      read_word  |= rq_word[b] & {13{select_point[2][b]}};
    end
  end

  assign select_place = select_free[0] ? wq_slot[5:0] : read_place;

  // the beam number is encoded from a pointer copy after the register
  logic [1:0] read_beam;

  assign read_beam = {select_point[0][3] || select_point[0][2], select_point[0][3] || select_point[0][1]};

  (* keep *) always_ff @(posedge clk_sram) s1_low_place     <= select_place;
  (* keep *) always_ff @(posedge clk_sram) s1_top_place     <= select_place;
  (* keep *) always_ff @(posedge clk_sram) s1_valid_place   <= select_place[2:0];
  (* keep *) always_ff @(posedge clk_sram) s1_pending_place <= select_place[2:0];

  (* keep *) always_ff @(posedge clk_sram) begin
    s1_beam       <= select_free[0] ? wq_beam : read_beam;
    s1_slot[5:0]  <= select_place;
    s1_slot[23:6] <= select_free[1] ? wq_slot[23:6] : read_high;
    s1_word       <= select_free[2] ? wq_word : read_word;
    s1_hold_place <= hold_place;
    s1_hold_low   <= hold_low;
    s1_hold_next_high <= hold_next_high;
    s1_new_run    <= wq_new_run;
  end

  // An INV takes its place from the slot word at S2, and t moves when the
  // INV or INV_ALL is at S1, so no wide register waits for the S0 decision.
  // The ops ahead of it have left S1 and the ops behind it reach S1 later, so
  // each sees the same t as at S0.
  assign s1_place = s1_slot[5:0];

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram)               t_known <= 1'b0;
    else if (s1_inv || s1_all)  t_known <= 1'b1;

  always_ff @(posedge clk_sram)
    if (s1_inv || s1_all) begin
      t_low       <= s1_hold_low;
      t_next_high <= s1_hold_next_high;
    end

  // The tables change at the end of S4, so the three ops ahead of S1 have not
  // yet written what S1 reads. S1 compares its place and slot with theirs, and
  // S2 and S3 apply their changes in order.
  logic        s2_read, s2_write, s2_mark, s2_inv, s2_all, s2_t_known;
  logic [1:0]  s2_beam;
  logic [17:0] s2_high;
  logic [12:0] s2_word;
  logic [5:0]  s2_place;
  logic [8:0]  s2_frame;
  logic        s2_new_run;
  logic [2:0]  s2_low_distance;        // (slot - (t - 3))[2:0]
  logic        s2_borrow;              // slot[2:0] below t_low[2:0]
  logic [1:0][2:0] s2_high_part;       // slot[23:3] in three parts of seven, against t_low and t_low + 8
  logic [17:0] s2_high_read;
  logic [7:0]  s2_valid_group, s2_pending_group;   // the place's bit of each group of eight
  logic [7:0]  s2_group;                 // the place's group, one-hot
  logic [2:0]  s2_same_place;            // against the ops at S2, S3, S4
  logic        s2_claim_at5, s2_drop_at5;   // the op at S4, to be at S5, claims or drops this place
  logic [2:0][2:0] s2_same_part;         // slot[23:6] in three parts of six, against the same ops

  logic [5:0]  s3_place, s4_place;
  logic [17:0] s3_high, s4_high;
  logic        s4_claim, s4_drop, s4_all;
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s2_read     <= 1'b0;
      s2_write    <= 1'b0;
      s2_mark     <= 1'b0;
      s2_inv      <= 1'b0;
      s2_all      <= 1'b0;
      s2_t_known  <= 1'b0;
    end else begin
      s2_read     <= s1_read;
      s2_write    <= s1_write;
      s2_mark     <= s1_mark;
      s2_inv      <= s1_inv;
      s2_all      <= s1_all;
      s2_t_known  <= t_known;
    end

  always_ff @(posedge clk_sram) begin
    s2_beam          <= s1_beam;
    s2_high          <= s1_slot[23:6];
    s2_word          <= s1_word;
    s2_place         <= s1_inv ? s1_hold_place : s1_place;
    s2_frame         <= s1_mark ? s1_word[8:0] : s1_word[12:4];
    s2_new_run       <= s1_new_run;
    s2_low_distance  <= s1_slot[2:0] - t_low[2:0];
    s2_borrow        <= s1_slot[2:0] < t_low[2:0];
    for (int k = 0; k < 3; k++) begin
      s2_high_part[0][k] <= s1_slot[7*k+3 +: 7] == t_low[7*k+3 +: 7];
      s2_high_part[1][k] <= s1_slot[7*k+3 +: 7] == t_next_high[7*k +: 7];
    end
    s2_high_read     <= {slot_high_top[s1_top_place], slot_high_low[s1_low_place]};
    s2_group         <= 8'd1 << s1_place[5:3];
    for (int g = 0; g < 8; g++) begin
      s2_valid_group[g]   <= valid[{3'(g), s1_valid_place}];
      s2_pending_group[g] <= pending[{3'(g), s1_pending_place}];
    end
    s2_same_place[0] <= s1_place == s2_place;
    s2_same_place[1] <= s1_place == s3_place;
    s2_same_place[2] <= s1_place == s4_place;
    s2_claim_at5     <= s4_claim && s1_place == s4_place;
    s2_drop_at5      <= (s4_drop && s1_place == s4_place) || s4_all;
    for (int k = 0; k < 3; k++) begin
      s2_same_part[0][k] <= s1_slot[6*k+6 +: 6] == s2_high[6*k +: 6];
      s2_same_part[1][k] <= s1_slot[6*k+6 +: 6] == s3_high[6*k +: 6];
      s2_same_part[2][k] <= s1_slot[6*k+6 +: 6] == s4_high[6*k +: 6];
    end
  end

  logic [1:0]  s3_beam;
  logic [12:0] s3_word;
  logic [8:0]  s3_frame;
  logic        s3_new_run, s3_in_window, s3_match, s3_same_near;
  logic        s3_forwarded, s3_forward_match, s3_read_match, s3_in_order;
  logic        s3_valid_seen, s3_pending_seen;
  logic [71:0] s3_data;

  // S2 COMPARE
  // The data word of a token leaves its backlog when the token is at S2.
  // The pop has a register of its own, placed by the backlog.
  logic data_take;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) data_take <= 1'b0;
    else          data_take <= s1_write || s1_mark;

  assign wd_ready = data_take;

  // slot_high is forwarded from the nearest in-window W ahead on the same
  // place, whether it claims or not: when it does not, the place already
  // holds its slot or reaches this op invalid.
  logic        s3_read, s3_write, s3_mark, s3_inv, s3_all, s3_w_window;
  logic        s4_w_window, s5_w_window;
  logic [2:0]  hit, same_high;
  logic        forward_match, seen_valid, seen_pending;

  // The slot is in the window when slot - (t - 3) is below 6. Its bits 23:3
  // are zero when slot[23:3] equals t_low[23:3], or (t_low + 8)[23:3] where
  // the low bits borrow, so no 24-bit subtraction lies before the test.
  logic in_window, high_near;

  assign high_near = s2_borrow ? &s2_high_part[1] : &s2_high_part[0];
  assign in_window = s2_t_known && high_near && s2_low_distance[2:1] != 2'b11;
  assign hit = s2_same_place & {s5_w_window, s4_w_window, s3_w_window};
  for (genvar k = 0; k < 3; k++) begin : high_parts
    assign same_high[k] = &s2_same_part[k];
  end
  assign forward_match = hit[0] ? same_high[0] : hit[1] ? same_high[1] : same_high[2];

  // In-order test of the next run word. The op now at S3 moves the run on
  // this edge, so the test takes the count as that op leaves it.
  logic [5:0] run_key;
  logic       key_zero, key_one, key_count, key_step, in_order_next;

  assign run_key   = {s2_beam, s2_word[3:0]};
  assign key_zero  = run_key == 6'd0;
  assign key_one   = run_key == 6'd1;
  assign key_count = run_key == run_count;
  assign key_step  = run_key == run_step[5:0];

  always_comb
    if (s2_new_run)       in_order_next = key_zero;
    else if (!s3_write)   in_order_next = key_count && !run_full;
    else if (s3_new_run)  in_order_next = key_one;
    else                  in_order_next = key_step && !run_last;

  // The 64-way read of valid and pending is split over S1 and S2. The op now
  // at S5 wrote last cycle, and its effect on this place was worked out at
  // S1 while it was at S4. The op at S4 writes in this cycle.
  always_comb begin
    seen_valid   = |(s2_valid_group & s2_group);
    seen_pending = |(s2_pending_group & s2_group);
    if (s2_claim_at5)                            seen_valid = 1'b1;
    if (s2_drop_at5)                             {seen_valid, seen_pending} = 2'b01;
    if (s4_claim && s2_same_place[1])           seen_valid = 1'b1;
    if ((s4_drop && s2_same_place[1]) || s4_all) {seen_valid, seen_pending} = 2'b01;
  end

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s3_read     <= 1'b0;
      s3_write    <= 1'b0;
      s3_mark     <= 1'b0;
      s3_inv      <= 1'b0;
      s3_all      <= 1'b0;
      s3_w_window <= 1'b0;
    end else begin
      s3_read     <= s2_read;
      s3_write    <= s2_write;
      s3_mark     <= s2_mark;
      s3_inv      <= s2_inv;
      s3_all      <= s2_all;
      s3_w_window <= s2_write && in_window;
    end

  always_ff @(posedge clk_sram) begin
    s3_beam         <= s2_beam;
    s3_high         <= s2_high;
    s3_word         <= s2_word;
    s3_place        <= s2_place;
    s3_frame        <= s2_frame;
    s3_new_run      <= s2_new_run;
    s3_in_window    <= in_window;
    s3_data         <= wd_data;
    s3_forwarded    <= |hit;
    s3_forward_match <= forward_match;
    s3_read_match   <= s2_high_read == s2_high;
    s3_in_order     <= in_order_next;
    s3_valid_seen   <= seen_valid;
    s3_pending_seen <= seen_pending;
    s3_same_near    <= s2_same_place[0];
  end

  // S3 DECIDE
  // The op ahead, now at S4, writes the tables in this cycle.
  logic place_valid, place_pending;

  always_comb begin
    place_valid   = s3_valid_seen;
    place_pending = s3_pending_seen;
    if (s4_claim && s3_same_near)           place_valid = 1'b1;
    if ((s4_drop && s3_same_near) || s4_all) {place_valid, place_pending} = 2'b01;
  end

  logic own, free, held_by_other;
  logic written, claim, evict, drop, set_bit;

  assign s3_match      = s3_forwarded ? s3_forward_match : s3_read_match;
  assign own           = place_valid && s3_match;
  assign free          = !place_valid && !place_pending;
  assign held_by_other = place_valid && !s3_match;

  assign written = s3_w_window && (own || free);
  assign claim   = s3_w_window && free;
  assign evict   = s3_w_window && held_by_other;
  assign drop    = s3_inv || evict;
  assign set_bit = s3_mark && own && s3_in_window && !s3_new_run && run_full && run_good;

  // the k-th word of a run carries {beam, word in frame} = k
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      run_good  <= 1'b0;
      run_count <= '0;
      run_step  <= 7'd1;
      run_last  <= 1'b0;
      run_full  <= 1'b0;
    end else if (s3_write) begin
      run_good  <= (s3_new_run || run_good) && written && s3_in_order;
      run_count <= s3_new_run ? 6'd1 : run_step[5:0];
      run_step  <= s3_new_run ? 7'd2 : (run_step == 7'd127 ? run_step : run_step + 1'b1);
      run_last  <= !s3_new_run && run_step == 7'd63;
      run_full  <= !s3_new_run && run_last;
    end else if (s3_all || (s3_inv && s3_place == run_place)) begin
      run_good  <= 1'b0;
    end

  // An invalidation of the run's place breaks the run. Without it a run that
  // pauses while its place is invalidated and cleared could claim the place
  // again and mark a frame whose first words went to the place's old use.
  always_ff @(posedge clk_sram)
    if (s3_write && s3_new_run)
      run_place <= s3_place;

  // S4 ISSUE AND TABLE WRITES
  logic        s4_access, s4_write, s4_read, s4_set_bit, s4_own;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        s4_mark;                  // for the testbench's latency count
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  s4_beam;
  logic [20:0] s4_addr;
  logic [71:0] s4_data;
  logic [14:0] s4_bit_addr;
  logic [63:0] s4_select;

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s4_access   <= 1'b0;
      s4_write    <= 1'b0;
      s4_read     <= 1'b0;
      s4_mark     <= 1'b0;
      s4_set_bit  <= 1'b0;
      s4_claim    <= 1'b0;
      s4_drop     <= 1'b0;
      s4_all      <= 1'b0;
      s4_w_window <= 1'b0;
      s5_w_window <= 1'b0;
    end else begin
      s4_access   <= written || s3_read;
      s4_write    <= written;
      s4_read     <= s3_read;
      s4_mark     <= s3_mark;
      s4_set_bit  <= set_bit;
      s4_claim    <= claim;
      s4_drop     <= drop;
      s4_all      <= s3_all;
      s4_w_window <= s3_w_window;
      s5_w_window <= s4_w_window;
    end

  always_ff @(posedge clk_sram) begin
    s4_beam     <= s3_beam;
    s4_own      <= own;
    s4_place    <= s3_place;
    s4_high     <= s3_high;
    s4_addr     <= {s3_beam, s3_place, s3_word};
    s4_data     <= s3_data;
    s4_bit_addr <= {s3_place, s3_frame};
    s4_select   <= 64'd1 << s3_place;
  end

  always_ff @(posedge clk_sram)
    if (s4_claim) begin
      slot_high_low[s4_place] <= s4_high[7:0];
      slot_high_top[s4_place] <= s4_high[17:8];
    end

  // TABLE WRITE COPIES
  // The decision bits at S4 and the engine's finish reach all 64 places of
  // valid and pending, so each group of 16 places takes copies of its own.
  logic [3:0] table_claim, table_drop, table_all, clear_finish;
  logic       clear_all;                 // s4_all, for the clear engine
  logic       clearing_next, clear_last_next;

  for (genvar group = 0; group < 4; group++) begin : table_group
    logic claim_copy, drop_copy, all_copy, finish_copy;

    (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
      if (rst_sram) begin
        claim_copy  <= 1'b0;
        drop_copy   <= 1'b0;
        all_copy    <= 1'b0;
        finish_copy <= 1'b0;
      end else begin
        claim_copy  <= claim;
        drop_copy   <= drop;
        all_copy    <= s3_all;
        finish_copy <= clearing_next && clear_last_next;
      end

    assign table_claim[group]  = claim_copy;
    assign table_drop[group]   = drop_copy;
    assign table_all[group]    = all_copy;
    assign clear_finish[group] = finish_copy;
  end

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) clear_all <= 1'b0;
    else          clear_all <= s3_all;

  // CLEAR ENGINE
  // The engine zeroes the bitmap of one pending place at a time through
  // port B. A place's pending bit drops with its last zero. The engine spends
  // one cycle reading a place's pending bit and one deciding on it, so the
  // 64-way read is split over two cycles. The place holds still through
  // both, so its successor is registered in the first and no adder follows
  // the decision.
  logic [5:0]  clear_place;
  logic [8:0]  clear_frame;
  logic        clearing, clear_last;
  logic        clear_looked;
  logic [7:0]  clear_group;              // pending of clear_place, in its group's bit only
  logic [5:0]  clear_place_plus;         // clear_place + 1, a cycle late
  logic [7:0]  clear_high;               // clear_place's group, one-hot
  logic [7:0]  clear_low;                // clear_place's bit in a group, one-hot
  logic [63:0] clear_select;             // clear_place one-hot, a cycle late

  logic [5:0]  clear_place_next, clear_start;
  logic [8:0]  clear_frame_next;
  logic        clear_looked_next, clear_step;
  logic [7:0]  clear_high_next, clear_low_next;

  assign clear_start = t_known ? t_low[5:0] : 6'd0;

  // The frame count is back at its start whenever the engine is not
  // clearing, so the decision on a place's pending bit sets only clearing or
  // moves clear_place, and no wide enable waits for the 8-way select.
  always_comb begin
    clear_place_next  = clear_place;
    clear_frame_next  = clear_frame;
    clearing_next     = clearing;
    clear_last_next   = clear_last;
    clear_looked_next = clear_looked;
    clear_step        = 1'b0;
    if (clear_all) begin
      clear_place_next  = clear_start;
      clear_frame_next  = '0;
      clearing_next     = 1'b0;
      clear_last_next   = FRAMES == 1;
      clear_looked_next = 1'b0;
    end else if (clearing) begin
      clear_frame_next = clear_frame + 1'b1;
      clear_last_next  = clear_frame == 9'(FRAMES - 2);
      if (clear_last) begin
        clearing_next    = 1'b0;
        clear_step       = 1'b1;
        clear_place_next = clear_place_plus;
        clear_frame_next = '0;
        clear_last_next  = FRAMES == 1;
      end
    end else if (!clear_looked) begin
      clear_looked_next = 1'b1;
    end else begin
      clear_looked_next = 1'b0;
      if (|clear_group) begin
        clearing_next    = 1'b1;
      end else begin
        clear_step       = 1'b1;
        clear_place_next = clear_place_plus;
      end
    end
  end

  // the place's one-hot parts move with it, without a decode of the sum
  always_comb
    if (clear_all) begin
      clear_high_next = 8'd1 << clear_start[5:3];
      clear_low_next  = 8'd1 << clear_start[2:0];
    end else begin
      clear_high_next = clear_step && clear_low[7] ? {clear_high[6:0], clear_high[7]} : clear_high;
      clear_low_next  = clear_step ? {clear_low[6:0], clear_low[7]} : clear_low;
    end

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      clear_place  <= '0;
      clear_frame  <= '0;
      clearing     <= 1'b0;
      clear_last   <= FRAMES == 1;
      clear_looked <= 1'b0;
    end else begin
      clear_place  <= clear_place_next;
      clear_frame  <= clear_frame_next;
      clearing     <= clearing_next;
      clear_last   <= clear_last_next;
      clear_looked <= clear_looked_next;
    end

  // The bitmap's port B and the place decode take copies of the engine's
  // place, because the block RAM and the 64 pending bits pull a single
  // register to opposite sides of the engine. The copies follow the place a
  // cycle late, so that no decision reaches them. The place holds still for
  // the two cycles before a clear, so port B has it when the clear starts.
  logic [5:0] clear_port_place, clear_decode_place;

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) clear_port_place <= '0;
    else          clear_port_place <= clear_place;

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) clear_decode_place <= '0;
    else          clear_decode_place <= clear_place;

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      clear_high <= 8'd1;
      clear_low  <= 8'd1;
    end else begin
      clear_high <= clear_high_next;
      clear_low  <= clear_low_next;
    end

  // clear_place holds still through a clear and the two cycles before it,
  // so its decode can lag two cycles behind it
  always_ff @(posedge clk_sram) begin
    clear_select     <= 64'd1 << clear_decode_place;
    clear_place_plus <= clear_place + 1'b1;
    for (int g = 0; g < 8; g++)
      clear_group[g] <= |(engine_pending[8*g +: 8] & clear_low) && clear_high[g];
  end

  // VALID AND PENDING
  // A set pending bit wins over the engine's clear in the same cycle. The
  // clear engine reads a copy of pending of its own, so that the 64 bits
  // that the look-up reads are not drawn towards the engine.
  logic [63:0] pending_next;

  always_comb
    for (int p = 0; p < 64; p++)
      if (table_all[p / 16] || (s4_select[p] && table_drop[p / 16]))
        pending_next[p] = 1'b1;
      else if (clear_finish[p / 16] && clear_select[p])
        pending_next[p] = 1'b0;
      else
        pending_next[p] = pending[p];

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) pending <= '1;
    else          pending <= pending_next;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      valid   <= '0;
    end else begin
      for (int p = 0; p < 64; p++)
        if (table_all[p / 16] || (s4_select[p] && table_drop[p / 16]))
          valid[p] <= 1'b0;
        else if (s4_select[p] && table_claim[p / 16])
          valid[p] <= 1'b1;
    end

  (* keep *) always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) engine_pending <= '1;
    else          engine_pending <= pending_next;

  assign cmd_valid = s4_access;
  assign cmd_write = s4_write;
  assign cmd_addr  = s4_addr;
  assign cmd_data  = s4_data;

  // BITMAP
  // Port A takes the marks and the read checks at S4, port B the clear
  // engine. Both address {place, frame} with the frame kept at nine bits.
  logic bitmap_read;                     // at S6

  queue_bitmap bitmap (
    .clk       (clk_sram),
    .a_address (s4_bit_addr),
    .a_write   (s4_set_bit),
    .a_read    (bitmap_read),
    .b_address ({clear_port_place, clear_frame}),
    .b_write   (clearing)
  );

  // S5 AND S6 TAG
  logic       s5_read, s5_own, s6_read, s6_own;
  logic [1:0] s5_beam, s6_beam;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s5_read <= 1'b0;
      s6_read <= 1'b0;
    end else begin
      s5_read <= s4_read;
      s6_read <= s5_read;
    end

  always_ff @(posedge clk_sram) begin
    s5_beam <= s4_beam;
    s5_own  <= s4_own;
    s6_beam <= s5_beam;
    s6_own  <= s5_own;
  end

  // RESPONSE PAIRING
  // Reads come back in issue order after the controller's fixed delay, so
  // an in-order list of {beam, ok} pushed at S6 pairs with each word.
  logic [2:0] tag_store [16];
  logic [3:0] tag_head, tag_tail;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (s6_read)
        tag_tail <= tag_tail + 1'b1;
      if (rsp_valid)
        tag_head <= tag_head + 1'b1;
    end

  always_ff @(posedge clk_sram)
    if (s6_read)
      tag_store[tag_tail] <= {s6_beam, s6_own && bitmap_read};

  assign resp_valid = rsp_valid;
  assign resp_beam  = tag_store[tag_head][2:1];
  assign resp_ok    = tag_store[tag_head][0];
  assign resp_data  = rsp_data;

endmodule

// Frame bitmap of one link, 32,768 x 1 in two DP16KD, port A read through its output register.

module queue_bitmap (
  input  logic        clk,
  input  logic [14:0] a_address,
  input  logic        a_write,          // writes a one
  output logic        a_read,           // two edges after a_address
  input  logic [14:0] b_address,
  input  logic        b_write           // writes a zero
);

  logic [1:0] half_out;
  logic       half_seen, half_used;

  always_ff @(posedge clk) begin
    half_seen <= a_address[14];
    half_used <= half_seen;
  end

  assign a_read = half_out[half_used];

`ifdef SYNTHESIS
  for (genvar half = 0; half < 2; half++) begin : ebr
    DP16KD #(
      .DATA_WIDTH_A(1), .DATA_WIDTH_B(1), .REGMODE_A("OUTREG"), .REGMODE_B("NOREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
    ) memory (
        .CLKA(clk), .WEA(a_write && a_address[14] == 1'(half)), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .CLKB(clk), .WEB(b_write && b_address[14] == 1'(half)), .CEB(1'b1), .OCEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADA0(a_address[0]), .ADB0(b_address[0]),
        .ADA1(a_address[1]), .ADB1(b_address[1]),
        .ADA2(a_address[2]), .ADB2(b_address[2]),
        .ADA3(a_address[3]), .ADB3(b_address[3]),
        .ADA4(a_address[4]), .ADB4(b_address[4]),
        .ADA5(a_address[5]), .ADB5(b_address[5]),
        .ADA6(a_address[6]), .ADB6(b_address[6]),
        .ADA7(a_address[7]), .ADB7(b_address[7]),
        .ADA8(a_address[8]), .ADB8(b_address[8]),
        .ADA9(a_address[9]), .ADB9(b_address[9]),
        .ADA10(a_address[10]), .ADB10(b_address[10]),
        .ADA11(a_address[11]), .ADB11(b_address[11]),
        .ADA12(a_address[12]), .ADB12(b_address[12]),
        .ADA13(a_address[13]), .ADB13(b_address[13]),
        .DIA0(1'b1), .DIB0(1'b0),
        .DIA1(1'b0), .DIB1(1'b0),
        .DIA2(1'b0), .DIB2(1'b0),
        .DIA3(1'b0), .DIB3(1'b0),
        .DIA4(1'b0), .DIB4(1'b0),
        .DIA5(1'b0), .DIB5(1'b0),
        .DIA6(1'b0), .DIB6(1'b0),
        .DIA7(1'b0), .DIB7(1'b0),
        .DIA8(1'b0), .DIB8(1'b0),
        .DIA9(1'b0), .DIB9(1'b0),
        .DIA10(1'b0), .DIB10(1'b0),
        .DIA11(1'b0), .DIB11(1'b0),
        .DIA12(1'b0), .DIB12(1'b0),
        .DIA13(1'b0), .DIB13(1'b0),
        .DIA14(1'b0), .DIB14(1'b0),
        .DIA15(1'b0), .DIB15(1'b0),
        .DIA16(1'b0), .DIB16(1'b0),
        .DIA17(1'b0), .DIB17(1'b0),
        .DOA0(half_out[half])
    );
  end
`else
  (* no_rw_check *) logic storage [32768];
  logic array_out;

  always_ff @(posedge clk) begin
    if (a_write)
      storage[a_address] <= 1'b1;
    array_out <= storage[a_address];
  end

  always_ff @(posedge clk)
    if (b_write)
      storage[b_address] <= 1'b0;

  // the output register of the half that was read
  always_ff @(posedge clk) begin
    half_out[0] <= array_out;
    half_out[1] <= array_out;
  end
`endif

endmodule
