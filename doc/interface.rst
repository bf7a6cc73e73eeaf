Interface specification
=======================

The image is seen from outside through its pins: the inbound and outbound
links, the time-tag line, the two SRAM banks, the reference, the reset and
the asynchronous register bus with its interrupt. This note gives every
top-level port, the register map, what each register reads while the domain
behind it is in reset, the register-bus protocol, and the outcome wherever
two requests can meet on one register, word or resource. Link formats and
datapath arithmetic are in the specification, and the timing figures at the
pins are in the I/O budget.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Standard
     - Bank
     - Function
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS25
     - 2
     - 30.72 MHz station reference, pin URC_GPLL0T_IN
   * - ``rst_n``
     - 1
     - in
     - LVCMOS25
     - 3
     - external reset, active low
   * - ``rx0_clk``, ``rx1_clk``
     - 1 each
     - in
     - LVDS
     - 7
     - inbound forwarded clocks, PCLKT7_0 and PCLKT7_1
   * - ``rx0_data``, ``rx1_data``
     - 8 each
     - in
     - LVDS
     - 7
     - inbound lanes
   * - ``tx0_clk``, ``tx0_data``
     - 1, 8
     - out
     - LVDS
     - 2
     - outbound link 0 (beams 0 to 3)
   * - ``tx1_clk``, ``tx1_data``
     - 1, 8
     - out
     - LVDS
     - 3
     - outbound link 1 (beams 4 to 7)
   * - ``tt_in``
     - 1
     - in
     - LVDS
     - 2
     - time-tag line
   * - ``sa_clk``, ``sa_addr``, ``sa_ce_n``, ``sa_we_n``, ``sa_dq``
     - 1, 21, 1, 1, 72
     - out, out, out, out, inout
     - LVCMOS18
     - 0, 1
     - SRAM bank A
   * - ``sb_clk``, ``sb_addr``, ``sb_ce_n``, ``sb_we_n``
     - 1, 21, 1, 1
     - out
     - LVCMOS18
     - 4
     - SRAM bank B address and control
   * - ``sb_dq``
     - 72
     - inout
     - LVCMOS18
     - 6 ([63:0]), 8 ([71:64])
     - SRAM bank B data
   * - ``bus_addr``
     - 12
     - in
     - LVCMOS25
     - 3
     - register word address
   * - ``bus_data``
     - 16
     - inout
     - LVCMOS25
     - 3
     - register data
   * - ``bus_cs_n``, ``bus_rd_n``, ``bus_wr_n``
     - 1 each
     - in
     - LVCMOS25
     - 3
     - chip select and strobes
   * - ``bus_rdy``
     - 1
     - out
     - LVCMOS25
     - 3
     - access complete
   * - ``bus_int_n``
     - 1
     - out
     - LVCMOS25
     - 3
     - interrupt, active low

A differential port is named by its true pin. Pins are listed in the pin plan
below and in the constraint file.

Register map
------------

Addresses are word addresses and data is 16 bits. Unused bits read as zero
and ignore writes. An address not listed, and a write-only register, read as
zero. A write to a read-only register or an address not listed is ignored.
Outside a control reset every access completes with RDY, whatever it
addresses. The registers below 0x100 are held in the control domain
(``clk_ctl``) and take their reset values at a control or hard reset, except
the live ones, which show their sources. Status bits from other domains pass
two flip-flops on ``clk_ctl``, so they show a change two to three control
cycles late.

