Interface specification
=======================

This note gives what is seen at the image's ports and registers: every
top-level port with its pin, bank, I/O standard and timing, the register map,
the register-bus timing, and the outcome wherever two requests can meet on one
address or resource. Link formats and datapath arithmetic are in the
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Standard
     - Bank
     - Function
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS25
     - 2
     - 30.72 MHz station reference, pin URC_GPLL0T_IN
   * - ``rst_n``
     - 1
     - in
     - LVCMOS25
     - 3
     - external reset, active low
   * - ``rx0_clk``, ``rx1_clk``
     - 1 each
     - in
     - LVDS
     - 7
     - inbound forwarded clocks, PCLKT7_0 and PCLKT7_1
   * - ``rx0_data``, ``rx1_data``
     - 8 each
     - in
     - LVDS
     - 7
     - inbound lanes
   * - ``tx0_clk``, ``tx0_data``
     - 1, 8
     - out
     - LVDS
     - 2
     - outbound link 0 (beams 0 to 3)
   * - ``tx1_clk``, ``tx1_data``
     - 1, 8
     - out
     - LVDS
     - 3
     - outbound link 1 (beams 4 to 7)
   * - ``tt_in``
     - 1
     - in
     - LVDS
     - 2
     - time-tag line
   * - ``sa_clk``, ``sa_addr``, ``sa_ce_n``, ``sa_we_n``, ``sa_dq``
     - 1, 21, 1, 1, 72
     - out, out, out, out, inout
     - LVCMOS18
     - 0, 1
     - SRAM bank A
   * - ``sb_clk``, ``sb_addr``, ``sb_ce_n``, ``sb_we_n``
     - 1, 21, 1, 1
     - out
     - LVCMOS18
     - 4
     - SRAM bank B address and control
   * - ``sb_dq``
     - 72
     - inout
     - LVCMOS18
     - 6 ([63:0]), 8 ([71:64])
     - SRAM bank B data
   * - ``bus_addr``
     - 12
     - in
     - LVCMOS25
     - 3
     - register word address
   * - ``bus_data``
     - 16
     - inout
     - LVCMOS25
     - 3
     - register data
   * - ``bus_cs_n``, ``bus_rd_n``, ``bus_wr_n``
     - 1 each
     - in
     - LVCMOS25
     - 3
     - chip select and strobes
   * - ``bus_rdy``
     - 1
     - out
     - LVCMOS25
     - 3
     - access complete
   * - ``bus_int_n``
     - 1
     - out
     - LVCMOS25
     - 3
     - interrupt, active low

A differential port is named by its true pin. Pins are listed in the pin plan
below and in the constraint file.

Register map
------------

Word addresses, 16-bit data. Unused bits read as zero and ignore writes. An
address not listed reads as zero. Counters are 32 bits: reading the low word
latches the high word, so a counter read low word first is never torn.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - R
     - 0x4E54
   * - 0x001
     - VERSION
     - R
     - 0x0100
   * - 0x002
     - SOFT_RESET
     - W
     - [0] rx0, [1] rx1, [2] datapath (92.16 MHz), [3] SRAM (153.6 MHz),
       [4] TX, [5] control (61.44 MHz). Each set bit resets its domain for 64
       cycles of that domain's clock.
   * - 0x003
     - STATUS
     - R
     - [0] main PLL lock, [1] SRAM PLL lock, [2] rx0 frame lock, [3] rx1
       frame lock, [4] time base locked, [5] TX ready, [6] SRAM ready,
       [7] datapath ready, [8] TX gearbox rotated
   * - 0x004
     - FLAGS
     - R, W1C
     - sticky: [0] rx0 lock lost, [1] rx1 lock lost, [2] rx0 header dropped,
       [3] rx1 header dropped, [4] time-tag disagreement, [5] time-base
       realigned, [6] commit refused or cancelled, [7] shadow write refused, [8] delay out
       of range, [9] read late or unexpected, [10] outbound frame dropped,
       [11] rx0 CRC error, [12] rx1 CRC error
   * - 0x005
     - IRQ_ENABLE
     - R/W
     - [12:0] as FLAGS, [15] decision report pending
   * - 0x006
     - TT_CONTROL
     - R/W
     - [1:0] marker bit offset (board calibration; reset value the top-level
       parameter MARKER_OFFSET, so every reset restores the board's
       figure), [7:4] agreeing markers needed to realign (reset value 3)
   * - 0x007
     - DECISION_PENDING
     - R
     - bit b set while beam b has an unread decision report
   * - 0x008, 0x009
     - LOCAL_SLOT
     - R
     - output slot number [15:0], [23:16]; reading 0x008 latches 0x009
   * - 0x00A
     - BEAM_MUTE
     - R
     - bit b set while beam b is muted
   * - 0x00B
     - BEAM_STARTED
     - R
     - bit b set while beam b runs on an accepted set
   * - 0x010 to 0x023
     - counters
     - R
     - pairs (low, high): rx0 CRC errors, rx1 CRC errors, rx0 headers
       dropped, rx1 headers dropped, rx0 lock losses, rx1 lock losses,
       time-tag disagreements, outbound link 0 frames dropped, outbound link 1
       frames dropped, read words late or unexpected
   * - 0x030, 0x031
     - COMMIT_SLOT
     - R/W
     - slot number [15:0], [23:16] for the next commit
   * - 0x032
     - COMMIT
     - W
     - [7:0] beam mask; commits the shadow pages of the masked beams for
       COMMIT_SLOT
   * - 0x033
     - SHADOW_ERROR
     - R, W1C
     - sticky bit per beam: a shadow write or a COMMIT was refused because
       the beam's last commit had no report in DECISION[b] yet
   * - 0x034
     - COMMIT_LATE
     - R, W1C
     - sticky bit per beam: a commit was refused as late
   * - 0x040 + 4b
     - DECISION[b]
     - R
     - [15] new report (cleared by this read), [1:0] outcome: 1 accepted,
       2 refused late, 3 cancelled by a restart of the beam (realignment,
       SRAM or datapath reset)
   * - 0x041 + 4b, 0x042 + 4b
     - DECISION_SLOT[b]
     - R
     - slot number of the decided commit [15:0], [23:16]
   * - 0x100 + 32b + 4t + w
     - SHADOW[b][t]
     - R/W
     - word w (0 = bits [15:0]) of term t of beam b's shadow page; terms in
       order D, dD, d2D, d3D, Phi, F, G, H; word 3 of Phi reads zero
   * - 0x200 + 32b + 4t + w
     - STATE[b][t]
     - R
     - state of term t latched at the last slot boundary, same layout
   * - 0x300 + 2b, 0x301 + 2b
     - STATE_SLOT[b]
     - R
     - slot number of that boundary [15:0], [23:16], the same for every beam

The latched state changes at every slot boundary. The controller reads
STATE_SLOT, then the terms, then STATE_SLOT again, and repeats the read when
the two slot numbers differ.

.. include:: interface/bus_timing.rst
.. include:: interface/pins.rst
