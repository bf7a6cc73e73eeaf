# Runs W and X: the mended read pointer and the clear engine

Runs W and X placed and routed the design on seeds 1 to 4 with the
committed floorplan, `make explore` (static placer, router2,
`--timing-allow-fail`). Run W is the tree of 3d91dde merged with the queue
manager's read-pointer mend (5739a78), in which the neighbours of the
one-hot pointer are indexed by (b + k) mod 4. Before that mend synthesis had
read the out-of-range indices as don't-care, so the netlist of runs U and V
had a smaller, wrong next-pointer logic. Run X added a register of the clear
engine's 64-way pending read in the looking cycle (833097a). Run X was
stopped after seeds 1 and 2.

## Achieved frequency (MHz)

| Clock | Target | W1 | W2 | W3 | W4 | X1 | X2 |
|---|---|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 111.38 | 91.74 | 105.15 | 109.02 | 101.45 | 106.52 |
| `clk_sram` | 153.6 | 159.03 | 136.35 | 134.41 | 144.63 | 114.36 | 148.19 |
| `clk_tx` | 122.88 | 156.72 | 147.21 | 149.61 | 151.13 | 153.63 | 145.45 |
| `clk_rx[0]` | 122.905 | 178.28 | 156.52 | 185.39 | 165.84 | 129.97 | 168.21 |
| `clk_rx[1]` | 122.905 | 142.25 | 150.92 | 158.23 | 122.06 | 126.52 | 164.37 |
| `clk_ctl` | 61.44 | 114.77 | 97.25 | 92.19 | 93.70 | 105.53 | 117.72 |

Only seed 1 of run W meets every clock, and the placement picture of run W
is that seed's. Its sign-off check fails only on the
allow-fail markers.

## Worst paths

```
W2 clk_sram 7.33 ns, 13 steps: bank[0].manager clear_high -> clear_place_next copies
W4 clk_sram 6.91 ns, 15 steps: bank[0].manager clear_high -> clear_place_next copies
W3 clk_sram 7.44 ns,  9 steps: bank[0].manager write head index -> s1_slot, 5.55 ns route
W2 clk_dp  10.90 ns,  3 steps: g_beam[4] lane phase -> delay line RAM, 10.24 ns route
W4 clk_rx[1] 8.19 ns, 13 steps: g_rx[1] lane 5 group logic
X1 clk_sram 8.74 ns, 13 steps: bank[1].manager clear_low -> clear_hit, 3.99 ns route
X2 clk_sram 6.75 ns,  9 steps: bank[0].manager write head index -> s1_slot, 4.19 ns route
```

Seed 3 of run W also fails three reset crossings by up to 0.38 ns
(`u_clock_reset.g_rx[1].u_reset` and `u_reset_sram`, routed from the
hard-reset LUT of `g_rx[0]`).

## Cause and fix

The clear engine decided on a place from the group read through an 8-way
AND-OR, then added one to the place and copied the sum into three
registers, all in one cycle. Run X's register of the whole 64-way read made
it worse, because synthesis built the loop of conditional sets as a chain.
The fix (77c8cf9) keeps the two-cycle group read and registers
clear_place + 1 in the looking cycle, while the place holds still, so no
adder follows the decision. The write-head path of W3 and X2 is a long
route from the write queue's skid to the S1 registers, which the floorplan
does not yet hold together.