.. list-table::
   :header-rows: 1
   :widths: 12 15 10 8 10 45

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ID
     - [15:0]
     - R
     - 0x4E54
     -
   * - 0x001
     - VERSION
     - [15:0]
     - R
     - 0x0100
     -
   * - 0x002
     - SOFT_RESET
     - [5:0]
     - W
     -
     - [0] rx0, [1] rx1, [2] datapath (``clk_dp``), [3] SRAM (``clk_sram``),
       [4] TX (``clk_tx``), [5] control (``clk_ctl``). Each set bit requests
       a soft reset of its domain, timed as in the soft-reset section below.
   * - 0x003
     - STATUS
     - [8:0]
     - R
     - live
     - [0] main PLL locked, [1] SRAM PLL locked, [2] rx0 frame lock, [3] rx1
       frame lock, [4] the datapath copy of the time base is locked, from the
       first TX slot boundary after the time base locks, [5] TX ready, [6] SRAM ready,
       [7] datapath ready, [8] outbound gearbox rotated, as outbound link 0
       has taken it (link 1 takes the same rotation at its own next gap
       between frames). Bits 0 and 1 always read as one, because a PLL out
       of lock holds the control domain in reset.
   * - 0x004
     - FLAGS
     - [12:0]
     - R, W1C
     - 0
     - sticky: [0] rx0 lock lost, [1] rx1 lock lost, [2] rx0 header dropped,
       [3] rx1 header dropped, [4] time-tag disagreement, [5] time base
       realigned while locked, [6] commit refused late or cancelled,
       [7] shadow write or COMMIT refused while the beam's commit is
       pending, [8] delay out of range, [9] read late or unexpected,
       [10] outbound frame dropped on either link, [11] rx0 CRC error,
       [12] rx1 CRC error
   * - 0x005
     - IRQ_ENABLE
     - [15], [12:0]
     - R/W
     - 0
     - [12:0] enable the FLAGS bit of the same number, [15] enable the
       decision interrupt
   * - 0x006
     - TT_CONTROL
     - [7:4], [1:0]
     - R/W
     - 0x0030 + ``MARKER_OFFSET``
     - [1:0] marker bit offset, the board calibration, reset to the
       top-level parameter ``MARKER_OFFSET``. [7:4] agreeing markers needed
       to realign, where values below 2 act as 2.
   * - 0x007
     - DECISION_PENDING
     - [7:0]
     - R
     - 0
     - bit b is bit 15 of DECISION[b]
   * - 0x008, 0x009
     - LOCAL_SLOT
     - [15:0], [7:0]
     - R
     - 0
     - output slot number [15:0] and [23:16]. A read of 0x008 latches
       [23:16] for 0x009, and a read of 0x009 returns the byte latched by the
       last read of 0x008.
   * - 0x00A
     - BEAM_MUTE
     - [7:0]
     - R
     - live
     - bit b set while beam b sends muted samples
   * - 0x00B
     - BEAM_STARTED
     - [7:0]
     - R
     - live
     - bit b set while beam b runs on an accepted set
   * - 0x010 to 0x023
     - counters
     - [15:0] each
     - R
     - 0
     - ten 32-bit counters as pairs (low, high): rx0 CRC errors, rx1 CRC
       errors, rx0 headers dropped, rx1 headers dropped, rx0 lock losses, rx1
       lock losses, time-tag disagreements, outbound link 0 frames dropped,
       outbound link 1 frames dropped, read words late or unexpected. They
       wrap modulo 2^32. A read of a low word latches the high word of the
       same counter, and a read of a high word returns the value latched by
       the last read of its low word.
   * - 0x030, 0x031
     - COMMIT_SLOT
     - [15:0], [7:0]
     - R/W
     - 0
     - slot number [15:0] and [23:16] for the next COMMIT
   * - 0x032
     - COMMIT
     - [7:0]
     - W
     -
     - [7:0] beam mask. Commits the shadow page of each masked beam for the
       slot that COMMIT_SLOT holds at this write.
   * - 0x033
     - SHADOW_ERROR
     - [7:0]
     - R, W1C
     - 0
     - sticky bit per beam: a shadow write or a COMMIT of the beam was
       refused because its last commit had no report in DECISION[b] yet
   * - 0x034
     - COMMIT_LATE
     - [7:0]
     - R, W1C
     - 0
     - sticky bit per beam: a decision report said refused late
   * - 0x040 + 4b
     - DECISION[b]
     - [15], [1:0]
     - R
     - 0
     - [15] new report, cleared by this read. [1:0] outcome, 1 accepted,
       2 refused late, 3 cancelled by a restart of the beam (realignment,
       SRAM or datapath reset).
   * - 0x041 + 4b, 0x042 + 4b
     - DECISION_SLOT[b]
     - [15:0], [7:0]
     - R
     - 0
     - slot number of the decided commit [15:0] and [23:16]
   * - 0x100 + 32b + 4t + w
     - SHADOW[b][t]
     - [15:0]
     - R/W
     - not reset
     - word w (0 is bits [15:0]) of term t of beam b's shadow page, terms in
       the order D, dD, d2D, d3D, Phi, F, G, H. Word 3 of Phi reads zero and
       ignores writes.
   * - 0x200 + 32b + 4t + w
     - STATE[b][t]
     - [15:0]
     - R
     - not reset
     - term t of beam b for the first sample of slot STATE_SLOT, same
       layout. Meaningful only while BEAM_STARTED[b] is set.
   * - 0x300 to 0x30F
     - STATE_SLOT
     - [15:0], [7:0]
     - R
     - 0
     - slot number of that boundary, [15:0] at even and [23:16] at odd
       addresses, the same for every beam (0x300 + 2b and 0x301 + 2b)

