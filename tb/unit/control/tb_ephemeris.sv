// Ephemeris evaluator driven from a cycle-stamped stimulus file, with every result logged.
`timescale 1ns / 1ps

module tb_ephemeris;

  import narni_pkg::*;

  localparam int SLOT = 480;

  logic clk_dp = 0;
  always #5.425 clk_dp = ~clk_dp;

  logic                  rst_dp = 1;
  time_t                 dp_time;
  logic [1:0]            dp_phase;
  logic                  realign = 0, sram_ready = 1, time_locked = 1;
  logic                  req_valid = 0;
  logic [42:0]           req_data = '0;
  logic                  rsp_valid, rsp_ready = 1;
  logic [23:0]           rsp_data;
  logic                  report_valid, report_ready = 1;
  logic [28:0]           report_data;
  logic [7:0]            started;
  logic                  range_event;
  logic                  ev_valid;
  time_t                 ev_time;
  time_t [7:0]           ev_read;
  logic [7:0][15:0]      ev_mu;
  logic [7:0][11:0]      ev_phase;
  logic [7:0]            ev_start, ev_run, ev_range_ok;
  logic [7:0]            ev_valid_copy;
  time_t [7:0]           ev_time_copy;

  ephemeris #(.SLOT_SAMPLES(SLOT)) dut (.*);

  // TIME BASE
  longint cycle = 0;
  int     start_slot;

  // A realignment loads a new time as the time base does: the new slot at
  // index 0 and phase 0 in the cycle of the realign pulse.
  bit jump_request = 0;
  int jump_slots = 0;

  always @(posedge clk_dp) begin
    cycle   <= cycle + 1;
    realign <= jump_request;
    if (jump_request) begin
      dp_time  <= '{slot: dp_time.slot + 24'(jump_slots), index: '0};
      dp_phase <= 0;
    end else if (dp_phase == 2) begin
      dp_phase <= 0;
      if (dp_time.index == SLOT - 1) begin
        dp_time.index <= 0;
        dp_time.slot  <= dp_time.slot + 1;
      end else begin
        dp_time.index <= dp_time.index + 1;
      end
    end else begin
      dp_phase <= dp_phase + 1;
    end
  end

  // STIMULUS
  // Lines: <cycle> R <op> <address> <data> | <cycle> A <slot jump> | <cycle> S <level>.
  // A request waits for the previous response, and the log gives the cycle
  // at which each one was really issued.
  int  stimulus, log_file;
  bit  busy = 0;
  bit  stall_reports = 0;

  initial begin
    string  stimulus_name, log_name, kind;
    longint at;
    int     op, address;
    longint data;
    int     level;

    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    if (!$value$plusargs("start_slot=%d", start_slot)) start_slot = 0;
    stall_reports = $test$plusargs("stall_reports");
    stimulus = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus == 0 || log_file == 0) $fatal(1, "cannot open files");

    dp_time  = '{slot: 24'(start_slot), index: '0};
    dp_phase = 0;
    repeat (3) @(posedge clk_dp);
    rst_dp <= 0;

    while ($fscanf(stimulus, "%d %s", at, kind) == 2) begin
      if (kind == "R") void'($fscanf(stimulus, "%d %h %h", op, address, data));
      if (kind == "S") void'($fscanf(stimulus, "%d", level));
      while (cycle < at || (kind == "R" && busy)) @(posedge clk_dp);
      case (kind)
        "R": begin
          req_valid <= 1;
          req_data  <= {2'(op), 9'(address), 32'(data)};
          busy      <= 1;
          @(posedge clk_dp);
          req_valid <= 0;
        end
        "A": begin
          void'($fscanf(stimulus, "%d", jump_slots));
          jump_request = 1;
          @(posedge clk_dp);
          jump_request = 0;
        end
        "S": begin
          sram_ready <= level[0];
          @(posedge clk_dp);
        end
        default: $fatal(1, "bad stimulus line");
      endcase
    end
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

  // Every record carries the index of the clock interval in which the DUT
  // saw it, sampled at the edge that ends the interval.
  logic sram_ready_last = 1;

  always @(posedge clk_dp) begin
    if (!rst_dp && req_valid)
      $fdisplay(log_file, "Q %0d %0d %03h %08h", cycle, req_data[42:41], req_data[40:32], req_data[31:0]);
    if (realign)
      $fdisplay(log_file, "A %0d %06h", cycle, dp_time.slot);
    if (sram_ready != sram_ready_last)
      $fdisplay(log_file, "S %0d %0d", cycle, sram_ready);
    sram_ready_last <= sram_ready;
  end

  // responses and reports
  always @(posedge clk_dp) begin
    if (!rst_dp && rsp_valid && rsp_ready) begin
      $fdisplay(log_file, "P %0d %06h", cycle, rsp_data);
      busy <= 0;
    end
    if (!rst_dp && report_valid && report_ready)
      $fdisplay(log_file, "D %0d %0d %0d %06h", cycle, report_data[28:26], report_data[25:24],
                report_data[23:0]);
    if (range_event)
      $fdisplay(log_file, "X %0d", cycle);
    report_ready <= stall_reports ? $urandom_range(0, 3) == 0 : 1'b1;
  end

  // lane copies
  always @(posedge clk_dp)
    for (int b = 0; b < 8; b++)
      if (!rst_dp && (ev_valid_copy[b] !== ev_valid || (ev_valid && ev_time_copy[b] !== ev_time)))
        $fdisplay(log_file, "ERROR lane %0d copy of the result valid or time differs", b);

  // results
  always @(posedge clk_dp)
    if (!rst_dp && ev_valid) begin
      if (dp_phase != 0) $fdisplay(log_file, "ERROR ev_valid on phase %0d", dp_phase);
      for (int b = 0; b < 8; b++)
        $fdisplay(log_file, "E %0d %06h %0d %0d %0d %0d %0d %06h %0d %04h %03h", cycle, ev_time.slot,
                  ev_time.index, b, ev_run[b], ev_start[b], ev_range_ok[b], ev_read[b].slot,
                  ev_read[b].index, ev_mu[b], ev_phase[b]);
    end

endmodule
