# Timing pass 1

The first full-size runs (`2026-12-21-first-full-size-pnr.md`, run D) showed
two causes on the two failing clocks: the domain resets routed across the die
to LSR pins (153.6 MHz) and the beam lanes' distributed-RAM delay lines spread
over the die (92.16 MHz). This pass attacked both. Every run used
`--timing-allow-fail`, router2 and the static placer; none meets timing.

## Changes

- 156b79a: every port of a lane's delay-line RAM registered, with its read
  addresses as counters of their own; the lane keeps its 59-cycle latency.
  The flow holds the `rst_dp` and `rst_sram` driver flip-flops in the die
  centre with a pre-place script.
- 4ad86ff: the lane's cycle phase one-hot, and `src_ready` of the handshake
  crossing a flip-flop.

A DCCA on the resets was tried first on small out-of-context designs:
nextpnr-ecp5 0.11 failed to route a DCCA output to LSR pins ("Failed to route
arc ... to X100/Y16/LSR0_SLICE"), because slice LSR inputs reach only some of
the global networks and the clocks already take the ones nextpnr hands out.

## Results (MHz)

| Run | Seed | clk_dp | clk_sram | clk_tx | clk_rx0 | clk_rx1 | clk_ctl |
|---|---|---|---|---|---|---|---|
| D, before (b58c421) | 1 | 84.2 | 91.5 | 139.1 | 115.7 | 132.2 | 101.8 |
| D, before (b58c421) | 2 | 75.0 | 99.5 | 119.4 | 166.3 | 150.5 | 103.9 |
| E (156b79a) | 1 | 75.1 | 116.4 | 117.0 | 141.0 | 153.1 | 98.6 |
| E (156b79a) | 2 | 83.1 | 125.0 | 124.5 | 154.4 | 145.8 | 106.0 |
| F (4ad86ff, working tree) | 1 | 76.2 | 86.6 | 106.7 | 139.4 | 144.4 | 99.0 |

Run F's netlist came from the working tree, which then also held uncommitted
edits of other units. Its seed 2 was stopped before routing ended and has no
figures. Runs D to F all still had the slot queue's twelve DP16KD blocks at
their default parameters (see the first record).

## Worst paths

- E seed 1, 92.16 MHz: register-bus handshake acknowledge to the evaluator's
  response enable, 13.31 ns with 11.10 ns of routing (targeted by the
  registered `src_ready` of F).
- E seed 2, 92.16 MHz: the lane phase decode fanning across the lane,
  12.04 ns (targeted by the one-hot phase of F).
- F seed 1, 92.16 MHz: inside the evaluator, `at_limit` to `ring2`,
  13.12 ns with a 6.70 ns hop.
- E seed 1, 153.6 MHz: bank B's `data_release` to the DQ[60] tristate, one
  8.10 ns hop from (61,92) to (0,92).
- F seed 1, 153.6 MHz: the OR of `rst_dp` and `rst_sram` feeding every queue
  crossing's reset synchronizer was merged into one LUT, whose output runs
  9.58 ns across the die.
- F seed 1, 122.88 MHz TX: time base to the outbound descriptor FIFO's
  head-register enable, 9.37 ns.

## Next

The results move by 10 to 20% from seed to seed and the worst paths move
with them, which says the placement, not the logic depth, sets them. Each
cause above is fixed at its unit next: a reset OR and synchronizer of its own
for each queue crossing (kept apart in synthesis), bank B's data release split
by side, the wide head-register enables of the crossing FIFOs off the long
routes, the evaluator's read-index pipeline, and the outbound CRC path; then
region constraints for the lanes and the queue.
