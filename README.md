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

Work in progress. The status below is updated with each landing.
