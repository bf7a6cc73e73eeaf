// Behavioural model of one 2M x 36 pipelined no-bus-latency synchronous SRAM with pin timing checks.
module sram_zbt #(
  parameter string  NAME        = "sram",
  parameter int     PART        = 0,           // pin group of the pad discovery, 0 to 7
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
  parameter longint T_CLOCK_LAG = 0,           // clock reaches the part this much later than address and data
  parameter longint T_RETURN    = 0,           // FPGA clock pin to the part, and the part's DQ back to the FPGA register
  parameter longint T_IN_SETUP  = 0,           // FPGA input register window, added to the invalid time
  parameter longint T_IN_HOLD   = 0,
  parameter longint T_CLOCK_PAD = 0,           // FPGA clock register to the part's clock pin, plus the trace back
  parameter longint T_DRIVE_PAD = 0            // FPGA tristate register to its DQ pad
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

  // PART PINS
  // Clock and signals are seen at the FPGA registers. The later of the two
  // is delayed by their difference at the part, so every check below works
  // in the part's own time.
  localparam longint CLOCK_DELAY = T_CLOCK_LAG > 0 ? T_CLOCK_LAG : 0;
  localparam longint DATA_DELAY  = T_CLOCK_LAG < 0 ? -T_CLOCK_LAG : 0;

  logic        part_clk;
  logic [20:0] part_addr;
  logic        part_ce_n, part_we_n;
  logic [35:0] part_dq;

  if (CLOCK_DELAY > 0) begin : lagged_clock
    initial part_clk = 1'b0;
    always @(clk) part_clk <= #(CLOCK_DELAY) clk;
  end else begin : direct_clock
    assign part_clk = clk;
  end

  if (DATA_DELAY > 0) begin : lagged_data
    initial begin
      part_ce_n = 1'b1;
      part_we_n = 1'b1;
      #1;
      part_addr = addr;
      part_ce_n = ce_n;
      part_we_n = we_n;
      part_dq = dq;
    end
    always @(addr) part_addr <= #(DATA_DELAY) addr;
    always @(ce_n) part_ce_n <= #(DATA_DELAY) ce_n;
    always @(we_n) part_we_n <= #(DATA_DELAY) we_n;
    always @(dq)   part_dq   <= #(DATA_DELAY) dq;
  end else begin : direct_data
    assign part_addr = addr;
    assign part_ce_n = ce_n;
    assign part_we_n = we_n;
    assign part_dq   = dq;
  end

  // COMMAND PIPE
  logic        ce_sampled = 1'b0;
  logic        read1 = 1'b0, write1 = 1'b0, write2 = 1'b0;
  logic [20:0] addr1, addr2;

  // PIN HISTORY
  longint addr_change = -1, control_change = -1, dq_change = -1;
  longint rise = -1, fall = -1;
  longint data_edge = -1;          // last edge that took write data

  always @(part_addr) begin
    addr_change = $time;
    if (rise >= 0 && $time - rise < T_AH && ce_sampled) fail("address hold");
  end

  always @(part_ce_n or part_we_n) begin
    control_change = $time;
    if (rise >= 0 && $time - rise < T_AH) fail("CE_N or WE_N hold");
  end

  always @(part_dq) begin
    dq_change = $time;
    if (data_edge >= 0 && $time - data_edge < T_DH) fail("write data hold");
  end

  // OUTPUT
  logic        driving = 1'b0;
  logic [35:0] drive_value = '0;
  logic        output_on = 1'b0;   // the part's output drove in the cycle now ending
  logic [35:0] output_word = '0;

  // Drive intervals at the FPGA's pads, for the two-driver check
  localparam longint OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  longint part_from = 0;
  longint part_starts [$], part_ends [$];

  // PAD DISCOVERY
  // Names this part's 36 pins to the FPGA's BB models before any clock runs.
  logic        naming = 1'b0;
  logic [35:0] name_value = '0;

  assign dq = naming ? name_value : driving ? drive_value : 36'bz;

  initial begin
    #10;
    naming = 1'b1;
    name_value = '1;
    for (int i = 7; i >= 0; i--) begin
      #10;
      for (int b = 0; b < 36; b++) name_value[b] = ((PART * 36 + b) >> i) & 1;
    end
    #10;
    name_value = '0;
    #10;
    naming = 1'b0;
    #10;
    if ($test$plusargs("no_drive_check"))
      $display("NOTE: %s: two-driver check off", NAME);
    else if (ecp5_sim_pkg::group_pins[PART] != 36)
      fail($sformatf("%0d of 36 DQ pins found at FPGA BB cells, so two drivers cannot be checked",
                     ecp5_sim_pkg::group_pins[PART]));
  end

  function automatic logic [35:0] invalid(logic [35:0] value);
`ifdef __ICARUS__
    return 36'bx;
`else
    return ~value;
