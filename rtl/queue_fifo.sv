// Single-clock block-RAM FIFO with its head in registers.

module queue_fifo #(
  parameter int WIDTH      = 112,
  parameter int DEPTH_LOG2 = 9,
  parameter int FLAG       = 0          // bit of the head word given on out_flag
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_flag     // out_data[FLAG] from a flip-flop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  if (DEPTH_LOG2 != 9) begin : depth_check
    $error("queue_fifo: the block RAM holds 512 words");
  end

  // STORAGE
  // A word leaves the block RAM two cycles after its read, one for the array
  // and one for the output register. The head buffer holds four words, so a
  // read can start from registered counts alone and still keep one word a
  // cycle flowing. A pop only moves the head pointer.
  logic [DEPTH_LOG2:0] write_pointer, read_pointer, read_pointer_next;
  logic                store_empty, one_stored, push, fetch, pop;
  logic [DEPTH_LOG2:4]  write_sixteens;                   // pointer copy beside the fill test
  logic [DEPTH_LOG2:4]  full_sixteens, over_sixteens;     // read pointer's sixteens plus 31 and 32
  logic [WIDTH-1:0]    fetched;
  logic [1:0]          in_flight;
  logic                array_valid, fetched_valid;
  (* ram_style = "logic" *) logic [WIDTH-1:0] head [4];   // flip-flops, not LUT RAM, for a short read
  logic [1:0]          head_read, head_write;
  logic [2:0]          head_count, head_count_next, head_count_kept;
  logic [3:0]          flag_entry;                        // FLAG bit of each entry after this edge

  // store_empty is a register, so the fetch waits for no pointer
  // comparison. The comparison with one word stored is made beside it.
  assign one_stored  = write_pointer == read_pointer_next;
  assign push        = in_valid && in_ready;
  assign fetch       = !store_empty && (head_count + 3'(in_flight) < 3'd4);
  assign pop         = out_valid && out_ready;

  // out_valid and in_ready are flip-flops, so neither neighbour sees count
  // logic. in_ready compares only the pointers' upper bits: it is high below
  // 480 words and low from 496. It works on copies of the pointers taken a
  // cycle earlier, because each pointer sits by the block RAM that it
  // addresses and the two can be far apart. The test then lags by two
  // pushes, which the 16 words above 496 absorb. The upper bits differ by
  // at most 32, so the test is two equality comparisons against sums made
  // with the copies, and no subtraction lies before in_ready.
  // The pop comes late from the scheduler, so it only selects between
  // counts worked out without it.
  assign head_count_kept = head_count + 3'(fetched_valid);
  assign head_count_next = pop ? head_count_kept - 3'd1 : head_count_kept;

  queue_ram #(.WIDTH(WIDTH)) block_ram (
    .clk           (clk),
    .write         (push),
    .write_address (write_pointer[DEPTH_LOG2-1:0]),
    .write_data    (in_data),
    .read_address  (read_pointer[DEPTH_LOG2-1:0]),
    .read_data     (fetched)
  );

  // HEAD WRITE AND READ
  // The entry enables are decoded a cycle early into registers, one set for
  // each 36-bit slice and kept apart in synthesis, because a single decode
  // drove all the head's enables across the block RAMs' rows. The read entry
  // of the head is repeated for each part of nine bits in the same way,
  // because a copy for 36 output selects reached them across the scheduler.
  localparam int SLICES = (WIDTH + 35) / 36;
  localparam int PARTS  = (WIDTH + 8) / 9;

  logic [1:0] head_write_next;

  assign head_write_next = head_write + 2'(fetched_valid);

  for (genvar slice = 0; slice < SLICES; slice++) begin : head_slice
    localparam int LOW  = 36 * slice;
    localparam int BITS = (WIDTH - LOW < 36) ? WIDTH - LOW : 36;

    logic [3:0] enable;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)  enable <= '0;
      else      enable <= array_valid ? 4'b0001 << head_write_next : 4'b0000;

    always_ff @(posedge clk)
      for (int k = 0; k < 4; k++)
        if (enable[k])
          head[k][LOW +: BITS] <= fetched[LOW +: BITS];

    if (FLAG >= LOW && FLAG < LOW + BITS) begin : flag_slice
      always_comb
        for (int k = 0; k < 4; k++)
          flag_entry[k] = enable[k] ? fetched[FLAG] : head[k][FLAG];
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : head_part
    localparam int LOW  = 9 * part;
    localparam int BITS = (WIDTH - LOW < 9) ? WIDTH - LOW : 9;

    logic [1:0] read_entry;               // head_read, for this part's output select

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst)      read_entry <= '0;
      else if (pop) read_entry <= read_entry + 1'b1;

    assign out_data[LOW +: BITS] = head[read_entry][LOW +: BITS];
  end

  // HEAD FLAG
  // A copy of one bit of the head word, so that a consumer can decide its
  // pop on that bit from flip-flops. The pop only selects between the entry
  // at the head and the one after it.
  always_ff @(posedge clk)
    out_flag <= pop ? flag_entry[head_read + 2'd1] : flag_entry[head_read];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pointer_next <= (DEPTH_LOG2 + 1)'(1);
      store_empty   <= 1'b1;
      array_valid   <= 1'b0;
      fetched_valid <= 1'b0;
      in_flight     <= '0;
      head_read     <= '0;
      head_write    <= '0;
      head_count    <= '0;
      write_sixteens <= '0;
      full_sixteens  <= (DEPTH_LOG2 - 3)'(DEPTH / 16 - 1);
      over_sixteens  <= (DEPTH_LOG2 - 3)'(DEPTH / 16);
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (fetch) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
      end
      if (push && !fetch)
        store_empty <= 1'b0;
      else if (fetch && !push)
        store_empty <= one_stored;
      array_valid   <= fetch;
      fetched_valid <= array_valid;
      in_flight     <= in_flight + 2'(fetch) - 2'(fetched_valid);
      if (fetched_valid)
        head_write <= head_write + 1'b1;
      if (pop)
        head_read <= head_read + 1'b1;
      head_count     <= head_count_next;
      write_sixteens <= write_pointer[DEPTH_LOG2:4];
      full_sixteens  <= read_pointer[DEPTH_LOG2:4] + (DEPTH_LOG2 - 3)'(DEPTH / 16 - 1);
      over_sixteens  <= read_pointer[DEPTH_LOG2:4] + (DEPTH_LOG2 - 3)'(DEPTH / 16);
      in_ready       <= write_sixteens != full_sixteens && write_sixteens != over_sixteens;
      out_valid      <= pop ? head_count_kept > 3'd1 : head_count_kept != 3'd0;
    end

endmodule

// Block RAM of the FIFOs, 512 words, read through the output register of the DP16KD.

module queue_ram #(
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic             write,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data      // two edges after read_address
);

