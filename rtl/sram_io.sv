// Pin stage and I/O cells of one 72-bit SRAM bank.

module sram_io
  import narni_pkg::*;
(
  input  logic        clk_sram,
  input  logic        clk_sram_fwd,      // phase-shifted copy for the SRAM clock pin
  input  logic        rst_sram,

  input  logic [20:0] addr,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic [71:0] write_data,        // with its write command
  output logic        read_valid,
  output logic [71:0] read_data,

  output logic        sram_clk,
  output logic [20:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  inout  wire  [71:0] sram_dq
);

  // The input register takes a read word on the third clk_sram edge after the
  // address register launched its command. No input delay cell is used.
  localparam int CAPTURE_CYCLES = 3;

  // That edge holds only for a forwarded clock 15 to 21 fine steps late
  // (3.05 to 4.27 ns), so another phase stops elaboration.
  localparam int PHASE_STEPS = 8 * SRAM_PHASE_COARSE + SRAM_PHASE_FINE;

  if (PHASE_STEPS < 15 || PHASE_STEPS > 21) begin : phase_check
    $fatal(1, "sram_io: SRAM clock phase of %0d fine steps is outside the window of the capture edge",
           PHASE_STEPS);
  end

  // The part takes write data two edges after its command.
  localparam int WRITE_DATA_CYCLES = 2;

  // COMMAND PIPE
  // The pipe stages sit next to their pins. Bank B has its address and data
  // pins about 100 columns apart, so the two pipes are kept separate.
  // No stage that feeds a pin register has a reset, because rst_sram comes
  // from the die centre and would be the longest route of its domain. They
  // power up idle and follow the issue register, which rst_sram holds idle.
  logic [20:0] command_addr;
  logic        command_ce_n = 1'b1;
  logic        command_we_n = 1'b1;

  always_ff @(posedge clk_sram) begin
    command_addr <= addr;
    command_ce_n <= ce_n;
    command_we_n <= we_n;
  end

  // DATA PIPE
  // Write data waits for its edge here. Each byte lane has its own release
  // chain, kept apart in synthesis, so that every copy can sit along the
  // route to its own nine pins. Bank B has lanes on the left and the bottom.
  localparam int BYTE_LANES = 8;

  logic [71:0]           write_delay [WRITE_DATA_CYCLES];
  logic [71:0]           data_out;
  logic [BYTE_LANES-1:0] data_release;
  logic [71:0]           data_in;

  for (genvar lane = 0; lane < BYTE_LANES; lane++) begin : byte_lane
    logic [WRITE_DATA_CYCLES-1:0] release_delay = '1;
    logic                         release_out = 1'b1;

    (* keep *) always_ff @(posedge clk_sram) begin
      release_delay <= {release_delay[WRITE_DATA_CYCLES-2:0], ce_n || we_n};
      release_out   <= release_delay[WRITE_DATA_CYCLES-1];
    end

    assign data_release[lane] = release_out;
  end

  always_ff @(posedge clk_sram) begin
    write_delay[0] <= write_data;
    for (int i = 1; i < WRITE_DATA_CYCLES; i++)
      write_delay[i] <= write_delay[i-1];
    data_out <= write_delay[WRITE_DATA_CYCLES-1];
  end

  // READ RETURN
  // read_pending[0] loads with the command pipe, so stage k follows the pins
  // by k - 1 edges and the read pipe by one more than the capture. The chain
  // starts at the issue register, not at the pins.
  logic [CAPTURE_CYCLES+2:0] read_pending;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) read_pending <= '0;
    else          read_pending <= {read_pending[CAPTURE_CYCLES+1:0], !ce_n && we_n};

  always_ff @(posedge clk_sram)
    read_data <= data_in;

  assign read_valid = read_pending[CAPTURE_CYCLES+2];

  // CLOCK PIN
  logic clock_to_pad;

  ODDRX1F #(.GSR("DISABLED")) clock_ddr (
    .SCLK(clk_sram_fwd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(clock_to_pad));
  OB clock_buffer (.I(clock_to_pad), .O(sram_clk));

  // ADDRESS AND CONTROL PINS
  // Pin registers have no reset. CE_N and WE_N power up high, as do the
  // pipe stages in front of them, so the first clock edge keeps CE_N high.
  logic [20:0] addr_to_pad;
  logic        ce_n_to_pad, we_n_to_pad;

  for (genvar i = 0; i < 21; i++) begin : addr_pin
    OFS1P3DX #(.GSR("DISABLED")) register (
      .SCLK(clk_sram), .SP(1'b1), .CD(1'b0), .D(command_addr[i]), .Q(addr_to_pad[i]));
    OB buffer (.I(addr_to_pad[i]), .O(sram_addr[i]));
  end

  OFS1P3BX #(.GSR("DISABLED")) ce_n_register (
    .SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(command_ce_n), .Q(ce_n_to_pad));
  OB ce_n_buffer (.I(ce_n_to_pad), .O(sram_ce_n));

  OFS1P3BX #(.GSR("DISABLED")) we_n_register (
    .SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(command_we_n), .Q(we_n_to_pad));
  OB we_n_buffer (.I(we_n_to_pad), .O(sram_we_n));

  // DATA PINS
  for (genvar i = 0; i < 72; i++) begin : dq_pin
    logic out_bit, release_bit, in_bit;

    OFS1P3DX #(.GSR("DISABLED")) out_register (
      .SCLK(clk_sram), .SP(1'b1), .CD(1'b0), .D(data_out[i]), .Q(out_bit));
    OFS1P3BX #(.GSR("DISABLED")) release_register (
      .SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(data_release[i / 9]), .Q(release_bit));
    BB buffer (.I(out_bit), .T(release_bit), .O(in_bit), .B(sram_dq[i]));
    IFS1P3DX #(.GSR("DISABLED")) in_register (
      .SCLK(clk_sram), .SP(1'b1), .CD(1'b0), .D(in_bit), .Q(data_in[i]));
  end

endmodule
