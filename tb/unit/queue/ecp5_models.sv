// Timed models of the ECP5 I/O primitives used by the SRAM pins.
`timescale 1ps/1ps

// IOLOGIC output register, reset value 0
module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output logic Q);
  localparam time CLOCK_TO_OUT = 1018;
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= #(CLOCK_TO_OUT) 1'b0;
    else if (SP) Q <= #(CLOCK_TO_OUT) D;
endmodule

// IOLOGIC output or tristate register, reset value 1
module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output logic Q);
  localparam time CLOCK_TO_OUT = 1018;
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= #(CLOCK_TO_OUT) 1'b1;
    else if (SP) Q <= #(CLOCK_TO_OUT) D;
endmodule

// IOLOGIC input register with the speed 8 setup and hold checks
module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output logic Q);
  localparam time SETUP = 317;
  localparam time HOLD  = 258;
  time last_change, last_edge;
  int  violations;

  initial begin
    Q = 1'b0;
    last_change = 0;
    last_edge = 0;
    violations = 0;
  end

  always @(D) begin
    if ($time > 0 && $time - last_edge < HOLD && last_edge > 0) violations++;
    last_change = $time;
  end

  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else begin
      if (last_change > 0 && $time - last_change < SETUP) violations++;
      last_edge = $time;
      if (SP) Q <= D;
    end
endmodule

// output DDR cell, used only to forward the clock
module ODDRX1F #(parameter GSR = "ENABLED") (input SCLK, RST, D0, D1, output logic Q);
  localparam time CLOCK_TO_OUT = 741;
  always @(SCLK) Q <= #(CLOCK_TO_OUT) (SCLK ? D0 : D1);
endmodule

// LVCMOS18 output buffer
module OB (input I, output logic O);
  localparam time PAD_OUT = 1590;
  initial begin
    O = 1'b0;
    #(PAD_OUT) O = I;
  end
  always @(I) O <= #(PAD_OUT) I;
endmodule

// LVCMOS18 bidirectional buffer
module BB (input I, T, output logic O, inout wire B);
  localparam time PAD_OUT    = 1590;
  localparam time PAD_ENABLE = 1890;
  localparam time PAD_IN     = 1190;
  logic driven_value;
  logic driving;

  initial begin
    driving = 1'b0;
    driven_value = 1'b0;
  end

  always @(I) driven_value <= #(PAD_OUT) I;
  always @(T) driving <= #(PAD_ENABLE) !T;
  always @(B) O <= #(PAD_IN) B;

  assign B = driving ? driven_value : 1'bz;
endmodule