`ifdef SYNTHESIS
  // Each DP16KD is 512 x 36 with its output register on, which cuts its
  // clock to out from 4.25 ns to 0.72 ns. yosys does not use that register
  // when it maps an inferred RAM, so the blocks are placed here.
  localparam int BLOCKS = (WIDTH + 35) / 36;

  logic [36*BLOCKS-1:0] data_in, data_out;

  assign data_in   = (36*BLOCKS)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  for (genvar block = 0; block < BLOCKS; block++) begin : ebr
    logic [35:0] block_in, block_out;

    assign block_in = data_in[36*block +: 36];
    assign data_out[36*block +: 36] = block_out;

    DP16KD #(
      .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .GSR("DISABLED")
    ) memory (
        .CLKA(clk), .WEA(1'b1), .CEA(write), .OCEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .CLKB(clk), .WEB(1'b0), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
        .ADA5(write_address[0]),
        .ADA6(write_address[1]),
        .ADA7(write_address[2]),
        .ADA8(write_address[3]),
        .ADA9(write_address[4]),
        .ADA10(write_address[5]),
        .ADA11(write_address[6]),
        .ADA12(write_address[7]),
        .ADA13(write_address[8]),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
        .ADB5(read_address[0]),
        .ADB6(read_address[1]),
        .ADB7(read_address[2]),
        .ADB8(read_address[3]),
        .ADB9(read_address[4]),
        .ADB10(read_address[5]),
        .ADB11(read_address[6]),
        .ADB12(read_address[7]),
        .ADB13(read_address[8]),
        .DIA0(block_in[0]), .DIB0(block_in[18]),
        .DIA1(block_in[1]), .DIB1(block_in[19]),
        .DIA2(block_in[2]), .DIB2(block_in[20]),
        .DIA3(block_in[3]), .DIB3(block_in[21]),
        .DIA4(block_in[4]), .DIB4(block_in[22]),
        .DIA5(block_in[5]), .DIB5(block_in[23]),
        .DIA6(block_in[6]), .DIB6(block_in[24]),
        .DIA7(block_in[7]), .DIB7(block_in[25]),
        .DIA8(block_in[8]), .DIB8(block_in[26]),
        .DIA9(block_in[9]), .DIB9(block_in[27]),
        .DIA10(block_in[10]), .DIB10(block_in[28]),
        .DIA11(block_in[11]), .DIB11(block_in[29]),
        .DIA12(block_in[12]), .DIB12(block_in[30]),
        .DIA13(block_in[13]), .DIB13(block_in[31]),
        .DIA14(block_in[14]), .DIB14(block_in[32]),
        .DIA15(block_in[15]), .DIB15(block_in[33]),
        .DIA16(block_in[16]), .DIB16(block_in[34]),
        .DIA17(block_in[17]), .DIB17(block_in[35]),
        .DOA0(block_out[0]), .DOB0(block_out[18]),
        .DOA1(block_out[1]), .DOB1(block_out[19]),
        .DOA2(block_out[2]), .DOB2(block_out[20]),
        .DOA3(block_out[3]), .DOB3(block_out[21]),
        .DOA4(block_out[4]), .DOB4(block_out[22]),
        .DOA5(block_out[5]), .DOB5(block_out[23]),
        .DOA6(block_out[6]), .DOB6(block_out[24]),
        .DOA7(block_out[7]), .DOB7(block_out[25]),
        .DOA8(block_out[8]), .DOB8(block_out[26]),
        .DOA9(block_out[9]), .DOB9(block_out[27]),
        .DOA10(block_out[10]), .DOB10(block_out[28]),
        .DOA11(block_out[11]), .DOB11(block_out[29]),
        .DOA12(block_out[12]), .DOB12(block_out[30]),
        .DOA13(block_out[13]), .DOB13(block_out[31]),
        .DOA14(block_out[14]), .DOB14(block_out[32]),
        .DOA15(block_out[15]), .DOB15(block_out[33]),
        .DOA16(block_out[16]), .DOB16(block_out[34]),
        .DOA17(block_out[17]), .DOB17(block_out[35])
    );
  end
`else
  logic [WIDTH-1:0] storage [512];
  logic [WIDTH-1:0] array_out;

  always_ff @(posedge clk) begin
    if (write)
      storage[write_address] <= write_data;
    array_out <= storage[read_address];
    read_data <= array_out;
  end
`endif

endmodule
