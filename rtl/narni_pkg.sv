// Shared sizes and types of the beam pre-compensator.
package narni_pkg;

  // SIZES
  localparam int BEAMS           = 8;
  localparam int LINKS           = 2;
  localparam int BEAMS_PER_LINK  = 4;
  localparam int LANES           = 8;
  localparam int FRAME_SAMPLES   = 48;
  localparam int FRAME_WORDS     = 38;   // header, 36 payload, CRC
  localparam int PAYLOAD_WORDS   = 36;
  localparam int WORDS_PER_FRAME = 16;   // SRAM words of one beam in a frame
  localparam int RING_PLACES     = 64;
  localparam int SLOT_BITS       = 24;
  localparam int INDEX_BITS      = 14;   // sample index in slot
  localparam int WORD_BITS       = 13;   // SRAM word in slot
  localparam int FRAME_BITS      = 9;    // frame in slot
  localparam int SRAM_ADDR_BITS  = 21;
  localparam int SAMPLE_BITS     = 24;   // I[23:12], Q[11:0]

  // LATENCY, in sample periods
  localparam int LATENCY     = 192;
  localparam int EVAL_LEAD   = 32;
  localparam int READ_DELAY  = 12;
  localparam int FRAME_LEAD  = 56;
  localparam int DELAY_SLOTS = 40;      // delay limit, 20 ms at full size

  // SRAM CLOCK PHASE
  // Lag of both forwarded SRAM clocks behind clk_sram, in periods of the
  // 614.4 MHz VCO (1.628 ns) and eighths of one: 3.662 ns.
  localparam int SRAM_PHASE_COARSE = 2;
  localparam int SRAM_PHASE_FINE   = 2;

  // LINK CODES
  localparam logic [15:0] TRAINING_WORD = 16'hFF00;
  localparam logic [7:0]  SOF_CODE      = 8'hA5;
  localparam logic [31:0] CRC_POLY      = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT      = 32'hFFFF_FFFF;

  typedef logic [SLOT_BITS-1:0]   slot_t;
  typedef logic [INDEX_BITS-1:0]  index_t;
  typedef logic [SAMPLE_BITS-1:0] sample_t;

  // timeline index
  typedef struct packed {
    slot_t  slot;
    index_t index;
  } time_t;

endpackage
