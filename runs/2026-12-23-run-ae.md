# Run AE: the outbound time-jump test and the frame store's room test

Run AE placed and routed the tree of 7672f50 with two more RTL changes,
never committed to main, on seeds 1 to 8 (`make explore`): the outbound
link chose its expected next time a cycle ahead, so its time-jump test was
a plain 38-bit compare, and the inbound frame store's room test kept a count
and a read flag of its own. The machine also ran release AF and two
out-of-context runs.

| Seed | `clk_sram` | `clk_dp` | `clk_tx` | `clk_rx[0]` | `clk_rx[1]` | `clk_ctl` |
|---|---|---|---|---|---|---|
| Target | 153.6 | 92.16 | 122.88 | 122.905 | 122.905 | 61.44 |
| 1 | 154.32 | 100.27 | 153.63 | 164.02 | 145.16 | 109.49 |
| 2 | 153.19 | 97.14 | 161.13 | 169.03 | 148.61 | 94.61 |
| 3 | 157.43 | 103.24 | 146.43 | 173.67 | 160.44 | 103.20 |
| 4 | 156.27 | 96.81 | 134.92 | 185.36 | 150.92 | 103.00 |
| 5 | 153.44 | 101.19 | 142.17 | 156.35 | 157.95 | 104.64 |
| 6 | 153.40 | 103.67 | 145.69 | 156.69 | 165.23 | 101.38 |
| 7 | 145.18 | 107.22 | 153.23 | 176.15 | 162.39 | 94.16 |
| 8 | 154.11 | 103.11 | 163.03 | 169.89 | 144.78 | 101.01 |

The two changes lifted the TX clock from 121.5 to 132.2 MHz in run AC to
134.9 to 163.0 MHz, and the datapath clock from 91.7 to 111.6 MHz to 96.8
to 107.2 MHz. With the new placements the SRAM clock is met on seeds 1, 3, 4
and 8 (154.1 to 157.4 MHz), missed by 0.17 to 0.42 MHz on seeds 2, 5 and 6,
and by 8.4 MHz on seed 7, so four seeds meet every clock, as in run AC, with
less margin on the SRAM clock of seed 1 (154.32 against 154.75 MHz). The
changes were not taken into the release, whose netlist keeps run AC's
placements, and remain the next step for the TX and datapath margins.
