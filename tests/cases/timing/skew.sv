// One clock and a copy of it delayed through eight LUTs, for the hold tests.

module skew #(
  parameter bit LATE_CAPTURE = 1'b1     // 0 delays the launching register's clock instead
) (
  input  logic clk,
  output logic q
);

  logic [8:0] delayed;
  logic       launch_clock, capture_clock;
  logic       launch, capture;

  assign delayed[0] = clk;

  for (genvar i = 0; i < 8; i++) begin : g_delay
    LUT4 #(.INIT(16'haaaa)) buffer (.A(delayed[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[i+1]));
  end

  assign launch_clock  = LATE_CAPTURE ? clk : delayed[8];
  assign capture_clock = LATE_CAPTURE ? delayed[8] : clk;

  always_ff @(posedge launch_clock)  launch  <= !launch;
  always_ff @(posedge capture_clock) capture <= launch;

  assign q = capture;

endmodule


// The ECP5 LUT, kept as a cell so that synthesis cannot merge the chain.
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = '0
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule
