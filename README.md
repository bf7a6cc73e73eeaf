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

Release run AG (`runs/2026-12-23-release-ag.md`, `make release` from a
clean clone of 5b85a8f, the last commit to change the RTL or the flow)
passes every step that the requirements ask of a release. Its one failed
step is seed 2's place and route, which the timing rule allows, since the
committed seed and two others meet every clock. The margins are thin and
other items are open, as listed below. Figures are from that run unless
another run is named.
CI figures are from `.ci/run` on a clean clone of 86fc575, which took
10 min 30 s on the 15-core machine with nothing else running, left 1.4 GB in
`build/` and closed with `ci: 52 passed, 0 failed`
(`runs/2026-12-23-ci-disk.md`).

### Met

- nextpnr meets every clock, hold included, on the committed seed 1 and on
  seeds 3 and 4, with no allow-fail option, and packs their bitstreams.
  Seed 1 gives `clk_sram` 154.75 MHz against 153.6, `clk_dp` 92.54 MHz
  against 92.16 and `clk_tx` 125.99 MHz against 122.88. Seed 2 misses
  `clk_tx` (121.48 MHz), so nextpnr stops before its bitstream. Every
  crossing is within its bound on all four seeds.
- The whole design synthesizes (yosys `synth_ecp5 -nowidelut`) and packs
  for the LFE5U-85F CABGA756 with the real pin file (CI). Every port has its
  pin and I/O standard, checked against the Trellis package database and
  pin for pin against the pin plan. The netlist check fails on any block
  RAM, PLL, divider, delay or LUT4 cell that lost its parameters.
- The top-level testbench matches the bit-exact model frame for frame on
  both outbound links in all 26 scenarios of `tests/ci_cases.txt` at their
  own slot lengths, times every acquisition of the output against the
  output delay of the latency budget (29.5 link bits, 60,017,903 fs within
  10 ps; 60,017,904 fs measured) and bounds each scenario's X records and
  excused frames from its own events.
- `max_delay_full` (46 slots of 15,360 samples, every beam at 20 ms)
  passes with 27,874 checks.
- Line coverage of `rtl/` over the 480-sample scenarios is 92.6% (2,569 of 2,775 lines) against
  the target of 90%.
- The gate-level smoke run passes on the synthesized netlist (`zero_delay`,
  69 checks, both links matched), and the synthesized queue
  manager runs beside the RTL one on the run-break bench in CI with no
  mismatch.
- The four-state run (Icarus) shows every control output known from 30 to
  60 us after reset.
- A commit made before the time base has locked waits: the first lock's
  realignment cancels it and, after a datapath reset alone, it is decided
  against the reloaded slot (review entry L14, `tb_iface_resets`).
  LOCAL_SLOT, STATE and STATE_SLOT read zero until the lock (L9, L13).
- A beam whose read index stands still on words read before their frames
  were written rejoins at the next boundary (L10, scenario
  `read_index_still`), and lint passes with no waiver (L11).
- Out of context (each with its run record) the beam lane reaches 148.6
  and 158.1 MHz against 122.9 MHz on two seeds, the outbound link 163.8 to
  183.2 MHz on `clk_tx` (163.8) and the inbound link 170.0 to 178.5 MHz on
  `clk_rx` (163.9), the time base 168.9 to 180.4 MHz on `clk_tx`, all with
  their 92.16 MHz sides met, and the register block meets every clock on
  two seeds (`runs/2026-12-23-control-ooc.md`).
- Every external interface has its timing budget in `doc/io_budget.rst`,
  with each assumed figure marked and every margin positive on those
  figures.
- `doc/interface.rst` gives every register with its reset value, side
  effects and reads during each reset, the bus protocol, and 30 cases where
  requests meet, each with its outcome and the bench that checks it.
- `make model`, on models unchanged since 0dac61c: the message model
  (3,093,045 states, 108 s) and the pipeline model (9,617,651 states,
  279 s) find no error, and all 13 planted model faults are caught (slot
  queue section). The queue manager's changes since keep its cycle
  behaviour, so the pipeline model did not change with them; the models
  were not rerun in this release.
- Unit benches of every unit, the benches of the review findings and the
  planted faults pass in CI, and each was seen to fail on its own planted
  fault.

### Open

- The margins of the committed seed are thin: `clk_dp` by 0.4% on
  one inbound frame store path (`read_valid`, 122 loads, to the emitter's
  issue) and `clk_sram` by 0.75%. A time-jump test and a frame
  store room test that lift the TX and datapath clocks were placed in run
  AE (`runs/2026-12-23-run-ae.md`) but not taken, because with their
  placements the SRAM clock was met on four seeds of eight with less margin.
- The slot queue does not meet its 204.8 MHz out-of-context target for
  `clk_sram`: on 1687c36 it reached 198.2, 197.8 and 191.8 MHz on seeds 1
  to 3 (`runs/2026-12-23-queue-ooc.md`). The queue manager of this release
  (window test, clear engine group read, beam number from a pointer copy)
  was not timed out of context; the full device meets 153.6 MHz on every
  seed of release run AG.
- Out of context the evaluator reaches 144.3 and 121.6 MHz against its
  122.9 MHz target on seeds 1 and 2, the second on a 4.15 ns route from the
  decision report's pick (evaluator section); the full device meets
  `clk_dp` on every seed.
- The gate-level smoke run is two-state and passed on a netlist whose hard
  reset copies were constant (review entry T14); the four-state run and the
  netlist check found it. The gate-level netlist is synthesized at
  480-sample slots by `synth_ecp5` alone, without the kept copies and
  `-nowidelut` of the release synthesis.
- A word of the tap window can still read invalid for a few samples after
  its frame is written while an earlier read of it is in flight (beam lane
  section). A frame written at the latest that the budget allows has not
  been run.
- `tb_iface_resets` passes on its committed seed 1, but its step 10 (a
  two-bit change of TT_CONTROL while locked) fails on seeds 2, 4, 6, 7 and
  9, whose CLKDIVF start phase differs; this was seen on the bench before
  and after the commit-decision mend. Its power-up commit runs check the
  cancellation at the lock but not a commit accepted after it.
- The static placer stalled in strict legalisation on two seeds of release
  run S and of run AB; every seed of run AC and release run AG legalised.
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
