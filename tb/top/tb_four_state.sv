// Short four-state run: no control output of narni_top may be unknown once reset is over.
module tb_four_state;
  timeunit 1fs;
  timeprecision 1fs;

  parameter longint RESET_FS     = 1_000_000_000;    // external reset held
  parameter longint CHECK_FS     = 30_000_000_000;   // PLLs locked and every domain out of reset
  parameter longint END_FS       = 60_000_000_000;

  localparam longint SAMPLE_NUM = 97_656_250;
  localparam longint SAMPLE_DEN = 3;

  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_clk = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        tt_in = 1'b0;
  wire         tx0_clk, tx1_clk;
  wire  [7:0]  tx0_data, tx1_data;
  wire         sa_clk, sa_ce_n, sa_we_n, sb_clk, sb_ce_n, sb_we_n;
  wire  [20:0] sa_addr, sb_addr;
  wire  [71:0] sa_dq, sb_dq;
  logic [11:0] bus_addr = '0;
  wire  [15:0] bus_data;
  logic        bus_cs_n = 1'b1, bus_rd_n = 1'b1, bus_wr_n = 1'b1;
  wire         bus_rdy, bus_int_n;

  pullup bus_pull [15:0] (bus_data);

  narni_top dut (
    .ref_clk, .rst_n,
    .rx0_clk(rx_clk), .rx0_data(rx_data), .rx1_clk(rx_clk), .rx1_data(rx_data),
    .tx0_clk, .tx0_data, .tx1_clk, .tx1_data,
    .tt_in,
    .sa_clk, .sa_addr, .sa_ce_n, .sa_we_n, .sa_dq,
    .sb_clk, .sb_addr, .sb_ce_n, .sb_we_n, .sb_dq,
    .bus_addr, .bus_data, .bus_cs_n, .bus_rd_n, .bus_wr_n, .bus_rdy, .bus_int_n
  );

  sram_zbt #(.NAME("SRAM A0"), .PART(0)) sram_a0 (.clk(sa_clk), .addr(sa_addr), .ce_n(sa_ce_n), .we_n(sa_we_n), .dq(sa_dq[35:0]));
  sram_zbt #(.NAME("SRAM A1"), .PART(1)) sram_a1 (.clk(sa_clk), .addr(sa_addr), .ce_n(sa_ce_n), .we_n(sa_we_n), .dq(sa_dq[71:36]));
  sram_zbt #(.NAME("SRAM B0"), .PART(2)) sram_b0 (.clk(sb_clk), .addr(sb_addr), .ce_n(sb_ce_n), .we_n(sb_we_n), .dq(sb_dq[35:0]));
  sram_zbt #(.NAME("SRAM B1"), .PART(3)) sram_b1 (.clk(sb_clk), .addr(sb_addr), .ce_n(sb_ce_n), .we_n(sb_we_n), .dq(sb_dq[71:36]));

  // STIMULUS
  // Reference, a reset pulse, and both inbound links sending training words
  // on one forwarded clock, with the data centred.
  initial begin
    for (longint k = 0; ; k++) begin
      #((k + 1) * SAMPLE_NUM / (2 * SAMPLE_DEN) - k * SAMPLE_NUM / (2 * SAMPLE_DEN));
      ref_clk = ~ref_clk;
    end
  end

  // The reset falls just after time zero, so every asynchronous reset sees
  // an edge once all processes wait, as after configuration.
  initial begin
    #1_000;
    rst_n = 1'b0;
    #(RESET_FS);
    rst_n = 1'b1;
  end

  initial begin
    #(RESET_FS);
    for (longint bit_count = 0; ; bit_count++) begin
      rx_data = {8{bit_count % 16 < 8}};
      #(SAMPLE_NUM / SAMPLE_DEN / 32);
      rx_clk = bit_count % 2 == 0;
      #(SAMPLE_NUM / SAMPLE_DEN / 32);
    end
  end

  // CHECK
  wire [24:0] control = {bus_rdy, bus_int_n, sa_ce_n, sa_we_n, sb_ce_n, sb_we_n,
                         tx0_clk, tx0_data, tx1_clk, tx1_data, sa_clk, sb_clk};
  int errors = 0;
  bit checking = 1'b0;

  task automatic look();
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 10)
        $display("ERROR: %0t: unknown control output: bus_rdy %b bus_int_n %b sa_ce_n %b sa_we_n %b sb_ce_n %b sb_we_n %b tx0 %b %b tx1 %b %b sa_clk %b sb_clk %b",
                 $time, bus_rdy, bus_int_n, sa_ce_n, sa_we_n, sb_ce_n, sb_we_n,
                 tx0_clk, tx0_data, tx1_clk, tx1_data, sa_clk, sb_clk);
    end
  endtask

  always @(control) look();

  initial begin
    #(CHECK_FS);
    checking = 1'b1;
    look();
    #(END_FS - CHECK_FS);
    if (errors == 0 && sram_a0.errors + sram_b0.errors + sram_a1.errors + sram_b1.errors == 0)
      $display("TB RESULT: PASS (control outputs known from %0d to %0d ns)", CHECK_FS / 1_000_000, END_FS / 1_000_000);
    else
      $display("TB RESULT: FAIL (%0d unknown control outputs, %0d SRAM pin errors)", errors,
               sram_a0.errors + sram_b0.errors + sram_a1.errors + sram_b1.errors);
    $finish;
  end

endmodule
