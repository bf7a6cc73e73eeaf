Slot queue manager
------------------

The queue manager runs in the ``clk_sram`` domain (153.6 MHz) between the
crossing FIFOs of ``slot_queue`` and the two SRAM controllers. It has one
pipeline a bank. Each pipeline accepts one operation a cycle, looks up and
updates the place tables of its link, and hands at most one access a cycle to
its controller. The two pipelines share only the slot word from the time base,
so the rules below are written for one link and hold for both.

Operations
~~~~~~~~~~

Every table change and every SRAM access is an operation that passes through
the pipeline in order. The order of two operations at stage S0 is therefore
the order in which their effects are seen, and most races reduce to that
order.

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - SRAM access
   * - W (word)
     - write token with ``wr_mark`` = 0
     - write
   * - M (mark)
     - write token with ``wr_mark`` = 1
     - none
   * - R (read)
     - read request of one of the link's four beams
     - read
   * - INV (invalidate place)
     - slot word at an output slot boundary
     - none
   * - INV_ALL (invalidate every place)
     - slot word after a time-base realignment
     - none
   * - NOP
     - read-to-write gap, or nothing to do
     - none

For a W the place is ``wr_slot[5:0]`` and the frame is ``wr_word[12:4]``. For
an M the frame is ``wr_word[8:0]``. For an R the place is ``rd_req_slot[5:0]``
and the frame ``rd_req_word[12:4]``. The SRAM address is {beam, place, word}
as in the SRAM queue section.

Inputs on the SRAM clock
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal (``clk_sram``)
     - Width
     - Meaning
   * - ``wq_valid``, ``wq_ready``, ``wq_mark``, ``wq_beam``, ``wq_slot``,
       ``wq_word``
     - 1, 1, 1, 2, 24, 13
     - head of the link's write token backlog, fields as in the ``rx_link``
       token stream without the data
   * - ``wq_new_run``
     - 1
     - the token does not continue a run (below)
   * - ``wd_data``, ``wd_ready``
     - 72, 1
     - head of the link's write data backlog, taken at S2
   * - ``rq_valid[b]``, ``rq_ready[b]``, ``rq_slot[b]``, ``rq_word[b]``
     - 1, 1, 24, 13
     - head of beam b's read request buffer
   * - ``rq_arriving[b]``
     - 1
     - beam b's head is valid from the next cycle
   * - ``ts_valid``, ``ts_realign``, ``ts_slot``
     - 1, 1, 24
     - slot word from the ``cdc_handshake`` of the time base

The ``clk_dp`` side sends a slot word with the new ``local_slot`` at every
``slot_boundary``, and a slot word with ``ts_realign`` set and the new local
slot at every ``realign``. It also sends the current local slot, with
``ts_realign`` set, as soon as the handshake is ready after either side's
reset. A word still waiting when the next event comes is replaced by the newer
slot with its realign bit set, so that the queue manager invalidates every
place rather than miss the place of a skipped boundary.

Write staging. The token fields of a write token cross to ``clk_sram`` in a
``cdc_fifo`` of 16 words, and its 72 data bits in two follower ``cdc_fifo``
cells of 36 bits and 32 entries, which take the same entry. Each token
carries the entry of its data word, and the token
crossing passes that entry to the data crossing as it hands the token on, so
the data crossing has no pointers and its load never waits for the token
side. The token and its data then wait in two backlog FIFOs of 512 words
(one DP16KD pair each), the data backlog two cycles behind the token backlog.
The scheduler pops only the token backlog, and the manager takes the data
word at S2, so no pop ever reaches the 72 data bits. Each backlog keeps its
head in four registers and has registered ``out_valid`` and ``in_ready``, and
takes words while it holds fewer than 480. It must hold at least 128 tokens
(two frames), so that the frame store is not held back by the short waits of
the write stream behind read groups.

The run flag ``wq_new_run`` is worked out on ``clk_dp`` as each token is
accepted. It is clear when the token accepted just before was a W of the same
slot and frame (the frame of an M is ``wr_word[8:0]``), and set otherwise,
also for the first token after a reset of either side. Tokens flushed by an
SRAM reset can leave the flag clear for a token whose run the manager never
saw. The manager then finds the run not good and sets no bit for that frame.

Read staging. Each beam's requests cross in a ``cdc_fifo`` and wait in a
two-word buffer whose push and pop move only pointers. Every crossing of the
slot queue registers its full and empty tests (``STATUS_REGISTERED``), so
each side sees the other's moves one cycle later and no pointer comparison
lies between a crossing's status and the enables of its registers. The beam
lane sees its own read port on ``clk_dp``:

.. list-table::
   :header-rows: 1

   * - Signal (``clk_dp``)
     - Width
     - Direction
     - Meaning
   * - ``rd_req_valid``, ``rd_req_slot``, ``rd_req_word``
     - 1, 24, 13
     - in
     - one word request
   * - ``rd_req_ready``
     - 1
     - out
     - the request crossing takes a request in this cycle
   * - ``rd_rsp_valid``, ``rd_rsp_data``, ``rd_rsp_ok``
     - 1, 72, 1
     - out
     - one response, in the order in which the requests were taken
   * - ``sram_ready``
     - 1
     - out
     - both domains are out of reset, one signal for all eight ports

A request is taken in a cycle in which ``rd_req_valid`` and ``rd_req_ready``
are both set, and only a taken request is answered. ``rd_req_ready`` is a
register on the write side of the beam's request crossing. It is low while
either side of that crossing is held in reset and while the crossing holds 16
requests. After a reset it rises on the fifth ``clk_dp`` edge after
``rst_sram`` ends, or on the fourth after ``rst_dp`` ends if that is later.
The lane must therefore list a request as outstanding only in the cycle in
which it is taken. A request that is refused is lost, and its word is an
invalid tap until the lane reads it again (beam lane section).

``sram_ready`` falls as soon as either domain reset is asserted and rises on
the sixth ``clk_dp`` edge after ``rst_sram`` ends or the seventh after
``rst_dp`` ends, whichever is later, and so at least one edge after
``rd_req_ready``. It tells the lanes when to empty their outstanding lists
and when to start again. The two releases pass separate synchronizers and
take different routes, so a lane can still see ``rd_req_ready`` low for a
cycle after ``sram_ready`` has risen. Listing on ``sram_ready`` alone would
then pair every later response with the request before it.

Tables
~~~~~~

The queue manager keeps these tables for each link. A place holds one slot
number at a time, and only bits [23:6] are stored because the place is the
slot number's low six bits.

