// CRC-32 of link frames, several bits a clock, most significant bit first.
module crc32 #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,     // this chunk starts from the initial value
  input  logic             enable,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc        // two cycles after its last chunk
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;
  localparam logic [31:0] INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] advance(logic [31:0] state, logic [WIDTH-1:0] bits);
    for (int i = WIDTH - 1; i >= 0; i--)
      state = {state[30:0], 1'b0} ^ ((state[31] ^ bits[i]) ? POLY : 32'h0);
    return state;
  endfunction

  // The CRC is linear, so the data term is formed a cycle ahead and the
  // feedback path is left with the state term alone, one XOR tree a bit.
  // masks are kept flat, 32 bits a row, for simulators without packed
  // array parameters
  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'(1) << j, '0);
      for (int i = 0; i < 32; i++) masks[32*i + j] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [32*WIDTH-1:0] data_masks();
    logic [32*WIDTH-1:0] masks;
    logic [31:0]         column;
    for (int j = 0; j < WIDTH; j++) begin
      column = advance(32'h0, WIDTH'(1) << j);
      for (int i = 0; i < 32; i++) masks[WIDTH*i + j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [32*32-1:0]    STATE_MASKS = state_masks();
  localparam logic [32*WIDTH-1:0] DATA_MASKS  = data_masks();
  localparam logic [31:0]       INIT_NEXT   = advance(INIT, '0);

  logic [31:0] data_term;
  logic        term_valid, term_clear;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++)
      data_term[i] <= ^(data & DATA_MASKS[WIDTH*i +: WIDTH]);
    term_valid <= enable;
    term_clear <= clear;
    if (term_valid)
      for (int i = 0; i < 32; i++)
        crc[i] <= (term_clear ? INIT_NEXT[i] : ^(crc & STATE_MASKS[32*i +: 32])) ^ data_term[i];
  end

endmodule
