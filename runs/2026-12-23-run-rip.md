# Run RIP: router2's timing-driven rip-up on the placements of run Z3

Run RIP routed the netlist of 1687c36 again on seeds 1 to 4 with the
committed floorplan and `--tmg-ripup` added to the router2 command line,
`--timing-allow-fail` as in `make explore`. The static placer is
deterministic for a seed and netlist, so the placements are those of run
Z3 (the placer's last line on seed 1 reads `timing cost = 2479, wirelen =
376841` in both runs) and only the routing differs. A second trial with
`--parallel-refine` gave the same placement figures as the plain run and was
stopped.

| Clock | Target | Z3 seed 1 | RIP 1 | Z3 seed 2 | RIP 2 | Z3 seed 3 | RIP 3 | Z3 seed 4 | RIP 4 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_sram` | 153.6 | 124.4 | 152.63 | 124.3 | 154.08 | 148.7 | 153.23 | 123.5 | 152.09 |
| `clk_dp` | 92.16 | 106.2 | 103.23 | 98.7 | 97.29 | 95.6 | 104.55 | 105.1 | 104.59 |
| `clk_tx` | 122.88 | 123.7 | 125.53 | 134.6 | 138.20 | 151.3 | 137.55 | 140.3 | 140.57 |
| `clk_ctl` | 61.44 | 103.4 | 92.91 | 96.8 | 105.67 | 103.6 | 115.35 | 100.6 | 98.98 |

Z3's worst path on seed 1 had a 5.03 ns route between tiles four apart, from
(66, 93) to (65, 89), in bank B's manager, a congestion detour rather than
distance. With the rip-up the worst SRAM-clock paths on seeds 1, 3 and 4 are
6.55 to 6.57 ns of four to six LUT levels, ending at the window test after
the S1 subtraction (`s2_distance` to `s3_w_window`), the read pointer's
binary copy (a request head's arrival to `next_beam`) and the clear engine's
decision (`clear_group` to the enable of `clear_high`).

The SRAM reset crossing still fails on seeds 3 and 4 (7.16 and 7.60 ns
against 6.51 ns). On seed 4 the reset OR and both synchronizer stages sit
together at (58, 50), and the time goes into the shared hard reset net,
whose OR sits at (122, 54) beside the reset pin and reaches the centre
through a 5.2 ns route.

## Fix

`--tmg-ripup` joins `scripts/pnr.sh` (bbbf67a). The three paths above were
shortened in the RTL (bbbf67a, 7672f50), and the SRAM, datapath and TX
resets take their own copy of the hard reset OR (7672f50).
