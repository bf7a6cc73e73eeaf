# Release run K

`make release` ran from a clean clone of ad1ef5f on the 15-core machine,
with CI running beside it for its first 22 minutes. It took 36 min and closed
with `release: 9 passed, 5 failed`. The place-and-route runs used no
allow-fail option, as a release must, so nextpnr ended each seed with an
error and the bitstream step did not run.

## Results

| Step | Time | Result |
|---|---|---|
| Place and route, seeds 1 to 4 | 1,292 to 1,430 s | every seed misses a clock |
| Short scenarios, 21 at 480 samples and one each at 960 and 1,920 | 868, 207, 217 s | pass |
| Start-up scenarios at 3,840 samples (two) | 312 s | pass |
| `max_delay_full`, 46 slots of 15,360 samples | 1,193 s | pass, 27,872 checks |
| Line coverage of `rtl/` over the 21 scenarios at 480 samples | 832 s | 92.0% (2,351 of 2,555 lines), target 90% |
| Gate-level smoke run of `zero_delay` on the synthesized netlist | 943 s | pass, 67 checks |
| Four-state run (Icarus) | 134 s | pass, control outputs known from 30 us |
| Timing | | fails: the committed seed 1 does not sign off |

The least covered files are `crc32.sv` (30.8%; most of its lines are the
mask functions, which are evaluated at elaboration), `reg_bus.sv` (75.0%)
and `farrow.sv` (80.8%).

## Achieved frequency (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 84.83 | 88.35 | 95.23 | 82.16 |
| `clk_sram` | 153.6 | 155.28 | 159.85 | 142.23 | 150.24 |
| `clk_tx` | 122.88 | 132.15 | 142.92 | 143.86 | 136.95 |
| `clk_rx[0]` | 122.88 | 170.10 | 135.04 | 166.50 | 179.37 |
| `clk_rx[1]` | 122.88 | 137.38 | 176.21 | 132.36 | 128.50 |
| `clk_ctl` | 61.44 | 100.56 | 101.63 | 110.80 | 95.32 |

The 153.6 MHz SRAM clock is met for the first time, on seeds 1 and 2, with
the follower data crossing, the split bank resets and the scheduler's
shorter grant. No seed meets both it and the 92.16 MHz datapath clock.
Resources after packing: 47,947 LUT4 (57%), 50,698 flip-flops, 61 DP16KD, 83
MULT18X18D.

## Worst paths

The datapath clock's worst path is the same on all four seeds:

```
s1 clk_dp 11.79 ns  u_time_base.dp_slot -> g_rx[1] store expect_window_ok, 6.60 ns hop (98,44) -> (32,57)
s2 clk_dp 11.32 ns  u_time_base.dp_slot -> g_rx[0] store expect_window_ok, 6.34 ns hop (97,45) -> (34,33)
s3 clk_dp 10.50 ns  u_time_base.dp_slot -> g_rx[0] store expect_window_ok, 6.28 ns hop
s4 clk_dp 12.17 ns  u_time_base.dp_slot -> g_rx[1] store window_ok, 6.08 ns hop (99,50) -> (24,60)
s3 clk_sram 7.03 ns u_slot_queue.bank[0] data_backlog pop -> manager s3_data, 5.20 ns hop
s4 clk_sram 6.66 ns u_slot_queue.bank[0] manager s1_slot -> s2_high_read, 4.05 ns hop
```

The time base sits by the outbound pins and the inbound frame stores at the
other edge of the die, and the slot count went from one to the other with
the window test behind it in one cycle. Each link now takes the slot
through two registers of its own (b5b6954), which run L checks.

## Sign-off check

Hold was analysed and is clean on every seed (worst slack 0.317 ns). The
crossing rules pass on seeds 3 and 4. On seeds 1 and 2 the inbound domain
reset requests reach their synchronizers 8.14 to 8.51 ns after launch,
against the bound of one 122.88 MHz period (8.138 ns) that the sign-off
section sets.

## Not checked

The bitstream was not packed in this run, because nextpnr stopped on the
missed clocks; the allow-fail runs H to J packed theirs with ecppack. No
model run (`make model`) is part of a release.
