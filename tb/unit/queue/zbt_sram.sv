// Behavioural model of one SRAM bank (two 2M x 36 ZBT parts) and its board traces.
`timescale 1ps/1ps

module zbt_sram (
  input  logic        sram_clk,
  input  logic [20:0] sram_addr,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  inout  wire  [71:0] sram_dq,
  input  logic        fpga_driving       // any DQ driver of the FPGA is on
);

  // assumed part and board figures
  localparam time TRACE = 600;
  localparam time SETUP = 1400;
  localparam time HOLD  = 400;
  localparam time TCO   = 3000;
  localparam time TDOH  = 1300;
  localparam time TCHZ  = 3000;
  localparam time TCLZ  = 1300;

  int setup_violations, hold_violations, contentions, ce_first_edge_errors;
  int reads, writes;

  // BOARD
  logic        clock_at_part, ce_n_at_part, we_n_at_part;
  logic [20:0] addr_at_part;
  logic [71:0] dq_at_part;

  initial begin
    clock_at_part = 1'b0;
    ce_n_at_part = 1'b1;
    we_n_at_part = 1'b1;
  end

  always @(sram_clk)  clock_at_part <= #(TRACE) sram_clk;
  always @(sram_addr) addr_at_part  <= #(TRACE) sram_addr;
  always @(sram_ce_n) ce_n_at_part  <= #(TRACE) sram_ce_n;
  always @(sram_we_n) we_n_at_part  <= #(TRACE) sram_we_n;
  always @(sram_dq)   dq_at_part    <= #(TRACE) sram_dq;

  // TIMING CHECKS
  time command_change, data_change, last_edge;
  logic data_edge;

  initial begin
    command_change = 0;
    data_change = 0;
    last_edge = 0;
    data_edge = 1'b0;
    setup_violations = 0;
    hold_violations = 0;
    contentions = 0;
    ce_first_edge_errors = 0;
    reads = 0;
    writes = 0;
  end

  always @(addr_at_part or ce_n_at_part or we_n_at_part) begin
    if (last_edge > 0 && $time - last_edge < HOLD) hold_violations++;
    command_change = $time;
  end

  always @(dq_at_part) begin
    if (data_edge && $time - last_edge < HOLD && !part_driving) hold_violations++;
    data_change = $time;
  end

  // PIPELINE
  // Stage 1 holds the command of the last edge, stage 2 the one before.
  logic        read_1, read_2, write_1, write_2;
  logic [20:0] addr_1, addr_2;
  logic [71:0] memory [logic [20:0]];
  logic        part_driving;
  logic [71:0] part_value;
  logic        first_edge;

  initial begin
    read_1 = 1'b0;
    read_2 = 1'b0;
    write_1 = 1'b0;
    write_2 = 1'b0;
    part_driving = 1'b0;
    part_value = '0;
    first_edge = 1'b1;
  end

  function automatic logic [71:0] stored(logic [20:0] address);
    if (memory.exists(address)) return memory[address];
    return {3{3'b101, address}};
  endfunction

  always @(posedge clock_at_part) begin
    logic        read_0, write_0;
    logic [71:0] word;

    if (first_edge && !ce_n_at_part) ce_first_edge_errors++;
    first_edge = 1'b0;

    read_0  = !ce_n_at_part && we_n_at_part;
    write_0 = !ce_n_at_part && !we_n_at_part;
    if ($time - command_change < SETUP) setup_violations++;

    // write data of the command two edges back
    data_edge = write_2;
    if (write_2) begin
      if ($time - data_change < SETUP) setup_violations++;
      memory[addr_2] = dq_at_part;
      writes++;
    end

    // read data of the command one edge back goes out after this edge
    if (read_1) begin
      word = stored(addr_1);
      reads++;
      if ($test$plusargs("trace")) $display("%0t part read %h -> %h", $time, addr_1, word);
      fork
        begin
          automatic logic [71:0] value = word;
          #(TCLZ + TRACE);
          part_driving = 1'b1;
          part_value = ~value;
          #(TCO - TCLZ);
          part_value = value;
        end
      join_none
    end

    // the word of the command two edges back stays until TDOH, and the part
    // lets go of the bus unless another word follows
    if (read_2 && !read_1) begin
      fork
        begin
          #(TDOH + TRACE);
          part_value = ~part_value;
          #(TCHZ - TDOH);
          part_driving = 1'b0;
        end
      join_none
    end

    last_edge = $time;
    read_2  = read_1;
    write_2 = write_1;
    addr_2  = addr_1;
    read_1  = read_0;
    write_1 = write_0;
    addr_1  = addr_at_part;
  end

  assign sram_dq = part_driving ? part_value : 'z;

  always @(part_driving or fpga_driving)
    if (part_driving && fpga_driving) contentions++;

endmodule
