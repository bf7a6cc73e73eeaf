// Controller and pins of one bank against the part model, random traffic.
`timescale 1ps/1ps

module tb_sram_ctrl;

  localparam time PERIOD = 6510;
  localparam int  COMMANDS = 20000;

  logic clk_sram = 1'b0, clk_sram_fwd = 1'b0, rst_sram = 1'b0;

  // reset is asserted from power-up, before the first clock edge
  initial #1 rst_sram = 1'b1;

  initial forever #(PERIOD / 2) clk_sram = !clk_sram;
  // The forwarded clock lags by the package's SRAM phase, in VCO periods of
  // 1627.6 ps and eighths of one (3662 ps). +phase=<ps> moves it off that
  // value and +no_turnaround removes the idle cycle, to see the part checks
  // fail.
  time phase = time'(narni_pkg::SRAM_PHASE_COARSE * 1627.6 + narni_pkg::SRAM_PHASE_FINE * 203.45);

  initial begin
    if ($value$plusargs("phase=%d", phase)) $display("forwarded clock phase %0d ps", phase);
    #(phase);
    forever #(PERIOD / 2) clk_sram_fwd = !clk_sram_fwd;
  end

  bit no_turnaround;
  initial no_turnaround = $test$plusargs("no_turnaround");

  logic        cmd_valid, cmd_write;
  logic [20:0] cmd_addr;
  logic [71:0] cmd_data;
  logic        rsp_valid;
  logic [71:0] rsp_data;

  logic        sram_clk, sram_ce_n, sram_we_n;
  logic [20:0] sram_addr;
  wire  [71:0] sram_dq;
  logic [71:0] fpga_drivers;

  sram_ctrl dut (
    .clk_sram, .clk_sram_fwd, .rst_sram,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_data,
    .rsp_valid, .rsp_data,
    .sram_clk, .sram_addr, .sram_ce_n, .sram_we_n, .sram_dq);

  zbt_sram part (
    .sram_clk, .sram_addr, .sram_ce_n, .sram_we_n, .sram_dq,
    .fpga_driving(|fpga_drivers));

  // CHECK COLLECTION
  int capture_count [72];

  for (genvar i = 0; i < 72; i++) begin : pin_probe
    assign fpga_drivers[i] = dut.pins.dq_pin[i].buffer.driving;
    always @(posedge clk_sram) capture_count[i] = dut.pins.dq_pin[i].in_register.violations;
  end

  function automatic int capture_violations();
    int total = 0;
    foreach (capture_count[i]) total += capture_count[i];
    return total;
  endfunction

  // STIMULUS AND SCOREBOARD
  logic [71:0] shadow [logic [20:0]];
  logic [71:0] expected [$];
  int errors = 0, issued = 0, returned = 0, writes = 0, idle_inserted = 0;
  logic last_valid = 1'b0, last_write = 1'b0;

  function automatic logic [71:0] shadow_word(logic [20:0] address);
    if (shadow.exists(address)) return shadow[address];
    return {3{3'b101, address}};
  endfunction

  task automatic drive_random();
    cmd_valid = ($urandom_range(0, 9) < 8);
    cmd_write = $urandom_range(0, 1);
    // a small address range so that reads meet recent writes
    cmd_addr  = {$urandom_range(0, 3), 6'($urandom), 13'($urandom_range(0, 15))};
    cmd_data  = {8'($urandom), 32'($urandom), 32'($urandom)};
    // the issuer's rule: one idle cycle at a change of direction
    if (cmd_valid && last_valid && cmd_write != last_write && !no_turnaround) begin
      cmd_valid = 1'b0;
      idle_inserted++;
    end
    last_valid = cmd_valid;
    if (cmd_valid) last_write = cmd_write;
  endtask

  initial begin
    cmd_valid = 1'b0;
    cmd_write = 1'b0;
    cmd_addr  = '0;
    cmd_data  = '0;
    repeat (5) @(posedge clk_sram);
    #1 rst_sram = 1'b0;

    while (issued < COMMANDS) begin
      @(negedge clk_sram);
      drive_random();
      @(posedge clk_sram);
      if (cmd_valid) begin
        if (cmd_write) begin
          shadow[cmd_addr] = cmd_data;
          writes++;
        end else begin
          expected.push_back(shadow_word(cmd_addr));
        end
        issued++;
      end
    end
    @(negedge clk_sram);
    cmd_valid = 1'b0;
    repeat (20) @(posedge clk_sram);

    if (expected.size() != 0) begin
      $display("FAIL %0d reads never returned", expected.size());
      errors++;
    end
    if (part.setup_violations || part.hold_violations || part.contentions ||
        part.ce_first_edge_errors) begin
      $display("FAIL part checks: setup %0d hold %0d contention %0d first-edge CE %0d",
               part.setup_violations, part.hold_violations, part.contentions,
               part.ce_first_edge_errors);
      errors++;
    end
    if (capture_violations() != 0) begin
      $display("FAIL %0d setup or hold violations at the capture registers",
               capture_violations());
      errors++;
    end
    if (part.writes != writes) begin
      $display("FAIL part saw %0d writes of %0d", part.writes, writes);
      errors++;
    end
    $display("commands %0d, writes %0d, reads returned %0d, idle cycles %0d",
             issued, writes, returned, idle_inserted);
    $display("part: setup %0d hold %0d contention %0d", part.setup_violations,
             part.hold_violations, part.contentions);
    if (errors == 0) $display("PASS tb_sram_ctrl");
    else             $display("FAIL tb_sram_ctrl, %0d errors", errors);
    $finish;
  end

  always @(posedge clk_sram)
    if (!rst_sram && rsp_valid) begin
      returned++;
      if (expected.size() == 0) begin
        $display("FAIL response with no read outstanding at %0t", $time);
        errors++;
      end else begin
        if (rsp_data !== expected[0]) begin
          if (errors < 10)
            $display("FAIL read %0d data %h, expected %h at %0t",
                     returned, rsp_data, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
      end
    end

endmodule