.. list-table::
   :header-rows: 1

   * - Table
     - Size a link
     - Storage
     - Read at
     - Written at
   * - ``valid``
     - 64 x 1
     - flip-flops
     - S1 and S2 (two halves of the 64-way read)
     - S4 (claim, INV, INV_ALL), reset to 0
   * - ``pending`` (clear pending)
     - 64 x 1
     - flip-flops
     - S1 and S2, clear engine
     - S4 sets it, the clear engine clears it, reset sets every bit
   * - ``slot_high``
     - 64 x 18
     - distributed RAM in two arrays (bits 7:0 and 17:8), 20
       ``TRELLIS_DPR16X4``
     - S1 (asynchronous read, registered)
     - S4 (claim)
   * - ``bitmap``
     - 64 x 512 x 1, frames 0 to 319 used
     - two DP16KD as 16K x 1, port A output register on
     - S4, port A, data at S6
     - S4 port A (mark), port B (clear engine)
   * - ``run``
     - count 6, count plus one 7, count-is-63 1, good 1
     - flip-flops
     - S2 (in-order test) and S3
     - S3
   * - ``t``
     - 24 (kept as t - 3), with a known bit
     - flip-flops
     - S1
     - S1, from the slot word

The bitmap address is {place, frame}, 15 bits, so 64 x 512 = 32,768 bits
take two 16,384-bit EBRs a link and four for both links. The frame field is
kept at nine bits so that the address needs no multiplier, which leaves 192 of
every 512 bits unused. ``slot_high`` is 64 x 18 = 1,152 bits a link and is
read every cycle, so it sits in distributed RAM where a read costs no EBR port
and no extra stage. ``valid`` and ``pending`` are flip-flops because
INV_ALL and reset change all 64 places in one cycle.

The run keeps no slot or frame, because the run flag travels with each
token. Every DP16KD of the queue (backlogs and bitmap) is instantiated with
its output register on, because the DP16KD clock to out is 4.25 ns without it
and 0.72 ns with it.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Reads
     - Writes
   * - S0 select
     - The scheduler picks one operation and pops its head. An INV or
       INV_ALL takes the slot word.
     - heads
     -
   * - S1 look-up
     - Reads ``slot_high`` and the first half of ``valid`` and ``pending``
       of the place. Compares the place, and the slot number in three parts
       of six bits, with those of the three operations ahead (at S2, S3 and
       S4), and works out what the operation at S4 does to the place. Forms
       slot - (t - 3) for the write window. An INV or INV_ALL moves ``t`` to
       its slot word at the end of this stage.
     - ``slot_high``, ``valid``, ``pending``, ``t``
     - ``t``
   * - S2 compare
     - Takes the write data. Forms the forwarded slot match, the match with
       the ``slot_high`` read and whether an operation ahead forwards.
       Finishes the window test, selects ``valid`` and ``pending`` of the
       place and applies the changes of the operations at S5 and S4. Makes
       a W's in-order test against the run as the operation at S3 leaves it.
       An INV takes its place here.
     - ``run``
     -
   * - S3 decide
     - Selects the slot match, applies the change of the operation at S4,
       takes the outcome below and updates the run.
     - ``run``
     - ``run``
   * - S4 issue
     - Hands W and R to the controller and writes ``valid``, ``pending`` and
       ``slot_high``. A mark writes its bit through port A, a read presents
       its bit address on port A.
     - ``bitmap``
     - ``valid``, ``pending``, ``slot_high``, ``bitmap``, controller
       command
   * - S5
     - The bitmap array is read.
     -
     -
   * - S6 tag
     - Takes the bit from the DP16KD output register, forms ``ok`` = slot
       match and bit, and pushes {beam, ok} into the response list.
     -
     -

The response list holds 16 entries and pairs each tag with the controller's
read word in issue order. W, M, INV, INV_ALL and NOP push nothing.

A read counts as issued at S4. The frame bit it sees there was written by
every mark ahead of it in the pipeline and by none behind it, and every word
of such a frame was handed to the controller at an earlier S4.

Outcomes at S3
~~~~~~~~~~~~~~

Let ``own`` be ``valid[p]`` and a match of ``slot_high[p]`` with the
operation's slot[23:6], and ``free`` be neither ``valid[p]`` nor
``pending[p]``.

.. list-table::
   :header-rows: 1

   * - Operation
     - Condition
     - Outcome
   * - W
     - outside the write window
     - dropped, the run is broken
   * - W
     - ``own``
     - written
   * - W
     - ``free``
     - claim: ``valid[p]`` set, ``slot_high[p]`` written, then written
   * - W
     - ``valid[p]`` with another slot number
     - dropped, ``valid[p]`` cleared and ``pending[p]`` set, the run is broken
   * - W
     - ``pending[p]``
     - dropped, the run is broken
   * - M
     - ``own``, in the window, and the run is complete for its slot and frame
     - the frame's bit is set at S4
   * - M
     - any other case
     - no change
   * - R
     - any
     - slot match = ``own``, carried to S6
   * - INV
     - place (t + 3) mod 64
     - ``valid[p]`` cleared, ``pending[p]`` set
   * - INV_ALL
     - every place
     - every ``valid`` cleared, every ``pending`` set

The first write of a new slot normally finds its place free, because the
place was invalidated a whole slot earlier and cleared since. The fourth row
covers a place that still holds another slot number. Its bitmap is cleared
before any word of the new slot is written, as the SRAM queue section
requires, but the words that arrive during the clear are dropped rather than
held, so that frame is lost. With the write window below this row cannot be
reached in normal operation.

Frame run. A mark sets its bit only when the 64 data tokens just before it
were all written and belong to its slot and frame. A W with ``wq_new_run``
set starts a new run, and the run register holds the count of its tokens and
a good bit. The k-th token of a run must carry {``wr_beam``,
``wr_word[3:0]``} = k, and a token that is dropped or out of order clears the
good bit. An M is complete when its ``wq_new_run`` is clear, the count is 64
and the good bit is set. Every M ends the run, because the token after an M
always has ``wq_new_run`` set. Without this check a frame whose first words were dropped (for
example while its place was still being cleared) would be marked with stale
words in the SRAM.

An INV_ALL, and an INV of the place of the run's tokens, clears the good bit.
The run register keeps the place of the run's first token (six bits) for this
test. Without it a run whose token stream pauses while its place is
invalidated and cleared can claim the place again and set the bit, with the
words before the pause left over from the place's previous use.

Write window
~~~~~~~~~~~~

A W or M is in the window when (slot - ``t``) mod 2^24 is 2^24 - 3, 2^24 - 2,
2^24 - 1, 0, 1 or 2, that is slots t - 3 to t + 2. While ``t`` is unknown
(after reset, until the first slot word) every W and M is out of the window.
A token outside the window is dropped without a flag. The link's header check
keeps its frames within two slots of the local slot at ``clk_dp``, and the
frame's tokens leave the frame store after its CRC word, long after the
boundary's slot word has reached the queue manager, so only a time-base
realignment or a reset can put a token outside the window, and both of these
are already flagged.

The window and the invalidation fit together as follows:

* Place (t + 3) is invalidated at the boundary into slot t and enters the
  window one boundary later, which gives the clear engine a whole slot.
* Reads reach back to slot t - 41 (40 slots of delay and less than a slot of
  L), whose place is (t + 23) mod 64, outside the window and never the place
  being invalidated.
* A place therefore never holds a slot number older than 61 slots, and after a
  link outage of any length no stale number can match a read, including
  across the 2^24 wrap.

