# Slot queue staging out of context

The slot queue's own out-of-context runs (`tb/unit/queue/timing.sh`) are
always limited by a path inside the queue manager, which says nothing about
the crossings, backlogs and controllers around it.
`tb/unit/queue/staging_timing.sh` therefore builds `slot_queue` with a register shell
(`tb/unit/queue/queue_manager_shell.sv`) in place of `queue_manager.sv`.
Every manager input ends in a kept flip-flop and every output starts at one,
so the paths reported are those of `cdc.sv`, `queue_fifo.sv`,
`queue_skid.sv`, `sram_ctrl.sv`, `sram_io.sv` and `slot_queue.sv`. The flow
is yosys `read_slang` and `synth_ecp5 -nowidelut` with every synchronizer
flip-flop kept, then nextpnr-ecp5 0.11 `--out-of-context --placer static
--router router2 --threads 2`, SRAM pins on their sites, `clk_sram` at
204.8 MHz and `clk_dp` at 122.9 MHz. With `manager` in place of `shell` the
same script times the whole unit.

## Causes and fixes

Each step below removed the worst `clk_sram` path of the step before, on
seed 1. The working tree at the start was bea7aad with uncommitted edits of
the crossings' resets and the read port. The intermediate runs used a first
shell that folded its inputs with XOR gates, and once those gates became the
worst path the shell was changed to the one committed, whose flip-flops take
each input bit alone.

- bea7aad: bank A's tristate release register at (60,2) drove the DQ[35]
  release in one 6.27 ns hop. Each byte lane now has its own release chain
  (d122540).
- Working tree at the start: the request crossing's `load` (five-bit Gray
  comparison, four LUT levels) enabled the whole head register, 6.01 ns with
  4.90 ns of routing. The slot queue's crossings now register their empty
  test, against the pointer that the load leaves.
- The token backlog's fetch waited for a ten-bit pointer comparison,
  5.45 ns. The store's empty flag is now a register, with the one-word
  comparison beside it.
- The response crossing's write enable waited for its full test, 5.38 ns.
  The full test is registered like the empty test.
- The data backlog's head enable, one LUT, fanned out to 72 flip-flops,
  5.35 ns with a 4.02 ns route. The enables are decoded a cycle early into
  registers, one set for each 36-bit slice.
- `cmd_valid` enabled all 93 issue registers of bank B in one 5.38 ns
  route. The address and data now load every cycle.
- With the real manager, its pops reached the backlog and head counts
  through an adder and a comparison. The pop now only selects between counts
  worked out without it.
- The next Gray pointers came from a carry chain whose hops between slices
  took most of 4.6 to 5.4 ns, and the backlog's fill test from a subtraction
  and a comparison on carry chains. The increment is now written as gates,
  and the fill test is two equality comparisons against sums registered with
  the read pointer's copy.

Every crossing of the slot queue now sees the other side one cycle later.
In `tb_slot_queue` the mean write latency went from 2.88 to 3.08 samples and
the worst from 2.91 to 3.11 (one working tree and one bench, with the
registered tests turned off and on), inside the 20-sample allocation. The
backlog, skid and pointer-increment changes are cycle for cycle the same as
before.

## Results (MHz)

| Tree | Design | Seed | `clk_sram` | `clk_dp` | Worst `clk_sram` path |
|---|---|---|---|---|---|
| bea7aad | shell | 1 | 147.9 | 171.8 | bank A release to DQ[35], 6.76 ns |
| bea7aad | shell | 2 | 131.6 | 177.2 | bank A release to DQ[37], 7.60 ns |
| bea7aad | shell | 3 | 152.7 | 178.1 | bank A release to DQ[35], 6.55 ns |
| this record | shell | 1 | 195.2 | 189.8 | data crossing's `load` to its 72 head enables, 5.12 ns (4.37 routing) |
| this record | shell | 2 | 215.9 | 218.6 | response crossing's space test to its RAM write enable, 4.63 ns |
| this record | shell | 3 | 211.6 | 197.2 | response crossing's space test, 4.72 ns |
| bea7aad with the edits at the start | manager | 1 | 163.3 | 142.1 | manager, clear engine's place enable, 6.12 ns |
| this record | manager | 1 | 145.7 | 175.3 | manager, `next_beam` to the read pick's enables, 6.86 ns |

Between steps the shell figures on seed 1 went 166.3, 183.6 and 185.8 MHz.
The next three runs (187.0, 173.2 and 215.8 MHz) used a shell whose kept
arrays synthesis dropped, which left the request and slot fields of the
token path out, so they are not comparable. With the committed shell seed 1
gave 207.2 MHz. The last two changes were judged with the manager on seed 3
(151.1 to 163.6 MHz) and on all three shell seeds. The record's tree is the
commit that adds it.

Report lines of the shell run on seed 2:

```
Info: Max frequency for clock   'clk_dp': 218.63 MHz (PASS at 122.91 MHz)
Info: Max frequency for clock 'clk_sram': 215.94 MHz (PASS at 204.83 MHz)
```

## Not met and not checked

Seed 1 of the shell misses 204.8 MHz by 5%: the data crossing's load
enables its 72-bit head register in one route of 4.37 ns. Splitting that
enable like the backlog's head enables is the next step.

The shell places its flip-flops wherever the placer likes, so the paths
between the staging and the manager are timed at one short hop, not at the
distance that the real manager puts between them. With the manager in place
the unit stays between 145 and 164 MHz, limited by the manager's own read
pick (`next_beam` through the two-word request heads' output multiplexers
into `s1_slot` or the pick's enables). The whole design has not been placed
and routed with these changes, and nextpnr reports no hold analysis for this
device.
