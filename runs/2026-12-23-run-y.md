# Run Y: the clear engine's place copies

Run Y placed and routed 77c8cf9 (the lane's tap-word retries, and the clear
engine's place successor taken from a register) with `make explore` on
seeds 1 to 6. It was stopped after seeds 1, 2, 3 and 5 had routed, because
their reports already showed the cause below. The placement picture is
seed 3's.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 5 |
|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 103.0 | 95.0 | 107.4 | 91.3 |
| `clk_sram` | 153.6 | 129.0 | 132.2 | 110.5 | 129.8 |
| `clk_tx` | 122.88 | 129.3 | 140.7 | 129.4 | 153.2 |
| `clk_rx[0]` | 122.905 | 157.5 | 181.3 | 172.8 | 172.7 |
| `clk_rx[1]` | 122.905 | 130.1 | 139.3 | 164.7 | 166.5 |
| `clk_ctl` | 61.44 | 97.7 | 107.9 | 109.6 | 113.4 |

Seeds 2, 3 and 5 miss the SRAM clock on the clear engine of bank B, from
its group read through the decision to the two copies of the place that
feed the bitmap's port B and the place decode:

```
clk-to-q  0.40  Source bank[1].manager clear_high (40,83)
logic     0.18  ... decision, clear_looked_next, clear_last_next, clear_place_next
routing   1.39  Net clear_place_next[1] (41,86) -> (51,86)
setup     0.00  Sink clear_place_next copy .M          9.05 ns, 1.48 ns logic, 7.57 ns routing (seed 3)
```

Seed 1 misses it on the route from bank B's write-token head at (65,91) to
the S1 registers at (40,87), 7.75 ns with 8.23 ns of routing against 1.48 ns
of logic.

## Fix

The copies took the place's next value, so the decision and its mux reached
them across the engine. The place holds still for the two cycles before a
clear, so the copies now follow the place itself a cycle late, and the
place decode a cycle after that; both still have the new place before the
first cycle that uses it. The write-token head is left to the placer.
