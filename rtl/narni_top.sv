// Top level of the beam pre-compensator: pins, clocks, I/O cells and units.
module narni_top #(
  parameter int SLOT_SAMPLES = 15360
) (
  // REFERENCE AND RESET
  input  logic        ref_clk,
  input  logic        rst_n,

  // INBOUND LINKS
  input  logic        rx0_clk,
  input  logic [7:0]  rx0_data,
  input  logic        rx1_clk,
  input  logic [7:0]  rx1_data,

  // OUTBOUND LINKS
  output logic        tx0_clk,
  output logic [7:0]  tx0_data,
  output logic        tx1_clk,
  output logic [7:0]  tx1_data,

  // TIME TAG
  input  logic        tt_in,

  // SRAM BANK A
  output logic        sa_clk,
  output logic [20:0] sa_addr,
  output logic        sa_ce_n,
  output logic        sa_we_n,
  inout  wire  [71:0] sa_dq,

  // SRAM BANK B
  output logic        sb_clk,
  output logic [20:0] sb_addr,
  output logic        sb_ce_n,
  output logic        sb_we_n,
  inout  wire  [71:0] sb_dq,

  // REGISTER BUS
  input  logic [11:0] bus_addr,
  inout  wire  [15:0] bus_data,
  input  logic        bus_cs_n,
  input  logic        bus_rd_n,
  input  logic        bus_wr_n,
  output logic        bus_rdy,
  output logic        bus_int_n
);
endmodule
