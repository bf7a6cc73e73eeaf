# Run FP1: bank B's request heads held beside its manager

In runs Z2 and Z3 most SRAM-clock misses ran from bank B's lane request
heads to its manager's S1 registers. The routed placements of Z3 show why:
bank B's request heads sat at columns 59 to 72 (tenth to ninetieth
percentile), to the right of its S1 registers at 41 to 56 and towards its
lanes, while bank A's heads (38 to 48) and S1 registers (40 to 48)
overlapped.

Run FP1 placed and routed the netlist of 1687c36 with one more floorplan
region, `heads_bank_b` (columns 40 to 62, rows 80 to 94), holding bank B's
request-head flip-flops (478 with the crossing outputs that feed them), on
seeds 1 to 8 with `make explore`. It was stopped when five seeds had
routed:

| Seed | `clk_dp` | `clk_sram` | `clk_tx` | `clk_rx[0]` | `clk_rx[1]` | `clk_ctl` |
|---|---|---|---|---|---|---|
| 4 | 98.9 | 120.7 | 125.2 | 177.8 | 164.0 | 92.6 |
| 5 | 93.1 | 143.3 | 123.6 | 156.3 | 161.3 | 92.0 |
| 6 | 111.5 | 140.6 | 132.7 | 147.7 | 171.0 | 105.5 |
| 7 | 88.2 | 138.0 | 136.6 | 167.2 | 151.2 | 102.7 |
| 8 | 105.0 | 125.4 | 137.3 | 171.3 | 154.4 | 98.2 |

No seed is better than run Z3's best, and seed 7 also misses the datapath
clock. The worst SRAM-clock paths are now mostly routing (6.99 ns of 8.29
on seed 4, 6.22 of 6.98 on seed 5, 6.50 of 7.97 on seed 8), in bank B's
clear engine and from bank A's heads, so holding the heads closer only
crowded bank B's area. The region is not kept. The placement picture is
seed 5's.
