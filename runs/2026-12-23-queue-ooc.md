# Slot queue out of context on 1687c36

`tb/unit/queue/timing.sh` synthesized the slot queue alone
(`synth_ecp5`, both banks) and placed and routed it with the SRAM pins on
their sites from the pin plan, at 204.8 MHz for `clk_sram` and 122.9 MHz for
`clk_dp`, on seeds 1 to 3 side by side. The block RAM sites are not held by
this script, unlike `staging_timing.sh`, whose figures for 0dac61c the slot
queue section gives, so the two sets are not directly comparable.

| Seed | `clk_sram` (MHz) | `clk_dp` (MHz) |
|---|---|---|
| 1 | 198.22 | 201.82 |
| 2 | 197.82 | 212.36 |
| 3 | 191.79 | 198.89 |

```
ERROR: Max frequency for clock 'clk_sram': 198.22 MHz (FAIL at 204.83 MHz)
```

Synthesis gives 4,280 LUT4, 142 CCU2C, 8,170 flip-flops and 12 DP16KD for
both banks. The unit alone misses 204.8 MHz by 3% to 6% and has 25% to 29%
in hand at 153.6 MHz, while the whole device misses 153.6 MHz (run Z3 and
release run AA). The worst intra-clock path of each seed was not extracted
from the logs.
