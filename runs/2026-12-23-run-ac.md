# Run AC: hard reset copies, fixed reset slices, no binary read pointer

Run AC placed and routed 7672f50 with `make explore` (static placer,
router2 with rip-up, `--timing-allow-fail`) on seeds 1 to 8. Against run
AB it adds a kept copy of the hard reset OR for the datapath, SRAM and TX
resets, fixes each central reset driver with its first synchronizer stage
to one slice, and encodes the queue manager's read beam from a pointer
copy after its register. Every seed legalised.

| Seed | `clk_sram` | `clk_dp` | `clk_tx` | `clk_rx[0]` | `clk_rx[1]` | `clk_ctl` | Sign-off failures |
|---|---|---|---|---|---|---|---|
| Target | 153.6 | 92.16 | 122.88 | 122.905 | 122.905 | 61.44 | |
| 1 | 154.75 | 92.54 | 125.99 | 163.43 | 168.15 | 110.25 | none |
| 2 | 153.94 | 111.63 | 121.48 | 187.79 | 157.85 | 107.37 | `clk_tx` |
| 3 | 157.85 | 101.29 | 123.21 | 179.37 | 170.91 | 106.95 | none |
| 4 | 158.10 | 104.67 | 126.68 | 132.45 | 142.15 | 99.10 | none |
| 5 | 156.96 | 104.67 | 121.64 | 137.38 | 138.31 | 79.54 | `clk_tx` |
| 6 | 161.42 | 96.97 | 129.33 | 174.00 | 172.27 | 101.69 | none |
| 7 | 153.70 | 105.79 | 122.37 | 187.02 | 143.84 | 110.10 | `clk_tx` |
| 8 | 154.58 | 91.66 | 132.21 | 174.95 | 139.78 | 102.93 | `clk_dp` |

"None" counts the failures other than the allow-fail markers that every
explore run carries: seeds 1, 3, 4 and 6 meet every clock, hold and every
crossing bound. The SRAM clock is met on all eight seeds.

The TX misses are one path on each seed, from the registered time-base
input to an outbound link's time-jump register, eight LUT levels (seed 2:
`g_tx[1].u_tx_link.coming_index` to `g_tx[0].u_tx_link.time_jump`, 8.23 ns
against 8.14 ns). Both links take the same registered time, which synthesis
merged into one set. The datapath miss of seed 8, and the 92.54 MHz of seed
1, are one path in the inbound link's frame store, from `read_valid`, which
writes all 113 bits of the output queue (122 loads), through a LUT of the
queue count 25 rows away and back, to the emitter's issue:

```
routing 3.15 (22,44) -> (22,69) fo=122 g_rx[1].u_rx_link.store.queue_push
routing 1.70 (22,69) -> (22,44)
routing 1.29 (22,44) -> (26,44) fo=125 g_rx[1].u_rx_link.store.emit_issue
```

The placement picture is seed 1's.
