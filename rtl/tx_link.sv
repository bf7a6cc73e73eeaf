// Outbound link: frames the four beams of a link and releases them on output time.
module tx_link #(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic             clk_dp,
  input  logic             rst_dp,
  input  logic [3:0]       out_valid,
  input  logic [3:0][37:0] out_time,
  input  logic [3:0][23:0] out_sample,
  input  logic [3:0]       out_muted,
  output logic             frame_dropped,   // clk_dp

  input  logic             clk_tx,
  input  logic             rst_tx,
  input  logic [37:0]      tx_time,
  input  logic [1:0]       tx_phase,
  input  logic             tx_rotate,
  output logic [7:0][3:0]  lane_bits,       // lane_bits[l][3] leaves first
  output logic [3:0]       clk_bits,
  output logic             rotated          // clk_tx
);

  localparam logic [15:0] TRAINING = 16'hFF00;
  localparam logic [7:0]  SOF      = 8'hA5;

  // The decision for a word is taken three sample periods before it leaves:
  // one to build it, one to pass it through the CRC and one to send it.
  localparam int PIPELINE = 3;
  localparam int DECIDE_AHEAD = narni_pkg::FRAME_LEAD - PIPELINE;

  // RESETS
  logic dp_side_rst, tx_side_rst;

  reset_sync dp_reset (.clk(clk_dp), .rst_in(rst_dp | rst_tx), .rst_out(dp_side_rst));
  reset_sync tx_reset (.clk(clk_tx), .rst_in(rst_dp | rst_tx), .rst_out(tx_side_rst));

  function automatic logic [1:0] remainder_by_three(logic [9:0] value);
    logic [1:0] remainder;
    remainder = 2'd0;
    for (int i = 4; i >= 0; i--)
      case ({remainder, value[2*i +: 2]})
        4'd0, 4'd3, 4'd6, 4'd9:  remainder = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10: remainder = 2'd1;
        default:                 remainder = 2'd2;
      endcase
    return remainder;
  endfunction

  // FRAME COLLECTION
  // Frames start on a 48-sample boundary and need 48 samples in sequence.
  // After a reset of either side collection starts at an output slot boundary.
  logic             sample_valid;
  logic [23:0]      sample_slot;
  logic [13:0]      sample_index;
  logic [4*24-1:0]  sample_bits;
  logic [3:0]       sample_muted;
  logic             frame_boundary, index_zero, in_sequence;
  logic [37:0]      successor;
  logic             started, collecting;
  logic [5:0]       sample_count;
  logic [1:0]       entry_phase;
  logic [3:0]       entry_word;
  logic [23:0]      first_slot;
  logic [13:0]      first_index;
  logic [3:0]       unmuted;
  logic [4*48-1:0] pending;             // two samples a beam
  logic [4*72-1:0] entries;
  logic [2:0]       write_step;
  logic [3:0]       write_word;
  logic [2:0]       frames_written, frames_done;
  logic [1:0]       write_buffer, entry_buffer;
  logic             ring_free, frame_complete;
  logic [2:0]       push_wait;
  logic [3:0]       dropped_seen, dropped_count, released_count;

  assign ring_free = 3'(frames_written - frames_done) < 3'd4;

  // input stage; the tests on a sample's time are registered with it
  always_ff @(posedge clk_dp) begin
    if (out_valid[0]) begin
      {sample_slot, sample_index} <= out_time[0];
      for (int b = 0; b < 4; b++) sample_bits[24*b +: 24] <= out_sample[b];
      sample_muted   <= out_muted;
      frame_boundary <= out_time[0][3:0] == 4'd0 && remainder_by_three(out_time[0][13:4]) == 2'd0;
      index_zero     <= out_time[0][13:0] == 14'd0;
      in_sequence    <= out_time[0] == successor;
    end
    successor <= sample_index == 14'(SLOT_SAMPLES - 1) ? {sample_slot + 24'd1, 14'd0}
                                                       : {sample_slot, sample_index + 14'd1};
  end

  always_ff @(posedge clk_dp or posedge dp_side_rst)
    if (dp_side_rst) sample_valid <= 1'b0;
    else             sample_valid <= out_valid[0];

  always_ff @(posedge clk_dp or posedge dp_side_rst)
    if (dp_side_rst) begin
      started        <= 1'b0;
      collecting     <= 1'b0;
      sample_count   <= '0;
      entry_phase    <= '0;
      entry_word     <= '0;
      write_step     <= '0;
      frames_written <= '0;
      dropped_seen   <= '0;
      push_wait      <= '0;
      first_slot     <= '0;
      first_index    <= '0;
      unmuted        <= '0;
      pending        <= '0;
      entries        <= '0;
      entry_buffer   <= '0;
      frame_complete <= 1'b0;
      frame_dropped  <= 1'b0;
    end else begin
      frame_complete <= 1'b0;
      frame_dropped  <= 1'b0;

      // late drops counted at the TX clock, one pulse each
      if (dropped_seen != dropped_count) begin
        frame_dropped <= 1'b1;
        dropped_seen  <= dropped_seen + 4'd1;
      end

      if (sample_valid) begin
        if (frame_boundary && (started || index_zero)) begin
          started       <= 1'b1;
          collecting    <= ring_free;
          if (!ring_free) begin
            frame_dropped <= 1'b1;
            dropped_seen  <= dropped_seen;
          end
          first_slot    <= sample_slot;
          first_index   <= sample_index;
          unmuted       <= ~sample_muted;
          sample_count  <= 6'd1;
          entry_phase   <= 2'd1;
          entry_word    <= '0;
          write_buffer  <= frames_written[1:0];
          for (int b = 0; b < 4; b++) pending[48*b +: 48] <= {sample_bits[24*b +: 24], 24'b0};
        end else if (collecting && in_sequence) begin
          unmuted      <= unmuted & ~sample_muted;
          sample_count <= sample_count + 6'd1;
          for (int b = 0; b < 4; b++) pending[48*b +: 48] <= {sample_bits[24*b +: 24], pending[48*b+24 +: 24]};
          if (entry_phase == 2'd2) begin
            for (int b = 0; b < 4; b++) entries[72*b +: 72] <= {sample_bits[24*b +: 24], pending[48*b +: 48]};
            entry_phase <= '0;
            entry_word  <= entry_word + 4'd1;
            write_word  <= entry_word;
            entry_buffer <= write_buffer;
            write_step  <= 3'd4;
          end else begin
            entry_phase <= entry_phase + 2'd1;
          end
          if (sample_count == 6'd47) begin
            collecting     <= 1'b0;
            frame_complete <= 1'b1;
          end
        end else begin
          collecting <= 1'b0;
        end
      end

      if (write_step != 3'd0) write_step <= write_step - 3'd1;

      // the descriptor waits until the last four entries are in the RAM
      if (frame_complete)          push_wait <= 3'd6;
      else if (push_wait != 3'd0)  push_wait <= push_wait - 3'd1;
      if (frame_complete) frames_written <= frames_written + 3'd1;
    end

  // FRAME BUFFER
  // Four frames of 64 entries, each three samples of one beam.
  (* ram_style = "block" *) logic [71:0] frame_ram [256];
  logic        ram_write;
  logic [7:0]  ram_write_address;
  logic [71:0] ram_write_data;
  logic [1:0]  write_beam;

  assign write_beam = 2'(3'd4 - write_step);

  always_ff @(posedge clk_dp) begin
    ram_write         <= write_step != 3'd0;
    ram_write_address <= {entry_buffer, write_beam, write_word};
    ram_write_data    <= entries[72*write_beam +: 72];
    if (ram_write)
      frame_ram[ram_write_address] <= ram_write_data;
  end

  // DESCRIPTORS TO THE TX CLOCK
  logic [23:0] decide_slot;
  logic [13:0] decide_index;
  logic [79:0] descriptor_in, descriptor;
  logic        descriptor_valid, descriptor_take, descriptor_ready;
  logic        descriptor_push;

  always_comb begin
    decide_slot  = first_slot;
    decide_index = first_index + 14'(DECIDE_AHEAD);
    if (first_index >= 14'(SLOT_SAMPLES - DECIDE_AHEAD)) begin
      decide_index = first_index - 14'(SLOT_SAMPLES - DECIDE_AHEAD);
      decide_slot  = first_slot + 24'd1;
    end
  end

  assign descriptor_push = push_wait == 3'd1;

  always_ff @(posedge clk_dp)
    if (frame_complete)
      descriptor_in <= {first_slot, first_index, unmuted, decide_slot, decide_index};

  cdc_fifo #(.WIDTH(80), .DEPTH_LOG2(2)) descriptors (
    .wr_clk(clk_dp), .wr_rst(rst_dp), .wr_valid(descriptor_push), .wr_ready(descriptor_ready),
    .wr_data(descriptor_in),
    .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_valid(descriptor_valid), .rd_ready(descriptor_take),
    .rd_data(descriptor));

  // RELEASED AND DROPPED COUNTS BACK TO THE DATAPATH CLOCK
  logic [3:0] released_gray, dropped_gray;
  logic [3:0] released_chain [2];
  logic [3:0] dropped_chain [2];

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    for (int i = 2; i >= 0; i--) gray[i] = gray[i] ^ gray[i+1];
    return gray;
  endfunction

  always_ff @(posedge clk_dp or posedge dp_side_rst)
    if (dp_side_rst) begin
      released_chain[0] <= '0;
      released_chain[1] <= '0;
      dropped_chain[0]  <= '0;
      dropped_chain[1]  <= '0;
    end else begin
      released_chain[0] <= released_gray;
      released_chain[1] <= released_chain[0];
      dropped_chain[0]  <= dropped_gray;
      dropped_chain[1]  <= dropped_chain[0];
    end

  assign dropped_count  = gray_to_binary(dropped_chain[1]);
  assign released_count = gray_to_binary(released_chain[1]);
  assign frames_done    = released_count[2:0];

  // WORD PIPELINE
  // A word is built in one sample period, fed to the CRC in the next and sent
  // in the third. Every stage moves on the last cycle of a period.
  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD, CHECK} kind_t;

  logic          period_end;
  kind_t         build_kind, crc_kind;
  logic [127:0]  build_word, crc_word, send_word;
  logic [5:0]    build_count;                 // payload word being built, 1 to 36
  logic [1:0]    frame_buffer;
  logic [3:0]    released, dropped;
  logic          sent_any;
  logic [31:0]   crc_value;

  assign period_end = tx_phase == 2'd3;

  // release test, registered a cycle ahead of the period end
  logic [23:0] slot_difference;
  logic        due, wait_more;
  logic [23:0] head_slot, head_decide_slot;
  logic [13:0] head_index, head_decide_index;
  logic [3:0]  head_flags;

  assign {head_slot, head_index, head_flags, head_decide_slot, head_decide_index} = descriptor;
  assign slot_difference = head_decide_slot - tx_time[37:14];

  logic head_settled;

  always_ff @(posedge clk_tx) begin
    head_settled <= descriptor_valid && !descriptor_take;
    due       <= slot_difference == 24'd0 && head_decide_index == tx_time[13:0];
    wait_more <= (slot_difference == 24'd0 && head_decide_index > tx_time[13:0]) ||
                 slot_difference == 24'd1;
  end

  logic start_frame, drop_frame;
  assign start_frame     = period_end && build_kind == IDLE && head_settled && due;
  assign drop_frame      = period_end && build_kind == IDLE && head_settled && !due && !wait_more;
  assign descriptor_take = start_frame || drop_frame;

  // entry prefetch for the gearbox
  logic [6:0]  fetch_count;
  logic [3:0]  frame_flags;
  logic        fetch_beam_on;
  logic        fetch_issue, fetch_valid, fetch_ready_valid;
  logic [71:0] fetch_data, fetch_ready_data;
  logic [71:0] queue [4];
  logic [1:0]  queue_write, queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign fetch_issue = fetch_count != 7'd64 &&
                       (queue_count + 3'(fetch_valid) + 3'(fetch_ready_valid) < 3'd4);

  always_ff @(posedge clk_tx) begin
    if (fetch_issue) begin
      fetch_data    <= frame_ram[{frame_buffer, fetch_count[5:0]}];
      fetch_beam_on <= frame_flags[fetch_count[5:4]];
    end
    fetch_ready_data <= fetch_beam_on ? fetch_data : 72'b0;
    if (fetch_ready_valid)
      queue[queue_write] <= fetch_ready_data;
  end

  // gearbox, 72 bits in and 32 bits out a cycle; a beam with its flag clear
  // is sent as zeros
  logic [103:0] gear;
  logic [6:0]   gear_fill;
  logic [103:0] gear_merged;
  logic         gear_take;

  assign gear_take   = build_kind == PAYLOAD && gear_fill < 7'd32;
  assign gear_merged = gear_take ? gear | (104'(queue[queue_read]) << {gear_fill[4:3], 3'b000}) : gear;
  assign queue_pop   = gear_take;

  always_ff @(posedge clk_tx or posedge tx_side_rst)
    if (tx_side_rst) begin
      build_kind        <= IDLE;
      crc_kind          <= IDLE;
      build_word        <= {8{TRAINING}};
      crc_word          <= {8{TRAINING}};
      send_word         <= {8{TRAINING}};
      build_count       <= '0;
      released          <= '0;
      dropped           <= '0;
      sent_any          <= 1'b0;
      fetch_count       <= 7'd64;
      fetch_valid       <= 1'b0;
      fetch_ready_valid <= 1'b0;
      queue_write       <= '0;
      queue_read        <= '0;
      queue_count       <= '0;
      gear_fill         <= '0;
      gear              <= '0;
      frame_buffer      <= '0;
      frame_flags       <= '0;
    end else begin
      fetch_valid       <= fetch_issue;
      fetch_ready_valid <= fetch_valid;
      if (fetch_issue) fetch_count <= fetch_count + 7'd1;
      if (fetch_ready_valid) queue_write <= queue_write + 2'd1;
      if (queue_pop) queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(fetch_ready_valid) - 3'(queue_pop);

      if (drop_frame) begin
        released <= released + 4'd1;
        dropped  <= dropped + 4'd1;
      end

      // payload chunks, least significant first
      if (build_kind == PAYLOAD) begin
        build_word <= {gear_merged[31:0], build_word[127:32]};
        gear       <= gear_merged >> 32;
        gear_fill  <= (gear_take ? gear_fill + 7'd72 : gear_fill) - 7'd32;
      end

      if (period_end) begin
        send_word <= crc_word;
        crc_kind  <= build_kind;
        crc_word  <= build_kind == PAYLOAD ? {gear_merged[31:0], build_word[127:32]} : build_word;

        if (start_frame) begin
          build_kind   <= HEADER;
          sent_any     <= 1'b1;
          frame_buffer <= released[1:0];
          frame_flags  <= head_flags;
          fetch_count  <= '0;
          gear_fill    <= '0;
          for (int l = 0; l < 8; l++) build_word[16*l+8 +: 8] <= SOF;
          build_word[7:0]     <= head_slot[23:16];
          build_word[23:16]   <= head_slot[15:8];
          build_word[39:32]   <= head_slot[7:0];
          build_word[55:48]   <= {2'b00, head_index[13:8]};
          build_word[71:64]   <= head_index[7:0];
          build_word[87:80]   <= {4'b0, head_flags};
          build_word[103:96]  <= 8'h00;
          build_word[119:112] <= 8'h00;
        end else begin
          case (build_kind)
            HEADER: begin
              build_kind  <= PAYLOAD;
              build_count <= 6'd1;
            end
            PAYLOAD:
              if (build_count == 6'd36) begin
                build_kind <= CHECK;
                released   <= released + 4'd1;
              end else begin
                build_count <= build_count + 6'd1;
              end
            default: begin
              build_kind <= IDLE;
              build_word <= {8{TRAINING}};
            end
          endcase
        end
      end

      // the CRC word takes the value left by the last payload word
      if (crc_kind == CHECK && tx_phase == 2'd1)
        crc_word <= {96'b0, crc_value};
    end

  // CRC over the header and payload words, most significant chunk first
  logic [31:0]  crc_chunk;
  logic [127:0] crc_shift;

  always_ff @(posedge clk_tx)
    crc_shift <= period_end ? (build_kind == PAYLOAD ? {gear_merged[31:0], build_word[127:32]} : build_word)
                            : {crc_shift[95:0], 32'b0};
  logic        crc_enable;

  assign crc_chunk  = crc_shift[127:96];
  assign crc_enable = crc_kind == HEADER || crc_kind == PAYLOAD;

  crc32 #(.WIDTH(32)) frame_crc (
    .clk(clk_tx), .clear(crc_kind == HEADER && tx_phase == 2'd0), .enable(crc_enable),
    .data(crc_chunk), .crc(crc_value));

  assign released_gray = released ^ (released >> 1);
  assign dropped_gray  = dropped ^ (dropped >> 1);

  // OUTPUT GEARING
  // The rotation is taken only while nothing has been sent since the reset,
  // so a change of tx_rotate never breaks a frame on the line.
  logic [31:0] group, group_previous;     // four bits a lane

  always_comb
    for (int l = 0; l < 8; l++)
      group[4*l +: 4] = send_word[16*l + 15 - 4*tx_phase -: 4];

  always_ff @(posedge clk_tx or posedge tx_side_rst)
    if (tx_side_rst) rotated <= 1'b0;
    else if (!sent_any && period_end) rotated <= tx_rotate;

  always_ff @(posedge clk_tx) begin
    for (int l = 0; l < 8; l++) begin
      group_previous[4*l +: 4] <= group[4*l +: 4];
      lane_bits[l] <= rotated ? {group_previous[4*l +: 2], group[4*l+2 +: 2]} : group[4*l +: 4];
    end
  end

  assign clk_bits = 4'b1010;

endmodule