Scheduler
~~~~~~~~~

Each bank issues one operation a cycle. Reads are taken as they come, so
that a word returns well within R samples, and the write side gets turns of
its own, so that a frame is written within its allocation at any read load.

Outside a write turn S0 takes, in this order:

1. A read, round robin over the link's four beams, unless the last operation
   was a W.
2. A mark at the head of the token backlog, when the last operation was a W.
3. A waiting slot word (INV or INV_ALL), when the last operation was a W.
4. A NOP.

Any other mark waits for a turn. The token backlog's pop and the select of
the S1 fields then depend on flip-flops alone, not on the read heads, and
the read heads' pops see only the pointer's one-hot bit.

In a write turn it takes a mark, or else the slot word, or else a W unless the
last operation was an R, or else a NOP.

A turn opens on the edge after a cycle in which the write side has work (a
token or a slot word) and either no read head is valid or the write side has
waited through ``READ_TURN`` = 24 reads. While a read head is valid the turn
takes at most ``WRITE_TURN`` = 12 operations and ends with the last of them,
or at once when the write side has no work. While no read head is valid it
stays open. The read count starts again at every turn and counts only reads
taken while the write side waits. The opening is registered, which keeps the
read heads out of the pop's logic. It costs at most one cycle a turn, and
after a read that cycle is the gap that a W needs anyway.

The round robin is a pointer to one beam. After a read, or while its beam's
head is empty, the pointer moves to the nearest following beam whose head is
valid or arrives in this cycle (``rq_arriving``), so a request normally finds
the pointer on its beam when it reaches its head, and a waiting request is
taken after at most one read of each other beam.

A W needs one idle data-bus cycle after an R, and an R one after a W. The
gap is filled by a mark or the slot word when one waits, and otherwise by a
NOP.

Write share. While the write side waits, at most ``READ_TURN`` + 1 = 25 reads
go between two turns, the last of them in the cycle in which the opening is
registered. A round is then 25 reads, the gap, 12 write-side operations and
the gap after them, 39 cycles, so writes get 12 of every 39 cycles (30.8%)
whatever the read load. A link needs 65 of every 240 (27.1%) for the 64 words
and the mark of a frame. The backlog therefore stays bounded even when the
lanes ask for more reads than the bank can serve, and it is then the reads
that return late and mute their beams.

Read load. A lane requests at most one word a sample, and every lane in the
same ``clk_dp`` cycle. At the fastest delay step (two samples a sample) a
running stream requests at most two words in any three consecutive samples.
A bank therefore sees at most four requests in every five cycles, and in any
L cycles at most 8L/15 + 8 of them whatever the beams' phases. The bounds
below take that load.

Read latency. A request at the head of its beam's buffer waits at S0 for at
most the rest of a turn that was open or opening when it arrived (one gap
and 12 operations), the gap after the turn and one read of each of the three
other beams, 17 cycles in all. No second turn opens before it is taken,
because no cycle is free of read heads while it waits and the read count
started again with the turn. A request queued behind an earlier one of its
own beam arrives at least a sample (five cycles) later and has the same bound.
The rest of the read path is fixed. The slot queue testbench measures 15
``clk_dp`` cycles from a request to its response when the request waits
little, and at most 15 plus the wait at S0 in every run, so a response returns
within 15 + 17 x 0.6 < 26 ``clk_dp`` cycles.

The lane checks a steady-state word 36 cycles after it requests it (R = 12
samples) and the last word of a start window 30 cycles after (cycles 11 and
41 in the beam lane section). Both exceed 26 cycles, so R stays at 12, with
10 cycles of margin in steady state and 4 at a stream start.

Write latency. Let a frame's first token reach the head of the token backlog
at cycle t_f and its mark leave S0 at t_m. The frame before it was finished
well before t_f (frames are 240 cycles apart and the bound below is shorter),
so at t_f at most one group of four reads waits. Let t_e be the last cycle
before t_m in which the write side had no work, or t_f, and x = t_e - t_f.
From t_e to t_m the write side waits without a break, so every turn but the
first ends only after 12 operations, and S0 takes:

* at most 66 - 0.6x write-side operations (the frame's tokens still to come,
  which arrive at 0.6 a cycle, its mark and one slot word),
* at most 12 idle cycles, one before and one after each of at most 7 turns,
  less the gap after the last,
* at most 8(L + 17)/15 + 8 reads for L = t_m - t_e, because every read
  taken arrived at most 17 cycles before it was taken.

With L <= 66 - 0.6x + 12 + 8L/15 + 17.1 we get t_m - t_f = x + L <= 204 -
0.29x cycles. The mark reaches S4 four cycles after S0. The frame store emits
the mark 106.7 cycles after the first token (64 ``clk_dp`` cycles), and the
first token reaches the head after a fixed delay that the testbench's
shortest write latency gives, with the four S0 to S4 cycles. That is 2.31
samples (11.6 cycles) on 3176ecc and 2.51 samples (12.55 cycles) from
413fe0c on. The write path has the same registers in both, so we take the
extra ``clk_sram`` cycle to come from the bench's traffic, which starts one
``clk_dp`` cycle later after the datapath reset copies and so meets the
crossings at another phase. No run at another start phase has checked this.
Taking the larger, the write step ends at most 204 - 106.7 + 12.55 = 109.85
cycles, 21.97 samples, after the frame store would emit the mark. That is
above the 20 samples that the latency budget allocates to the step, although
the testbench has not measured more than 14.3 samples at the fastest step
(below). With 22 samples allocated the bound on L becomes 171, and L = 192
keeps a margin of 21 samples, so ``LATENCY`` is unchanged.

Bank load at the fastest step, average, per bank and second:

.. list-table::
   :header-rows: 1

   * - Operation
     - Rate
   * - R, 4 beams x 20.48 Mword/s
     - 81.92 M
   * - W, 4 beams x 10.24 Mword/s
     - 40.96 M
   * - M, one per 64 words
     - 0.64 M
   * - Idle, at most two a turn and seven turns a frame
     - 8.96 M
   * - Total
     - 132.48 M of 153.6 M (86.3%)

While reads wait, a turn carries 12 operations and a frame needs at most seven
turns, which gives the idle row. At one sample a sample the read row halves
and turns end early whenever the backlog runs dry, so the idle count is then
set by the read groups rather than the turns, at most two a sample. The
fastest step needs more than the requirement's 70% efficiency allows for the
average load because every read is taken within a few cycles, but it fits in
the bank.

