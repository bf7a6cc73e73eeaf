I/O budget
==========

Every external interface of the image has its budget here: the SRAM banks,
the inbound and outbound links, the epoch marker, the register bus and the
reference input. Device figures come from the Trellis speed 8 timing
database, the package database of the LFE5U-85F, or the routed design of
commit 3176ecc on seeds 1 and 2 (record "I/O budget routes"). A figure
that none of them gives is marked assumed, and a margin holds only as long
as its assumed figures do.

SRAM interface
--------------

Each bank is two 2M x 36 pipelined ZBT parts on a 72-bit bus at 153.6 MHz
(6.510 ns). The part samples address, CE_N and WE_N at clock edge n, drives
read data after edge n + 1 and takes write data at edge n + 2. Every address,
control, data, tristate and input register of the interface sits in its I/O
cell on ``clk_sram``. The SRAM clock pin of each bank is driven by an ODDRX1F
on its own phase-shifted copy of ``clk_sram`` (CLKOS for bank A, CLKOS2 for
bank B), so the clock reaches the parts late enough for address and data to
be held, and a read word is taken by an ordinary ``clk_sram`` edge.

I/O cells
~~~~~~~~~

We checked by placing small test designs with nextpnr-ecp5 0.11 which cells
it packs into IOLOGIC. The I/O-cell flip-flops (OFS1P3DX, OFS1P3BX,
IFS1P3DX) pack as output, tristate and input registers of one cell, in
IREG_OREG mode, together with an ODDRX1F or IDDRX1F of the same pin. A plain
register carrying ``syn_useioff`` also packs, but yosys merges the identical
tristate registers of a byte lane into one, which nextpnr then refuses, so we
instantiate the cells. A DELAYG packs into the same cell as an IFS1P3DX.
Registers with no such attribute stay in the fabric.

.. list-table::
   :header-rows: 1

   * - Primitive
     - Use
     - Behaviour to model
   * - ODDRX1F, ``GSR="DISABLED"``, D0 = 1, D1 = 0, RST = 0
     - SRAM clock pin, clocked by CLKOS or CLKOS2
     - pin follows its clock, 0.74 ns clock to IOLDO
   * - OFS1P3DX, ``GSR="DISABLED"``, SP = 1, CD = 0
     - 21 address pins and 72 DQ output registers
     - D to Q on the rising edge, powers up 0, 1.018 ns clock to IOLDO
   * - OFS1P3BX, ``GSR="DISABLED"``, SP = 1, PD = 0
     - CE_N, WE_N, and the 72 DQ tristate registers (Q = 1 releases the pin)
     - D to Q on the rising edge, powers up 1, 1.018 ns (0.763 ns as
       tristate) clock to out
   * - IFS1P3DX, ``GSR="DISABLED"``, SP = 1, CD = 0
     - 72 DQ input registers
     - D to Q on the rising edge, setup 0.317 ns, hold 0.258 ns
   * - OB, BB
     - LVCMOS18 output and bidirectional buffers, ``T`` high releases
     - see the figures below

No pin register has a reset, and neither has the fabric stage in front of
it. CE_N, WE_N, the tristate registers and the fabric stages that feed them
power up high, and the fabric stages follow the controller's issue register,
which ``rst_sram`` holds idle. The first clock edge after configuration
therefore keeps CE_N high.

Figures
~~~~~~~

