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
   * - ``wq_valid``, ``wq_ready``
     - 1, 1
     - head of the link's write token FIFO (``cdc_fifo``, first word fall
       through), fields as in the ``rx_link`` token stream
   * - ``rq_valid[b]``, ``rq_ready[b]``, ``rq_slot[b]``, ``rq_word[b]``
     - 1, 1, 24, 13
     - head of beam b's read request FIFO
   * - ``ts_valid``, ``ts_realign``, ``ts_slot``
     - 1, 1, 24
     - slot word from the ``cdc_handshake`` of the time base, taken with
       ``ts_ready``

The ``clk_dp`` side sends a slot word with the new ``local_slot`` at every
``slot_boundary``, and a slot word with ``ts_realign`` set and the new local
slot at every ``realign``. It also sends the current local slot, with
``ts_realign`` set, as soon as the handshake is ready after either side's
reset. A word still waiting when the next event comes is replaced by the newer
slot and keeps its realign bit.

The write token FIFO must hold at least 128 tokens (two frames), so that the
frame store is not held back by the short waits of the write stream behind
read groups.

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
     - S2
     - S2 (claim, INV, INV_ALL), reset to 0
   * - ``pending`` (clear pending)
     - 64 x 1
     - flip-flops
     - S2, clear engine
     - S2 sets it, the clear engine clears it, reset sets every bit
   * - ``slot_high``
     - 64 x 18
     - distributed RAM, 20 ``TRELLIS_DPR16X4``
     - S1 (asynchronous read, registered)
     - S2 (claim)
   * - ``bitmap``
     - 64 x 512 x 1, frames 0 to 319 used
     - two DP16KD as 16K x 1
     - S3, port A
     - S3 port A (mark), port B (clear engine)
   * - ``run``
     - slot 24, frame 9, count 7, good 1
     - flip-flops
     - S2
     - S2
   * - ``t``
     - 24, with a known bit
     - flip-flops
     - S0, S1
     - S0, from the slot word

The bitmap address is {place, frame}, 15 bits, so 64 x 512 = 32,768 bits
take two 16,384-bit EBRs a link and four for both links. The frame field is
kept at nine bits so that the address needs no multiplier, which leaves 192 of
every 512 bits unused. ``slot_high`` is 64 x 18 = 1,152 bits a link and is
read every cycle, so it sits in distributed RAM where a read costs no EBR port
and no extra stage. ``valid`` and ``pending`` are flip-flops because
INV_ALL and reset change all 64 places in one cycle.

Flip-flops for both links come to 2 x (64 + 64 + 41 + 25) = 388 for the tables,
plus the six pipeline stages (about 140 bits each with the 72-bit write data)
and the clear engines.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Reads
     - Writes
   * - S0 select
     - The scheduler picks one operation and pops its FIFO. Takes the slot
       word with an INV or INV_ALL and updates ``t``.
     - FIFO heads
     - ``t``
   * - S1 look-up
     - Reads ``slot_high`` of the place, with the S2 bypass. Decodes frame
       and place. For W and M, checks the write window against ``t``.
     - ``slot_high``, ``t``
     -
   * - S2 decide
     - Compares the slot, reads ``valid`` and ``pending`` of the place, takes
       the outcome below, updates the tables and the frame run.
     - ``valid``, ``pending``, ``run``
     - ``valid``, ``pending``, ``slot_high``, ``run``
   * - S3 issue
     - Hands W and R to the controller. A mark writes its bit through port A,
       a read presents its bit address on port A.
     - ``bitmap``
     - ``bitmap``, controller command
   * - S4
     - Registers the EBR outputs.
     -
     -
   * - S5 tag
     - Forms ``ok`` = slot match and bit, and pushes {beam, ok} into the
       response delay line.
     -
     -

The delay line matches the controller's fixed read latency, so each read's
tag meets its data and the beam's responses leave in issue order. W, M, INV,
INV_ALL and NOP push nothing.

A read counts as issued at S3. The frame bit it sees there was written by
every mark ahead of it in the pipeline and by none behind it, and every word
of such a frame was handed to the controller at an earlier S3.

Outcomes at S2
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
     - the frame's bit is set at S3
   * - M
     - any other case
     - no change
   * - R
     - any
     - slot match = ``own``, carried to S5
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
were all written and belong to its slot and frame. The run register holds the
slot and frame of the current run, the count of its tokens and a good bit. A W
whose slot or frame differs from the run starts a new run. The k-th token of a
run must carry {``wr_beam``, ``wr_word[3:0]``} = k, and a token that is
dropped or out of order clears the good bit. An M is complete when its slot
and frame equal the run's, the count is 64 and the good bit is set. Every M
ends the run. Without this check a frame whose first words were dropped (for
example while its place was still being cleared) would be marked with stale
words in the SRAM.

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