Measured load and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The slot queue testbench counts bank A's cycles and times every mark from
the cycle in which the frame store would emit it (its frame's first token
plus 64 cycles) to its arrival at S4, where the frame's last write has been
issued and its bit is written. Frames written within reach of a reset or
realignment are left out. It fails when a mark is later than the 20-sample
allocation of the latency budget or a response later than R samples. The
beams request one word every 9 ``clk_dp`` cycles in the normal run. With
``+fast +phase=<digits>`` each beam reads two words in three samples, on the
samples that its phase digit selects, as a lane at the fastest step, and
``+frame_offset`` moves the frames against the read grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank A R, W and idle with work waiting (% of cycles)
     - Busiest frame (of 240 cycles)
     - Write latency, worst (samples)
     - Response, worst (``clk_dp`` cycles)
     - Wait at S0, worst (cycles)
   * - normal, whole sequence
     - 26.6, 26.3, 6.6
     - 163
     - 3.11
     - 19
     - 6
   * - ``+fast``, phases 0000, 0011 and 0120, frame offsets 1, 2, 4, 5, 7
       and 8
     - 53.1, 26.2, 4.6 to 5.8
     - 212 to 216
     - 14.31
     - 24
     - 15

Both rows are from the bench on 0dac61c, and every run passes. The 18 runs
with ``+fast`` use ``+run_in=8`` and count 40,175 cycles each. The write
latency ranges from 10.78 to 14.31 samples over the frame offsets, and the
worst is at phases 0000 and offset 7. The 14.11 samples that this table gave
before were measured before the follower data crossing. The normal run gives
the same worst figures on 3176ecc. No turn was forced by the read
count in any run, and at most 16 reads passed a waiting write. With
``+fault=4`` the turn ends as soon as a read waits, which is close to the
rule that starved the writes before, and the ``+fast +phase=0120`` run fails:
the backlog reaches 499 tokens, the writer is held for 4,960 cycles, marks
arrive up to 540 samples late and frames read back as not written.

Forwarding and stalls
~~~~~~~~~~~~~~~~~~~~~

The tables are read at S1 and written at the end of S4, so the three
operations ahead of an operation X at its look-up (at S2, S3 and S4) have
not written yet. There is no stall. X takes their changes as follows:

* ``slot_high``. S1 compares X's place and slot[23:6] with those of the
  three operations ahead. At S2 the nearest of them that is an in-window W on
  the same place decides the match (equal slot[23:6] or not), whether it
  claims or not: when it does not claim, the place already holds its slot or
  reaches X invalid. Without one, X compares with the value read at S1. S2
  registers the forwarded match, the match with the read value and whether
  a W ahead forwards, and S3 selects between them.
* ``valid`` and ``pending``. S2 applies the decisions of the operations then
  at S5 (written at the end of X's look-up cycle) and at S4 (written in this
  cycle), the older first. The effect of the operation at S5 is worked out
  at S1, while that operation is at S4 and its decision is a register. S3
  applies the decision of the operation then at S4. A claim sets ``valid``,
  an INV or an eviction of the same place clears ``valid`` and sets
  ``pending``, and an INV_ALL does so for every place.
* The run. A W's in-order test is made at S2, where the W ahead of it (at
  S3) has not yet moved the run. S2 compares the W's {beam, word[3:0]} with
  the count, the count plus one and the first two values, and picks the
  result by what the operation at S3 does to the run: nothing, a new run or
  one word more.
* The clear engine. A pending bit that the engine clears after X's look-up is
  not seen by X. X then treats the place as still pending, which can only drop
  a W that would otherwise have claimed the place.

X therefore decides on the tables as they stand after every operation ahead
of it. Every other race is settled by order or by the masks above:

* A mark and a read check of the same frame never meet in one cycle, because
  both use port A at S4 and only one operation is at S4. A read behind the
  mark sees the bit, and a read ahead of it does not.
* An invalidation racing a write of the same place. The write ahead of the
  INV is written and its data becomes unreadable with the place. The write
  behind it finds ``pending`` and is dropped.
* A reuse clear and a read. The clear engine writes only places with
  ``pending`` set, which have ``valid`` clear, so any read of them is
  answered with ``ok`` = 0 whatever port A returns. Port A and port B may
  address the same bit in one cycle only for such a read.
* A mark and the clear engine. A mark that passed S3 with ``own`` writes its
  bit at S4 no later than the cycle in which a following INV sets
  ``pending``, and the engine reads that bit two cycles later at the
  earliest, so the engine's zeros always land after the mark.
* A claim and the clear engine. ``pending[p]`` is cleared in the cycle of the
  engine's last zero for place p, and a W sees the cleared bit only when its
  look-up comes later, so a claim always finds a cleared bitmap.

Clear engine
~~~~~~~~~~~~

Each link has a clear engine on port B of its bitmap. It scans the places with
a six-bit pointer and spends two cycles on each place, one to read its
``pending`` bit and one to decide. At a place with ``pending`` set it writes
zero to the place's frames 0 to ``FRAMES`` - 1 (320, or 10 in the short
configuration), one a cycle, and then clears ``pending``. At other places it
moves on. After INV_ALL and after reset the pointer restarts at place
(t - 3) mod 64, or at place 0 while ``t`` is unknown, so the write window's
places are usable first.

A single INV is cleared within 2 x 63 + 2 + 320 cycles. A full clear takes at
most 64 x 322 = 20,608 cycles (134 us) at full size and 64 x 12 = 768 cycles
in the short configuration. Writes to a place that is still pending are dropped, so
after a realignment or an SRAM reset the first frames of the window can be
lost. Every beam is muted by those events in any case.

Reset
~~~~~

``rst_sram`` clears ``valid``, sets every ``pending``, marks ``t`` unknown,
ends the run, empties the pipeline, the backlogs and the response list and
restarts the clear engine at place 0. ``slot_high``, the bitmap and the SRAM keep their
contents, which every set ``pending`` makes unreadable. The crossing FIFOs are
flushed on both sides by their own cells, so requests in flight get no
response, and the beam lanes treat the missing words as invalid taps until
they read them again.

Each side of a crossing cell is held while either domain reset is asserted.
The other side's reset passes a synchronizer of the cell before it joins the
cell's own reset, so that every cell has its own OR and its own
synchronizers, and the side is released on the second edge of its clock after
its own reset ends and on the fourth after the other side's does.

Inside the slot queue no cell takes a domain reset directly. Each bank has
copies of its own of both resets, and the slot word crossing and the ready
chain share a further pair. A copy is a flip-flop set by its domain reset and
released on the next edge of the domain's clock, so every release above
comes one edge later than the domain reset's. The copies are kept apart in
synthesis, and each bank's crossings, run flag and data entry count take
only their bank's copies.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Loads
   * - ``sram_reset_copy[4:0]``
     - ``rst_sram``
     - bank A manager, write side, data side, read staging, controller
   * - ``sram_reset_copy[9:5]``
     - ``rst_sram``
     - the same for bank B
   * - ``sram_reset_copy[10]``
     - ``rst_sram``
     - slot word crossing, ready chain
   * - ``dp_reset_copy[0]``
     - ``rst_dp``
     - bank A crossings on ``clk_dp`` and the SRAM sides' synchronizers of
       ``rst_dp``, run flag, data entry count
   * - ``dp_reset_copy[1]``
     - ``rst_dp``
     - the same for bank B
   * - ``dp_reset_copy[2]``
     - ``rst_dp``
     - slot word crossing and its source registers, ready chain

