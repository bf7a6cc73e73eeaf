// Inbound link I/O cells: forwarded-clock edge clock and divider, input delay and 1:4 gearing a lane.

module rx_io #(
  parameter int LANES = 8
) (
  input  logic                      pin_clk,
  input  logic [LANES-1:0]          pin_data,

  // START-UP CONTROL
  input  logic                      eclk_stop,
  input  logic                      div_rst,
  input  logic                      gear_rst,

  output logic                      clk_rx,      // 122.88 MHz, drifts with the link
  output logic [LANES-1:0][3:0]     lane_bits    // [3] earliest bit
);

  logic eclk;

  // EDGE CLOCK AND DIVIDER
  ECLKSYNCB u_sync (.ECLKI(pin_clk), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(
    .GSR ("DISABLED"),
    .DIV ("2.0")
  ) u_div (
    .CLKI    (eclk),
    .RST     (div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_rx)
  );

  // LANES
  // The clock arrives centred in the data eye, so the delay cell uses the
  // fixed setting that matches the edge-clock insertion delay.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic delayed;

    DELAYG #(
      .DEL_MODE  ("ECLK_CENTERED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A (pin_data[lane]),
      .Z (delayed)
    );

    IDDRX2F #(
      .GSR ("DISABLED")
    ) u_gear (
      .D       (delayed),
      .SCLK    (clk_rx),
      .ECLK    (eclk),
      .RST     (gear_rst),
      .ALIGNWD (1'b0),
      .Q3      (lane_bits[lane][0]),
      .Q2      (lane_bits[lane][1]),
      .Q1      (lane_bits[lane][2]),
      .Q0      (lane_bits[lane][3])
    );
  end

endmodule
