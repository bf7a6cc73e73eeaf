// Place tables, scheduler and access pipeline of one link's SRAM bank.

module queue_manager
  import narni_pkg::*;
#(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic        clk_sram,
  input  logic        rst_sram,

  // WRITE FIFO HEAD
  input  logic        wq_valid,
  output logic        wq_ready,
  input  logic        wq_mark,
  input  logic [1:0]  wq_beam,
  input  slot_t       wq_slot,
  input  logic [12:0] wq_word,
  input  logic [71:0] wq_data,

  // READ FIFO HEADS
  input  logic [3:0]          rq_valid,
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
  localparam int AGE_LIMIT   = 40;
  localparam int BURST_WORDS = 8;

  typedef enum logic [2:0] {
    OP_NOP, OP_W, OP_M, OP_R, OP_INV, OP_INV_ALL
  } op_t;

  // TABLES
  logic [63:0]        valid, pending;
  (* ram_style = "distributed" *) logic [17:0] slot_high [64];
  (* no_rw_check *) logic bitmap [32768];
  slot_t              t;
  logic               t_known;

  logic        run_active, run_good;
  slot_t       run_slot;
  logic [8:0]  run_frame;
  logic [6:0]  run_count;

  // SLOT WORD HOLD
  // A word not yet taken is replaced by the newer slot and keeps its realign.
  logic  hold_valid, hold_realign, take_slot_word;
  slot_t hold_slot;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      hold_valid   <= 1'b0;
      hold_realign <= 1'b0;
    end else if (ts_valid) begin
      hold_valid   <= 1'b1;
      hold_realign <= ts_realign || (hold_realign && !take_slot_word);
    end else if (take_slot_word) begin
      hold_valid   <= 1'b0;
      hold_realign <= 1'b0;
    end

  always_ff @(posedge clk_sram)
    if (ts_valid)
      hold_slot <= ts_slot;

  // S0 SELECT
  logic       last_read, last_write;
  logic [5:0] age;
  logic [3:0] burst_left;
  logic       burst_active;          // burst_left is not zero
  logic [1:0] round_robin;
  logic       read_waiting, burst, head_is_mark;
  logic [1:0] read_beam;
  op_t        pick;

  // READ ARBITER
  // Round robin over the four beams into a two-word queue, so that S0 finds
  // one read head in registers.
  logic [1:0]  arbiter_beam;
  logic        arbiter_push, read_queue_ready;
  slot_t       read_slot;
  logic [12:0] read_word;

  always_comb begin
    arbiter_beam = round_robin;
    for (int i = 3; i >= 0; i--)
      if (rq_valid[2'(round_robin + 2'(i))])
        arbiter_beam = 2'(round_robin + 2'(i));
  end

  assign arbiter_push = |rq_valid && read_queue_ready;

  always_comb
    for (int b = 0; b < 4; b++)
      rq_ready[b] = arbiter_push && arbiter_beam == 2'(b);

  queue_skid #(.WIDTH(2 + SLOT_BITS + 13)) read_queue (
    .clk       (clk_sram),
    .rst       (rst_sram),
    .in_valid  (|rq_valid),
    .in_ready  (read_queue_ready),
    .in_data   ({arbiter_beam, rq_slot[arbiter_beam], rq_word[arbiter_beam]}),
    .out_valid (read_waiting),
    .out_ready (pick == OP_R),
    .out_data  ({read_beam, read_slot, read_word})
  );

  assign burst        = burst_active && wq_valid;
  assign head_is_mark = wq_valid && wq_mark;

  // A read never follows a write directly, nor a write a read: the idle
  // cycle is filled by a slot word or a mark when one waits.
  always_comb begin
    op_t gap;
    gap = hold_valid ? (hold_realign ? OP_INV_ALL : OP_INV)
        : head_is_mark ? OP_M : OP_NOP;

    if (burst)
      pick = wq_mark ? OP_M : last_read ? gap : OP_W;
    else if (read_waiting)
      pick = last_write ? gap : OP_R;
    else if (hold_valid)
      pick = hold_realign ? OP_INV_ALL : OP_INV;
    else if (wq_valid)
      pick = wq_mark ? OP_M : last_read ? OP_NOP : OP_W;
    else
      pick = OP_NOP;
  end

  assign take_slot_word = pick == OP_INV || pick == OP_INV_ALL;
  assign wq_ready       = pick == OP_W || pick == OP_M;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      last_read   <= 1'b0;
      last_write  <= 1'b0;
      age         <= '0;
      burst_left  <= '0;
      burst_active <= 1'b0;
      round_robin <= '0;
      t_known     <= 1'b0;
    end else begin
      last_read  <= pick == OP_R;
      last_write <= pick == OP_W;

      if (arbiter_push)
        round_robin <= arbiter_beam + 1'b1;

      if (!wq_valid || wq_ready)
        age <= '0;
      else if (age != 6'(AGE_LIMIT))
        age <= age + 1'b1;

      if (!wq_valid) begin
        burst_left   <= '0;
        burst_active <= 1'b0;
      end else if (!burst_active && age == 6'(AGE_LIMIT)) begin
        burst_left   <= 4'(BURST_WORDS);
        burst_active <= 1'b1;
      end else if (burst_active && wq_ready) begin
        burst_left   <= burst_left - 1'b1;
        burst_active <= burst_left != 4'd1;
      end

      if (take_slot_word)
        t_known <= 1'b1;
    end

  always_ff @(posedge clk_sram)
    if (take_slot_word)
      t <= hold_slot;

  // S1 LOOK-UP
  op_t         s1_op;
  logic [1:0]  s1_beam;
  slot_t       s1_slot;
  logic [12:0] s1_word;
  logic [71:0] s1_data;
  logic [5:0]  s1_place;
  logic [8:0]  s1_frame;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) s1_op <= OP_NOP;
    else          s1_op <= pick;

  always_ff @(posedge clk_sram) begin
    s1_data <= wq_data;
    case (pick)
      OP_R: begin
        s1_beam  <= read_beam;
        s1_slot  <= read_slot;
        s1_word  <= read_word;
        s1_place <= read_slot[5:0];
        s1_frame <= read_word[12:4];
      end
      OP_INV, OP_INV_ALL: begin
        s1_beam  <= wq_beam;
        s1_slot  <= hold_slot;
        s1_word  <= wq_word;
        s1_place <= hold_slot[5:0] + 6'd3;
        s1_frame <= wq_word[12:4];
      end
      default: begin
        s1_beam  <= wq_beam;
        s1_slot  <= wq_slot;
        s1_word  <= wq_word;
        s1_place <= wq_slot[5:0];
        s1_frame <= wq_mark ? wq_word[8:0] : wq_word[12:4];
      end
    endcase
  end

  // S1 FORWARDING
  // The tables change at S3, so S1 misses the changes of the two ops ahead.
  // slot_high takes them by forwarding. The op at S2 forwards its slot when
  // it is an in-window W, not only when it claims: when it does not claim,
  // the place is already owned by the same slot or reaches the next op
  // invalid, and the forward condition is made of registers only.
  logic        forward_near, forward_far;
  op_t         s2_op;
  logic [5:0]  s2_place, s3_place;
  slot_t       s2_slot;
  logic [17:0] s3_high;
  logic        s2_w_window, s3_claim;
  logic [8:0]  s2_frame;
  logic [5:0]  clear_place;
  logic [17:0] s1_high;
  logic        s1_in_window;
  slot_t       s1_distance;

  assign forward_near = s2_w_window && s2_place == s1_place;
  assign forward_far  = s3_claim && s3_place == s1_place;
  assign s1_high      = slot_high[s1_place];
  assign s1_distance  = s1_slot - t;
  assign s1_in_window = t_known && (s1_distance >= 24'hFF_FFFD || s1_distance <= 24'd2);

  // The run that the op at S2 leaves behind: a W makes its own slot and frame
  // the run, an M ends the run. S1 compares against it, so S2 finds the
  // comparisons in registers.
  logic       next_run_active;
  slot_t      next_run_slot;
  logic [8:0] next_run_frame;

  assign next_run_active = s2_op == OP_W ? 1'b1 : s2_op == OP_M ? 1'b0 : run_active;
  assign next_run_slot   = s2_op == OP_W ? s2_slot : run_slot;
  assign next_run_frame  = s2_op == OP_W ? s2_frame : run_frame;

  // S2 DECIDE
  logic [1:0]  s2_beam;
  logic [12:0] s2_word;
  logic [71:0] s2_data;
  logic        s2_in_window, s2_match, s2_new_run;
  logic        s2_same_near, s2_same_far, s2_same_clear;
  logic        s2_valid_read, s2_pending_read;
  logic [63:0] s2_select;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s2_op       <= OP_NOP;
      s2_w_window <= 1'b0;
    end else begin
      s2_op       <= s1_op;
      s2_w_window <= s1_op == OP_W && s1_in_window;
    end

  always_ff @(posedge clk_sram) begin
    s2_beam         <= s1_beam;
    s2_slot         <= s1_slot;
    s2_word         <= s1_word;
    s2_data         <= s1_data;
    s2_place        <= s1_place;
    s2_frame        <= s1_frame;
    s2_in_window    <= s1_in_window;
    s2_match        <= forward_near ? s2_slot[23:6] == s1_slot[23:6] :
                       forward_far  ? s3_high == s1_slot[23:6] : s1_high == s1_slot[23:6];
    s2_new_run      <= !next_run_active || next_run_slot != s1_slot || next_run_frame != s1_frame;
    s2_same_near    <= s2_place == s1_place;
    s2_same_far     <= s3_place == s1_place;
    s2_same_clear   <= clear_place == s1_place;
    s2_valid_read   <= valid[s1_place];
    s2_pending_read <= pending[s1_place];
    s2_select       <= 64'd1 << s1_place;
  end

  // valid and pending were read at S1. The op now at S3 has decided but not
  // yet written, and the op after it and the clear engine wrote as the read
  // was taken, so their changes are applied here, the older first. S2 then
  // sees every earlier change, as if it read the flip-flops itself.
  logic s3_all, s3_drop;
  logic s4_all, s4_claim, s4_drop, last_cleared;
  logic place_valid, place_pending;

  always_comb begin
    place_valid   = s2_valid_read;
    place_pending = s2_pending_read;
    if (last_cleared && s2_same_clear) place_pending = 1'b0;
    if (s4_claim && s2_same_far)       place_valid   = 1'b1;
    if (s4_drop && s2_same_far)        {place_valid, place_pending} = 2'b01;
    if (s4_all)                        {place_valid, place_pending} = 2'b01;
    if (s3_claim && s2_same_near)      place_valid   = 1'b1;
    if (s3_drop && s2_same_near)       {place_valid, place_pending} = 2'b01;
    if (s3_all)                        {place_valid, place_pending} = 2'b01;
  end

  logic own, free, held_by_other;
  logic written, claim, evict, drop, set_bit, new_run, in_order;

  assign own           = place_valid && s2_match;
  assign free          = !place_valid && !place_pending;
  assign held_by_other = place_valid && !s2_match;

  assign written = s2_w_window && (own || free);
  assign claim   = s2_w_window && free;
  assign evict   = s2_w_window && held_by_other;
  assign drop    = s2_op == OP_INV || evict;
  assign set_bit = s2_op == OP_M && own && s2_in_window && !s2_new_run &&
                   run_count == 7'd64 && run_good;

  // the k-th word of a run carries {beam, word in frame} = k
  assign new_run  = s2_new_run;
  assign in_order = {s2_beam, s2_word[3:0]} == (new_run ? 6'd0 : run_count[5:0]) &&
                    (new_run || run_count != 7'd64);

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      run_active <= 1'b0;
      run_good   <= 1'b0;
      run_count  <= '0;
    end else if (s2_op == OP_M) begin
      run_active <= 1'b0;
    end else if (s2_op == OP_W) begin
      run_active <= 1'b1;
      run_good   <= (new_run || run_good) && written && in_order;
      run_count  <= new_run ? 7'd1 : (run_count == 7'd127 ? run_count : run_count + 1'b1);
    end

  always_ff @(posedge clk_sram)
    if (s2_op == OP_W && new_run) begin
      run_slot  <= s2_slot;
      run_frame <= s2_frame;
    end

  // S3 ISSUE AND TABLE WRITES
  logic        s3_access, s3_write, s3_read, s3_set_bit, s3_own;
  logic [1:0]  s3_beam;
  logic [20:0] s3_addr;
  logic [71:0] s3_data;
  logic [14:0] s3_bit_addr;
  logic [63:0] s3_select;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s3_access  <= 1'b0;
      s3_write   <= 1'b0;
      s3_read    <= 1'b0;
      s3_set_bit <= 1'b0;
      s3_claim   <= 1'b0;
      s3_drop    <= 1'b0;
      s3_all     <= 1'b0;
      s4_claim   <= 1'b0;
      s4_drop    <= 1'b0;
      s4_all     <= 1'b1;
    end else begin
      s3_access  <= written || s2_op == OP_R;
      s3_write   <= written;
      s3_read    <= s2_op == OP_R;
      s3_set_bit <= set_bit;
      s3_claim   <= claim;
      s3_drop    <= drop;
      s3_all     <= s2_op == OP_INV_ALL;
      s4_claim   <= s3_claim;
      s4_drop    <= s3_drop;
      s4_all     <= s3_all;
    end

  always_ff @(posedge clk_sram) begin
    s3_beam     <= s2_beam;
    s3_own      <= own;
    s3_place    <= s2_place;
    s3_high     <= s2_slot[23:6];
    s3_addr     <= {s2_beam, s2_place, s2_word};
    s3_data     <= s2_data;
    s3_bit_addr <= {s2_place, s2_frame};
    s3_select   <= s2_select;
  end

  always_ff @(posedge clk_sram)
    if (s3_claim)
      slot_high[s3_place] <= s3_high;

  // CLEAR ENGINE
  // The engine zeroes the bitmap of one pending place at a time through
  // port B. A place's pending bit drops with its last zero.
  logic [8:0] clear_frame;
  logic       clearing, clear_write, clear_done, restart_clear;

  assign clear_write   = clearing;
  assign clear_done    = clearing && clear_frame == 9'(FRAMES - 1);
  assign restart_clear = s3_all;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      clear_place <= '0;
      clear_frame <= '0;
      clearing    <= 1'b0;
    end else if (restart_clear) begin
      clear_place <= t_known ? t[5:0] - 6'd3 : 6'd0;
      clear_frame <= '0;
      clearing    <= 1'b0;
    end else if (clearing) begin
      clear_frame <= clear_frame + 1'b1;
      if (clear_done) begin
        clearing    <= 1'b0;
        clear_place <= clear_place + 1'b1;
      end
    end else if (pending[clear_place]) begin
      clearing    <= 1'b1;
      clear_frame <= '0;
    end else begin
      clear_place <= clear_place + 1'b1;
    end

  // VALID AND PENDING
  // A set pending bit wins over the engine's clear in the same cycle.
  logic [63:0] clear_select;

  assign clear_select = clear_done ? 64'd1 << clear_place : 64'd0;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      valid   <= '0;
      pending <= '1;
    end else if (s3_all) begin
      valid   <= '0;
      pending <= '1;
    end else begin
      for (int p = 0; p < 64; p++) begin
        if (s3_select[p] && s3_drop)
          valid[p] <= 1'b0;
        else if (s3_select[p] && s3_claim)
          valid[p] <= 1'b1;
        if (s3_select[p] && s3_drop)
          pending[p] <= 1'b1;
        else if (clear_select[p])
          pending[p] <= 1'b0;
      end
    end

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) last_cleared <= 1'b0;
    else          last_cleared <= clear_done && !restart_clear;

  assign cmd_valid = s3_access;
  assign cmd_write = s3_write;
  assign cmd_addr  = s3_addr;
  assign cmd_data  = s3_data;

  // BITMAP
  // Port A takes the marks and the read checks at S3, port B the clear
  // engine. Both address {place, frame} with the frame kept at nine bits.
  logic bitmap_read, s5_bit;

  always_ff @(posedge clk_sram) begin
    if (s3_set_bit)
      bitmap[s3_bit_addr] <= 1'b1;
    bitmap_read <= bitmap[s3_bit_addr];
  end

  always_ff @(posedge clk_sram)
    if (clear_write)
      bitmap[{clear_place, clear_frame}] <= 1'b0;

  // S4 AND S5 TAG
  logic       s4_read, s4_own, s5_read, s5_own;
  logic [1:0] s4_beam, s5_beam;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      s4_read <= 1'b0;
      s5_read <= 1'b0;
    end else begin
      s4_read <= s3_read;
      s5_read <= s4_read;
    end

  always_ff @(posedge clk_sram) begin
    s4_beam <= s3_beam;
    s4_own  <= s3_own;
    s5_beam <= s4_beam;
    s5_own  <= s4_own;
    s5_bit  <= bitmap_read;
  end

  // RESPONSE PAIRING
  // Reads come back in issue order after the controller's fixed delay, so
  // an in-order list of {beam, ok} pushed at S5 pairs with each word.
  logic [2:0] tag_store [8];
  logic [2:0] tag_head, tag_tail;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (s5_read)
        tag_tail <= tag_tail + 1'b1;
      if (rsp_valid)
        tag_head <= tag_head + 1'b1;
    end

  always_ff @(posedge clk_sram)
    if (s5_read)
      tag_store[tag_tail] <= {s5_beam, s5_own && s5_bit};

  assign resp_valid = rsp_valid;
  assign resp_beam  = tag_store[tag_head][2:1];
  assign resp_ok    = tag_store[tag_head][0];
  assign resp_data  = rsp_data;

endmodule
