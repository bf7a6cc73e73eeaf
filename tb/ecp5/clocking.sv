// Behavioural models of the ECP5 edge-clock primitives.

// ECLKSYNCB stops its edge clock glitch-free. STOP is taken on falling edges
// and the output stays low while stopped.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  timeunit 1fs;
  timeprecision 1fs;

  logic stop_meta = 1'b1;
  logic stop_sync = 1'b1;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_sync;
endmodule


module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);
  timeunit 1fs;
  timeprecision 1fs;

  assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule


module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  timeunit 1fs;
  timeprecision 1fs;

  logic enable = 1'b0;

  always @(negedge CLKI) enable <= CE;

  assign CLKO = CLKI & enable;
endmodule


// CLKDIVF divides by two. After RST falls the first rising output edge comes on
// the first or the second rising input edge, drawn from the run seed, the
// instance path and the number of releases so far. ALIGNWD holds the output
// for one extra input cycle.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
  timeunit 1fs;
  timeprecision 1fs;
  import ecp5_sim_pkg::count_divider_start;

  int unsigned seed = 1;
  int unsigned releases = 0;
  int unsigned path_hash;
  logic divided = 1'b0;
  logic skip = 1'b0;
  logic align_seen = 1'b0;
  logic was_reset = 1'b1;

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
    if ($value$plusargs("seed=%d", seed)) ;
    path_hash = ecp5_sim_pkg::hash_path($sformatf("%m"), seed);
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided <= 1'b0;
      was_reset <= 1'b1;
    end else if (was_reset) begin
      was_reset <= 1'b0;
      releases <= releases + 1;
      skip = ecp5_sim_pkg::mix(path_hash, releases) & 1;
      count_divider_start(skip);
      if (!skip) divided <= 1'b1;
    end else if (ALIGNWD && !align_seen) begin
      align_seen <= 1'b1;
    end else begin
      align_seen <= ALIGNWD;
      divided <= ~divided;
    end

  assign CDIVX = divided;
endmodule
