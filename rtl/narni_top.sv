// Top level of the beam pre-compensator: pins, clocks, I/O cells and units.
module narni_top
  import narni_pkg::*;
#(
  parameter int       SLOT_SAMPLES  = 15360,
  parameter bit [1:0] MARKER_OFFSET = 2'd0    // board-calibrated marker bit offset
) (
  // REFERENCE AND RESET
  input  logic        ref_clk,
  input  logic        rst_n,

  // INBOUND LINKS
  input  logic        rx0_clk,
  input  logic [7:0]  rx0_data,
  input  logic        rx1_clk,
  input  logic [7:0]  rx1_data,

  // OUTBOUND LINKS
  output logic        tx0_clk,
  output logic [7:0]  tx0_data,
  output logic        tx1_clk,
  output logic [7:0]  tx1_data,

  // TIME TAG
  input  logic        tt_in,

  // SRAM BANK A
  output logic        sa_clk,
  output logic [20:0] sa_addr,
  output logic        sa_ce_n,
  output logic        sa_we_n,
  inout  wire  [71:0] sa_dq,

  // SRAM BANK B
  output logic        sb_clk,
  output logic [20:0] sb_addr,
  output logic        sb_ce_n,
  output logic        sb_we_n,
  inout  wire  [71:0] sb_dq,

  // REGISTER BUS
  input  logic [11:0] bus_addr,
  inout  wire  [15:0] bus_data,
  input  logic        bus_cs_n,
  input  logic        bus_rd_n,
  input  logic        bus_wr_n,
  output logic        bus_rdy,
  output logic        bus_int_n
);

  // CLOCKS AND RESETS
  logic       clk_dp, clk_ctl, clk_sram, clk_tx;
  logic [1:0] clk_sram_fwd, eclk_tx, eclk_tx90;
  logic [1:0] clk_rx, rx_eclk_stop, rx_div_rst, rx_gear_rst, rx_clock_present;
  logic       tx_gear_rst;
  logic [1:0] rst_rx;
  logic       rst_dp, rst_sram, rst_tx, rst_ctl;
  logic [5:0] soft_reset;
  logic       main_locked, sram_locked;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .rst_n            (rst_n),
    .clk_dp           (clk_dp),
    .clk_ctl          (clk_ctl),
    .clk_sram         (clk_sram),
    .clk_sram_fwd     (clk_sram_fwd),
    .clk_tx           (clk_tx),
    .eclk_tx          (eclk_tx),
    .eclk_tx90        (eclk_tx90),
    .tx_gear_rst      (tx_gear_rst),
    .clk_rx           (clk_rx),
    .rx_eclk_stop     (rx_eclk_stop),
    .rx_div_rst       (rx_div_rst),
    .rx_gear_rst      (rx_gear_rst),
    .soft_reset       (soft_reset),
    .main_locked      (main_locked),
    .sram_locked      (sram_locked),
    .rx_clock_present (rx_clock_present),
    .rst_rx           (rst_rx),
    .rst_dp           (rst_dp),
    .rst_sram         (rst_sram),
    .rst_tx           (rst_tx),
    .rst_ctl          (rst_ctl)
  );

  // RESET COPIES
  // rst_dp reaches some 11,000 reset pins across the die. Every unit on
  // clk_dp takes a copy of its own, asserted with rst_dp and released one
  // edge after it, which the placer can put among the unit's loads. All of
  // them take a copy, so the units still leave reset on the same edge.
  localparam int DP_TIME = 0, DP_RX = 1, DP_EPHEMERIS = 3, DP_BEAM = 4, DP_TX = 12, DP_QUEUE = 14,
                 DP_REGISTERS = 15, DP_COPIES = 16;

  logic [DP_COPIES-1:0] dp_reset_copy;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) dp_reset_copy <= '1;
    else        dp_reset_copy <= '0;

  // TIME BASE
  logic [3:0]  tt_bits;
  time_t       tx_time, dp_time;
  logic [1:0]  tx_phase, dp_phase;
  logic        tx_rotate, tx_locked, tt_disagree, tt_realigned;
  logic        dp_boundary, time_locked, realign;
  logic [1:0]  tt_offset;
  logic [3:0]  tt_agree;

  tt_io u_tt_io (
    .clk_tx   (clk_tx),
    .eclk_tx  (eclk_tx[0]),
    .gear_rst (tx_gear_rst),
    .pin_tt   (tt_in),
    .tt_bits  (tt_bits)
  );

  time_base #(.SLOT_SAMPLES(SLOT_SAMPLES)) u_time_base (
    .clk_tx       (clk_tx),
    .rst_tx       (rst_tx),
    .tt_bits      (tt_bits),
    .tx_time      (tx_time),
    .tx_phase     (tx_phase),
    .tx_rotate    (tx_rotate),
    .tx_locked    (tx_locked),
    .tt_disagree  (tt_disagree),
    .tt_realigned (tt_realigned),
    .tt_offset    (tt_offset),
    .tt_agree     (tt_agree),
    .clk_dp       (clk_dp),
    .rst_dp       (dp_reset_copy[DP_TIME]),
    .dp_time      (dp_time),
    .dp_phase     (dp_phase),
    .dp_boundary  (dp_boundary),
    .locked       (time_locked),
    .realign      (realign)
  );

  // The time base's lock is an AND of two registers, and the register block
  // passes it straight to a synchronizer, so it is registered first. The
  // evaluator takes the same copy.
  logic time_locked_status;

  always_ff @(posedge clk_dp or posedge dp_reset_copy[DP_REGISTERS])
    if (dp_reset_copy[DP_REGISTERS]) time_locked_status <= 1'b0;
    else                             time_locked_status <= time_locked;

  // INBOUND LINKS
  logic [1:0][7:0]      rx_pin_data;
  logic [1:0]           rx_pin_clk;
  logic [1:0][7:0][3:0] rx_lane_bits;

  logic [1:0]           wr_valid, wr_ready, wr_mark;
  logic [1:0][1:0]      wr_beam;
  logic [1:0][23:0]     wr_slot;
  logic [1:0][12:0]     wr_word;
  logic [1:0][71:0]     wr_data;
  logic [1:0]           frame_lock, crc_error, header_dropped, lock_lost;

  assign rx_pin_clk  = {rx1_clk, rx0_clk};
  assign rx_pin_data = {rx1_data, rx0_data};

  for (genvar link = 0; link < LINKS; link++) begin : g_rx
    rx_io u_rx_io (
      .pin_clk   (rx_pin_clk[link]),
      .pin_data  (rx_pin_data[link]),
      .eclk_stop (rx_eclk_stop[link]),
      .div_rst   (rx_div_rst[link]),
      .gear_rst  (rx_gear_rst[link]),
      .clk_rx    (clk_rx[link]),
      .lane_bits (rx_lane_bits[link])
    );

    // The time base sits by the outbound pins and the inbound frame stores
    // across the die, so each link takes the local slot through two
    // registers of its own. The window test then sees each new slot two
    // cycles late, far inside its margins of whole frames.
    slot_t [1:0] local_slot_copy;

    always_ff @(posedge clk_dp)
      local_slot_copy <= {local_slot_copy[0], dp_time.slot};

    rx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) u_rx_link (
      .clk_rx         (clk_rx[link]),
      .rst_rx         (rst_rx[link]),
      .lane_bits      (rx_lane_bits[link]),
      .clk_dp         (clk_dp),
      .rst_dp         (dp_reset_copy[DP_RX + link]),
      .local_slot     (local_slot_copy[1]),
      .time_locked    (time_locked),
      .wr_valid       (wr_valid[link]),
      .wr_ready       (wr_ready[link]),
      .wr_mark        (wr_mark[link]),
      .wr_beam        (wr_beam[link]),
      .wr_slot        (wr_slot[link]),
      .wr_word        (wr_word[link]),
      .wr_data        (wr_data[link]),
      .frame_lock     (frame_lock[link]),
      .crc_error      (crc_error[link]),
      .header_dropped (header_dropped[link]),
      .lock_lost      (lock_lost[link])
    );
  end

  // EPHEMERIS
  logic                   sram_ready;
  logic [BEAMS:0]         sram_ready_copy;
  logic                   eph_req_valid, eph_rsp_valid, eph_rsp_ready;
  logic [42:0]            eph_req_data;
  logic [23:0]            eph_rsp_data;
  logic                   eph_report_valid, eph_report_ready;
  logic [28:0]            eph_report_data;
  logic [BEAMS-1:0]       beam_started;
  logic                   range_event;

  logic [BEAMS-1:0]       ev_valid_copy;
  time_t [BEAMS-1:0]      ev_time_copy;
  time_t [BEAMS-1:0]      ev_read;
  logic [BEAMS-1:0][15:0] ev_mu;
  logic [BEAMS-1:0][11:0] ev_phase;
  logic [BEAMS-1:0]       ev_start, ev_run, ev_range_ok;

  ephemeris #(.SLOT_SAMPLES(SLOT_SAMPLES)) u_ephemeris (
    .clk_dp       (clk_dp),
    .rst_dp       (dp_reset_copy[DP_EPHEMERIS]),
    .dp_time      (dp_time),
    .dp_phase     (dp_phase),
    .realign      (realign),
    .time_locked  (time_locked_status),
    .sram_ready   (sram_ready_copy[BEAMS]),
    .req_valid    (eph_req_valid),
    .req_data     (eph_req_data),
    .rsp_valid    (eph_rsp_valid),
    .rsp_ready    (eph_rsp_ready),
    .rsp_data     (eph_rsp_data),
    .report_valid (eph_report_valid),
    .report_ready (eph_report_ready),
    .report_data  (eph_report_data),
    .started      (beam_started),
    .range_event  (range_event),
    .ev_valid     (),
    .ev_time      (),
    .ev_read      (ev_read),
    .ev_mu        (ev_mu),
    .ev_phase     (ev_phase),
    .ev_start     (ev_start),
    .ev_run       (ev_run),
    .ev_range_ok  (ev_range_ok),
    .ev_valid_copy(ev_valid_copy),
    .ev_time_copy (ev_time_copy)
  );

  // BEAM LANES
  logic [BEAMS-1:0]              rd_req_valid, rd_req_ready, rd_rsp_valid, rd_rsp_ok;
  slot_t [BEAMS-1:0]             rd_req_slot;
  logic [BEAMS-1:0][WORD_BITS-1:0] rd_req_word;
  logic [BEAMS-1:0][71:0]        rd_rsp_data;
  logic [BEAMS-1:0]              out_valid, out_muted, read_late;
  time_t [BEAMS-1:0]             out_time;
  sample_t [BEAMS-1:0]           out_sample;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
    beam_lane #(.SLOT_SAMPLES(SLOT_SAMPLES)) u_beam_lane (
      .clk_dp       (clk_dp),
      .rst_dp       (dp_reset_copy[DP_BEAM + beam]),
      .ev_valid     (ev_valid_copy[beam]),
      .ev_time      (ev_time_copy[beam]),
      .ev_read      (ev_read[beam]),
      .ev_mu        (ev_mu[beam]),
      .ev_phase     (ev_phase[beam]),
      .ev_start     (ev_start[beam]),
      .ev_run       (ev_run[beam]),
      .ev_range_ok  (ev_range_ok[beam]),
      .sram_ready   (sram_ready_copy[beam]),
      .rd_req_valid (rd_req_valid[beam]),
      .rd_req_slot  (rd_req_slot[beam]),
      .rd_req_word  (rd_req_word[beam]),
      .rd_req_ready (rd_req_ready[beam]),
      .rd_rsp_valid (rd_rsp_valid[beam]),
      .rd_rsp_data  (rd_rsp_data[beam]),
      .rd_rsp_ok    (rd_rsp_ok[beam]),
      .out_valid    (out_valid[beam]),
      .out_time     (out_time[beam]),
      .out_sample   (out_sample[beam]),
      .out_muted    (out_muted[beam]),
      .read_late    (read_late[beam])
    );
  end

  // OUTBOUND LINKS
  logic [1:0][7:0][3:0] tx_lane_bits;
  logic [1:0][3:0]      tx_clock_bits;
  logic [1:0][7:0]      tx_pin_data;
  logic [1:0]           tx_pin_clk;
  logic [1:0]           frame_dropped, tx_rotated;

  for (genvar link = 0; link < LINKS; link++) begin : g_tx
    tx_link #(.SLOT_SAMPLES(SLOT_SAMPLES)) u_tx_link (
      .clk_dp        (clk_dp),
      .rst_dp        (dp_reset_copy[DP_TX + link]),
      .time_locked   (time_locked),
      .out_valid     (out_valid[4*link +: 4]),
      .out_time      (out_time[4*link +: 4]),
      .out_sample    (out_sample[4*link +: 4]),
      .out_muted     (out_muted[4*link +: 4]),
      .frame_dropped (frame_dropped[link]),
      .clk_tx        (clk_tx),
      .rst_tx        (rst_tx),
      .tx_time       (tx_time),
      .tx_phase      (tx_phase),
      .tx_rotate     (tx_rotate),
      .lane_bits     (tx_lane_bits[link]),
      .clk_bits      (tx_clock_bits[link]),
      .rotated       (tx_rotated[link])
    );

    tx_io u_tx_io (
      .clk_tx     (clk_tx),
      .eclk_tx    (eclk_tx[link]),
      .eclk_tx90  (eclk_tx90[link]),
      .gear_rst   (tx_gear_rst),
      .lane_bits  (tx_lane_bits[link]),
      .clock_bits (tx_clock_bits[link]),
      .pin_clk    (tx_pin_clk[link]),
      .pin_data   (tx_pin_data[link])
    );
  end

  assign {tx1_clk, tx0_clk}   = tx_pin_clk;
  assign {tx1_data, tx0_data} = tx_pin_data;

  // SLOT QUEUE AND SRAM
  slot_queue #(.SLOT_SAMPLES(SLOT_SAMPLES)) u_slot_queue (
    .clk_dp        (clk_dp),
    .rst_dp        (dp_reset_copy[DP_QUEUE]),
    .clk_sram      (clk_sram),
    .rst_sram      (rst_sram),
    .clk_sram_fwd  (clk_sram_fwd),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_mark       (wr_mark),
    .wr_beam       (wr_beam),
    .wr_slot       (wr_slot),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .rd_req_valid  (rd_req_valid),
    .rd_req_slot   (rd_req_slot),
    .rd_req_word   (rd_req_word),
    .rd_req_ready  (rd_req_ready),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_data   (rd_rsp_data),
    .rd_rsp_ok     (rd_rsp_ok),
    .local_slot    (dp_time.slot),
    .slot_boundary (dp_boundary),
    .realign       (realign),
    .sram_ready    (sram_ready),
    .sram_ready_copy (sram_ready_copy),
    .sa_clk        (sa_clk),
    .sa_addr       (sa_addr),
    .sa_ce_n       (sa_ce_n),
    .sa_we_n       (sa_we_n),
    .sa_dq         (sa_dq),
    .sb_clk        (sb_clk),
    .sb_addr       (sb_addr),
    .sb_ce_n       (sb_ce_n),
    .sb_we_n       (sb_we_n),
    .sb_dq         (sb_dq)
  );

  // REGISTER BUS
  logic [15:0] bus_data_out;
  logic        bus_data_oe;

  assign bus_data = bus_data_oe ? bus_data_out : 'z;

  reg_bus #(.MARKER_OFFSET(MARKER_OFFSET)) u_reg_bus (
    .clk_ctl         (clk_ctl),
    .rst_ctl         (rst_ctl),
    .bus_addr        (bus_addr),
    .bus_data_in     (bus_data),
    .bus_data_out    (bus_data_out),
    .bus_data_oe     (bus_data_oe),
    .bus_cs_n        (bus_cs_n),
    .bus_rd_n        (bus_rd_n),
    .bus_wr_n        (bus_wr_n),
    .bus_rdy         (bus_rdy),
    .bus_int_n       (bus_int_n),
    .soft_reset      (soft_reset),
    .tt_offset       (tt_offset),
    .tt_agree        (tt_agree),
    .main_locked     (main_locked),
    .sram_locked     (sram_locked),
    .clk_dp          (clk_dp),
    .rst_dp          (dp_reset_copy[DP_REGISTERS]),
    .frame_lock      (frame_lock),
    .time_locked     (time_locked_status),
    .sram_ready      (sram_ready),
    .beam_mute       (out_muted),
    .beam_started    (beam_started),
    .local_slot      (dp_time.slot),
    .crc_error       (crc_error),
    .header_dropped  (header_dropped),
    .lock_lost       (lock_lost),
    .frame_dropped   (frame_dropped),
    .range_event     (range_event),
    .read_late       (read_late),
    .ep_req_valid    (eph_req_valid),
    .ep_req_data     (eph_req_data),
    .ep_rsp_valid    (eph_rsp_valid),
    .ep_rsp_ready    (eph_rsp_ready),
    .ep_rsp_data     (eph_rsp_data),
    .ep_report_valid (eph_report_valid),
    .ep_report_ready (eph_report_ready),
    .ep_report_data  (eph_report_data),
    .clk_tx          (clk_tx),
    .rst_tx          (rst_tx),
    .tx_rotated      (tx_rotated[0]),
    .tt_disagree     (tt_disagree),
    .tt_realigned    (tt_realigned)
  );

endmodule
