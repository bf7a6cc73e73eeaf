// Command issue and read return of one 72-bit SRAM bank.

module sram_ctrl #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk_sram,
  input  logic                clk_sram_fwd,
  input  logic                rst_sram,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                cmd_write,
  input  logic [20:0]         cmd_addr,
  input  logic [71:0]         cmd_data,
  input  logic [TAG_BITS-1:0] cmd_tag,

  output logic                rsp_valid,
  output logic [TAG_BITS-1:0] rsp_tag,
  output logic [71:0]         rsp_data,

  output logic                sram_clk,
  output logic [20:0]         sram_addr,
  output logic                sram_ce_n,
  output logic                sram_we_n,
  inout  wire  [71:0]         sram_dq
);

  // ISSUE
  // A change of direction costs one idle cycle, so the part and the pins
  // never drive DQ at once.
  logic        issue_ce_n, issue_we_n;
  logic [20:0] issue_addr;
  logic [71:0] issue_data;
  logic        accept, turnaround;

  assign turnaround = !issue_ce_n && (cmd_write == issue_we_n);
  assign cmd_ready  = !rst_sram && !turnaround;
  assign accept     = cmd_valid && cmd_ready;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      issue_ce_n <= 1'b1;
      issue_we_n <= 1'b1;
    end else begin
      issue_ce_n <= !accept;
      if (accept)
        issue_we_n <= !cmd_write;
    end

  always_ff @(posedge clk_sram)
    if (accept) begin
      issue_addr <= cmd_addr;
      issue_data <= cmd_data;
    end

  // OUTSTANDING READ TAGS
  // Reads return in issue order after a fixed delay, and at most eight are
  // in flight between the issue register and the response.
  logic [TAG_BITS-1:0] tag_store [8];
  logic [2:0]          tag_head, tag_tail;
  logic                read_valid;
  logic [71:0]         read_data;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (accept && !cmd_write)
        tag_tail <= tag_tail + 1'b1;
      if (read_valid)
        tag_head <= tag_head + 1'b1;
    end

  always_ff @(posedge clk_sram)
    if (accept && !cmd_write)
      tag_store[tag_tail] <= cmd_tag;

  // RESPONSE
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) rsp_valid <= 1'b0;
    else          rsp_valid <= read_valid;

  always_ff @(posedge clk_sram) begin
    rsp_tag  <= tag_store[tag_head];
    rsp_data <= read_data;
  end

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
