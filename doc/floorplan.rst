Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Its multipliers lie in three
DSP rows (rows 10, 34 and 58, 52 MULT18X18D sites each) and its block RAMs
in four rows (22, 46, 70 and 82). The pin plan puts the inbound links on the
left edge (rows 11 to 32), the outbound links, the time-tag line, the
reference clock and the register bus on the right edge, bank A of the SRAM
along the top edge and bank B's data on the left edge below row 47 and its
address on the bottom edge at columns 96 to 121.

The floorplan is the pre-place script ``constraints/floorplan.py``, which
``scripts/pnr.sh`` gives to nextpnr. It makes one rectangular region for
each group below and holds the group's cells to it. The rest of the design is
left to the placer, which pulls it to these anchors.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0, x1, y1)
     - Cells held
     - Reason
   * - ``lane0``, ``lane1``
     - (57, 1, 85, 22), (86, 1, 123, 22)
     - each lane's ten multipliers, the flip-flops on their operands and
       those taking their products
     - bank A's lanes on DSP row 10, beside that bank's queue and the
       outbound links
   * - ``lane2``, ``lane3``
     - (57, 24, 85, 46), (86, 24, 123, 46)
     - the same
     - bank A's lanes on DSP row 34
   * - ``lane4``
     - (30, 24, 56, 46)
     - the same
     - bank B's first lane on DSP row 34
   * - ``lane5`` to ``lane7``
     - (30, 47, 56, 70), (57, 47, 85, 70), (86, 47, 123, 70)
     - the same
     - bank B's lanes on DSP row 58
   * - ``queue_bank_a``, ``crossings_bank_a``
     - (40, 1, 100, 20)
     - the flip-flops of bank A's queue manager and of its lanes' request
       and response crossings
     - between bank A's address pins and its lanes
   * - ``queue_bank_b``
     - (40, 76, 100, 94)
     - the flip-flops of bank B's queue manager
     - between bank B's address pins and its data pins
   * - ``crossings_bank_b``
     - (40, 72, 100, 94)
     - the flip-flops of bank B's lanes' request and response crossings
     - with bank B's manager
   * - ``inbound_links``
     - (1, 2, 40, 46)
     - the flip-flops of both inbound links and of their clock monitors,
       start-up sequencers and domain resets
     - beside the inbound pins, so the inbound domain resets stay within one
       122.9 MHz period
   * - ``outbound_links``
     - (82, 6, 125, 80)
     - the flip-flops of both outbound links
     - beside the outbound pins
   * - ``time_base``
     - (96, 1, 125, 30)
     - the flip-flops of the time base
     - beside the time-tag pin and the outbound links

The drivers of ``rst_dp`` and ``rst_sram`` feed the reset copies of every
unit, so each is fixed, with the first stage of its synchronizer, to slice A
of one tile in the middle of the die (X64/Y47 and X62/Y47). An earlier region
in the centre for the drivers also held the reset OR's flip-flops in one run,
and on two of eight seeds the static placer's legaliser had not finished
after half an hour (run AB).

Each lane box holds 12 to 16 multiplier sites for the lane's ten and at least
one block RAM row. A lane needs no more, because its multipliers take their
operands and give their product through the DSP block's own registers. The
box only keeps the operand and product flip-flops near their block.

Why only flip-flops
-------------------

The flow uses nextpnr's static placer. Its analytic solver does not see
region constraints, and its strict legaliser brings each constrained cell
into its region by drawing random sites around the solver's position. With
every cell of the lanes, queue managers, links and time base held (35,400
cells), the legaliser had not finished after 27 minutes on any of four seeds
(run M). The heap placer, which honours regions while spreading, found no
legal site for a carry cell of the queue under the same regions (run N).
With only the flip-flops and the multipliers held, about 17,800 cells, every
seed of runs N to Q legalised in minutes.

How the regions were chosen
---------------------------

Without regions, the lanes' multipliers landed in the DSP rows while their
operand registers stayed near the lanes' other logic, up to 75 columns away
(run L). Lane bands spread over the full width of rows 34 and 58 lifted the
datapath clock to 110 MHz but drew the read side of bank A's response
crossings to the left edge, so their own space test spanned 60 columns (run
N). The lane boxes therefore sit beside their own bank, and each bank's
crossings are held with its manager (runs P and Q). The inbound domain
resets, left in the clock and reset unit between the banks, reached the
inbound links in up to 9.15 ns against their 8.14 ns bound (run Q), so they
are held at the left edge with the links.

Placement of the release run
----------------------------

The picture shows seed 1 of release run AG, four pixels a tile, each tile
coloured by the unit owning most of its cells: inbound links green, slot
queue red, lanes blue, evaluator yellow, outbound links purple, time base
cyan, register block grey and clock and reset black. The lanes, of which
only the multiplier anchors are held, spread from their boxes over most of
the die between the banks, and bank B's queue lies along the left and bottom
edges beside its data pins.

.. image:: ../runs/2026-12-23-release-ag.png
   :alt: placement of release run AG, seed 1
