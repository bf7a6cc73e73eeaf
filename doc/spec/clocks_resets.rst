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
     - 245.81 MHz timed, 245.76 MHz drifting by up to 200 ppm
     - ``rx0_clk`` (PCLKT7_0), ``rx1_clk`` (PCLKT7_1), one ECLKSYNCB each
     - ECLK0 (link 0) and ECLK1 (link 1) of bank 7
   * - ``clk_rx[0]``, ``clk_rx[1]``
     - 122.905 MHz timed, 122.88 MHz drifting by up to 200 ppm
     - CLKDIVF / 2 of the link's edge clock, left side
     - primary

Nine of the 16 primary clocks are used: ``clk_dp``, ``clk_ctl``,
``clk_sram``, both forwarded SRAM clocks, ``clk_tx``, both ``clk_rx`` and the
reference copy. The constraint file gives the frequency of the three clock
pins, and nextpnr derives the others through the PLLs, the bridge, the
ECLKSYNCBs and the CLKDIVFs. The forwarded clocks are timed at the fastest
that they can drift to (245.76 MHz + 200 ppm = 245.809 MHz, rounded up to
245.81 MHz), so every inbound path and bound holds over the whole drift.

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
eight lanes and both links, so the place-and-route flow fixes the drivers of
``rst_sram`` and ``rst_dp``, each with the first stage of its
``reset_sync``, to one slice in the centre of the die (columns 62 and 64, row
47). Left alone, the placer keeps each driver beside its own input at the
right edge. A primary clock network cannot carry these resets, because the
LSR inputs of a slice take only networks 4 to 8, 14 and 15 and nextpnr routes
no global network to them.

The hard reset is an OR of ``rst_n`` and the two lock outputs beside the
reset pin at the right edge. The datapath, SRAM and TX domain resets each
take a copy of that OR of their own (``hard_reset_copy``, a LUT4 that
synthesis keeps), so that their crossing bound, one period of their own
clock from the pin, does not depend on the route of the shared net past
every other domain.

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

Timing sign-off
~~~~~~~~~~~~~~~

A place-and-route run is signed off by ``scripts/check_timing.py``. It reads
the run folder (``report.json``, ``pnr.log``, ``narni_routed.json`` and
``narni.sdf`` when there is one) together with the tables of this section and
of the clock table above, prints a line for each finding and one verdict line
for each of the four rules below, and exits with 0 only when all four hold. A
rule whose check cannot run to its end fails, and so does a missing file, a
missing report section or a line of the final timing section that the check
does not understand. A release runs it on each seed's folder::

   python3 scripts/check_timing.py build/release/seed1

Clock frequencies
^^^^^^^^^^^^^^^^^

Every clock that nextpnr times, or that clocks a register, must have a row in
the table below. A clock timed for Fmax passes when the achieved frequency in
``report.json`` is at or above its constraint, when the log's Max frequency
line says the same, and when the constraint is not below the frequency of the
clock table. The constraint file gives only the reference and the two
forwarded clocks, so the other constraints are those that nextpnr derives
through the PLLs and dividers (122.94 MHz for ``clk_tx``, for example).

.. list-table::
   :header-rows: 1

   * - Clock
     - Timing report
   * - ``clk_dp``, ``clk_sram``, ``clk_tx``, ``clk_ctl``, ``clk_rx[0]``,
       ``clk_rx[1]``
     - Fmax
   * - ``clk_sram_fwd[0]``, ``clk_sram_fwd[1]``
     - no interior paths
   * - ``ref_clk``, ``eclk_tx``, ``eclk_tx90``, ``rx0_clk``, ``rx1_clk``
     - clock network

A clock network may drive only clock buffers, dividers, PLLs and the edge
clock pins of the gearing. The check follows it through the buffers and fails
on any other load. nextpnr-ecp5 0.11 takes two clocks as related when one is
made from the other through logic, and then gives their clock-to-clock delay
the wrong sign, so any Max frequency line for a pair of clocks fails the run.

Hold
^^^^

