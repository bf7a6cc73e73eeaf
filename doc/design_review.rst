Design review
=============

The plan was broken with concrete cases before design work began, and each
fault found is kept here with its fix and the test or run that covers it.
Entries R1 to R22 come from the first review of the plan. Entries S1 to S4
come from a second reading of the plan and the requirements, in which nothing
was run. Entries C1 to C13 come from a review of the specification after the
changes above, made from the requirements and the specification alone; their
cases were worked by hand and by a cycle model of one bank's scheduler.
Entries L1 to L14 come from a reading of the landed design, its testbench
and its interface specification against the requirements, and entries T1
to T14 from the timing closure and the I/O budgets. The
last column names the check that covers each entry, or says that it is still
to be written. Which of those checks exist and pass is stated in the README's
status section.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The SRAM DQ cells had their output and tristate registers on 153.6 MHz
       and the input register on a shifted capture clock. An ECP5 I/O cell has
       one clock, so nextpnr stops on every DQ pin.
     - critical
     - Every SRAM I/O register is clocked at 153.6 MHz. The forwarded clock's
       phase, a fixed capture edge and the input delay come from the I/O
       budget.
     - CI pack of the full design; the SRAM part models of the top-level
       testbench check setup, hold and data-valid windows in every scenario;
       ``tb_sram_ctrl`` fails with the clock at phase 0; SRAM section of the
       I/O budget.
   * - R2
     - The epoch marker was captured in two clocks, and CLKDIVF can start on
       either edge-clock phase, so output latency moved by 4.07 ns between
       resets.
     - major
     - The marker is sampled by an IDDRX2F on the TX edge clock, its edge
       position fixes output time to one bit and selects a two-bit rotation
       of the outbound gearbox. The 92.16 MHz copy passes a synchronizer.
     - Scenario ``tx_resets`` (ten TX resets and ten main PLL relocks,
       CLKDIVF starting on a random edge, every slot-boundary frame at the same
       pin time); ``tb_time_base`` with twenty relocks on both CLKDIVF phases.
   * - R3
     - Valid bits held no slot number, so after an outage the reader played
       51 ms old data as live.
     - critical
     - Each place stores its slot number and a per-frame written bitmap.
     - Scenarios ``clock_stop`` and ``long_outage`` (an outage longer than
       the ring) compared with the model.
   * - R4
     - A ring of 102 places jumps at the 24-bit slot-number wrap and
       overwrote data still to be read.
     - major
     - 64 places, one 24-bit slot number everywhere, modular comparison with
       a half-range window.
     - Murphi models with three places and a slot number modulo six;
       ``tb_slot_queue`` runs across the 2^24 wrap; the beam lane's ``wrap``
       test. No top-level scenario yet starts before the wrap.
   * - R5
     - Rejoin after a lost link landed mid output slot, and the clock
       monitor's mute was not predictable by the model.
     - major
     - Mute per output sample from tap validity, unmute only at an output
       slot boundary; the clock monitor flags and resets the link only.
     - Scenario ``clock_stop`` compared with the model.
   * - R6
     - L was never bounded, so at D = 0 the read side reached a slot still
       arriving.
     - major
     - Per-frame validity, and L, P and the frame lead derived from the write
       path in the specification's latency budget.
     - Scenario ``zero_delay`` on all beams, and
       ``scripts/run_latency_bound.py``, which runs it on a copy of the tree
       with L as committed, which must match every frame, and one below the
       bound of the latency budget, which must leave frames unpredicted. At
       the earlier bound of 169 it matched every frame at L = 192 and left
       50 of 60 frames a link unpredicted at L = 168.
   * - R7
     - A commit reaching the datapath after the read side had used the old
       set gave a mixed set, writes after a commit tore the page, and
       refusals left a permanent error.
     - major
     - One decision per beam and slot, deadline of P samples, shadow page
       locked until the decision, state latched at each boundary, decision
       reported with its slot number.
     - ``tb_ephemeris`` with commits one cycle before, at and after the
       deadline, a shadow write after a commit, a refusal and recovery and a
       commit across the wrap; scenarios ``commit_deadline`` and
       ``late_commit``.
   * - R8
     - The outbound framer released samples one by one and, after a TX reset,
       sent a head of FIFO up to a slot old.
     - critical
     - Whole frames released at their first sample plus the frame lead, older
       frames dropped and counted, newer ones wait, the writer drops while TX
       is not ready.
     - Scenario ``tx_resets``; ``tb_link_loopback`` with the TX domain reset
       alone in mid-traffic.
   * - R9
     - A tag containing 1 1 0 0 0 mimics a marker, and one bit error in the
       first tag shifted every beam by a slot.
     - major
     - Arm after 2.8 us low, width checks, lock on two markers one slot apart
       with consecutive tags, realign only after several agreeing markers,
       header slot window of two slots.
     - ``tb_time_base`` with a reset during a 0xC00000 tag, tag bit errors,
       moved, missing and doubled markers; scenario ``timetag_faults``.
   * - R10
     - Resetting one side of a crossing gave phantom FIFO entries, a sample
       offset and phantom commits.
     - major
     - Both sides of a crossing held in reset together with a peer-not-ready
       handshake, staged words carry their index, the bus takes a strobe only
       after seeing it idle.
     - ``tb_cdc`` with one side reset in mid-traffic; ``tb_link_loopback``
       and ``tb_slot_queue`` with each domain reset alone; ``tb_reg_bus`` with
       a strobe held across a reset; scenario ``datapath_reset``.
   * - R11
     - A 32-bit crossing at the payload rate overflowed on header and CRC
       words, and holding a frame for its CRC jumped a Gray pointer.
     - major
     - 128-bit crossing words drained faster than filled, and a single-clock
       frame store holds a frame until its CRC verdict.
     - Scenario ``crc_errors`` at plus and minus 200 ppm; ``tb_rx_drift``
       with no idle words.
   * - R12
     - One bit error in the frame delimiter lost a whole slot, and a slipped
       receive divider streamed zeros as valid.
     - major
     - Every expected frame written while locked, data or zeros; loss of lock
       after consecutive bad frames.
     - ``tb_link_loopback`` with single errors in the start-of-frame code,
       payload and CRC word, and a two-bit receive-divider slip.
   * - R13
     - A multiplexed bus behind synchronizers needs about 49 ns of address
       hold after ALE.
     - major
     - Non-multiplexed asynchronous bus with RDY and stated timing.
     - ``tb_reg_bus`` at minimum bus timing; the top-level bus model checks
       every access.
   * - R14
     - After a datapath reset a beam restarted from absolute terms of an
       earlier slot.
     - major
     - After a datapath reset a beam stays muted until a set committed after
       the reset reaches its slot.
     - Scenario ``datapath_reset``.
   * - R15
     - An extrapolated delay drifted below 0 or past 20 ms and read stale
       places.
     - minor
     - A delay outside the range mutes the beam from the next output slot
       boundary and is flagged.
     - Scenario ``delay_leaves_range``; ``tb_ephemeris`` ramps through zero
       and past 64 slots.
   * - R16
     - Bank B needs 96 pins and banks 4 and 6 have 88, and two counts of the
       plan were wrong.
     - minor
     - Bank B DQ[71:64] on bank 8 at 1.8 V with a 1.8 V configuration flash.
     - ``make pins`` in CI; full-size place and route with the real pin
       file.
   * - R17
     - Wide counters read as two words tear at a carry.
     - minor
     - The high word is latched when the low word is read.
     - ``tb_reg_bus`` reads a counter across a carry and shows a high-word
       first read tearing.
   * - R18
     - With the SRAM clock forwarded at phase 0, address and data change
       0.3 ns after the clock, less than the part's hold time.
     - major
     - Each bank's clock is forwarded from its own PLL output with the phase
       that the I/O budget sets.
     - SRAM section of the I/O budget; the part models' setup and hold
       checks; ``tb_sram_ctrl`` fails at phase 0, 1.0 and 5.9 ns.
   * - R19
     - After a read the SRAM still drives DQ when the FPGA turns its drivers
       on.
     - minor
     - One idle cycle between a read and a write, within the bandwidth
       budget.
     - Bus-contention lines of the I/O budget; the part models flag two
       drivers; ``tb_sram_ctrl`` fails without the idle cycle.
   * - R20
     - Two outbound CLKDIVFs start in independent phases, so the two links
       can leave 4.07 ns apart.
     - major
     - One CLKDIVF for both right banks through the ECLK bridge.
     - Scenario ``tx_resets`` compares the slot-boundary pin times of both
       links.
   * - R21
     - One routed hop to a bank 8 DQ cell took 4.80 ns, and bank B's address
       and data are about 100 columns apart.
     - major
     - Two register stages each way per controller, with separate last
       stages for bank B's address and data.
     - Worst 153.6 MHz paths of the first full-size runs, recorded; the
       clock is not met yet.
   * - R22
     - An unregistered EBR read, a route across DSP rows and an unregistered
       multiplier filled a 92.16 MHz cycle.
     - major
     - Every EBR output and multiplier input and output registered, one
       multiply per stage. The evaluator's data registers take no reset (331
       flip-flops on its copy of ``rst_dp``, was 9,795), each track's shadow
       page is written from its own registered copy of the word and address,
       and state reads are registered at the chain taps and before the
       response.
     - Out-of-context runs of each unit at 122.9 MHz, figures in the unit
       sections; ``tb/unit/control/ooc.py`` fails above 400 reset
       flip-flops; ``tb_ephemeris`` from random register values. ``clk_dp``
       met on every seed of release run AG.
   * - S1
     - A marker edge on the boundary between two bits of the four-bit group
       is sampled in one bit after one reset and in the next after another,
       and the two-bit decision flips, so every output moves by 4.07 ns.
     - major
     - A board-calibrated bit offset (TT_CONTROL) before the two-bit decision
       keeps the thresholds away from the nominal edge, and markers that
       differ by one bit are accepted as agreeing.
     - ``tb_time_base``: the edge on a sample instant with one bit of jitter
       over twenty relocks on both CLKDIVF phases leaves the same pin time,
       and with the offset at 0 the same runs fail; scenario ``tx_resets``.
   * - S2
     - A link down for 2^24 slots (2 h 20 min) leaves its places holding slot
       numbers that match again at the wrap, and up to 32 ms of old samples
       are sent as live.
     - major
     - At each output slot boundary the place (t + 3) mod 64 of both links is
       invalidated whether or not the link is up; realignment invalidates
       every place.
     - Murphi message model, whose fault without the boundary invalidation
       fails; the model's ``test_muting`` over a 2^24-slot outage;
       ``tb_slot_queue`` checks the invalidation at every boundary.
   * - S3
     - After a time-base realignment the delay and phase are running sums
       for the old time, so beams resume with a delay error of hundreds of
       samples and random phases.
     - major
     - A realignment starts every beam: muted until a set committed after it
       reaches its slot, then that set's absolute terms are loaded.
     - Scenario ``realign``; ``tb_ephemeris`` with a 100-slot realignment;
       ``tb_time_base`` shows a TX reset alone gives no realignment.
   * - S4
     - A 64-sample frame does not end on a three-sample SRAM word, so one
       word in three straddles two frames and is either stale after a loss or
       waits for the next frame's CRC.
     - major
     - 48-sample frames, 320 a slot, 16 whole words a beam, 38 of 48 word
       times on the link.
     - Scenario ``clock_stop`` compared with the model.
   * - C1
     - Four beams of a bank at a fast delay step (2 samples a sample) whose
       word requests fall on different samples leave too few cycles for
       writes, because every write needs an idle cycle on each side: about
       0.20 writes a cycle against 0.27 needed. The write backlog grows
       without bound, frames are discarded after about 85 us and every beam
       of the link mutes. At one sample a sample with spread phases the write
       step already takes the whole 20-sample allocation.
     - major
     - Writes get turns. A turn opens when write work waits and no read head
       is valid, or after 24 reads have passed a waiting write, and keeps 12
       operations while reads wait, so writes hold at least 30.8% of the
       bank (27.1% needed) at any read load. The read wait is at most 17
       cycles, R stays 12, and the write step is at most 21.8 samples by
       derivation, allocated 22, so L = 192 keeps 21 samples of margin.
     - ``tb_slot_queue +fast`` at phases 0000, 0011 and 0120 and six frame
       offsets (at most 14.11 samples), failing when a turn ends as soon as a
       read waits; ``tb_queue_write_share`` at phases (0, 0, 1, 1) and
       (0, 1, 2, 0) at the fastest step (13.65 samples) and with spread
       phases at one sample a sample (3.45), failing when writes are shut
       out while a read waits; the pipeline model's read-wait and bus-gap
       properties with three planted turn faults.
   * - C2
     - The read port has no ready. When an SRAM reset ends, a lane can send a
       request in the cycle where its copy of ``sram_ready`` is already high
       but the request crossing still refuses; the request is lost but stays
       listed, every later response pairs with the request before it, and the
       beam plays its input one word late, unmuted.
     - major
     - The read port has ``rd_req_ready``, a register of the request
       crossing. The lane lists a request only when it is taken, a refused
       request's word is an invalid tap, and ``sram_ready`` rises at least one
       edge after the ready.
     - The beam lane bench refuses three cycles after ``sram_ready`` returns
       and twelve mid-stream; it fails when nothing is refused and when the
       lane lists on send. ``tb_queue_read_ready`` releases the SRAM reset on
       15 successive ``clk_sram`` edges against request bursts and finds no
       wrong word in 65,285 taken requests; it fails on a late
       ``rd_req_ready``.
   * - C3
     - TT_CONTROL[1:0], the board's marker offset, returned to zero at every
       hard and control reset, and the time base locks before the controller
       writes it, so on a board that needs offset 1 the boundary would leave
       4.07 ns apart from one reset to the next.
     - major
     - The offset's reset value is the top-level parameter MARKER_OFFSET, set
       from the board's calibration, so every reset restores it before the
       time base can lock.
     - ``tb_reg_bus`` builds the register block with offset 1 and reads it
       after the external and the control reset; it fails with the old
       reset value. The twenty-reset pin-time run through the register block
       is still to be written.
   * - C4
     - Out of context the slot queue reached 152 to 174 MHz against 204.8
       MHz, its worst path one merged reset synchronizer driving crossings of
       both banks.
     - major
     - Every crossing cell has its own reset OR and synchronizers, kept apart
       in synthesis, and the queue's crossings register their full and empty
       tests. The data crossing follows the token crossing by an entry
       carried with each token, and only the read grant sees the read heads.
       Each bank's blocks take their own copies of the SRAM reset. With the
       manager the slot queue reaches 157.1 and 158.8 MHz out of context on
       seeds 1 and 2.
     - ``tb/unit/queue/manager_timing.sh`` and the full-size runs in
       ``runs/``; not met.
   * - C5
     - The pipeline model checks the six-stage queue pipeline first
       specified, not the seven-stage one with its forwarding from S2, S3 and
       S4, so a wrong order of the S4 and S5 updates would pass.
     - major
     - The pipeline model is being brought to seven stages with those
       bypasses.
     - ``make model`` with planted faults of the new bypasses; see the slot
       queue section for its state.
   * - C6
     - The commit window is stated against the datapath copy of the slot
       boundary, which lags the marker edge by 2.25 to 3.67 samples, so a
       commit refused by the stated rule can be accepted when judged from the
       marker.
     - minor
     - The commit rules now count to the rising edge of the slot's marker at
       the time-tag pin. The evaluator decides three samples before the load
       step (``DECIDE_EARLY``), which the evaluator section derives to accept
       from P + 3.42 and refuse below P + 0.84 samples before the edge.
     - ``tb_commit_window`` at 134 marker positions over a sample and every
       TT_CONTROL[1:0] value: RDY 0.02 to 0.46 samples outside P + 4 is
       always accepted and 0.04 to 0.48 inside P always refused. It fails
       with the decision one sample early or late (derived window) and two
       early or three late (rule probes). Both ends of the lag are reached
       since entry L3.
   * - C7
     - A delay below about -24 samples puts the newest tap in a frame not yet
       written, so the beam mutes at once rather than at the next boundary as
       the text on delays out of range suggests.
     - minor
     - The mute rules now state that a delay below about -24 samples within
       a slot mutes at once by the tap rule; the model predicts tap validity
       from frame times and so predicts it.
     - Scenario ``delay_below_range``: the model mutes beams 2 and 5 from
       index 144 and the RTL matches; a lane that mutes only at a boundary
       fails with 7 mismatched frames a link.
   * - C8
     - After a realignment that moves time back, frames already queued in the
       outbound link are sent later with samples of the old timeline and
       their beam flags set.
     - minor
     - From a jump of TX time to the next TX slot boundary the outbound link
       discards every queued frame. That boundary starts a new epoch and
       collection restarts at index 0. The first lock after a TX reset is
       exempt.
     - ``tb_tx_realign`` moves time back by 30, 200 and 480 samples and fails
       with old frames kept or with frames never resuming;
       ``tb_gearbox_realign``; scenario ``realign_back``.
   * - C9
     - The outbound gearbox rotation is held until a TX or datapath reset, so
       a realignment by two bits mod 4 leaves the boundary two bits off until
       the next TX reset moves it.
     - minor
     - The rotation takes ``tx_rotate`` at every frame period whose CRC and
       send stages are idle.
     - ``tb_gearbox_realign`` on both CLKDIVF phases and with offset 1;
       ``tb_tx_realign`` fails with the rotation held.
   * - C10
     - After a datapath reset the local slot is unknown until the copy
       reloads, so every good inbound frame meanwhile is counted as a dropped
       header and flagged.
     - minor
     - The time base's lock gates the inbound header window and its
       dropped-header count, and the outbound collection.
     - ``tb_link_loopback`` with the time base unlocked, failing when headers
       are counted while unlocked; scenario ``datapath_reset_counters``
       reads FLAGS and the header-dropped counters through the register
       bus (``tb/unit/link/run_review.sh``).
   * - C11
     - Read from the specification, the late-read counter would cross each
       event with a pulse synchronizer that needs four destination cycles
       between pulses, so eight lanes late for 100 samples would count about
       50 instead of 800.
     - minor
     - The interface specification now states that the eight ``read_late``
       bits are summed on ``clk_dp`` and the sum crosses to ``clk_ctl``
       through a handshake.
     - ``tb_late_count`` counts 800, 1,600 and 4,000, and 800 again after a
       control reset. It fails when cycles are counted in place of lanes.
   * - C12
     - The link section gives two outcomes for a missing frame while locked:
       zeros at the expected frame with lock kept, or loss of lock and
       retraining.
     - minor
     - A missing frame while locked is a bad frame: it is written as zeros and
       the lock is kept unless it is the fourth bad frame in a row. While
       unlocked, a missing frame retrains. Table, text and model agree.
     - ``tb_missing_frame`` (lock kept, retraining refused, three lanes with a
       CRC error) and the model's ``LostHeaderTest``, which fails on a
       retraining model.
   * - C13
     - A commit for a beam whose previous decision report has not yet left is
       refused at once with SHADOW_ERROR, which the interface specification
       does not list.
     - minor
     - Listed in the interface specification: a COMMIT for a beam whose last
       commit has no report in DECISION[b] yet, a late one included, is
       refused with SHADOW_ERROR[b] and FLAGS bit 7, and after a control
       reset the evaluator refuses it in the same way.
     - ``tb_commit_report``: beam 7 is refused up to 500 ns after its
       decision and taken from 600 ns on, after its report is read. It fails
       when a commit may replace a pending one.
   * - L1
     - The top-level testbench took the output delay from the first
       slot-boundary frame of each run and checked later frames against it,
       so an extra outbound register (8.14 ns later) or a gearbox one bit off
       from start-up passed every scenario.
     - major
     - The latency budget derives the output delay, 29.5 link bits after the
       marker (60,017,903 fs, within 10 ps), and 8,132.935 ns pin to pin
       apart from the commanded delay. The model writes the figure and every
       output acquisition, at start-up and after each reset and relock, is
       timed against it.
     - The 25 CI scenarios. One more ``clk_tx`` register on the outbound
       lanes fails ``zero_delay`` at 68,155,925 fs. A gearbox one bit off
       is caught by the same check but was not planted.
   * - L2
     - Frames nearest an X record were accepted at any time, and missing or
       CRC-failing frames were excused in quiet windows, without limit. A
       TX-reset window one slot wider in the model (939 X records against
       886) and lanes lost after a control reset both passed.
     - major
     - ``run_tb.py`` derives each link's most X records from the played
       events, apart from the model, and allows no excused frame, since each
       window starts at the first frame that can still be on the line.
       Exceeding either fails the scenario.
     - The 25 CI scenarios. The widened model window fails ``tx_resets``
       (939 against 887) and lanes zeroed after a control reset fail
       ``quiet`` (3 excused against 0). No CI scenario has an RX, SRAM or
       control reset inside the checked span, so the excuse bound is only
       exercised by that probe.
   * - L3
     - The commit-window bench reached a marker lag of 2.34 to 3.02 samples,
       so no commit at the deadline was made at either end of the lag, and
       the derivation's own terms summed to 2.25 to 3.42 samples plus an
       unstated capture delay.
     - minor
     - The evaluator section derives the lag term by term as 2.25 to 3.67
       samples, with 0 to 5 bit times of capture delay assumed, and the
       window as P + 3.42 and P + 0.84 samples. The bench shifts the clock
       phases, models the capture delay and a late route, and places both
       ends.
     - ``tb_commit_window`` reaches 2.250 and 3.666 samples, and at each end a
       commit one cycle before and at the deadline is accepted and one cycle
       after is refused. It fails with the deadline one cycle late and with
       the late route left out.
   * - L4
     - The later satellite switchover gives each beam a second track. Built
       like the first, it adds about 6,200 LUTs and carry cells to the
       evaluator alone, above the 4,795 that a tenth of the design allows.
     - major, for the switchover
     - No RTL change now. The evaluator section gives the estimate per unit
       and an arrangement that fits, with the incoming track in block RAM
       stepped once a slot on two multipliers (about 1,400 in all).
     - None yet. The switchover RTL must be synthesized out of context
       against 4,795 and a switchover scenario matched against the model.
   * - L5
     - After a control reset LOCAL_SLOT reads 0 for up to one slot while
       STATUS[4] shows the time base locked, because the datapath side sends
       the slot only when it changes.
     - minor
     - The outcome is stated in the interface specification. The slot is not
       yet sent again when the crossing leaves reset.
     - ``tb_iface_resets`` step 6 checks the stated outcome.
   * - L6
     - A one-bit TT_CONTROL[1:0] change while locked moves the far-side
       markers by the bit that the receiver accepts, and they count as
       disagreements (4 in 4 slots in the bench), so enough of them in a row
       realign the time base and start every beam again.
     - minor
     - The controller writes the offset only while STATUS[4] is clear, as
       the interface specification states.
     - ``tb_iface_resets`` step 10. No bench runs enough far-side markers in
       a row to realign.
   * - L7
     - An access started after the RDY of a control SOFT_RESET write is
       dropped and never gets RDY, which the interface specification did not
       say.
     - minor
     - Stated in the interface specification, with the wait of about
       1.2 us that the controller must allow.
     - ``tb_iface_resets`` steps 2, 4 and 5.
   * - L8
     - STATUS[0] and STATUS[1] never read 0, because a PLL out of lock resets
       the control domain, so a lock loss looks like an external reset.
     - minor
     - None. The interface specification states it.
     - None. No bench drops a PLL lock while the control domain runs, which
       the design does not allow.
   * - L9
     - After power-up with the reference running and no marker, LOCAL_SLOT
       read 1, 2, 3 and on, one more a slot, while STATUS[4] was clear,
       because the datapath copy of the time base flywheels from reset
       before its first load and the register block sent every change.
     - minor
     - The slot is sent as zero until the copy has been seen locked since
       the datapath reset. A TX reset does not clear that, so LOCAL_SLOT
       counts on through it as the reset table states.
     - ``tb_iface_resets``: LOCAL_SLOT once a slot for six slots with no
       marker, and in every slot after a TX reset until the time base locks
       again.
   * - L10
     - A beam muted at -200 samples whose delay rises 0.99 samples a sample
       stayed muted at the next boundary (275.2 samples, every tap written
       long before), because the lane kept the not-valid verdict of a word
       read before its frame was written while n_int stood still.
     - minor, far outside the delay-rate envelope
     - A window word whose last read came back invalid, or whose request
       was not taken, is read again in a free request slot, newest first,
       and a limit keeps each lane at two requests in three samples outside
       a start window (beam lane section). A word can still read invalid for
       a few samples after its frame is written, while an earlier read of it
       is in flight.
     - Scenario ``read_index_still``, the lane bench's ``refresh`` test, its
       lane scenario (a word written during a stretch of steps of 0 across a
       boundary) and its ``invalid`` test of the request limit.
   * - L11
     - The SYNCASYNCNET waivers named a file only, so the fatal rule was off
       for every line of three files, one row was stale and the stated
       reason (pin registers) was false. The warnings came from the
       simulation-only checks of ``slot_queue`` and ``sram_ctrl``.
     - minor
     - The checks wake on their reset, so lint gives no such warning and no
       waiver remains. A waiver now names category, file and line, and a row
       that matches no warning fails.
     - ``tests/checks/test_check_lint.py``: a warning on another line of a
       waived file, a stale row and a row without a line fail.
   * - L12
     - The documents told the board to make x + offset even for the earlier
       of the marker's two samples. The IDDRX2F closes a group with the
       sample taken on the SCLK edge, so the image pairs x + offset odd with
       the even value above it, and under the stated rule a relock could
       move the boundary by two bits.
     - major, for the board
     - The time-tag section and the I/O budget give 2 floor((x + offset - 1)
       / 2) + 30 bits after the reference edge and the odd rule, and the
       latency table gives k = 0 and k = 2 for phases A and B.
     - ``tb_time_base`` jitter runs (position 1 of the group, offset 1) pass
       and fail with offset 0. No top-level scenario relocks with a jittered
       marker through the IDDRX2F model.
   * - L13
     - After power-up with the reference running and no marker, STATE_SLOT
       read 1, 2, 3 and on, one more a slot, while STATUS[4] was clear,
       because the evaluator latched the slot of the unloaded datapath copy
       at every capture.
     - minor
     - STATE and STATE_SLOT read zero until the first capture after the copy
       has been seen locked since the datapath reset. A TX reset does not
       clear that.
     - ``tb_iface_resets``: STATE_SLOT once a slot with no marker, after the
       lock and after a TX reset.
   * - L14
     - A commit made before the first lock (marker 0 tagged 0xFFFFFE,
       commit for slot 0x000002) was reported accepted at 39.45 us and its
       beams started, then stopped at the lock's realignment (61.36 us) with
       their report still saying accepted. With a tag in the upper half it
       was refused late. After a datapath reset alone, a commit for k + 2
       made as soon as STATUS[7] was set was refused late before the reload
       at k + 1. The evaluator decided against the unloaded copy's count.
     - major
     - No decision is taken until the lock has been seen since the
       datapath reset, so such a commit waits. The first lock's realignment
       cancels it (outcome 3), and after a datapath reset alone it is
       decided against the reloaded slot.
     - ``tb_iface_resets``: the two ``+first_tag`` runs and its last step,
       and a planted fault of ``run_iface.py`` that takes the decision
       without the flag.
   * - T1
     - A lane mixer's fabric operand register was placed 75 columns from its
       MULT18X18D (run L, seed 1), so a 5.32 ns route and the multiply shared
       one 10.85 ns cycle. The inferred multipliers left the route in the
       multiply's cycle.
     - major
     - Every lane multiplier uses the block's own operand and output
       registers and a fabric copy of the product, so the routes into and out
       of a DSP row are register to register. The lane latency grows from 59
       to 63 cycles inside its allowance, and the pin time is unchanged. The
       floorplan holds each lane's multipliers and their operand and product
       flip-flops to a box on a DSP row.
     - ``ooc_report.py`` fails a multiplier without its registers; the
       ``datapath_gate`` bench runs the synthesized Farrow and mixer; the lane
       out of context and the full-size runs N to R.
   * - T2
     - One register of the datapath reset in the slot queue reached the
       crossings of both banks (run L, seed 4, 12.99 ns, and reset routes of
       6.65 to 11.80 ns against 6.51 ns).
     - major
     - A kept copy of the datapath reset for each bank and one for the slot
       word and the ready chain.
     - The sign-off check's crossing rule on every full-size seed.
   * - T3
     - Copies of one register held in a vector merged back into a single
       flip-flop in synthesis even with their process kept, so the nine SRAM
       ready copies were one net, and the two managers' slot-word registers,
       equal because they depend only on the shared slot word, became one set
       beside bank B that bank A read across the die (runs O and Q).
     - major
     - Each copy is a register of its own, declared in a generate block of
       its own and written by a kept process (SRAM ready, slot word of each
       bank, the evaluator's result valid and time for each lane). An array
       of copies declared outside the generate block still merged (the slot
       words in release run S), so 5455b60 moved them inside.
     - The synthesized netlist of 5455b60: 9 distinct ready copies, 8
       result-valid and time copies, and a slot word of each bank on its own
       bits. ``tb_ephemeris`` checks every lane copy each cycle and fails
       with one copy a cycle early. The worst paths of run U stay within one
       bank.
   * - T4
     - The evaluator's single result-valid register enabled about 110
       capture registers in each of the eight lanes, a 9.21 to 9.87 ns route
       once the lanes spread over two DSP rows.
     - major
     - A kept copy for each lane (T3), and a kept phase copy for each
       beam's output stages inside the evaluator, whose single phase
       register reached bank 4's stages in a 10.43 ns route in release run
       S (5455b60).
     - Release run S and run U.
   * - T5
     - The hard reset reached the inbound domain reset synchronizers from the
       reset pin at the right edge through an OR beside the link at the left
       edge, 8.52 ns after launch against 8.14 ns (run L, seed 2), and the
       inbound domain resets left the clock and reset unit between the banks
       (run Q, up to 9.15 ns).
     - major
     - An inbound domain takes the hard reset from its own synchronizer, and
       the floorplan holds each inbound domain's monitor, sequencer and reset
       with the inbound links.
     - The sign-off check's crossing rule on every full-size seed.
   * - T6
     - The inbound forwarded clocks were timed at nominal although they may
       run 200 ppm fast, and the inbound link was timed out of context at
       163.8 MHz.
     - minor
     - The constraint file times them at 245.81 MHz and the out-of-context
       targets come from nominal plus drift (163.9 MHz).
     - ``check_ooc.py`` fails a run constrained at another frequency; the
       sign-off check compares every constraint with the clock table.
   * - T7
     - Whole-unit regions (35,400 cells) kept the static placer in strict
       legalisation for over 27 minutes on every seed (run M), because its
       solver does not see regions, and the heap placer found no legal site
       for a queue cell under the same regions (run N).
     - major, for the flow
     - The floorplan holds only flip-flops and multipliers, about 17,800
       cells, and the static placer stays.
     - Every seed of runs N to Q legalised in minutes.
   * - T8
     - The lanes of one bank placed across the whole width of a DSP row drew
       the read side of that bank's response crossings to the far edge, so
       the write side's own space test spanned 60 columns (run N).
     - major
     - The lane boxes sit beside their own bank, and each bank's lane
       crossings are held with its manager.
     - Full-size run Q and release run S.
   * - T9
     - The epoch marker's edge midway between two TX sample instants, with
       one bit of jitter, can be seen at three positions, so a reset can move
       the output by two bits.
     - major
     - The board holds the marker edge within 0.50 ns of a sample instant,
       as the marker section of the I/O budget states, or a delay cell on
       ``tt_in`` places it.
     - ``io_budget.py`` computes the marker margin (+0.176 ns a side). The
       time-base bench has no case with the edge midway.
   * - T10
     - The interface specification promised read data one control cycle
       before RDY, and the routed design gives 12.17 ns at the pins, because
       the data enable passes two gates.
     - minor
     - The interface specification gives the lead by the I/O budget's routed
       figure.
     - ``io_budget.py --sdf`` on a routed seed.
   * - T11
     - The gate-level smoke run of the synthesized design failed from frame
       1007 of ``zero_delay`` (beams 0 and 2 of each link wrong, then only
       beam 3 flagged), while every RTL scenario passed. The queue manager's
       one-hot read pointer indexed its neighbours with ``2'(b - 1)`` on an
       ``int`` loop index, a signed two-bit value that is out of range at
       b = 0. Synthesis read those bits as don't-care and Verilator as bit 3,
       so in the netlist a read popped one beam's head and issued another
       beam's address (edge 18 of ``tb_slot_queue``).
     - critical
     - The neighbours are indexed by (b + k) mod 4 on the ``int``. An
       elaboration of the whole design through read_slang and proc has no
       other constant-x term in a logic operation.
     - The gate-level smoke run of ``make release``, and
       ``tb/unit/queue/gate_lockstep.sh``, which runs the synthesized manager
       beside the RTL one on the four queue benches and fails on the old
       manager.
   * - T12
     - After the lane's tap-word retries no seed met the SRAM clock (123.5
       to 148.7 MHz over ten seeds of run Z3). The worst path of seed 1 had
       a 5.03 ns route between tiles four apart in bank B's manager, a
       detour through a crowded region rather than distance.
     - major
     - router2 runs with its timing-driven rip-up, which alone gave 152.1 to
       154.1 MHz on the same placements (run RIP). The three paths left on
       top were shortened: the window test compares the slot's high bits
       with t_low's and (t_low + 8)'s in registered parts instead of after a
       24-bit subtraction, the clear engine's group read carries the group
       bit so its decision is an OR of eight, and the beam number is encoded
       from a pointer copy after its register.
     - Runs AB and AC, the sign-off of every full-size seed, and the queue
       benches and the gate lockstep run, which pass on the new manager.
   * - T13
     - The SRAM reset crossing missed its bound of one SRAM period on seeds
       1 and 4 of release run AA and on seeds 3 and 4 of run RIP (up to
       7.60 ns against 6.51 ns). The shared hard reset OR sat beside the
       reset pin at the right edge and reached the SRAM reset's OR in the
       centre through a 5.2 ns route, and on seed 1 the first synchronizer
       stage was placed 30 tiles from its OR.
     - major
     - The datapath, SRAM and TX resets each take a kept LUT4 copy of the
       hard reset OR, and the floorplan fixes each of the two central
       drivers with its first stage to one slice. Holding the stages and
       the OR's flip-flops to a region instead stalled the legaliser on two
       seeds of run AB.
     - The crossing rule of the sign-off on every full-size seed.
   * - T14
     - The hard reset copies of T13 reached the netlist as LUT4 cells
       without INIT, a constant zero, because read_slang drops a parameter
       override on a cell whose declaration it lacks. The datapath, SRAM
       and TX domains of that netlist took no hard reset. The gate-level
       smoke run passed on it, and the four-state run of release run AF
       failed.
     - critical
     - ``scripts/synth_cells.v`` declares LUT4 with INIT. The four-state
       run has a LUT4 model that resolves an unknown input where the table
       agrees.
     - The netlist check of CI fails on any LUT4 without INIT (it fails on
       the netlist of 7672f50, and ``tests/checks/test_tools.py`` plants
       one), and the four-state run of ``make release``.
