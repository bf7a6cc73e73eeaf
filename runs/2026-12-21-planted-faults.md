# Planted faults

`scripts/faults.py draw --rtl 2 --flow 1 --seed 20261221` drew the first three
rows of `tests/faults/table.toml`, which was committed (59ad39d) before any
run.

| Row | File | Operator | Fault |
|---|---|---|---|
| F1 | `rtl/frame_store.sv` | `and_to_or` | the header index check passes an index that is not a multiple of 16 |
| F2 | `rtl/queue_manager.sv` | `const_plus_one` | `s1_word` one bit wider |
| F3 | `constraints/narni.lpf` | `site_swap` | `bus_addr[5]` moved from V27 to V28 |

## Run 1: a failing check catches nothing

The first run reported F1 and F2 as caught by lint. Lint was then failing on
the unfaulted tree as well (six warnings of the fatal set), so the catch
meant nothing. F3 was caught by the pin check, because V28 is not a ball of
the CABGA756 package.

Fixes: `faults.py` now runs each catching check once on an unfaulted copy and
counts the fault as caught only when that copy passes. A site swap onto a
free ball of the same bank would have passed every device rule, so the
pin-plan check (`scripts/check_pin_plan.py`) now also compares every LOCATE
and IO_TYPE with the pin plan of the interface specification, which the
board is built from; its tests move a pin and change a standard.

## Run 2: CI fails on an uncaught fault

Tree at 3af946e, with lint clean.

    F1 rtl/frame_store.sv: and_to_or: ... -> NOT CAUGHT
    F2 rtl/queue_manager.sv: const_plus_one: logic [13:0] s1_word; -> caught by make -s lint
    F3 constraints/narni.lpf: site_swap: ... SITE "V28"; -> caught by make -s pins
    faults: 2 passed, 1 failed

`faults.py run` exited 1, so the `faults` check of `scripts/ci.py` fails and
CI with it. F2 is caught by Verilator's width check, which lint treats as
fatal. F1 escaped every unit bench and all 18 scenarios: no test sends a
frame whose CRC is good but whose first sample index is not a multiple of 48.
While the link is locked such a frame is refused anyway by the expected-index
comparison, so only a frame before lock shows the fault.

Fix: a directed case in the link unit benches sends good-CRC frames with
indices of 48k + 8, 48k + 16 and at or above the slot length, before lock and
while locked.

## Run 3: F1 caught

Tree at ca24cbb, after the header-index bench (`tb_rx_index`) was added to
`tb/unit/link/run.sh`.

    F1 rtl/frame_store.sv: and_to_or: ... -> caught by bash tb/unit/link/run.sh
    faults: 1 passed, 0 failed

The bench's log on the faulty copy shows the fault at every stage: a frame of
index 48k + 8 written with data while locked, a frame with a high index bit
written before lock, and no lock loss after four bad-index frames. F2 and F3
were caught in run 2 and their lines have not changed since.
