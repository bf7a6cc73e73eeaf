Ephemeris evaluator
-------------------

``ephemeris`` runs on ``clk_dp`` and keeps the sixteen tracks of the
"Ephemeris tracks" section, two a beam, in flip-flops. Each track has one
64-bit adder and a ring of three registers that turns once a cycle, so the
adder updates T0 (D or Phi) on phase 0, T1 (dD or F) on phase 1 and T2 (d2D or
G) on phase 2, each from the term above it before that term is itself
updated. T3 (d3D or H) stays in its own register and feeds the adder on
phase 2. Phi is carried in 64 bits and only its low 48 are used, which keeps
the delay and phase tracks alike.

Each track's shadow page sits in two DP16KD blocks, one 32-bit half of every
term each, with the output register on. The page is written 16 bits at a time
through the byte enables and read one whole term a cycle for the load. The
read address is T0 and T1 in the last two cycles before the load step and T2
and T3 in its first two, two edges before each word is used. A copy of all
pages in one more block RAM answers shadow reads. The latched state circulates
in one chain of 64 words, read at two taps.

A shadow write reaches its page through two register stages. The first
decodes the track and holds the word, its term and byte enables. The second
is a copy of these for each track, loaded only for that track's page, which
the placer can put beside the track's two blocks. The long route from the
request register then ends in a flip-flop and not in 32 block RAMs spread
over the die. The word is in the page three edges after the request. The
register block has one request outstanding, so a commit that follows the
write reaches the evaluator only after its response has crossed back, long
after the word is written.

Timing
~~~~~~

Times below are the time base's ``dp_time`` and ``dp_phase``.

.. list-table::
   :header-rows: 1

   * - Step
     - ``dp_time``
     - What happens
   * - Ring steps sample U
     - U - P - 3, phases 0 to 2
     - T0 of U is in the ring on phase 0
   * - Results for U
     - U - P, phase 0
     - ``ev_valid`` and every ``ev_*`` output
   * - Decision for slot s
     - (s, 0) - P - 8, phase 1
     - takes the commits whose requests arrived up to phase 1 of the sample
       before, since the request is registered and a commit becomes pending
       two cycles after it arrives
   * - Load flags
     - (s, 0) - P - 5, phase 2
     - accepted beams are marked to start or swap
   * - Load step
     - (s, 0) - P - 4
     - the step from (s, 0) - 1 to (s, 0) takes the set's terms
   * - Capture step
     - (s, 0) - P - 3
     - the terms of (s, 0) enter the latched-state chain; STATE_SLOT changes
       on phase 2

On the load step a starting beam takes all eight terms from its page. A
running beam keeps D, Phi and F as the sums of the step and takes dD, d2D,
d3D, G and H from the page. ``ev_start`` marks (s, 0) of a start, and
``ev_run`` is set from (s, 0) of a start until the next restart.

The read index of sample U is n_int = U - L - D_int - (D_frac != 0), computed
afresh every sample. For the index alone, D_int is first held to the span
from -S to 64 S, where S is ``SLOT_SAMPLES`` and 64 the ring length. With
x = L + D_int + (D_frac != 0) and U = (u_s, u_i), n_int is

* (u_s + 1, u_i - x - S) when u_i - x >= S,
* (u_s, u_i - x) when 0 <= u_i - x < S,
* (u_s - k, k S - (x - u_i)) with k = floor((x - u_i - 1) / S) + 1 when
  x > u_i.

S must be 15 times a power of two (15,360 and 480 are), so the division is a
shift and a multiplication by 4,370, exact for every quotient below 4,681,
far above the 65 slots that the span needs. Three pipelines of six stages
compute it, each for three beams on successive cycles, so each beam's
``ev_read`` is written on one of the three cycles before its presentation and
holds through it.

Inside the span ``ev_read`` is exact whether or not ``ev_range_ok`` is set.
The range is tested only at an output slot boundary, so a beam whose delay
leaves the range mid-slot keeps its taps and its read stream until the next
boundary, and its index must stay right until then. The span covers every
delay that a running beam can reach in that time. A boundary admits D_int
from 0 to the delay limit, and each good step of the read stream moves D_int
by at most one, so D_int stays between -S and the limit plus S - 1.

