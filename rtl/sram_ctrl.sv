// Command issue and read return of one 72-bit SRAM bank.

module sram_ctrl (
  input  logic                clk_sram,
  input  logic                clk_sram_fwd,
  input  logic                rst_sram,

  input  logic                cmd_valid,
  input  logic                cmd_write,
  input  logic [20:0]         cmd_addr,
  input  logic [71:0]         cmd_data,

  output logic                rsp_valid,         // reads return in order
  output logic [71:0]         rsp_data,

  output logic                sram_clk,
  output logic [20:0]         sram_addr,
  output logic                sram_ce_n,
  output logic                sram_we_n,
  inout  wire  [71:0]         sram_dq
);

  // ISSUE
  // The issuer leaves one idle cycle at every change of direction, so the
  // part and the pins never drive DQ at once. There is no backpressure.
  logic        issue_ce_n, issue_we_n;
  logic [20:0] issue_addr;
  logic [71:0] issue_data;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      issue_ce_n <= 1'b1;
      issue_we_n <= 1'b1;
    end else begin
      issue_ce_n <= !cmd_valid;
      if (cmd_valid)
        issue_we_n <= !cmd_write;
    end

  // The address and data load every cycle. An enable from cmd_valid reached
  // all 93 of them in one long route, and with CE_N high the part ignores
  // what they hold.
  always_ff @(posedge clk_sram) begin
    issue_addr <= cmd_addr;
    issue_data <= cmd_data;
  end

`ifndef SYNTHESIS
  // The check wakes on the reset as the issuer does, so lint sees the reset
  // used only asynchronously.
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (!rst_sram && cmd_valid && !issue_ce_n && (cmd_write == issue_we_n))
      $error("sram_ctrl: change of direction with no idle cycle");
`endif

  // RESPONSE
  logic        read_valid;
  logic [71:0] read_data;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) rsp_valid <= 1'b0;
    else          rsp_valid <= read_valid;

  always_ff @(posedge clk_sram)
    rsp_data <= read_data;

  // PINS
  sram_io pins (
    .clk_sram     (clk_sram),
    .clk_sram_fwd (clk_sram_fwd),
    .rst_sram     (rst_sram),
    .addr         (issue_addr),
    .ce_n         (issue_ce_n),
    .we_n         (issue_we_n),
    .write_data   (issue_data),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .sram_clk     (sram_clk),
    .sram_addr    (sram_addr),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_dq      (sram_dq)
  );

endmodule