After a datapath reset alone the manager finishes the reads that had already
left a request crossing within about 20 ``clk_sram`` cycles, and their
responses are dropped at the response crossing. That crossing is held for the
whole reset, and a datapath reset lasts at least the 64 ``clk_dp`` cycles of a
soft reset, so none of those responses reaches a lane.

Model checking
~~~~~~~~~~~~~~

The slot queue protocol and its pipeline are checked with two Murphi models
in ``models/murphi``. ``make model`` runs both with rumur (two threads,
deadlock detection for states without a successor), compiles the verifiers
with ``cc -O2 -mcx16``, and gives each model 300 s. It fails on an error, a
time-out or a log without a state count, and it then runs thirteen faulty
copies of the models, each of which must fail. The logs go to a new folder
under ``build/murphi`` (or ``$MODEL_BUILD``) on every run.

Both models use three places, a slot number modulo six, two frames a slot and
two tokens a frame. The scaled write window is slots t - 1 and t, the
boundary into slot t invalidates place (t + 1) mod 3, and a beam reads slot
now or now - 1. The window, the read range and the invalidated place must fall
on different places, which takes three places, and the slot counter must be a
multiple of the place count (as 64 divides 2^24) and larger than it. Six is
the smallest count at which a place can hold a number that matches again after
a wrap.

.. list-table::
   :header-rows: 1

   * - Model
     - Contains
     - Leaves out
   * - Messages (``queue_messages.m``)
     - A link that locks on any frame of the current slot or on the last frame
       of the previous one, loses lock at any token (so frames are cut) and
       drops late headers. The queue manager's outcome table, write window,
       frame run, invalidations and clear-pending places. The slot word
       crossing, where a word not yet taken is replaced by a realignment. One
       realignment a run, back one slot or on two or three. SRAM reset at any
       point. One beam reading either of the two newest slots.
     - Crossing FIFOs of tokens and reads (a token is taken as it is sent, a
       read is answered at once), a second realignment, and the clear engine's
       bit-by-bit clear (a place is cleared in one step).
   * - Pipeline (``queue_pipeline.m``)
     - The seven stages of this section, cycle by cycle. S0 with the slot word
       hold, the write turn with its registered opening, its operation count
       (2) and read count (1), marks and the slot word in the gaps, and no W
       directly after an R nor an R after a W. The S1 look-up of
       ``slot_high``, ``valid`` and ``pending`` with the
       comparisons against the ops at S2, S3 and S4, and ``t`` moved at S1.
       The S2 forwarding of ``slot_high`` from the nearest in-window W at S3,
       S4 or S5 and of ``valid`` and ``pending`` from S5 and S4, and the
       in-order test against the run as the W at S3 leaves it. The S3
       outcome with the op at S4 applied, the run with its count, good bit
       and first place, and the run flag worked out as the link sends. Table
       writes and port A at S4, the bit latched at the end of S4, and the
       clear engine on port B at two cycles a place. SRAM reset at any point,
       and one realignment a run at any time, two slots on or onto the same
       slot number (as a jump by whole turns of the ring looks to the
       tables).
     - Link loss, more than one input event between two clock edges, the
       write data backlog (the data goes with its
       token), the controller and the response list (the tag reaches the
       beam at the end of S4, since S5 and S6 touch no table), and the
       two-cycle split of the 64-way reads, which selects the same bit. Also
       the cuts listed below.

The first seven-stage model had two beams reading both frames and both
slots, and an engine that scanned while idle. It was stopped at 18.4 million
states after 165 s with its queue still growing, and the model was cut down
until it finished in time:

.. list-table::
   :header-rows: 1

   * - Version
     - States
     - Outcome
   * - two beams, both frames read and watched
     - 18.4 M at 165 s
     - stopped, queue growing
   * - reads of the watched frame, beam 1 on the current slot, engine parked
     - 16.9 M at 192 s
     - stopped, queue growing
   * - as above, last frame watched
     - 18.1 M in 210 s
     - stopped in the liveness pass with 33 M checks left at about 70,000 a
       second
   * - one beam, realignment two slots on only
     - 4,604,261 in 82 s
     - no error
   * - one beam, realignment two slots on or onto the same slot
     - 6,369,542 in 137 s
     - no error
   * - as above, with the write turn and the read wait
     - 10,255,504 in 172 s
     - no error (the model as committed)

The committed model therefore leaves out the following:

* One beam with one read in flight. The round robin and the ``rq_arriving``
  look-ahead are in the model but have no choice to make, so the order of
  reads across beams is not checked. The code still takes two beams, in which
  case beam 1 reads only the current slot. A read is answered before the next
  is requested, so a turn never opens in the cycle after a read and the gap
  before a W is not reached in the model. The slot queue testbench covers it
  (its planted fault 2 drives the data bus from both ends).
* The turn keeps two operations and opens after one read, against 12 and 24
  in the design. The counts change only how long each side waits, not the
  order of operations at S0.
* The checker watches the last frame of a slot, the one a locked link may
  still be sending at the boundary, and the beam reads only that frame.
  Frame 0 takes the same path through the pipeline, and the message model
  watches both.
* The clear engine is parked at place 0 while no place is pending. Its scan
  position at the moment an INV lands is then fixed, so the model covers the
  engine reading a pending bit in the cycle in which an INV of that place
  lands only for place 0, the watched place.

Both models take three timing facts of the design as conditions on the slot
boundary:

* The slot word is taken, and in the pipeline has left S4, before the next
  boundary.
* The clear engine finishes within a slot (a full clear takes 134 us of
  500 us, and 768 cycles of 2,400 in the short configuration).
* A locked link has finished every frame of a slot but the last by the end of
  the slot.

The checker follows the SRAM words of one frame of place 0 and forgets them
when the place is invalidated. Nothing in the design reads them. Moving every
slot number by one only renames the places, and an SRAM reset reaches the
start state at every local slot, so place 0 stands for every place. The
message model watches each frame in its own run.

Properties:

* A valid place holds a slot of its own place and is not pending. In the
  pipeline its ``slot_high`` also equals the claimed slot.
* In the pipeline, S3 decides on ``valid`` and ``slot_high`` as they stand
  after every op ahead of it, and sees ``pending`` set wherever it is then
  set. It may still see a pending bit that the clear engine has cleared since
  the look-up. The in-order test that a W brings from S2 equals the test made
  from the run at S3.
* A valid place holds slot t or t - 1, so no number older than the window can
  match a read after a wrap. In the pipeline this waits while an INV or
  INV_ALL is at S2 to S4, because ``t`` moves at S1 and the invalidation lands
  at the end of S4.
* A marked frame holds its slot's words, and a valid read returns the words
  written for its slot since the place was claimed.
* A place that is neither valid nor pending has a clear bitmap. Port A and
  port B never write one bit in the same cycle, and a read whose bit port B
  writes in its S4 is not owned.
* A slot word that does not follow the last one, an unknown token and a
  response without a request are errors. Responses return in request order.
* An R and a W never issue in consecutive cycles, and a read head is taken
  within ``WRITE_TURN`` + 2 edges of becoming valid (one beam, so no other
  reads go ahead of it).
