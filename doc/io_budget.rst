I/O budget
==========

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

Epoch marker
------------

The marker and tag enter on an LVDS pair in bank 2 and are sampled by an
IDDRX2F on the TX edge clock, so the rising edge of the marker is placed to
one bit time (2.03 ns). The figures of that capture (edge-clock insertion,
input delay setting and the board's marker skew) are still to come from the
time base, and this section takes them when they are fixed.
