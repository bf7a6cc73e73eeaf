// Stand-in for narni_top that brings up the testbench: time base, outbound framing, one SRAM loop and ID registers.
module narni_top #(
  parameter int SLOT_SAMPLES = 15360
) (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        rx0_clk,
  input  logic [7:0]  rx0_data,
  input  logic        rx1_clk,
  input  logic [7:0]  rx1_data,
  output logic        tx0_clk,
  output logic [7:0]  tx0_data,
  output logic        tx1_clk,
  output logic [7:0]  tx1_data,
  input  logic        tt_in,
  output logic        sa_clk,
  output logic [20:0] sa_addr,
  output logic        sa_ce_n,
  output logic        sa_we_n,
  inout  wire  [71:0] sa_dq,
  output logic        sb_clk,
  output logic [20:0] sb_addr,
  output logic        sb_ce_n,
  output logic        sb_we_n,
  inout  wire  [71:0] sb_dq,
  input  logic [11:0] bus_addr,
  inout  wire  [15:0] bus_data,
  input  logic        bus_cs_n,
  input  logic        bus_rd_n,
  input  logic        bus_wr_n,
  output logic        bus_rdy,
  output logic        bus_int_n
);

  // CLOCKS
  logic eclk_main, eclk_main90, clk_dp, clk_ctl, main_lock;
  logic clk_sram, sram_fwd_a, sram_fwd_b, sram_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(3),   .CLKOP_CPHASE(2),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(3),   .CLKOS_CPHASE(2), .CLKOS_FPHASE(6),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8),  .CLKOS2_CPHASE(7),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(11)
  ) pll_main (
    .CLKI(ref_clk), .CLKFB(eclk_main), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(eclk_main), .CLKOS(eclk_main90), .CLKOS2(clk_dp), .CLKOS3(clk_ctl),
    .LOCK(main_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(4), .CLKOP_CPHASE(3),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4), .CLKOS_CPHASE(5),  .CLKOS_FPHASE(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(2)
  ) pll_sram (
    .CLKI(ref_clk), .CLKFB(clk_sram), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(sram_fwd_a), .CLKOS2(sram_fwd_b), .CLKOS3(),
    .LOCK(sram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // START-UP
  // Edge clocks stay stopped and the divider in reset for eight control
  // cycles after lock, then the divider and the gearing are released.
  logic hard_rst;
  logic [1:0] ctl_sync;
  logic [4:0] start_count;
  logic eclk_stop, div_rst, gear_rst;

  assign hard_rst = !rst_n || !main_lock || !sram_lock;

  always_ff @(posedge clk_ctl or posedge hard_rst)
    if (hard_rst) ctl_sync <= 2'b11;
    else          ctl_sync <= {ctl_sync[0], 1'b0};

  always_ff @(posedge clk_ctl or posedge ctl_sync[1])
    if (ctl_sync[1]) start_count <= '0;
    else if (start_count != 5'd31) start_count <= start_count + 1;

  assign eclk_stop = start_count < 5'd8;
  assign div_rst   = start_count < 5'd12;
  assign gear_rst  = start_count < 5'd20;

  logic bridge, eclk_tx, eclk_tx90, clk_tx;

  ECLKBRIDGECS tx_bridge (.CLK0(eclk_main), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(bridge));
  ECLKSYNCB tx_sync (.ECLKI(bridge), .STOP(eclk_stop), .ECLKO(eclk_tx));
  ECLKSYNCB tx_sync90 (.ECLKI(eclk_main90), .STOP(eclk_stop), .ECLKO(eclk_tx90));
  CLKDIVF #(.DIV("2.0")) tx_div (.CLKI(eclk_tx), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  logic [1:0] tx_sync_rst;
  logic rst_tx;

  always_ff @(posedge clk_tx or posedge gear_rst)
    if (gear_rst) tx_sync_rst <= 2'b11;
    else          tx_sync_rst <= {tx_sync_rst[0], 1'b0};

  assign rst_tx = tx_sync_rst[1];

  // TIME TAG
  localparam int LOW_BITS = 1376;            // 2.8 us in 491.52 Mb/s bits

  function automatic int tag_offset(int i);
    return ((550 + 100 * i) * 49152 + 50000) / 100000;
  endfunction

  logic [3:0] tt_bits;
  IDDRX2F tt_gear (.D(tt_in), .SCLK(clk_tx), .ECLK(eclk_tx), .RST(gear_rst), .ALIGNWD(1'b0),
                   .Q3(tt_bits[0]), .Q2(tt_bits[1]), .Q1(tt_bits[2]), .Q0(tt_bits[3]));

  logic [31:0] cycle;
  logic [15:0] low_run;
  logic        marker_seen, tag_done;
  logic [31:0] marker_bit;
  logic [4:0]  tag_index;
  logic [23:0] tag;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      cycle <= '0;
      low_run <= '0;
      marker_seen <= 1'b0;
      tag_done <= 1'b0;
      tag_index <= '0;
      tag <= '0;
      marker_bit <= '0;
    end else begin
      cycle <= cycle + 1;
      if (!marker_seen) begin
        logic found;
        found = 1'b0;
        for (int e = 0; e < 4; e++)
          if (!found && tt_bits[3 - e] && low_run >= LOW_BITS) begin
            found = 1'b1;
            marker_seen <= 1'b1;
            marker_bit <= 4 * cycle + e;
          end
        if (tt_bits == 4'b0) low_run <= (low_run > 16'hFFF0) ? low_run : low_run + 4;
        else low_run <= '0;
      end else if (!tag_done) begin
        for (int e = 0; e < 4; e++)
          if (4 * cycle + e == marker_bit + tag_offset(int'(tag_index))) begin
            tag <= {tag[22:0], tt_bits[3 - e]};
            tag_index <= tag_index + 1;
            if (tag_index == 5'd23) tag_done <= 1'b1;
          end
      end
    end

  // OUTBOUND FRAMES
  // Frame (s + 1, 0) starts SLOT_SAMPLES + 48 samples of 16 bits after the
  // marker bit of slot s. The group grid is rotated by that start's position
  // in its group, so the pin time follows the marker whatever the divider phase.
  localparam longint START_BITS = 16 * (SLOT_SAMPLES + 48);

  function automatic logic [23:0] sample_value(int link, logic [23:0] slot, int index, int beam);
    logic [11:0] v;
    v = 12'(slot * 17 + index * 3 + beam * 101 + link * 211);
    return {v, ~v};
  endfunction

  function automatic logic [127:0] payload_word(int link, logic [23:0] slot, int first, int w);
    logic [127:0] word;
    logic [23:0] value;
    for (int j = 0; j < 128; j++) begin
      int p;
      p = 128 * (w - 1) + j;
      value = sample_value(link, slot, first + (p % 1152) / 24, p / 1152);
      word[j] = value[p % 24];
    end
    return word;
  endfunction

  function automatic logic [127:0] header_word(logic [23:0] slot, logic [15:0] first);
    logic [7:0] bytes [8];
    logic [127:0] word;
    bytes = '{slot[23:16], slot[15:8], slot[7:0], first[15:8], first[7:0], 8'h0F, 8'h00, 8'h00};
    for (int l = 0; l < 8; l++) word[16 * l +: 16] = {8'hA5, bytes[l]};
    return word;
  endfunction

  function automatic logic [31:0] crc_word(logic [31:0] state, logic [127:0] word);
    for (int i = 127; i >= 0; i--)
      state = {state[30:0], 1'b0} ^ ((state[31] ^ word[i]) ? 32'h04C1_1DB7 : 32'h0);
    return state;
  endfunction

  localparam logic [127:0] IDLE = {8{16'hFF00}};

  logic        running;
  logic [31:0] start_group;
  logic [1:0]  rotate, group_phase;
  logic [23:0] out_slot;
  logic [15:0] out_index;
  logic [127:0] words [2];
  logic [31:0] crcs [2];
  logic [7:0][3:0] groups [2], previous [2];
  logic [7:0][3:0] lanes_out [2];

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      running <= 1'b0;
      group_phase <= '0;
      rotate <= '0;
      words[0] <= IDLE;
      words[1] <= IDLE;
    end else begin
      if (tag_done && !running && start_group == '0) rotate <= 2'((marker_bit + START_BITS) & 3);
      group_phase <= group_phase + 1;
      if (!running && start_group != '0 && cycle + 1 == start_group) begin
        running <= 1'b1;
        group_phase <= '0;
        out_slot <= tag + 1;
        out_index <= '0;
        for (int link = 0; link < 2; link++) begin
          words[link] <= header_word(tag + 1, 16'd0);
          crcs[link] <= crc_word(32'hFFFF_FFFF, header_word(tag + 1, 16'd0));
        end
      end else if (running && group_phase == 2'd3) begin
        logic [23:0] slot;
        logic [15:0] index;
        int k;
        slot = out_slot;
        index = out_index + 1;
        if (index == SLOT_SAMPLES) begin
          index = 0;
          slot = slot + 1;
        end
        out_slot <= slot;
        out_index <= index;
        k = index % 48;
        for (int link = 0; link < 2; link++) begin
          if (k == 0) begin
            words[link] <= header_word(slot, index);
            crcs[link] <= crc_word(32'hFFFF_FFFF, header_word(slot, index));
          end else if (k < 37) begin
            words[link] <= payload_word(link, slot, index - k, k);
            crcs[link] <= crc_word(crcs[link], payload_word(link, slot, index - k, k));
          end else if (k == 37) begin
            words[link] <= {96'b0, crcs[link]};
          end else begin
            words[link] <= IDLE;
          end
        end
      end
    end

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) start_group <= '0;
    else if (tag_done && !running && start_group == '0) start_group <= (marker_bit + START_BITS) >> 2;

  for (genvar link = 0; link < 2; link++) begin : tx_link
    always_comb
      for (int l = 0; l < 8; l++) groups[link][l] = words[link][16 * l + 15 - 4 * group_phase -: 4];

    always_ff @(posedge clk_tx or posedge rst_tx)
      if (rst_tx) begin
        previous[link] <= '0;
        lanes_out[link] <= '0;
      end else begin
        previous[link] <= groups[link];
        for (int l = 0; l < 8; l++)
          lanes_out[link][l] <= 4'({previous[link][l], groups[link][l]} >> rotate);
      end

    logic [7:0] pins;
    logic clock_pin;
    for (genvar l = 0; l < 8; l++) begin : lane
      ODDRX2F gear (.SCLK(clk_tx), .ECLK(eclk_tx), .RST(gear_rst),
                    .D0(lanes_out[link][l][3]), .D1(lanes_out[link][l][2]),
                    .D2(lanes_out[link][l][1]), .D3(lanes_out[link][l][0]), .Q(pins[l]));
    end
    ODDRX2F clock_gear (.SCLK(clk_tx), .ECLK(eclk_tx90), .RST(gear_rst),
                        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_pin));
  end

  assign tx0_data = tx_link[0].pins;
  assign tx1_data = tx_link[1].pins;
  assign tx0_clk  = tx_link[0].clock_pin;
  assign tx1_clk  = tx_link[1].clock_pin;

  // INBOUND CAPTURE
  // Lane words are counted only, to run the input models.
  logic [1:0] rx_clk_pins;
  logic [7:0] rx_pins [2];
  logic [15:0] rx_idle_words [2];

  assign rx_clk_pins = {rx1_clk, rx0_clk};
  assign rx_pins[0] = rx0_data;
  assign rx_pins[1] = rx1_data;

  for (genvar link = 0; link < 2; link++) begin : rx_link
    logic eclk, sclk;
    logic [3:0] bits;
    logic delayed;
    logic [15:0] history;

    ECLKSYNCB sync (.ECLKI(rx_clk_pins[link]), .STOP(eclk_stop), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));
    DELAYG #(.DEL_MODE("ECLK_CENTERED")) delay (.A(rx_pins[link][0]), .Z(delayed));
    IDDRX2F gear (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
                  .Q3(bits[0]), .Q2(bits[1]), .Q1(bits[2]), .Q0(bits[3]));

    always_ff @(posedge sclk or posedge gear_rst)
      if (gear_rst) begin
        history <= '0;
        rx_idle_words[link] <= '0;
      end else begin
        history <= {history[11:0], bits};
        if ({history[11:0], bits} == 16'hFF00) rx_idle_words[link] <= rx_idle_words[link] + 1;
      end
  end

  // SRAM BANK A
  // Four writes, two idle cycles, four reads of the same words, two idle.
  // A command reaches its pins one cycle after it is chosen, its write data
  // two cycles after that, and read data is taken on the third edge after
  // the address left.
  logic [1:0] sram_sync = 2'b11;
  logic rst_sram;
  logic [3:0] step;
  logic [16:0] round;
  logic [20:0] command_addr;
  logic command_ce_n = 1'b1, command_we_n = 1'b1;
  logic [4:0] write_pipe, read_pipe;
  logic [20:0] addr_pipe [5];
  logic [15:0] sram_mismatch, sram_checked;
  logic [71:0] sram_out, sram_in, dq_in;
  logic sram_release;
  logic [20:0] addr_q;
  logic ce_q, we_q, fwd_a;

  function automatic logic [71:0] pattern(logic [20:0] address);
    return {address[8:0], ~address, address, address};
  endfunction

  always_ff @(posedge clk_sram or posedge hard_rst)
    if (hard_rst) sram_sync <= 2'b11;
    else          sram_sync <= {sram_sync[0], 1'b0};

  assign rst_sram = sram_sync[1];

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      step <= '0;
      round <= '0;
      command_ce_n <= 1'b1;
      command_we_n <= 1'b1;
      write_pipe <= '0;
      read_pipe <= '0;
      sram_mismatch <= '0;
      sram_checked <= '0;
    end else begin
      step <= step + 1;
      if (step == 4'd15) round <= round + 1;
      command_ce_n <= !(step < 4 || (step >= 6 && step < 10));
      command_we_n <= !(step < 4);
      command_addr <= {round, step < 4 ? step[1:0] : 2'(step - 6)};
      write_pipe <= {write_pipe[3:0], step < 4};
      read_pipe <= {read_pipe[3:0], step >= 6 && step < 10};
      addr_pipe[0] <= {round, step < 4 ? step[1:0] : 2'(step - 6)};
      for (int i = 1; i < 5; i++) addr_pipe[i] <= addr_pipe[i - 1];
      if (read_pipe[4]) begin
        sram_checked <= sram_checked + 1;
        if (sram_in !== pattern(addr_pipe[4])) sram_mismatch <= sram_mismatch + 1;
      end
    end


  always_ff @(posedge clk_sram) begin
    sram_out <= pattern(addr_pipe[1]);
    sram_release <= !write_pipe[1];
  end

  ODDRX1F clock_a (.SCLK(sram_fwd_a), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(fwd_a));
  OB clock_a_pin (.I(fwd_a), .O(sa_clk));

  for (genvar i = 0; i < 21; i++) begin : addr_pin
    OFS1P3DX register (.SCLK(clk_sram), .SP(1'b1), .CD(1'b0), .D(command_addr[i]), .Q(addr_q[i]));
    OB buffer (.I(addr_q[i]), .O(sa_addr[i]));
  end
  OFS1P3BX ce_register (.SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(command_ce_n), .Q(ce_q));
  OFS1P3BX we_register (.SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(command_we_n), .Q(we_q));
  OB ce_pin (.I(ce_q), .O(sa_ce_n));
  OB we_pin (.I(we_q), .O(sa_we_n));

  for (genvar i = 0; i < 72; i++) begin : dq_pin
    logic out_bit, release_bit;
    OFS1P3DX out_register (.SCLK(clk_sram), .SP(1'b1), .CD(1'b0), .D(sram_out[i]), .Q(out_bit));
    OFS1P3BX release_register (.SCLK(clk_sram), .SP(1'b1), .PD(1'b0), .D(sram_release), .Q(release_bit));
    BB buffer (.I(out_bit), .T(release_bit), .O(dq_in[i]), .B(sa_dq[i]));
    IFS1P3DX in_register (.SCLK(clk_sram), .SP(1'b1), .CD(1'b0), .D(dq_in[i]), .Q(sram_in[i]));
  end

  // SRAM BANK B, idle
  logic fwd_b;
  logic [71:0] b_in;

  for (genvar i = 0; i < 72; i++) begin : b_dq_pin
    BB buffer (.I(1'b0), .T(1'b1), .O(b_in[i]), .B(sb_dq[i]));
  end

  ODDRX1F clock_b (.SCLK(sram_fwd_b), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(fwd_b));
  assign sb_clk  = fwd_b;
  assign sb_addr = '0;
  assign sb_ce_n = 1'b1;
  assign sb_we_n = 1'b1;

  // REGISTER BUS
  logic [2:0] strobe_meta, strobe_sync;
  logic       bus_drive;
  logic [15:0] bus_value;

  always_ff @(posedge clk_ctl or posedge hard_rst)
    if (hard_rst) begin
      strobe_meta <= 3'b111;
      strobe_sync <= 3'b111;
      bus_rdy <= 1'b0;
      bus_drive <= 1'b0;
      bus_value <= '0;
    end else begin
      strobe_meta <= {bus_cs_n, bus_rd_n, bus_wr_n};
      strobe_sync <= strobe_meta;
      if (!strobe_sync[2] && (!strobe_sync[1] || !strobe_sync[0])) begin
        bus_rdy <= 1'b1;
        if (!strobe_sync[1]) begin
          bus_drive <= 1'b1;
          case (bus_addr)
            12'h000: bus_value <= 16'h4E54;
            12'h001: bus_value <= 16'h0100;
            12'h010: bus_value <= sram_mismatch;
            12'h011: bus_value <= sram_checked;
            12'h012: bus_value <= rx_idle_words[0];
            default: bus_value <= '0;
          endcase
        end
      end else begin
        bus_rdy <= 1'b0;
        bus_drive <= 1'b0;
      end
    end

  assign bus_data  = (bus_drive && !bus_rd_n && !bus_cs_n) ? bus_value : 16'bz;
  assign bus_int_n = 1'b1;

endmodule