* No state lacks a successor. From every state a state is reachable where a
  frame of the current slot is readable, and in the pipeline one where every
  read has been answered.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Messages
     - 3,093,045
     - 29,834,654
     - 99 s
     - no error
   * - Pipeline
     - 9,617,651
     - 19,393,439
     - 293 s
     - no error

These are the figures of ``make model`` on 0dac61c, in which every planted
fault below was caught. The in-order test at S2 brought the pipeline from
10,255,504 states to 9,617,651. The times are from a shared machine with two
threads, and they depend on what else the machine runs: the pipeline took
172 s to 193 s on an earlier tree, and 268 s and 293 s on this one in two
runs beside other place and route jobs. Its 300 s limit therefore has little
margin on a loaded machine, and a time-out there fails ``make model`` as it
must. ``make model`` was run again on 1379aef, whose models and queue
manager are those of the release commit 2d7e7a0, beside a release run: the
same state and rule counts, 108 s and 279 s, and all 13 planted faults
caught.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Model
     - Caught by
   * - no invalidation at the slot boundary
     - messages
     - place older than the window
   * - the run survives an invalidation of its place
     - messages
     - marked frame holds its slot's words
   * - a mark sets its bit without a complete run
     - messages
     - marked frame holds its slot's words
   * - no forwarding of ``slot_high``, S2 uses the S1 read
     - pipeline
     - S3 decides on a stale ``slot_high``
   * - no ``slot_high`` forward from the op at S3
     - pipeline
     - S3 decides on a stale ``slot_high``
   * - S3 does not apply the op at S4 to ``valid`` and ``pending``
     - pipeline
     - S3 decides on a stale ``valid`` or ``pending`` (the first found
       varies with the thread order)
   * - the in-order test at S2 ignores the W at S3
     - pipeline
     - S3 decides on a stale run count
   * - an INV_ALL leaves the run's good bit set
     - pipeline
     - marked frame holds its slot's words
   * - the clear engine clears ``pending`` after one frame
     - pipeline
     - free place with a set bit
   * - the clear engine never finishes place 0
     - messages
     - a frame of the current slot is readable again (liveness)
   * - a turn ignores its operation count while a read waits
     - pipeline
     - a read head waits longer than a turn and its gaps
   * - a turn opens whenever the write side waits
     - pipeline
     - a read head waits longer than a turn and its gaps
   * - a read may follow a W directly
     - pipeline
     - an R and a W on consecutive cycles

Decisions in the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where this section leaves a detail open, the model takes it as follows:

* ``slot_high`` of an invalidated place is forgotten. The design keeps the
  old value, but no outcome reads it while the place is invalid, because a
  claim always writes it and every claim between a look-up and its decision
  is forwarded.
* The design selects the slot match at S3 from three bits registered at S2,
  and works out at S1 what the operation at S4 will do to the place when it
  is at S5. Both are values of the same operations a stage earlier, so the
  model forms the match at S2 and applies the operation at S5 there.
* The look-up compares its place only with an INV or an in-window W ahead.
  The design compares with every op, but the other ops carry no claim, drop
  or window flag, so the comparison is masked.
* A W outside the window and a mark that sets no bit leave the pipeline
  after S3, because nothing from S4 on depends on them.
* An INV is checked against ``t`` at S1, where ``t`` moves, and must name the
  slot after it.
* The first token after an SRAM reset has ``wq_new_run`` set, and the token
  after a mark always has it set, as the run flag rule requires.
* A realignment onto the same slot number stands for a realignment by whole
  turns of the ring, which keeps every place and the window. It is the case
  of the counterexample below, and a jump of two slots alone never reaches it
  because the frame then leaves the window.

Counterexamples and fixes
~~~~~~~~~~~~~~~~~~~~~~~~~

Frame run across an invalidation of its place (message model). The link sent
word 0 of frame (s, f), which claimed place p. A realignment then invalidated
every place and the clear engine freed p. Word 1 claimed p again, continued
the run, and the mark set the bit, so word 0 counted as written although it
was written before the invalidation. An earlier version of the model, without
the link timing condition, found the same fault with a link that stalled
mid-frame while the slot counter wrapped, where word 0 belongs to another
slot. The fix is the rule above that an INV_ALL or an INV
of the run's place clears the good bit. Scenario
``tests/cases/queue_realign_mid_frame.toml`` realigns by 64 slots, so every
slot keeps its place under a new number, at D = 0 while the last frames before
the boundary pass through the queue manager. The top-level testbench cannot
hold the write stream long enough for the clear engine to free the place, so
the fault has its own unit bench, ``tb_queue_run_break``.

The bench keeps local time on one slot, so only the realignment moves the
tables. It writes frame 1 of that slot whole and reads it back, then sends
word 0 of frame 2, raises ``realign`` 50 ``clk_dp`` cycles later, and holds
the remaining 63 words and the mark until 1,000 cycles after word 0. By then
the clear engine has freed the place again, and the bench checks that it has.
Frame 2's bit must then stay clear and all 64 of its reads must come back with
``ok`` = 0, and frame 3, written whole after the realignment, must read back
with ``ok`` = 1 and its data. ``tb/unit/queue/run_break.sh`` runs the bench on
the RTL, where it must pass, and on a scratch copy of ``queue_manager`` in
which an INV_ALL leaves the good bit alone, where it must fail on frame 2.
The script itself fails when the scratch copy passes, which was seen once with
a copy that kept the rule.

Results of ``run_break.sh`` (``ok`` = 1 answers of 64 for each frame):

.. list-table::
   :header-rows: 1

   * - RTL
     - Frame 1
     - Frame 2
     - Frame 3
     - Frame 2 bit
     - Result
   * - as committed
     - 64
     - 0
     - 64
     - clear
     - pass
   * - INV_ALL rule removed
     - 64
     - 64
     - 64
     - set
     - fail, as it must

The whole bench runs 55 us of simulated time in about 5 s in Verilator.
``run_break.sh`` is not yet a row of the CI checks, which run
``tb_slot_queue`` only.

The pipeline model with the same rule removed fails as well (table above).

Two other counterexamples were faults of the checker, not of the design, and
the models were corrected:

* Realignments that move local time by a whole wrap of the model's slot
  counter while a read is in flight change no number that the hardware sees,
  but an extended slot number in the checker made the read look stale. The
  models now use the hardware's slot number and the window property, and take
  one realignment a run.
* In the pipeline, a W ahead of an INV_ALL claimed a place after the slot word
  had moved ``t``, so for a few cycles the place was outside the new window.
  The design is consistent because every operation sees ``t`` and the tables
  in pipeline order, so the window property waits for the invalidation.

The seven-stage pipeline model found no new counterexample.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``tb/unit/queue/timing.sh <seed>`` synthesizes ``slot_queue`` alone and places
and routes it out of context, with the SRAM pins on their sites from the pin
plan, ``clk_sram`` constrained to 204.8 MHz and ``clk_dp`` to 122.9 MHz.
Synthesized alone, both banks take 3,579 LUT4, 253 CCU2C, 332 LUT RAMs
(``TRELLIS_DPR16X4``), 6,958 flip-flops and 12 DP16KD. That is well inside
the estimates of the queue manager, the eight stagings and the two
controllers.

