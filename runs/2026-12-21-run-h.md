# Run H: evaluator pages in block RAM, read-port ready, write turns

Run H placed and routed the tree of d4805ca on four seeds side by side, with
router2, the static placer and `--timing-allow-fail`. Against run G it has
the evaluator's coefficient pages in DP16KD blocks (efaf106), the read port's
ready and a reset OR and synchronizers for every crossing cell (fc53f8f), one
SRAM clock phase constant and a tristate release chain per byte lane
(d122540), the outbound realignment rules (f5ca781) and the queue
scheduler's write turns (d4805ca). Synthesis took 258 s and the whole run
23 min. The sign-off check (`scripts/check_timing.py`) was run on every seed.

## Achieved frequency (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run G best |
|---|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 93.95 | 86.69 | 92.87 | 96.74 | 90.89 |
| `clk_sram` | 153.6 | 151.03 | 130.48 | 136.76 | 122.19 | 130.16 |
| `clk_tx` | 122.88 | 133.44 | 140.11 | 126.61 | 123.92 | 144.15 |
| `clk_rx[0]` | 122.88 | 140.31 | 153.44 | 149.70 | 141.10 | 159.69 |
| `clk_rx[1]` | 122.88 | 132.38 | 151.45 | 137.95 | 136.95 | 157.06 |
| `clk_ctl` | 61.44 | 90.46 | 103.79 | 96.12 | 114.23 | 109.33 |

The datapath clock is met on seeds 1, 3 and 4, and the SRAM clock on none.
Resources after packing: 47,428 LUT4 (56%), 49,792 flip-flops, 61 DP16KD,
83 MULT18X18D.

## Sign-off check

Hold was analysed on every seed and is clean; the worst hold slack is
0.317 ns. Every seed fails the allow-fail rule, as it must, and these
crossing rules:

```
FAIL crossing u_reg_bus.u_status_dp: logic before synchronizer ..., driven by time_locked_LUT4_Z.F
FAIL crossing g_tx[*].u_tx_link.released_chain: logic before synchronizer ..., driven by g_tx[1].u_tx_link.released_gray_LUT4_Z.F
FAIL crossing g_tx[*].u_tx_link.tx_reset: ... LSR arrives 8.532 ns after its launch edge, over the bound 8.138 ns   (seed 1)
FAIL crossing u_slot_queue.bank[*].data_crossing: ... rd_reset ... LSR arrives 7.298 ns after its launch edge, over the bound 6.510 ns   (seed 2)
```

The outbound Gray counts are registered since 86ba0ee. The lock flag is an
AND of two registers in the time base and goes to a synchronizer of the
register block.

## Worst paths

```
s1 clk_sram  6.62 ns  rst_sram -> bank[0].manager clear_group, one 5.94 ns hop (67,50) -> (96,4)
s4 clk_sram  8.18 ns  rst_sram -> bank[1].data_backlog head enable, one 7.50 ns hop (67,49) -> (14,88)
s2 clk_sram  7.66 ns  bank[1].manager next_beam -> take_write, 9 LUTs, 5.83 ns routing
s1 clk_dp   10.64 ns  rst_dp -> g_rx[1] store lock_lost, one 9.96 ns hop (61,51) -> (16,27)
s2 clk_dp   11.54 ns  u_ephemeris page_write_value -> g_page[8] DP16KD, one 10.96 ns hop
s4 clk_dp   10.34 ns  u_ephemeris at_tap -> rsp_data, 3.86 ns hop
```

The two domain resets now set the worst paths of both failing clocks. The
netlist gives `rst_sram` 818 loads, 421 of them in the two managers, and
`rst_dp` 11,391, about 9,800 in the evaluator.

## Next

- A registered copy of `rst_dp` for every unit and of `rst_sram` for each
  bank, kept apart in synthesis, so that no reset driver crosses the die.
- No reset on the evaluator's data registers, and a copy of the page write
  data near the block RAMs.
- The scheduler's read-grant path is being shortened (234c92d).
