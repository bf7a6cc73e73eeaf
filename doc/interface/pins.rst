Pin and bank plan
-----------------

The image uses 264 signal pins of the CABGA756 package, plus the complement
pins of 36 LVDS pairs. Every pin comes from the Trellis package database for
the LFE5U-85F, and the constraint file ``constraints/narni.lpf`` is the
authority for each port's site, I/O standard and clock frequency. The pin
check (``scripts/check_pins.py``) reads that file, the top-level port list and
the package database, and fails on any rule in this section that the file
breaks, on a constraint line it cannot parse, and when the database is
missing. Its test (``tests/pins/test_check_pins.py``) runs it on the committed
file and on 14 corrupted copies, and each copy must fail with its own
message.

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Pins used of total
     - Use
   * - 0
     - top, left half
     - 1.8 V
     - 52 of 56
     - SRAM bank A: DQ[35:0], address [10:0], CE, WE, clock
   * - 1
     - top, right half
     - 1.8 V
     - 44 of 48
     - SRAM bank A: address [20:11], DQ[71:36]
   * - 2
     - right, upper
     - 2.5 V
     - 21 of 48
     - reference, time-tag pair, outbound link 0 (9 pairs)
   * - 3
     - right, lower
     - 2.5 V
     - 52 of 64
     - outbound link 1 (9 pairs), register bus, reset
   * - 4
     - bottom
     - 1.8 V
     - 24 of 24
     - SRAM bank B address, CE, WE, clock
   * - 6
     - left, lower
     - 1.8 V
     - 64 of 64
     - SRAM bank B DQ[63:0]
   * - 7
     - left, upper
     - 2.5 V
     - 36 of 48
     - inbound links (18 pairs)
   * - 8
     - bottom, configuration
     - 1.8 V
     - 8 of 13
     - SRAM bank B DQ[71:64]

The pin counts include both pins of every LVDS pair. Bank 8 is the
configuration bank, so it sets ``CONFIG_IOVOLTAGE=1.8`` and the board needs a
1.8 V configuration flash.

Rules
~~~~~

* Every port of ``narni_top`` has a site and an ``IO_TYPE``, and no site or
  complement pin is used twice.
* Every pin lies in the bank of its group in the table below.
* A bank has one VCCIO: 1.8 V on banks 0, 1, 4, 6 and 8, 2.5 V on banks 2, 3
  and 7. LVCMOS18 sits only on 1.8 V banks, LVCMOS25 and LVDS only on 2.5 V
  banks.
* An LVDS port sits on the true pin of a pair (PIO A of an A/B pair or PIO C
  of a C/D pair). An LVDS output must use PIO A of a left or right bank,
  because true LVDS drivers exist only there. nextpnr places an LVDS output
  on a C pin without complaint and only ecppack rejects it, so the pin check
  catches it first.
* No port uses a bank 8 pin that master SPI x1 configuration keeps (CSSPIN,
  MOSI, MISO, WRITEN). WRITEN cannot take an I/O register.
* ``ref_clk`` sits on URC_GPLL0T_IN, ``rx0_clk`` on PCLKT7_0 and ``rx1_clk``
  on PCLKT7_1, and each of these three has a ``FREQUENCY`` constraint.

Note that PCLKT7_0 is a C pin (P6), so inbound LVDS pairs use both A/B and
C/D pairs of bank 7. Inputs have no A-pin restriction, and the 16 data lanes
would not fit on the 11 A/B pairs that the forwarded clocks leave.

Pins
~~~~

Bits are listed from bit 0 upwards. A differential port is named by its true
pin, and its complement is the B or D pin of the same pair.

