// Synthesized queue manager run beside each RTL instance on its inputs, outputs compared every edge.

module manager_lockstep
  import narni_pkg::*;
(
  input  logic        clk_sram,
  input  logic        rst_sram,
  input  logic        wq_valid,
  input  logic        wq_ready,
  input  logic        wq_mark,
  input  logic [1:0]  wq_beam,
  input  slot_t       wq_slot,
  input  logic [12:0] wq_word,
  input  logic        wq_new_run,
  input  logic [71:0] wd_data,
  input  logic        wd_ready,
  input  logic [3:0]  rq_valid,
  input  logic [3:0]  rq_arriving,
  input  logic [3:0]  rq_ready,
  input  logic [95:0] rq_slot,
  input  logic [51:0] rq_word,
  input  logic        ts_valid,
  input  logic        ts_realign,
  input  slot_t       ts_slot,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [20:0] cmd_addr,
  input  logic [71:0] cmd_data,
  input  logic        rsp_valid,
  input  logic [71:0] rsp_data,
  input  logic        resp_valid,
  input  logic [1:0]  resp_beam,
  input  logic        resp_ok,
  input  logic [71:0] resp_data
);

  logic        gate_wq_ready, gate_wd_ready, gate_cmd_valid, gate_cmd_write;
  logic        gate_resp_valid, gate_resp_ok;
  logic [3:0]  gate_rq_ready;
  logic [20:0] gate_cmd_addr;
  logic [71:0] gate_cmd_data, gate_resp_data;
  logic [1:0]  gate_resp_beam;

  queue_manager_gate gate (
    .clk_sram, .rst_sram, .wq_valid, .wq_mark, .wq_beam, .wq_slot, .wq_word, .wq_new_run,
    .wd_data, .rq_valid, .rq_arriving, .rq_slot, .rq_word, .ts_valid, .ts_realign, .ts_slot,
    .rsp_valid, .rsp_data,
    .wq_ready   (gate_wq_ready),
    .wd_ready   (gate_wd_ready),
    .rq_ready   (gate_rq_ready),
    .cmd_valid  (gate_cmd_valid),
    .cmd_write  (gate_cmd_write),
    .cmd_addr   (gate_cmd_addr),
    .cmd_data   (gate_cmd_data),
    .resp_valid (gate_resp_valid),
    .resp_beam  (gate_resp_beam),
    .resp_ok    (gate_resp_ok),
    .resp_data  (gate_resp_data)
  );

  // COMPARE
  // Checking starts with the first reset. Command fields count only with
  // cmd_valid and response fields only with resp_valid, as their users read
  // them. The run stops at the twentieth mismatch.
  logic armed = 1'b0;
  int   edges = 0;
  int   mismatches = 0;

  task automatic differ(string name, logic [71:0] rtl_value, logic [71:0] gate_value);
    mismatches++;
    if (mismatches <= 20)
      $display("LOCKSTEP MISMATCH %m edge %0d time %0t: %s rtl %h gate %h",
               edges, $time, name, rtl_value, gate_value);
    if (mismatches == 20) begin
      $display("LOCKSTEP %m: stopped after 20 mismatches");
      $finish;
    end
  endtask

  always @(posedge clk_sram) begin
    if (rst_sram)
      armed <= 1'b1;
    if (armed && !rst_sram) begin
      edges <= edges + 1;
      if (gate_wq_ready !== wq_ready)     differ("wq_ready", 72'(wq_ready), 72'(gate_wq_ready));
      if (gate_wd_ready !== wd_ready)     differ("wd_ready", 72'(wd_ready), 72'(gate_wd_ready));
      if (gate_rq_ready !== rq_ready)     differ("rq_ready", 72'(rq_ready), 72'(gate_rq_ready));
      if (gate_cmd_valid !== cmd_valid)   differ("cmd_valid", 72'(cmd_valid), 72'(gate_cmd_valid));
      if (gate_resp_valid !== resp_valid) differ("resp_valid", 72'(resp_valid), 72'(gate_resp_valid));
      if (cmd_valid) begin
        if (gate_cmd_write !== cmd_write) differ("cmd_write", 72'(cmd_write), 72'(gate_cmd_write));
        if (gate_cmd_addr !== cmd_addr)   differ("cmd_addr", 72'(cmd_addr), 72'(gate_cmd_addr));
        if (cmd_write && gate_cmd_data !== cmd_data)
          differ("cmd_data", cmd_data, gate_cmd_data);
      end
      if (resp_valid) begin
        if (gate_resp_beam !== resp_beam) differ("resp_beam", 72'(resp_beam), 72'(gate_resp_beam));
        if (gate_resp_ok !== resp_ok)     differ("resp_ok", 72'(resp_ok), 72'(gate_resp_ok));
        if (gate_resp_data !== resp_data) differ("resp_data", resp_data, gate_resp_data);
      end
    end
  end

  final
    $display("LOCKSTEP %m: %0d edges compared, %0d mismatches", edges, mismatches);

endmodule

bind queue_manager manager_lockstep lockstep (.*);
