# narni-ntn

SystemVerilog image of an eight-beam Doppler and delay pre-compensator for a
transparent-satellite gateway, on a Lattice LFE5U-85F, speed grade 8, CABGA756.

The image takes eight downlink beams of 30.72 Msps from the baseband unit over
two source-synchronous LVDS links, queues each beam in external synchronous
SRAM against its own feeder delay, trims the fraction of a sample with a
Farrow resampler, removes the predicted Doppler with an NCO, and sends the
beams on over two outbound links with every output slot boundary on the same
sample. The delay and Doppler tracks are per-beam polynomials that the gateway
controller loads over a register bus once per slot. The slot epoch arrives on
a pulse-plus-time-tag line.

## Documents

- `doc/specification.rst`: units, rates, link format, arithmetic, latency budget.
- `doc/interface.rst`: ports, pins, register map, bus protocol and the
  outcome wherever requests meet.
- `doc/io_budget.rst`: timing budgets of every external interface.
- `doc/floorplan.rst`: the place-and-route regions and their reasons.
- `doc/design_review.rst`: faults found in the plan and the design, their
  fixes and tests.
- `runs/`: records of the runs that decided something.

## Build and test

The tools are yosys with read_slang, nextpnr-ecp5 and ecppack with the Trellis
database, Verilator 5, Icarus Verilog, Python 3 with numpy, and rumur for the
protocol models. `build/` holds every output and is never committed.

The test command, which CI runs:

    make ci

It runs the pin-plan check, Verilator lint, the model's unit tests, the
tests of the check scripts, the unit benches and the benches of the review
findings, the latency-bound run, the top-level testbench on the scenarios
listed in `tests/ci_cases.txt` (480-sample slots unless a scenario sets its
own length), synthesis of the whole design, packing for the LFE5U-85F with
the real pin file, and the planted faults of `tests/faults/table.toml`. Its
last line counts the checks.

Other targets:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi models of the slot queue |
| `make sim` | the CI scenarios only, each at its own slot length |
| `make synth`, `make pack` | synthesis, packing |
| `make pnr SEED=n` | place and route on one seed |
| `make explore NAME=x SEEDS="1 2"` | place and route with `--timing-allow-fail` on several seeds side by side, with each clock, the sign-off failures, the worst paths and a placement picture; never a sign-off |
| `make release` | every full-size run: place and route on four seeds with the timing sign-off check, full-length simulation, coverage, gate-level smoke test, four-state run, bitstream |

A stage reruns when the content of its inputs changes, not their dates.

## Status

Release 1.0 is not reached: the SRAM clock is not met. Figures below are
from release run AA (`runs/2026-12-23-release-aa.md`, `make release` from a
clean clone of 1687c36, the last commit to change the RTL) unless another
run is named. CI figures are from `.ci/run` on a clean clone of c8d94ba,
which took 10 min 27 s on the 15-core machine with nothing else running and
closed with `ci: 52 passed, 0 failed`.

### Met

- The whole design synthesizes (yosys `synth_ecp5 -nowidelut`) and packs
  for the LFE5U-85F CABGA756 with the real pin file (CI). Every port has its
  pin and I/O standard, checked against the Trellis package database and
  pin for pin against the pin plan. The netlist is checked for cells that
  lost their parameters.
- The top-level testbench matches the bit-exact model frame for frame on
  both outbound links in all 26 scenarios of `tests/ci_cases.txt` at their
  own slot lengths, times every acquisition of the output against the
  output delay of the latency budget (29.5 link bits, 60,017,903 fs within
  10 ps; 60,017,904 fs measured) and bounds each scenario's X records and
  excused frames from its own events (release run AA).
- `max_delay_full` (46 slots of 15,360 samples, every beam at 20 ms)
  passes with 27,874 checks (release run AA).
- Line coverage of `rtl/` over the 480-sample scenarios is 92.6% (2,567 of
  2,773 lines) against the target of 90% (release run AA).
- The gate-level smoke run passes on the synthesized netlist (`zero_delay`,
  69 checks, both links matched), now that the queue manager's read pointer
  no longer indexes with a signed cast that synthesis read as out of range
  (review entry T11). The synthesized queue manager runs beside the RTL one
  on the run-break bench in CI with no mismatch.
- The four-state run (Icarus) shows every control output known from 30 to
  60 us after reset (release run AA).
- Hold is met on every clock of all four seeds of release run AA, and the
  inputs and allow-fail rules of the sign-off pass on all four. Every clock
  but the SRAM clock is met on all four seeds, and every crossing is within
  its bound on seeds 2 and 3.
