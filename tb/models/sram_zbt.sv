// Behavioural model of one 2M x 36 pipelined no-bus-latency synchronous SRAM with pin timing checks.
module sram_zbt #(
  parameter string  NAME        = "sram",
  parameter longint T_CYC       = 5_000_000,   // clock period, min
  parameter longint T_CH        = 2_000_000,   // clock high, min
  parameter longint T_CL        = 2_000_000,   // clock low, min
  parameter longint T_AS        = 1_400_000,   // address and control setup
  parameter longint T_AH        = 400_000,     // address and control hold
  parameter longint T_DS        = 1_400_000,   // write data setup
  parameter longint T_DH        = 400_000,     // write data hold
  parameter longint T_CO        = 3_000_000,   // clock to data valid, max
  parameter longint T_DOH       = 1_300_000,   // data hold after clock, min
  parameter longint T_CLZ       = 1_300_000,   // clock to low impedance, min
  parameter longint T_CHZ       = 3_000_000,   // clock to high impedance, max
  parameter longint T_CLOCK_LAG = 0,           // clock reaches the part this much after address and data
  parameter longint T_RETURN    = 0,           // part's DQ pin to the FPGA input register
  parameter longint T_IN_SETUP  = 0,           // FPGA input register window, added to the invalid time
  parameter longint T_IN_HOLD   = 0
) (
  input  wire        clk,
  input  wire [20:0] addr,
  input  wire        ce_n,
  input  wire        we_n,
  inout  wire [35:0] dq
);
  timeunit 1fs;
  timeprecision 1fs;

  localparam int REPORT_LIMIT = 10;

  int errors = 0;
  int reads = 0, writes = 0;
  int contentions = 0;

  // MEMORY
  // The written words are kept in an associative array. Icarus, which
  // runs only the short four-state check, folds the address onto 4,096 words.
`ifdef __ICARUS__
  logic [35:0] memory [0:4095];
  logic        written [0:4095];
  initial for (int i = 0; i < 4096; i++) written[i] = 1'b0;

  function automatic logic [35:0] load(logic [20:0] address);
    return written[address[11:0]] ? memory[address[11:0]] : power_up(address);
  endfunction

  function automatic void store(logic [20:0] address, logic [35:0] value);
    memory[address[11:0]] = value;
    written[address[11:0]] = 1'b1;
  endfunction
`else
  logic [35:0] memory [int unsigned];

  function automatic logic [35:0] load(logic [20:0] address);
    return memory.exists(address) ? memory[address] : power_up(address);
  endfunction

  function automatic void store(logic [20:0] address, logic [35:0] value);
    memory[address] = value;
  endfunction
`endif

  // Words never written read as a fixed scramble of their address, as a part
  // holds arbitrary data after power-up.
  function automatic logic [35:0] power_up(logic [20:0] address);
    logic [63:0] x;
    x = {43'h5A5_C3A5_F0F, address} * 64'h9E37_79B9_7F4A_7C15;
    return x[63:28];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: %s: %s at %0t", NAME, message, $time);
  endtask

  // PART CLOCK
  logic part_clk;

  if (T_CLOCK_LAG > 0) begin : lagged
    initial part_clk = 1'b0;
    always @(clk) part_clk <= #(T_CLOCK_LAG) clk;
  end else begin : direct
    assign part_clk = clk;
  end

  // COMMAND PIPE
  logic        ce_sampled = 1'b0;
  logic        read1 = 1'b0, write1 = 1'b0, write2 = 1'b0;
  logic [20:0] addr1, addr2;

  // PIN HISTORY
  longint addr_change = -1, control_change = -1, dq_change = -1;
  longint rise = -1, fall = -1;
  longint data_edge = -1;          // last edge that took write data

  always @(addr) begin
    addr_change = $time;
    if (rise >= 0 && $time - rise < T_AH && ce_sampled) fail("address hold");
  end

  always @(ce_n or we_n) begin
    control_change = $time;
    if (rise >= 0 && $time - rise < T_AH) fail("CE_N or WE_N hold");
  end

  always @(dq) begin
    dq_change = $time;
    if (data_edge >= 0 && $time - data_edge < T_DH) fail("write data hold");
  end

  // OUTPUT
  logic        driving = 1'b0;
  logic [35:0] drive_value = '0;
  int          output_epoch = 0;

  assign (weak0, weak1) dq = driving ? drive_value : 36'bz;

  function automatic logic [35:0] invalid(logic [35:0] value);
`ifdef __ICARUS__
    return 36'bx;
`else
    return ~value;
`endif
  endfunction

  task automatic schedule(longint delay, bit drive, logic [35:0] value, int epoch);
    fork
      begin
        #(delay);
        if (epoch == output_epoch) begin
          driving = drive;
          drive_value = value;
        end
      end
    join_none
  endtask

  // CLOCK EDGE
  always @(posedge part_clk) begin
    logic [35:0] word;
    longint start, valid, stop;

    if (rise >= 0 && $time - rise < T_CYC) fail($sformatf("clock period %0d fs", $time - rise));
    if (fall >= 0 && $time - fall < T_CL) fail("clock low time");
    rise = $time;

    // Write data of the command two edges back
    data_edge = -1;
    if (write2) begin
      if ($time - dq_change < T_DS) fail("write data setup");
      if ($isunknown(dq)) fail("write data not driven");
      store(addr2, dq);
      writes++;
      data_edge = $time;
    end

    // Read data of the command one edge back, valid from T_CO to the next T_DOH
    output_epoch++;
    start = T_DOH + T_RETURN - T_IN_HOLD;
    valid = T_CO + T_RETURN + T_IN_SETUP;
    stop  = T_CHZ + T_RETURN;
    if (read1) begin
      word = load(addr1);
      reads++;
      if (driving) schedule(start, 1'b1, invalid(word), output_epoch);
      else         schedule(T_CLZ + T_RETURN, 1'b1, invalid(word), output_epoch);
      schedule(valid, 1'b1, word, output_epoch);
    end else if (driving) begin
      schedule(start, 1'b1, invalid(drive_value), output_epoch);
      schedule(stop, 1'b0, '0, output_epoch);
    end

    // This edge's command
    if ($isunknown(ce_n)) fail("CE_N unknown");
    ce_sampled = (ce_n === 1'b0);
    if ($time - control_change < T_AS) fail("CE_N or WE_N setup");
    if (ce_sampled) begin
      if ($isunknown(we_n) || $isunknown(addr)) fail("address or WE_N unknown");
      if ($time - addr_change < T_AS) fail("address setup");
    end
    write2 = write1;
    addr2  = addr1;
    read1  = ce_sampled && we_n === 1'b1;
    write1 = ce_sampled && we_n === 1'b0;
    addr1  = addr;
  end

  always @(negedge part_clk) begin
    if (rise >= 0 && $time - rise < T_CH) fail("clock high time");
    fall = $time;
  end

  // TWO DRIVERS
  // The part drives weakly, so any bit that the FPGA drives to another value
  // shows on the net. A driver that agrees bit for bit is not seen.
  always @(dq or driving or drive_value) begin
    #1;
    if (driving && dq !== drive_value && !$isunknown(drive_value)) begin
      contentions++;
      if (contentions <= REPORT_LIMIT)
        $display("ERROR: %s: two drivers on DQ at %0t", NAME, $time);
    end
  end

endmodule
