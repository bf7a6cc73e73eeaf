// Behavioural models of the ECP5 I/O buffers and I/O-cell registers.

// I/O-cell registers power up at their REGSET value, as after configuration.
// The D and B variants clear or preset asynchronously, the I and J variants
// on the clock edge, and SP enables the clock.
module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b0;
  always @(posedge SCLK)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b1;
  always @(posedge SCLK)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module IFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b0;
  always @(posedge SCLK)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module IFS1P3JX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output logic Q);
  timeunit 1fs;
  timeprecision 1fs;
  initial Q = 1'b1;
  always @(posedge SCLK)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// BUFFERS
module BB (input I, T, output O, inout wire B);
  timeunit 1fs;
  timeprecision 1fs;
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module IB (input I, output O);
  timeunit 1fs;
  timeprecision 1fs;
  assign O = I;
endmodule

module OB (input I, output O);
  timeunit 1fs;
  timeprecision 1fs;
  assign O = I;
endmodule

module OBZ (input I, T, output O);
  timeunit 1fs;
  timeprecision 1fs;
  assign O = T ? 1'bz : I;
endmodule

module ILVDS (input A, AN, output Z);
  timeunit 1fs;
  timeprecision 1fs;
  assign Z = A;
endmodule

module OLVDS (input A, output Z, ZN);
  timeunit 1fs;
  timeprecision 1fs;
  assign Z = A;
  assign ZN = ~A;
endmodule
