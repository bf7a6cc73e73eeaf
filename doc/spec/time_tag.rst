Time-tag receiver and time base
-------------------------------

The time-tag line carries one frame a slot: a 200 ns marker, a 300 ns gap and
a 24-bit tag sent MSB first at 100 ns a bit, as in "Digital Electronics for
the Pierre Auger Observatory AMIGA Muon Counters", section 5.4. The rising
edge of the marker is the slot boundary of the slot that its tag names.
``time_base`` samples the line with an IDDRX2F on the TX edge clock, decodes
it on ``clk_tx``, runs the output-time flywheel on ``clk_tx`` and keeps a copy
of it on ``clk_dp``.

The IDDRX2F hands over four bits a ``clk_tx`` cycle, ``tt_bits[3]`` first. A
bit lasts 2.0345 ns, so a tag bit is 49.152 bits long and the receiver works
in bit times throughout. Tag bits do not fall on the sample grid, so only the
marker's rising edge is used for timing and the tag is read at bit centres.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Meaning
   * - ``tt_bits[3:0]``
     - ``clk_tx``
     - line samples from the IDDRX2F, bit 3 earliest
   * - ``tx_time``, ``tx_phase``
     - ``clk_tx``
     - output time and the cycle within the sample (0 to 3)
   * - ``tx_rotate``
     - ``clk_tx``
     - the outbound gearbox sends every bit two bit times later
   * - ``tx_locked``
     - ``clk_tx``
     - the flywheel runs on a confirmed marker timing
   * - ``tt_disagree``
     - ``clk_tx``
     - one pulse a disagreement, at least twelve cycles apart
   * - ``tt_realigned``
     - ``clk_tx``
     - pulse at a realignment of a locked time base
   * - ``tt_offset[1:0]``, ``tt_agree[3:0]``
     - ``clk_ctl``
     - TT_CONTROL[1:0] and [7:4], synchronized inside and taken when two
       samples agree
   * - ``dp_time``, ``dp_phase``, ``dp_boundary``
     - ``clk_dp``
     - output time, cycle within the sample (0 to 2), pulse at phase 0 of
       every index-0 sample
   * - ``locked``, ``realign``
     - ``clk_dp``
     - copy locked, and a one-cycle pulse when it takes a new timing

Decoding
~~~~~~~~

The receiver arms after 345 consecutive all-low groups (2.81 us). The longest
low run inside a frame is 2.6 us, so the first rising edge after arming is a
marker edge and a tag such as 0xC00000, whose head looks like a marker, is
never taken for one after a reset. The figures below count bits from the
first high sample, bit 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Bits
     - Time
   * - first low sample of the marker
     - 88 to 108
     - 179 to 220 ns
   * - line low from the marker's end to
     - 220
     - 448 ns
   * - centre of tag bit i (0 is the MSB)
     - floor((33,792 + 6,144 i) / 125)
     - 550 + 100 i ns

A frame that fails a width or gap check is a bad marker. The receiver then
waits for the line to arm again.

Lock and realignment
~~~~~~~~~~~~~~~~~~~~

The receiver keeps three counters of ``clk_tx`` cycles within the slot, all
stepping together: the flywheel, a candidate timing and the timing of the
frame being decoded. A marker agrees with a timing when its edge lies within
one bit of that timing's expected edge and its tag is that timing's slot
number.

* Unlocked, the first good frame becomes the candidate. A good frame that
  agrees with it, one slot later with the next tag, locks the time base.
  Otherwise it replaces the candidate.
* Locked, a good frame that agrees with the flywheel drops the candidate.
  A disagreeing good frame starts a candidate or, when it agrees with the
  candidate, counts for it. When the candidate reaches N markers (the first
  disagreeing marker included) the flywheel takes its timing. N is
  TT_CONTROL[7:4], reset value 3, and values below 2 act as 2.
* A candidate whose next marker is missing, and any bad frame, drop the
  candidate.

While locked, each of these counts one disagreement on ``tt_disagree`` (FLAGS
bit 4 and the time-tag counter):

* no armed edge within one bit of the flywheel's expected edge, checked six
  cycles after the expected boundary (a missing marker);
* a bad frame;
* a good frame that disagrees with the flywheel.

A marker moved by a cycle or more therefore counts twice, once as missing and
once as misplaced, while one bit of movement counts nothing. A doubled marker
counts once.

Every load of the flywheel, the first lock included, sends a fresh word to the
datapath copy. When the copy is not running, or runs on another timing, it
takes the word and pulses ``realign``, which restarts every beam and
invalidates every SRAM place. When the copy already runs within one
``clk_dp`` cycle of the word's timing, it keeps running and no ``realign``
follows, so a TX reset alone under an unchanged marker timeline leaves the
beams and the queue untouched. ``tt_realigned`` (FLAGS bit 5) is pulsed only
when the time base was already locked. A change of TT_CONTROL[1:0] while
locked moves the expected position of later markers. A change of one bit is
absorbed, a larger one leads to a realignment after N markers.

