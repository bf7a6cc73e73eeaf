// Output boundary pin time through external and control resets, with the marker offset from the register block.
`timescale 1ns / 1fs

module tb_marker_resets;

  import narni_pkg::*;

  parameter logic [1:0] RESET_OFFSET = 2'd1;      // MARKER_OFFSET of the register block

  localparam logic [1:0] BOARD_OFFSET = 2'd1;     // what the marker position below needs

  localparam int     SLOT      = 480;
  localparam longint SAMPLE_FS_NUM = 97_656_250;     // sample period = 97,656,250 / 3 fs
  localparam real    SAMPLE_NS = 1000.0 / 30.72;
  localparam real    BIT_NS    = SAMPLE_NS / 16.0;
  localparam real    SLOT_NS   = SLOT * SAMPLE_NS;

  // REFERENCE
  // Half period k of the 30.72 MHz reference starts at floor(k T / 2).
  logic ref_clk = 0;

  initial
    for (longint k = 1; ; k++) begin
      #((k * SAMPLE_FS_NUM / 6 - (k - 1) * SAMPLE_FS_NUM / 6) * 1.0e-6);
      ref_clk = (k % 2 == 0);
    end

  // CLOCKS AND RESETS
  logic       rst_n = 0;
  logic       clk_dp, clk_ctl, clk_sram, clk_tx, tx_gear_rst;
  logic [1:0] clk_sram_fwd, eclk_tx, eclk_tx90;
  logic [1:0] rx_eclk_stop, rx_div_rst, rx_gear_rst, rx_clock_present, rst_rx;
  logic       main_locked, sram_locked, rst_dp, rst_sram, rst_tx, rst_ctl;
  logic [5:0] soft_reset;

  clock_reset clocks (
    .ref_clk, .rst_n, .clk_dp, .clk_ctl, .clk_sram, .clk_sram_fwd, .clk_tx, .eclk_tx, .eclk_tx90,
    .tx_gear_rst, .clk_rx ('0), .rx_eclk_stop, .rx_div_rst, .rx_gear_rst, .soft_reset, .main_locked,
    .sram_locked, .rx_clock_present, .rst_rx, .rst_dp, .rst_sram, .rst_tx, .rst_ctl
  );

  // TIME-TAG LINE
  // The nominal marker edge of slot count n sits on a falling edge of the TX
  // edge clock, sample instant 4m + 1 of its bit grid, and each marker moves
  // by up to half a bit either way.
  logic        tt_in = 0;
  real         marker_base;
  logic [23:0] first_tag = 24'h0A0000;

  function automatic real nominal_marker(longint n);
    return marker_base + n * SLOT_NS;
  endfunction

  task automatic wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  initial begin
    // reference edges at k T, edge-clock edges every T / 16
    marker_base = 40 * SAMPLE_NS + 4 * BIT_NS;
    for (longint n = 0; ; n++) begin
      logic [23:0] tag;
      real         edge_ns;
      int          jitter;
      tag = first_tag + 24'(n);
      jitter = $urandom_range(0, 998);
      edge_ns = nominal_marker(n) + (jitter - 499) / 1000.0 * BIT_NS;
      wait_until(edge_ns);
      tt_in = 1;
      wait_until(edge_ns + 200.0);
      tt_in = 0;
      for (int i = 0; i < 24; i++) begin
        wait_until(edge_ns + 500.0 + 100.0 * i);
        tt_in = tag[23 - i];
      end
      wait_until(edge_ns + 2900.0);
      tt_in = 0;
    end
  end

  // TIME BASE
  logic [3:0] tt_bits;
  time_t      tx_time, dp_time;
  logic [1:0] tx_phase, dp_phase;
  logic       tx_rotate, tx_locked, tt_disagree, tt_realigned;
  logic       dp_boundary, time_locked, realign;
  logic [1:0] tt_offset;
  logic [3:0] tt_agree;

  tt_io tag_input (.clk_tx, .eclk_tx (eclk_tx[0]), .gear_rst (tx_gear_rst), .pin_tt (tt_in), .tt_bits);

  time_base #(.SLOT_SAMPLES(SLOT)) timing (
    .clk_tx, .rst_tx, .tt_bits, .tx_time, .tx_phase, .tx_rotate, .tx_locked, .tt_disagree, .tt_realigned,
    .tt_offset, .tt_agree, .clk_dp, .rst_dp, .dp_time, .dp_phase, .dp_boundary, .locked (time_locked),
    .realign
  );

  // BOUNDARY LANE
  // One outbound lane sends a single one at the first bit of every output
  // slot boundary, through the gearbox rotation and the ODDRX2F.
  logic [3:0] group, group_previous;
  logic [0:0][3:0] lane_bits;
  logic       pin_clk;
  logic [0:0] pin_data;

  always_comb group = (tx_locked && tx_phase == 0 && tx_time.index == 0) ? 4'b1000 : 4'b0000;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      group_previous <= '0;
      lane_bits      <= '0;
    end else begin
      group_previous <= group;
      lane_bits[0]   <= tx_rotate ? {group_previous[1:0], group[3:2]} : group;
    end

  tx_io #(.LANES(1)) boundary_lane (
    .clk_tx, .eclk_tx (eclk_tx[0]), .eclk_tx90 (eclk_tx90[0]), .gear_rst (tx_gear_rst),
    .lane_bits, .clock_bits (4'b1010), .pin_clk, .pin_data
  );

  // BUS PINS AND REGISTER BLOCK
  logic [11:0] bus_addr = '0;
  wire  [15:0] bus_data;
  logic [15:0] master_data = '0;
  logic        master_drive = 0;
  logic        bus_cs_n = 1, bus_rd_n = 1, bus_wr_n = 1;
  logic        bus_rdy, bus_int_n;
  logic [15:0] bus_data_out;
  logic        bus_data_oe;
  logic [42:0] ep_req_data;
  logic        ep_req_valid, ep_rsp_ready, ep_report_ready;

  assign bus_data = master_drive ? master_data : 16'bz;
  assign bus_data = bus_data_oe ? bus_data_out : 16'bz;

  reg_bus #(.MARKER_OFFSET(RESET_OFFSET)) registers (
    .clk_ctl, .rst_ctl,
    .bus_addr, .bus_data_in (bus_data), .bus_data_out, .bus_data_oe,
    .bus_cs_n, .bus_rd_n, .bus_wr_n, .bus_rdy, .bus_int_n,
    .soft_reset, .tt_offset, .tt_agree,
    .main_locked, .sram_locked,
    .clk_dp, .rst_dp,
    .frame_lock ('0), .time_locked, .sram_ready (1'b1),
    .beam_mute ('0), .beam_started ('0), .local_slot (dp_time.slot),
    .crc_error ('0), .header_dropped ('0), .lock_lost ('0), .frame_dropped ('0),
    .range_event (1'b0), .read_late ('0),
    .ep_req_valid, .ep_req_data,
    .ep_rsp_valid (1'b0), .ep_rsp_ready, .ep_rsp_data ('0),
    .ep_report_valid (1'b0), .ep_report_ready, .ep_report_data ('0),
    .clk_tx, .rst_tx, .tx_rotated (tx_rotate), .tt_disagree, .tt_realigned
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  // BUS MASTER
  // An access that gets no RDY within 2 us is abandoned, as a controller
  // that times out would.
  task automatic bus_access(input logic [11:0] address, input bit write, input logic [15:0] data_in,
                            output logic [15:0] data_out, output bit done);
    real stop;
    bus_addr     = address;
    master_data  = data_in;
    master_drive = write;
    bus_cs_n     = 0;
    bus_rd_n     = write;
    bus_wr_n     = !write;
    stop = $realtime + 2000.0;
    while (bus_rdy !== 1'b1 && $realtime < stop) #(5.0);
    done     = bus_rdy === 1'b1;
    data_out = bus_data;
    bus_cs_n     = 1;
    bus_rd_n     = 1;
    bus_wr_n     = 1;
    master_drive = 0;
    stop = $realtime + 2000.0;
    while (bus_rdy !== 1'b0 && $realtime < stop) #(5.0);
    if (!done) #(100.0);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [15:0] data, output bit done);
    bus_access(address, 0, '0, data, done);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [15:0] data, output bit done);
    logic [15:0] unused;
    bus_access(address, 1, data, unused, done);
  endtask

  // PIN MONITOR
  // Every boundary pulse is compared with the first one, as a distance from
  // the nominal marker edge of its slot.
  real    reference_offset = -1.0;
  int     pulses = 0;
  int     realigned = 0;
  real    last_pulse = 0.0;

  always @(posedge pin_data[0]) begin
    longint n;
    real    offset;
    n = longint'($floor(($realtime - marker_base) / SLOT_NS));
    offset = $realtime - nominal_marker(n);
    if (reference_offset < 0.0) begin
      reference_offset = offset;
      $display("boundary leaves the pin %0.3f ns after the nominal marker edge", offset);
    end else begin
      check(offset > reference_offset - 0.1 && offset < reference_offset + 0.1,
            $sformatf("boundary of slot count %0d left %0.3f ns after its marker edge, first %0.3f ns",
                      n, offset, reference_offset));
    end
    pulses++;
    last_pulse = $realtime;
  end

  always @(posedge clk_tx) if (tt_realigned) realigned++;

  // boundaries seen on the pin from now on, until the count given or a time-out
  task automatic wait_pulses(input int count, input string what);
    int  target;
    real stop;
    target = pulses + count;
    stop = $realtime + (count + 6) * SLOT_NS;
    while (pulses < target && $realtime < stop) #(100.0);
    check(pulses >= target, $sformatf("%s: %0d of %0d boundaries on the pin", what, pulses - target + count, count));
  endtask

  // controller: after a reset it reads TT_CONTROL, waits for the time base
  // and writes the board's figure
  task automatic controller_after_reset(input string what);
    logic [15:0] value;
    bit          done;
    real         stop;
    stop = $realtime + 5000.0;
    do bus_read(12'h000, value, done); while (!(done && value == 16'h4E54) && $realtime < stop);
    check(done && value == 16'h4E54, $sformatf("%s: register block not back", what));
    bus_read(12'h006, value, done);
    check(done && value[1:0] == BOARD_OFFSET,
          $sformatf("%s: TT_CONTROL %04h after the reset, board offset %0d", what, value, BOARD_OFFSET));
    stop = $realtime + 4 * SLOT_NS;
    do bus_read(12'h003, value, done); while (!(done && value[4]) && $realtime < stop);
    check(value[4], $sformatf("%s: time base not locked", what));
    bus_write(12'h006, {8'h00, 4'h3, 2'b00, BOARD_OFFSET}, done);
  endtask

  // TESTS
  initial begin
    int seed;
    int kinds [20];
    int external;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int r = 0; r < 20; r++) kinds[r] = r % 2;
    kinds.shuffle();

    #(1000.0);
    rst_n = 1;
    wait_until(marker_base + 4 * SLOT_NS);
    controller_after_reset("start-up");
    wait_pulses(2, "start-up");

    external = 0;
    for (int r = 0; r < 20; r++) begin
      real at;
      bit  done;
      at = $realtime + $urandom_range(0, 1000) / 1000.0 * SLOT_NS;
      wait_until(at);
      if (kinds[r] == 0) begin
        rst_n = 0;
        #($urandom_range(100, 2000) * 1.0);
        rst_n = 1;
        external++;
      end else begin
        bus_write(12'h002, 16'h0020, done);
        check(done, $sformatf("reset %0d: SOFT_RESET write not completed", r));
        wait (rst_ctl === 1'b1);
        wait (rst_ctl === 1'b0);
      end
      controller_after_reset($sformatf("reset %0d (%s)", r, kinds[r] == 0 ? "external" : "control"));
      wait_pulses(2, $sformatf("reset %0d", r));
    end

    check(realigned == 0, $sformatf("%0d realignments", realigned));
    $display("%0d external and %0d control resets, %0d boundaries on the pin, %0d CLKDIVF starts on the second edge of %0d",
             external, 20 - external, pulses, ecp5_sim_pkg::divider_late, ecp5_sim_pkg::divider_releases);
    if (errors == 0) $display("PASS tb_marker_resets");
    else             $display("FAIL tb_marker_resets: %0d errors", errors);
    $finish;
  end

  initial begin
    #(4_000_000.0);
    $display("FAIL tb_marker_resets: time-out");
    $finish;
  end

endmodule
