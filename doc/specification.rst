Beam pre-compensator specification
==================================

The image takes eight downlink beams from the baseband unit over two inbound
links, queues each beam in external SRAM against its own feeder delay, trims
the fraction of a sample with a Farrow resampler, removes the predicted
Doppler with an NCO, and sends the beams out on two outbound links with every
output slot boundary on the same sample. This note fixes every number and rule
that the RTL, the bit-exact model and the testbenches share. Where a figure is
derived, the arithmetic is shown. Pins, registers and bus timing are in the
interface specification, and external timing in the I/O budget.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Note
   * - Sample rate per beam
     - 30.72 Msps, 12-bit I and Q
     - one sample period is 32.552 ns
   * - Datapath clock
     - 92.16 MHz, 3 cycles a sample
     -
   * - Slot
     - 15,360 samples (0.5 ms); 480 in the short configuration
     - ``SLOT_SAMPLES``
   * - Frame
     - 48 samples of four beams, 320 a slot (10 in the short configuration)
     - 48 = 16 SRAM words of three samples
   * - Slot number
     - 24 bits, modulo 2^24, compared with a half-range window
     - the tag width
   * - Timeline index
     - (slot number, sample index in slot)
     - index 0 is the slot boundary
   * - SRAM word
     - 72 bits, three consecutive samples of one beam
     -
   * - Ring
     - 64 places a beam, place = slot number mod 64
     - 64 divides 2^24
   * - Delay range
     - 0 to 20 ms = 0 to 614,400 samples (40 slots)
     - 40 slots in the short configuration as well
   * - Fixed latency L
     - 192 samples
     - ``LATENCY``, derived below
   * - Evaluator lead P
     - 32 samples
     - ``EVAL_LEAD``
   * - Read return delay R
     - 12 samples
     - ``READ_DELAY``
   * - Outbound frame lead
     - 56 samples
     - ``FRAME_LEAD``

We chose 48-sample frames, not 64, so that a frame ends on a whole SRAM word
of every beam. With 64 samples a frame (64 = 21 x 3 + 1) one word in three
straddles two frames, and that word would either be read stale after a link
loss or hold a good frame back until the next frame's CRC. A 48-sample frame
is 16 whole words a beam.

The short configuration changes only ``SLOT_SAMPLES``. It keeps the frame, the
ring, the delay limit in slots and every time-tag figure, so a short slot of
480 samples (15.6 us) still holds the 2.9 us marker and tag, the 2.8 us arming
low and ten frames.

Timeline and latency
--------------------

Every sample carries its timeline index. An inbound frame header gives the
slot number and the index of the frame's first sample, so a sample is written
to the SRAM address that its index selects, whatever the link and FIFO
latency. The local time base counts output time T. For beam b at output time
T the read side needs the input at

.. math:: n = T - L - D_b(T)

where D_b is the commanded delay in samples. Timeline arithmetic is modular:
index (s, i) plus k samples carries into the slot number at ``SLOT_SAMPLES``
and the slot number wraps at 2^24.

The evaluator computes the tracks for output sample T when the time base
reads T - P. The read side issues the SRAM reads for that sample at once and
hands the taps to the Farrow exactly R samples later, whether or not every
read has returned (a missing word is an invalid tap). The outbound framer
releases the frame whose first sample is t_o when its own counter reaches
t_o + ``FRAME_LEAD``.

Latency budget
~~~~~~~~~~~~~~

L, P and the frame lead follow from the write path. Times are in sample
periods (32.552 ns) from the first sample t_f of an inbound frame, and each
step is the allocation that its unit must meet.

.. list-table::
   :header-rows: 1

   * - Step
     - Allocation
     - Frame ready at
   * - Header starts at the pins, latest (sender requirement)
     - 52
     - t_f + 52
   * - 38 words on the link
     - 38
     - t_f + 90
   * - Gearing, alignment, deskew and CRC
     - 3
     - t_f + 93
   * - Crossing FIFO to 92.16 MHz
     - 1
     - t_f + 94
   * - Frame store emits 64 data tokens and a mark, one a cycle
     - 22
     - t_f + 116
   * - Write FIFO to 153.6 MHz, last write issued, mark taken
     - 22
     - t_f + 138

