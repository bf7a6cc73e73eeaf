// Slot queue: staging crossings, queue managers and both SRAM banks.

module slot_queue
  import narni_pkg::*;
#(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic                          clk_dp,
  input  logic                          rst_dp,
  input  logic                          clk_sram,
  input  logic                          rst_sram,
  input  logic [1:0]                    clk_sram_fwd,   // bank A, bank B

  // WRITE TOKENS, one stream a link
  input  logic [LINKS-1:0]              wr_valid,
  output logic [LINKS-1:0]              wr_ready,
  input  logic [LINKS-1:0]              wr_mark,
  input  logic [LINKS-1:0][1:0]         wr_beam,
  input  slot_t [LINKS-1:0]             wr_slot,
  input  logic [LINKS-1:0][WORD_BITS-1:0] wr_word,
  input  logic [LINKS-1:0][71:0]        wr_data,

  // READ PORTS, one a beam
  input  logic [BEAMS-1:0]              rd_req_valid,
  output logic [BEAMS-1:0]              rd_req_ready,
  input  slot_t [BEAMS-1:0]             rd_req_slot,
  input  logic [BEAMS-1:0][WORD_BITS-1:0] rd_req_word,
  output logic [BEAMS-1:0]              rd_rsp_valid,
  output logic [BEAMS-1:0][71:0]        rd_rsp_data,
  output logic [BEAMS-1:0]              rd_rsp_ok,

  // OUTPUT TIME
  input  slot_t                         local_slot,
  input  logic                          slot_boundary,
  input  logic                          realign,
  output logic                          sram_ready,
  output logic [BEAMS:0]                sram_ready_copy,   // the same, one a lane and one for the evaluator

  // SRAM BANK A
  output logic                          sa_clk,
  output logic [20:0]                   sa_addr,
  output logic                          sa_ce_n,
  output logic                          sa_we_n,
  inout  wire  [71:0]                   sa_dq,

  // SRAM BANK B
  output logic                          sb_clk,
  output logic [20:0]                   sb_addr,
  output logic                          sb_ce_n,
  output logic                          sb_we_n,
  inout  wire  [71:0]                   sb_dq
);

  localparam int TOKEN_BITS   = 1 + 1 + 2 + SLOT_BITS + WORD_BITS;
  localparam int REQUEST_BITS = SLOT_BITS + WORD_BITS;

  // RESET COPIES
  // The manager, the write side, the data side, the read staging and the pin
  // controller of each bank and the slot-word crossing take copies of
  // rst_sram, released one edge after it, so that no one flip-flop drives
  // the 800 reset pins of both banks at opposite edges of the die.
  localparam int BANK_COPIES = 5;

  logic [BANK_COPIES*LINKS:0] sram_reset_copy;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) sram_reset_copy <= '1;
    else          sram_reset_copy <= '0;

  // The clk_dp side of each bank and the slot word and ready take copies of
  // rst_dp in the same way, because a single one reached the far bank's
  // crossing synchronizers from between the banks.
  logic [LINKS:0] dp_reset_copy;          // one a bank, the last for the slot word and the ready

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) dp_reset_copy <= '1;
    else        dp_reset_copy <= '0;

  logic dp_reset_shared;

  assign dp_reset_shared = dp_reset_copy[LINKS];

  // SRAM READY
  // A reset of either side holds the ready low. Its release takes one stage
  // more than the write side of a request crossing, so a lane normally finds
  // its crossing open, but only rd_req_ready says that a request was taken.
  logic       not_ready;
  logic [5:0] ready_chain;

  assign not_ready = dp_reset_shared || sram_reset_copy[BANK_COPIES*LINKS];

  always_ff @(posedge clk_dp or posedge not_ready)
    if (not_ready) ready_chain <= '0;
    else           ready_chain <= {ready_chain[4:0], 1'b1};

  assign sram_ready = ready_chain[5];

  // The last stage is repeated for each lane and the evaluator, which lie
  // across the die from one another, so each copy is placed with its user.
  // Kept one by one, since copies held in one vector merge into a single
  // flip-flop even with the process kept.
  for (genvar copy = 0; copy <= BEAMS; copy++) begin : g_ready_copy
    logic ready_copy;

    (* keep *) always_ff @(posedge clk_dp or posedge not_ready)
      if (not_ready) ready_copy <= 1'b0;
      else           ready_copy <= ready_chain[4];

    assign sram_ready_copy[copy] = ready_copy;
  end

  // SLOT WORD
  // Every boundary and realignment sends the new local slot. When the ready
  // returns after a reset of either side, the current slot goes with the
  // realign bit, so the manager invalidates every place before it trusts its
  // slot again. A word replaced before it was sent also takes the realign
  // bit, because the place of the boundary it skipped would stay valid.
  logic  word_pending, word_realign, word_after_reset, sram_ready_seen;
  logic  word_send, word_ready, word_arrived;
  slot_t word_slot;
  logic [SLOT_BITS:0] word_data, word_received;

  assign word_send = (word_pending || word_after_reset) && word_ready;
  assign word_data = word_after_reset ? {1'b1, local_slot} : {word_realign, word_slot};

  always_ff @(posedge clk_dp or posedge dp_reset_shared)
    if (dp_reset_shared) begin
      word_pending     <= 1'b0;
      word_realign     <= 1'b0;
      word_after_reset <= 1'b0;
      sram_ready_seen  <= 1'b0;
    end else begin
      sram_ready_seen <= sram_ready;
      if (word_send) begin
        word_pending     <= 1'b0;
        word_realign     <= 1'b0;
        word_after_reset <= 1'b0;
      end
      if (sram_ready && !sram_ready_seen)
        word_after_reset <= 1'b1;
      if (slot_boundary || realign) begin
        word_pending <= 1'b1;
        word_realign <= realign || (word_pending && !word_send);
      end
    end

  always_ff @(posedge clk_dp)
    if (slot_boundary || realign)
      word_slot <= local_slot;

  cdc_handshake #(.WIDTH(SLOT_BITS + 1)) slot_word_crossing (
    .src_clk   (clk_dp),
    .src_rst   (dp_reset_shared),
    .src_valid (word_pending || word_after_reset),
    .src_ready (word_ready),
    .src_data  (word_data),
    .dst_clk   (clk_sram),
    .dst_rst   (sram_reset_copy[BANK_COPIES*LINKS]),
    .dst_valid (word_arrived),
    .dst_data  (word_received)
  );

  // Each bank takes the slot word through a register of its own, kept apart
  // in synthesis. With one set, the managers' equal slot-word registers merge
  // and one bank reads them from across the die. The copies are declared in
  // the generate block, because copies held in one array merged even with
  // their process kept.
  for (genvar link = 0; link < LINKS; link++) begin : g_slot_copy
    logic               valid_copy;
    logic [SLOT_BITS:0] word_copy;

    (* keep *) always_ff @(posedge clk_sram or posedge sram_reset_copy[BANK_COPIES*LINKS])
      if (sram_reset_copy[BANK_COPIES*LINKS]) valid_copy <= 1'b0;
      else                                    valid_copy <= word_arrived;

    (* keep *) always_ff @(posedge clk_sram)
      word_copy <= word_received;
  end

  // BANKS
  for (genvar link = 0; link < LINKS; link++) begin : bank
    logic reset_manager, reset_write, reset_data, reset_read, reset_pins;
    logic reset_dp;

    assign {reset_pins, reset_read, reset_data, reset_write, reset_manager} =
      sram_reset_copy[BANK_COPIES*link +: BANK_COPIES];
    assign reset_dp = dp_reset_copy[link];

    // write staging
    logic        wq_valid, wq_ready, wq_mark, wq_new_run;
    logic [1:0]  wq_beam;
    slot_t       wq_slot;
    logic [12:0] wq_word;
    logic        wd_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        wd_valid;                  // checked in simulation only
    /* verilator lint_on UNUSEDSIGNAL */
    logic [71:0] wd_data;

    // RUN FLAG
    // A token continues the run when the token accepted before it was a word
    // of the same slot and frame. The flag is worked out here and travels
    // with the token, so the manager makes no wide comparison for its frame
    // run. Tokens flushed by a reset can leave a flag that claims a run the
    // manager never saw, which only costs that frame its bit.
    logic       previous_word, token_accept;
    slot_t      previous_slot;
    logic [8:0] previous_frame, token_frame;
    logic       token_new_run;

    assign token_frame   = wr_mark[link] ? wr_word[link][8:0] : wr_word[link][12:4];
    assign token_new_run = !(previous_word && previous_slot == wr_slot[link] &&
                             previous_frame == token_frame);
    assign token_accept  = wr_valid[link] && wr_ready[link];

    always_ff @(posedge clk_dp or posedge reset_dp)
      if (reset_dp)            previous_word <= 1'b0;
      else if (!sram_ready)  previous_word <= 1'b0;
      else if (token_accept) previous_word <= !wr_mark[link];

    always_ff @(posedge clk_dp)
      if (token_accept) begin
        previous_slot  <= wr_slot[link];
        previous_frame <= token_frame;
      end

    // The token and its data cross in two cells that are written together.
    // The data cell follows the token cell: each token carries the entry of
    // its data word, and the data is read and pushed into its backlog two
    // cycles after the token enters its own. The manager takes the data two
    // cycles after the token too, at S2, so the data backlog repeats the
    // token backlog two cycles late and never refuses a word. Neither side's
    // load or fill test waits for the other, and the only signals between
    // them are the token's push and entry, each into one register.
    localparam int ENTRY_BITS = 5;          // twice the token cell's depth

    logic                  token_space, data_space;
    logic                  token_crossed, data_crossed, token_ready, token_push;
    logic [TOKEN_BITS-1:0] crossed_token;
    logic [ENTRY_BITS-1:0] data_entry, crossed_entry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  head_mark;       // wq_mark is its registered copy
    logic                  data_flag;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [71:0]           crossed_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  data_ready;      // checked in simulation only
    /* verilator lint_on UNUSEDSIGNAL */

    assign wr_ready[link] = token_space && data_space;
    assign token_push     = token_crossed && token_ready;

    // An entry is written again 32 tokens later, and by then the token cell
    // (16 words and its head) has passed the old one on.
    always_ff @(posedge clk_dp or posedge reset_dp)
      if (reset_dp)            data_entry <= '0;
      else if (token_accept) data_entry <= data_entry + 1'b1;

    cdc_fifo #(.WIDTH(TOKEN_BITS + ENTRY_BITS), .DEPTH_LOG2(4), .STATUS_REGISTERED(1'b1)) write_crossing (
      .wr_clk   (clk_dp),
      .wr_rst   (reset_dp),
      .wr_valid (wr_valid[link] && data_space),
      .wr_ready (token_space),
      .wr_data  ({token_new_run, wr_mark[link], wr_beam[link], wr_slot[link], wr_word[link], data_entry}),
      .rd_clk   (clk_sram),
      .rd_rst   (reset_write),
      .rd_valid (token_crossed),
      .rd_ready (token_ready),
      .rd_data  ({crossed_token, crossed_entry})
    );

    // The data crossing is two cells of 36 bits, so that each entry register
    // addresses half of the LUT RAMs and their output selects.
    logic [1:0] part_space, part_crossed;

    for (genvar part = 0; part < 2; part++) begin : data_crossing
      cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(ENTRY_BITS), .FOLLOWER(1'b1)) half (
        .wr_clk   (clk_dp),
        .wr_rst   (reset_dp),
        .wr_valid (wr_valid[link] && token_space),
        .wr_ready (part_space[part]),
        .wr_data  (wr_data[link][36*part +: 36]),
        .wr_index (data_entry),
        .rd_clk   (clk_sram),
        .rd_rst   (reset_data),
        .rd_valid (part_crossed[part]),
        .rd_ready (token_push),
        .rd_index (crossed_entry),
        .rd_data  (crossed_data[36*part +: 36])
      );
    end

    assign data_space   = &part_space;
    assign data_crossed = &part_crossed;

    // the mark bit comes from its own flip-flop, for the scheduler
    queue_fifo #(.WIDTH(TOKEN_BITS), .DEPTH_LOG2(9), .FLAG(TOKEN_BITS - 2)) token_backlog (
      .clk       (clk_sram),
      .rst       (reset_write),
      .in_valid  (token_crossed),
      .in_ready  (token_ready),
      .in_data   (crossed_token),
      .out_valid (wq_valid),
      .out_ready (wq_ready),
      .out_data  ({wq_new_run, head_mark, wq_beam, wq_slot, wq_word}),
      .out_flag  (wq_mark)
    );

    queue_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) data_backlog (
      .clk       (clk_sram),
      .rst       (reset_data),
      .in_valid  (data_crossed),
      .in_ready  (data_ready),
      .in_data   (crossed_data),
      .out_valid (wd_valid),
      .out_ready (wd_ready),
      .out_data  (wd_data),
      .out_flag  (data_flag)
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk_sram or posedge reset_data)
      if (!reset_data) begin
        if (wd_ready && !wd_valid)
          $error("slot_queue: data word missing behind its token");
        if (data_crossed && !data_ready)
          $error("slot_queue: data backlog refused a word");
      end
