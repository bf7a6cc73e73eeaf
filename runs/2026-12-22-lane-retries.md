# Retries of invalid tap words

A beam whose read index stood still rejoined a slot late. The lane kept one
verdict for each tap word, from the response to its only request, and asked
for a word again only when n_int entered a new word. A word read before its
frame was written therefore stayed invalid for as long as n_int held it in
the window. With a delay rate near one sample a sample that is a whole slot,
so the output slot boundary after the frame was written still found the word
invalid and the beam stayed muted for one more slot. A request that the port
refused, or that the lane could not send, left its word absent in the same
way.

The lane now reads such a word again (a retry) in a request slot that no new
or start word needs, newest word first and never while a read of the word is
outstanding. A retry leaves the entry's last verdict in place until its own
response, and an entry waits from its request until the response, or only
until the next cycle when the port does not take the request. A retry, and a
new word held back by one, marks its slot. A retry goes out only when at most
one of the two slots before it carried a request, and a new word waits one
slot when both did and one of them is marked. Outside a start window a lane
therefore still makes at most two requests in three samples, the load that
the slot queue's bounds take. A start clears the marks. The lane's latency,
63 cycles from `ev_valid` to `out_valid`, is unchanged.

## Timing

The lane was placed and routed out of context with `tb/unit/beam/ooc_timing.sh`
(yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--placer static --router
router2`, `clk_dp` at 122.9 MHz), two seeds side by side. The "before" tree
is 175d462.

| Tree | Seed 1 (MHz) | Seed 2 (MHz) | Worst path |
|---|---|---|---|
| 175d462, no retries | 161.68 | 157.21 | seed 1 `check` to `taps_ok`, 6.19 ns; seed 2 `in_read` to `step_ok`, 6.36 ns |
| retry chosen in phase 0 from the flags | 115.22 | 128.95 | seed 1 `next_word` through the flag multiplexers to `retry_ready`, 8.68 ns (6.56 routing) |
| flags read in phase 2 | 121.34 | 121.57 | `phase` and `pending` to `entry_count`, 8.24 ns (6.77 routing) |
| slot entry settled in phase 0 | 120.98 | 118.20 | seed 1 `step_ok` to `next_slot`, seed 2 `read_word` through `pending_next` to the entry select, 8.46 ns |
| one-hot entry kept with `next_word` | 156.52 | 118.51 | seed 2 `phase` to `entry_waiting`, 8.44 ns, one hop of 3.81 ns |
| registered slot strobes, wait cleared when not taken | 148.61 | 158.08 | seed 1 `retry_now` to `request_tag`, 6.73 ns (5.43 routing); seed 2 `read_word` to `next_slot`, 6.33 ns |

The first version decided the retry in phase 0 through three 16-way
multiplexers of the entry flags behind a subtraction from `next_word`, and
seed 1 missed the target by 1.0 ns. Reading the three candidates' flags in
phase 2 moved the failure to the request slot, whose strobes and entry
decode lay between the stream decision and every entry's count. The last
version registers the slot strobes so that each is high in phase 1 only,
keeps the one-hot entry of the next word beside `next_word`, registers the
retry's word, entry and one-hot entry in phase 0, and sets an entry waiting
at its request and clears it in the next cycle when the port did not take
the request, which takes the outstanding count off the flag's input.

Resources of the lane, from the synthesis of each tree:

| Resource | 175d462 | With retries |
|---|---|---|
| LUT4, two for each CCU2C | 2,134 (1,238 LUT4, 448 CCU2C) | 2,439 (1,505 LUT4, 467 CCU2C) |
| Flip-flops | 2,692 | 2,792 |
| Distributed RAM, 16 x 4 | 40 | 40 |
| DP16KD | 1 | 1 |
| MULT18X18D | 10 | 10 |

## Checks

The beam unit benches (`tb/unit/beam/run.py`, all seven) pass:

```
lane lane: 7200 samples (3605 muted), 1777 requests (5 retries, 1 held), 2 refused, 35 late, 0 over the limit, 0 mismatches
lane lane_full: 230400 samples (112969 muted), 57013 requests (8 retries, 0 held), 1 refused, 34 late, 0 over the limit, 0 mismatches
lane invalid: 7200 samples (7200 muted), 2105 requests (333 retries, 9 held), 2 refused, 35 late, 0 over the limit, 0 mismatches
7 passed, 0 failed
```

The lane scenario now holds one word that reads invalid until ten samples
into a stretch of step 0 that spans an output slot boundary, and the beam
must run from that boundary. The lane of 175d462 fails that scenario with
2,007 mismatches. The `invalid` test answers every word invalid, so the lane
retries wherever its limit allows, and fails on three requests in three
slots that include a retry or a held word. With the limit removed from a copy
of the lane and of the reference it failed with 19 such windows, and with
the limit removed from the lane only it failed on 1,692 mismatches.

The top-level testbench passes every scenario of `tests/ci_cases.txt` at its
own slot length (`scripts/run_tb.py`): 21 of 21 at 480 samples, 2 of 2 at
3,840, 1 of 1 at 960 and 1 of 1 at 1,920. The runs measure the output delay
at 60017904 fs against the expected 60017903 fs, and at up to 60017905 fs
after the TX resets of `tx_resets`. `make lint` reports the same 91 warnings
as 175d462.

Not run here: seeds 3 and 4 of the lane, a full-size place and route with
the retries, the gate-level and four-state runs, and a top-level scenario
with a delay rate near one sample a sample.