The write step was first allocated 9 samples. With four beams of a bank
reading at the fastest step, the idle cycles between reads and writes
stretched it to 19.5 samples, and four beams whose reads fall on different
samples starved the writes. The scheduler now gives writes turns (slot queue
section), which bounds the step at 21.8 samples by derivation, so it is
allocated 22. The slot queue's unit testbench measures at most 14.1 samples.

The newest tap of output sample T at D = 0 is n = T - L + 3. The worst case is
a newest tap that is the first sample of its frame, t_f = n, which becomes
valid at T - L + 141. The read for it is checked by the queue manager at most
two samples after the evaluator presents the sample, at T - P + 2, so

.. math:: L \ge 139 + P = 171

With P = 32 we take L = 192, which leaves 21 samples for the units' actual
latencies to exceed their allocations before a beam at D = 0 mutes.

P covers the read path and the lane. The taps are used R = 12 samples after
the evaluator presents the sample (a request crosses to 153.6 MHz, waits for
at most one write turn and one read of each other beam, and returns through the I/O and the
crossing in about six samples), and the lane adds at most 12 samples of
Farrow, NCO and mixer pipeline, so output sample T is ready at T - P + 24 =
T - 8. An outbound frame's last sample t_o + 47 is then ready at t_o + 39,
crosses to the TX domain in about two samples and waits for its release at
t_o + 56. The frame lead of 56 therefore leaves 15 samples of margin.

The outbound header of the frame whose first sample is t_o then leaves the
pins an output delay d_out after the frame's release instant, the station
instant of t_o + ``FRAME_LEAD``. We count d_out in link bits of 2.0345 ns,
16 to a sample period. CLKOP is the zero-phase feedback output of the main
PLL, so ``eclk_tx`` rises on every rising edge r of the station reference,
and the IDDRX2F of the time-tag line and the ODDRX2F of the lanes take or
send one bit on each edge-clock edge. The marker rises half a bit after r.
CLKDIVF starts ``clk_tx`` on an edge-clock rising edge 0 or 2 bits after r
modulo 4 (phases A and B below). The steps follow the time-tag and outbound
link sections, with TT_CONTROL[1:0] at its reset value 0, for the frame
released at the marker of slot s. Times are in bits after r.

.. list-table::
   :header-rows: 1

   * - Step
     - Phase A
     - Phase B
   * - Marker edge at the pin, the frame's release instant
     - 0.5
     - 0.5
   * - First high sample, on the next edge-clock edge
     - 1
     - 1
   * - Start of the ``clk_tx`` cycle c whose ``tt_bits`` hold that sample at
       position k
     - 4 (k = 0)
     - 2 (k = 2)
   * - ``tx_time`` = (s, 0) at phase 0, cycle c + 4 + floor(k / 4) = c + 4
     - 20
     - 18
   * - Header group on ``lane_bits``, the next cycle
     - 24
     - 22
   * - ODDRX2F takes the group on the SCLK edge that ends that cycle
     - 28
     - 26
   * - First header bit sent, from the next edge-clock rising edge
     - 30
     - 28
   * - Gearbox rotated by two bits where k is 2 or 3
     - 30
     - 30

The IDDRX2F closes each group of four with the sample taken on the SCLK
edge, as its testbench model does, so the sample at bit 1 is the first of its
group in phase A and the third in phase B. Every later frame keeps the same
distance from its own release instant, so

.. math:: d_{out} = 30 - 0.5 = 29.5 \text{ bits} = 59/32 \text{ sample periods} = 60.018 \text{ ns}

(60,017,903.6 fs). An input sample n leaves as output sample n + L + D_b in
the same word of its frame, because both directions use one frame format and
48 divides L. The latency from the station instant of an inbound frame's
first sample t_f to the first bit of the outbound frame that carries the same
samples is therefore, apart from the commanded delay,

.. math:: (L + \mathrm{FRAME\_LEAD}) \, T + d_{out} = 248 \times 32.552 + 60.018 = 8{,}132.935 \text{ ns}

on every beam and link, and again after every reset and relock. The sender
starts the inbound header h = 48 to 52 sample periods after t_f, so from
header to header at the pins the latency is (248 - h) T + d_out, which is
6,472.78 ns for h = 51. The tolerance of both figures is 10 ps, which is
the rounding of the testbench's femtosecond clock edges, where the pads and
primitives have no delay of their own. On the board the pad, I/O cell and
trace delays add a constant. Every
``clk_tx`` register added to or removed from the steps above moves d_out by
four bits, and must change this figure with it.

