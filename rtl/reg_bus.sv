// Register block on the asynchronous controller bus, with status, counters, soft resets and the evaluator crossings.
module reg_bus #(
  parameter logic [1:0] MARKER_OFFSET = 2'd0   // board calibration, TT_CONTROL[1:0] after reset
) (
  input  logic              clk_ctl,
  input  logic              rst_ctl,

  // BUS, through the top-level pin buffers
  input  logic [11:0]       bus_addr,
  input  logic [15:0]       bus_data_in,
  output logic [15:0]       bus_data_out,
  output logic              bus_data_oe,
  input  logic              bus_cs_n,
  input  logic              bus_rd_n,
  input  logic              bus_wr_n,
  output logic              bus_rdy,
  output logic              bus_int_n,

  // CONTROL OUTPUTS, clk_ctl
  output logic [5:0]        soft_reset,       // one-cycle requests: rx0, rx1, dp, sram, tx, ctl
  output logic [1:0]        tt_offset,
  output logic [3:0]        tt_agree,

  // CONTROL-DOMAIN STATUS
  input  logic              main_locked,
  input  logic              sram_locked,

  // DATAPATH DOMAIN
  input  logic              clk_dp,
  input  logic              rst_dp,
  input  logic [1:0]        frame_lock,
  input  logic              time_locked,
  input  logic              sram_ready,
  input  logic [7:0]        beam_mute,
  input  logic [7:0]        beam_started,
  input  logic [23:0]       local_slot,
  input  logic [1:0]        crc_error,        // pulses, per inbound link
  input  logic [1:0]        header_dropped,
  input  logic [1:0]        lock_lost,
  input  logic [1:0]        frame_dropped,    // per outbound link
  input  logic              range_event,
  input  logic [7:0]        read_late,        // any number a cycle

  // evaluator side of its crossings
  output logic              ep_req_valid,
  output logic [42:0]       ep_req_data,
  input  logic              ep_rsp_valid,
  output logic              ep_rsp_ready,
  input  logic [23:0]       ep_rsp_data,
  input  logic              ep_report_valid,
  output logic              ep_report_ready,
  input  logic [28:0]       ep_report_data,

  // TX DOMAIN
  input  logic              clk_tx,
  input  logic              rst_tx,
  input  logic              tx_rotated,
  input  logic              tt_disagree,
  input  logic              tt_realigned
);

  localparam logic [15:0] ID_VALUE      = 16'h4E54;
  localparam logic [15:0] VERSION_VALUE = 16'h0100;

  localparam logic [1:0] OP_WRITE  = 2'd0;
  localparam logic [1:0] OP_SHADOW = 2'd1;
  localparam logic [1:0] OP_STATE  = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  localparam logic [1:0] LATE      = 2'd2;
  localparam logic [1:0] CANCELLED = 2'd3;

  localparam int COUNTERS = 10;

  // PIN SYNCHRONIZERS
  // Strobes pass two flip-flops with no reset, so they follow the pins
  // through a reset. Address and data are sampled every cycle and used one
  // cycle after the synchronized strobe shows the access.
  logic       cs_n_s, rd_n_s, wr_n_s;
  logic [11:0] addr_sample;
  logic [15:0] data_sample;

  cdc_sync #(.WIDTH(3)) u_strobes (
    .clk (clk_ctl),
    .d   ({bus_cs_n, bus_rd_n, bus_wr_n}),
    .q   ({cs_n_s, rd_n_s, wr_n_s})
  );

  always_ff @(posedge clk_ctl) begin
    addr_sample <= bus_addr;
    data_sample <= bus_data_in;
  end

  logic active;
  assign active = !cs_n_s && (!rd_n_s || !wr_n_s);

  // STATUS CROSSINGS
  logic [1:0]  frame_lock_s;
  logic        time_locked_s, sram_ready_s, dp_ready, tx_ready, tx_rotated_s;
  logic [7:0]  beam_mute_s, beam_started_s;

  cdc_sync #(.WIDTH(21)) u_status_dp (
    .clk (clk_ctl),
    .d   ({frame_lock, time_locked, sram_ready, !rst_dp, beam_mute, beam_started}),
    .q   ({frame_lock_s, time_locked_s, sram_ready_s, dp_ready, beam_mute_s, beam_started_s})
  );

  cdc_sync #(.WIDTH(2)) u_status_tx (
    .clk (clk_ctl),
    .d   ({!rst_tx, tx_rotated}),
    .q   ({tx_ready, tx_rotated_s})
  );

  // EVENT CROSSINGS
  // index: 0, 1 CRC; 2, 3 header dropped; 4, 5 lock lost; 6, 7 frame dropped;
  // 8 delay out of range; 9 time-tag disagreement; 10 time base realigned
  logic [10:0] event_in;
  logic [10:0] event_ctl;

  assign event_in = {tt_realigned, tt_disagree, range_event, frame_dropped, lock_lost,
                     header_dropped, crc_error};

  for (genvar e = 0; e < 9; e++) begin : g_dp_event
    cdc_pulse u_event (
      .src_clk (clk_dp), .src_rst (rst_dp), .src_pulse (event_in[e]),
      .dst_clk (clk_ctl), .dst_rst (rst_ctl), .dst_pulse (event_ctl[e])
    );
  end

  for (genvar e = 9; e < 11; e++) begin : g_tx_event
    cdc_pulse u_event (
      .src_clk (clk_tx), .src_rst (rst_tx), .src_pulse (event_in[e]),
      .dst_clk (clk_ctl), .dst_rst (rst_ctl), .dst_pulse (event_ctl[e])
    );
  end

  // Late reads can come on every cycle, so the datapath side counts them and
  // hands over the count whenever the crossing is free.
  logic [15:0] late_count;
  logic        late_ready, late_valid;
  logic [15:0] late_amount;
  logic [7:0]  late_taken;
  logic [3:0]  late_now;

  // The eight lanes sit across the die, so their pulses are registered here
  // and summed a cycle later.
  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) begin
      late_taken <= '0;
      late_now   <= '0;
    end else begin
      late_taken <= read_late;
      late_now   <= 4'($countones(late_taken));
    end

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp) late_count <= '0;
    else if (late_ready && late_count != 0) late_count <= 16'(late_now);
    else if (late_count < 16'hFFF0) late_count <= late_count + 16'(late_now);

  cdc_handshake #(.WIDTH(16)) u_late (
    .src_clk (clk_dp), .src_rst (rst_dp), .src_valid (late_count != 0), .src_ready (late_ready),
    .src_data (late_count),
    .dst_clk (clk_ctl), .dst_rst (rst_ctl), .dst_valid (late_valid), .dst_data (late_amount)
  );

  // Output slot number, sent whenever it changes. The datapath copy of the
  // time base counts from reset before its first load, so the slot is sent
  // as zero until the copy has been seen locked since rst_dp. A TX reset
  // does not clear that, and the copy flywheels on through it.
  logic [23:0] slot_sent, slot_ctl, slot_shown;
  logic        slot_known;
  logic        slot_ready, slot_valid;
  logic [23:0] slot_data;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)           slot_known <= 1'b0;
    else if (time_locked) slot_known <= 1'b1;

  assign slot_shown = slot_known ? local_slot : '0;

  always_ff @(posedge clk_dp or posedge rst_dp)
    if (rst_dp)                                       slot_sent <= '1;
    else if (slot_ready && slot_shown != slot_sent)   slot_sent <= slot_shown;

  cdc_handshake #(.WIDTH(24)) u_slot (
    .src_clk (clk_dp), .src_rst (rst_dp), .src_valid (slot_shown != slot_sent), .src_ready (slot_ready),
    .src_data (slot_shown),
    .dst_clk (clk_ctl), .dst_rst (rst_ctl), .dst_valid (slot_valid), .dst_data (slot_data)
  );

  // EVALUATOR CROSSINGS
  logic        request_valid, request_ready;
  logic [42:0] request_data;
  logic        response_valid, report_valid;
  logic [23:0] response_data;
  logic [28:0] report_data;

  cdc_handshake #(.WIDTH(43)) u_request (
    .src_clk (clk_ctl), .src_rst (rst_ctl), .src_valid (request_valid), .src_ready (request_ready),
    .src_data (request_data),
    .dst_clk (clk_dp), .dst_rst (rst_dp), .dst_valid (ep_req_valid), .dst_data (ep_req_data)
  );

  cdc_handshake #(.WIDTH(24)) u_response (
    .src_clk (clk_dp), .src_rst (rst_dp), .src_valid (ep_rsp_valid), .src_ready (ep_rsp_ready),
    .src_data (ep_rsp_data),
    .dst_clk (clk_ctl), .dst_rst (rst_ctl), .dst_valid (response_valid), .dst_data (response_data)
  );

  cdc_handshake #(.WIDTH(29)) u_report (
    .src_clk (clk_dp), .src_rst (rst_dp), .src_valid (ep_report_valid), .src_ready (ep_report_ready),
    .src_data (ep_report_data),
    .dst_clk (clk_ctl), .dst_rst (rst_ctl), .dst_valid (report_valid), .dst_data (report_data)
  );

  // REGISTERS
  logic [12:0]      flags;
  logic [15:0]      irq_enable;
  logic [7:0]       tt_control;
  logic [7:0]       slot_high;
  logic [31:0]      counter [COUNTERS];
  logic [15:0]      counter_high [COUNTERS];
  logic [23:0]      commit_slot;
  logic [7:0]       shadow_error, commit_late;
  logic [7:0]       lock;
  logic [7:0]       decision_new;
  logic [7:0][1:0]  decision_outcome;
  logic [7:0][23:0] decision_slot;

  assign tt_offset = tt_control[1:0];
  assign tt_agree  = tt_control[7:4];

  // BUS ACCESS
  typedef enum logic [2:0] {WAIT_IDLE, IDLE, DECODE, REQUEST, RESPONSE, FINISH, READY, RELEASE} access_t;

  access_t     state;
  logic [11:0] address;
  logic [15:0] write_data;
  logic        is_read;
  logic [15:0] read_data;
  logic        drive_data;
  logic        ctl_reset_pending;

  // decode
  logic        in_shadow, in_state, in_state_slot, in_evaluator, is_commit;
  logic [2:0]  access_beam;
  logic [7:0]  commit_mask;

  assign in_shadow     = address[11:8] == 4'h1;
  assign in_state      = address[11:8] == 4'h2;
  assign in_state_slot = address[11:4] == 8'h30;
  assign in_evaluator  = in_shadow || in_state || in_state_slot;
  assign is_commit     = !is_read && address == 12'h032;
  assign access_beam   = address[7:5];
  assign commit_mask   = write_data[7:0];

  // read value of a local register; reads with side effects act in DECODE
  logic [15:0] local_read;
  logic [3:0]  counter_index;

  assign counter_index = 4'((address - 12'h010) >> 1);

  always_comb begin
    local_read = '0;
    case (address) inside
      12'h000: local_read = ID_VALUE;
      12'h001: local_read = VERSION_VALUE;
      12'h003: local_read = {7'b0, tx_rotated_s, dp_ready, sram_ready_s, tx_ready, time_locked_s,
                             frame_lock_s, sram_locked, main_locked};
      12'h004: local_read = {3'b0, flags};
      12'h005: local_read = irq_enable;
      12'h006: local_read = {8'b0, tt_control};
      12'h007: local_read = {8'b0, decision_new};
      12'h008: local_read = slot_ctl[15:0];
      12'h009: local_read = {8'b0, slot_high};
      12'h00A: local_read = {8'b0, beam_mute_s};
      12'h00B: local_read = {8'b0, beam_started_s};
      [12'h010:12'h023]:
        local_read = address[0] ? counter_high[counter_index] : counter[counter_index][15:0];
      12'h030: local_read = commit_slot[15:0];
      12'h031: local_read = {8'b0, commit_slot[23:16]};
      12'h033: local_read = {8'b0, shadow_error};
      12'h034: local_read = {8'b0, commit_late};
      [12'h040:12'h05F]:
        case (address[1:0])
          2'd0:    local_read = {decision_new[address[4:2]], 13'b0, decision_outcome[address[4:2]]};
          2'd1:    local_read = decision_slot[address[4:2]][15:0];
          2'd2:    local_read = {8'b0, decision_slot[address[4:2]][23:16]};
          default: local_read = '0;
        endcase
      default: local_read = '0;
    endcase
  end

  // flags
  logic [7:0]  cancel_mask;          // commits given up because the datapath is in reset
  logic [7:0]  refused_mask;         // commits refused by the evaluator
  logic [12:0] flag_set, flag_clear;
  logic [7:0][23:0] lock_slot;

  always_comb begin
    flag_set = {event_ctl[1], event_ctl[0], event_ctl[6] | event_ctl[7], late_valid, event_ctl[8],
                1'b0, 1'b0, event_ctl[10], event_ctl[9], event_ctl[3], event_ctl[2], event_ctl[5],
                event_ctl[4]};
    // shadow write or commit refused
    flag_set[7] = (state == DECODE && is_commit && (commit_mask & lock) != '0) ||
                  (state == DECODE && !is_commit && in_shadow && !is_read && lock[access_beam]) ||
                  (state == RESPONSE && response_valid && request_data[42:41] == OP_WRITE &&
                   response_data[16]) ||
                  refused_mask != '0;
    // commit refused late or cancelled
    flag_set[6] = (report_valid && report_data[25:24] inside {LATE, CANCELLED}) || cancel_mask != '0 ||
                  (!dp_ready && lock != '0);
    flag_clear  = (state == DECODE && !is_read && address == 12'h004) ? write_data[12:0] : '0;
  end

  logic [7:0]  report_beam_mask;

  assign report_beam_mask = report_valid ? 8'(1) << report_data[28:26] : '0;

  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) begin
      state             <= WAIT_IDLE;
      address           <= '0;
      write_data        <= '0;
      is_read           <= 1'b0;
      read_data         <= '0;
      bus_data_out      <= '0;
      drive_data        <= 1'b0;
      bus_rdy           <= 1'b0;
      request_valid     <= 1'b0;
      request_data      <= '0;
      soft_reset        <= '0;
      ctl_reset_pending <= 1'b0;
      flags             <= '0;
      irq_enable        <= '0;
      tt_control        <= {6'b001100, MARKER_OFFSET};
      slot_ctl          <= '0;
      slot_high         <= '0;
      commit_slot       <= '0;
      shadow_error      <= '0;
      commit_late       <= '0;
      lock              <= '0;
      decision_new      <= '0;
      decision_outcome  <= '0;
      decision_slot     <= '0;
      lock_slot         <= '0;
      cancel_mask       <= '0;
      refused_mask      <= '0;
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c]      <= '0;
        counter_high[c] <= '0;
      end
    end else begin
      soft_reset   <= '0;
      cancel_mask  <= '0;
      refused_mask <= '0;

      case (state)
        WAIT_IDLE:
          if (!active) state <= IDLE;

        IDLE:
          if (active) begin
            address    <= addr_sample;
            write_data <= data_sample;
            is_read    <= !rd_n_s;
            state      <= DECODE;
          end

        DECODE: begin
          read_data <= local_read;
          state     <= FINISH;
          if (is_commit) begin
            // pending beams are refused here, the rest go to the evaluator
            shadow_error <= shadow_error | (commit_mask & lock);
            if ((commit_mask & ~lock) != '0) begin
              if (dp_ready) begin
                lock          <= lock | (commit_mask & ~lock);
                for (int b = 0; b < 8; b++)
                  if (commit_mask[b] && !lock[b]) lock_slot[b] <= commit_slot;
                request_valid <= 1'b1;
                request_data  <= {OP_COMMIT, 9'b0, commit_mask & ~lock, commit_slot};
                state         <= REQUEST;
              end else begin
                cancel_mask <= commit_mask & ~lock;
              end
            end
          end else if (in_evaluator) begin
            if (!is_read && (in_state || in_state_slot)) begin
              state <= FINISH;                      // read only
            end else if (!is_read && lock[access_beam]) begin
              shadow_error[access_beam] <= 1'b1;
            end else if (dp_ready) begin
              request_valid <= 1'b1;
              request_data  <= {in_shadow ? (is_read ? OP_SHADOW : OP_WRITE) : OP_STATE,
                                in_state_slot, address[7:0], 16'b0, write_data};
              state         <= REQUEST;
            end else begin
              read_data <= '0;
            end
          end else if (is_read) begin
            // reads with side effects
            if (address == 12'h008) slot_high <= slot_ctl[23:16];
            if (address inside {[12'h010:12'h023]} && !address[0])
              counter_high[counter_index] <= counter[counter_index][31:16];
            if (address inside {[12'h040:12'h05F]} && address[1:0] == 2'd0)
              decision_new[address[4:2]] <= 1'b0;
          end else begin
            case (address)
              12'h002: begin
                soft_reset        <= {1'b0, write_data[4:0]};
                ctl_reset_pending <= write_data[5];
              end
              12'h005: irq_enable   <= write_data & 16'h9FFF;
              12'h006: tt_control   <= write_data[7:0] & 8'hF3;
              12'h030: commit_slot[15:0]  <= write_data;
              12'h031: commit_slot[23:16] <= write_data[7:0];
              12'h033: shadow_error <= shadow_error & ~write_data[7:0];
              12'h034: commit_late  <= commit_late & ~write_data[7:0];
              default: ;
            endcase
          end
        end

        REQUEST:
          if (!dp_ready) begin
            request_valid <= 1'b0;
            read_data     <= '0;
            cancel_mask   <= request_data[42:41] == OP_COMMIT ? request_data[31:24] : '0;
            state         <= FINISH;
          end else if (request_ready) begin
            request_valid <= 1'b0;
            state         <= RESPONSE;
          end

        RESPONSE:
          if (!dp_ready) begin
            read_data   <= '0;
            cancel_mask <= request_data[42:41] == OP_COMMIT ? request_data[31:24] : '0;
            state       <= FINISH;
          end else if (response_valid) begin
            // straight to RDY, which keeps the commit acknowledgement short
            bus_data_out <= response_data[15:0];
            drive_data   <= is_read;
            if (request_data[42:41] == OP_COMMIT) begin
              refused_mask <= response_data[23:16];
            end else if (request_data[42:41] == OP_WRITE && response_data[16]) begin
              shadow_error[access_beam] <= 1'b1;
            end
            state <= READY;
          end

        FINISH: begin
          bus_data_out <= read_data;
          drive_data   <= is_read;
          state        <= READY;
        end

        READY: begin
          bus_rdy <= 1'b1;
          state   <= RELEASE;
        end

        RELEASE:
          if (!active) begin
            bus_rdy     <= 1'b0;
            drive_data  <= 1'b0;
            state       <= IDLE;
            if (ctl_reset_pending) begin
              soft_reset[5]     <= 1'b1;
              ctl_reset_pending <= 1'b0;
            end
          end

        default: state <= WAIT_IDLE;
      endcase

      // commits refused by the evaluator, which only happens after a control reset
      if (refused_mask != '0) begin
        lock         <= lock & ~refused_mask;
        shadow_error <= shadow_error | refused_mask;
      end

      // decision reports, and commits given up because the datapath is in reset
      for (int b = 0; b < 8; b++) begin
        if (report_beam_mask[b]) begin
          lock[b]             <= 1'b0;
          decision_new[b]     <= 1'b1;
          decision_outcome[b] <= report_data[25:24];
          decision_slot[b]    <= report_data[23:0];
          if (report_data[25:24] == LATE) commit_late[b] <= 1'b1;
        end
        if (cancel_mask[b] || (!dp_ready && lock[b])) begin
          lock[b]             <= 1'b0;
          decision_new[b]     <= 1'b1;
          decision_outcome[b] <= CANCELLED;
          decision_slot[b]    <= cancel_mask[b] ? commit_slot : lock_slot[b];
        end
      end

      // A flag set in the cycle of its clearing write stays set.
      flags <= (flags & ~flag_clear) | flag_set;

      // counters
      counter[0] <= counter[0] + 32'(event_ctl[0]);     // rx0 CRC errors
      counter[1] <= counter[1] + 32'(event_ctl[1]);     // rx1 CRC errors
      counter[2] <= counter[2] + 32'(event_ctl[2]);     // rx0 headers dropped
      counter[3] <= counter[3] + 32'(event_ctl[3]);     // rx1 headers dropped
      counter[4] <= counter[4] + 32'(event_ctl[4]);     // rx0 lock losses
      counter[5] <= counter[5] + 32'(event_ctl[5]);     // rx1 lock losses
      counter[6] <= counter[6] + 32'(event_ctl[9]);     // time-tag disagreements
      counter[7] <= counter[7] + 32'(event_ctl[6]);     // outbound link 0 frames dropped
      counter[8] <= counter[8] + 32'(event_ctl[7]);     // outbound link 1 frames dropped
      counter[9] <= counter[9] + (late_valid ? 32'(late_amount) : 32'd0);

      if (slot_valid) slot_ctl <= slot_data;
    end

  // The data drivers also need RD_N and CS_N low at the pins, so they let go
  // of the bus a gate delay after the strobe rises instead of after the
  // synchronizer has seen it.
  assign bus_data_oe = drive_data && !bus_rd_n && !bus_cs_n;

  // INTERRUPT
  always_ff @(posedge clk_ctl or posedge rst_ctl)
    if (rst_ctl) bus_int_n <= 1'b1;
    else         bus_int_n <= !((flags & irq_enable[12:0]) != '0 || (irq_enable[15] && decision_new != '0));

endmodule