Each bank issues one operation a cycle. Reads go first, because the latency
budget expects a read to be checked within about two samples of the evaluator
presenting its sample:

1. A read request, taken round robin over the link's four beams.
2. An INV or INV_ALL, when a slot word is waiting.
3. A write token (W or M), except that a W may not follow an R directly.
4. A NOP.

A W needs one idle data-bus cycle after an R. The gap is filled by an M, INV
or INV_ALL when one is waiting, and otherwise by a NOP. No gap is needed
between a write and a read.

Writes age. When the head of the write FIFO has waited 40 cycles, the next 8
write tokens go ahead of reads. This happens only when the read load exceeds
the bank, and then reads are late and muted in any case.

Reads of a bank arrive in groups of at most four, one a beam, once a sample
(five cycles). A request that reaches the head of its FIFO enters S0 within
four cycles (three other reads and one operation already selected) and reaches
S3 three cycles later, unless an aged write burst runs.

Bank load, average, per bank and second:

.. list-table::
   :header-rows: 1

   * - Operation
     - Rate
   * - W, 4 beams x 10.24 Mword/s
     - 40.96 M
   * - M, one per 64 words
     - 0.64 M
   * - R, 4 beams x 10.24 Mword/s
     - 40.96 M
   * - Gap, at most one a sample
     - 30.72 M
   * - Total
     - 113.28 M of 153.6 M (73.8%)

The gap row is the bound for reads that fall on every sample, which is the
usual case because the four beams' delays put their word steps on different
samples. Gaps and marks then take 31.36 M cycles, 20.4% of the bank, inside
the 30% of overhead that the requirement's 70% efficiency allows. This is
more than the bursts of 32 words that the plan assumed, and it is the price of
checking every read within two samples. The 40 M free cycles a second let the
write stream catch up after a frame burst.

Bypasses and stalls
~~~~~~~~~~~~~~~~~~~

There is one bypass and no stall:

* S2 to S1. ``slot_high`` is written at the end of S2 and read at S1, so an
  operation at S1 on the place that S2 claims in the same cycle takes the
  value being written. Without it the second word of every new slot would
  find ``valid`` set with the old number and invalidate the place it has just
  claimed.

Every other race is settled by order or by the masks above:

* A mark and a read check of the same frame never meet in one cycle, because
  both use port A at S3 and only one operation is at S3. A read behind the
  mark sees the bit, and a read ahead of it does not.
* ``valid`` and ``pending`` are read at S2 straight from the flip-flops, so
  S2 sees every earlier claim, invalidation and clear completion without a
  bypass.
* An invalidation racing a write of the same place. The write ahead of the
  INV is written and its data becomes unreadable with the place. The write
  behind it finds ``pending`` and is dropped.
* A reuse clear and a read. The clear engine writes only places with
  ``pending`` set, which have ``valid`` clear, so any read of them is
  answered with ``ok`` = 0 whatever port A returns. Port A and port B may
  address the same bit in one cycle only for such a read.
* A mark and the clear engine. A mark that passed S2 with ``own`` writes its
  bit at S3 no later than the cycle in which a following INV sets
  ``pending``, and the engine starts on that place one cycle later at the
  earliest, so the engine's zeros always land after the mark.
* A claim and the clear engine. ``pending[p]`` is cleared in the cycle of the
  engine's last zero for place p, so a claim seen at S2 in the next cycle
  finds a cleared bitmap.

Clear engine
~~~~~~~~~~~~

Each link has a clear engine on port B of its bitmap. It scans the places with
a six-bit pointer. At a place with ``pending`` set it writes zero to the
place's frames 0 to ``FRAMES`` - 1 (320, or 10 in the short configuration),
one a cycle, and then clears ``pending``. At other places it moves on in one
cycle. After INV_ALL and after reset the pointer restarts at place
(t - 3) mod 64, or at place 0 while ``t`` is unknown, so the write window's
places are usable first.

A single INV is cleared within 63 + 320 cycles. A full clear takes at most
64 x 321 = 20,544 cycles (134 us) at full size and 64 x 11 = 704 cycles in the
short configuration. Writes to a place that is still pending are dropped, so
after a realignment or an SRAM reset the first frames of the window can be
lost. Every beam is muted by those events in any case.

Reset
~~~~~

``rst_sram`` clears ``valid``, sets every ``pending``, marks ``t`` unknown,
ends the run, empties the pipeline and the tag delay line and restarts the
clear engine at place 0. ``slot_high``, the bitmap and the SRAM keep their
contents, which every set ``pending`` makes unreadable. The crossing FIFOs are
flushed on both sides by their own cells, so requests in flight get no
response, and the beam lanes treat the missing words as invalid taps.