The FPGA figures are the Trellis speed 8 timing database (min and max of its
triplets). The database has one corner, so we take its maximum as the slow
corner, and for the fast corner we let every FPGA delay lie anywhere between
0.6 times its minimum and its minimum. The factor 0.6 is assumed.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow (ns)
     - Fast (ns)
     - Source
   * - Output register clock to pad (OREG + LVCMOS18 PADDO)
     - 2.459 to 2.752
     - 1.475 to 2.459
     - database
   * - ODDRX1F clock to pad
     - 2.180 to 2.477
     - 1.308 to 2.180
     - database
   * - Tristate register clock to pad, on or off (TSREG + PADDT)
     - 2.513 to 2.790
     - 1.508 to 2.513
     - database
   * - Pad to input register (PADDI)
     - 1.145 to 1.237
     - 0.687 to 1.145
     - database
   * - Input register setup, hold
     - 0.317, 0.258
     - 0.317, 0.258
     - database
   * - Skew, forwarded-clock cell against any other cell of the bank
     - ±0.30
     - ±0.30
     - assumed
   * - PLL jitter and output switching noise, taken from every margin
     - 0.15
     - 0.15
     - assumed
   * - Board trace, every signal, each way
     - 0.6
     - 0.6
     - assumed
   * - Part: setup, hold (address, control, write data)
     - 1.4, 0.4
     - 1.4, 0.4
     - assumed, 200 MHz grade
   * - Part: tCO max, tDOH min
     - 3.0, 1.3
     - 3.0, 1.3
     - assumed
   * - Part: tCHZ max, tCLZ min
     - 3.0, 1.3
     - 3.0, 1.3
     - assumed

Forwarded clock phase
~~~~~~~~~~~~~~~~~~~~~

The SRAM clock leaves about 0.28 ns before the address it samples when both
come from the same edge, which misses the part's 0.4 ns hold. Delaying the
clock by a phase φ moves the part's edge to φ + 2.18..2.48 + 0.6 ns after the
launching ``clk_sram`` edge, and the margins become

* address and data setup: φ + t_clock,min - t_out,max - 1.4 - skew - jitter
* address and data hold: 6.510 + t_out,min - φ - t_clock,max - 0.4 - skew - jitter

The address window is φ = 2.44 to 5.49 ns at the slow corner and 3.05 to
4.88 ns at the fast corner. The read capture on the third edge (below) needs
φ = 2.85 to 4.27 ns, so every margin is positive for φ = 3.05 to 4.27 ns. We
take its middle in the PLL's steps of the 614.4 MHz VCO (1.628 ns coarse,
0.2035 ns fine): two coarse and two fine steps, 3.662 ns. Both banks use the
same phase. The values are ``SRAM_PHASE_COARSE`` and ``SRAM_PHASE_FINE`` in
``rtl/narni_pkg.sv``. The clock and reset unit adds them to the CPHASE and
FPHASE of CLKOS and CLKOS2, and ``sram_io`` stops elaboration when they leave
15 to 21 fine steps (3.05 to 4.27 ns), the window of its capture edge.

Read capture
~~~~~~~~~~~~

With the part's edge e after the launching edge, a read word is valid at the
input register from e + 6.510 + tCO + 0.6 + t_in,max until e + 13.020 + tDOH
+ 0.6 + t_in,min. The third ``clk_sram`` edge after the address register
launched the read falls inside this window at both corners, so that edge is
the capture edge (``CAPTURE_CYCLES`` = 3 in ``rtl/sram_io.sv``). The setup side is the
shorter one at the slow corner and the hold side at the fast corner, so an
input delay would only move margin from one to the other. No DELAYG is used.

Margins at φ = 3.662 ns
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Slow (ns)
     - Fast (ns)
   * - Address and write data setup at the part
     - +1.240
     - +0.661
   * - Address and write data hold at the part
     - +1.980
     - +1.294
   * - Read data setup at the input register, third edge
     - +0.678
     - +1.067
   * - Read data hold at the input register, third edge
     - +2.269
     - +0.939
   * - Read then write, one idle cycle, drivers apart
     - +4.745
     - +4.037
   * - Write then read, one idle cycle, drivers apart
     - +5.102
     - +4.507

``tb/unit/queue/sram_budget.py`` computes this table from the figures above,
the phase in ``rtl/narni_pkg.sv`` and the capture edge in ``rtl/sram_io.sv``,
and exits with an error when any margin is negative (for example with
``--coarse 0 --fine 0``). Its ``--sweep`` lists the worst margin of every
phase step, from which the window of 15 to 21 steps is taken.

