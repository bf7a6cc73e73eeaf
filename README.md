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
- `doc/interface.rst`: ports, pins, register map and bus timing.
- `doc/io_budget.rst`: external timing of the SRAM and the epoch marker.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `runs/`: records of the runs that decided something.

## Build and test

The tools are yosys with read_slang, nextpnr-ecp5 and ecppack with the Trellis
database, Verilator 5, Icarus Verilog, Python 3 with numpy, and rumur for the
protocol models. `build/` holds every output and is never committed.

The test command, which CI runs:

    make ci

It runs the pin-plan check, Verilator lint, the model's unit tests, the
top-level testbench on the short-slot scenarios listed in
`tests/ci_cases.txt`, synthesis of the whole design, packing for the
LFE5U-85F with the real pin file, and the planted faults of
`tests/faults/table.toml`. Its last line counts the checks.

Other targets:

| Target | What it does |
|---|---|
| `make model` | runs the Murphi models of the slot queue |
| `make sim` | the short testbench scenarios only |
| `make synth`, `make pack` | synthesis, packing |
| `make pnr SEED=n` | place and route on one seed |
| `make release` | every full-size run: place and route on four seeds, full-length simulations, coverage, gate-level smoke test, four-state run, bitstream |

A stage reruns when the content of its inputs changes, not their dates.

## Status

CI figures are from `.ci/run` on a clean clone of commit ba429f8, which took
12 min 37 s on the 15-core machine and closed with `ci: 33 passed, 0 failed`
(pins, lint, model tests, check-script tests, documents, six unit benches, 18
short scenarios, synthesis, the netlist check, packing and the planted
faults). Place-and-route figures are from
the runs in `runs/`, each named with its tree; none of them meets timing.

### Met

- The whole design synthesizes (yosys `synth_ecp5 -nowidelut`, about 6
  minutes) and packs for the LFE5U-85F CABGA756 with the real pin file. Every
  port has its pin and I/O standard, checked against the Trellis package
  database and pin for pin against the pin plan of the interface
  specification. The synthesized netlist is checked for cells that lost their
  parameters.
- The top-level testbench (Verilator, bit-level LVDS with drifting forwarded
  clocks, time-tag line, register bus, SRAM part models with timing checks,
  ECP5 primitive models with CLKDIVF starting on a random edge) matches the
  bit-exact model frame for frame on both outbound links in all 18 short
  scenarios of `tests/ci_cases.txt`: delay ramps through whole samples both
  ways, Doppler ramps, coefficient swaps, D = 0, D = 40 slots, a delay
  leaving its range, CRC errors with drift at 200 ppm either way, ten TX
  resets and ten main PLL relocks with every slot-boundary frame at the same
  pin time on both links, link clock loss and rejoin, an outage longer than
  the ring, a datapath reset, a realignment and time-tag faults.
- Unit testbenches of the crossing cells, links, beam lane, evaluator, time
  base, register block, SRAM controller and slot queue pass, and each was
  seen to fail on planted faults.
- The model's 134 unit tests, written from the specification, pass.
- `make model`: the message model (3.09 million states, 61 s) and the
  seven-stage pipeline model (6.37 million states, 128 s) find no error, and
  all nine planted model faults are caught (slot queue section).
- Line coverage of `rtl/` by five short scenarios: 90.7% (2,113 of 2,329
  lines), measured at a56c72a on a tree with uncommitted lane edits; CI does
  not run it, `make release` does.
- Planted faults F1 to F3 are each caught (`runs/2026-12-21-planted-faults.md`).
- Out of context, every unit is a third faster than its clock except the
  slot queue.

### Open

- Timing is not met at full size. The best figure of each failing clock over
  the runs so far: 92.16 MHz datapath 84.2 MHz (run D seed 1), 153.6 MHz SRAM
  125.0 MHz (run E seed 2), 122.88 MHz TX 139.1 MHz in run D seed 1 but
  106.7 to 124.5 MHz in runs E and F. The worst paths are routing across the
  die: reset fan-out into the queue's crossings, bank B's data release, wide
  FIFO head enables, the evaluator's read-index pipeline and the outbound
  CRC (`runs/2026-12-21-timing-pass-1.md`). Every run used
  `--timing-allow-fail`. Runs D to F were synthesized before the DP16KD
  parameter fix, so their queue block RAMs ran at default settings.
- The slot queue times 152 to 174 MHz out of context against 204.8 MHz.
- No release run has been made (`make release`: four seeds without
  allow-fail, full-length `max_delay_full` in Verilator, coverage, gate-level
  smoke test, four-state run, bitstream). The gate-level smoke test passed
  only on a netlist with the DP16KD parameters restored by hand, before the
  synthesis fix; it has not been rerun since.
- Review findings of the changed specification (`doc/design_review.rst`):
  C1 (the SRAM bank starves writes when four beams step fast on different
  samples) and C2 (a read request can be lost as an SRAM reset ends) are major
  and open; C6 to C10, C12 and C13 are minor and open; the R6 run with L
  below its bound has not been made.
- The evaluator uses about 10,800 LUTs against the 3,000 estimated, because
  its pages and running terms are flip-flops; EBR use (29) is far below the
  estimate of 120.
- The SRAM write step needs up to 19.5 samples at the fastest read step in
  the queue's unit bench, against the 9 first allocated; the allocation is now
  20 and L's margin 23 samples. Finding C1 shows worse cases.
- The SRAM clock phase is set in two places (the SRAM I/O cell and the clock
  unit) that must be kept equal by hand.
- Hold is not reported by nextpnr-ecp5 for this device and is not checked.
