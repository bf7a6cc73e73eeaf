# Release run AA of 1687c36

`make release` ran from a clean clone of 1687c36 on the 15-core machine with
nothing else running. It took 22 minutes and ended with
`release: 9 passed, 5 failed`: every simulation step passed, the gate-level
smoke run among them, and no seed met the SRAM clock.

| Step | Result |
|---|---|
| Synthesis | pass, 198 s |
| Short scenarios, 480 / 960 / 1,920 / 3,840 samples | 22 / 1 / 1 / 2 passed, none failed |
| `max_delay_full` at 15,360 samples | pass, 27,874 checks, 674 s |
| Line coverage of `rtl/` over the 480-sample scenarios | 92.6% (2,567 of 2,773 lines), target 90% |
| Gate-level smoke run (`zero_delay` on the synthesized netlist) | pass, 69 checks |
| Four-state run (Icarus) | pass, control outputs known from 30 to 60 us |
| Place and route, seeds 1 to 4 | routed, `clk_sram` missed on all four, so nextpnr stopped before the bitstream |
| Timing sign-off | FAIL, the committed seed 1 does not sign off |

## Timing (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 106.17 | 98.68 | 95.58 | 105.11 |
| `clk_sram` | 153.6 | 124.42 | 124.25 | 148.65 | 123.50 |
| `clk_tx` | 122.88 | 123.69 | 134.59 | 151.26 | 140.25 |
| `clk_rx[0]` | 122.905 | 178.54 | 165.43 | 172.03 | 146.33 |
| `clk_rx[1]` | 122.905 | 161.03 | 165.43 | 160.49 | 149.34 |
| `clk_ctl` | 61.44 | 103.44 | 96.83 | 103.61 | 100.63 |

The placements are those of seeds 1 to 4 of run Z3 to the last figure.
Hold passes on every clock of every seed, as do the inputs and allow-fail
rules. Seeds 2 and 3 fail only the SRAM clock; seeds 1 and 4 also fail the
SRAM reset crossing:

```
seed 1: FAIL crossing u_clock_reset.u_reset_sram: ...u_reset.sync_stages_TRELLIS_FF_Q.LSR arrives 6.742 ns after its launch edge, over the bound 6.510 ns
seed 4: FAIL crossing u_clock_reset.u_reset_sram: rst_sram_TRELLIS_FF_Q.LSR arrives 7.597 ns after its launch edge, over the bound 6.510 ns
seed 3: check fmax: FAIL  check hold: PASS  check crossings: PASS  check allow-fail: PASS  check inputs: PASS
```

## What it shows

The gate-level smoke run passes again (it failed with 38 errors in release
run S), now that the queue manager's read pointer indexes its neighbours
without a signed cast. The SRAM clock is the one open target: run Z3's
record gives the paths, which end in bank B's manager from its request
heads and token head, and in its clear engine. No placement picture is
added, since the placements are run Z3's.