.. list-table::
   :header-rows: 1

   * - Port
     - Bank
     - Standard
     - Pins
   * - ``ref_clk``
     - 2
     - LVCMOS25
     - C28
   * - ``rst_n``
     - 3
     - LVCMOS25, pull-up
     - R26
   * - ``rx0_clk``, ``rx1_clk``
     - 7
     - LVDS, 100 ohm
     - P6, N6
   * - ``rx0_data[7:0]``
     - 7
     - LVDS, 100 ohm
     - C5 C4 D4 F4 B1 D3 F3 C1
   * - ``rx1_data[7:0]``
     - 7
     - LVDS, 100 ohm
     - F2 F1 H2 J3 K2 K1 L2 J4
   * - ``tx0_clk``
     - 2
     - LVDS
     - K31
   * - ``tx0_data[7:0]``
     - 2
     - LVDS
     - B32 F30 F31 H31 L31 H27 K27 N30
   * - ``tx1_clk``
     - 3
     - LVDS
     - P31
   * - ``tx1_data[7:0]``
     - 3
     - LVDS
     - P28 R27 R29 U29 N32 R32 T32 Y26
   * - ``tt_in``
     - 2
     - LVDS, 100 ohm
     - D29
   * - ``sa_clk``, ``sa_ce_n``, ``sa_we_n``
     - 0
     - LVCMOS18, fast
     - A17, A16, B17
   * - ``sa_addr[20:0]``
     - 0, 1
     - LVCMOS18, fast
     - B14 A14 F15 D15 C15 A15 F16 E16 D16 C16 B16 C17 D17 E17 F17 A18 C18
       D18 F18 A19 B19
   * - ``sa_dq[71:0]``
     - 0, 1
     - LVCMOS18, fast
     - A4 A5 D7 C7 B7 A7 F8 E8 D8 C8 B8 A8 F9 D9 C9 A9 F10 E10 D10 C10 B10 A10
       F11 E11 D11 C11 B11 A11 F13 D13 C13 A13 F14 E14 D14 C14 (bank 0), C19
       D19 E19 F19 A20 C20 D20 F20 A22 B22 C22 D22 E22 F22 A23 B23 C23 D23 E23
       F23 A24 C24 D24 F24 A25 B25 C25 D25 E25 F25 A26 B26 C26 D26 A28 A29
       (bank 1)
   * - ``sb_clk``, ``sb_ce_n``, ``sb_we_n``
     - 4
     - LVCMOS18, fast
     - AG28, AL32, AG29
   * - ``sb_addr[20:0]``
     - 4
     - LVCMOS18, fast
     - AM28 AM29 AL28 AK28 AK32 AJ32 AM30 AL30 AK31 AJ31 AM31 AJ28 AH28 AH30
       AG30 AK29 AK30 AH32 AG32 AJ29 AJ30
   * - ``sb_dq[63:0]``
     - 6
     - LVCMOS18, fast
     - P5 P4 R7 T7 R6 T6 U6 U7 R4 T5 T4 U5 U4 V4 V6 V7 P2 P3 R3 T3 N1 P1 U2 U3
       R1 T2 W3 Y3 T1 U1 V1 W1 Y7 Y6 Y5 W5 Y4 W4 AB7 AC6 AB5 AB6 AC7 AD7 AD6
       AE6 AE5 AE4 AB3 AB4 AC5 AD4 W2 Y1 AD3 AE3 AC3 AB2 AC2 AE2 AB1 AC1 AD1
       AE1
   * - ``sb_dq[71:64]``
     - 8
     - LVCMOS18, fast
     - AG1 AH1 AJ1 AK1 AL1 AM2 AG3 AH3
   * - ``bus_addr[11:0]``
     - 3
     - LVCMOS25
     - T26 U27 U26 T29 U28 V27 V26 R30 T30 U31 U30 W30
   * - ``bus_data[15:0]``
     - 3
     - LVCMOS25, slow
     - Y30 V32 W32 Y28 W28 Y29 W29 AB26 AC27 AB28 AB27 AC26 AD26 AD27 AE27
       AE28
   * - ``bus_cs_n``, ``bus_rd_n``, ``bus_wr_n``
     - 3
     - LVCMOS25
     - AE29, AB30, AB29
   * - ``bus_rdy``, ``bus_int_n``
     - 3
     - LVCMOS25, slow
     - AC28, AD29

Each outbound link has its clock pair in the middle of its nine pairs, with
lanes 0 to 3 above it and lanes 4 to 7 below. Link 1 takes the upper rows of
bank 3, next to bank 2, to keep the two links close to the edge-clock bridge.
Spare pins: bank 2 keeps one A/B pair (N27), bank 7 six pairs in rows 35 to
41, bank 8 AK3, and the ends of the top side four pins each.

Package against the board plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements place both SRAM banks on the top and bottom sides at 1.8 V.
The package cannot hold bank B there:

* Bank B needs 72 DQ, 21 address, CE, WE and clock, 96 signals.
* The bottom side has 37 pins: 24 in bank 4 and 13 in bank 8, of which four
  (CSSPIN, MOSI, MISO, WRITEN) stay with master SPI configuration. That
  leaves 24 + 9 = 33 pins.
* Bank B therefore takes bank 4 (24 pins, all used) and bank 8 (8 of 9
  usable), and the remaining 64 DQ go to bank 6 on the lower left, which runs
  at 1.8 V. That is 97 usable pins for 96 signals.

We keep the board requirement as written and record the deviation: the left
side carries the 2.5 V inbound links in bank 7 and SRAM bank B data at 1.8 V
in bank 6. Bank A fits the top side (104 pins for 96 signals).
