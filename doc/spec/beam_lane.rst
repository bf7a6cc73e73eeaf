Beam lane
---------

Each of the eight lanes turns the evaluator's track results for one beam into
output samples. It requests the SRAM words of its tap window on its own read
port, keeps the returned words in a small tap store, checks the taps
``READ_DELAY`` samples after the evaluator presented the sample, and passes
them through the Farrow resampler and the NCO mixer. A sample enters every
three cycles of ``clk_dp`` and every step has a fixed cycle, so the eight
lanes present the samples of one output time in the same cycle.

Ports
~~~~~

The lane has the ports of the unit interface table and three more:
``sram_ready`` from the slot queue, ``read_late`` to the counters, and the
slot queue's read port for its beam, whose handshake the slot queue section
states.

.. list-table::
   :header-rows: 1

   * - Signal (``clk_dp``)
     - Width
     - Direction
     - Meaning
   * - ``ev_valid``, ``ev_time``, ``ev_read``, ``ev_mu``, ``ev_phase``,
       ``ev_start``, ``ev_run``, ``ev_range_ok``
     - 1, 38, 38, 16, 12, 1, 1, 1
     - in
     - the evaluator's results for this beam
   * - ``sram_ready``
     - 1
     - in
     - the datapath and SRAM domains are both out of reset
   * - ``rd_req_valid``, ``rd_req_slot``, ``rd_req_word``
     - 1, 24, 13
     - out
     - one word request, at most one in three cycles
   * - ``rd_req_ready``
     - 1
     - in
     - the read port takes the request on ``rd_req_valid`` in this cycle
   * - ``rd_rsp_valid``, ``rd_rsp_data``, ``rd_rsp_ok``
     - 1, 72, 1
     - in
     - responses in request order
   * - ``out_valid``, ``out_time``, ``out_sample``, ``out_muted``
     - 1, 38, 24, 1
     - out
     - one output sample in three cycles, zero when muted
   * - ``read_late``
     - 1
     - out
     - one-cycle event: a tap word of a running stream had not returned at
       its check, or a response came with no request outstanding

``ev_valid`` must be asserted every third cycle from the end of the datapath
reset on. The lane's internal phase follows it, and a phase jump corrupts the
samples in flight.

Timing
~~~~~~

