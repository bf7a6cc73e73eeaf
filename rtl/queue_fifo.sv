// Single-clock block-RAM FIFO with its head in registers.

module queue_fifo #(
  parameter int WIDTH      = 112,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // STORAGE
  // A word leaves the block RAM two cycles after its read, one for the array
  // and one for the output register. The head buffer holds four words, so a
  // read can start from registered counts alone and still keep one word a
  // cycle flowing. A pop only moves the head pointer.
  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer, read_pointer;
  logic                store_empty, push, fetch, pop;
  logic [DEPTH_LOG2:0] store_count;
  logic [WIDTH-1:0]    array_out, fetched;
  logic [1:0]          in_flight;
  logic                array_valid, fetched_valid;
  logic [WIDTH-1:0]    head [4];
  logic [1:0]          head_read, head_write;
  logic [2:0]          head_count, head_count_next;

  assign store_empty = write_pointer == read_pointer;
  assign store_count = write_pointer - read_pointer;
  assign push        = in_valid && in_ready;
  assign fetch       = !store_empty && (head_count + 3'(in_flight) < 3'd4);
  assign pop         = out_valid && out_ready;
  assign out_data    = head[head_read];

  // out_valid and in_ready are flip-flops, so neither neighbour sees count
  // logic. in_ready leaves one word spare for the push it cannot yet see.
  assign head_count_next = head_count + 3'(fetched_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= in_data;
    array_out <= storage[read_pointer[DEPTH_LOG2-1:0]];
    fetched   <= array_out;
    if (fetched_valid)
      head[head_write] <= fetched;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      array_valid   <= 1'b0;
      fetched_valid <= 1'b0;
      in_flight     <= '0;
      head_read     <= '0;
      head_write    <= '0;
      head_count    <= '0;
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      array_valid   <= fetch;
      fetched_valid <= array_valid;
      in_flight     <= in_flight + 2'(fetch) - 2'(fetched_valid);
      if (fetched_valid)
        head_write <= head_write + 1'b1;
      if (pop)
        head_read <= head_read + 1'b1;
      head_count <= head_count_next;
      in_ready   <= store_count < (DEPTH_LOG2 + 1)'(DEPTH - 2);
      out_valid  <= head_count_next != 0;
    end

endmodule