Bus handover
~~~~~~~~~~~~

After a read at edge n the part drives DQ until edge n + 2 + tCHZ. A write
command at n + 1 would have its data driven from the FPGA edge that launches
n + 3, which at the pins overlaps the part's last read word by 1.8 ns (slow)
to 2.5 ns (fast). One idle cycle between them leaves 4.0 ns.

The other direction also needs an idle cycle. The write data for edge n + 2
must stay on the bus until 0.4 ns after that edge, and the part starts
driving the word of a read at n + 1 only 1.3 ns after it. The FPGA can
release the bus only at its next edge plus 2.1 to 3.4 ns at the part's pins,
a spread of 1.3 ns, so no phase puts the release inside that 0.9 ns window.
Without the idle cycle the drivers overlap by 1.4 ns (slow) to 2.0 ns (fast).

The controller therefore needs one idle cycle at every change of direction.
The queue manager leaves it (a read never follows a write directly, nor a
write a read) and fills it with a mark or a slot word when one is waiting.
The controller takes a command every cycle and reports, in simulation, any
change of direction without the idle cycle.

Pin stages
~~~~~~~~~~

Each bank has two fabric register stages between its queue manager and its
pins in each direction: the controller's issue register and the pipe
register next to the pins on the way out, and the pipe register and the
response register on the way in. The manager's own S4 register, which
drives the issue register with no logic between them, makes a third hop on
the way out. Write data waits two cycles in the data pipe, because the part
takes it two edges after its command, so it has five registers between S4
and its I/O cell that the placer can spread along the route. Bank B keeps
its address and control pipe and its data pipe apart, so that the
floorplan can place the first on the bottom side (bank 4) and the second on
the left (banks 6 and 8).

The tristate release has a chain of three registers from the issue register
for each byte lane, kept apart in synthesis, so each chain can lie along the
route to its own nine pins. In run E of the record "Timing pass 1", one
release chain served the whole of bank B, and its last register sat at
(61,92) in the middle of the bottom edge and reached the DQ[60] tristate on
the left edge in one 8.10 ns hop. The read valid chain also starts at the
issue register, so no part of the read return is tied to the address pins.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk_sram`` edge, counted from the issue register taking the command
   * - pipe register
     - 1
   * - address at the pins
     - 2
   * - write data at the pins
     - 4
   * - read word captured
     - 5
   * - read word in the pipe
     - 6
   * - response register
     - 7

What was checked
~~~~~~~~~~~~~~~~

The unit testbenches run the banks against a model of the parts and the
board with the figures above at their nominal values, and the I/O-cell
models carry the database delays. They check setup and hold at the parts and
at the input registers, two drivers on DQ, and CE_N high at the first clock
edge. The controller bench (20,000 random commands on one bank) fails at
φ = 0, 1.0 and 5.9 ns and without the idle cycle, and the slot queue bench
passes with no pin error over 90,000 reads and writes a bank. Neither corner
is simulated, the clock insertion delays of the full design are not yet
measured (the ±0.30 ns skew stands for them), and output switching noise and
board crosstalk are covered only by the assumed 0.15 ns.

Inbound links
-------------

Each inbound link is a forwarded clock and eight lanes at 491.52 Mb/s on
bank 7, so a bit lasts 2.035 ns. The transmitter centres the clock in the
data eye. The clock pin drives an ECLKSYNCB whose edge clock clocks the
IDDRX2F of every lane on both edges, and a CLKDIVF divides it to ``clk_rx``.
Each lane passes a DELAYG in its fixed ECLK_CENTERED setting (DEL_VALUE 0,
which nextpnr writes as 11 taps) into its IDDRX2F. The delay cell only
matches the data path to the insertion delay of the edge clock. No lane has
a delay of its own and no tap moves at run time, so every lane of a link is
sampled at the same instants. Lane alignment and deskew then work in the
fabric in whole bits and whole words, as the links section describes.

