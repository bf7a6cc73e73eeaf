// Behavioural model of the ECP5 LUT4 for the four-state run of the RTL, whose hard reset copies instantiate it.
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);

  // An unknown input gives an unknown output only where the entries that it
  // can select differ, as in the device, so rst_n low resets the domains
  // while the PLL lock outputs are still unknown.
  function automatic logic look_up(input logic [15:0] table_bits, input logic [3:0] select);
    logic can_be_zero, can_be_one, selectable;
    can_be_zero = 1'b0;
    can_be_one  = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      selectable = 1'b1;
      for (int bit_index = 0; bit_index < 4; bit_index++)
        if ((select[bit_index] === 1'b0 && entry[bit_index]) || (select[bit_index] === 1'b1 && !entry[bit_index]))
          selectable = 1'b0;
      if (selectable && table_bits[entry])  can_be_one  = 1'b1;
      if (selectable && !table_bits[entry]) can_be_zero = 1'b1;
    end
    return can_be_one && !can_be_zero ? 1'b1 : can_be_zero && !can_be_one ? 1'b0 : 1'bx;
  endfunction

  assign Z = look_up(INIT, {D, C, B, A});

endmodule
