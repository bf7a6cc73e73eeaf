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

The shadow pages are flip-flops, written 16 bits at a time, because a boundary
can load every track in the same sample. A copy of them in one block RAM
answers shadow reads. The latched state circulates in one chain of 48 words,
read at a single tap.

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
     - (s, 0) - P - 5, phase 1
     - takes the commits received up to phase 2 of the sample before, since
       a commit becomes pending a cycle after it arrives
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
* otherwise the commit is pending, and its page refuses writes until the load
  step has read it;
* a beam whose last decision report has not yet left also refuses it at
  once, because the report takes its slot from the pending commit;
* at the decision for slot t, a pending commit for s = t is accepted, one for a
  slot that has already started (s - t modulo 2^24 in the upper half) is
  refused as late, and any other waits;
* an accepted commit is reported at the end of its load step, a late one at
  once.

Decision reports leave lowest beam first. A restart, that is a ``realign``
pulse or a fall of ``sram_ready``, stops every track (``ev_run`` clears on the
next result) and cancels every pending commit with report outcome 3. A
datapath reset clears everything, and the register block reports its locked
beams as cancelled.

The "Commit rules" section counts a commit from when it is written to the bus.
The bus stretches the COMMIT write until the evaluator has taken the commit,
so we count it from the rise of RDY. A commit becomes pending between 65 and
103 ns before that rise (the two-stage crossing back to ``clk_ctl`` and two
control cycles, with the pin delay). The decision takes the commits pending
4 samples plus 21.7 ns before (s, 0) - P. Hence:

* RDY at least P + 4 samples before the boundary: the commit became pending
  at least 65 ns earlier, before the decision, and is accepted;
* RDY later than P samples before the boundary: it became pending at most
  103 ns earlier, after the decision, and is refused as late.

The register testbench swept the COMMIT write across this window. Commits whose
RDY rose 34.7 samples or more ahead of the boundary were accepted, and those
at 33.7 samples or less were refused (P = 32).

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

On the capture step the T0, T1 and T2 of every track enter a chain of 48
64-bit words, three a track, which then turns once a cycle. A STATE read waits
at the chain's tap for its word, at most 48 cycles. T3 changes only on a load
and is read from the track. State reads wait out the load and capture steps,
so every read returns either the old state with the old STATE_SLOT or the new
state with the new one. STATE_SLOT is the same for every beam. The controller
reads STATE_SLOT, the terms and STATE_SLOT again, and repeats when they
differ. A beam that is not running latches terms of no meaning.

Resources
~~~~~~~~~

The plan's estimate for the evaluator was 3,000 LUTs, 8 block RAMs and 8
multipliers. Out of context at full size (``tb/unit/control/ooc.py``) it
takes the figures below and closes ``clk_dp`` at 131.1 MHz on seed 1 and
137.8 MHz on seed 2, against 122.9 MHz.

.. list-table::
   :header-rows: 1

   * - Resource
     - Estimate
     - Out of context
   * - LUT4 and carry cells (TRELLIS_COMB)
     - 3,000
     - 10,767 (8,199 LUT4 and 1,112 CCU2C)
   * - Flip-flops
     -
     - 15,120
   * - DP16KD
     - 8
     - 1
   * - MULT18X18D
     - 8
     - 3

The excess is in the choices around the flip-flop terms. Trial syntheses
with one part taken out show where the LUTs go:

* the page loads, each ring bit's 4:1 choice of its next value with the
  shadow write enables, about 3,050;
* the T3 read, about 1,050;
* the 2:1 choice at the entry of the state chain, about 1,020;
* the 2:1 choice of each adder's upper term, about 660.

The sixteen 64-bit adders take 512 carry cells more. A boundary can load
1,024 page bits a cycle and a step reads 1,024 term bits a cycle, which no
block RAM provides, so neither the pages nor the running terms can move to
block RAM. The 4,096 shadow bits, the ring and T3 bits and the state chain
are flip-flops with no logic of their own.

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
runs once with decision reports taken at once and once with their crossing
stalled at random. Both runs matched 20,942 results of running beams, read
index included, 16 reports and 452 responses. A flipped fraction bit in one
logged result makes the comparison fail.