Outside the span ``ev_read`` is the index of the nearer bound. It is a legal
timeline index whose taps are never valid, because at -S it lies at least
S - L - 1 samples ahead of the output time, and at 64 S it lies in a place
that the ring has since reused or invalidated. Its step to the index of any
delay in range is a break, so a beam cannot unmute on it, and the bound
changes no output sample.

``ev_range_ok`` is set when 0 <= D <= ``DELAY_SLOTS`` x ``SLOT_SAMPLES``
samples, both ends included. ``range_event`` pulses when a result of sample
index 0 has ``ev_run`` set and ``ev_range_ok`` clear, once a slot while that
lasts.

Commits
~~~~~~~

A commit names a slot s and a beam mask. For each beam of the mask:

* a beam with a commit pending refuses the new one at once, and its response
  carries the beam in its refused mask;
* a beam whose last decision report has not yet left also refuses it at
  once, because the report takes its slot from the pending commit;
* otherwise the commit is pending, and its page refuses writes until the load
  step has read it;
* at the decision for slot t, a pending commit for s = t is accepted, one for a
  slot whose decision has passed (s - t modulo 2^24 in the upper half) is
  refused as late, and any other waits;
* an accepted commit is reported at the end of its load step, a late one at
  once.

A commit that arrives after the decision for its slot therefore waits for the
next decision, a slot later, and is refused there. No decision is taken until
``time_locked`` has been seen since the datapath reset, because the copy's
slot means nothing before its first load. A commit made before STATUS[4] is
set therefore waits. The first lock after a hard reset realigns the copy,
which cancels it with outcome 3. After a datapath reset alone the copy reloads
at the next TX slot boundary without a realignment, and the commit is then
decided against the reloaded slot. The register block refuses
a commit itself while the beam's last commit has no report in DECISION[b], so
the evaluator's own refusals are seen only after a control reset.

Decision reports leave lowest beam first. The lowest pending beam is picked a
cycle before its report is loaded, so reports leave at most every second
cycle, far faster than the crossing takes them. A restart, that is a
``realign`` pulse or a fall of ``sram_ready``, stops every track (``ev_run``
clears on the next result) and cancels every pending commit with report
outcome 3. A datapath reset clears every flag and pending commit, and the
register block reports its locked beams as cancelled.

Commit window
~~~~~~~~~~~~~

The "Commit rules" section counts from the rise of RDY at the end of the
COMMIT write to the output slot boundary. We take that boundary to be the
rising edge of the marker of slot s at the ``tt_in`` pin, because the
controller can see that edge and cannot see the datapath copy of it. The
datapath copy follows the marker edge by 2.25 to 3.67 samples (54 to 88
ticks of 737.28 MHz, 73.2 to 119.4 ns), the sum of the terms below. A bit
time is 1.5 ticks and k is the edge's position in its group of four line
samples (0 for ``tt_bits[3]``).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Least
     - Most
   * - marker edge
     - first line sample that sees it high
     - 0
     - 1 bit
   * - that sample
     - last sample of its group, plus 4 bits when k + TT_CONTROL[1:0] >= 4
     - 0 (k = 3, offset 0)
     - 6 bits (k = 1, offset 3)
   * - last sample of the group
     - start of the ``clk_tx`` cycle that shows the group on ``tt_bits``
     - 0
     - 5 bits (assumed)
   * - that cycle
     - TX boundary, four ``clk_tx`` cycles later by the output timing
     - 16 bits
     - 16 bits
   * - TX boundary
     - request toggle of the time word, a ``clk_tx`` cycle later
     - 6 ticks
     - 6 ticks
   * - request toggle
     - ``clk_dp`` edge that takes it into the first synchronizer stage
     - 0
     - 16 ticks
   * - that edge
     - phase 0 of the datapath copy, three ``clk_dp`` edges later
     - 24 ticks
     - 24 ticks

The marker reaches the TX boundary 16 to 28 bit times after its edge and
the copy follows that boundary by 30 to 46 ticks (40.7 to 62.4 ns), as the
time base section gives. The ``clk_dp`` edge that takes the request can come
up to two periods after the toggle, one for the clock phase and one for the
route, which the crossing bound holds below a ``clk_dp`` period. The IDDRX2F
model of the testbenches closes each group with the sample taken on the SCLK
edge and shows it on ``tt_bits`` from that edge, which is 0 bit times. The
I/O budget does not give the primitive's latency or the pin and clock
insertion delays of the marker, so we allow 0 to 5 bit times, the model's
figure and a ``clk_tx`` cycle and a bit above it. Neither end of the lag
is reached exactly, since the edge-to-sample and route terms are open at
their upper ends and the phase term at its lower end.

