// Known-answer test of the link CRC, 32 bits a cycle.
`timescale 1ps/1ps

module tb_crc32;

  // CRC-32 of the stated definition over each word list, computed bit by bit
  // outside this testbench
  localparam logic [31:0] EXPECT_RANDOM = 32'hAE37_11EE;   // 37 words below
  localparam logic [31:0] EXPECT_ZERO   = 32'h552D_22C8;   // one zero word
  localparam logic [31:0] EXPECT_ONES   = 32'hA79C_3203;   // one all-ones word

  logic        clk = 0;
  logic        clear = 0, enable = 0;
  logic [31:0] data = '0, crc;
  int          errors = 0;

  always #4000 clk = ~clk;

  crc32 #(.WIDTH(32)) dut (.clk, .clear, .enable, .data, .crc);

  task automatic run(logic [127:0] words [$], logic [31:0] expect_crc, string name);
    for (int w = 0; w < words.size(); w++)
      for (int c = 0; c < 4; c++) begin
        @(negedge clk);
        enable = 1;
        clear  = w == 0 && c == 0;
        data   = words[w][127 - 32*c -: 32];
      end
    @(negedge clk);
    enable = 0;
    clear  = 0;
    repeat (2) @(negedge clk);
    if (crc !== expect_crc) begin
      errors++;
      $display("%s: CRC %h, expected %h", name, crc, expect_crc);
    end
  endtask

  initial begin
    logic [127:0] words [$];
    longint unsigned x = 64'h0123_4567_89AB_CDEF;
    for (int k = 0; k < 37; k++) begin
      longint unsigned y;
      x = x * 64'd6364136223846793005 + 64'd1442695040888963407;
      y = x * 64'd6364136223846793005 + 64'd1442695040888963407;
      words.push_back({x, y});
      x = y;
    end
    if ($test$plusargs("bad_expectation")) run(words, EXPECT_RANDOM ^ 32'h1, "planted");
    run(words, EXPECT_RANDOM, "random frame");
    words = {128'b0};
    run(words, EXPECT_ZERO, "zero word");
    words = {{128{1'b1}}};
    run(words, EXPECT_ONES, "ones word");
    $display("tb_crc32: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
