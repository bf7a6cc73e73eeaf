# First full-size place and route

The whole design (eight beams, both inbound and outbound links, both 72-bit
SRAM banks) was synthesized with `synth_ecp5` and placed and routed on the
LFE5U-85F, speed grade 8, CABGA756 with the real pin file. Every run here used
`--timing-allow-fail` so that a routed result could be read, and none of them
meets timing. Each synthesis read the working tree at the commit named, which
then also held edits that other units had not yet committed.

In runs C and D the slot queue's twelve directly instantiated DP16KD blocks
reached the netlist without their parameters (x18, no output register, GSR
on), because the synthesis read declared DP16KD without a parameter list and
dropped the overrides silently. The gate-level smoke run found it afterwards.
Those twelve blocks therefore did not implement the RTL, and the queue's
paths through them were timed with the slower unregistered output. The read
now keeps the parameters, and CI checks the netlist for cells without them.

## Runs

| Run | Tree | Synthesis | Router | Seeds | Result |
|---|---|---|---|---|---|
| A | c109579 | wide LUTs | router1 | 1 | stopped after 97 min with 252,000 of 260,000 arcs unrouted |
| B | c109579 | wide LUTs | router2 | 1 | routed in 1,642 s |
| C | c4772a4 | `-nowidelut` | router2 | 1, 2 | routed, about 20 min each |
| D | b58c421 | `-nowidelut`, synchronizers kept | router2 | 1, 2, 3 | routed, about 20 min each |

Run A's router made no progress after its first hour (the remaining arc count
stayed at about 250,000 from iteration 38,000 to 81,000), so the flow now names
router2. Runs C and D use `-nowidelut`, which removes the PFUMX and L6MUX
cells that tie LUT pairs together.

## Achieved frequency (MHz)

| Clock | Target | B s1 | C s1 | C s2 | D s1 | D s2 | D s3 |
|---|---|---|---|---|---|---|---|
| `clk_dp` | 92.16 | 65.3 | 79.2 | 78.6 | 84.2 | 75.0 | 79.9 |
| `clk_sram` | 153.6 | 67.6 | 90.3 | 91.9 | 91.5 | 99.5 | 100.2 |
| `clk_tx` | 122.88 | 118.5 | 114.0 | 114.7 | 139.1 | 119.4 | 129.2 |
| `clk_rx[0]` | 122.88 | 129.3 | 139.3 | 147.2 | 115.7 | 166.3 | 128.4 |
| `clk_rx[1]` | 122.88 | 118.6 | 120.4 | 146.8 | 132.2 | 150.5 | 149.1 |
| `clk_ctl` | 61.44 | 101.2 | 117.2 | 99.4 | 101.8 | 103.9 | 114.0 |

Hold is not reported by nextpnr-ecp5 for this device, so no hold figure is
given. The clock crossings are reported by nextpnr as cross-domain paths and
are not judged here.

## Resources (run D, after packing)

| Resource | Used | Device | Requirement estimate |
|---|---|---|---|
| LUT4 and carry halves (TRELLIS_COMB) | 50,707 | 83,640 | 51,000 |
| Flip-flops | 50,291 | 83,640 | |
| LUT RAM write ports (TRELLIS_RAMW) | 818 | 10,455 | |
| EBR (DP16KD) | 29 | 208 | 120 |
| Multipliers (MULT18X18D) | 83 | 156 | 104 |
| Global clock buffers (DCCA) | 9 | 56 | |
| PLL | 2 | 4 | 2 |
| ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 5, 3, 1 | 10, 4, 2 | 6, 3, 1 |

EBR is far below the estimate because the evaluator keeps its pages in
flip-flops (a boundary loads 1,024 bits a cycle), the queue's bitmaps take
four blocks, and the frame stores two each. The evaluator alone is about
9,900 LUTs against 3,000 estimated.

## Worst paths and causes

- `clk_sram`, run B: the write backlog and the queue manager's scheduler
  (the queue was then a six-stage pipeline). Since then rebuilt as seven
  stages, 152 to 174 MHz out of context.
- `clk_sram`, run C: 9.36 ns of routing on one reset synchronizer output.
  Yosys had merged the identical reset synchronizers of every queue crossing
  into one flip-flop, which then drove the crossings of both banks across the
  die. Fixed for run D: the synchronizer registers are kept apart by the
  synthesis script.
- `clk_sram`, run D: the domain reset `rst_sram` itself, one flip-flop in the
  clock and reset unit, reaches LSR pins and synchronizer inputs across the
  die with 5 to 9 ns of routing. Open.
- `clk_dp`, run C: the eight lanes' late-read pulses were summed across the
  die in one cycle into the register block's counter. Fixed for run D: the
  pulses are registered first.
- `clk_dp`, run D: inside each beam lane the distributed-RAM delay line is
  spread over the die, with 2 to 4 ns on each of four hops between
  `line_write`, the RAM and `first_address`. Open.
- `clk_tx` and `clk_rx`: routing on the CRC and frame-detection paths of
  the links, and the time base's first-one search, which pass or miss by a
  few percent depending on the seed.

## Placement

`2026-12-21-first-full-size-pnr.png`: run D, seed 1, one tile four pixels,
drawn by `scripts/placement_png.py` from a second run of the same seed with
`--write`, which gave the same six figures.
Red is the slot queue, blue the beam lanes, orange the evaluator, green the
inbound links, purple the outbound links, cyan the time base, grey the
register block, black the clock and reset unit, and beige anything else.

The picture shows what the worst paths say: the evaluator fills the middle of
the die, so the beam lanes wrap around it and each lane's cells are spread
over a wide band, and the slot queue is split between the top and bottom
edges with its manager logic far from either bank's pins.