Inbound link
------------

Both link directions use one format. Each of the eight data lanes carries
491.52 Mb/s, four bits per 122.88 MHz cycle. A link word is 128 bits and takes
four 122.88 MHz cycles, which is exactly one sample period. Lane l carries bits
[16l+15:16l] of every link word, most significant bit first, so each lane
carries a 16-bit lane word per link word. The forwarded clock runs at
245.76 MHz, centred on the data eye.

A frame is 38 link words sent back to back:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header
   * - 1 to 36
     - payload, beam-major
   * - 37
     - CRC

Between frames the transmitter sends idle words. Every lane word of an idle
word is the training pattern 0xFF00. The pattern has a period of 16 bits, so
each lane finds its word boundary from the idle words alone.

Header word, per lane l: bits [15:8] are the start-of-frame code 0xA5 and bits
[7:0] are header byte l.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - slot number [23:16]
   * - 1
     - slot number [15:8]
   * - 2
     - slot number [7:0]
   * - 3
     - first sample index [15:8]
   * - 4
     - first sample index [7:0]
   * - 5
     - beam flags: bit j is set when beam j of the link carries samples; bits [7:4] are zero
   * - 6, 7
     - zero

Payload: words 1 to 36 form a 4,608-bit string, word 1 in bits [127:0], word 2
in bits [255:128] and so on. Beam j (0 to 3 within the link) takes bits
[1152j+1151:1152j]. Within a beam's block, sample k (0 to 47) takes bits
[24k+23:24k], with I in the upper 12 bits and Q in the lower 12, both two's
complement. A beam whose flag is clear carries zeros and is written to the
SRAM as zeros.

CRC word: bits [31:0] hold the CRC, bits [127:32] are zero. The CRC is CRC-32
with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no bit reflection and
no final inversion, computed over the header word and the 36 payload words,
bit 127 of each word first. A receiver that finds a nonzero bit in
[127:32] of the CRC word treats the frame as a CRC error.

