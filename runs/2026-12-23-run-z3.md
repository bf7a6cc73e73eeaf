# Run Z3: ten seeds of the release candidate

Run Z3 placed and routed 1687c36 (the FIFO head's read entry repeated for
each nine bits) with `make explore` on seeds 1 to 10. No seed meets the
SRAM clock, and seeds 6 and 7 also miss the TX clock. The placement picture
is seed 3's, the nearest to the SRAM clock.

| Seed | `clk_dp` | `clk_sram` | `clk_tx` | `clk_rx[0]` | `clk_rx[1]` | `clk_ctl` |
|---|---|---|---|---|---|---|
| Target | 92.16 | 153.6 | 122.88 | 122.905 | 122.905 | 61.44 |
| 1 | 106.2 | 124.4 | 123.7 | 178.5 | 161.0 | 103.4 |
| 2 | 98.7 | 124.3 | 134.6 | 165.4 | 165.4 | 96.8 |
| 3 | 95.6 | 148.7 | 151.3 | 172.0 | 160.5 | 103.6 |
| 4 | 105.1 | 123.5 | 140.3 | 146.3 | 149.3 | 100.6 |
| 5 | 104.7 | 145.9 | 130.6 | 159.3 | 143.6 | 94.1 |
| 6 | 98.6 | 141.4 | 106.2 | 172.0 | 146.4 | 101.3 |
| 7 | 101.4 | 142.2 | 118.9 | 167.0 | 148.4 | 108.1 |
| 8 | 104.5 | 136.6 | 141.5 | 171.2 | 122.8 | 107.6 |
| 9 | 102.8 | 130.5 | 136.2 | 175.2 | 155.6 | 91.6 |
| 10 | 108.6 | 147.5 | 136.3 | 181.2 | 139.8 | 94.7 |

The SRAM-clock misses end in different places of the queue managers from
seed to seed:

```
8.10 ns,  7 steps: bank[1] clear_low -> clear_group, 4.72 ns route
8.04 ns,  9 steps: bank[1] select_free copy -> s1_word, 5.03 ns route
8.05 ns,  9 steps: bank[1] select_place -> s1_low_place, 4.01 ns route
6.86 ns, 13 steps: bank[1].lane[1].request_head -> next_beam
6.73 ns,  9 steps: bank[0].lane[1].request_head -> s1_word
```

Seed 6 misses the TX clock on a 15-step path from `g_tx[1]`'s time input
to `g_tx[0]`'s time-jump register (9.42 ns).

## What it shows

Since the lane's retries (about 300 LUTs a lane) and the mended read
pointer, no path of the slot queue dominates: each seed fails on another
route of 4 to 5 ns inside a manager's region, which is 60 columns wide. The
run of 567e716 (Z2) reached 153.21 MHz on seed 3, and this one 148.7 MHz.
The remaining steps are a capture stage between S0 and S1, which adds a
cycle and a stage of the pipeline model, and smaller manager regions placed
from the block RAM sites. Neither was made in this run.