.. list-table::
   :header-rows: 1

   * - Design
     - Seed
     - ``clk_sram`` (MHz)
     - ``clk_dp`` (MHz)
   * - six-stage pipeline
     - 1
     - 115.5
     - 137.0
   * - seven stages, before the run's place test
     - 1
     - 186.8
     - 195.7
   * - seven stages, before the run's place test
     - 2
     - 179.5
     - 196.7
   * - this section
     - 1
     - 152.0
     - 163.7
   * - this section
     - 2
     - 159.3
     - 161.1
   * - this section
     - 3
     - 174.4
     - 161.9

``clk_dp`` is met on every seed. ``clk_sram`` misses its 204.8 MHz target on
every seed, by 15% to 26%, and seed 1 is below the 153.6 MHz clock itself.
The worst path of seeds 1 and 2 is the same, and it sets the spread between
the runs:

.. code-block:: text

   clk-to-q  0.40  0.40 Source bank[0].data_crossing.rd_reset.rst_out_TRELLIS_FF_Q.Q
   routing   4.59  4.98 Net slot_word_crossing.dst_side_rst (58,20) -> (5,69)
   logic     0.18  5.16 Source bank[1].lane[2].response_crossing.write_LUT4_Z.F
   routing   1.15  6.31 Net bank[1].lane[2].response_crossing.write (5,69) -> (5,81)
   setup     0.27  6.58 Source bank[1].lane[2].response_crossing.storage...WRE

Every ``cdc_fifo`` and ``cdc_handshake`` of the unit synchronizes the same
reset (``rst_dp`` or ``rst_sram``) on ``clk_sram``, so yosys merges their
synchronizers into one flip-flop, which then drives the write enables of
crossings on both banks, up to 53 columns away. Where the placer puts that
flip-flop decides the figure, which is why the last change, which adds only
a six-bit register and a comparison at S3, moved seed 1 from 186.8 to
152.0 MHz. One synchronizer a crossing, kept apart with a ``keep`` attribute
in the crossing cells, should remove the path, but that has not been tried.

The worst path of seed 3 (5.73 ns) is the data backlog's fill test: the
read pointer travels 27 columns to the subtraction of the pointers' upper
bits. Placing the backlog's pointers next to its block RAMs is the next step
there. A fill count kept in a register that the push and the fetch move was
tried and was slower (163.9 MHz on seed 1), because its carry then follows
the fetch decision.
Earlier runs also showed the scheduler's decision (a read buffer's count
through ``take_read`` and ``take_mark`` to a head pointer's enable, 5.4 ns)
near the top, because the manager spreads over some 30 columns.

The paths removed so far, and how:

* The scheduler's pop into the 112-bit write head (8.7 ns). Pops now move
  only pointers, the data has its own FIFO and is taken a stage or more
  behind its token, and the scheduler's decisions are flat functions of
  flip-flops.
* The DP16KD reads (4.25 ns clock to out before any route). Every block RAM
  of the unit runs with its output register.
* The slot comparison and the write window at S1 (6.6 ns). The window
  subtraction and its test, and the ``slot_high`` read and its comparison,
  now take a stage each.
* The 64-way reads of ``valid`` and ``pending`` at S1 and in the clear engine
  (6.0 ns), now split over two cycles.
* The write crossing's head load into a 112-bit buffer (7.1 ns). The token
  and the data cross in two cells, and the run comparison moved to
  ``clk_dp``.
* ``t`` loading on the scheduler's decision (5.6 ns), now loaded at S1.

Scheduler paths. With the write turns in, ``tb/unit/queue/staging_timing.sh 1
manager`` (the whole unit with this manager, static placer and router2,
``clk_sram`` at 204.8 MHz) gave the figures below. Each step took the worst
path of the run before it off the read heads' multiplexers.

.. list-table::
   :header-rows: 1

   * - Manager
     - ``clk_sram`` (MHz)
     - Worst ``clk_sram`` path
   * - write turns, read head test through the binary pointer
     - 145.7
     - ``read_beam`` to ``take_read`` (three LUTs) to a register enable,
       6.86 ns
   * - read head test through the one-hot pointer
     - 151.9
     - a read head's valid through the S1 field select (a net of 39 loads,
       2.80 ns of route) to ``s1_slot``, 6.58 ns
   * - S1 field select and token pop from flip-flops alone
     - 162.8
     - a read head's valid to ``take_read`` to a register enable, four LUTs,
       6.14 ns

The token backlog's pop no longer depends on the read heads, so the path
from ``next_beam`` through ``take_read`` and ``take_mark`` into the
backlog's ``head_count_next`` is gone.

Staging and scheduler after run I. Besides the reset fan-out, which each
block's own copy of the SRAM reset now takes, the full-size runs H and I had
these paths of the unit at the top of ``clk_sram``:

* the data crossing's ``load`` to the token crossing's fill test, 6.93 ns
  with a 3.07 ns hop from the SRAM pins to the die centre (run I, seed 1),
* the data crossing's ``load`` to its 72 head registers, 8.01 ns with a
  2.98 ns hop (run I, seed 2),
* the token backlog's pop, 7.43 ns over 19 cells (run I, seed 3),
* ``next_beam`` to ``take_write``, nine LUTs and 7.66 ns (run H, seed 2).

The two crossings were read together, so each one's load waited for the
other's head and backlog. We changed the following:

* The data crossing follows the token crossing (``FOLLOWER`` in
  ``cdc_fifo``). Each token carries the entry, one of 32, in which its data
  word was written on ``clk_dp``. When the token enters its backlog the
  entry passes to the data side in one register, the word is read on the
  next edge and pushed into the data backlog one edge later. The manager
  takes the data at S2, two cycles after the token's pop, so the data
  backlog repeats the token backlog exactly two cycles late. It therefore
  never refuses a word, and its head is valid whenever a token is at S2. The
  token side's load and fill test see nothing of the data side.
* An entry is written again 32 tokens later, when the token crossing (16
  words and its head) has long passed the old token on. The follower's read
  side is reset by the SRAM reset alone, so a datapath reset cannot drop the
  data of a token that is already in its backlog.
* The read count takes ``last_read`` in place of ``take_read``, so no read
  head lies before the counter's enable. The due flag is raised at the 23rd
  counted read, which keeps at most 25 reads between two turns as before.
* Outside a write turn the slot word goes only in the gap after a W, like a
  mark, and otherwise waits for the next turn. Only the read grant
  (``last_read`` and ``s1_read``) and the round-robin pointer now see the
  read heads.
* The token backlog gives its head's mark bit from a flip-flop
  (``out_flag``) that the pop only selects.
* The clear engine's decision on a place sets only ``clearing`` or moves
  ``clear_place``, because the frame count returns to zero at the end of
  each clear. Before, the 8-way select of the pending bit reached the enables
  of the frame count (6.15 ns over five LUTs).