- LOCAL_SLOT, STATE and STATE_SLOT read zero after power-up until the time
  base has locked (review entries L9 and L13), a beam whose read index
  stands still on words read before their frames were written rejoins at
  the next boundary (L10, scenario `read_index_still`), and lint passes
  with no waiver; a waiver now names one line (L11).
- The documents give the marker's bit pairs as the IDDRX2F model has them
  (x + offset odd for the earlier sample, L12), the Farrow coefficients,
  the SRAM word layout and the other rules that were left open.
- Out of context (each with its run record) the beam lane reaches 148.6
  and 158.1 MHz against 122.9 MHz on two seeds with the tap-word retries,
  the outbound link 163.8 to 183.2 MHz on `clk_tx` (163.8) and the inbound
  link 170.0 to 178.5 MHz on `clk_rx` (163.9, a third above 122.88 MHz +
  200 ppm), the time base 168.9 to 180.4 MHz on `clk_tx`, all with their
  92.16 MHz sides met; the evaluator reaches 155.5 and 151.6 MHz and the
  register block meets every clock on two seeds
  (`runs/2026-12-23-control-ooc.md`).
- Every external interface has its timing budget in `doc/io_budget.rst`,
  with each assumed figure marked and every margin positive on those
  figures.
- `doc/interface.rst` gives every register with its reset value, side
  effects and reads during each reset, the bus protocol, and 30 cases where
  requests meet, each with its outcome and the bench that checks it.
- `make model`, on models unchanged since 0dac61c: the message model
  (3,093,045 states, 108 s) and the pipeline model (9,617,651 states,
  279 s) find no error, and all 13 planted model faults are caught (slot
  queue section). The clear-engine changes since keep the engine's cycle
  behaviour, so the pipeline model did not change with them.
- Unit benches of every unit, the benches of the review findings and the
  planted faults pass in CI, and each was seen to fail on its own planted
  fault.

### Open

- The SRAM clock (153.6 MHz) is missed on every seed: 124.42, 124.25,
  148.65 and 123.50 MHz on seeds 1 to 4 of release run AA, and at best
  148.7 MHz over ten seeds of run Z3 (`runs/2026-12-23-run-z3.md`) and
  153.21 MHz over eight of run Z2 (567e716). Seeds 1 and 4 also fail the
  SRAM reset crossing by 0.23 and 1.09 ns. Since the mended read pointer and
  the lane retries, each seed misses on another 4 to 5 ns route inside a
  queue manager's region (S1 field selects, request heads, clear engine
  group read). Three attempts at the slot queue's own timing (the crossing
  staging, the per-bank reset copies, the restructured look-up), the
  clear-engine and FIFO-head changes of runs W to Z3 and a region for bank
  B's request heads (run FP1, not kept) have not closed it. The worst paths
  are mostly routing (6 to 7 ns of routing against about 1 ns of logic in
  run FP1).
  The next steps are a capture stage between S0 and S1, which adds a cycle
  and a stage of the pipeline model, and smaller manager regions placed from
  the block RAM sites. No bitstream of a routed seed is packed, because
  nextpnr stops on the missed clock without the allow-fail option.
- Out of context the slot queue reaches 191.8 to 198.2 MHz against
  204.8 MHz on three seeds (`runs/2026-12-23-queue-ooc.md`, with the pins
  on their sites and the block RAM sites free), so the unit alone has 25%
  in hand at 153.6 MHz that the full device does not keep.
- A word of the tap window can still read invalid for a few samples after
  its frame is written while an earlier read of it is in flight (beam lane
  section). The model's tap rule and the lane agree on every CI scenario,
  but a frame written at the latest that the budget allows has not been
  run.
- The gate-level netlist is synthesized at 480-sample slots by `synth_ecp5`
  alone, without the kept copies and `-nowidelut` of the release synthesis.
- The evaluator decides commits against the datapath copy's slot count
  also before that copy has been loaded after a datapath reset, so a commit
  made before STATUS[4] is set can be accepted or refused against a count
  that the lock then replaces. This was found by reading the RTL; no bench
  commits before the lock.
- The static placer stalled in strict legalisation on two seeds of release
  run S; every seed of runs W to Z3 and release run AA legalised.
- The outbound link meets 163.8 MHz out of context on one seed by
  0.03 MHz, and the pipeline model runs in 279 to 293 s against its 300 s
  limit on a loaded machine.
- The evaluator uses about 8,600 LUT4 and carry cells against the 3,000
  LUTs estimated, and a second track built like the first for the
  satellite switchover would exceed a tenth of the design (review entry
  L4, evaluator section).
- After a control reset LOCAL_SLOT reads 0 for up to one slot while the
  time base is locked (L5), and the marker budget needs the board to hold
  the marker edge within 0.50 ns of a sample instant (T9).
