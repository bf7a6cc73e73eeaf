# Run Z2: eight seeds of the lane retries and the clear-engine copies

Run Z2 placed and routed 567e716 with `make explore` on seeds 1 to 8. The
clear engine no longer appears among the worst paths, but no seed meets the
SRAM clock, and seed 7 also misses the datapath clock.

| Clock | Target | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 102.40 | 102.67 | 104.89 | 102.92 | 94.68 | 110.30 | 90.38 | 106.03 |
| `clk_sram` | 153.6 | 119.23 | 117.62 | 153.21 | 146.56 | 136.11 | 135.83 | 148.85 | 135.32 |
| `clk_tx` | 122.88 | 130.34 | 136.48 | 134.72 | 135.08 | 138.12 | 135.96 | 126.74 | 133.64 |
| `clk_rx[0]` | 122.905 | 179.05 | 166.17 | 160.54 | 144.55 | 163.37 | 181.13 | 141.06 | 140.45 |
| `clk_rx[1]` | 122.905 | 141.10 | 136.33 | 147.32 | 149.50 | 145.01 | 167.08 | 170.21 | 151.52 |
| `clk_ctl` | 61.44 | 92.92 | 109.42 | 102.42 | 106.73 | 98.93 | 112.04 | 97.65 | 94.49 |

The placement picture is seed 3's, the nearest to the SRAM clock.
Every SRAM-clock miss ends at the S1 registers of a queue manager, from
the head of the write-token backlog or from a lane's read-request head:

```
seed 2  8.50 ns, 9 steps: bank[1] token head entry -> s1_slot, 5.29 ns on the first net (62,93) -> (62,91)
seed 1  8.39 ns, 9 steps: bank[1].lane[3].request_head index -> select_place -> s1_slot
seed 4  6.82 ns, 9 steps: bank[0].token_backlog head entry -> s1_slot
seed 5  7.35 ns, 9 steps: bank[1] select_place -> s1_slot, 4.19 ns route
```

Seed 4 also fails the SRAM reset crossing (`u_reset_sram`, 7.29 ns
against its bound).

## Cause and fix

The token backlog's head entry had one register copy for each 36-bit slice,
and the copy of the first slice selected 36 bits of the four-word head, so
its net spread across the manager (5.29 ns on seed 2). The copies are now
one for each nine bits of the head, and each stays beside the bits it
selects. The distance from the request heads to S1 is left to the placer.
