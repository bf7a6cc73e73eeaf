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

Figures below come from commit e86e0a3 unless a line names another run. The
CI figures are from `.ci/run` on a clean clone of e86e0a3 (29 of 31 checks
passed there; the two failures, a lint width warning and the planted-fault
check that lint then spoiled, were fixed in later commits, and the final CI
run of this landing is the one that counts). Place-and-route figures are
from run D of `runs/2026-12-21-first-full-size-pnr.md` (tree b58c421).

### Met

- The whole design synthesizes (yosys `synth_ecp5 -nowidelut`, about 6
  minutes) and packs for the LFE5U-85F CABGA756 with the real pin file; every
  port has its pin and I/O standard, checked against the Trellis package
  database and against the pin plan of the interface specification.
- The top-level testbench (Verilator, bit-level LVDS with drifting forwarded
  clocks, time-tag line, register bus, SRAM part models with timing checks,
  ECP5 primitive models with CLKDIVF starting on a random edge) matches the
  bit-exact model frame for frame on both outbound links in all 18 short
  scenarios of `tests/ci_cases.txt`, including delay ramps through whole
  samples both ways, Doppler ramps, coefficient swaps, D = 0, D = 40 slots,
  CRC errors with drift at the limit, twenty TX resets and relocks with the
  slot-boundary frame at the same pin time, link clock loss and rejoin, a
  datapath reset, a time-base realignment and time-tag faults.
- Unit testbenches of the links, crossing cells, beam lane, evaluator, time
  base, register block, SRAM controller and slot queue pass, and each was
  seen to fail on planted faults.
- The model's 134 unit tests, written from the specification, pass.
- Both Murphi models of the slot queue pass `make model` (about 5 minutes);
  each of their six planted faults is caught.
- Every unit times out of context a third faster than its clock except the
  slot queue (`clk_sram` 152 to 174 MHz against 204.8 MHz).
- Planted faults: the table has three rows; F3 (a moved pin) is caught by
  the pin-plan check.

### Open

- Timing is not met at full size. Run D reached `clk_dp` 75.0 to 84.2 MHz
  (92.16 MHz needed) and `clk_sram` 91.5 to 100.2 MHz (153.6 MHz needed);
  `clk_tx` and `clk_rx` pass or miss by a few percent by seed. The causes
  found are the domain resets routed across the die to LSR pins and the beam
  lanes' distributed-RAM delay lines spread over the die. Every run so far
  used `--timing-allow-fail`.
- No release run has been made: `make release` (four seeds without
  allow-fail, full-length simulations, coverage, gate-level smoke test,
  four-state run, bitstream) has not been run, and its coverage step needs a
  coverage option in the testbench runner that does not exist yet.
- The evaluator uses about 10,800 LUTs against the 3,000 estimated, because
  its pages and running terms are flip-flops; EBR use (29) is far below the
  estimate of 120.
- The SRAM write step needs up to 19.5 samples at the fastest read step,
  against the 9 first allocated; the allocation is now 20 and L's margin is
  23 samples.
- The Murphi pipeline model is being brought to the seven-stage queue
  pipeline; until then it checks the six-stage pipeline first specified.
- Hold is not reported by nextpnr-ecp5 for this device and is not checked.