The bus stretches the COMMIT write until the evaluator has answered, and a
commit becomes pending between 65 and 103 ns (2.00 to 3.16 samples) before
RDY rises, which is the two-stage crossing back to ``clk_ctl``, two control
cycles and the pin delay. The decision reads the pending commits on phase 1
of (s, 0) - P - 8, which is P + 7.67 samples before the datapath copy of the
boundary and so P + 4.00 to P + 5.42 samples before the marker edge. Hence:

* RDY at least P + 5.42 - 2.00 = P + 3.42 samples before the marker edge: the
  commit was pending before the decision and is accepted;
* RDY later than P + 4.00 - 3.16 = P + 0.84 samples before it: the commit
  became pending after the decision and is refused as late.

Both bounds lie inside the rule of P + 4 and P samples, with 0.58 and 0.84
samples to spare. ``DECIDE_EARLY`` (3) sets the decision that many samples
ahead of the load step. With 2 a commit with RDY P - 0.16 samples before the
edge could still be accepted, and with 4 one at P + 4.42 could be refused, so
3 is the only value that meets the rule.

In terms of the evaluator's own ports the deadline of slot s is phase 1 of
(s, 0) - P - 9. A commit whose request reaches ``req_valid`` in that cycle
or before is accepted, and one that arrives later is refused as late at the
next decision.

The register testbench has no marker and counts to the datapath boundary.
There the rule becomes accepted from P + 4 + 2.25 and refused below P + 3.67
samples, which that bench checks with the ends rounded outward to 2.2 and
3.7, and the derivation above gives P + 5.67 and P + 4.51. Its sweep of 24
commits accepted them with RDY down to 37.69 samples ahead and refused them
from 37.19 (P = 32).

``tb/unit/control/tb_commit_window.sv`` drives the time-tag line, the time
base, the register block and the evaluator together, with P = 32 and
480-sample slots. It commits at 134 marker positions over a sample period,
every TT_CONTROL[1:0] value among them, with the capture delay at 0.7 bit
times. Then it places both ends of the lag. The low end has offset 0, the
edge at the last sample of its group, a capture delay of 0 and a ``clk_dp``
edge 0.01 ns after the time word's toggle. The high end has offset 3, the
edge 0.001 ns after the first sample of its group, a capture delay of 5 bits
and a ``clk_dp`` edge 0.01 ns before the toggle, and the first synchronizer
stage holds through the next edge as a late route would. Each end runs
twice, with ``clk_ctl`` edges 2 and 6 ticks after one ``clk_dp`` phase,
so that commits reach the evaluator in every cycle around the deadline. For
every commit the bench checks the outcome against the deadline, against the
rule and against both derived windows, and it fails when the lags reached
do not come within 0.005 samples of both ends. On the RTL of 3176ecc,
``tb/unit/control/run_review.py commit_window`` passed with these figures:

.. list-table::
   :header-rows: 1

   * - Case
     - Marker lag (samples)
     - Commit, RDY before the edge (samples)
   * - 134 positions
     - 2.34 to 3.02
     - accepted down to 34.40, refused from 34.83
   * - low end
     - 2.250 (TX boundary 16.00 bits, copy 40.70 ns after it)
     - deadline - 1 accepted at 35.67, deadline accepted at 35.17, deadline
       + 1 refused at 35.00
   * - high end
     - 3.666 (TX boundary 28.00 bits, copy 62.38 ns after it)
     - deadline - 1 accepted at 34.08, deadline accepted at 33.92, deadline
       + 1 refused at 33.58

The same script runs the two ends alone on six planted faults, and the
bench fails on each: the decision one or two samples early and one or three
samples late, the deadline one cycle late, in which a commit that arrives
in the cycle after the deadline is still accepted, and the late route left
out, with which the lag reaches only 3.333 samples.

Reset
~~~~~

``rst_dp`` reaches only the registers whose value after reset decides what
the evaluator does next:

