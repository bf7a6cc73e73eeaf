// Two-word buffer with its head and ready in flip-flops, between a FIFO and the scheduler.

module queue_skid #(
  parameter int WIDTH = 37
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push, pop;

  assign in_ready = !spare_valid;
  assign push     = in_valid && in_ready;
  assign pop      = out_valid && out_ready;

  // The head refills from the spare word first, then from the input.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || pop) begin
      out_valid   <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!out_valid || pop)
      out_data <= spare_valid ? spare_data : in_data;
    if (push && out_valid && !pop)
      spare_data <= in_data;
  end

endmodule
