# Release run AG of 5b85a8f

`make release` ran from a clean clone of 5b85a8f while CI of the same commit
shared the machine for its first 15 minutes. It took 35 minutes and ended
with `release: 13 passed, 1 failed`; the one failure is seed 2's place and
route, which misses the TX clock, and the timing rule (the committed seed and
at least one of the three others) passes.

| Step | Result |
|---|---|
| Synthesis | pass, 232 s; netlist check: 0 cells without their parameters |
| Place and route, seeds 1, 3, 4 | pass, each signed off, bitstream packed |
| Place and route, seed 2 | routed, `clk_tx` 121.48 MHz, so nextpnr stopped before the bitstream |
| Short scenarios, 480 / 960 / 1,920 / 3,840 samples | 22 / 1 / 1 / 2 passed, none failed |
| `max_delay_full` at 15,360 samples | pass, 27,874 checks, 950 s |
| Line coverage of `rtl/` over the 480-sample scenarios | 92.6% (2,569 of 2,775 lines), target 90% |
| Gate-level smoke run (`zero_delay` on the synthesized netlist) | pass, 69 checks |
| Four-state run (Icarus) | pass, control outputs known from 30 to 60 us |
| Timing sign-off | pass, seeds 1, 3 and 4 |

## Timing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 92.54 | 111.63 | 101.29 | 104.67 |
| `clk_sram` | 153.6 | 154.75 | 153.94 | 157.85 | 158.10 |
| `clk_tx` | 122.88 | 125.99 | 121.48 | 123.21 | 126.68 |
| `clk_rx[0]` | 122.905 | 163.43 | 187.79 | 179.37 | 132.45 |
| `clk_rx[1]` | 122.905 | 168.15 | 157.85 | 170.91 | 142.15 |
| `clk_ctl` | 61.44 | 110.25 | 107.37 | 106.95 | 99.10 |

```
seed 1: check fmax: PASS  check hold: PASS  check crossings: PASS  check allow-fail: PASS  check inputs: PASS
seed 2: FAIL clocks: clk_tx 121.48 MHz at 122.94 MHz
crossing u_clock_reset.u_reset_sram, seeds 1 to 4: worst 4.769, 4.843, 5.722, 4.175 ns of 6.510 ns
```

The placements and clock figures are those of seeds 1 to 4 of run AC to the
last figure: the INIT parameters of the three hard reset copies changed
neither placement nor routing. Hold is met on every clock of every seed,
and every crossing is within its bound on all four.

## Margins

Seed 1 meets `clk_dp` by 0.4% on the inbound frame store path of run AC's
record and `clk_sram` by 0.75%. Seed 2's TX miss is the outbound time-jump
test (eight LUT levels). Run AE placed changes for both paths; they are not
in this release. The placement picture is seed 1's.
