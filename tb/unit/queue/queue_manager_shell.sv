// Register shell in place of queue_manager, for timing the staging, crossings and controllers alone.

module queue_manager
  import narni_pkg::*;
#(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic        clk_sram,
  input  logic        rst_sram,

  input  logic        wq_valid,
  output logic        wq_ready,
  input  logic        wq_mark,
  input  logic [1:0]  wq_beam,
  input  slot_t       wq_slot,
  input  logic [12:0] wq_word,
  input  logic        wq_new_run,

  input  logic [71:0] wd_data,
  output logic        wd_ready,

  input  logic [3:0]          rq_valid,
  input  logic [3:0]          rq_arriving,
  output logic [3:0]          rq_ready,
  input  slot_t [3:0]         rq_slot,
  input  logic [3:0][12:0]    rq_word,

  input  logic        ts_valid,
  input  logic        ts_realign,
  input  slot_t       ts_slot,

  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [20:0] cmd_addr,
  output logic [71:0] cmd_data,
  input  logic        rsp_valid,
  input  logic [71:0] rsp_data,

  output logic        resp_valid,
  output logic [1:0]  resp_beam,
  output logic        resp_ok,
  output logic [71:0] resp_data
);

  // Every input ends in a flip-flop of its own and every output starts at
  // one, so the paths of the surrounding files end and start one hop from
  // the shell. The pops follow their valids, as the scheduler's would.
  (* keep *) logic [6*SLOT_BITS-1:0] slot_sink;   // packed, so that keep reaches every bit
  (* keep *) logic [5*13-1:0]        word_sink;
  (* keep *) logic [4:0]             flag_sink;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      wq_ready   <= 1'b0;
      wd_ready   <= 1'b0;
      rq_ready   <= '0;
      cmd_valid  <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      wq_ready   <= wq_valid && !wq_ready && !(|rq_valid);
      wd_ready   <= wq_ready;
      rq_ready   <= rq_valid & ~rq_ready & ~rq_arriving;
      cmd_valid  <= wq_ready || (|rq_ready) || ts_valid;
      resp_valid <= rsp_valid;
    end

  always_ff @(posedge clk_sram) begin
    slot_sink    <= {ts_slot, wq_slot, rq_slot};
    word_sink    <= {wq_word, rq_word};
    flag_sink    <= {wq_mark, wq_new_run, ts_realign, wq_beam};
    cmd_write    <= wq_ready && !wq_mark;
    cmd_addr     <= {rq_slot[0][5:0], wq_beam, rq_word[0]};
    cmd_data     <= wd_data;
    resp_beam    <= rsp_data[1:0];
    resp_ok      <= rsp_data[2];
    resp_data    <= rsp_data;
  end

endmodule
