# Run AB: rip-up, the shorter window test and clear decision, reset stages held

Run AB placed and routed bbbf67a (rip-up in `scripts/pnr.sh`, the window
test in registered parts, the clear engine's group read with its group bit,
and the first stage of each of the SRAM and datapath reset synchronizers
held to the centre region with the flip-flops of its reset OR) with
`make explore` on seeds 1 to 8.

Seeds 1 and 5 never left the static placer's strict legaliser: both still
printed `Strict legalising 64809 cells...` 28 minutes after the other six
had passed it, and they were stopped. Without the ten extra reset
flip-flops in the region, runs Z2 and Z3 legalised every seed in minutes.

| Seed | `clk_sram` | `clk_dp` | `clk_tx` | `clk_rx[0]` | `clk_rx[1]` | `clk_ctl` | Sign-off failures |
|---|---|---|---|---|---|---|---|
| Target | 153.6 | 92.16 | 122.88 | 122.905 | 122.905 | 61.44 | |
| 2 | 155.06 | 108.06 | 140.63 | 169.84 | 153.07 | 98.19 | none |
| 3 | 157.75 | 95.09 | 140.77 | 163.83 | 147.21 | 103.73 | none |
| 4 | 153.14 | 109.34 | 134.88 | 171.88 | 153.35 | 112.96 | `clk_sram` |
| 6 | 156.84 | 106.92 | 142.61 | 180.93 | 166.69 | 93.38 | none |
| 7 | 152.23 | 102.66 | 150.83 | 172.56 | 168.72 | 103.73 | `clk_sram` |
| 8 | 152.77 | 98.23 | 137.51 | 167.70 | 137.04 | 101.42 | `clk_sram`, TX reset crossing |

"None" counts the sign-off check's failures other than the allow-fail
markers that every explore run carries. The SRAM reset crossing passes on
the six seeds (worst 4.82 to 6.21 ns against 6.51 ns). Seed 8 misses the
TX reset crossing (9.18 ns against 8.14 ns).

## Cause and fix

The legaliser draws sites around the solver's position, which does not see
regions. In the routed placements of run Z3 the flip-flops of the datapath
reset's OR sat at column 123, 55 columns from the centre region. Which cell
kept the legaliser busy was not found. In 7672f50 the reset
drivers and their first stages are fixed to one slice each instead, and the
TX reset takes its own copy of the hard reset, as the SRAM and datapath
resets do. No placement picture is added for this run, since two seeds did
not place.
