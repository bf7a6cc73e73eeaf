# Run G: full size after the DP16KD parameter fix

Run G is the first full-size place and route in which the slot queue's twelve
DP16KD blocks keep their parameters (commit 8f7cbf0), on the tree of b6a9dee
(RTL unchanged up to bea7aad). It used `scripts/pnr.sh` with router2, the
static placer and `--timing-allow-fail`, four seeds side by side. It does
not meet timing. We ran it twice: the first run was lost with its machine
before its record was written, and the second, on a fresh build, gave seed 2
the same figures to the last digit, since synthesis and nextpnr are
deterministic for one seed.

## Resources (after packing)

| Resource | Used | Device |
|---|---|---|
| LUT4 (CCU2C and DPR16X4 included) | 48,988 | 83,640 |
| TRELLIS_FF | 51,412 | 83,640 |
| DP16KD | 29 | 208 |
| MULT18X18D | 83 | 156 |
| EHXPLLL | 2 | 4 |
| DCCA | 9 | 56 |

Synthesis gave 32,564 LUT4, 5,758 CCU2C and 818 DPR16X4 cells. The
evaluator still holds its coefficient pages and running terms in flip-flops
(about 10,800 LUTs), and it fills the die centre in the picture.

## Achieved frequency (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 90.54 | 90.89 | 84.01 | 81.88 |
| `clk_sram` | 153.6 | 121.42 | 130.16 | 128.16 | 103.40 |
| `clk_tx` | 122.88 | 116.37 | 123.73 | 125.94 | 144.15 |
| `clk_rx[0]` | 122.88 | 153.73 | 141.22 | 153.56 | 159.69 |
| `clk_rx[1]` | 122.88 | 136.80 | 157.06 | 145.26 | 155.40 |
| `clk_ctl` | 61.44 | 106.93 | 109.33 | 101.02 | 108.98 |

Router2 took 278 to 334 s on seeds 1 to 3. Against run E (156b79a) the
datapath gained 7 MHz on the committed seed and the SRAM clock 5 MHz.

## Worst paths

Most of each path is routing, 7.3 to 9.9 ns of 8 to 12 ns:

```
s1 clk_dp   11.05 ns (9.93 routing)  g_beam[0].u_beam_lane.token -> g_beam[5].u_beam_lane.next_slot, hop (55,21) -> (55,69)
s2 clk_dp   11.00 ns (9.35 routing)  u_ephemeris.commit_mask -> u_ephemeris.report_data, hop 5.03 ns (100,72) -> (100,65)
s3 clk_dp   11.90 ns (9.85 routing)  u_time_base.dp_slot -> g_rx[0] store expect_window_ok, hop 7.25 ns (109,51) -> (63,12)
s1 clk_sram  8.24 ns (7.74 routing)  bank[1] data_release -> dq_pin[37] tristate, one hop (81,87) -> (0,74)
s2 clk_sram  7.68 ns (5.85 routing)  bank[1].manager next_beam -> take_read -> take_mark -> token pop -> head count, 8 LUTs
s1 clk_tx    8.59 ns (7.30 routing)  u_time_base.first_one -> g_tx[1] descriptor FIFO read data, hop (117,45) -> (114,56)
s2 clk_tx    8.08 ns (6.03 routing)  u_time_base.fly_slot -> g_tx[0].u_tx_link.due carry compare, hop 3.06 ns
```

## Causes and next changes

- The time base's slot count fans out raw to both outbound links and both
  inbound frame stores across the die. Each consumer is to take a registered
  copy of its own.
- Bank B's data release still drives all 72 tristates of both sides from one
  flip-flop. It is to be replicated per side.
- The scheduler's read grant runs through the write-side pop decision in one
  cycle. The scheduler is being rebuilt for review finding C1.
- The evaluator's pages are to move to block RAM, which frees the centre.

## Not checked

Hold was not judged, and clock crossings were not checked in the routed
delays; the sign-off check for both was not yet written. The placement
picture is of seed 1.