* the phase, the restart and ``sram_ready`` edge registers and the request
  valid bit;
* the commit, decision and run flags, the load and capture steps, and the
  report valid bits;
* the page write enables and the one-hot track select before them;
* the request state machine, its wait count and ``rsp_valid``;
* the chain count and the two flags that hold STATE and STATE_SLOT at zero
  ("Latched state" below);
* the result valid pipeline, ``ev_run``, ``ev_start`` and ``range_event``.

Terms, rings, the state chain, page write copies, times, slots, report and
response data take no reset. Each of them is written before any flag that
was reset lets it be used. A track's ring and its T3 are rewritten by the
start that sets its run flag, and the tag that marks T2 in the ring is
written whole by the three load cycles of that start. A beam that is not
running therefore presents terms of no meaning, as it did before, and they
are unknown in a four-state run rather than zero. The beam lanes ignore them
while ``ev_run`` is clear, and the top-level four-state run
(``scripts/run_tb.py --four-state``) shows no unknown control output.

Synthesized out of context (``tb/unit/control/ooc.py``), 331 flip-flops hang
on ``rst_dp``, against 9,795 when every register took the reset. The script
fails above 400. A further 93 flip-flops use their LSR as a synchronous
clear of the logic, which is local to each register. The whole design
synthesized with ``scripts/synth.ys`` gives the evaluator's reset the same
331 loads.

Register-block crossings
~~~~~~~~~~~~~~~~~~~~~~~~

The register block talks to the evaluator through three ``cdc_handshake``
cells. It has at most one request outstanding.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Fields
   * - request
     - 43
     - [42:41] operation (0 shadow write, 1 shadow read, 2 state read, 3
       commit), [40:32] address, [31:0] data. The address is {beam, term,
       word} as in the register map, with bit 8 set for STATE_SLOT (bit 0 the
       word). A commit carries the mask in [31:24] and the slot in [23:0].
   * - response
     - 24
     - [15:0] read data. A commit returns its refused mask in [23:16], a
       shadow write a refusal in bit 16.
   * - decision report
     - 29
     - [28:26] beam, [25:24] outcome (1 accepted, 2 refused late, 3
       cancelled), [23:0] slot

Latched state
~~~~~~~~~~~~~

On the three capture cycles the T0, T1 and T2 of every running track enter a
chain of 64 words of 64 bits from the ring, and its T3 enters from its own
register, four words a track. The chain then turns once a cycle. It has taps
after tracks 0 and 8, so a STATE read waits at most 32 cycles for its word.
The addressed word is registered at each tap and once more before the
response, so no path runs from a tap or the tap test to the response
register, and a state read is answered one cycle later than the tap alone
would allow. State reads wait out the load and capture steps, so every read
returns either the old state with the old STATE_SLOT or the new state with
the new one.
STATE_SLOT is the same for every beam. The controller reads STATE_SLOT, the
terms and STATE_SLOT again, and repeats when they differ. A beam that is not
running latches terms of no meaning.

The flag that holds back the decisions, set by ``time_locked`` and cleared
only by ``rst_dp``, also gates the latched state. A second flag is set by the
first capture after the lock has been seen. Until then STATE and
STATE_SLOT read zero, while the captures themselves go on as before. A TX
reset drops ``time_locked`` while the copy flywheels on, and clears neither
flag. The evaluator takes the same registered lock as the register block,
whose LOCAL_SLOT reads zero until that lock has been seen.

Resources
~~~~~~~~~

The plan's estimate for the evaluator was 3,000 LUTs, 8 block RAMs and 8
multipliers. Out of context at full size (``tb/unit/control/ooc.py``, static
placer and router2, one thread) it takes the figures below. The first two
columns come from the same script run on earlier designs, with the pages in
flip-flops and in block RAM with a reset on every register. The last is the
evaluator of release run AG (5b85a8f), run out of context on seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - Resource
     - Estimate
     - Pages in flip-flops
     - Pages in DP16KD
     - Release run AG
   * - LUT4 and carry cells (TRELLIS_COMB)
     - 3,000
     - 10,767
     - 8,550 (5,984 LUT4 and 1,116 CCU2C in synthesis)
     - 8,571 (6,003 LUT4 and 1,117 CCU2C)
   * - Flip-flops
     -
     - 15,120
     - 12,586
     - 13,277
   * - Flip-flops on ``rst_dp``
     -
     -
     - 9,795
     - 337
   * - DP16KD
     - 8
     - 1
     - 33
     - 33
   * - MULT18X18D
     - 8
     - 3
     - 3
     - 3
   * - ``clk_dp``, seed 1 and 2 (MHz)
     - 122.9
     - 131.1, 137.8
     - 138.0, 150.9
     - 144.3, 121.6

