// Outbound link and time-tag I/O cells on the TX edge clocks.

module tx_io #(
  parameter int LANES = 8
) (
  input  logic                  clk_tx,          // 122.88 MHz
  input  logic                  eclk_tx,         // 245.76 MHz, data
  input  logic                  eclk_tx90,       // 245.76 MHz, +90 degrees, forwarded clock
  input  logic                  gear_rst,

  input  logic [LANES-1:0][3:0] lane_bits,       // [3] sent first
  input  logic [3:0]            clock_bits,

  output logic                  pin_clk,
  output logic [LANES-1:0]      pin_data
);

  // DATA LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ODDRX2F #(
      .GSR ("DISABLED")
    ) u_gear (
      .SCLK (clk_tx),
      .ECLK (eclk_tx),
      .RST  (gear_rst),
      .D0   (lane_bits[lane][3]),
      .D1   (lane_bits[lane][2]),
      .D2   (lane_bits[lane][1]),
      .D3   (lane_bits[lane][0]),
      .Q    (pin_data[lane])
    );
  end

  // FORWARDED CLOCK
  // Same gearing on the quadrature edge clock, so the clock lane leaves a
  // quarter period after the data and is centred in the receiver's eye.
  logic clock_out;

  ODDRX2F #(
    .GSR ("DISABLED")
  ) u_clock (
    .SCLK (clk_tx),
    .ECLK (eclk_tx90),
    .RST  (gear_rst),
    .D0   (clock_bits[3]),
    .D1   (clock_bits[2]),
    .D2   (clock_bits[1]),
    .D3   (clock_bits[0]),
    .Q    (clock_out)
  );

  // The output delay cell at zero taps makes nextpnr build this pin's I/O
  // logic before the data lanes'. The data edge clock then claims ECLK0 of
  // the bank first, which the bridge requires, whatever the netlist order.
  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) u_clock_delay (
    .A (clock_out),
    .Z (pin_clk)
  );

endmodule


// Time-tag line captured 1:4 on the TX data edge clock, for the marker's edge position.
module tt_io (
  input  logic       clk_tx,
  input  logic       eclk_tx,
  input  logic       gear_rst,
  input  logic       pin_tt,
  output logic [3:0] tt_bits                     // [3] earliest bit
);

  IDDRX2F #(
    .GSR ("DISABLED")
  ) u_gear (
    .D       (pin_tt),
    .SCLK    (clk_tx),
    .ECLK    (eclk_tx),
    .RST     (gear_rst),
    .ALIGNWD (1'b0),
    .Q3      (tt_bits[0]),
    .Q2      (tt_bits[1]),
    .Q1      (tt_bits[2]),
    .Q0      (tt_bits[3])
  );

endmodule