A lane's skew to the clock within a bit time is therefore lost from the eye,
and only whole bit times are taken out by deskew. Bit alignment absorbs any
offset of 0 to 3 bits and any word phase, and the deskew delays absorb up to
32 bit times (65.1 ns) between the earliest and the latest lane. Note that
the specification's frame-lock paragraph promises only one link word (16
bit times), which the RTL exceeds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Unit
     - Source
   * - Bit time
     - 2.035
     - ns
     - specification
   * - IDDRX2F setup, data to edge clock
     - 0.284
     - ns
     - database
   * - IDDRX2F hold
     - 0.098
     - ns
     - database
   * - LVDS input buffer, clock and data alike
     - 0.437
     - ns
     - database
   * - ECLK_CENTERED delay against the edge-clock insertion, each side
     - ±0.15
     - ns
     - assumed
   * - Edge-clock arrival across the cells of bank 7
     - ±0.03
     - ns
     - assumed
   * - Transmitter, clock to any lane at its pins
     - ±0.20
     - ns
     - assumed
   * - Board, clock to any lane
     - ±0.10
     - ns
     - assumed
   * - Jitter of data against clock, peak to peak
     - 0.15
     - ns
     - assumed
   * - Duty-cycle distortion of the forwarded clock
     - ±0.05
     - ns
     - assumed
   * - Forwarded clock against the local clocks
     - 200
     - ppm
     - specification
   * - DELAYF and DELAYG step
     - 25
     - ps
     - assumed
   * - DELAYF and DELAYG range
     - 128
     - taps
     - assumed
   * - Taps set by the design beyond the fixed setting
     - 0
     -
     - ``rtl/rx_io.sv``
   * - Edge clocks, link 0 on ECLK0 and link 1 on ECLK1 of bank 7
     - 8
     - cells each
     - routed design, 3176ecc

Neither the delay cells, the ECLKSYNCB nor the edge-clock tree has a figure
in the database, and nextpnr gives every edge-clock arc zero delay, so the
fixed setting's residual against the clock path and the spread across the
bank are assumed. The step and range are those of the testbench's
delay-cell models.

The sample instant sits half a bit from each data edge. On the setup side the
cell needs 0.284 ns plus the 0.15 ns residual, and the transmitter, board,
half the jitter, the duty-cycle distortion and the edge-clock spread take
0.455 ns more. The hold side loses the same 0.455 ns and needs 0.248 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin (ns)
   * - Setup at the IDDRX2F
     - +0.128
   * - Hold at the IDDRX2F
     - +0.314
   * - Eye left, both sides
     - 0.443

The setup side limits the link, because the cell's setup time is nearly
three times its hold time and the fixed setting samples in the middle of the
eye. A DELAYG in USER_DEFINED mode could move the data later in 25 ps steps
and balance the two sides, but the fixed setting's own delay is not known in
picoseconds, so we keep it. Because deskew takes out only whole bits, the
board must match every lane to its clock within the assumed 0.10 ns plus the
0.128 ns left, modulo one bit time. A transmitter built like our outbound
link, whose clock leaves 0.186 ns early to 0.286 ns late (below), would
leave +0.142 ns of setup and +0.228 ns of hold.

The 200 ppm drift moves no sample instant, because every lane is captured on
its own forwarded clock. It acts only on the frame spacing and the crossing
into ``clk_dp``. Over a frame of 48 word times it comes to 0.01 word against
the 9 to 11 idle words of the specification's frame timing, and the crossing
FIFO stays below four of its sixteen entries (links section, crossing FIFO).

Outbound links
--------------

