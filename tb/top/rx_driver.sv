// Inbound link driver: lanes and forwarded clock at bit level from the model's word list.
module rx_driver #(
  parameter int LINK = 0
) (
  output logic       clk,
  output logic [7:0] data
);
  timeunit 1fs;
  timeprecision 1fs;

  longint t0, word_fs;
  longint stop_word [$];
  longint stop_words [$];
  longint flip_word [$];
  int     flip_bit [$];
  longint words_sent = 0;

  task automatic wait_until(longint t);
    if (t > $time) #(t - $time);
  endtask

  function automatic bit clock_stopped(longint k);
    foreach (stop_word[i])
      if (k >= stop_word[i] && k < stop_word[i] + stop_words[i]) return 1'b1;
    return 1'b0;
  endfunction

  // EVENTS
  task automatic read_events();
    int     fd, count;
    longint k, argument;
    string  kind;
    fd = tb_pkg::open_input($sformatf("rx%0d_events.txt", LINK));
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%d %s %d\n", k, kind, argument);
      if (count <= 0) break;
      if (count != 3) $fatal(1, "rx%0d_events.txt: unreadable line after word %0d", LINK, k);
      if (kind == "clock_stop") begin
        stop_word.push_back(k);
        stop_words.push_back(argument);
      end else if (kind == "bit_flip") begin
        if (argument < 0 || argument > 127) $fatal(1, "rx%0d_events.txt: bit %0d", LINK, argument);
        flip_word.push_back(k);
        flip_bit.push_back(int'(argument));
      end else begin
        $fatal(1, "rx%0d_events.txt: unknown event %s", LINK, kind);
      end
    end
    $fclose(fd);
  endtask

  // BIT TIMELINE
  // Bit j of word k starts at t0 + (16k + j) * word / 16 and the clock edge
  // sits half a bit later, rising on even bits, so the data is centred.
  initial begin
    int          fd, count;
    logic [127:0] word;
    bit          stopped;
    clk = 1'b0;
    data = '0;
    tb_pkg::setup();
    t0 = tb_pkg::param($sformatf("rx%0d_t0_fs", LINK));
    word_fs = tb_pkg::param($sformatf("rx%0d_word_fs", LINK));
    read_events();
    fd = tb_pkg::open_input($sformatf("rx%0d_words.txt", LINK));
    for (longint k = 0; !$feof(fd); k++) begin
      count = $fscanf(fd, "%h\n", word);
      if (count <= 0) break;
      foreach (flip_word[i]) if (flip_word[i] == k) word[flip_bit[i]] = ~word[flip_bit[i]];
      stopped = clock_stopped(k);
      for (int j = 0; j < 16; j++) begin
        wait_until(t0 + ((16 * k + j) * word_fs) / 16);
        for (int lane = 0; lane < 8; lane++) data[lane] = word[16 * lane + 15 - j];
        wait_until(t0 + ((32 * k + 2 * j + 1) * word_fs) / 32);
        clk = stopped ? 1'b0 : (j % 2 == 0);
      end
      words_sent = k + 1;
    end
    $fclose(fd);
    clk = 1'b0;
  end

endmodule