nextpnr 0.11 prints its "Hold/min time violations" line only when there is a
violation. A log without the line therefore proves nothing alone, because a
run made with ``--no-route`` also prints Max frequency lines from placement,
no hold line and "Program finished normally". Hold counts as analysed only
when the log holds "Routing complete." followed by the final timing section
with its Max frequency lines, its slack histogram and the normal end. Any hold
violation in that section fails the run.

The check also times hold itself on the routed delays, because nextpnr
ignores the skew between a clock and a copy of it delayed through logic. The
delays come from an SDF that nextpnr-ecp5 writes from the routed netlist
without placing or routing again. Before use, its register output delays are
compared with the report's net delays and must agree to within 5 ps. For each
register input the earliest arrival from a register of the same clock
(clock tree, clock-to-out time and routing) must come after the latest clock
arrival at the capturing register plus its hold time. The spread of the clock
path that both registers share is given back. The check fails when it
analyses no endpoint at all, and on any register clocked on a falling edge,
because it times rising edges only.

Clock crossings
^^^^^^^^^^^^^^^

Every path from one clock to a register of another, and from an input pin or
a PLL lock output to a register, must end in a crossing of the table below.
The instance names are those of the flattened netlist, with ``[*]`` standing
for any index, and the number of instances found must equal the table's.
Each endpoint of a crossing is one of these:

* a synchronizer, the data input of a first stage (a ``sync_stages`` or
  ``*_chain`` flip-flop), which must be driven by a register of the other
  clock with no logic between and whose output must go only to the second
  stage;
* a reset, the asynchronous reset of a reset synchronizer stage;
* storage, the distributed RAM of a crossing FIFO, written in one clock and
  read in the other;
* data, a register that takes a value the cell's protocol holds steady while
  it is taken (a handshake's word, a FIFO word, a bus sample, a gearing
  reset).

A LUT with a single live input (an inverter) may stand before a
synchronizer, because it cannot glitch. Each kind of cell allows the
endpoints below, and an endpoint of any other kind fails.

.. list-table::
   :header-rows: 1

   * - Cell
     - Endpoints
   * - cdc_sync, gray count
     - synchronizer
   * - cdc_pulse, domain reset
     - synchronizer, reset
   * - cdc_handshake
     - synchronizer, reset, data
   * - cdc_fifo
     - synchronizer, reset, data, storage
   * - reset_sync, reset chain
     - reset
   * - block RAM
     - storage
   * - bus sample, gearing reset
     - data

A gray count is a Gray counter with its own two-stage chain outside
``cdc.sv``, a reset chain a reset synchronizer written in place, and a domain
reset the ``domain_reset`` block of ``clock_reset``. The bound applies to the routed delay from the launching clock edge to
the endpoint, clock-to-out time included, as the report's net timing gives
it:

* destination period: below the period of the capturing clock, so a value is
  taken at most one cycle late;
* Gray pointer: at a pointer's first synchronizer stage below the shorter of
  the two periods, so at most one code change is in flight, and at the FIFO's
  other endpoints below the destination period;
* none: no bound, where the value has settled long before it is used.