At a realignment ``tx_time``, ``tx_phase`` and ``tx_rotate`` take the new
timing in the same cycle. Each outbound link takes the new rotation at its
next gap between frames and discards the frames of the old timeline, as the
link section describes.

Output timing
~~~~~~~~~~~~~

Let the group that holds the first high sample of the marker for slot s be
presented on ``tt_bits`` in ``clk_tx`` cycle c, at position k (0 for
``tt_bits[3]``), and let P = k + TT_CONTROL[1:0]. The locked time base then
shows

* ``tx_time`` = (s, 0) and ``tx_phase`` = 0 in cycle c + 4 + floor(P / 4),
* ``tx_rotate`` = 1 when P mod 4 is 2 or 3.

When CLKDIVF starts on the other edge-clock edge, every ``clk_tx`` cycle
starts two bits later against the line. We count the edge-clock bit grid
from bit 0 at a rising edge r of the station reference, and let x be the
first grid sample that sees the marker high. The IDDRX2F closes each group
of four with the sample taken on the SCLK edge, so the sample at x = 1 is at
k = 0 when CLKDIVF starts on r and at k = 2 when it starts two bits later.
The outbound boundary sample then leaves the pins

.. math:: 2 \lfloor (x + \mathrm{offset} - 1) / 2 \rfloor + 30

bit times after r, where 30 bits is the fixed latency of the IDDRX2F, the
outbound framer and its ODDRX2F (latency budget of the specification). The
CLKDIVF phase drops out, so the pin time is the same after every reset and
relock. A marker whose edge sits near a sample instant is seen at x or x + 1
from one marker to the next. The board offset must make x + offset odd for
the earlier of the two, which keeps both in one pair, so the decision never
changes between resets. The testbench uses an edge exactly on a sample
instant with a bit of jitter, at position 1 of its group (x = 4n + 2), and
offset 1.

The datapath copy is loaded from a word sent at every TX slot boundary through
a ``cdc_handshake``. On a fresh word, or on the first word after a datapath
reset, it sets (s, 0) and phase 0 in the cycle after the word arrives and
flywheels from there. Its phase 0 of (s, 0) begins between 40.7 and 62.4 ns
after the TX phase 0 of (s, 0), that is 1.25 to 1.92 sample periods. The
crossing's uncertainty moves the copy by at most one ``clk_dp`` cycle between
loads and never changes a sample index. A datapath reset alone reloads the
copy at the next TX slot boundary without a ``realign`` pulse, and ``locked``
stays low until then. A TX reset drops ``locked`` within two ``clk_dp``
cycles, and the copy flywheels on until the TX side locks again.

Resources
~~~~~~~~~

Out of context at full size (``tb/unit/link/ooc.sh time_base``, with
``synth_ecp5 -nowidelut`` and the static placer and router2 of nextpnr) the
unit takes 571 LUT4, 193 CCU2C and 455 flip-flops. The table gives the
runs of dba6b8a on four seeds.

.. list-table::
   :header-rows: 1

   * - Clock, target (MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk_tx``, 163.8
     - 169.8
     - 176.2
     - 180.4
     - 168.9
   * - ``clk_dp``, 122.9
     - 127.0
     - 129.5
     - 136.3
     - 139.4

The decoder's width and gap tests, the arming count, the candidate's next
cycle and its marker count are registered a cycle ahead of their use, and
the datapath copy keeps its slot number plus one in a register. The slot
counts of the flywheel and the candidate step on wrap flags that are
registered from the value their cycle counter takes next, the candidate's
count two cycles ahead compares with both wrap values beside its adder, and
the tag-bit centre is a zero test of ``to_centre[10:2]``. Before these three
changes the same flow gave 164.2, 151.2, 149.9 and 141.0 MHz for ``clk_tx``,
limited by the cycle compare ahead of the slot increments (seeds 1 and 3),
the candidate's two chained steps (seed 2) and the centre test on a carry
chain (seed 4). The run record "Out-of-context timing of the links and the
time base" (22 December) has the paths.

Verification
~~~~~~~~~~~~

``tb/unit/control/tb_time_base.sv`` drives the line at bit level for short
slots (480 samples, 15.6 us) and checks, against the rules above, the
boundary cycle and rotation of every slot, the disagreement count and the
realignments:

* lock on the second marker, the copy 47.5 ns behind the TX boundary, and a
  datapath reset alone;
* a reset released 30 ns before the 11 at the head of tag 0xC00000;
* a bit error in the first tag (lock on the third marker) and in a later one
  (one count, no realignment);
* single markers moved by one cycle, two cycles and 1 us (two counts each),
  a missing and a doubled marker;
* a lasting 1 us move, realigned at the third marker;
* twenty TX resets with the edge on a sample instant, one bit of jitter and a
  random CLKDIVF phase: the boundary left 17 bit times after the nominal edge
  every time. With offset 0 the same runs fail, as they must.

The pin-level check through the real IDDRX2F and ODDRX2F models belongs to the
top-level testbench.