SHADOW, STATE and STATE_SLOT live in the evaluator on ``clk_dp``, and COMMIT
is acknowledged only once the evaluator holds it, so these accesses cross to
the datapath and back before RDY rises. No reset clears a shadow page, so the
controller writes every word of a page before its first commit after
configuration.

The latched state and STATE_SLOT change once a slot, when the evaluator
passes the boundary, P + 3 samples before the output does (evaluator
section). The controller reads STATE_SLOT, then the terms, then STATE_SLOT
again, and repeats when the two slot numbers differ. A state read never
returns terms of two boundaries.

A decision report and its slot are read as DECISION[b], then
DECISION_SLOT[b]. Beam b has at most one commit pending, so the two agree when
DECISION_SLOT[b] is read before the next COMMIT to beam b.

INT_N is driven low while a FLAGS bit and its enable are both set, or while
IRQ_ENABLE[15] is set and DECISION_PENDING is not zero. It follows those bits
one control cycle late and is high during a control reset.

Reads while a domain is in reset
--------------------------------

The bus itself answers nothing while the control domain is in reset: RDY
stays low and D is not driven. The other domains can be in reset while the
bus runs, and the table gives what their registers then read. Registers not
listed sit in the control domain and keep their values.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Register
     - During the reset
     - After the release
   * - STATUS[7], datapath ready
     - 0
     - 1, two to three control cycles after ``rst_dp`` falls
   * - STATUS[5], TX ready
     - 0
     - 1, two to three control cycles after ``rst_tx`` falls
   * - STATUS[6], SRAM ready
     - 0 in an SRAM or a datapath reset
     - 1 a few ``clk_dp`` cycles after both are released
   * - STATUS[4], time base locked
     - 0 in a datapath or a TX reset
     - 1 once the time base locks again. After a TX reset alone this takes
       two markers, and the datapath copy flywheels meanwhile.
   * - STATUS[2], STATUS[3], frame lock
     - 0 in the link's RX reset and in a datapath reset. An RX reset of a
       locked link counts as a lock loss (FLAGS[0] or [1] and its counter).
     - 1 once the link has locked again
   * - STATUS[8], gearbox rotated
     - 0 in a TX or a datapath reset
     - the rotation, from the outbound link's next gap between frames
   * - LOCAL_SLOT
     - the slot held when a datapath reset began; counting on through a TX
       reset
     - After a datapath reset, zero until the time base is locked again
       (STATUS[4]) and then the output slot. After a control reset, zero
       until the next slot boundary, although the time base stays locked.
   * - BEAM_MUTE, BEAM_STARTED
     - 0xFF and 0x00 in a datapath reset
     - each beam unmutes and starts as the muting rules of the
       specification say, once a set committed after the reset reaches its
       slot
   * - SHADOW, STATE, STATE_SLOT
     - reads give zero and writes are dropped in a datapath reset
     - SHADOW keeps the words written before the reset. STATE and STATE_SLOT
       read zero until the evaluator's first capture after the time base is
       locked again (STATUS[4]), and STATE then has no meaning until each
       beam starts again. A TX reset alone does not return them to zero.
   * - COMMIT
     - the commit is reported at once as cancelled (outcome 3) for
       COMMIT_SLOT
     - taken once STATUS[7] is set. A commit taken before STATUS[4] is set
       waits without a report until the time base has locked. The first
       lock's realignment then cancels it (outcome 3), and after a datapath
       reset alone it is decided normally once the copy has reloaded.
   * - counters, FLAGS
     - Events of a domain in reset are not raised. Events of any domain
       during a control reset are lost, except late reads, which the
       datapath side holds.
     - Late reads counted during a control reset are added to the late-read
       counter and set FLAGS[9] after the release.