Seed 2 misses the out-of-context target of 122.9 MHz by 1.1%. Its worst
path runs from the decision report's pick to the report register, 8.23 ns
with 7.11 ns of routing and one 4.15 ns route, and on seed 1 from a term's
entry register to a Horner stage (6.93 ns). In the full device the evaluator
meets the datapath clock on every seed of release run AG. There synthesis of
the whole design gives it 8,243 LUT4 and carry cells, 13,254 flip-flops, 33
DP16KD and 3 MULT18X18D (cells named under ``u_ephemeris`` in the routed
netlist of seed 1). The page write copies add 352 flip-flops. Each track
takes its T3 load enable from its own load flag, because a shared enable per
beam gave a single 6.81 ns route to 128 flip-flops on seed 1. The state word
registered at the taps closed a path from the read address across the chain
to the response, 8.43 ns on seed 2.

A load reads 1,024 page bits a cycle for four cycles and one DP16KD gives at
most 36, so the pages take 32 blocks, two a track, where the plan counted 8.
The shadow-read copy takes one more.

The LUTs that remain above the estimate sit around the running terms, which
stay in flip-flops because all 16 tracks step every three cycles. Each of
the following is a 2:1 choice over 1,024 bits:

* each ring bit's choice between the page word and the adder's sum;
* each adder's choice of its upper term, T2 or T3;
* the entry of the state chain, for both the ring word and T3.

The sixteen 64-bit adders take 512 carry cells more.

Satellite switchover budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements foresee a later satellite switchover, in which each beam
keeps a second delay and Doppler track for the incoming satellite's feeder
link and switches to it at a slot boundary without losing a slot. The queue
manager and the evaluator may grow by at most a tenth of the design for it.
We take that as 4,795 LUT4 and carry cells (TRELLIS_COMB), a tenth of the
47,947 after packing in release run K (ad1ef5f), because it is less than a
tenth of the 51,000 estimated. No RTL for the switchover exists, so every
figure not marked measured is an estimate.

The measured counts come from synthesis of commit 3176ecc with the reads of
``scripts/synth.ys``, ``read_slang --keep-hierarchy`` and ``synth_ecp5
-nowidelut -noflatten``, read per instance from ``stat``. The kept
hierarchy costs the whole design 441 LUT4 more than ``make synth`` on the
same commit (32,132 against 31,691). The TRELLIS_COMB column is the LUT4
count plus two for each CCU2C, as nextpnr packs them, and leaves out
distributed RAM.

.. list-table::
   :header-rows: 1

   * - Unit (measured)
     - LUT4
     - CCU2C
     - TRELLIS_COMB
     - Flip-flops
     - DP16KD
     - MULT18X18D
   * - evaluator
     - 6,005
     - 1,116
     - 8,237
     - 12,981
     - 33
     - 3
   * - slot queue, with both queue managers (936 LUT4 and 42 CCU2C each)
     - 4,381
     - 142
     - 4,665
     - 7,583
     - 12
     - 0
   * - register block
     - 1,622
     - 184
     - 1,990
     - 1,767
     - 0
     - 0
   * - beam lane 0, the others within 5 LUT4
     - 1,244
     - 470
     - 2,184
     - 2,745
     - 1
     - 10

The evaluator synthesized alone on the same commit (5,995 LUT4 and 1,120
CCU2C) splits as follows when each LUT of the JSON netlist is charged to the
flip-flops it feeds and each of those to its source line (measured):

* track rings and adders: 1,878 LUT4 and 512 CCU2C, 4,952 flip-flops;
* latched-state chain: 2,055 LUT4, 4,126 flip-flops;
* read index, fraction and range: 1,202 LUT4 and 466 CCU2C, 2,708
  flip-flops;
* commits and decisions: 368 LUT4 and 108 CCU2C;
* requests, responses, reports, page writes and phase: 492 LUT4 and 31 CCU2C.

