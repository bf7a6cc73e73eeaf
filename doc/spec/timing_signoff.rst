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