``tb/unit/queue/manager_timing.sh`` runs ``staging_timing.sh`` with the
manager on seeds 1 to 3, one after another, and fails on a missed clock or a
run without clock figures. The staging script now keeps the reset copies as
the full flow does, since without it synthesis merged them back into one
flip-flop, and stops a place and route after ``PNR_TIME_LIMIT`` seconds
(1,800 by default) as failed. One thread a run:

.. list-table::
   :header-rows: 1

   * - Tree
     - Seed
     - ``clk_sram`` (MHz)
     - ``clk_dp`` (MHz)
     - Worst ``clk_sram`` path
   * - before these changes (2c4ab43)
     - 1
     - 162.7
     - 189.2
     - ``clear_place`` through the pending select to the frame count's
       enable, five LUTs, 6.15 ns
   * - before these changes (2c4ab43)
     - 2
     - none
     - none
     - static placer stopped by hand after 6,584 iterations with two block
       RAMs on one site
   * - this section
     - 1
     - 157.1
     - 194.4
     - ``last_write`` through the token pop and the mark flag's select to a
       register enable, three LUTs and 5.43 ns of routing, 6.36 ns
   * - this section
     - 2
     - 158.8
     - 194.5
     - the data backlog's write pointer through its one-word test to the
       fetch, five LUTs, 6.30 ns
   * - this section
     - 3
     - none
     - none
     - static placer stalled as on seed 2 before, stopped at 1,200 s
   * - this section
     - 4
     - none
     - none
     - static placer stalled the same way, stopped by hand after 1,748
       iterations

The static placer stalls on three of the six runs, each time with two of
the 12 block RAMs left on one site (and once more on seed 1 with an
intermediate tree), so only seeds 1 and 2 give figures for these changes. The
crossing and pop paths of runs H and I no longer appear, but
``clk_sram`` still misses 204.8 MHz by 22% to 23% out of context, and seed 1
is 3.4% below the tree before the changes. The worst paths are now short in
logic and long in routing: the manager and the two backlogs of a bank spread
over some 20 columns, and the pop and the fill tests cross that distance.
Placing each backlog's pointers and the scheduler's pop logic together, for
example with a region constraint, has not been tried. Synthesized alone, with
these changes, both banks take 4,306 LUT4, 127 CCU2C, 370 LUT RAMs
(``TRELLIS_DPR16X4``), 7,509 flip-flops and 12 DP16KD. The follower's 32-entry
data stores add 38 LUT RAMs to the 332 before, and the flip-flops fall from
7,741, mostly because the data skips the S1 register and the data crossing
keeps no pointers.

Look-up restructure. After the follower data crossing the worst
``clk_sram`` paths of the unit were the S1 field select behind a net of 39
loads, the slot comparisons at S1 and S2, the 8-way selects of ``valid`` and
``pending``, the clear engine's decision and the one register of each
datapath reset reaching both banks. We changed the following, and kept the
stage count, the forwarding and every latency:

* Each bank's ``clk_dp`` side, and the slot word and ready chain, take a
  copy of ``rst_dp`` of their own (the table in the reset section).
* The S1 fields are selected by AND and OR from three kept copies each of
  the free flag and of the one-hot pointer, and the place goes to a register
  for each of its users. slot[23:6] is compared in three parts of six bits.
* S2 registers the forwarded match, the match with the read value and
  whether a W ahead forwards, and S3 selects between them. The effect of the
  operation at S5 on ``valid`` and ``pending`` is worked out at S1, and the
  group of the 64-way read is selected by a one-hot register.
* The in-order test of the frame run is made at S2 against the run as the W
  at S3 leaves it, with the count plus one and a count-is-63 flag kept as
  registers beside the count.
* The table writes take kept copies of the S4 decision in groups of 16
  places, the clear engine reads a copy of ``pending`` of its own and keeps
  its place as one-hot parts and as copies for port B and the decode, the
  request heads and the backlog heads repeat their read index for each part
  of their output, and the data crossing is two cells of 36 bits.

A kept copy must be a register of its own with the ``keep`` attribute,
because synthesis merges the equal bits of one register, and a register
without ``keep`` into an equal one. ``staging_timing.sh`` now holds each
bank's six block RAMs on the six sites nearest to the centre of its SRAM
pins, in name order along the row. Before that the static placer stalled
with two block RAMs on one site on 8 of 15 runs. With the sites held no run
stalled. The figures below are from ``staging_timing.sh <seed> manager`` with
one thread a run, three runs side by side, and
``runs/2026-12-22-queue-timing.md`` records them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Seed
     - ``clk_sram`` (MHz)
     - ``clk_dp`` (MHz)
   * - before (3176ecc)
     - 1
     - none, stalled
     - none, stalled
   * - before (3176ecc)
     - 2
     - 155.5
     - 184.8
   * - reset copies (413fe0c)
     - 1
     - 179.2
     - 151.0
   * - reset copies (413fe0c)
     - 2
     - none, stalled
     - none, stalled
   * - this section (0dac61c)
     - 1
     - 183.9
     - 191.0
   * - this section (0dac61c)
     - 2
     - 182.7
     - 192.6
   * - this section (0dac61c)
     - 3
     - 178.5
     - 185.2

``clk_dp`` is met on every seed. ``clk_sram`` misses 204.8 MHz by 10% to
13% and meets the 153.6 MHz clock with 16% to 20% to spare. The worst paths of
all three seeds (5.44 to 5.60 ns) are the S1 field select, three LUTs behind
a first route of 1.9 to 2.4 ns from a request head or a select copy, and the
round robin from a request crossing's arrival to the pointer. Both cross the
distance between the four request heads and the manager. Synthesized alone, both banks now take 4,198 LUT4, 127 CCU2C, 370 LUT
RAMs, 8,044 flip-flops and 12 DP16KD. The copies add 535 flip-flops to the
7,509 before. On 1687c36, with the clear engine's place copies a cycle
late and the backlog heads' read index repeated for each nine bits,
``timing.sh`` (block RAM sites free) gives 198.2, 197.8 and 191.8 MHz on
seeds 1 to 3 (run record "Slot queue out of context on 1687c36").

In the full device that design met 123.5 to 148.7 MHz, each seed failing on
a long detour through a manager's crowded region. Release run AG of 5b85a8f
meets 153.6 MHz on all four seeds (153.94 to 158.10 MHz) with three changes.
router2 runs with its timing-driven rip-up. The window test compares
slot[23:3] with t_low[23:3] and with (t_low + 8)[23:3] in three registered
parts of seven bits at S1, and picks one by the borrow of the low three
bits at S2, so no 24-bit subtraction lies before it. The clear engine's
group read carries the group's bit of the place, so its decision is an OR of
eight. The beam number at S1 is encoded from a pointer copy after its
register, where a binary pointer had ended a six-level path from a request
head's arrival. None of these changes a cycle of the pipeline, and the unit
was not timed out of context again after them.
