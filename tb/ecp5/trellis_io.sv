// Behavioural model of the ECP5 TRELLIS_IO pad for the gate-level run.
module TRELLIS_IO (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  timeunit 1fs;
  timeprecision 1fs;

  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : input_pad
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end
endmodule
