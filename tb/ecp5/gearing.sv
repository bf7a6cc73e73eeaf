// Behavioural models of the ECP5 DDR input and output registers and delay cells.

// IDDRX2F takes D on both edges of ECLK and hands the last four bits to SCLK,
// Q0 the earliest. A change of D inside the capture window around an ECLK
// edge is counted and captured as a seeded random bit.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D, SCLK, ECLK, RST, ALIGNWD,
  output logic Q3, Q2, Q1, Q0
);
  timeunit 1fs;
  timeprecision 1fs;

  import ecp5_sim_pkg::count_window_hit;

  localparam longint WINDOW_FS = 150_000;   // assumed setup and hold, each side

  logic [7:0] history = '0;
  int   offset = 0;
  logic align_seen = 1'b0;
  longint last_change = -1_000_000_000;
  longint last_edge = -1_000_000_000;
  int unsigned noise;

  initial begin
    int unsigned seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    noise = ecp5_sim_pkg::hash_path($sformatf("%m"), seed);
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  function automatic logic take(logic value);
    if ($time - last_change < WINDOW_FS) begin
      count_window_hit();
      noise = ecp5_sim_pkg::mix(noise, 32'h9E37_79B9);
      return noise[0];
    end
    return value;
  endfunction

  always @(D) begin
    if ($time - last_edge < WINDOW_FS && $time > 0) begin
      count_window_hit();
      noise = ecp5_sim_pkg::mix(noise, 32'h7F4A_7C15);
      history[0] <= noise[0];
    end
    last_change = $time;
  end

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) history <= '0;
    else if (ECLK === 1'b1 || ECLK === 1'b0) begin
      history <= {history[6:0], take(D)};
      last_edge = $time;
    end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'b0;
      offset <= 0;
      align_seen <= 1'b0;
    end else begin
      {Q0, Q1, Q2, Q3} <= history[offset +: 4];
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) offset <= (offset + 1) % 4;
    end
endmodule


// ODDRX2F loads D0 to D3 on SCLK and sends them on the following ECLK edges,
// D0 first, starting at the first ECLK rising edge after the SCLK edge.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK, ECLK, RST,
  input  D3, D2, D1, D0,
  output logic Q
);
  timeunit 1fs;
  timeprecision 1fs;

  logic [3:0] loaded = '0;
  logic [3:0] shifting = '0;
  longint load_time = -1;
  int   loads = 0, taken = 0;
  int   position = 4;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      loaded <= '0;
    end else begin
      loaded <= {D3, D2, D1, D0};
      load_time = $time;
      loads++;
    end

  // A load made in this same time step belongs to the next ECLK edge.
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      shifting <= '0;
      position = 4;
      taken = loads;
    end else if (ECLK === 1'b1 && loads != taken && load_time < $time) begin
      shifting <= loaded;
      Q <= loaded[0];
      position = 1;
      taken = loads;
    end else if (position < 4) begin
      Q <= shifting[position];
      position++;
    end
endmodule


// ODDRX1F sends D0 while SCLK is high and D1 while it is low, both taken on
// the rising edge.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK, RST, D0, D1,
  output logic Q
);
  timeunit 1fs;
  timeprecision 1fs;

  logic second = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      Q <= D0;
      second <= D1;
    end else begin
      Q <= second;
    end
endmodule


// IDDRX1F takes D on both edges and presents the pair on the next rising
// edge, Q0 from the rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D, SCLK, RST,
  output logic Q0, Q1
);
  timeunit 1fs;
  timeprecision 1fs;

  logic rising = 1'b0, falling = 1'b0;

  initial {Q0, Q1} = 2'b0;

  always @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else     falling <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rising <= 1'b0;
      {Q0, Q1} <= 2'b0;
    end else begin
      Q0 <= rising;
      Q1 <= falling;
      rising <= D;
    end
endmodule


// DELAYG: USER_DEFINED delays by DEL_VALUE steps of 25 ps. The factory modes
// compensate clock insertion, which these models do not have, so they add none.
module DELAYG #(
  parameter     DEL_MODE  = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  A,
  output wire Z
);
  timeunit 1fs;
  timeprecision 1fs;

  localparam longint STEP_FS  = 25_000;
  localparam longint DELAY_FS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * STEP_FS : 0;

  if (DELAY_FS == 0) begin : direct
    assign Z = A;
  end else begin : delayed
    initial Z = 1'b0;
    always @(A) Z <= #(DELAY_FS) A;
  end
endmodule


// DELAYF starts at DEL_VALUE, LOADN low reloads it and each MOVE pulse steps
// it by one, down when DIRECTION is high.
module DELAYF #(
  parameter     DEL_MODE  = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (
  input  A, LOADN, MOVE, DIRECTION,
  output logic Z,
  output CFLAG
);
  timeunit 1fs;
  timeprecision 1fs;

  localparam longint STEP_FS = 25_000;

  int steps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  initial Z = 1'b0;

  always @(negedge LOADN) steps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  always @(posedge MOVE)
    if (LOADN) begin
      if (DIRECTION && steps > 0) steps--;
      else if (!DIRECTION && steps < 127) steps++;
    end

  assign CFLAG = (steps == 0 && DIRECTION) || (steps == 127 && !DIRECTION);

  always @(A) Z <= #(steps * STEP_FS) A;
endmodule
