Clocks and resets
-----------------

Every clock except the two inbound link clocks comes from the 30.72 MHz
station reference through two PLLs. The main PLL sits at the upper right,
where the reference pin (URC_GPLL0T_IN) has its dedicated input, and makes the
outbound edge clocks, the datapath clock and the control clock. The SRAM PLL
makes the 153.6 MHz clock and the two forwarded SRAM clocks. No VCO between
400 and 800 MHz is a common multiple of 92.16, 153.6 and 245.76 MHz, so one
PLL cannot make all three.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - ``ref_clk``
     - 30.72 MHz
     - pin C28 (URC_GPLL0T_IN)
     - dedicated to the main PLL, and a primary copy for the SRAM PLL
   * - ``eclk_tx``
     - 245.76 MHz
     - main PLL CLKOP, ECLKBRIDGECS, one ECLKSYNCB
     - ECLK0 of banks 2 and 3
   * - ``eclk_tx90``
     - 245.76 MHz, +90 degrees
     - main PLL CLKOS, one ECLKSYNCB a bank
     - ECLK1 of banks 2 and 3
   * - ``clk_tx``
     - 122.88 MHz
     - CLKDIVF / 2 of ``eclk_tx``, right side
     - primary
   * - ``clk_dp``
     - 92.16 MHz
     - main PLL CLKOS2
     - primary
   * - ``clk_ctl``
     - 61.44 MHz
     - main PLL CLKOS3
     - primary
   * - ``clk_sram``
     - 153.6 MHz
     - SRAM PLL CLKOP
     - primary
   * - ``clk_sram_fwd[0]``, ``clk_sram_fwd[1]``
     - 153.6 MHz, +3.662 ns
     - SRAM PLL CLKOS, CLKOS2
     - primary, to the ODDRX1F of ``sa_clk`` and ``sb_clk``
   * - RX edge clock, each link
     - 245.76 MHz, drifting
     - ``rx0_clk`` (PCLKT7_0), ``rx1_clk`` (PCLKT7_1), one ECLKSYNCB each
     - ECLK0 (link 0) and ECLK1 (link 1) of bank 7
   * - ``clk_rx[0]``, ``clk_rx[1]``
     - 122.88 MHz, drifting
     - CLKDIVF / 2 of the link's edge clock, left side
     - primary

Nine of the 16 primary clocks are used: ``clk_dp``, ``clk_ctl``,
``clk_sram``, both forwarded SRAM clocks, ``clk_tx``, both ``clk_rx`` and the
reference copy. The constraint file gives the frequency of the three clock
pins, and nextpnr derives the others through the PLLs, the bridge, the
ECLKSYNCBs and the CLKDIVFs.

PLL settings
~~~~~~~~~~~~

Both PLLs take the reference undivided (CLKI_DIV = 1), close the loop through
CLKOP (FEEDBK_PATH = CLKOP), and so run their phase detector at 30.72 MHz.
A zero-phase output has CPHASE = DIV - 1. Phase offsets are counted in VCO
periods (CPHASE) and eighths of a VCO period (FPHASE).

.. list-table::
   :header-rows: 1

   * - Output
     - DIV
     - CPHASE, FPHASE
     - Result
   * - Main PLL, CLKFB_DIV = 8
     -
     -
     - VCO = 30.72 x 8 x 3 = 737.28 MHz, VCO period 1.3563 ns
   * - CLKOP
     - 3
     - 2, 0
     - 245.76 MHz
   * - CLKOS
     - 3
     - 2, 6
     - 245.76 MHz, 6 x 0.1695 ns = 1.017 ns late, a quarter period
   * - CLKOS2
     - 8
     - 7, 0
     - 92.16 MHz
   * - CLKOS3
     - 12
     - 11, 0
     - 61.44 MHz
   * - SRAM PLL, CLKFB_DIV = 5
     -
     -
     - VCO = 30.72 x 5 x 4 = 614.4 MHz, VCO period 1.6276 ns
   * - CLKOP
     - 4
     - 3, 0
     - 153.6 MHz
   * - CLKOS, CLKOS2
     - 4
     - 3 + 2, 2
     - 153.6 MHz, (2 x 8 + 2) x 0.2035 ns = 3.662 ns late

The SRAM clock phase is the I/O budget's choice and is set once, as
``SRAM_PHASE_COARSE`` and ``SRAM_PHASE_FINE`` in ``narni_pkg``.
``clock_reset`` adds them to the CPHASE and FPHASE of CLKOS and CLKOS2, and
``sram_io`` stops elaboration when they leave the window of its read capture
edge. Both banks use one phase.

Edge clocks and gearing
~~~~~~~~~~~~~~~~~~~~~~~

Each outbound lane is an ODDRX2F on ``eclk_tx`` and ``clk_tx``, and each
forwarded clock an ODDRX2F on ``eclk_tx90`` with the pattern that
``tx_link`` gives, so it leaves a quarter period after the data. The data
edge clock reaches both right banks through the ECLKBRIDGECS, and one CLKDIVF
divides it, so the lanes of both links take their words on the same
``clk_tx`` edge. The time-tag input is an IDDRX2F on ``eclk_tx`` in bank 2.

Each inbound lane passes a DELAYG in its fixed ECLK_CENTERED setting
(11 taps in nextpnr) into an IDDRX2F on the link's own edge clock and
``clk_rx``. Gearing maps bits in time order to ``lane_bits[l][3:0]`` with
bit 3 first: Q0 of an IDDRX2F goes to bit 3 and bit 3 goes to D0 of an
ODDRX2F.

