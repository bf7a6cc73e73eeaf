// Register bus master: asynchronous accesses from the model's list, with RDY handshake and read checks.
module bus_master #(
  parameter longint T_SETUP   = 10_000_000,    // address, data and CS_N before the strobe
  parameter longint T_HOLD    = 10_000_000,    // address and data after the strobe
  parameter longint T_RECOVER = 20_000_000,    // strobe high before the next access
  parameter longint T_RELEASE = 15_000_000,    // FPGA off bus_data after RD_N rises
  parameter longint T_TIMEOUT = 2_000_000_000  // longest wait for RDY
) (
  output logic [11:0] addr,
  inout  wire  [15:0] data,
  output logic        cs_n,
  output logic        rd_n,
  output logic        wr_n,
  input  wire         rdy
);
  timeunit 1fs;
  timeprecision 1fs;

  // DATA BUS
  // The master always drives weakly: the written word during a write, and an
  // alternating keeper pattern while the FPGA must be off the bus. A bit that
  // differs from it shows an FPGA driver at the wrong time.
  logic        master_drive = 1'b1;
  logic [15:0] master_value = 16'hA5A5;
  logic        fpga_may_drive = 1'b0;
  int          accesses = 0, late = 0;

  assign (weak0, weak1) data = master_drive ? master_value : 16'bz;

  task automatic wait_until(longint t);
    if (t > $time) #(t - $time);
  endtask

  task automatic wait_rdy(logic level, string what, logic [11:0] address);
    longint start;
    start = $time;
    while (rdy !== level) begin
      #1000;
      if ($time - start > T_TIMEOUT) begin
        tb_pkg::error($sformatf("bus: RDY not %0d within %0d ns of %s at 0x%03h", level,
                                T_TIMEOUT / 1_000_000, what, address));
        return;
      end
    end
  endtask

  always @(data or master_value or master_drive) begin
    #1;
    if (master_drive && !fpga_may_drive && data !== master_value)
      tb_pkg::error($sformatf("bus: bus_data driven by the FPGA outside a read (%h)", data));
  end

  task automatic access(bit write, logic [11:0] address, logic [15:0] value,
                        logic [15:0] expected, logic [15:0] mask);
    logic [15:0] seen;
    wait_rdy(1'b0, "the previous access", address);
    addr = address;
    cs_n = 1'b0;
    if (write) master_value = value;
    else begin
      master_drive = 1'b0;
      fpga_may_drive = 1'b1;
    end
    #(T_SETUP);
    if (write) wr_n = 1'b0;
    else rd_n = 1'b0;
    wait_rdy(1'b1, write ? "a write" : "a read", address);
    if (!write) begin
      seen = data;
      tb_pkg::checks++;
      if ($isunknown(seen))
        tb_pkg::error($sformatf("bus: read of 0x%03h returned %h", address, seen));
      else if ((seen & mask) !== (expected & mask))
        tb_pkg::error($sformatf("bus: read of 0x%03h gave %04h, expected %04h under mask %04h",
                                address, seen, expected, mask));
    end
    wr_n = 1'b1;
    rd_n = 1'b1;
    #(T_HOLD);
    cs_n = 1'b1;
    if (!write) begin
      #(T_RELEASE - T_HOLD);
      fpga_may_drive = 1'b0;
      master_drive = 1'b1;
    end
    master_value = ~master_value;
    #(T_RECOVER);
    accesses++;
  endtask

  // SCRIPT
  // A line whose time has passed while the previous access was still open
  // starts at once and is counted as late.
  initial begin
    int     fd, count;
    longint t;
    string  kind;
    logic [15:0] value, expected, mask;
    logic [11:0] address;
    addr = '0;
    cs_n = 1'b1;
    rd_n = 1'b1;
    wr_n = 1'b1;
    tb_pkg::setup();
    fd = tb_pkg::open_input("bus.txt");
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%d %s", t, kind);
      if (count <= 0) break;
      if (count != 2) $fatal(1, "bus.txt: unreadable line");
      if (kind == "W") begin
        if ($fscanf(fd, "%h %h\n", address, value) != 2) $fatal(1, "bus.txt: unreadable write at %0d", t);
      end else if (kind == "R") begin
        if ($fscanf(fd, "%h %h %h\n", address, expected, mask) != 3)
          $fatal(1, "bus.txt: unreadable read at %0d", t);
      end else begin
        $fatal(1, "bus.txt: unknown access %s", kind);
      end
      if ($time > t) late++;
      wait_until(t);
      if (kind == "W" && address == 12'h002) tb_pkg::add_quiet($time, $time + tb_pkg::param_or("settle_fs", 0));
      access(kind == "W", address, value, expected, mask);
    end
    $fclose(fd);
  end

endmodule
