# Run J: the evaluator without data resets

Run J placed and routed the tree of b7f624d on four seeds with router2, the
static placer and `--timing-allow-fail`. Against run I it takes the reset off
the evaluator's data registers (331 flip-flops on its reset copy, was 9,795),
writes each track's page from its own registered copy of the word and
address, registers the state reads (3e0e183, b7f624d) and splits each SRAM
bank's reset copy five ways (2c4ab43). Synthesis took 260 s and the run
24 min, on a machine that also ran CI and unit timing at the time.

## Achieved frequency (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run I |
|---|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 97.06 | 90.10 | 79.27 | 95.17 | 85.27 to 90.60 |
| `clk_sram` | 153.6 | 140.25 | 117.23 | 135.45 | 132.86 | 124.88 to 144.38 |
| `clk_tx` | 122.88 | 126.86 | 137.04 | 127.44 | 146.61 | 137.31 to 150.76 |
| `clk_rx[0]` | 122.88 | 132.84 | 128.63 | 163.96 | 135.52 | 134.37 to 147.73 |
| `clk_rx[1]` | 122.88 | 147.41 | 140.51 | 136.04 | 142.98 | 110.02 to 145.33 |
| `clk_ctl` | 61.44 | 90.76 | 100.24 | 108.59 | 119.96 | 87.30 to 104.49 |

The committed seed meets the datapath clock for the first time, with 5%
to spare, and so does seed 4. Every clock but the SRAM clock is met on seeds
1 and 4. Resources after packing: 47,695 LUT4 (57%), 50,802 flip-flops, 61
DP16KD.

## Worst paths

```
s1 clk_sram  7.13 ns  bank[1] data_crossing load -> data_crossing rd_data, 2.62 ns hop (15,86) -> (8,86)
s2 clk_sram  8.53 ns  bank[1] data_crossing load -> data_crossing rd_data, 3.13 ns hop (15,84) -> (70,84)
s4 clk_sram  7.53 ns  bank[0] token_backlog pop -> manager ts_realign, 17 cells
s3 clk_dp   12.62 ns  slot queue sram_ready -> g_beam[6] outstanding count, one 9.80 ns hop (103,45) -> (46,88)
s2 clk_dp   11.10 ns  g_rx[1] store in_crc_ok -> job_frame distributed RAM, 19 cells
s1 clk_dp   10.30 ns  g_rx[0] store token_count -> job_frame distributed RAM, 19 cells
```

The 72-bit data crossing's load enable reaches its head register across the
width of bank B's pins. Seed 3's datapath miss is one net, `sram_ready`,
which goes from the slot queue to all eight lanes and the evaluator.

## Sign-off check

Hold was analysed and clean on every seed (worst slack 0.263 ns). Apart from
the clocks and the allow-fail rule, seed 3 fails on the reset routes of
bank 1's response and data crossings (6.7 and 7.1 ns against 6.51 ns); the
other seeds pass every crossing rule.

## Next

- The data crossing's load and the scheduler's pops (in work).
- The frame store's job memory write pipelined (in work).
- A copy of the last `sram_ready` stage for each lane.