The bus pins are sampled on every ``clk_ctl`` cycle and used one cycle after
the synchronized strobes show the access, so their samples have no bound.
Each gearing cell moves its words between the edge clock and the divided
clock inside the I/O cell, and the start-up sequence releases the divider and
the gearing while the edge clock is stopped. That transfer has no routed path.
The gearing resets come from the ``clk_ctl`` sequencer, which releases them
only while the edge clock is stopped, so they have no bound either. The PLL
lock outputs have no launching edge, so their synchronizer has no bound.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Cell
     - From
     - To
     - Instances
     - Bound
   * - ``u_clock_reset.u_hard_ctl``
     - reset_sync
     - async
     - clk_ctl
     - 1
     - destination period
   * - ``u_clock_reset.u_lock_sync``
     - cdc_sync
     - async
     - clk_ctl
     - 1
     - none
   * - ``u_clock_reset.g_rx[*].u_monitor``
     - cdc_sync
     - clk_rx[*]
     - clk_ctl
     - 2
     - destination period
   * - ``u_clock_reset.u_reset_ctl``
     - domain reset
     - async
     - clk_ctl
     - 1
     - destination period
   * - ``u_clock_reset.u_reset_dp``
     - domain reset
     - async, clk_ctl
     - clk_dp
     - 1
     - destination period
   * - ``u_clock_reset.u_reset_sram``
     - domain reset
     - async, clk_ctl
     - clk_sram
     - 1
     - destination period
   * - ``u_clock_reset.u_reset_tx``
     - domain reset
     - async, clk_ctl
     - clk_tx
     - 1
     - destination period
   * - ``u_clock_reset.g_rx[*].u_reset``
     - domain reset
     - async, clk_ctl
     - clk_rx[*]
     - 2
     - destination period
   * - ``rx0_data[*]``
     - gearing reset
     - clk_ctl
     - clk_rx[0]
     - 8
     - none
   * - ``rx1_data[*]``
     - gearing reset
     - clk_ctl
     - clk_rx[1]
     - 8
     - none
   * - ``g_rx[*].u_rx_link.rx_reset``
     - reset_sync
     - clk_dp
     - clk_rx[*]
     - 2
     - destination period
   * - ``g_rx[*].u_rx_link.rx_down_sync``
     - reset_sync
     - clk_rx[*]
     - clk_dp
     - 2
     - destination period
   * - ``g_rx[*].u_rx_link.crossing``
     - cdc_fifo
     - clk_rx[*]
     - clk_dp
     - 2
     - Gray pointer
   * - ``g_rx[*].u_rx_link.divided_crossing``
     - cdc_sync
     - clk_rx[*]
     - clk_dp
     - 2
     - destination period
   * - ``u_time_base.u_settings``
     - cdc_sync
     - clk_ctl
     - clk_tx
     - 1
     - destination period
   * - ``u_time_base.u_word``
     - cdc_handshake
     - clk_tx
     - clk_dp
     - 1
     - destination period
   * - ``u_time_base.u_locked``
     - cdc_sync
     - clk_tx
     - clk_dp
     - 1
     - destination period
   * - ``tt_in``
     - gearing reset
     - clk_ctl
     - clk_tx
     - 1
     - none
   * - ``tx0_data[*]``
     - gearing reset
     - clk_ctl
     - clk_tx
     - 8
     - none
   * - ``tx0_clk``
     - gearing reset
     - clk_ctl
     - clk_tx
     - 1
     - none
   * - ``tx1_data[*]``
     - gearing reset
     - clk_ctl
     - clk_tx
     - 8
     - none
   * - ``tx1_clk``
     - gearing reset
     - clk_ctl
     - clk_tx
     - 1
     - none
   * - ``g_tx[*].u_tx_link.dp_reset``
     - reset_sync
     - clk_tx
     - clk_dp
     - 2
     - destination period
   * - ``g_tx[*].u_tx_link.tx_reset``
     - reset_sync
     - clk_dp
     - clk_tx
     - 2
     - destination period
   * - ``g_tx[*].u_tx_link.descriptors``
     - cdc_fifo
     - clk_dp
     - clk_tx
     - 2
     - Gray pointer
   * - ``g_tx[*].u_tx_link.frame_ram``
     - block RAM
     - clk_dp
     - clk_tx
     - 2
     - none
   * - ``g_tx[*].u_tx_link.released_chain``
     - gray count
     - clk_tx
     - clk_dp
     - 2
     - Gray pointer
   * - ``g_tx[*].u_tx_link.dropped_chain``
     - gray count
     - clk_tx
     - clk_dp
     - 2
     - Gray pointer
   * - ``g_tx[*].u_tx_link.epoch_crossing``
     - cdc_sync
     - clk_tx
     - clk_dp
     - 2
     - destination period
   * - ``g_tx[*].u_tx_link.jump_crossing``
     - cdc_sync
     - clk_dp
     - clk_tx
     - 2
     - destination period
   * - ``u_slot_queue.ready_chain``
     - reset chain
     - clk_sram
     - clk_dp
     - 1
     - destination period
   * - ``u_slot_queue.slot_word_crossing``
     - cdc_handshake
     - clk_dp
     - clk_sram
     - 1
     - destination period
   * - ``u_slot_queue.bank[*].write_crossing``
     - cdc_fifo
     - clk_dp
     - clk_sram
     - 2
     - Gray pointer
   * - ``u_slot_queue.bank[*].data_crossing``
     - cdc_fifo
     - clk_dp
     - clk_sram
     - 2
     - Gray pointer
   * - ``u_slot_queue.bank[*].lane[*].request_crossing``
     - cdc_fifo
     - clk_dp
     - clk_sram
     - 8
     - Gray pointer
   * - ``u_slot_queue.bank[*].lane[*].response_crossing``
     - cdc_fifo
     - clk_sram
     - clk_dp
     - 8
     - Gray pointer
   * - ``u_reg_bus.u_strobes``
     - cdc_sync
     - async
     - clk_ctl
     - 1
     - destination period
   * - ``u_reg_bus.addr_sample``
     - bus sample
     - async
     - clk_ctl
     - 1
     - none
   * - ``u_reg_bus.data_sample``
     - bus sample
     - async
     - clk_ctl
     - 1
     - none
   * - ``u_reg_bus.u_status_dp``
     - cdc_sync
     - clk_dp
     - clk_ctl
     - 1
     - destination period
   * - ``u_reg_bus.u_status_tx``
     - cdc_sync
     - clk_tx
     - clk_ctl
     - 1
     - destination period
   * - ``u_reg_bus.g_dp_event[*].u_event``
     - cdc_pulse
     - clk_dp
     - clk_ctl
     - 9
     - destination period
   * - ``u_reg_bus.g_tx_event[*].u_event``
     - cdc_pulse
     - clk_tx
     - clk_ctl
     - 2
     - destination period
   * - ``u_reg_bus.u_late``
     - cdc_handshake
     - clk_dp
     - clk_ctl
     - 1
     - destination period
   * - ``u_reg_bus.u_slot``
     - cdc_handshake
     - clk_dp
     - clk_ctl
     - 1
     - destination period
   * - ``u_reg_bus.u_request``
     - cdc_handshake
     - clk_ctl
     - clk_dp
     - 1
     - destination period
   * - ``u_reg_bus.u_response``
     - cdc_handshake
     - clk_dp
     - clk_ctl
     - 1
     - destination period
   * - ``u_reg_bus.u_report``
     - cdc_handshake
     - clk_dp
     - clk_ctl
     - 1
     - destination period