With the present arrangement, a second track built like the first costs
about 6,200 TRELLIS_COMB in the evaluator alone (estimated):

* the rings, the adders and the state chain double (2,902 and 2,061);
* the outputs take D and the top of Phi of the active track through a 2:1
  choice of about 61 bits a beam (about 500);
* a second set of commit flags and slot compares, a switch flag a beam, and
  the page write copies and responses of the new pages (about 740).

It also adds about 9,800 flip-flops and 32 DP16KD, because the load reads
every page at once. The other units add little (estimated):

* register block: an address bit for the second pages and states, a SWITCH
  register and a second set of locks and DECISION registers (about 300);
* lanes: a switch can be made a start of the incoming set at a running
  beam, and a start already reissues the whole tap window from (s, 0), so
  none beyond the start flag. Whether a running beam keeps every sample
  through such a start has not been simulated;
* queue manager: the incoming delay reads the same queued samples through
  the same staging and tap validity, so none.

That is about 6,500 in all, above the 4,795 allowed. Sharing adders does not
help, because each of the sixteen adders already works on every cycle, but
the incoming track makes no output until the switch and need not step every
sample. We would keep its terms in block RAM and step them once a slot of S
samples with the exact forward-difference sum

* T0 += S T1 + C(S, 2) T2 + C(S, 3) T3,
* T1 += S T2 + C(S, 2) T3,
* T2 += S T3,

modulo 2^64, which equals S single steps. C(S, 3) needs 40 bits at S = 15,360.
A product of a 64-bit term and such a constant modulo 2^64 takes at most nine
18 x 18 partial products, so the 16 tracks take at most 864 a slot, 432 cycles
on two MULT18X18D. That fits the 1,440 cycles of a 480-sample test slot and
the 46,080 of a full slot. The stepped terms for slot s + 1 depend only on
those for s, so they are ready a slot ahead. A commit for the incoming track
replaces the difference terms there, as a swap does now, and the switch is a
start from the incoming page through the present load path. This arrangement
costs about 1,100 TRELLIS_COMB, 400 flip-flops, 2 DP16KD and 2 MULT18X18D in
the evaluator (estimated):

* multiply-accumulate with limb selection and partial-product alignment
  (about 280) and its sequencer (about 80);
* a second request source for the page writes and an incoming page address
  bit in each track (about 100);
* commit flags, slot compares and the switch of the incoming tracks, and
  reads of their state (about 640).

With the register block that is about 1,400, within the 4,795 allowed, and
the device totals become 63 DP16KD and 85 MULT18X18D.

Verification
~~~~~~~~~~~~

``tb/unit/control/tb_ephemeris.sv`` drives the evaluator from a
cycle-stamped list and logs every result, response and report.
``ephemeris_ref.py`` replays the logged inputs through a cycle reference of
the decision and load timing and the exact forward differences, and
``run.py`` compares the two and checks the scripted outcomes. The scenario
(480-sample slots, starting at slot 0xFFFFF7) contains commits one cycle
before, at and after the deadline of their slots, a commit for a slot already
started, a commit while one is pending, a shadow write straight after a
commit, a late commit and its recovery, swaps on slots 0x000000 and 0x000001,
a delay that falls through zero and below -S, a delay beyond 64 S, state and
shadow reads, a realignment with a commit pending, in which the time base
jumps 100 slots two cycles into a sample, and a fall of ``sram_ready``. It
runs four times:

* with decision reports taken at once;
* with their crossing stalled at random;
* stalled, with every register starting from a random value
  (``--x-initial unique`` and ``+verilator+rand+reset+2``), so a register
  that needs its reset and lacks it shows;
* stalled, with the pages built from the DP16KD instances that synthesis
  reads, on the block RAM model of the gate-level run.

All four matched 20,942 results of running beams, read index included, 16
reports and 452 responses. A flipped fraction bit in one logged result makes
the comparison fail. So do the run flag left out of the reset, on the random
start only, and a tap test one cycle off, on 39 state reads.

``tb_reg_bus`` sweeps the COMMIT write across the window (see the commit
window above), and with ``DECIDE_EARLY`` set to 1 its sweep fails on a commit
accepted with RDY 35.69 samples ahead of the datapath boundary.
