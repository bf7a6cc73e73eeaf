// Clock and reset unit: both PLLs, the outbound edge clocks, the edge-clock start-up and every domain reset.

module clock_reset
  import narni_pkg::*;
(
  // REFERENCE AND EXTERNAL RESET
  input  logic       ref_clk,
  input  logic       rst_n,

  // SYSTEM CLOCKS
  output logic       clk_dp,                 // 92.16 MHz
  output logic       clk_ctl,                // 61.44 MHz
  output logic       clk_sram,               // 153.6 MHz
  output logic [1:0] clk_sram_fwd,           // bank A, bank B forwarded clocks

  // OUTBOUND EDGE CLOCKS, index is the link (bank 2, bank 3)
  output logic       clk_tx,                 // 122.88 MHz
  output logic [1:0] eclk_tx,
  output logic [1:0] eclk_tx90,
  output logic       tx_gear_rst,

  // INBOUND EDGE-CLOCK CONTROL
  input  logic [1:0] clk_rx,
  output logic [1:0] rx_eclk_stop,
  output logic [1:0] rx_div_rst,
  output logic [1:0] rx_gear_rst,

  // SOFT RESETS AND STATUS (clk_ctl)
  input  logic [5:0] soft_reset,             // rx0, rx1, dp, sram, tx, ctl
  output logic       main_locked,
  output logic       sram_locked,
  output logic [1:0] rx_clock_present,

  // DOMAIN RESETS
  output logic [1:0] rst_rx,
  output logic       rst_dp,
  output logic       rst_sram,
  output logic       rst_tx,
  output logic       rst_ctl
);

  localparam int MAIN_VCO_DIV = 3;           // 737.28 MHz / 3 = 245.76 MHz
  localparam int SRAM_DIV     = 4;           // 614.4 MHz / 4 = 153.6 MHz

  logic main_lock, sram_lock;
  logic tx_edge, tx_edge90;

  // MAIN PLL
  // VCO = 30.72 MHz x 8 x 3 = 737.28 MHz with CLKOP in the loop. The +90 degree
  // output is coarse 0 and fine 6 VCO/8 steps, 6 x 0.1695 ns = 1.017 ns.
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (8),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (MAIN_VCO_DIV),
    .CLKOP_CPHASE     (MAIN_VCO_DIV - 1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (MAIN_VCO_DIV),
    .CLKOS_CPHASE     (MAIN_VCO_DIV - 1),
    .CLKOS_FPHASE     (6),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (8),
    .CLKOS2_CPHASE    (7),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (12),
    .CLKOS3_CPHASE    (11),
    .CLKOS3_FPHASE    (0)
  ) u_pll_main (
    .CLKI         (ref_clk),
    .CLKFB        (tx_edge),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (tx_edge),
    .CLKOS        (tx_edge90),
    .CLKOS2       (clk_dp),
    .CLKOS3       (clk_ctl),
    .LOCK         (main_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // SRAM PLL
  // VCO = 30.72 MHz x 5 x 4 = 614.4 MHz. A 153.6 MHz period is 32 fine steps.
  // The reference pin has a dedicated path only to the upper right PLL, so
  // this one takes it from a primary clock.
  logic ref_global;

  DCCA u_ref_global (.CLKI(ref_clk), .CE(1'b1), .CLKO(ref_global));

  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (SRAM_DIV),
    .CLKOP_CPHASE     (SRAM_DIV - 1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (SRAM_DIV),
    .CLKOS_CPHASE     (SRAM_DIV - 1 + SRAM_PHASE_COARSE),
    .CLKOS_FPHASE     (SRAM_PHASE_FINE),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (SRAM_DIV),
    .CLKOS2_CPHASE    (SRAM_DIV - 1 + SRAM_PHASE_COARSE),
    .CLKOS2_FPHASE    (SRAM_PHASE_FINE),
    .CLKOS3_ENABLE    ("DISABLED")
  ) u_pll_sram (
    .CLKI         (ref_global),
    .CLKFB        (clk_sram),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sram),
    .CLKOS        (clk_sram_fwd[0]),
    .CLKOS2       (clk_sram_fwd[1]),
    .CLKOS3       (),
    .LOCK         (sram_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // OUTBOUND EDGE CLOCKS
  // The data edge clock reaches both right banks through the bridge, so one
  // CLKDIVF serves both links and their words leave on the same edge.
  logic tx_bridge, tx_eclk_stop;
  logic tx_eclk;

  ECLKBRIDGECS u_tx_bridge (
    .CLK0   (tx_edge),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (tx_bridge)
  );

  ECLKSYNCB u_tx_sync (.ECLKI(tx_bridge), .STOP(tx_eclk_stop), .ECLKO(tx_eclk));

  assign eclk_tx = {2{tx_eclk}};

  for (genvar link = 0; link < 2; link++) begin : g_tx_edge90
    ECLKSYNCB u_sync90 (.ECLKI(tx_edge90), .STOP(tx_eclk_stop), .ECLKO(eclk_tx90[link]));
  end

  logic tx_div_rst;

  CLKDIVF #(
    .GSR ("DISABLED"),
    .DIV ("2.0")
  ) u_tx_div (
    .CLKI    (tx_eclk),
    .RST     (tx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_tx)
  );

  // HARD RESET
  // Either PLL out of lock or the external reset restarts every domain.
  logic hard_rst;
  logic hard_ctl;

  assign hard_rst = !rst_n || !main_lock || !sram_lock;

  // The shared net reaches the datapath and SRAM resets in the centre from
  // the reset pin at the right edge by way of every other domain, 5 ns and
  // more, so those two and the TX reset take a copy of their own.
  logic hard_dp, hard_sram, hard_tx;

  hard_reset_copy u_hard_dp   (.rst_n(rst_n), .main_lock(main_lock), .sram_lock(sram_lock), .hard_rst(hard_dp));
  hard_reset_copy u_hard_sram (.rst_n(rst_n), .main_lock(main_lock), .sram_lock(sram_lock), .hard_rst(hard_sram));
  hard_reset_copy u_hard_tx   (.rst_n(rst_n), .main_lock(main_lock), .sram_lock(sram_lock), .hard_rst(hard_tx));

  reset_sync u_hard_ctl (.clk(clk_ctl), .rst_in(hard_rst), .rst_out(hard_ctl));

  cdc_sync #(.WIDTH(2)) u_lock_sync (
    .clk (clk_ctl),
    .d   ({sram_lock, main_lock}),
    .q   ({sram_locked, main_locked})
  );

  // SOFT RESET REQUESTS
  logic [5:0] soft_toggle = '0;

  always_ff @(posedge clk_ctl)
    soft_toggle <= soft_toggle ^ soft_reset;

  // EDGE-CLOCK START-UP
  logic       tx_hold;
  logic [1:0] rx_hold;

  edge_start #(.MONITOR(0)) u_tx_start (
    .clk           (clk_ctl),
    .rst           (hard_ctl),
    .clock_present (1'b1),
    .eclk_stop     (tx_eclk_stop),
    .div_rst       (tx_div_rst),
    .gear_rst      (tx_gear_rst),
    .hold          (tx_hold)
  );

  for (genvar link = 0; link < 2; link++) begin : g_rx
    clock_monitor u_monitor (
      .clk_watch (clk_rx[link]),
      .clk       (clk_ctl),
      .rst       (hard_ctl),
      .present   (rx_clock_present[link])
    );

    edge_start #(.MONITOR(1)) u_start (
      .clk           (clk_ctl),
      .rst           (hard_ctl),
      .clock_present (rx_clock_present[link]),
      .eclk_stop     (rx_eclk_stop[link]),
      .div_rst       (rx_div_rst[link]),
      .gear_rst      (rx_gear_rst[link]),
      .hold          (rx_hold[link])
    );

    domain_reset #(.LOCAL_HARD(1'b1)) u_reset (
      .clk         (clk_rx[link]),
      .hard_rst    (hard_rst),
      .hold        (rx_hold[link]),
      .soft_toggle (soft_toggle[link]),
      .rst         (rst_rx[link])
    );
  end

  // DOMAIN RESETS
  domain_reset u_reset_dp (
    .clk         (clk_dp),
    .hard_rst    (hard_dp),
    .hold        (1'b0),
    .soft_toggle (soft_toggle[2]),
    .rst         (rst_dp)
  );

  domain_reset u_reset_sram (
    .clk         (clk_sram),
    .hard_rst    (hard_sram),
    .hold        (1'b0),
    .soft_toggle (soft_toggle[3]),
    .rst         (rst_sram)
  );

  domain_reset u_reset_tx (
    .clk         (clk_tx),
    .hard_rst    (hard_tx),
    .hold        (tx_hold),
    .soft_toggle (soft_toggle[4]),
    .rst         (rst_tx)
  );

  domain_reset u_reset_ctl (
    .clk         (clk_ctl),
    .hard_rst    (hard_rst),
    .hold        (1'b0),
    .soft_toggle (soft_toggle[5]),
    .rst         (rst_ctl)
  );

endmodule


// Start-up sequence of one edge clock, its CLKDIVF and its gearing, run on the control clock.
module edge_start #(
  parameter bit MONITOR = 1                  // wait for a forwarded clock and restart when it stops
) (
  input  logic clk,
  input  logic rst,
  input  logic clock_present,
  output logic eclk_stop,
  output logic div_rst,
  output logic gear_rst,
  output logic hold
);

  localparam int SETTLE = 256;               // control cycles of steady clock before a start
  localparam int STEP   = 16;                // control cycles between steps, 64 edge-clock cycles

  typedef enum logic [2:0] {
    WAIT_CLOCK, STOP_EDGE, RESET_DIVIDER, RELEASE_DIVIDER, RELEASE_GEARING, START_EDGE, RUN
  } state_t;

  state_t     state;
  logic [8:0] count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= WAIT_CLOCK;
      count     <= '0;
      eclk_stop <= 1'b0;
      div_rst   <= 1'b1;
      gear_rst  <= 1'b1;
      hold      <= 1'b1;
    end else begin
      count <= count + 1'b1;
      case (state)
        // A forwarded clock counts as steady after SETTLE cycles without a gap.
        // The divider runs meanwhile because the monitor watches its output.
        WAIT_CLOCK: begin
          div_rst <= 1'b0;
          if (MONITOR && !clock_present)
            count <= '0;
          else if (count == 9'(SETTLE - 1)) begin
            state     <= STOP_EDGE;
            count     <= '0;
            eclk_stop <= 1'b1;
          end
        end

        STOP_EDGE:
          if (count == 9'(STEP - 1)) begin
            state   <= RESET_DIVIDER;
            count   <= '0;
            div_rst <= 1'b1;
          end

        RESET_DIVIDER:
          if (count == 9'(STEP - 1)) begin
            state   <= RELEASE_DIVIDER;
            count   <= '0;
            div_rst <= 1'b0;
          end

        RELEASE_DIVIDER:
          if (count == 9'(STEP - 1)) begin
            state    <= RELEASE_GEARING;
            count    <= '0;
            gear_rst <= 1'b0;
          end

        RELEASE_GEARING:
          if (count == 9'(STEP - 1)) begin
            state     <= START_EDGE;
            count     <= '0;
            eclk_stop <= 1'b0;
          end

        // Four STEPs leave the monitor time to see the restarted clock.
        START_EDGE:
          if (count == 9'(4 * STEP - 1)) begin
            state <= RUN;
            count <= '0;
            hold  <= 1'b0;
          end

        RUN: begin
          count <= '0;
          if (MONITOR && !clock_present) begin
            state    <= WAIT_CLOCK;
            gear_rst <= 1'b1;
            hold     <= 1'b1;
          end
        end

        default: state <= WAIT_CLOCK;
      endcase
    end

endmodule


// Presence of a clock that can stop, seen from the control clock.
module clock_monitor (
  input  logic clk_watch,
  input  logic clk,
  input  logic rst,
  output logic present
);

  localparam int QUIET = 32;                 // control cycles without an edge, 0.52 us

  // The watched side has no reset because its clock may be absent. Bit 3
  // changes every 8 cycles (65 ns at 122.88 MHz), at least four control cycles.
  logic [3:0] beat = '0;

  always_ff @(posedge clk_watch)
    beat <= beat + 1'b1;

  logic       seen, seen_last;
  logic [5:0] quiet;

  cdc_sync u_sync (.clk(clk), .d(beat[3]), .q(seen));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seen_last <= 1'b0;
      quiet     <= 6'(QUIET);
      present   <= 1'b0;
    end else begin
      seen_last <= seen;
      if (seen != seen_last)
        quiet <= '0;
      else if (quiet != 6'(QUIET))
        quiet <= quiet + 1'b1;
      present <= quiet != 6'(QUIET);
    end

endmodule


// Reset of one clock domain: hard reset, start-up hold and a 64-cycle soft reset.
module domain_reset #(
  parameter bit LOCAL_HARD = 1'b0        // hard reset reaches the release through u_hard
) (
  input  logic clk,
  input  logic hard_rst,
  input  logic hold,
  input  logic soft_toggle,                  // control domain, flips once a request
  output logic rst
);

  logic       hard_local;
  logic       request, request_last = 1'b0;
  logic [5:0] stretch;
  logic       soft_active;

  reset_sync u_hard (.clk(clk), .rst_in(hard_rst), .rst_out(hard_local));

  cdc_sync u_request (.clk(clk), .d(soft_toggle), .q(request));

  // The request edge detector keeps its state through resets, so a reset
  // never reads as a fresh request.
  always_ff @(posedge clk)
    request_last <= request;

  always_ff @(posedge clk or posedge hard_local)
    if (hard_local) begin
      stretch <= '0;
      soft_active <= 1'b0;
    end else if (request != request_last) begin
      stretch <= '1;
      soft_active <= 1'b1;
    end else if (soft_active) begin
      stretch <= stretch - 1'b1;
      soft_active <= stretch != '0;
    end

  // An inbound domain sits at the left edge, far from the reset pin, so it
  // takes the hard reset from its own synchronizer. The assertion stays
  // asynchronous, and the release is set by the start-up hold, which always
  // outlasts the hard reset.
  reset_sync u_reset (.clk(clk), .rst_in((LOCAL_HARD ? hard_local : hard_rst) || hold || soft_active),
                      .rst_out(rst));

endmodule


// Copy of the hard reset that synthesis keeps apart from the shared one.
module hard_reset_copy (
  input  logic rst_n,
  input  logic main_lock,
  input  logic sram_lock,
  output logic hard_rst
);

`ifdef SYNTHESIS
  // Z = !A | !B | !C
  (* keep *) LUT4 #(.INIT(16'h7F7F)) gate (.A(rst_n), .B(main_lock), .C(sram_lock), .D(1'b0), .Z(hard_rst));
`else
  assign hard_rst = !rst_n || !main_lock || !sram_lock;
`endif

endmodule
