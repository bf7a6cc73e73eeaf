Register-bus timing
-------------------

The controller bus is asynchronous and not multiplexed. The image samples
CS_N, RD_N and WR_N through two flip-flops on ``clk_ctl`` (T = 16.276 ns) and
answers every access with RDY, so the controller needs no fixed access time.
An access is a read while CS_N and RD_N are low and a write while CS_N and
WR_N are low. RD_N and WR_N must never be low together.

Handshake
~~~~~~~~~

Each access is a four-phase handshake:

1. The controller sets A and, for a write, D, and pulls CS_N and the strobe
   low. The later of the two falling edges starts the access.
2. The image asserts RDY when the access is complete. For a read, D carries
   the data from at least one T before RDY rises.
3. The controller takes the data and raises the strobe.
4. The image drops RDY and stops driving D. The next access may start once
   RDY is low.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
     - Note
   * - A, D (write) valid before the strobe falls
     - 0 ns
     -
     - sampled between 1 T and 3 T after it
   * - A, D (write) held after the strobe falls
     - until RDY rises
     -
     -
   * - strobe low to RDY high, registers below 0x100
     - 5 T (81 ns)
     - 7 T (114 ns)
     - 97.6 ns seen
   * - strobe low to RDY high, SHADOW and COMMIT
     -
     - 300 ns
     - 227.8 ns seen
   * - strobe low to RDY high, STATE and STATE_SLOT
     -
     - 1 us
     - 487.8 ns seen; a state read waits up to 32 ``clk_dp`` cycles for its
       word
   * - read data valid before RDY rises
     - 1 T
     -
     -
   * - read data held after RD_N or CS_N rises
     - 0 ns
     -
     - the drivers are gated by RD_N and CS_N at the pins
   * - D released after RD_N or CS_N rises
     -
     - 10 ns
     - one pin-to-pin gate delay, assumed figure
   * - strobe high to RDY low
     - 2 T (33 ns)
     - 4 T (65 ns)
     -
   * - strobe high before the next strobe
     - until RDY is low
     -
     -
   * - RDY, any access
     -
     - 1 us
     - with the datapath in reset too

The image drives D only inside a read, from one T before RDY rises until RD_N
or CS_N rises. The controller must leave D before it pulls RD_N low and may
drive it again once RD_N is high. The minimum turn-around is therefore the
controller's own, because the image lets go of D within a gate delay. The
figures in the table come from the synchronizers and the register-block
state machine. The measured ones are from the register testbench at zero
board delay. The 10 ns release is an assumed figure until the I/O budget
gives it.

After a reset of the control domain the block waits until it has seen both
strobes high before it takes an access. A strobe that was already low when
the reset ended is therefore never served. The controller must time out,
raise it and start again.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Bus accesses never overlap, so two accesses meet only through their order.
The cases where a bus access meets an event from another domain, or where the
outcome depends on timing, are listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Shadow write to a beam after its COMMIT
     - Refused, and SHADOW_ERROR[b] and FLAGS bit 7 set, from the COMMIT
       access until the decision report reaches DECISION[b]. The lock ends
       in the same control cycle in which DECISION[b] changes, so a write
       made after reading the new report is always taken. A write made
       before that read may go either way, and SHADOW_ERROR tells which.
   * - COMMIT to a beam whose last commit has no report in DECISION[b] yet
     - Refused at once for that beam, with SHADOW_ERROR[b] and FLAGS bit 7,
       from the earlier COMMIT access until its report reaches DECISION[b],
       whatever that report says. A commit already decided late but not yet
       reported is refused in the same way. The earlier commit stands and
       other beams of the mask go ahead. After a control reset the block
       has forgotten the earlier commit, and the evaluator refuses the new
       one with the same outcome while the earlier one is pending or its
       report has not left.
   * - COMMIT near the deadline of its slot
     - Accepted when RDY rose at least P + 4 samples before the rising edge
       of the slot's marker at the ``tt_in`` pin, refused as late when it
       rose later than P samples before that edge, either in between.
       DECISION[b] says which. The evaluator's commit window derives the
       margins.
   * - Late reads on several lanes in one cycle
     - Each lane counts one in every ``clk_dp`` cycle in which its
       ``read_late`` is set. The eight bits are summed on ``clk_dp`` and the
       running sum crosses to ``clk_ctl`` through a handshake, so no event is
       lost however close together they come. Eight lanes late once a sample
       for 100 samples count 800.
   * - COMMIT or shadow access while the datapath is in reset
     - The access completes. Reads give zero and writes are dropped. A
       COMMIT is reported at once as cancelled (outcome 3) with COMMIT_SLOT.
       Commits that were pending when the reset came are reported as
       cancelled with their own slots.
   * - Access in the first cycle after the datapath reset ends
     - The block sees the datapath ready two to three T after the release.
       An access decoded before that completes as in reset, one decoded
       after it reaches the evaluator. The order is free.
   * - Access in the first cycle after the control reset ends
     - A strobe that falls at or after the release is served normally. One
       that was low at the release is ignored until it is raised.
   * - Two soft resets at once
     - One SOFT_RESET write with several bits sends every request in the
       same control cycle. Each domain is then reset for 64 of its own
       cycles and leaves reset on its own clock. The order of the releases is
       free. A second write to a domain still in its soft reset restarts the
       64 cycles.
   * - Control soft reset
     - Requested in the control cycle in which RDY falls, so the writing
       access always completes. The control reset starts about three T later
       and returns every register of this block to its reset value.
   * - Counter read across a carry
     - Reading the low word latches the high word of the same counter, and
       the high word reads the latched value. A counter read low word first
       is never torn. Each counter has its own latch.
   * - LOCAL_SLOT read across a slot boundary
     - Reading 0x008 latches 0x009 in the same way.
   * - FLAGS bit set by an event in the cycle of its clearing write
     - The bit stays set.
   * - Decision report arriving with a read of DECISION[b]
     - The read returns the previous report and the new report's bit 15
       stays set, so the next read returns the new one.
   * - Latched state read across a slot boundary
     - A state read never returns a mix of two boundaries' terms with one
       STATE_SLOT. The controller reads STATE_SLOT before and after the terms
       and repeats when the two differ.
   * - Shadow write and a shadow read of the same word
     - Accesses are serialized, so the read returns what the last accepted
       write left.

Verification
~~~~~~~~~~~~

``tb/unit/control/tb_reg_bus.sv`` runs the block with the evaluator at the
minimum timing of the handshake table (A, D and the strobe change together,
the strobe rises as RDY is seen and the next access starts as RDY falls), and
again with random gaps. It checks every outcome of the table above except the
flag and decision-report coincidences, which it does not time, and it flags
any cycle in which both sides drive D. Read high word first, the counter
read across a carry fails the check, as it must. Its commit sweep counts to
the datapath boundary, as it has no marker, and so checks the window widened
by the lag of that boundary. ``tb_commit_window`` checks it against the marker
edge through the time base, and ``tb_commit_report`` and ``tb_late_count``
check the late-commit and late-read rows.