Cycles are counted from the cycle in which ``ev_valid`` presents the sample
(cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - evaluator results registered
   * - 1, 2
     - word and position of n_int (division by three), step check, and in
       cycle 2 the tap store flags of the words that a retry may take
   * - 3
     - stream decision, retry choice, delay-line entry registered
   * - 4
     - delay-line write
   * - 5
     - ``rd_req_valid`` of the sample's request slot: a new word, a start word
       or a retry
   * - 8
     - ``rd_req_valid`` of a new word held back one slot
   * - 30
     - mu to the Farrow
   * - 41
     - last cycle in which ``rd_rsp_valid`` counts for the sample
   * - 43
     - tap check
   * - 44
     - mute state update
   * - 45
     - taps to the Farrow, ``read_late``
   * - 55
     - Farrow output y
   * - 62
     - mixer output z
   * - 63
     - ``out_valid``

The latency from ``ev_valid`` to ``out_valid`` is 3R + 27 = 63 cycles (21
samples) on every lane and through every reset. Output sample T is therefore
ready at T - P + 21 = T - 11 samples, inside the 12 samples after the taps
that the latency budget allows the lane. A response is counted when it
arrives within 36 cycles, exactly R samples, of the request that the lane
issued in cycle 5.

Read staging
~~~~~~~~~~~~

The taps of a sample are the input samples n_int - 2 to n_int + 3. A word
holds three samples (word = index / 3 in its slot), and n_int + 3 lies in the
word after that of n_int, so the window covers the words from that of
n_int - 2 to the one after that of n_int. That is three words when
n_int mod 3 is 0 or 1 and two when it is 2. A slot holds a whole number of
words, so timeline words carry into the slot number like samples do.

Each sample has one request slot, whose request leaves in cycle 5. Words
are requested as follows:

* At a stream start every word of the window is requested, in ascending
  order, one a slot.
* A later sample whose n_int lies in a new word adds the word after it.
* A window word whose last read came back with ``rd_rsp_ok`` clear, or whose
  request the port never took, is requested again (a retry) in a slot that no
  new or start word needs. The newest such word goes first, and a word is
  not retried while a read of it is outstanding.

A word's verdict is that of its last read. Without retries a word read
before its frame was written would stay invalid for every sample that uses
it, and with n_int standing still, at a delay rate near one sample a sample,
it stays in the window for any length of time. With retries the verdict
follows the frame: once a retry taken after the frame's bit was set has
returned, every later check sees the word valid. A retry waits for the
previous read of its word to return (at most 26 cycles, slot queue section)
and then for a free slot, so a sample can still see a word invalid for a few
samples after its frame was written.

A retry can also return before the check of an earlier sample that uses the
same word, so a read that counts for a sample is issued up to R samples after
the sample's own request. A frame's bit is set more than 21 samples after its
CRC word arrives, because the frame store emits its 64 tokens one a cycle.
A sample whose request comes before the CRC word of a tap's frame therefore
still sees that tap invalid.

Retries must not add to the read load. A retry goes out only when at most one
of the two slots before it carried a request. A retry marks its slot, and so
does a new word that was held back. When the two slots before both carried a
request and one of them is marked, a new word is held back one slot. A start
clears the marks, so a start window leaves as before. The bounds follow:

* A step of at most two samples moves n_int by at most one word, so new words
  alone come at most one a sample and at most two in any three samples.
* When three consecutive slots all carry a request, the first two are not
  marked, because the third would then see two used slots with a mark among
  them, which holds back a new word and blocks a retry. The third is no
  retry, since a retry needs a free slot among the two before it, and no held
  word, since a held word waited in the slot before it, which is then empty.
  All three are then new or start words, and new words alone never fill
  three slots in a row.
* A held word leaves in the next slot, because the slot in which it waited is
  empty.

Outside a start window a lane therefore makes at most two requests in any
three samples at every delay rate and whatever it retries, which is the load
that the slot queue section takes for all eight beams. After a three-word
start the backlog is two words, and it never grows, so every word is
requested no later than two samples after the first sample that needs it. In
steady state a word is requested in cycle 5 of that sample, or in cycle 8
when it is held. The last word of a start window leaves in cycle 11, so the
slot queue must answer within 30 cycles (10 samples) for the first sample of
a stream to be valid, within 33 cycles for a held word and within 36 cycles
(R samples) otherwise. A late word is an invalid tap.

The stream follows these rules:

* A break is a step of n_int, with the carry into the slot number, other
  than 0, 1 or 2. The stream stops at the break and requests nothing more.
* The stream restarts at a sample with ``ev_start`` set, and at an output
  slot boundary (``ev_time`` index 0) while stopped, when that boundary's own
  step is good or the sample before it had ``ev_run`` low.
* A sample with ``ev_run`` low stops the stream.

A break on a boundary sample therefore mutes the beam until the following
boundary.

Tap store
~~~~~~~~~

The tap store has 16 entries of one word, in three banks of distributed RAM by
position in the word, so any three consecutive samples are one read of each
bank. A word's entry is its word number mod 16, which is the same in the slot
and in the timeline because a slot holds a multiple of 16 words.

* A request claims its entry: its two-bit request count is incremented. A
  request for a new or start word also makes the entry absent, while a retry
  leaves it present with its last flag until its own response, so that the
  checks in between see the old verdict and report no late word.
* The entry and count join an outstanding list of 16 in the cycle in which
  the port takes the request, that is with ``rd_req_valid`` and
  ``rd_req_ready`` both set. The entry is waiting from its request until
  the response.
* A response takes the head of the list. Its data is written, and the entry
  becomes present with ``rd_rsp_ok`` as its flag and stops waiting only when
  the count still matches, so a response to an entry that has since been
  claimed again is dropped.
* A request that cannot be sent, because 16 are outstanding or
  ``sram_ready`` is low, still claims its entry. So does a request that the
  port refuses: ``rd_req_valid`` is held for one cycle only and the request
  is not listed. Either way the entry stops waiting in the next cycle, and
  the word is an invalid tap until a retry returns.
* While ``sram_ready`` is low the outstanding list is emptied, responses are
  ignored and no entry is waiting, because the slot queue's crossings lose
  the requests in flight.

The taps of a sample are valid at its check when every word of its window is
present with ``rd_rsp_ok`` set, and the stream has not restarted at any of
the next R + 1 samples. A restart may claim the entries of the old window
for other words, so those samples are refused rather than read.

Farrow, NCO and mixer
~~~~~~~~~~~~~~~~~~~~~

Every multiplier is a MULT18X18D with its own operand and output registers
in use (``registered_multiplier``). Its operands are loaded into fabric
registers, the block takes them into its own registers in the next cycle, and
its output register is copied once more into the fabric, so a product is in
the fabric three cycles after its operands. Every route into or out of a DSP
row is then a hop from one register to another with no logic, and the
multiply is the only path between the block's registers. The sine and cosine
registers feed the mixer's multipliers directly, because they hold for a
whole sample. Each multiplier performs one of three operations in each
sample period. The table gives the cycle in which the operands are in the
fabric registers.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - Operations (lane cycle)
   * - P0
     - t1 t1 (32), t2 t1 (37)
   * - P1 to P3, pair k = 0 to 2
     - c[k][1] t1 (40), c[k][2] t2 (41), c[k][3] t3 (42)
   * - F0 to F3
     - h0 x0 and h5 x5 for I and Q (47), h1 x1 and h4 x4 (48), h2 x2 and
       h3 x3 (49)
   * - M0, M1
     - y_I cos and y_Q sin (56), y_Q cos and y_I sin (57)

That is 27 products on 10 multipliers. One product p = c[k][m] t_m serves
both taps of a symmetric pair: tap k adds rnd(p, 16) and tap 5 - k adds
rnd(-p, 16) for odd m, taken from p itself because the two differ at exact
halves. The rounding bit enters the adder as its carry. Only the products
need the symmetry, so the constant terms are taken from every row.
Elaboration stops when c[5-k][m] differs from (-1)^m c[k][m] for m of 1 to
3, or when 8 abs(c[k][0]) + 4 abs(c[k][1]) + 2 abs(c[k][2]) + abs(c[k][3]) +
12 reaches 2^20 for any k, since h_k could then leave its 18 bits.

The quarter-wave table is computed at elaboration and held in one EBR of
1,024 x 17 bits. Its entry nearest to a rounding tie is 8e-5 from it, so
yosys, Verilator and Python give the same table. The lane reads S[q] in cycle
51 and S[1023 - q] in cycle 52, registers both, and forms sine and cosine in
cycle 54.

Mute state
~~~~~~~~~~

The mute state is updated once a sample in cycle 44 and applies to that
sample. It is muted after reset.

.. list-table::
   :header-rows: 1

   * - State
     - Condition
     - Next state
   * - running
     - taps valid, stream running, ``ev_run``, and ``ev_range_ok`` when the
       sample is at an output slot boundary
     - running
   * - running
     - otherwise
     - muted
   * - muted
     - output slot boundary, taps valid, stream running, ``ev_run`` and
       ``ev_range_ok``
     - running
   * - muted
     - otherwise
     - muted

A muted sample leaves with ``out_sample`` zero and ``out_muted`` set. The
Farrow and the mixer run on whatever the tap store holds.

A datapath reset drops the samples in flight, empties the outstanding list and
the stream, and mutes the lane. The lane takes an evaluator sample in the
first cycle after the reset. Responses that arrive with nothing outstanding
are dropped and reported on ``read_late``. The read port must not answer a
request made before the reset after the lane has made new ones. The evaluator
ensures this in practice, because a track runs again only on a set committed
after the reset, many samples later.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Figures of one lane out of context (``tb/unit/beam/ooc_timing.sh``, run
record "Retries of invalid tap words"), against the requirement's estimate
for one Farrow and one NCO and mixer:

.. list-table::
   :header-rows: 1

   * - Resource
     - Lane
     - Estimate
   * - LUT4, two for each carry cell
     - 2,439
     - 3,400
   * - Distributed RAM, 16 x 4
     - 40
     -
   * - Flip-flops
     - 2,792
     -
   * - EBR
     - 1
     - 2
   * - MULT18X18D
     - 10
     - 12

The distributed RAM holds the 16-entry delay line (63 bits a sample and the
16-bit mu), the tap store (72 bits) and the outstanding list (6 bits). The
Farrow needs no EBR.

In the full design the delay line's 20 RAM slices spread far apart, and a
read address computed from the write counter, the RAM and the tap-store
address adder in one cycle took 11.9 to 13.3 ns. Every RAM port is therefore
registered, so that no path has more than one long hop:

* the read addresses are counters of their own, kept at a fixed distance from
  the write counter;
* a sample's entry is registered in cycle 3 and written in cycle 4;
* the check entry is read into a register one cycle before ``check`` takes
  it, and mu one cycle before the Farrow takes it;
* the three tap-store read addresses are registers, loaded for the first read
  and incremented for the second.

A write still lands many samples before its read, so these registers cost no
latency. The multipliers' own registers cost four cycles, two in the FIR and
two in the mixer. The three chained multiplies before the tap weights cost
five more, which the lane absorbs by reading mu two samples earlier from the
delay line.

In the full design the placer put the multipliers in the DSP rows and their
operand registers far from them. In run L (``runs/2026-12-21-run-l.md``) the
worst 92.16 MHz path of seed 1 was a mixer operand register 75 columns from
its block, a 5.32 ns route followed by the multiply, 11.44 ns in all. With
the block's own registers the multiply no longer shares a cycle with any
route. We placed and routed the lane at 122.9 MHz, a third above
``clk_dp``, before and after the change:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (MHz)
     - After (MHz)
     - Worst path after
   * - 1
     - 141.3
     - 146.2
     - read stream, word of n_int to the next request's slot, 6.84 ns
   * - 2
     - 139.2
     - 147.5
     - step check, 6.78 ns
   * - 3
     - 152.8
     - 157.6
     - step check, 6.35 ns
   * - 4
     - 140.9
     - 153.5
     - step check, 6.52 ns

Before the change the worst path of seeds 1 to 3 was an FIR operand through
its multiplier (3.46 ns of logic), and of seed 4 the Farrow's binary cycle
count to its output enable. nextpnr times the block's ports as register pins
and does not time the multiply between its registers, which the block's own
timing data put at 3.07 ns from operand to product when unregistered.
nextpnr listed no hold violation in any of these runs, and the script itself
does not judge hold.

The request slot is settled in phase 0 into registers: the two strobes for a
new word and a retry, the retry's word and entry, and the entries of both as
one-hot vectors. The tap store flags of the three words that a retry may take
are read in phase 2. Neither the stream decision nor the flag multiplexers
then lie in front of the tap store entries. On seeds 1 and 2 the lane with
retries reaches 148.6 and 158.1 MHz, against 161.7 and 157.2 MHz for the lane
without them on the same tools. The worst path of seed 1 is the retry strobe
to the request tag, 6.73 ns with 5.43 ns of routing.

In full-size place and route runs of the same tree on seeds 2 and 3,
recorded with these runs, the longest route into a lane multiplier was
5.25 ns and the longest out of one 5.38 ns, each with no logic in its cycle.
``clk_dp`` reached 104.1 and 111.4 MHz. Its worst paths were single signals
that reach every lane from one flip-flop: the evaluator's ``ev_valid``,
which enables the sample registers, in a 9.21 ns route, and the SRAM ready.
