// Time-tag receiver and time base against generated marker streams.
`timescale 1ns / 1fs

module tb_time_base;

  import narni_pkg::*;

  localparam int    SLOT     = 480;
  localparam int    CYCLES   = 4 * SLOT;
  localparam real   BIT_NS   = 1000.0 / 491.52;
  localparam real   SLOT_NS  = CYCLES * 4 * BIT_NS;
  localparam real   HALF_NS  = 1000.0 / 368.64 / 2.0;
  localparam int    LAG      = 4;

  // CLOCKS
  // One 737.28 MHz tick train gives both clocks, so their ratio is exact.
  logic clk_tx = 0, clk_dp = 0;
  int   tick = 0;

  initial forever begin
    #(HALF_NS);
    tick++;
    if (tick % 3 == 0) clk_tx = ~clk_tx;
    if (tick % 4 == 0) clk_dp = ~clk_dp;
  end

  // DUT
  logic       rst_tx = 1, rst_dp = 1;
  logic [3:0] tt_bits = '0;
  logic [1:0] tt_offset = '0;
  logic [3:0] tt_agree = 4'd3;
  time_t      tx_time, dp_time;
  logic [1:0] tx_phase, dp_phase;
  logic       tx_rotate, tx_locked, tt_disagree, tt_realigned;
  logic       dp_boundary, locked, realign;

  time_base #(.SLOT_SAMPLES(SLOT)) dut (.*);

  // LINE MODEL
  typedef struct {
    real         at;          // rising edge, ns from cycle 0 of clk_tx
    logic [23:0] tag;
    real         width;
  } marker_t;

  marker_t markers[$];
  int      phase_sel = 0;     // 1: CLKDIVF started on the other edge-clock edge
  real     sample_skew = 0.3; // sampling instant inside a bit, in bits
  longint  tx_cycle = 0;

  function automatic logic line_at(real t);
    foreach (markers[m]) begin
      real d;
      d = t - markers[m].at;
      if (d >= 0.0 && d < 2900.0) begin
        if (d < markers[m].width) return 1'b1;
        if (d < 500.0) return 1'b0;
        return markers[m].tag[23 - int'($floor((d - 500.0) / 100.0))];
      end
    end
    return 1'b0;
  endfunction

  function automatic real bit_time(longint cycle, int j);
    return (4.0 * cycle + j + 2.0 * phase_sel + sample_skew) * BIT_NS;
  endfunction

  always @(posedge clk_tx) begin
    logic [3:0] next;
    tx_cycle <= tx_cycle + 1;
    for (int j = 0; j < 4; j++) next[3 - j] = line_at(bit_time(tx_cycle + 1, j));
    tt_bits <= next;
  end

  // first sample of a marker as (cycle, position)
  task automatic first_sample(input real at, output longint cycle, output int position);
    longint b;
    b = longint'($ceil(at / BIT_NS - 2.0 * phase_sel - sample_skew));
    if ((b + 2.0 * phase_sel + sample_skew) * BIT_NS < at) b++;
    cycle    = b / 4;
    position = int'(b % 4);
  endtask

  // MONITORS
  int     disagreements = 0, realigns_tx = 0, realigns_dp = 0;
  longint boundary_cycle[longint];      // TX cycle of (s, 0) phase 0, by slot
  int     boundary_rotate[longint];
  real    tx_boundary_ns[longint], dp_boundary_ns[longint];
  int     errors = 0;

  always @(posedge clk_tx) begin
    if (tt_disagree)  disagreements++;
    if (tt_realigned) realigns_tx++;
    if (tx_locked && tx_phase == 0 && tx_time.index == 0) begin
      boundary_cycle[tx_time.slot]  = tx_cycle;
      boundary_rotate[tx_time.slot] = tx_rotate;
      tx_boundary_ns[tx_time.slot]  = $realtime;
    end
  end

  // datapath: phase order, index steps and the boundary pulse
  logic [1:0] last_phase;
  time_t      last_time;
  logic       dp_seen = 0;

  always @(posedge clk_dp) begin
    if (realign) realigns_dp++;
    if (locked && dp_boundary) begin
      if (dp_time.index != 0 || dp_phase != 0) begin
        $display("ERROR dp_boundary at index %0d phase %0d", dp_time.index, dp_phase);
        errors++;
      end
      dp_boundary_ns[dp_time.slot] = $realtime;
    end
    if (locked && dp_seen && !realign) begin
      if (dp_phase != (last_phase == 2 ? 0 : last_phase + 1)) begin
        $display("ERROR dp phase %0d after %0d", dp_phase, last_phase);
        errors++;
      end
    end
    dp_seen    <= locked;
    last_phase <= dp_phase;
    last_time  <= dp_time;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // SCENARIO HELPERS
  real start_ns;

  task automatic clear_line();
    markers.delete();
  endtask

  // markers for slots first_slot .. first_slot + count - 1, edge of slot n at base + n slots
  task automatic add_markers(input real base, input logic [23:0] first_slot, input int count,
                             input real jitter = 0.0);
    for (int n = 0; n < count; n++) begin
      marker_t m;
      m.at    = base + n * SLOT_NS + (jitter > 0.0 ? ($urandom_range(0, 1000) / 1000.0 - 0.5) * jitter : 0.0);
      m.tag   = first_slot + 24'(n);
      m.width = 200.0;
      markers.push_back(m);
    end
  endtask

  task automatic run_ns(input real ns);
    #(ns);
  endtask

  task automatic reset_tx(input real hold_ns = 100.0);
    rst_tx = 1;
    #(hold_ns);
    @(posedge clk_tx) rst_tx = 0;
  endtask

  task automatic reset_both();
    rst_tx = 1; rst_dp = 1;
    #(100.0);
    @(posedge clk_dp) rst_dp = 0;
    @(posedge clk_tx) rst_tx = 0;
  endtask

  function automatic real marker_at(logic [23:0] slot);
    foreach (markers[m]) if (markers[m].tag == slot) return markers[m].at;
    return -1.0;
  endfunction

  // expected boundary of a slot from its marker and the offset
  task automatic expect_boundary(input logic [23:0] slot, input real nominal, input string what);
    longint c, want_cycle;
    int     k, position;
    first_sample(marker_at(slot), c, k);
    position   = k + tt_offset;
    want_cycle = c + LAG + (position >= 4 ? 1 : 0);
    check(boundary_cycle.exists(slot), $sformatf("%s: no boundary for slot %0h", what, slot));
    if (boundary_cycle.exists(slot)) begin
      check(boundary_cycle[slot] == want_cycle,
            $sformatf("%s: slot %0h boundary at cycle %0d, expected %0d", what, slot,
                      boundary_cycle[slot], want_cycle));
      check(boundary_rotate[slot] == ((position % 4) >= 2),
            $sformatf("%s: slot %0h rotate %0d", what, slot, boundary_rotate[slot]));
    end
  endtask

  // pin time of the output boundary in bits, less the nominal marker time
  function automatic longint pin_offset(logic [23:0] slot, real nominal);
    return 4 * boundary_cycle[slot] + 2 * boundary_rotate[slot] + 2 * phase_sel
           - longint'($floor(nominal / BIT_NS + 0.5));
  endfunction

  // TESTS
  initial begin
    int     seed;
    longint reference_offset;
    real    base;
    int     count_before;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // 1. Lock on the second marker, output timing and the datapath copy
    base = 20_000.0;
    add_markers(base, 24'h000100, 12);
    reset_both();
    run_ns(base + SLOT_NS + 3000.0 - $realtime);
    check(tx_locked, "not locked after two markers");
    run_ns(4 * SLOT_NS);
    check(locked, "datapath not locked");
    for (int n = 2; n < 6; n++) expect_boundary(24'h000100 + 24'(n), base + n * SLOT_NS, "lock");
    check(realigns_dp == 1, $sformatf("first lock gave %0d realign pulses", realigns_dp));
    check(realigns_tx == 0, "first lock flagged as a realignment");
    check(disagreements == 0, $sformatf("%0d disagreements on a clean line", disagreements));
    for (int n = 2; n < 6; n++) begin
      real lag;
      lag = dp_boundary_ns[24'h000100 + n] - tx_boundary_ns[24'h000100 + n];
      check(lag > 40.0 && lag < 63.0, $sformatf("datapath lags TX by %0.2f ns", lag));
    end
    // datapath reset alone: the copy reloads at the next TX boundary without a realignment
    count_before = realigns_dp;
    @(posedge clk_dp) rst_dp = 1;
    #(200.0);
    @(posedge clk_dp) rst_dp = 0;
    run_ns(2 * SLOT_NS);
    check(locked, "datapath copy not back after its own reset");
    check(realigns_dp == count_before, "a datapath reset alone gave a realign pulse");
    begin
      real lag;
      lag = dp_boundary_ns[24'h000106] - tx_boundary_ns[24'h000106];
      check(lag > 40.0 && lag < 63.0, $sformatf("after a datapath reset the copy lags by %0.2f ns", lag));
    end

    $display("lock: boundary of slot 0x000104 at TX cycle %0d, datapath %0.2f ns behind",
             boundary_cycle[24'h000104], dp_boundary_ns[24'h000104] - tx_boundary_ns[24'h000104]);

    // 2. Reset during a 0xC00000 tag: the 11 at its head must not pass for a marker
    clear_line();
    base = $realtime + 10_000.0;
    add_markers(base, 24'hC00000, 8);
    rst_tx = 1;
    run_ns(base + 500.0 - 30.0 - $realtime);      // release just before the tag's 11
    @(posedge clk_tx) rst_tx = 0;
    run_ns(base + 2 * SLOT_NS - 100.0 - $realtime);
    check(!tx_locked, "locked on one marker after a reset inside a tag");
    run_ns(base + 2 * SLOT_NS + 3500.0 - $realtime);
    check(tx_locked, "no lock after a reset inside a tag");
    run_ns(2 * SLOT_NS);
    expect_boundary(24'hC00003, base + 3 * SLOT_NS, "reset in tag");

    // 3. Bit error in the first tag, then in a later one
    clear_line();
    base = $realtime + 10_000.0;
    add_markers(base, 24'h123456, 10);
    markers[0].tag = markers[0].tag ^ 24'h000800;
    reset_tx();
    run_ns(base + SLOT_NS + 3000.0 - $realtime);
    check(!tx_locked, "locked on a corrupted first tag");
    run_ns(SLOT_NS);
    check(tx_locked, "no lock on the third marker");
    markers[5].tag = markers[5].tag ^ 24'h000001;
    count_before = disagreements;
    run_ns(5 * SLOT_NS);
    expect_boundary(24'h123456 + 24'd7, base + 7 * SLOT_NS, "tag error");
    check(disagreements - count_before == 1, $sformatf("later tag error counted %0d", disagreements - count_before));
    check(realigns_tx == 0, "a single tag error realigned the time base");

    // 4. Markers moved by one and two cycles and by 1 us, once each
    clear_line();
    base = $realtime + 10_000.0;
    add_markers(base, 24'h200000, 16);
    markers[4].at  += 4 * BIT_NS;
    markers[7].at  += 8 * BIT_NS;
    markers[10].at += 1000.0;
    reset_tx();
    count_before = disagreements;
    run_ns(base + 15 * SLOT_NS + 4000.0 - $realtime);
    check(disagreements - count_before == 6,
          $sformatf("three moved markers counted %0d (a missing and a misplaced each)", disagreements - count_before));
    check(realigns_tx == 0, "a single moved marker realigned the time base");
    expect_boundary(24'h20000D, base + 13 * SLOT_NS, "moved once");

    // 5. Missing and doubled markers
    clear_line();
    base = $realtime + 10_000.0;
    add_markers(base, 24'h300000, 12);
    markers.delete(5);
    begin
      marker_t extra;
      extra.at = base + 7 * SLOT_NS + SLOT_NS / 2.0;
      extra.tag = 24'h300007;
      extra.width = 200.0;
      markers.push_back(extra);
    end
    reset_tx();
    count_before = disagreements;
    run_ns(base + 11 * SLOT_NS + 4000.0 - $realtime);
    check(disagreements - count_before == 2,
          $sformatf("a missing and a doubled marker counted %0d", disagreements - count_before));
    check(realigns_tx == 0, "missing or doubled markers realigned the time base");
    expect_boundary(24'h30000A, base + 10 * SLOT_NS, "missing and doubled");

    // 6. A lasting move of 1 us realigns after TT_CONTROL[7:4] agreeing markers
    clear_line();
    base = $realtime + 10_000.0;
    add_markers(base, 24'h400000, 14);
    for (int n = 5; n < 14; n++) markers[n].at += 1000.0;
    reset_tx();
    run_ns(base + 3 * SLOT_NS - $realtime);
    count_before = realigns_dp;
    run_ns(base + 9 * SLOT_NS + 3000.0 - $realtime);
    check(realigns_tx == 1, $sformatf("a lasting move gave %0d realignments", realigns_tx));
    check(realigns_dp - count_before == 1, "realignment not seen on the datapath");
    run_ns(3 * SLOT_NS);
    expect_boundary(24'h40000B, base + 11 * SLOT_NS + 1000.0, "after realignment");

    // 7. Edge on a bit boundary with one bit of jitter, both CLKDIVF phases,
    //    twenty relocks. The offset keeps the decision away from the edge.
    //    The edge sits on sample instant 4n + 1 of the first phase, so with
    //    offset 1 the position plus offset is even on both phases.
    sample_skew = 0.0;
    reference_offset = 0;
    tt_offset = $test$plusargs("bad_offset") ? 2'd0 : 2'd1;
    for (int run = 0; run < 20; run++) begin
      longint got;
      phase_sel = (run < 2) ? run : $urandom_range(0, 1);
      clear_line();
      base = ($floor(($realtime + 10_000.0) / (4 * BIT_NS)) + 1) * 4 * BIT_NS + BIT_NS;
      add_markers(base, 24'h500000 + 24'(run * 16), 6, BIT_NS * 0.999);
      reset_tx(100.0 + $urandom_range(0, 100));
      count_before = disagreements;
      run_ns(base + 5 * SLOT_NS + 4000.0 - $realtime);
      check(tx_locked, "no lock in jitter run");
      check(disagreements == count_before, $sformatf("jitter of one bit counted %0d", disagreements - count_before));
      got = pin_offset(24'h500000 + 24'(run * 16 + 4), base + 4 * SLOT_NS);
      if (run == 0) reference_offset = got;
      check(got == reference_offset,
            $sformatf("run %0d (CLKDIVF phase %0d): pin time %0d bits after the marker, first run %0d",
                      run, phase_sel, got, reference_offset));
    end
    $display("jitter: output boundary %0d bit times after the nominal marker edge in all 20 runs",
             reference_offset);

    // 8. A TX reset alone under an unchanged marker timeline: the datapath copy
    //    flywheels through it and takes no realignment
    clear_line();
    base = ($floor(($realtime + 10_000.0) / (4 * BIT_NS)) + 1) * 4 * BIT_NS + BIT_NS;
    add_markers(base, 24'h600000, 16);
    run_ns(base + 6 * SLOT_NS + 4000.0 - $realtime);
    check(locked && dp_time.slot == 24'h600006, "the datapath copy has not taken the new timing");
    count_before = realigns_dp;
    run_ns(SLOT_NS / 2);
    reset_tx(200.0);
    run_ns(base + 14 * SLOT_NS + 4000.0 - $realtime);
    check(tx_locked, "no relock after a TX reset alone");
    check(realigns_dp == count_before,
          $sformatf("a TX reset alone gave %0d realign pulses", realigns_dp - count_before));
    $display("TX reset alone: %0d realign pulses on the datapath", realigns_dp - count_before);

    if (errors == 0) $display("PASS tb_time_base");
    else             $display("FAIL tb_time_base: %0d errors", errors);
    $finish;
  end

  initial begin
    #(50_000_000.0);
    $display("FAIL tb_time_base: time-out");
    $finish;
  end

endmodule