`endif

    // read staging
    logic [3:0]         rq_valid, rq_ready, rq_arriving;
    slot_t [3:0]        rq_slot;
    logic [3:0][12:0]   rq_word;
    logic               resp_valid, resp_ok;
    logic [1:0]         resp_beam;
    logic [71:0]        resp_data;

    for (genvar beam = 0; beam < 4; beam++) begin : lane
      localparam int B = 4 * link + beam;
      logic answer_valid;

      // A request is taken only in a cycle with rd_req_ready, which is low
      // while either side of the crossing is in reset or the crossing is
      // full. The response side never fills, because clk_dp takes a
      // response every cycle. Every crossing here registers its pointer
      // tests, which costs a cycle each way and keeps them off the enables.
      /* verilator lint_off UNUSEDSIGNAL */
      logic answer_ready;
      /* verilator lint_on UNUSEDSIGNAL */

      logic                    request_valid, request_taken;
      logic [REQUEST_BITS-1:0] request;

      cdc_fifo #(.WIDTH(REQUEST_BITS), .DEPTH_LOG2(4), .STATUS_REGISTERED(1'b1)) request_crossing (
        .wr_clk   (clk_dp),
        .wr_rst   (reset_dp),
        .wr_valid (rd_req_valid[B]),
        .wr_ready (rd_req_ready[B]),
        .wr_data  ({rd_req_slot[B], rd_req_word[B]}),
        .rd_clk   (clk_sram),
        .rd_rst   (reset_read),
        .rd_valid (request_valid),
        .rd_ready (request_taken),
        .rd_data  (request)
      );

      assign rq_arriving[beam] = request_valid && request_taken;

      queue_skid #(.WIDTH(REQUEST_BITS)) request_head (
        .clk       (clk_sram),
        .rst       (reset_read),
        .in_valid  (request_valid),
        .in_ready  (request_taken),
        .in_data   (request),
        .out_valid (rq_valid[beam]),
        .out_ready (rq_ready[beam]),
        .out_data  ({rq_slot[beam], rq_word[beam]})
      );

      // one register between the bank's response and the four crossings
      logic [72:0] answer;

      always_ff @(posedge clk_sram or posedge reset_read)
        if (reset_read) answer_valid <= 1'b0;
        else          answer_valid <= resp_valid && resp_beam == 2'(beam);

      always_ff @(posedge clk_sram)
        answer <= {resp_ok, resp_data};

      cdc_fifo #(.WIDTH(73), .DEPTH_LOG2(4), .STATUS_REGISTERED(1'b1)) response_crossing (
        .wr_clk   (clk_sram),
        .wr_rst   (reset_read),
        .wr_valid (answer_valid),
        .wr_ready (answer_ready),
        .wr_data  (answer),
        .rd_clk   (clk_dp),
        .rd_rst   (reset_dp),
        .rd_valid (rd_rsp_valid[B]),
        .rd_ready (1'b1),
        .rd_data  ({rd_rsp_ok[B], rd_rsp_data[B]})
      );
    end

    // queue manager
    logic        cmd_valid, cmd_write, rsp_valid;
    logic [20:0] cmd_addr;
    logic [71:0] cmd_data, rsp_data;

    queue_manager #(.SLOT_SAMPLES(SLOT_SAMPLES)) manager (
      .clk_sram   (clk_sram),
      .rst_sram   (reset_manager),
      .wq_valid   (wq_valid),
      .wq_ready   (wq_ready),
      .wq_mark    (wq_mark),
      .wq_beam    (wq_beam),
      .wq_slot    (wq_slot),
      .wq_word    (wq_word),
      .wq_new_run (wq_new_run),
      .wd_data    (wd_data),
      .wd_ready   (wd_ready),
      .rq_valid   (rq_valid),
      .rq_arriving(rq_arriving),
      .rq_ready   (rq_ready),
      .rq_slot    (rq_slot),
      .rq_word    (rq_word),
      .ts_valid   (g_slot_copy[link].valid_copy),
      .ts_realign (g_slot_copy[link].word_copy[SLOT_BITS]),
      .ts_slot    (g_slot_copy[link].word_copy[SLOT_BITS-1:0]),
      .cmd_valid  (cmd_valid),
      .cmd_write  (cmd_write),
      .cmd_addr   (cmd_addr),
      .cmd_data   (cmd_data),
      .rsp_valid  (rsp_valid),
      .rsp_data   (rsp_data),
      .resp_valid (resp_valid),
      .resp_beam  (resp_beam),
      .resp_ok    (resp_ok),
      .resp_data  (resp_data)
    );

    // controller
    if (link == 0) begin : pins_a
      sram_ctrl controller (
        .clk_sram     (clk_sram),
        .clk_sram_fwd (clk_sram_fwd[0]),
        .rst_sram     (reset_pins),
        .cmd_valid    (cmd_valid),
        .cmd_write    (cmd_write),
        .cmd_addr     (cmd_addr),
        .cmd_data     (cmd_data),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data),
        .sram_clk     (sa_clk),
        .sram_addr    (sa_addr),
        .sram_ce_n    (sa_ce_n),
        .sram_we_n    (sa_we_n),
        .sram_dq      (sa_dq)
      );
    end else begin : pins_b
      sram_ctrl controller (
        .clk_sram     (clk_sram),
        .clk_sram_fwd (clk_sram_fwd[1]),
        .rst_sram     (reset_pins),
        .cmd_valid    (cmd_valid),
        .cmd_write    (cmd_write),
        .cmd_addr     (cmd_addr),
        .cmd_data     (cmd_data),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data),
        .sram_clk     (sb_clk),
        .sram_addr    (sb_addr),
        .sram_ce_n    (sb_ce_n),
        .sram_we_n    (sb_we_n),
        .sram_dq      (sb_dq)
      );
    end
  end

endmodule
