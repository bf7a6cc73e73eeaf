// One beam lane driven by a scripted evaluator and an in-order read port model.
`timescale 1ns/1ps

module tb_beam_lane
  import narni_pkg::*;
#(
  parameter int SLOT_SAMPLES = 480
);

  logic clk = 0, rst = 1;
  always #5.425 clk = ~clk;

  // DEVICE UNDER TEST
  logic        ev_valid = 0, ev_start = 0, ev_run = 0, ev_range_ok = 0;
  time_t       ev_time = '0, ev_read = '0;
  logic [15:0] ev_mu = '0;
  logic [11:0] ev_phase = '0;
  logic        sram_ready = 1, rd_req_ready = 1;
  logic        rd_req_valid, rd_rsp_valid = 0, rd_rsp_ok = 0;
  slot_t       rd_req_slot;
  logic [WORD_BITS-1:0] rd_req_word;
  logic [71:0] rd_rsp_data = '0;
  logic        out_valid, out_muted, read_late;
  time_t       out_time;
  sample_t     out_sample;

  beam_lane #(.SLOT_SAMPLES(SLOT_SAMPLES)) dut (
    .clk_dp(clk), .rst_dp(rst),
    .ev_valid, .ev_time, .ev_read, .ev_mu, .ev_phase, .ev_start, .ev_run, .ev_range_ok,
    .sram_ready, .rd_req_valid, .rd_req_slot, .rd_req_word, .rd_req_ready,
    .rd_rsp_valid, .rd_rsp_data, .rd_rsp_ok,
    .out_valid, .out_time, .out_sample, .out_muted, .read_late);

  // SAMPLE DATA
  function automatic logic [23:0] sample_data(int unsigned slot, int unsigned word, int unsigned position);
    int unsigned x;
    x = slot * 40503 + word * 3 + position;
    x = x * 32'd2654435761;
    x = x ^ (x >> 15);
    return {12'(((x >> 4) & 32'h7ff) - 1024), 12'(((x >> 17) & 32'h7ff) - 1024)};
  endfunction

  // SCENARIO
  typedef struct {
    int cycle, time_slot, time_index, read_slot, read_index, mu, phase, start, run, range_ok;
  } event_t;

  event_t      events [$];
  int          word_ok [logic [36:0]];
  int          word_latency [logic [36:0]];
  int          word_written [logic [36:0]];     // valid when taken from this cycle on, -1 never
  int          frame_written [logic [36:0]];    // +written: a read taken before this cycle is invalid
  int          low_first [$], low_last [$];
  int          refused_first [$], refused_last [$];
  int          reset_first = -1, reset_last = -1;
  int          default_latency = 20;
  bit          all_invalid;                     // words not listed answer invalid
  string       folder;

  initial begin
    int file, count, a, b, c, d, w;
    string written;
    event_t e;
    if (!$value$plusargs("folder=%s", folder)) $fatal(1, "no +folder");
    void'($value$plusargs("latency=%d", default_latency));
    all_invalid = $test$plusargs("invalid");
    void'($value$plusargs("reset_first=%d", reset_first));
    void'($value$plusargs("reset_last=%d", reset_last));

    file = $fopen({folder, "/events.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open events.txt");
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d\n", e.cycle, e.time_slot, e.time_index,
                      e.read_slot, e.read_index, e.mu, e.phase, e.start, e.run, e.range_ok);
      if (count == 10) events.push_back(e);
      else if (count > 0) $fatal(1, "bad line in events.txt");
    end
    $fclose(file);

    file = $fopen({folder, "/words.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open words.txt");
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d %d\n", a, b, c, d, w);
      if (count == 5) begin
        word_ok[{24'(a), 13'(b)}] = c;
        word_latency[{24'(a), 13'(b)}] = d;
        word_written[{24'(a), 13'(b)}] = w;
      end else if (count > 0) $fatal(1, "bad line in words.txt");
    end
    $fclose(file);

    if ($value$plusargs("written=%s", written)) begin
      file = $fopen(written, "r");
      if (file == 0) $fatal(1, "cannot open %s", written);
      while (!$feof(file)) begin
        count = $fscanf(file, "%d %d %d\n", a, b, c);
        if (count == 3) frame_written[{24'(a), 13'(b)}] = c;
        else if (count > 0) $fatal(1, "bad line in %s", written);
      end
      $fclose(file);
    end

    file = $fopen({folder, "/ready.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open ready.txt");
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d\n", a, b);
      if (count == 2) begin low_first.push_back(a); low_last.push_back(b); end
      else if (count > 0) $fatal(1, "bad line in ready.txt");
    end
    $fclose(file);

    file = $fopen({folder, "/refused.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open refused.txt");
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d\n", a, b);
      if (count == 2) begin refused_first.push_back(a); refused_last.push_back(b); end
      else if (count > 0) $fatal(1, "bad line in refused.txt");
    end
    $fclose(file);
  end

  function automatic bit ready_at(int at_cycle);
    foreach (low_first[i]) if (at_cycle >= low_first[i] && at_cycle <= low_last[i]) return 0;
    return 1;
  endfunction

  function automatic bit refused_at(int at_cycle);
    foreach (refused_first[i]) if (at_cycle >= refused_first[i] && at_cycle <= refused_last[i]) return 1;
    return 0;
  endfunction

  // CYCLE LOOP
  // Each edge records what the device showed in the cycle that ends there and
  // sets the inputs of the next cycle.
  typedef struct {
    int          ready;
    logic [36:0] key;
    bit          ok;
  } response_t;

  response_t   responses [$];
  bit          started = 0;
  int          cycle = 0, next_event = 0, last_response = 0;
  int          request_file, output_file, late_file;

  initial begin
    request_file = $fopen({folder, "/requests.txt"}, "w");
    output_file  = $fopen({folder, "/outputs.txt"}, "w");
    late_file    = $fopen({folder, "/late.txt"}, "w");
    repeat (5) @(posedge clk);
    rst <= 0;
    started <= 1;
  end

  // a datapath reset in mid-traffic; the read port model keeps its queue
  always @(posedge clk) begin
    automatic int now = cycle;
    if (started) begin
      rst <= (now + 1 >= reset_first && now + 1 <= reset_last);
      // only a request that the port takes is answered
      if (rd_req_valid) begin
        $fdisplay(request_file, "%0d %0d %0d", now, rd_req_slot, rd_req_word);
        if (rd_req_ready) begin
          automatic logic [36:0] key = {rd_req_slot, rd_req_word};
          automatic int latency = word_latency.exists(key) ? word_latency[key] : default_latency;
          automatic int ready = now + latency > last_response + 1 ? now + latency : last_response + 1;
          automatic bit ok = !word_ok.exists(key) ? !all_invalid :
                             word_ok[key] != 0 || (word_written[key] >= 0 && now >= word_written[key]);
          if (frame_written.exists(key) && now < frame_written[key]) ok = 0;
          responses.push_back('{ready: ready, key: key, ok: ok});
          last_response = ready;
        end
      end
      if (read_late) $fdisplay(late_file, "%0d", now);
      if (out_valid) begin
        $fdisplay(output_file, "%0d %0d %0d %06h %0d", now, out_time.slot, out_time.index,
                  out_sample, out_muted);
      end
      if (!ready_at(now)) begin
        responses.delete();
        last_response = now;
      end

      // inputs for the next cycle; the port refuses requests while its
      // crossing is held in reset and, in the refused cycles, while
      // sram_ready is already high
      sram_ready   <= ready_at(now + 1);
      rd_req_ready <= ready_at(now + 1) && !refused_at(now + 1);
      rd_rsp_valid <= 0;
      if (responses.size() != 0 && responses[0].ready == now + 1) begin
        automatic logic [36:0] key = responses[0].key;
        automatic bit          ok = responses[0].ok;
        automatic logic [71:0] data;
        for (int p = 0; p < 3; p++)
          data[24*p +: 24] = sample_data(key[36:13], key[12:0], p);
        void'(responses.pop_front());
        rd_rsp_valid <= 1;
        rd_rsp_data  <= data;
        rd_rsp_ok    <= ok;
      end
      ev_valid <= 0;
      if (next_event < events.size() && events[next_event].cycle == now + 1) begin
        automatic event_t e = events[next_event];
        ev_valid    <= 1;
        ev_time     <= '{slot: 24'(e.time_slot), index: 14'(e.time_index)};
        ev_read     <= '{slot: 24'(e.read_slot), index: 14'(e.read_index)};
        ev_mu       <= 16'(e.mu);
        ev_phase    <= 12'(e.phase);
        ev_start    <= e.start[0];
        ev_run      <= e.run[0];
        ev_range_ok <= e.range_ok[0];
        next_event++;
      end
      cycle <= now + 1;
      if (next_event == events.size() && now > events[events.size() - 1].cycle + 100) begin
        $fclose(request_file);
        $fclose(output_file);
        $fclose(late_file);
        $finish;
      end
    end
  end

endmodule