Allow-fail runs
^^^^^^^^^^^^^^^

A run routed with ``--timing-allow-fail`` never signs off. ``pnr.sh`` leaves
a ``TIMING_ALLOW_FAIL`` file in the folder of such a run, and nextpnr records
the option as ``timing/allowFail`` in the routed netlist. Either one fails the
run.

Release figures
^^^^^^^^^^^^^^^

Release run AG of 5b85a8f routed all four seeds. Every clock is met on seeds
1, 3 and 4, whose bitstreams are packed, and seed 2 misses the TX clock.

.. list-table::
   :header-rows: 1

   * - Domain
     - Target (MHz)
     - Seed 1 (MHz)
     - Seed 2 (MHz)
     - Seed 3 (MHz)
     - Seed 4 (MHz)
   * - ``clk_dp``
     - 92.16
     - 92.54
     - 111.63
     - 101.29
     - 104.67
   * - ``clk_sram``
     - 153.6
     - 154.75
     - 153.94
     - 157.85
     - 158.10
   * - ``clk_tx``
     - 122.88
     - 125.99
     - 121.48
     - 123.21
     - 126.68
   * - ``clk_rx[0]``
     - 122.905
     - 163.43
     - 187.79
     - 179.37
     - 132.45
   * - ``clk_rx[1]``
     - 122.905
     - 168.15
     - 157.85
     - 170.91
     - 142.15
   * - ``clk_ctl``
     - 61.44
     - 110.25
     - 107.37
     - 106.95
     - 99.10

Hold is clean on every clock of every seed, and every crossing of the tables
above is synchronized and within its bound on all four. The SRAM reset
crossing, the closest, takes 4.18 to 5.72 ns of its 6.51 ns.