Frame timing. The frame whose first sample is t_f must start (its header's
first bit at the receiver's pins) no earlier than t_f + 48 and no later than
t_f + 52 sample periods of the station timeline. The baseband unit's sample
timeline is locked to the station reference, and its link clock may drift by
up to 200 ppm, so the transmitter spaces frames by 9 to 11 idle words and the
receiver follows the header, never the word count.

Frame lock. After lane alignment and deskew the receiver acquires frame lock
on two consecutive frames with good CRC whose first sample indices differ by
48. While locked it expects the next frame at the next index, writes every
expected frame (its data when its CRC is good, zeros when it is not) and
counts CRC errors. A header whose slot number is more than two slots from the
local output slot is dropped, counted and flagged. Four consecutive bad
frames, a missing start-of-frame after 60 word times, or the clock monitor
seeing the forwarded clock stop drop the lock; the link is flagged, reset and
retrains. Lane deskew covers up to 32 bit times of skew between lanes, as
the links section derives.

Outbound link
-------------

The outbound link uses the same format. The header's slot number and first
sample index give output time, and beam flag j is set when beam j of the link
is unmuted for every sample of the frame. Muted samples are zero. The
transmitter sends 10 idle words after each frame and releases the next frame
when its counter reaches the frame's first sample plus ``FRAME_LEAD``, so an
outbound frame starts on a fixed sample period of the station timeline.

A TX domain reset alone stops both outbound links and the TX copy of the time
base. The datapath copy of the time base keeps flywheeling, and the beams run
on. When the TX side locks again on a marker timing that agrees with the
datapath copy, no realignment takes place, and each outbound link resumes
with the first frame of the next output slot. From that frame on the outbound
stream is the one that would have been sent without the reset. A main PLL
loss of lock resets every domain, as the external reset does.

Ephemeris tracks
----------------

Each beam has a delay track and a phase track, evaluated by forward differences
once per output sample in exact integer arithmetic. All terms are two's
complement integers. Each difference term has 16 more fraction bits than the
term it feeds, and the shift is arithmetic (floor).

.. list-table::
   :header-rows: 1

   * - Term
     - Width
     - LSB
     - Update
   * - D (delay)
     - 64
     - 2^-32 sample
     - D += dD >>> 16
   * - dD
     - 64
     - 2^-48 sample per sample
     - dD += d2D >>> 16
   * - d2D
     - 64
     - 2^-64 sample per sample^2
     - d2D += d3D >>> 16
   * - d3D
     - 64
     - 2^-80 sample per sample^3
     - constant within a set
   * - Phi (phase)
     - 48, unsigned modulo 2^48
     - 2^-48 cycle
     - Phi += F >>> 16
   * - F (frequency)
     - 64
     - 2^-64 cycle per sample
     - F += G >>> 16
   * - G
     - 64
     - 2^-80 cycle per sample^2
     - G += H >>> 16
   * - H
     - 64
     - 2^-96 cycle per sample^3
     - constant within a set

All updates of one step use the values before the step. The values used for
output sample T are the values before the step from T to T + 1.

A coefficient set is {D, dD, d2D, d3D, Phi, F, G, H} with a slot number s. The
controller writes it into the beam's shadow page and commits it. At the first
sample of slot s (output time (s, 0)):

* If the beam is running, D, Phi and F carry on as state and dD, d2D, d3D, G
  and H are loaded from the set before the step to (s, 1). A swap therefore
  changes slopes only and cannot step the delay or the phase.
* If the beam is starting (after a datapath reset, a time-base realignment or
  the first commit), all eight terms are loaded and sample (s, 0) uses the
  set's D, Phi and F.

At every slot boundary the state of all eight terms for sample (s, 0) is
latched for the controller, so that it can read it untorn and compute the next
set from it.

Commit rules:

* A commit names a slot number and a beam mask. It is accepted for a beam when
  the evaluator sees it before it computes that beam's sample (s, 0), that is
  before output time (s, 0) - P.
* A commit whose bus access completes (RDY rises) at least P + 4 samples
  before the rising edge of the slot's marker at the time-tag pin is
  accepted. One completed later than P samples before that edge is refused
  as late. In between, either outcome can occur
  and the decision report says which. RDY is the reference because the
  COMMIT write is acknowledged only once the evaluator holds it.
* A commit whose slot has already started is refused as late at the next slot
  boundary. The beam keeps extrapolating its current set.
* From the commit until its decision is reported, the beam's shadow page
  refuses writes and sets a sticky error bit.
* A commit to a beam that already has a commit pending replaces nothing: it
  is refused at once and the sticky error bit is set.

Read index and fraction
-----------------------

For output sample T with delay D (LSB 2^-32), let D_int = D >>> 32 and
D_frac = D mod 2^32. The integer read index and the fraction are

* n_int = T - L - D_int - (1 if D_frac != 0 else 0)
* mu = ((2^32 - D_frac) mod 2^32) >> 16, an unsigned 16-bit fraction

so the interpolated input point is n_int + mu / 2^16. Between consecutive
samples n_int advances by 0, 1 or 2. Any other step ends the beam's read
stream: the beam is muted and restarts at the next slot boundary. Words of a
broken stream may count as late or unexpected (FLAGS[9]).

Farrow resampler
----------------

The Farrow interpolator has six taps x_0 to x_5 at input indices n_int - 2 to
n_int + 3 and a cubic polynomial in t = mu - 1/2. In integers, with t16 a
signed 17-bit value and ``rnd(x, s) = (x + 2^(s-1)) >>> s``:

* t16 = mu - 32768
* t2 = rnd(t16 * t16, 16), t3 = rnd(t2 * t16, 16)
* h_k = c[k][0] + rnd(c[k][1] * t16, 16) + rnd(c[k][2] * t2, 16) + rnd(c[k][3] * t3, 16)
* acc = sum over k of h_k * x_k, separately for I and Q
* y = saturate(rnd(acc, 11), 16 bits)

The coefficients c[k][m] are signed 18-bit with LSB 2^-15, symmetric
(c[5-k][m] = (-1)^m c[k][m]):

.. list-table::
   :header-rows: 1

   * - k
     - c[k][0]
     - c[k][1]
     - c[k][2]
     - c[k][3]
   * - 0
     - 1,038
     - -348
     - -4,154
     - 1,394
   * - 1
     - -4,452
     - 2,802
     - 17,806
     - -11,205
   * - 2
     - 19,891
     - -39,534
     - -14,030
     - 27,063

They are generated by ``model/farrow_design.py`` into
``rtl/farrow_coeffs.svh`` and ``model/farrow_coeffs.py``. The Farrow output y
has LSB 2^-4 of an input LSB.

NCO and mixer
-------------

The phase used for sample T is p = Phi[47:36], a 12-bit index of the full
cycle. The quarter-wave table holds S[q] = round(131071 sin(2 pi (q + 0.5) / 4096))
for q = 0 to 1023. With quadrant a = p[11:10] and q = p[9:0]:

.. list-table::
   :header-rows: 1

   * - a
     - sin
     - cos
   * - 0
     - S[q]
     - S[1023 - q]
   * - 1
     - S[1023 - q]
     - -S[q]
   * - 2
     - -S[q]
     - -S[1023 - q]
   * - 3
     - -S[1023 - q]
     - S[q]

The mixer removes the phase, z = y exp(-j 2 pi Phi):

* z_I = saturate(rnd(y_I cos + y_Q sin, 21), 12 bits)
* z_Q = saturate(rnd(y_Q cos - y_I sin, 21), 12 bits)

Saturation clips to the two's complement range of the stated width.

Muting
------

Each beam is either muted or running, and a muted beam sends zeros.

* A tap is valid when its place holds the tap's slot number, its frame's bit
  in the place's bitmap is set, and the word returned before the R-sample
  deadline with the index that was asked for.
* A running beam mutes at the first output sample that has any invalid tap, a
  read-stream break, or a delay outside 0 to the delay limit observed at an
  output slot boundary. Out-of-range delay is tested at each output slot
  boundary and mutes from that boundary. A delay below about -24 samples
  within a slot puts the newest tap in a frame not yet written, so the tap
  rule mutes the beam at once, before that boundary.
* A muted beam unmutes only at an output slot boundary whose sample has six
  valid taps, a started track, a delay in range and an unbroken read stream.
* A starting beam stays muted until its first accepted set reaches its slot.
* A datapath reset, a time-base realignment and an SRAM reset start every
  beam again: muted, with all tracks waiting for a set committed after the
  event.

SRAM queue
----------

SRAM address of a word, 21 bits: {beam in link [1:0], place [5:0], word in
slot [12:0]}, with word in slot = sample index / 3 (0 to 5,119; 0 to 159 in the
short configuration). Each bank serves the four beams of its link. Bank A
serves link 0 and bank B link 1. Sample 3w sits in bits [23:0] of word w,
3w + 1 in [47:24] and 3w + 2 in [71:48].

For each link and place the queue manager keeps the slot number held there
and a written bitmap of 320 frames. A frame's bit is set only after all 64 of
its words (16 for each of the four beams) have been issued to the SRAM, so a
read issued afterwards returns the new data. The first write of a slot into a
place whose slot number differs sets the new slot number and clears the bitmap
before any of its words is written.

At each local output slot boundary to slot t the place (t + 3) mod 64 of both
links is invalidated, whether or not the link is up, so that a place about to
enter the write window never holds an old slot number that could match again
after 2^24 slots. A time-base realignment and an SRAM reset invalidate every
place.

The detailed queue pipeline, its tables, stalls and bypasses are specified in
the slot queue section below.

Register bus
------------

The register map and bus timing are in the interface specification.

Model files
-----------

Scenarios are TOML files in tests/cases/. The bit-exact model reads one and
writes the stimulus and expected results for the top-level testbench into one
folder (``build/sim/<scenario>/``). Every generated file is plain text, one
record a line, and begins with no header.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
   * - ``params.txt``
     - ``name value``, one parameter a line (integers, times in fs)
   * - ``rx<l>_words.txt``
     - one 128-bit link word in 32 hex digits a line, in transmission order,
       idle words included; word k starts at time ``rx<l>_t0_fs + k *
       rx<l>_word_fs``
   * - ``rx<l>_events.txt``
     - ``<word index> <event> <argument>``: ``clock_stop <words>``,
       ``bit_flip <lane*16+bit>``
   * - ``timetag.txt``
     - ``<time fs> <level>``, every transition of the time-tag line
   * - ``bus.txt``
     - ``<time fs> W <addr hex> <data hex>`` or ``<time fs> R <addr hex>
       <expected hex> <mask hex>``
   * - ``resets.txt``
     - ``<time fs> <event> <duration fs>`` with event ``ext`` (external
       reset held low), ``pll_main`` or ``pll_sram`` (PLL out of lock).
       Domain soft resets are register writes in ``bus.txt``
   * - ``tx<l>_frames.txt``
     - per expected outbound frame, a line ``F <slot> <first index>`` then its
       38 link words in 32 hex digits a line

Unit interfaces
---------------

Every module takes ``SLOT_SAMPLES`` as a parameter where it needs the slot
length (15,360 at full size, 480 in the short configuration). Clocks and
resets are named by domain: ``clk_dp`` (92.16 MHz), ``clk_sram`` (153.6 MHz),
``clk_tx`` (122.88 MHz TX system), ``eclk_tx`` and ``eclk_tx90`` (245.76 MHz),
``clk_rx`` (122.88 MHz, one per inbound link), ``clk_ctl`` (61.44 MHz). Each
``rst_<domain>`` is active high, asserted asynchronously and released
synchronously to its clock by the clock and reset unit. Every clock crossing
uses the shared crossing cells, which hold both sides of a crossing in reset
while either side's reset is asserted. Each cell has its own OR of the two
resets and its own synchronizers.

Crossing cells (``rtl/cdc.sv``):

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``cdc_sync #(WIDTH, STAGES=2)``
     - ``clk, d, q``
     - flip-flop synchronizer for levels that change slowly
   * - ``reset_sync``
     - ``clk, rst_in, rst_out``
     - asynchronous assert, synchronous release after two edges
   * - ``cdc_pulse``
     - ``src_clk, src_rst, src_pulse, dst_clk, dst_rst, dst_pulse``
     - toggle synchronizer; source pulses must be at least four destination
       cycles apart
   * - ``cdc_handshake #(WIDTH)``
     - ``src_clk, src_rst, src_valid, src_ready, src_data, dst_clk, dst_rst,
       dst_valid, dst_data``
     - one word at a time, ``src_ready`` low while a word is in flight
   * - ``cdc_fifo #(WIDTH, DEPTH_LOG2, STATUS_REGISTERED=0, FOLLOWER=0)``
     - ``wr_clk, wr_rst, wr_valid, wr_ready, wr_data, wr_index, rd_clk,
       rd_rst, rd_valid, rd_ready, rd_index, rd_data``
     - Gray-pointer FIFO, first-word-fall-through, valid and ready handshake
       on both sides; ready and valid stay low until both sides are out of
       reset. With ``STATUS_REGISTERED`` set, ``wr_ready`` and ``rd_valid``
       come from flip-flops and each side sees the other's moves one cycle
       later. With ``FOLLOWER`` set, the cell has no pointers of its own: each
       word is written to ``wr_index``, and a leading crossing carries that
       index to ``rd_index`` with its own word and pulses ``rd_ready``, after
       which ``rd_valid`` marks the entry two edges later.

Inbound link ``rx_link`` (one a link): takes the lanes as four-bit groups from
the I/O cells on ``clk_rx`` (``lane_bits[l][3]`` is the earliest bit in time)
and delivers, on ``clk_dp``, a stream of write tokens to the queue:

.. list-table::
   :header-rows: 1

   * - Signal (``clk_dp``)
     - Width
     - Meaning
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - handshake; one token a cycle at most
   * - ``wr_mark``
     - 1
     - 0: data word; 1: frame complete, set its bit
   * - ``wr_beam``
     - 2
     - beam within the link
   * - ``wr_slot``
     - 24
     - slot number
   * - ``wr_word``
     - 13
     - word in slot (data); for a mark, the frame number in [8:0]
   * - ``wr_data``
     - 72
     - three samples, sample 3w in bits [23:0], 3w+1 in [47:24], 3w+2 in
       [71:48]

For each frame the link emits its 64 data tokens (beam 0 words 0 to 15, then
beam 1, 2 and 3), zeros when the CRC failed, then one mark token. It also
takes the local output slot (``local_slot`` on ``clk_dp``) for the two-slot
header window and reports ``frame_lock`` and event pulses (``crc_error``,
``header_dropped``, ``lock_lost``) in the ``clk_dp`` domain.

Slot queue ``slot_queue``: both SRAM controllers, the queue manager and the
staging. On ``clk_dp`` it takes the two write token streams and one read port
a beam:

.. list-table::
   :header-rows: 1

   * - Signal (``clk_dp``, per beam b)
     - Width
     - Meaning
   * - ``rd_req_valid[b]``
     - 1
     - request one word; at most one request a beam in three cycles
   * - ``rd_req_slot[b]``, ``rd_req_word[b]``
     - 24, 13
     - slot number and word in slot
   * - ``rd_rsp_valid[b]``
     - 1
     - one response for each request, in request order
   * - ``rd_rsp_data[b]``
     - 72
     - the word, sample order as for writes
   * - ``rd_rsp_ok[b]``
     - 1
     - the place held the slot number and the frame's bit was set when the
       read was issued

A response returns within ``READ_DELAY`` samples of its request when the bank
is not overloaded. ``local_slot`` and ``slot_boundary`` (a one-cycle pulse on
``clk_dp`` when output time enters a new slot) drive the place invalidation.
``realign`` invalidates every place. ``sram_ready`` tells the datapath that the
SRAM domain is out of reset.

Time base and time-tag receiver ``time_base``: decodes the time-tag line on
``clk_tx`` from the four-bit groups of its IDDRX2F, keeps the TX sample
counter, and provides:

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - ``tx_time``, ``tx_phase``
     - ``clk_tx``
     - output time (slot, index) and the cycle within the sample (0 to 3)
   * - ``tx_rotate``
     - ``clk_tx``
     - 1 when CLKDIVF started on the other edge and the outbound gearbox must
       shift by two bits
   * - ``dp_time``, ``dp_phase``
     - ``clk_dp``
     - output time T and the cycle within the sample (0 to 2)
   * - ``dp_boundary``
     - ``clk_dp``
     - one-cycle pulse at phase 0 of every index-0 sample
   * - ``locked``, ``realign``
     - ``clk_dp``
     - time base locked; one-cycle pulse when it realigns

Ephemeris evaluator ``ephemeris``: on ``clk_dp``, holds the active coefficient
sets and the running terms of all 16 tracks, and once a sample (on
``dp_phase`` 0) presents for every beam the track results for output sample
T + P:

.. list-table::
   :header-rows: 1

   * - Signal (``clk_dp``, per beam)
     - Width
     - Meaning
   * - ``ev_valid``
     - 1
     - one cycle in three, common to all beams
   * - ``ev_time``
     - 38
     - output time of the sample
   * - ``ev_read``
     - 38
     - n_int as a timeline index
   * - ``ev_mu``
     - 16
     - fraction
   * - ``ev_phase``
     - 12
     - Phi[47:36]
   * - ``ev_start``
     - 1
     - first sample after a start; the read stream restarts here
   * - ``ev_run``
     - 1
     - the track runs on an accepted set
   * - ``ev_range_ok``
     - 1
     - delay inside 0 to the delay limit

The shadow pages, commit, decision and latched state cross to the register
block through ``cdc_handshake`` cells.

Beam lane ``beam_lane`` (eight): read staging, tap window, Farrow, NCO and
mixer and the mute state. It takes the evaluator outputs and its read port,
and on every ``ev_valid`` plus ``READ_DELAY`` samples plus its own fixed
pipeline it presents one output sample:

.. list-table::
   :header-rows: 1

   * - Signal (``clk_dp``)
     - Width
     - Meaning
   * - ``out_valid``
     - 1
     - one cycle in three
   * - ``out_time``
     - 38
     - output time T
   * - ``out_sample``
     - 24
     - I[23:12], Q[11:0]; zero when muted
   * - ``out_muted``
     - 1
     - the sample is muted

Outbound link ``tx_link`` (one a link): collects the four beams' output
samples into frames on ``clk_dp``, crosses whole frames to ``clk_tx``,
releases each when ``tx_time`` reaches its first sample plus ``FRAME_LEAD``,
drops older frames with a count, and drives four-bit groups per lane and the
clock lane to the I/O cells (``lane_bits[l][3]`` first), shifted by two bits
when ``tx_rotate`` is set.

Register block ``reg_bus``: samples the asynchronous bus on ``clk_ctl``, holds
the register map of the interface specification, and crosses commits, soft
resets, status and event pulses to and from their domains.

Clock and reset unit ``clock_reset``: both PLLs, the edge clocks, the
CLKDIVFs and the bridge, the start-up sequence and every domain's reset.

.. include:: spec/slot_queue.rst
.. include:: spec/links.rst
.. include:: spec/time_tag.rst
.. include:: spec/ephemeris.rst
.. include:: spec/beam_lane.rst
.. include:: spec/farrow_design.rst
.. include:: spec/clocks_resets.rst
.. include:: spec/scenarios.rst
.. include:: spec/testbench.rst