Each outbound lane is an ODDRX2F on ``eclk_tx`` and ``clk_tx`` into an LVDS
output, link 0 on bank 2 and link 1 on bank 3. The forwarded clock of each
link is an ODDRX2F on ``eclk_tx90`` with the pattern 1010, followed by an
output DELAYG at zero taps. ``eclk_tx90`` is PLL output CLKOS, six fine steps
(1.017 ns, a quarter of the edge-clock period) after CLKOP, so the clock
leaves half a bit after the data and is centred in the receiver's eye.
``eclk_tx`` passes the ECLKBRIDGECS into one ECLKSYNCB that reaches both
banks, while each bank has its own ECLKSYNCB for ``eclk_tx90``. The bridge
therefore lies in the data's clock path and not in the forwarded clock's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Unit
     - Source
   * - ODDRX2F, edge clock to output
     - 0.973 to 0.977
     - ns
     - database
   * - LVDS output buffer
     - 0.957 to 0.959
     - ns
     - database
   * - Spread of the two over the lanes of a link
     - 0.006
     - ns
     - database
   * - Pin sites, link 0
     - rows 17 to 41 of bank 2
     -
     - package database
   * - Pin sites, link 1
     - rows 47 to 71 of bank 3
     -
     - package database
   * - Forwarded clock after the data, nominal
     - 1.017
     - ns
     - specification, PLL settings
   * - CLKOS against CLKOP, phase error
     - ±0.05
     - ns
     - assumed
   * - Bridged ``eclk_tx`` against direct ``eclk_tx90`` at a bank
     - ±0.10
     - ns
     - assumed
   * - Edge-clock arrival across the cells of a bank
     - ±0.03
     - ns
     - assumed
   * - Output DELAYG at zero taps
     - 0 to 0.10
     - ns
     - assumed
   * - Receiver setup, hold at its pins
     - 0.30, 0.30
     - ns
     - assumed
   * - Board, clock to any lane
     - ±0.10
     - ns
     - assumed
   * - Jitter, peak to peak
     - 0.15
     - ns
     - assumed
   * - Board, link 0 against link 1
     - ±0.10
     - ns
     - assumed
   * - ``eclk_tx`` on ECLK0 of banks 2 and 3, ``eclk_tx90`` on ECLK1
     - 9, 8
     - cells of bank 2, 3
     - routed design, 3176ecc

Every lane of a link has the same cells, so the database puts their outputs
within 0.006 ns of each other and the pin sites matter only through the
edge-clock spread across the bank. The ninth ``eclk_tx`` cell of bank 2 is
the marker's IDDRX2F. nextpnr gives the edge-clock arcs zero delay, so the
bridge and the spread are assumed. The clock leaves 1.017 ns after the data,
0.186 ns earlier or 0.286 ns later with the bridge, the PLL phase error, the
spread and the delay cell, so 0.831 to 1.303 ns after every data edge at our
pins.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin (ns)
   * - Setup at the receiver
     - +0.356
   * - Hold at the receiver
     - +0.256
   * - Link 0 against link 1, against half a bit
     - +0.751

The hold side is the smaller one, because the output delay cell and the
bridge can both delay the clock. Both links take their words on the same
``clk_tx`` edge, since one CLKDIVF serves both banks through the bridge, so a
slot-boundary sample leaves both links in the same bit. Their pins then
differ by the edge-clock spread of two banks, the cells, the bridge's branch
to each bank and the board, 0.266 ns in all. We take half a bit as the limit
so that the two boundaries stay in one bit at the receiver. The bridge's
delay is the largest assumed figure here and the first to replace with a
measured one.

Epoch marker
------------

The marker and tag enter on the LVDS pair ``tt_in`` of bank 2, with no delay
cell, into an IDDRX2F on ``eclk_tx``, so the line is sampled on the TX
edge-clock bit grid, whose bit 0 is a rising edge r of the reference. Let x
be the grid sample at which the marker is first seen high. The boundary
sample leaves 2 floor((x + offset - 1) / 2) + 30 bit times after r
(time-tag section, output timing), where the offset is TT_CONTROL[1:0], set
once for the board. An edge seen at x on one marker and at x + 1 on another
leaves at the same bit when x + offset is odd, and the phase of CLKDIVF
drops out.

