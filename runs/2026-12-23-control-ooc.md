# Out-of-context timing of the register block and the evaluator after the slot mends

The register block (3d91dde, LOCAL_SLOT sent as zero until the datapath copy
of the time base has been seen locked) and the evaluator (fe1b730, STATE
and STATE_SLOT read as zero until the first capture after that lock) were
timed alone with `tb/unit/control/ooc.py` (`synth_ecp5 -nowidelut`, static
placer, router2) on seeds 1 and 2, each against its commit's parent.

## Register block

| | Before (175d462) | After (3d91dde) |
|---|---|---|
| LUT4 / FF | 1,645 / 1,767 | 1,646 / 1,768 |
| `clk_dp` (target 122.9) | 176.7 / 197.2 | 186.2 / 186.4 |
| `clk_ctl` (target 81.9) | 120.0 / 119.2 | 114.7 / 118.3 |
| `clk_tx` (target 163.8) | 486.4 / 568.8 | 509.2 / 630.1 |

## Evaluator

| | Seed 1 | Seed 2 | LUT4 | FF | Loads of `rst_dp` |
|---|---|---|---|---|---|
| 833097a | 130.7 | 138.5 | 6,005 | 13,275 | 359 |
| fe1b730 | 155.5 | 151.6 | 6,001 | 13,277 | 337 |

Figures are in MHz against 122.9 MHz. The worst paths after the change are
`entry` to `g_index[0].z` (6.43 ns, seed 1) and `request` to `shadow_copy`
(6.60 ns, seed 2). The latched slot lost its reset in the change, which
takes 22 flip-flops off the reset net; the rest of the difference between
the two rows is placement. The reset load stays under the 400 flip-flops
the evaluator section allows. The evaluator section's own figures (331
loads, 12,981 flip-flops) come from an older run and were not rerun here.
