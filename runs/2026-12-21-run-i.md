# Run I: a reset copy for every unit

Run I placed and routed the tree of 24da44a on four seeds with router2, the
static placer and `--timing-allow-fail`. Against run H it gives every
`clk_dp` unit its own registered copy of `rst_dp` and each SRAM bank one copy
of `rst_sram` (19 copies, all kept as separate flip-flops in the netlist),
connects the time base's lock to both link directions, registers that lock
before the register block's synchronizer, and carries the queue scheduler's
shorter pops (234c92d, 9f5b139), the time base's registered decoder
(37c8b5c) and the outbound Gray codes from flip-flops (86ba0ee). Synthesis
took 238 s and the whole run 22 min.

## Achieved frequency (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run H |
|---|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 85.84 | 85.27 | 86.84 | 90.60 | 86.69 to 96.74 |
| `clk_sram` | 153.6 | 144.38 | 124.88 | 134.61 | 139.43 | 122.19 to 151.03 |
| `clk_tx` | 122.88 | 144.26 | 137.31 | 150.76 | 141.42 | 123.92 to 140.11 |
| `clk_rx[0]` | 122.88 | 147.73 | 140.02 | 142.13 | 134.37 | 140.31 to 153.44 |
| `clk_rx[1]` | 122.88 | 145.33 | 119.13 | 110.02 | 131.54 | 132.38 to 151.45 |
| `clk_ctl` | 61.44 | 103.54 | 99.98 | 87.30 | 104.49 | 90.46 to 114.23 |

The run is worse than run H on the datapath clock: no seed meets it. The SRAM
clock's spread narrowed (124.9 to 144.4 MHz) and the outbound clock gained
on every seed. Two seeds miss the 122.88 MHz inbound clock of link 1.
Resources after packing: 47,650 LUT4, 50,399 flip-flops.

## Worst paths

```
s1 clk_dp   11.65 ns  u_ephemeris reset copy -> ring2, one 10.97 ns hop (89,42) -> (35,64)
s2 clk_dp   11.73 ns  g_rx[0] store token_count -> job_slot distributed RAM, 19 cells, 10.07 ns routing
s3 clk_dp   11.52 ns  g_rx[0] store in_crc_ok -> job_frame distributed RAM, 19 cells
s4 clk_sram  7.17 ns  bank[1] reset copy -> data_backlog head enable, one 6.49 ns hop (79,44) -> (15,91)
s1 clk_sram  6.93 ns  bank[1] data_crossing load -> write_crossing filled test, 3.07 ns hop (8,83) -> (63,83)
s3 clk_rx[1] 9.09 ns  g_rx[1] link_word -> header_like, 15 cells, 7.33 ns routing
```

A copy does not shorten a reset whose loads cover the die: the evaluator's
copy still drives about 9,800 reset pins from one point, and the placer put
bank 1's copy in the centre, between its loads and the held driver. The
inbound frame store's job memory write now shows with ten levels of logic.

## Sign-off check

Hold was analysed on every seed and is clean. Besides the clocks and the
allow-fail rule, the check failed on two crossings that the new outbound
realignment logic added and the table did not list (the epoch and jump
toggles of `tx_link`, now listed), and on reset routes over their bound:
the inbound domain resets on seeds 2 and 4 (8.2 to 9.3 ns against 8.14 ns)
and the response and data crossing resets of bank 1 on seed 2 (6.9 and
7.3 ns against 6.51 ns).

## Next

- No reset on the evaluator's data registers, and a copy of the page write
  data near the block RAMs.
- Each bank's reset copy split by block (2c4ab43).
- The frame store's job memory write and the inbound header test pipelined.
- The queue's data and token crossings decoupled, and the read grant
  shortened.
