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
// A BB learns its pin number when a board model names its pins, and from
// then on reports every change of its driver. An unknown T counts as driving.
module BB (input I, T, output O, inout wire B);
  timeunit 1fs;
  timeprecision 1fs;
  import ecp5_sim_pkg::pad_found;
  import ecp5_sim_pkg::pad_drive;

  int pin = -1;
  bit on = 1'b0;

  assign B = T ? 1'bz : I;
  assign O = B;

  initial begin
    logic [7:0] code;
    #15;
    if (B === 1'b1) begin
      for (int i = 0; i < 8; i++) begin
        #10;
        code = {code[6:0], B};
      end
      #10;
      if (B === 1'b0 && !$isunknown(code)) begin
        pin = code;
        pad_found(pin);
      end
    end
    #10;
    if (pin >= 0 && T !== 1'b1) begin
      on = 1'b1;
      pad_drive(pin, 1'b1, $time);
    end
  end

  always @(T)
    if (pin >= 0 && (T !== 1'b1) != on) begin
      on = T !== 1'b1;
      pad_drive(pin, on, $time);
    end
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