`endif
  endfunction

  // Events of one edge may land after the next edge, so they are never
  // cancelled; each edge's events come later than the previous edge's.
  task automatic schedule(longint delay, bit drive, logic [35:0] value);
    fork
      begin
        #(delay);
        driving = drive;
        drive_value = value;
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
      if ($isunknown(part_dq)) fail("write data not driven");
      store(addr2, part_dq);
      writes++;
      data_edge = $time;
    end

    // Read data of the command one edge back, valid from T_CO to the next T_DOH
    start = T_DOH + T_RETURN - CLOCK_DELAY - T_IN_HOLD;
    valid = T_CO + T_RETURN - CLOCK_DELAY + T_IN_SETUP;
    stop  = T_CHZ + T_RETURN - CLOCK_DELAY;
    if (read1) begin
      word = load(addr1);
      reads++;
      if (output_on) schedule(start, 1'b1, invalid(word));
      else           schedule(T_CLZ + T_RETURN - CLOCK_DELAY, 1'b1, invalid(word));
      schedule(valid, 1'b1, word);
      output_word = word;
    end else if (output_on) begin
      schedule(start, 1'b1, invalid(output_word));
      schedule(stop, 1'b0, '0);
    end
    if (read1 && !output_on) part_from = $time - CLOCK_DELAY + T_CLOCK_PAD + T_CLZ;
    if (!read1 && output_on) close_part($time - CLOCK_DELAY + T_CLOCK_PAD + T_CHZ);
    output_on = read1;
    check_fpga();

    // This edge's command
    if ($isunknown(part_ce_n)) fail("CE_N unknown");
    ce_sampled = (part_ce_n === 1'b0);
    if ($time - control_change < T_AS) fail("CE_N or WE_N setup");
    if (ce_sampled) begin
      if ($isunknown(part_we_n) || $isunknown(part_addr)) fail("address or WE_N unknown");
      if ($time - addr_change < T_AS) fail("address setup");
    end
    write2 = write1;
    addr2  = addr1;
    read1  = ce_sampled && part_we_n === 1'b1;
    write1 = ce_sampled && part_we_n === 1'b0;
    addr1  = part_addr;
  end

  always @(negedge part_clk) begin
    if (rise >= 0 && $time - rise < T_CH) fail("clock high time");
    fall = $time;
  end

  // TWO DRIVERS
  // Drive intervals of both sides are compared at the FPGA's DQ pads, as
  // the I/O budget does: the part's from its clock pin plus the trace, the
  // FPGA's from its BB cells' tristate control plus T_DRIVE_PAD. Each
  // interval is checked when it closes against the other side's recent and
  // open intervals.
  int fpga_checked = 0;

  function automatic void report(longint from, longint to);
    contentions++;
    if (contentions <= REPORT_LIMIT)
      $display("ERROR: %s: two drivers on DQ from %0d to %0d ps at the FPGA's pads", NAME, from / 1000, to / 1000);
  endfunction

  function automatic void against_part(longint from, longint to);
    for (int i = 0; i <= part_starts.size(); i++) begin
      longint other_from, other_to;
      if (i < part_starts.size()) begin
        other_from = part_starts[i];
        other_to = part_ends[i];
      end else if (output_on) begin
        other_from = part_from;
        other_to = OPEN;
      end else begin
        break;
      end
      if (from < other_to && other_from < to)
        report(from > other_from ? from : other_from, to < other_to ? to : other_to);
    end
  endfunction

  function automatic void against_fpga(longint from, longint to);
    int first;
    first = ecp5_sim_pkg::closed_count[PART] > ecp5_sim_pkg::KEPT ? ecp5_sim_pkg::closed_count[PART] - ecp5_sim_pkg::KEPT : 0;
    for (int n = first; n <= ecp5_sim_pkg::closed_count[PART]; n++) begin
      longint other_from, other_to;
      if (n < ecp5_sim_pkg::closed_count[PART]) begin
        other_from = ecp5_sim_pkg::closed_from[PART][n % ecp5_sim_pkg::KEPT] + T_DRIVE_PAD;
        other_to = ecp5_sim_pkg::closed_to[PART][n % ecp5_sim_pkg::KEPT] + T_DRIVE_PAD;
      end else if (ecp5_sim_pkg::group_on[PART] > 0) begin
        other_from = ecp5_sim_pkg::group_from[PART] + T_DRIVE_PAD;
        other_to = OPEN;
      end else begin
        break;
      end
      if (from < other_to && other_from < to)
        report(from > other_from ? from : other_from, to < other_to ? to : other_to);
    end
  endfunction

  function automatic void close_part(longint to);
    against_fpga(part_from, to);
    part_starts.push_back(part_from);
    part_ends.push_back(to);
    if (part_starts.size() > ecp5_sim_pkg::KEPT) begin
      void'(part_starts.pop_front());
      void'(part_ends.pop_front());
    end
  endfunction

  // FPGA intervals that closed since the last edge
  function automatic void check_fpga();
    for (; fpga_checked < ecp5_sim_pkg::closed_count[PART]; fpga_checked++)
      against_part(ecp5_sim_pkg::closed_from[PART][fpga_checked % ecp5_sim_pkg::KEPT] + T_DRIVE_PAD,
                   ecp5_sim_pkg::closed_to[PART][fpga_checked % ecp5_sim_pkg::KEPT] + T_DRIVE_PAD);
  endfunction

endmodule
