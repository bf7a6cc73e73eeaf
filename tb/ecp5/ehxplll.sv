// Behavioural model of the ECP5 EHXPLLL: output frequencies and phases from the parameters.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter        CLKOP_ENABLE     = "ENABLED",
  parameter        CLKOS_ENABLE     = "DISABLED",
  parameter        CLKOS2_ENABLE    = "DISABLED",
  parameter        CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter        FEEDBK_PATH      = "CLKOP",
  parameter        CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter        OUTDIVIDER_MUXA  = "DIVA",
  parameter        OUTDIVIDER_MUXB  = "DIVB",
  parameter        OUTDIVIDER_MUXC  = "DIVC",
  parameter        OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter        STDBY_ENABLE     = "DISABLED",
  parameter        REFIN_RESET      = "DISABLED",
  parameter        SYNC_ENABLE      = "DISABLED",
  parameter        INT_LOCK_STICKY  = "ENABLED",
  parameter        DPHASE_SOURCE    = "DISABLED",
  parameter        PLLRST_ENA       = "DISABLED",
  parameter        INTFB_WAKE       = "DISABLED"
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3,
  output LOCK, INTLOCK, REFCLK, CLKINTFB
);
  timeunit 1fs;
  timeprecision 1fs;

  // FEEDBACK DIVIDER
  // The feedback output's rising edges line up with CLKI. The other outputs
  // keep their CPHASE and FPHASE distance from it, in VCO periods and eighths.
  function automatic int feedback_index();
    if (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction

  function automatic int divider(int index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int eighths(int index);
    case (index)
      0: return CLKOP_CPHASE * 8 + CLKOP_FPHASE;
      1: return CLKOS_CPHASE * 8 + CLKOS_FPHASE;
      2: return CLKOS2_CPHASE * 8 + CLKOS2_FPHASE;
      default: return CLKOS3_CPHASE * 8 + CLKOS3_FPHASE;
    endcase
  endfunction

  function automatic bit enabled(int index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  localparam int FB_INDEX = feedback_index();
  localparam int FB_DIV   = divider(FB_INDEX);

  // REFERENCE MEASUREMENT
  int  pll_id;
  int  lock_cycles = 256;
  real ref_first, ref_last, ref_period;
  int  ref_count;
  int  acquire_count;
  int  hold_count;
  bit  running;
  logic locked;
  real anchor;
  int  generation;

  initial begin
    pll_id = ecp5_sim_pkg::register_pll($sformatf("%m"), (CLKFB_DIV * FB_DIV * 1000) / CLKI_DIV);
    if ($value$plusargs("pll_lock_cycles=%d", lock_cycles)) ;
    ref_count = 0;
    ref_period = 0.0;
    acquire_count = 0;
    hold_count = 0;
    running = 1'b0;
    generation = 0;

    // LOCK is unknown for the first femtosecond, so every asynchronous reset
    // derived from it sees an edge once all processes are waiting, as the
    // configuration's global reset would give it.
    #1;
    locked = 1'b0;
  end


  // LOCK
  // Outputs run from the anchor edge. LOCK follows 16 reference cycles later,
  // and on a loss the outputs run on for four cycles with LOCK already low.
  always @(posedge CLKI) begin
    real now;
    bit  stop_request;
    now = $realtime;
    if (ref_count > 1 && now - ref_last > 1.5 * ref_period)
      ref_count = 0;
    if (ref_count == 0)
      ref_first = now;
    else
      ref_period = (now - ref_first) / ref_count;
    ref_last = now;
    ref_count++;

    stop_request = RST === 1'b1 || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1)
                   || ecp5_sim_pkg::pll_held(pll_id);
    if (stop_request || ref_count < 4) begin
      acquire_count = 0;
      if (locked || running) begin
        locked = 1'b0;
        hold_count++;
        if (hold_count > 4 || RST === 1'b1) begin
          running = 1'b0;
          hold_count = 0;
        end
      end
    end else if (!running) begin
      acquire_count++;
      if (acquire_count >= lock_cycles) begin
        anchor = now;
        generation++;
        running = 1'b1;
        acquire_count = 0;
      end
    end else if (!locked) begin
      acquire_count++;
      if (acquire_count >= 16) locked = 1'b1;
    end
  end

  // OUTPUTS
  logic [3:0] out_clock;

  for (genvar o = 0; o < 4; o++) begin : output_gen
    localparam int  DIV    = divider(o);
    localparam int  OFFSET = ((eighths(o) - eighths(FB_INDEX)) % (8 * DIV) + 8 * DIV) % (8 * DIV);
    logic q;

    initial begin
      int  start_generation;
      longint edge_count;
      real half, offset, edge_time;
      q = 1'b0;
      if (enabled(o)) forever begin
        wait (running == 1'b1);
        start_generation = generation;
        edge_count = 0;
        while (running && generation == start_generation) begin
          half = ref_period * CLKI_DIV * DIV / (CLKFB_DIV * FB_DIV) / 2.0;
          offset = ref_period * CLKI_DIV * OFFSET / (8.0 * CLKFB_DIV * FB_DIV);
          edge_time = anchor + offset + edge_count * half;
          if (edge_time > $realtime) #(edge_time - $realtime);
          if (!running || generation != start_generation) break;
          q = (edge_count % 2 == 0);
          edge_count++;
        end
        q = 1'b0;
      end
    end

    assign out_clock[o] = q;
  end

  assign CLKOP    = out_clock[0];
  assign CLKOS    = out_clock[1];
  assign CLKOS2   = out_clock[2];
  assign CLKOS3   = out_clock[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = out_clock[FB_INDEX];

endmodule