Soft resets
-----------

A SOFT_RESET write requests the resets of bits [4:0] in the control cycle
after it is decoded, two cycles before RDY rises, and the control reset of
bit 5 in the cycle in which RDY falls, so the writing access always
completes. Each request crosses to its domain as a toggle and holds that
domain in reset for 64 cycles of its own clock, released on the second edge
after, 66 cycles in all. A request that reaches a domain still in its soft
reset restarts the 64 cycles, so the domain is released 66 cycles after the
last request. A request to an RX domain whose forwarded clock is absent has
no further effect, because that domain is already held.

The datapath and TX resets begin before the next access can be decoded, so
an evaluator access that follows a datapath SOFT_RESET write completes as in
reset. STATUS[7] and STATUS[5] show the reset from that access on, or from
the one after it when the controller runs at the minimum timing and a
synchronizer resolves late.

The control reset starts on the fourth ``clk_ctl`` edge after the edge on
which RDY falls and lasts 66 control cycles (1.07 us). It returns every
register of the control domain to its reset value and empties the register
block's crossings, and the edge clocks and every other domain run on. An
access whose strobe falls between the fall of RDY and the end of the reset
is never served and has no effect. The controller waits for the reset to end
before its next access, or times out, raises the strobe and starts again.

Register-bus protocol
---------------------

The bus is asynchronous and not multiplexed. The image passes CS_N, RD_N and
WR_N through two flip-flops on ``clk_ctl`` (T = 16.276 ns) and samples A and
D on every edge. An access takes the A and D sampled on the edge on which
its strobe leaves the second synchronizer stage. Every access ends with RDY,
so the controller needs no fixed access time. An access is a read while CS_N
and RD_N are low and a write while CS_N and WR_N are low. RD_N and WR_N must
never be low together.

Each access is a four-phase handshake:

1. The controller sets A and, for a write, D, and pulls CS_N and the strobe
   low. The later of the two falling edges starts the access. A and D must
   be valid by then and stay valid until RDY rises.
2. The image asserts RDY when the access is complete. For a read, D is
   valid at the pins before RDY rises, by the lead that the register-bus
   section of the I/O budget gives.
3. The controller takes the data and raises the strobe or CS_N.
4. The image drops RDY. The next access may start once RDY is low.

The image drives D only inside a read, from before RDY rises until RD_N or
CS_N rises. Its drivers are gated by RD_N and CS_N at the
pins, so they let go a gate delay after the strobe rises, without waiting
for the synchronizers. The controller must release D before it pulls RD_N
low and may drive it again once RD_N is high, so the turn-around is the
controller's own.

The time to RDY depends on what the access reaches:

* a register below 0x100, or a COMMIT whose beams are all refused at once,
  is answered by the control domain alone;
* a SHADOW access and a COMMIT that the evaluator takes add one round trip
  through the crossings to ``clk_dp`` and back;
* a STATE or STATE_SLOT read adds a wait for its word in the evaluator's
  latched-state chain, at most 32 ``clk_dp`` cycles, and waits out a load or
  capture step;
* an evaluator access while the datapath is in reset is answered by the
  control domain alone, and one caught by the start of a datapath reset is
  answered as soon as the block sees the reset.

The cycle counts and the figures at the pins (setup and hold of A and D,
strobe widths and gaps, RDY and read data against the strobes, and the
release of D) are in the register-bus section of the I/O budget. Every
access outside a control reset and its window above gets RDY within the
longest access time given there, and a controller uses that time for its
time-out.

After a reset of the control domain the block waits until it sees no access
(CS_N high, or RD_N and WR_N both high) before it takes one. A strobe that was
low when the reset ended is therefore never served, and the controller times
out, raises it and starts again.

Where requests meet
-------------------

Bus accesses never overlap, so two accesses meet only through their order.
The table lists every case where an access meets another access to the same
state, an event from another domain or a reset, with its outcome or a
statement that the order is free, and the bench that checks it.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Checked by
   * - Shadow write to a beam after its COMMIT, the page being swapped
       included
     - Refused, with SHADOW_ERROR[b] and FLAGS[7], from the COMMIT access
       until the decision report reaches DECISION[b]. The evaluator reads
       the page at the load step and reports only after it, so a swap never
       sees a write. The lock ends in the control cycle in which
       DECISION[b] changes, so a write made after reading the new report is
       always taken. A write made before that read may go either way, and
       SHADOW_ERROR tells which.
     - ``tb_reg_bus``
   * - Shadow write to a beam pending across a control reset
     - The block has forgotten the commit, but the evaluator refuses the
       write, with SHADOW_ERROR[b] and FLAGS[7], until its decision. The page
       keeps the committed word.
     - ``tb_iface_meet``
   * - COMMIT to a beam whose last commit has no report in DECISION[b] yet
     - Refused at once for that beam, with SHADOW_ERROR[b] and FLAGS[7],
       whatever the report will say. A commit already decided late but not
       yet reported is refused in the same way. The earlier commit stands and
       the other beams of the mask go ahead. After a control reset the
       evaluator refuses the new commit in the same way while the earlier
       one is pending or its report has not left.
     - ``tb_commit_report``
   * - COMMIT_SLOT written while a commit is pending
     - The pending commit keeps the slot that COMMIT_SLOT held at its COMMIT,
       whether it is then accepted, refused or cancelled.
     - ``tb_iface_meet``
   * - Two writes to one shadow word before a COMMIT
     - The later write is committed. Every word is written alone, so a write
       never changes another word of the page.
     - ``tb_iface_meet``
   * - Shadow write and a shadow read of the same word
     - The read returns what the last accepted write left.
     - ``tb_reg_bus``
   * - COMMIT near the deadline of its slot
     - Accepted when RDY rose at least P + 4 samples before the rising edge
       of the slot's marker at ``tt_in``, refused as late when it rose later
       than P samples before that edge, either in between. DECISION[b] says
       which. The evaluator section derives the margins.
     - ``tb_commit_window``, ``tb_reg_bus``
   * - COMMIT for a slot already started
     - Refused as late at the next slot boundary. The beam keeps
       extrapolating its current set.
     - ``tb_commit_report``
   * - Counter read across a carry
     - The high word reads the value latched with the low word, so a counter
       read low word first is never torn. Each counter has its own latch.
     - ``tb_reg_bus``
   * - LOCAL_SLOT read across a slot boundary
     - Read 0x008 first: the pair then gives the old or the new slot, never
       a mix.
     - ``tb_iface_meet``
   * - FLAGS bit set by an event in the control cycle of its clearing write
     - The bit stays set. An event that reaches the block after that cycle,
       as every event raised after the write's RDY does, also leaves it set.
     - ``tb_iface_meet``
   * - Decision report arriving with a read of DECISION[b]
     - The read returns the previous report and the new report keeps bit 15,
       so the next read returns it. Every report is read as new exactly once.
       A read of DECISION_PENDING in that cycle shows the bits before the
       report, and the order is free.
     - ``tb_iface_meet``
   * - Latched state read across a slot boundary
     - A state read waits out the load and capture steps and returns the old
       or the new terms with the matching STATE_SLOT.
     - ``tb_ephemeris``
   * - Late reads on several lanes in one cycle
     - Each lane counts one in every ``clk_dp`` cycle in which its
       ``read_late`` is set. The eight bits are summed on ``clk_dp`` and the
       running sum crosses to ``clk_ctl`` through a handshake, so no event is
       lost however close together they come. Eight lanes late once a sample
       for 100 samples count 800.
     - ``tb_late_count``
   * - Events of both links in one cycle (both losing lock and retraining
       together, say)
     - Each link has its own FLAGS bits and counters, and both count. Frames
       dropped on both outbound links in one cycle set FLAGS[10] once and
       count once on each link's counter.
     - ``tb_reg_bus``
   * - Both inbound links losing their forwarded clocks at once
     - Each link drops lock, is flagged and counted, and retrains on its own.
       Its beams mute from their first invalid tap and rejoin at the first
       output slot boundary whose taps are valid again, so the two links
       rejoin at the same boundary or at different ones, and the order is
       free.
     - no committed scenario (below)
   * - Decision interrupt and the read of the report
     - INT_N rises one control cycle after the decode of the read that
       clears the last bit 15, unless an enabled FLAGS bit is set.
     - ``tb_iface_meet``, ``tb_reg_bus``
   * - A status bit, BEAM_MUTE or BEAM_STARTED read as it changes
     - The read gives the old or the new value of each bit, and the order is
       free. Bits that change together can be seen a control cycle apart.
     - not needed, as the order is free
   * - COMMIT or shadow access while the datapath is in reset
     - The access completes. Reads give zero, and writes are dropped with no
       error bit, so the controller waits for STATUS[7] after a datapath
       SOFT_RESET write before it writes a page. A COMMIT is reported at
       once as cancelled for COMMIT_SLOT, and commits pending when the reset
       came are reported as cancelled with their own slots.
     - ``tb_reg_bus``, ``tb_iface_meet``
   * - A realignment or an SRAM reset while commits are pending
     - Every pending commit is reported as cancelled with its slot and every
       beam starts again.
     - ``tb_ephemeris``, at the evaluator's ports
   * - Access in the first cycle after a datapath reset ends
     - The block sees the datapath ready two to three control cycles after
       the release. An access decoded before that completes as in reset, one
       decoded after it reaches the evaluator. The order is free.
     - ``tb_reg_bus``
   * - Several bits in one SOFT_RESET write
     - The requests of bits [4:0] leave in one control cycle, that of bit 5
       when RDY falls. Each domain leaves reset on its own clock, and the
       order of the releases is free.
     - ``tb_reg_bus``
   * - A second SOFT_RESET request to a domain still in its soft reset
     - The 64 cycles restart, and the domain is released 66 of its cycles
       after the second request reaches it.
     - ``tb_iface_resets``
   * - An access started after the RDY of a control SOFT_RESET write
     - Never served and without effect, even when its strobe is held past
       the release.
     - ``tb_iface_resets``
   * - Access in the first cycle after a control reset ends
     - A strobe that falls at or after the release is served normally. One
       that was low at the release is ignored until it is raised. A strobe
       that falls less than two control cycles before the release may also
       be served.
     - ``tb_reg_bus``, ``tb_iface_resets``
   * - A write to a control register and a control reset
     - The reset wins. A register written by an access that the reset
       catches keeps its reset value.
     - ``tb_iface_resets``
   * - Events during a control reset
     - Lost, except late reads, which are counted after the release.
     - ``tb_iface_resets``
   * - LOCAL_SLOT after a control reset
     - Zero until the next slot boundary.
     - ``tb_iface_resets``
   * - Decision reports of commits made before a control reset
     - They still arrive and set DECISION[b] with bit 15.
     - ``tb_commit_report``
   * - TT_CONTROL[1:0] written while the time base is locked
     - The new offset applies to every marker decoded after the write, and
       the flywheel keeps the timing of its last lock or realignment. A
       change of two bits makes every marker count twice as a disagreement,
       and the time base realigns at the TT_CONTROL[7:4]-th, which restarts
       every beam. A change of one bit is absorbed while the markers arrive
       where the flywheel expects them. A marker that arrives a bit away, as
       the receiver allows, then counts twice, and TT_CONTROL[7:4] such
       markers in a row realign the time base. The controller therefore
       writes the offset only while STATUS[4] is clear.
     - ``tb_iface_resets``