The line follows the T1 line of "Digital Electronics for the Pierre Auger
Observatory AMIGA Muon Counters" (sections 5.4 and 6). There too the
pulse's rising edge marks the time, the fixed delay of cable and receiver is
taken out by a register in whole sample steps, and the edge's jitter is
small against the step. Here the step is one bit, and the budget below
states how much jitter it leaves room for.

Let the marker's mean edge lie a distance a from its nearest grid instant s,
and let x be the sample taken at s. The edge is seen at x or x + 1 while it
stays between the instants before and after s. The cell's aperture (setup
plus hold) narrows that band at both ends, so each side has one bit less
half the aperture, a, half the marker's jitter and the drift of the edge
clock's insertion and PLL phase.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Unit
     - Source
   * - Bit time
     - 2.035
     - ns
     - specification
   * - LVDS input buffer
     - 0.437
     - ns
     - database
   * - IDDRX2F aperture, setup 0.284 plus hold 0.098
     - 0.382
     - ns
     - database
   * - TT_CONTROL[1:0] step, range
     - 1 bit, 0 to 3 bits
     -
     - interface specification, register map
   * - Marker jitter accepted, peak to peak
     - 2.035 (one bit)
     - ns
     - time-tag section, verification
   * - Marker's mean edge to the nearest grid instant, a
     - 0.50
     - ns
     - assumed, set by the board
   * - PLL phase of ``eclk_tx`` against the reference, relock to relock
     - ±0.05
     - ns
     - assumed
   * - Insertion delay of ``eclk_tx`` over temperature
     - ±0.10
     - ns
     - assumed

.. list-table::
   :header-rows: 1

   * - Check
     - Margin (ns)
   * - Either side of the pair x, x + 1, one bit of jitter
     - +0.176
   * - Jitter accepted, peak to peak, with the edge anywhere
     - 1.353

The board's placement of the edge limits the marker. TT_CONTROL moves the
pair in whole bits, and the line has no delay cell, so the design cannot move
the edge against the grid by less than a bit. With the edge midway between
two grid instants (a = 1.017 ns) one bit of jitter leaves no margin, and
the jitter accepted falls to 1.353 ns (0.66 bit). One bit of jitter therefore
needs the board to hold the marker's mean edge within 0.50 ns of a grid
instant. Otherwise a DELAYG on ``tt_in`` would have to place it.

Inside the margin every reset and relock sends the slot-boundary sample in
the same bit of the grid, so the pin-to-pin latency repeats exactly in bit
times, and in time to within the jitter of the TX edge clock. The grid is
locked to the reference through the main PLL, so against the marker edge the
output moves only with the marker's own jitter, at most one bit. Outside the
margin a reset can move the output by two bits (4.07 ns). The time-base bench
places the edge on a grid instant with one bit of jitter (time-tag section,
verification), which is the case of a = 0.

Register bus
------------

The bus pins are LVCMOS25 on bank 3 and have no I/O registers. CS_N, RD_N
and WR_N enter a two-stage synchronizer on ``clk_ctl`` (T = 16.276 ns),
address and data are taken into plain registers on every edge, and RDY and
the read data leave from registers. The data drivers are enabled by a
register and by RD_N and CS_N low at the pins, through a gate and an
inverter for each pin. The state
machine of ``rtl/reg_bus.sv`` then gives the account below for an access to
a register below 0x100 other than COMMIT, counted from the edge e at which
the first synchronizer stage first holds the strobe low.

.. list-table::
   :header-rows: 1

   * - ``clk_ctl`` edge
     - Event
   * - e
     - strobe low in the first synchronizer stage
   * - e + 1
     - strobe low at the synchronizer output, address and data sampled
   * - e + 2
     - access taken, address and data registered
   * - e + 3
     - register read or written
   * - e + 4
     - read data in the output register, drivers enabled
   * - e + 5
     - RDY high
   * - f
     - strobe high in the first synchronizer stage
   * - f + 2
     - RDY low, drivers disabled by their register