nextpnr gives each bank's edge clocks to ECLK0 and ECLK1 in the order in
which it meets their I/O cells, and the bridge needs ECLK0. The forwarded
clock therefore passes an output DELAYG at zero taps, which makes nextpnr
build its I/O cell before those of the data lanes, so ``eclk_tx`` always
claims ECLK0. Without it the pack fails on some netlists.

Resets
~~~~~~

Every domain reset is active high, asserts asynchronously and is released
on the second edge of its own clock by a ``reset_sync``. A domain is held in
reset while any of these holds:

* the hard reset: ``rst_n`` low, or either PLL out of lock;
* its start-up hold, for the TX domain and each RX domain (below);
* its soft reset, 64 cycles of its own clock from a SOFT_RESET write.

The PLLs are never reset by ``rst_n``, so an external reset keeps the clocks
running. The start-up sequencers and the clock monitors run on ``clk_ctl``
under the hard reset only, so a control soft reset does not restart the edge
clocks.

A soft-reset request crosses from ``clk_ctl`` as a toggle and is stretched in
the target domain to 64 of its cycles, after which the release takes two
more edges. A request to an RX domain whose forwarded clock is absent has no
further effect, because that domain is already held.

Each domain reset is one net from the last flip-flop of its ``reset_sync``
to every reset pin of the domain, and nextpnr times it as a path within the
clock. The SRAM reset reaches both banks and the datapath reset reaches all
eight lanes and both links, so the place-and-route flow holds the two drivers
of ``rst_sram`` and ``rst_dp`` in the centre of the die (columns 58 to 68,
rows 42 to 52). Left alone, the placer keeps each driver beside its own input
at the right edge. A primary clock network cannot carry these resets, because
the LSR inputs of a slice take only networks 4 to 8, 14 and 15 and nextpnr
routes no global network to them.

The SRAM pipe stages that feed the pin registers take no reset at all,
because from the centre the route to bank B's data pins alone would take
most of the 6.51 ns period. They power up idle and follow the controller's
issue register, which ``rst_sram`` holds idle, so CE_N is high at the pins
from the second edge of a reset on.

Start-up sequence
~~~~~~~~~~~~~~~~~

After the hard reset ends, a sequencer on ``clk_ctl`` (16.276 ns) brings up
each edge clock. The TX sequencer starts at once. An RX sequencer starts when
its clock monitor has seen the forwarded clock for 256 cycles without a gap.

.. list-table::
   :header-rows: 1

   * - Step
     - Control cycles
     - Action
   * - 1
     - 256
     - wait for a steady clock; the CLKDIVF runs, the gearing and the logic are held
   * - 2
     - 16
     - ECLKSYNCB STOP asserted, the edge clock and its divided clock stop
   * - 3
     - 16
     - CLKDIVF RST asserted
   * - 4
     - 16
     - CLKDIVF RST released
   * - 5
     - 16
     - gearing RST released
   * - 6
     - 64
     - STOP released, both clocks restart together
   * - 7
     -
     - logic reset released after two edges of the divided clock

The CLKDIVF and the gearing leave reset while their edge clock is stopped, so
all of them start on the same edge. The TX domain leaves reset 384 control
cycles (6.25 us) after the hard reset. The CLKDIVF can still start on either
edge-clock phase, and the time base finds which from the marker and rotates
the outbound gearbox.

The clock monitor counts ``clk_rx`` in that domain and watches the count's bit
3 (a change every 65 ns) through a synchronizer. After 32 control cycles
(0.52 us) without a change the link's clock counts as stopped. In step 7 or
later this asserts ``rst_rx`` and the gearing reset at once and returns the
sequencer to step 1, so the sequence runs again when the clock returns.
During steps 2 to 6 the monitor is ignored.

What a reset does elsewhere
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing cell holds both of its sides in reset while either side's
reset is asserted, so a domain reset also empties each crossing that it
shares, and the far side reports its peer not ready until both are released.
Each side takes the other side's reset through a synchronizer of its own
before the OR with its own reset, so a side is released on the second edge of
its clock after its own reset ends and on the fourth after the other side's
does. The rest follows from the rules of the specification.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Seen by the other domains
   * - RX, link l
     - SOFT_RESET bit l, forwarded clock stopped, start-up
     - The link's crossing FIFO empties and the link loses frame lock. Its four
       beams mute at the first output sample with an invalid tap and rejoin at
       an output slot boundary once their frames are written again. The other
       link and every other domain carry on.
   * - Datapath (92.16 MHz)
     - SOFT_RESET bit 2
     - Every crossing with ``clk_dp`` empties: both inbound FIFOs, the queue's
       token and read crossings, the outbound frame crossing and the register
       handshakes, so a commit or shadow write in flight is lost. Every beam
       starts again, muted, until a set committed after the reset reaches its
       slot. The slot queue takes the first slot word after the reset as a
       realignment.
   * - SRAM (153.6 MHz)
     - SOFT_RESET bit 3
     - Every place is invalidated and every beam mutes until its slots
       refill. The write streams wait while the queue's crossings are held.
   * - TX (122.88 MHz)
     - SOFT_RESET bit 4, start-up
     - The time-tag receiver, the TX sample counter and the outbound framers
       restart. The datapath copy of the time base flywheels on, and when the
       receiver locks again on two markers one slot apart on the same timing,
       no realignment takes place and the beams run on. Outbound frames are
       dropped while TX is not ready, and emission restarts at an output slot
       boundary.
   * - Control (61.44 MHz)
     - SOFT_RESET bit 5
     - The register block returns to its reset values and its handshakes
       with the other domains empty. The edge clocks and every other domain
       run on.
   * - Hard reset
     - ``rst_n`` low, either PLL out of lock
     - Every domain, both sequencers and both clock monitors restart, and the
       start-up sequence runs again.
