// Frame run broken by a realignment while its write tokens are held.
`timescale 1ps/1ps

module tb_queue_run_break;
  import narni_pkg::*;

  localparam int  SLOT_SAMPLES = 480;
  localparam time DP_PERIOD    = 10851;
  localparam time SRAM_PERIOD  = 6510;
  localparam time PHASE        = 3662;
  localparam int  HOLD_CYCLES  = 1000;     // clk_dp cycles between word 0 and word 1
  localparam int  REALIGN_AT   = 50;       // clk_dp cycles after word 0
  localparam int  SETTLE       = 400;
  localparam int  RESPONSE_LIMIT = 3 * READ_DELAY;

  // CLOCKS
  logic clk_dp = 1'b0, clk_sram = 1'b0;
  logic [1:0] clk_sram_fwd = 2'b00;
  logic rst_dp = 1'b0, rst_sram = 1'b0;

  initial forever #(DP_PERIOD / 2) clk_dp = !clk_dp;
  initial begin
    #(SRAM_PERIOD / 4);
    forever #(SRAM_PERIOD / 2) clk_sram = !clk_sram;
  end
  initial begin
    #(SRAM_PERIOD / 4 + PHASE);
    forever #(SRAM_PERIOD / 2) clk_sram_fwd = ~clk_sram_fwd;
  end

  // DUT
  logic [1:0]              wr_valid, wr_ready, wr_mark;
  logic [1:0][1:0]         wr_beam;
  slot_t [1:0]             wr_slot;
  logic [1:0][12:0]        wr_word;
  logic [1:0][71:0]        wr_data;
  logic [7:0]              rd_req_valid, rd_req_ready, rd_rsp_valid, rd_rsp_ok;
  slot_t [7:0]             rd_req_slot;
  logic [7:0][12:0]        rd_req_word;
  logic [7:0][71:0]        rd_rsp_data;
  slot_t                   local_slot;
  logic                    slot_boundary, realign, sram_ready;
  logic [8:0]              sram_ready_copy;
  logic                    sa_clk, sa_ce_n, sa_we_n, sb_clk, sb_ce_n, sb_we_n;
  logic [20:0]             sa_addr, sb_addr;
  wire  [71:0]             sa_dq, sb_dq;
  logic [71:0]             a_drivers, b_drivers;

  slot_queue #(.SLOT_SAMPLES(SLOT_SAMPLES)) dut (.*);

  zbt_sram part_a (.sram_clk(sa_clk), .sram_addr(sa_addr), .sram_ce_n(sa_ce_n),
                   .sram_we_n(sa_we_n), .sram_dq(sa_dq), .fpga_driving(|a_drivers));
  zbt_sram part_b (.sram_clk(sb_clk), .sram_addr(sb_addr), .sram_ce_n(sb_ce_n),
                   .sram_we_n(sb_we_n), .sram_dq(sb_dq), .fpga_driving(|b_drivers));

  for (genvar i = 0; i < 72; i++) begin : probe
    assign a_drivers[i] = dut.bank[0].pins_a.controller.pins.dq_pin[i].buffer.driving;
    assign b_drivers[i] = dut.bank[1].pins_b.controller.pins.dq_pin[i].buffer.driving;
  end

  localparam slot_t SLOT = 24'h00_0105;   // local time stands still, so no boundary moves t

  int errors = 0;

  function automatic logic [71:0] pattern(int beam, int word);
    return {8'(beam), SLOT, 13'(word), 3'b101, SLOT ^ 24'h5A5A5A};
  endfunction

  // WRITE TOKENS OF LINK 0
  // Token k of a frame is beam k / 16, word 16 x frame + k mod 16, and
  // token 64 is the mark.
  task automatic send_token(int frame, int k);
    wr_valid[0] <= 1'b1;
    wr_mark[0]  <= k == 64;
    wr_beam[0]  <= 2'(k / 16);
    wr_slot[0]  <= SLOT;
    wr_word[0]  <= k == 64 ? 13'(frame) : 13'(16 * frame + k % 16);
    wr_data[0]  <= pattern(k / 16, 16 * frame + k % 16);
    @(posedge clk_dp);
    while (!wr_ready[0]) @(posedge clk_dp);
    wr_valid[0] <= 1'b0;
  endtask

  task automatic send_tokens(int frame, int first, int last);
    for (int k = first; k <= last; k++) send_token(frame, k);
  endtask

  // READS OF ONE FRAME
  // Every beam of link 0 reads its 16 words of the frame, one request every
  // 9 cycles a beam, and each answer is checked as it comes back.
  int answers, answers_ok, wrong;

  task automatic read_frame(int frame, bit expect_ok);
    answers = 0;
    answers_ok = 0;
    wrong = 0;
    for (int j = 0; j < 16; j++) begin
      int waited;
      for (int b = 0; b < 4; b++) begin
        rd_req_valid[b] <= 1'b1;
        rd_req_slot[b]  <= SLOT;
        rd_req_word[b]  <= 13'(16 * frame + j);
      end
      @(posedge clk_dp);
      rd_req_valid <= '0;
      waited = 0;
      while (answers < 4 * (j + 1) && waited < RESPONSE_LIMIT) begin
        @(posedge clk_dp);
        waited++;
        for (int b = 0; b < 4; b++)
          if (rd_rsp_valid[b]) begin
            answers++;
            if (rd_rsp_ok[b]) answers_ok++;
            if (rd_rsp_ok[b] != expect_ok ||
                (rd_rsp_ok[b] && rd_rsp_data[b] !== pattern(b, 16 * frame + j))) begin
              if (wrong < 8)
                $display("frame %0d beam %0d word %0d: ok %0d, data %h", frame, b,
                         16 * frame + j, rd_rsp_ok[b], rd_rsp_data[b]);
              wrong++;
            end
          end
      end
      repeat (8) @(posedge clk_dp);
    end
    if (answers != 64 || wrong != 0) begin
      $display("FAIL frame %0d: %0d of 64 answers, %0d ok, %0d wrong, expected ok %0d",
               frame, answers, answers_ok, wrong, expect_ok);
      errors++;
    end else begin
      $display("frame %0d: 64 answers, %0d ok, as expected", frame, answers_ok);
    end
  endtask

  // The bit itself, read from the bank's bitmap array
  function automatic bit frame_bit(int frame);
    return dut.bank[0].manager.bitmap.storage[{6'(SLOT), 9'(frame)}];
  endfunction

  // SEQUENCE
  initial begin
    wr_valid = '0; wr_mark = '0; wr_beam = '0; wr_slot = '0; wr_word = '0; wr_data = '0;
    rd_req_valid = '0; rd_req_slot = '0; rd_req_word = '0;
    local_slot = SLOT;
    slot_boundary = 1'b0;
    realign = 1'b0;
    #1;
    rst_dp = 1'b1;
    rst_sram = 1'b1;
    repeat (20) @(posedge clk_dp);
    rst_sram <= 1'b0;
    rst_dp <= 1'b0;
    @(posedge sram_ready);
    repeat (1500) @(posedge clk_dp);       // the clear of every place after reset

    // frame 1 written without a pause reads back
    send_tokens(1, 0, 64);
    repeat (SETTLE) @(posedge clk_dp);
    if (!frame_bit(1)) begin
      $display("FAIL frame 1 bit clear after a whole run");
      errors++;
    end
    read_frame(1, 1'b1);

    // frame 2: word 0, a realignment during the hold, then the rest
    send_token(2, 0);
    repeat (REALIGN_AT) @(posedge clk_dp);
    realign <= 1'b1;
    @(posedge clk_dp);
    realign <= 1'b0;
    repeat (HOLD_CYCLES - REALIGN_AT - 1) @(posedge clk_dp);
    if (dut.bank[0].manager.pending[SLOT[5:0]]) begin
      $display("FAIL place %0d still pending at the end of the hold", SLOT[5:0]);
      errors++;
    end
    send_tokens(2, 1, 64);
    repeat (SETTLE) @(posedge clk_dp);
    if (frame_bit(2)) begin
      $display("FAIL frame 2 bit set by a run cut by the realignment");
      errors++;
    end
    read_frame(2, 1'b0);

    // frame 3, after the realignment, reads back again
    send_tokens(3, 0, 64);
    repeat (SETTLE) @(posedge clk_dp);
    read_frame(3, 1'b1);

    if (errors == 0) $display("PASS tb_queue_run_break");
    else             $display("FAIL tb_queue_run_break, %0d errors", errors);
    $finish;
  end

  initial begin
    #(1_000_000_000);
    $display("FAIL tb_queue_run_break: time-out");
    $finish;
  end

endmodule
