// Declarations of the ECP5 I/O primitives with their parameters, read as a
// library by the unit's own synthesis; yosys replaces them with its cells.
(* blackbox *) module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module OB (input I, output O); endmodule
(* blackbox *) module BB (input I, T, output O, inout B); endmodule