Edge e falls within one period after the strobe reaches its register, or up
to a hold time before, where the first stage may resolve either way. Edge f
follows the strobe's rising edge in the same way. An access to SHADOW, STATE,
STATE_SLOT or COMMIT leaves the table after e + 3 and waits for the
evaluator's crossings. The edge that takes the response loads the read data
and enables the drivers, and RDY rises one edge later, as at e + 4 and
e + 5. The interface specification bounds these accesses by 300 ns and 1 us.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Unit
     - Source
   * - LVCMOS25 input buffer
     - 0.826 to 0.876
     - ns
     - database
   * - LVCMOS25 output buffer
     - 1.736 to 1.766
     - ns
     - database
   * - LVCMOS25 output enable to pad
     - 1.747 to 1.940
     - ns
     - database
   * - Fabric flip-flop, clock to Q, hold of its data input
     - 0.329 to 0.395, 0.231
     - ns
     - database
   * - Gate (LUT4)
     - 0.153 to 0.180
     - ns
     - database
   * - Route, strobe pins to their synchronizers
     - 0.746 to 1.405
     - ns
     - routed design, 3176ecc
   * - Route, address and data pins to their registers
     - 0.349 to 1.765
     - ns
     - routed design, 3176ecc
   * - Route, RDY register to its pin
     - 1.246 to 2.191
     - ns
     - routed design, 3176ecc
   * - Route, read data register to its pin (worst)
     - 1.932
     - ns
     - routed design, 3176ecc
   * - Route, drive register through two gates to the enables (worst)
     - 4.625
     - ns
     - routed design, 3176ecc
   * - Route, RD_N and CS_N through two gates to the enables
     - 1.302 to 3.583
     - ns
     - routed design, 3176ecc
   * - Clock arrival spread over these registers
     - 0.10
     - ns
     - assumed
   * - Board, every bus signal
     - 0
     - ns
     - assumed, the controller's own

Each route is the wider range of the two seeds. The database gives LVCMOS25
with no distinction of slew rate, so the output figures stand for the slow
outputs too. nextpnr gives every arc of a global clock net zero delay, so
the spread of ``clk_ctl`` is assumed. The data enable is a gate of the drive
register, RD_N and CS_N, followed by an inverter for each pin's T input. The
board's delays belong to the controller's budget and are left out of the
figures below.

.. list-table::
   :header-rows: 1

   * - At the pins
     - Min
     - Max
     - Interface specification
   * - A, D valid before the strobe falls
     - -14.88
     -
     - 0 ns
   * - A, D held after the strobe falls
     - 33.99
     -
     - until RDY rises
   * - strobe low to RDY high
     - 86.03
     - 104.39
     - 5 T (81 ns) to 7 T (114 ns)
   * - strobe high to RDY low
     - 37.20
     - 55.56
     - 2 T (33 ns) to 4 T (65 ns)
   * - read data valid before RDY rises
     - 12.17
     -
     - 1 T (16.28 ns)
   * - D released after RD_N or CS_N rises
     - 4.18
     - 6.76
     - 10 ns, assumed there

The address and data registers sample the pins one period after edge e,
so the image itself would accept A and D up to 14.88 ns after the strobe,
and it needs them held for 33.99 ns. Both leave the interface rules with a
wide margin. The strobe-to-RDY times lie inside the interface figures at
both ends, and the data drivers let go of D within 6.76 ns of RD_N or CS_N,
which replaces the interface specification's assumed 10 ns with a routed
figure.

Read data is valid 12.17 ns before RDY rises at the pins, less than the one
T of the interface specification. The output register is loaded a full T
before RDY, but the data enable runs through two gates and the output
enable of the pad, 4.01 ns longer than the shortest path of RDY, and the
clock spread takes 0.10 ns more. One T holds at the registers only. A
controller that takes the data on the rising edge of RDY has 12.17 ns of
setup less its board delays.

