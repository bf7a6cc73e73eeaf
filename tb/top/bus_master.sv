// Register bus master: asynchronous accesses at the minimum handshake timing, with read and timing checks.
module bus_master #(
  parameter longint T_CTL        = 16_276_042,     // clk_ctl period
  parameter longint T_RELEASE    = 10_000_000,     // image off D after RD_N or CS_N rises
  parameter longint T_REGISTER   = 7 * 16_276_042, // strobe to RDY, registers below 0x100
  parameter longint T_SHADOW     = 300_000_000,    // strobe to RDY, SHADOW and COMMIT
  parameter longint T_STATE      = 1_000_000_000,  // strobe to RDY, STATE and STATE_SLOT, and any access
  parameter longint T_RDY_LOW    = 4 * 16_276_042  // strobe high to RDY low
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
  // alternating keeper pattern while the image must be off the bus. A bit
  // that differs from it shows an image driver at the wrong time.
  logic        master_drive = 1'b1;
  logic [15:0] master_value = 16'hA5A5;
  logic        image_may_drive = 1'b0;
  longint      data_change = 0;
  int          accesses = 0, late = 0, drive_errors = 0;

  assign (weak0, weak1) data = master_drive ? master_value : 16'bz;

  task automatic wait_until(longint t);
    if (t > $time) #(t - $time);
  endtask

  always @(data) data_change = $time;

  always @(data or master_value or master_drive) begin
    #1;
    if (master_drive && !image_may_drive && data !== master_value) begin
      drive_errors++;
      if (drive_errors <= 3) tb_pkg::error($sformatf("bus: image drives D outside a read (%h)", data));
    end
  end

  // Leaves in rdy_took the time RDY took to reach the level, or -1 after the limit.
  longint rdy_took;

  // RDY is polled every 100 ps, which is the resolution of the checks.
  task automatic wait_rdy(logic level, longint limit);
    longint start;
    start = $time;
    rdy_took = -1;
    while ($time - start <= limit) begin
      if (rdy === level) begin
        rdy_took = $time - start;
        return;
      end
      #100_000;
    end
  endtask

  function automatic longint rdy_limit(logic [11:0] address);
    if (address >= 12'h200) return T_STATE;
    if (address >= 12'h100 || address == 12'h032) return T_SHADOW;
    return T_REGISTER;
  endfunction

  task automatic access(bit write, logic [11:0] address, logic [15:0] value,
                        logic [15:0] expected, logic [15:0] mask);
    longint took;
    logic [15:0] seen;


    // Address, data, CS_N and strobe change together
    addr = address;
    cs_n = 1'b0;
    if (write) begin
      master_value = value;
      wr_n = 1'b0;
    end else begin
      master_drive = 1'b0;
      image_may_drive = 1'b1;
      rd_n = 1'b0;
    end

    wait_rdy(1'b1, T_STATE);
    took = rdy_took;
    if (took < 0) begin
      tb_pkg::error($sformatf("bus: no RDY within 1 us of a %s of 0x%03h", write ? "write" : "read", address));
    end else if (took > rdy_limit(address)) begin
      tb_pkg::error($sformatf("bus: RDY %0d ns after the strobe for 0x%03h, limit %0d ns",
                              took / 1_000_000, address, rdy_limit(address) / 1_000_000));
    end
    if (!write && took >= 0) begin
      seen = data;
      tb_pkg::checks++;
      if ($time - data_change < T_CTL)
        tb_pkg::error($sformatf("bus: read data of 0x%03h changed %0d ns before RDY", address, ($time - data_change) / 1_000_000));
      if ((seen & mask) !== (expected & mask))
        tb_pkg::error($sformatf("bus: read of 0x%03h gave %04h, expected %04h under mask %04h",
                                address, seen, expected, mask));
    end

    // Strobe and CS_N rise as RDY is seen, and address and data move at once
    wr_n = 1'b1;
    rd_n = 1'b1;
    cs_n = 1'b1;
    addr = ~address;
    if (write) master_value = ~value;
    else begin
      fork
        begin
          #(T_RELEASE);
          image_may_drive = 1'b0;
          master_value = ~master_value;
          master_drive = 1'b1;
        end
      join_none
    end
    wait_rdy(1'b0, T_STATE);
    took = rdy_took;
    if (took < 0) tb_pkg::error($sformatf("bus: RDY still high 1 us after the access to 0x%03h", address));
    else if (took > T_RDY_LOW)
      tb_pkg::error($sformatf("bus: RDY fell %0d ns after the strobe rose, limit %0d ns", took / 1_000_000, T_RDY_LOW / 1_000_000));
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
      if (kind == "W" && address == 12'h002) tb_pkg::add_quiet($time, $time + tb_pkg::param("settle_fs"));
      access(kind == "W", address, value, expected, mask);
    end
    $fclose(fd);
  end

endmodule