Verification
------------

``tb/unit/control/tb_reg_bus.sv`` runs the register block with the evaluator
at the minimum timing of the handshake (A, D and the strobe change together,
the strobe rises as RDY is seen and the next access starts as RDY falls), and
again with random gaps, and flags any cycle in which both sides drive D. Its
commit sweep counts to the datapath boundary, as it has no marker, and so
checks the window widened by the lag of that boundary. ``tb_commit_window``
checks the window against the marker edge through the time base, and
``tb_commit_report`` and ``tb_late_count`` check the rows named above.

Two benches check the rows that no other bench reached, and
``tb/unit/control/run_iface.py`` runs both and 20 planted faults in copies of
the RTL, each of which must fail its bench with its own message, as one of
the checks of ``make ci``. A bench may run more than once with other
plusargs, and a fault is caught when any of its runs fails with the
message.

* ``tb_iface_meet`` runs the register block and the evaluator. It moves the
  slot's high byte at 48 offsets in both directions around a LOCAL_SLOT read,
  clears FLAGS at 96 offsets from the event that sets the same bit, and reads
  DECISION[b] back to back from 64 offsets around the arrival of its report.
  Each sweep fails unless it reaches the coincidence that it is meant for.
* ``tb_iface_resets`` runs the register block and the evaluator with the
  clock and reset unit, the PLL models and the time base on a time-tag line,
  so every reset has its real timing. It reads LOCAL_SLOT and STATE_SLOT
  once a slot after power-up with no marker, measures the soft-reset lengths
  and the start of the control reset, and reads the registers during and
  after datapath, control and TX resets. Two more runs (``+first_tag``, with
  marker 0 tagged 0xFFFFFE and with a tag in the upper half) commit beams 0
  and 1 for the slot of marker 4 before the first lock, and require no
  report and no started beam before the lock and outcome 3 at it. Its last
  step commits all eight beams for slot k + 2 as soon as STATUS[7] is set
  after a datapath reset started 9 to 16 samples before boundary k, and
  requires no report before the reload, outcome 1 for k + 2 and every beam
  started in that slot.

No committed scenario stops both inbound clocks together. The
``clock_stop`` scenario with link 1 stopped at the same instant as link 0,
run once through the top-level testbench on the RTL of 3176ecc and not kept,
matched the model on both outbound links (104 frames each, 244 checks).

Not checked by a bench: the SRAM and RX resets seen from the registers,
which the top-level scenarios reach only through the outputs, a TT_CONTROL
write during a TX reset, and a run of TT_CONTROL[7:4] markers a bit away
after a one-bit change of the offset. The markers of ``tb_iface_resets`` sit
on a sampling instant and land a bit apart from one slot to the next, so
after its one-bit change every second marker counts twice and none
realigns.

.. include:: interface/pins.rst