A controller can be designed from these rules:

* drive A and, for a write, D, then pull CS_N and the strobe low;
* hold A, D and the strobe until RDY is high, 86.03 to 104.39 ns for a
  register below 0x100 other than COMMIT, up to 300 ns for SHADOW and COMMIT
  and up to 1 us for STATE and STATE_SLOT;
* take read data on the rising edge of RDY;
* raise the strobe and wait for RDY low, 37.20 to 55.56 ns later, before the
  next strobe falls;
* drive D again no sooner than 6.76 ns after RD_N rises;
* give up an access after 1 us without RDY.

The shortest strobe is therefore 86.03 ns and the shortest gap between
strobes 37.20 ns, both set by RDY and not by a fixed time.

Reference input
---------------

The 30.72 MHz station reference enters ``ref_clk`` on pin C28 (URC_GPLL0T_IN,
bank 2), which has a dedicated path to the main PLL. The SRAM PLL takes it
from a primary clock. Both PLLs divide it by one and run their phase
detectors at 30.72 MHz, with VCOs at 737.28 MHz and 614.4 MHz (clocks and
resets section, PLL settings). Every clock of the image except the inbound
forwarded clocks follows from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Unit
     - Source
   * - Frequency
     - 30.72
     - MHz
     - specification
   * - Accuracy of the reference
     - ±1
     - ppm
     - assumed
   * - Jitter of the reference, peak to peak
     - 0.10
     - ns
     - assumed
   * - Input jitter the PLL tolerates, peak to peak
     - 0.40
     - ns
     - assumed
   * - VCO range of the PLL
     - 400 to 800
     - MHz
     - assumed
   * - PLL lock time
     - 15
     - ms max
     - assumed
   * - LVCMOS25 input buffer
     - 0.826 to 0.876
     - ns
     - database

The timing database holds no PLL figures, so every PLL figure here is assumed
until it is taken from the device data sheet.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
   * - Reference jitter against the PLL's tolerance
     - 0.30 ns
   * - Reference rise that takes the main VCO to 800 MHz
     - 8.5%
   * - Reference rise that takes the SRAM VCO to 800 MHz
     - 30.2%

Against these, the assumed 1 ppm of the reference is negligible. The
reference's accuracy enters no other budget, because the baseband unit's
sample timeline and the marker are locked to the same reference (the
specification's frame timing). A frequency error scales every clock of the
image, the slot length and the marker spacing together. Its jitter passes
through the main PLL to the TX edge clocks, where the outbound and marker
budgets carry it within their assumed jitter and PLL phase figures.

Either PLL out of lock holds the hard reset, and the image has no time-out
on lock. From the release of the hard reset the TX domain leaves reset after
384 control cycles (6.25 us), and each RX domain 384 cycles after its clock
monitor has seen 256 cycles of steady forwarded clock (clocks and resets
section, start-up sequence). The time base then locks on the second marker
one slot after the first, 0.5 to 1.0 ms later, and arms only after 2.81 us
of low line. The time base is therefore locked at most the PLL lock time
plus about 1.01 ms after the reference is steady. A lock lost later restarts
the whole sequence.

Budget script
-------------

``scripts/io_budget.py`` reads the speed 8 timing database, the package
database and the constraint file, and computes the margins of the link,
marker, register-bus and reference sections from the assumed figures above
and the recorded routes of the register bus. With ``--sdf`` it takes the
routes from the SDF of one or more routed runs instead, the widest range of
them. It exits with an error when a figure it looks for is missing from the
database or the SDF, when a link's pins span two banks, or when a margin is
negative. ``tests/checks/test_io_budget.py`` checks that its margins are the
ones quoted here, that the database figures of the SRAM section are the
database's, and that each of these failures is reported.
