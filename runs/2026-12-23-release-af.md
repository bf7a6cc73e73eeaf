# Release run AF of 525736a: timing met, hard reset copies lost in synthesis

`make release` ran from a clean clone of 525736a (RTL of 7672f50) while run
AE shared the machine. It ended with `release: 12 passed, 2 failed`.

| Step | Result |
|---|---|
| Synthesis | pass, 228 s |
| Place and route, seeds 1, 3, 4 | pass, each signed off |
| Place and route, seed 2 | routed, `clk_tx` 121.48 MHz, so nextpnr stopped before the bitstream |
| Short scenarios, 480 / 960 / 1,920 / 3,840 samples | pass |
| `max_delay_full` | pass, 27,874 checks |
| Line coverage | 92.6% (2,569 of 2,775 lines) |
| Gate-level smoke run | pass, 69 checks |
| Four-state run | FAIL, Icarus: `Unknown module type: LUT4` (3 times) |
| Timing sign-off | pass: seed 1 and two others |

The placements and clock figures are those of seeds 1 to 4 of run AC to the
last figure (`clk_sram` 154.75, `clk_dp` 92.54, `clk_tx` 125.99 MHz on seed
1).

## What it showed

The four-state run lowers the RTL with the synthesis script's read lines,
so it met the LUT4 that each hard reset copy instantiates under SYNTHESIS
and had no model for it. With a LUT4 model added, the run still failed
(SRAM and TX pins unknown from 30 us on), and the lowered netlist showed
why: `LUT4 \u_clock_reset.u_hard_dp.gate (` with no parameter. read_slang
drops a parameter override on a cell whose declaration it lacks
(`-Wno-undefined-param-override`), so the synthesized netlist of this run
also held the three copies without INIT, a constant zero. The datapath,
SRAM and TX domains of this netlist took no hard reset. The gate-level
smoke run, in two-state Verilator, passed regardless.

## Fix

5b85a8f declares LUT4 with INIT in `scripts/synth_cells.v`, extends the
netlist check to every LUT4 (it fails on this run's netlist: `LUT4
u_clock_reset.u_hard_sram.gate: no INIT`) and adds a LUT4 model for the
four-state run that resolves an unknown input where the table agrees. This
release's figures are not used.
