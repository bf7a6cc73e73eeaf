// CRC-32 of link frames, several bits a clock, most significant bit first.
module crc32 #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,     // next value starts from the initial value
  input  logic             enable,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;
  localparam logic [31:0] INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] advance(logic [31:0] state, logic [WIDTH-1:0] bits);
    for (int i = WIDTH - 1; i >= 0; i--)
      state = {state[30:0], 1'b0} ^ ((state[31] ^ bits[i]) ? POLY : 32'h0);
    return state;
  endfunction

  always_ff @(posedge clk)
    if (enable)     crc <= advance(clear ? INIT : crc, data);
    else if (clear) crc <= INIT;

endmodule
