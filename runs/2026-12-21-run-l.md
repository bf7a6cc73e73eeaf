# Run L: the local slot registered per inbound link

Run L placed and routed the tree of b5b6954 on four seeds with router2, the
static placer and `--timing-allow-fail`. Against release run K (ad1ef5f) it
only gives each inbound link the local slot through two registers of its own,
kept apart in synthesis, because the time base's slot count to the inbound
window test was the worst 92.16 MHz path on every seed of run K. All 25 CI
scenarios passed with the change before the run. Synthesis took 259 s and
the run 29 min beside a CI run.

## Achieved frequency (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Run K |
|---|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 87.41 | 97.56 | 98.49 | 77.00 | 82.16 to 95.23 |
| `clk_sram` | 153.6 | 148.39 | 151.49 | 149.84 | 140.37 | 142.23 to 159.85 |
| `clk_tx` | 122.88 | 141.26 | 144.18 | 137.87 | 147.78 | 132.15 to 143.86 |
| `clk_rx[0]` | 122.88 | 181.46 | 154.63 | 171.35 | 143.76 | 135.04 to 179.37 |
| `clk_rx[1]` | 122.88 | 155.42 | 158.73 | 149.84 | 162.68 | 128.50 to 176.21 |
| `clk_ctl` | 61.44 | 97.21 | 87.64 | 94.68 | 108.66 | 95.32 to 110.80 |

The datapath clock is met on seeds 2 and 3 with 6 to 7% to spare, and seed 2
misses only the SRAM clock, by 1.4%. No seed meets every clock.

## Worst paths

```
s1 clk_dp   11.44 ns  g_beam[6] mixer mix_y -> mix_product (multiplier input), 5.32 ns hop (9,58) -> (84,59)
s4 clk_dp   12.99 ns  slot queue's rst_dp copy (net named after bank[0]'s data crossing) -> bank[1] data crossing reset synchronizer, 11.65 ns hop
s2 clk_sram  6.60 ns  bank[1] manager s2_high -> s3_match, 15 cells
s4 clk_sram  7.12 ns  bank[1] manager s1_slot -> s2_same_high, 2.55 ns hop
```

The slot count no longer shows. The datapath clock is now limited by
multiplier inputs that the placer put far from their source registers (the
lanes' multipliers sit in the DSP rows, their data across the die) and, on
seed 4, by the slot queue's single copy of the datapath reset, which reaches
the write-side synchronizers of both banks. The SRAM clock is limited inside the queue
manager's look-up stages, short in logic and long in routing.

## Sign-off check

Hold was analysed and is clean on every seed (worst slack 0.263 ns). Seed 1
passes every crossing rule. Seeds 2 to 4 fail on the reset routes of the
queue's request, response and write crossings of bank 1, which arrive 6.65
to 11.80 ns after launch against 6.51 ns, and seed 2 also on an inbound
domain reset, 8.52 ns against 8.14 ns.

## Next

- A copy of the datapath reset for each bank inside the slot queue, as the
  SRAM reset has.
- Region constraints for each lane's multipliers and their source registers,
  and for the queue managers next to their SRAM pins.
