Scenarios and the bit-exact model
---------------------------------

The bit-exact model in ``model/`` reads a scenario from ``tests/cases/`` and
writes the stimulus and the expected outbound frames for the top-level
testbench. It uses integer arithmetic for everything that the RTL computes and
floating point only for the ideal trajectories, against which it measures the
residual errors.

.. code-block:: sh

   python3 -m model generate tests/cases/delay_ramps.toml build/sim/delay_ramps
   python3 -m model report delay_ramps
   python3 -m model smoke

``generate`` takes a scenario file or a name in ``tests/cases/`` and an output
folder, and ``--slot-samples`` sets the slot length of a scenario that does
not set its own. A scenario that sets ``slot_samples`` runs only at that
length, and ``generate`` stops with an error for any other. ``report`` runs the
same scenario and prints, for each beam, the rms and peak residual of the
delay (ps), of the frequency (Hz) and of the phase (mrad) of the evaluated
tracks against the ideal trajectories, sampled every output sample while the
track runs. It also prints the rms error of the Farrow output against an
ideal band-limited interpolation of the beam's input at n_int + mu / 2^16, in
dB below the signal, over up to 1,500 unmuted samples. ``smoke`` generates
``zero_delay`` and checks that every outbound frame is well formed and that
each unmuted output sample equals its input sample L earlier through the
phase-0 mixer, and it shows that the same checks reject a damaged frame and a
one-sample shift.

Station timeline
~~~~~~~~~~~~~~~~

The model counts samples A from 0 at the first marker. Sample A is at
``marker0_fs + floor(A * 97,656,250 / 3)`` fs, so the sample period is exactly
1/30.72 MHz. An instant belongs to the last sample whose instant is at or
before it, so ``marker0_fs + 32,552,083`` fs is the first instant of sample 1. The marker of slot k rises at the instant of sample k x
``SLOT_SAMPLES``, and its tag is that slot's number. Every marker rises
``tt_offset_fs`` = 1,017,253 fs after a rising edge of the station reference,
half an outbound bit, so with an edge clock in phase with the reference the
marker edge falls between two IDDRX2F samples. The reference has a rising edge
at ``ref_edge_fs`` and then every sample period.

Scenario slot counts k start at 0 at the first marker. The slot number is
``first_slot + k`` modulo 2^24, plus the jump of a realignment from its slot
on.

Start-up
~~~~~~~~

Every scenario starts the same way. The model assumes the following bounds
and takes no decision inside them.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0 to 1 us
     - external reset held (``resets.txt``)
   * - 1 and 1.3 us
     - inbound links 0 and 1 start with 64 idle words, then frames from sample 0
   * - by 20 us
     - PLLs locked and every domain out of reset (assumed)
   * - 24 us
     - first marker, slot count 0, after 2.8 us of low seen from 20 us
   * - marker 1 + 3 us
     - time base locked at the latest (``lock_fs``)
   * - lock + 8 frames
     - both links in frame lock at the latest; earlier frames are not
       predicted
   * - lock + 1 us
     - controller starts: the whole shadow page of every beam, then the
       first commit
   * - marker 2 + 48 samples
     - datapath copy of the time base loaded at the latest, with a
       ``realign`` pulse
   * - copy load + 8 frames
     - both links in frame lock again at the latest
   * - first commit slot
     - every beam starts; at D = 0 it unmutes there

The time base locks on the TX side, and its datapath copy loads only at the
next TX slot boundary, which is marker 2, one slot less 3 us after the lock
(12.6 us at 480 samples a slot, 497 us at full length). Until then the frame
store judges every inbound header against the copy's own count from reset,
so no frame is stored. The ``realign`` pulse of the load invalidates every
place and cancels a pending commit. We call slot count 2 the copy's slot.
The first commit is therefore for a later slot, and its COMMIT access starts
at least 1 us after the latest load. The links send from the copy's slot on,
so outbound frames are predicted from slot count 3.

At short slots the controller needs 258 register accesses for the first
commit, so the first commit is for slot count 7 (``first_commit_slot``). In
``max_delay_full`` it is for slot count 3. The expected frames begin one slot
before the first commit, all muted.

Scenario format
~~~~~~~~~~~~~~~

A scenario is a TOML file. Times are in microseconds from the start of the
simulation and slots are slot counts, unless a key says otherwise.

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``slots``
     - required
     - slot counts simulated; the expected frames end with the last one
   * - ``slot_samples``
     - 480
     - 15,360 for a full-length scenario; a scenario that sets it runs only
       at that length
   * - ``first_slot``
     - 1000
     - slot number of slot count 0
   * - ``links.drift_ppm``
     - [0, 0]
     - forwarded clock of each inbound link against the station, positive
       for a slower clock
   * - ``links.header_offset``
     - 51
     - header start after the frame's first sample, 48 to 51 samples
   * - ``commits.every``
     - 3
     - slots between regular commits
   * - ``commits.lead_us``
     - 3.0
     - bus time of the COMMIT write before the output slot boundary
   * - ``commits.first``, ``commits.last_slot``
     - 0, slots - 2
     - earliest and latest regular commit slot
   * - ``[beam_default]``, ``[[beam]]``
     -
     - beam settings; a ``[[beam]]`` table applies to the beams in its
       ``beams`` list (all beams when absent)
   * - ``[[commit]]``
     -
     - an explicit commit, below
   * - ``[[event]]``
     -
     - a link, reset or time-tag event, below

Beam settings:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``signal``
     - ``qpsk`` or ``qam16`` (random band-limited carrier), ``tone`` or ``zero``
   * - ``amplitude``
     - rms of I and of Q for a carrier, peak for a tone, in 12-bit LSBs
       (default 400)
   * - ``seed``
     - carrier seed (default 1 + 101 b)
   * - ``tone_hz``, ``tone_phase``
     - tone frequency and starting phase in radians
   * - ``carries``
     - false sends the beam with its flag clear and zeros
   * - ``delay_us``
     - delay polynomial in seconds from the first marker, microseconds:
       d0 + d1 t + d2 t^2 + d3 t^3
   * - ``delay_samples``
     - the same in samples of A, instead of ``delay_us``
   * - ``doppler_hz``
     - Doppler to remove, f0 + f1 t + f2 t^2 in Hz
   * - ``phase_cycles``
     - phase at the first marker
   * - ``preset = "leo_pass"``
     - straight pass at ``altitude_km`` (600) and ``speed_km_s`` (7.56), closest
       at ``closest_s``, carrier ``carrier_ghz`` (30); the delay is
       ``bias_us`` (19,000) less the range over c, the Doppler is -f_c times
       the range rate over c, and ``time_scale`` speeds the pass up

The random carrier fills every bin of a 16,384-point spectrum inside
612 / 1,024 of the sample rate with random QPSK or 16QAM values, so it is
periodic in 16,384 samples and band-limited before its rounding to 12 bits.
The report's ideal interpolation uses the same bins.

Explicit commits (``[[commit]]``) have ``slot``, ``lead_us`` (before the
boundary, negative after it), ``beams`` (mask, 0xFF), ``rewrite`` (false
commits the shadow page as it stands) and ``poke_shadow`` (a write to
SHADOW[0][D] word 0 right after the commit, which must be refused, then a read
and clear of SHADOW_ERROR). ``generate`` stops with an error for an explicit
commit for the copy's slot or an earlier one, or whose COMMIT access starts
less than 1 us after the copy's latest load, since the load's ``realign``
cancels it. The outcome of a commit follows from its lead,
which the model counts from the start of the COMMIT access in ``bus.txt``:

* at least P + 4 samples (1.171875 us) before the boundary, accepted;
* less than P samples (1.041667 us) before it, or after it, refused as late;
* in between, where either outcome can occur, the model stops with an error.

The RTL counts a commit from the rise of RDY, which can come up to 300 ns
after the start of the access. A commit that starts less than P + 4 samples
plus 300 ns before its boundary is therefore accepted by the model but can be
refused by the RTL, and ``generate`` prints a note for it. Every scenario in
``tests/cases/`` keeps its accepted commits clear of that band.

Events (``[[event]]``, by ``kind``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Keys
     - Effect
   * - ``clock_stop``
     - ``link``, ``at_us``, ``duration_us``
     - the forwarded clock stops for whole words
   * - ``crc_errors``
     - ``link``, ``every``, ``word`` (20), ``bit`` (77), ``from_slot``,
       ``to_slot``
     - a bit flip in every Nth frame, which fails its CRC
   * - ``bit_flip``
     - ``link``, ``slot``, ``frame``, ``word``, ``bit``
     - one bit of one frame word
   * - ``reset``
     - ``domain`` (rx0, rx1, datapath, sram, tx, control), ``at_us``
     - SOFT_RESET write, then a read of ID ``settle_fs`` later
   * - ``ext_reset``
     - ``at_us``, ``duration_us``
     - external reset
   * - ``pll_unlock``
     - ``pll`` (main, sram), ``at_us``, ``duration_us``
     - PLL out of lock
   * - ``tx_resets``
     - ``count``, ``relocks`` (count / 2), ``from_slot``, ``gap_slots`` (0),
       ``seed``
     - ``count`` events, the last ``relocks`` of them main PLL unlocks of
       2 us and the others TX soft resets. The first falls in slot
       ``from_slot`` and each later one in the first predicted slot after
       the one before, plus ``gap_slots``, at a random sample from 152 to the
       end of the slot, so that the slot's first frame is predicted.
   * - ``timetag``
     - ``slot``, ``what`` (missing, moved, bad_tag), ``by_ns``, ``tag`` or
       ``bit``
     - one marker left out, moved or with another tag
   * - ``realign``
     - ``slot``, ``jump`` (100), ``agreeing`` (3)
     - the station numbers slots ``jump`` higher from ``slot`` on, in markers
       and in inbound headers

Inbound frame timing
~~~~~~~~~~~~~~~~~~~~

The word period of link l is the sample period times (1 + drift), rounded to
a whole fs. The transmitter starts each header at the first word time at or
after t_f + ``header_offset`` and sends at least 9 idle words between frames.
At +200 ppm (slow clock) it sends 9 or 10 idle words. At -200 ppm the link
has more word times than frames need, and it sends 10 or 11 idle words to
hold the header inside t_f + 48 to t_f + 52. The model stops with an error if
a header would leave that window.

Controller
~~~~~~~~~~

The controller of the model computes each set from the track state that the
evaluator will carry into the slot, which the model knows exactly. With
commits every N samples it fits dD, d2D and d3D so that the delay meets the
ideal trajectory at 2N/3, 4N/3 and 2N, and G and H so that the phase meets it
at N and 2N, in exact rational arithmetic, then rounds. A starting beam takes
D, Phi and F from the ideal trajectory at the boundary. Cubic delays and
quadratic Doppler are therefore followed to the rounding of the terms.

The fit spans twice the commit interval because the bus can delay a commit
by a slot or more. With a span of one interval, a set used past its span
multiplies the frequency error of the next fit (by 5.5 at 1.5 spans), and the
error grows without bound. Inside its span the fit shrinks the error instead.

Every fitted term must fit its register: D, dD, d2D, d3D, F, G and H in 64-bit
two's complement and Phi in 0 to 2^48 - 1. A set that does not fit stops the
model with the beam, the term and the slot number, because the bus would load
the term's low bits and the RTL would follow another track.

Register accesses are spaced by 300 ns, so the register block must complete
an access within that time. For each commit the controller writes only the
shadow words that differ from what it last wrote, then COMMIT_SLOT, then
COMMIT with mask 0xFF at the scripted lead. After a reset that restarts beams
it also rewrites D, Phi and F, set to the state that the running track would
carry, so the output after the next accepted commit is the same whether or
not the beams restarted. After a datapath, control or hard reset it rewrites
the whole page. 0.5 us after the slot boundary it reads DECISION of every
committed beam (0x8001, or 0x8002 for a late commit, under mask 0x8003) and
the low word of DECISION_SLOT of the lowest beam. A late commit is also
checked in COMMIT_LATE and cleared. A regular commit that the bus cannot
prepare in time moves to the next slot. The controller plans no commit from
1 us before a reset that restarts beams or clears the shadow pages until
1 us after it has settled. A datapath reset has settled at the later of
``settle_fs`` after its write and the copy's latest reload, and a hard reset
or a realignment at the latest reload after the lock, because a commit made
before the reload is cancelled by its ``realign`` or, after a datapath reset
alone, waits for the reload. TX, RX and clock-stop events do not hold it
back.

What the model predicts
~~~~~~~~~~~~~~~~~~~~~~~

Each inbound frame is written with its data, written as zeros (CRC error
while locked), lost, or unknown. A tap is valid when its frame was written by
the read, that is when the read at T - P is at least t_f + 136 after the
frame's first sample, and invalid when T - P + 2 is before t_f + 86, the
arrival of its CRC word. A reset that invalidates every place (SRAM,
datapath, realignment and hard resets) makes every frame written before it
invalid, and so does the copy's first load at start-up.

The mute state of each beam is muted, running or unknown. An unknown tap makes
a running beam unknown, and an output slot boundary with six valid taps and a
delay in range settles it to running. An outbound frame with an unknown
sample is an X record.

Every window that the model does not predict is listed below. The bounds
assume the regular markers of the time-tag line, and the model stops when a
time-tag fault falls in a relock. A soft reset is taken to release its domain
at most 1.5 us after the start of its SOFT_RESET write. A hard reset (external
reset, either PLL out of lock) has every domain out of reset 20 us after it
ends. After a release at time r the time base is locked again by the latest
lock time: the receiver arms after 2.8 us of low and takes the first marker
that rises at least 3 us after r, and it locks on the next one 3 us after
that marker rises, when its tag has been read. The datapath copy of the
time base reloads by the latest reload time, 48 samples after the first
output slot boundary after the lock or, for a datapath reset, after the
release. Frame records count from the
first sample t_o of each outbound frame, and "from the event" means from the
first frame whose release time t_o + ``FRAME_LEAD`` plus one frame period of
48 samples is not before the event.

.. list-table::
   :header-rows: 1

   * - Window
     - Not predicted
     - Reason
   * - Inbound frames before frame lock
     - frames whose CRC word ends before the start-up lock time plus 8 frames,
       and from two frames before the copy's slot to 8 frames after its
       latest load
     - the link may lock on any of them, and frames meet the copy's window
       only after the load
   * - Inbound frames at a clock stop or a header start code error
     - the two frames before the stop and 8 frames after the clock returns,
       8 frames from a damaged start code
     - frames in the receiver are cut, and frame lock returns after two good
       frames at an unknown point
   * - Inbound frames at a reset of the link, the datapath or the SRAM, or a
       hard reset or realignment
     - from two frames before the event to 8 frames after ``settle_fs`` or,
       for a datapath reset, a hard reset or a realignment, after the later
       of ``settle_fs`` and the latest reload time
     - crossings are flushed at an unknown point
   * - Tap read between t_f + 84 and t_f + 136
     - the tap
     - the frame's last write is issued somewhere in that span
   * - TX soft reset alone
     - outbound frames from the event to the first output slot boundary after
       the latest lock time of the time base
     - frames in the outbound RAM and on the line are lost, and the links
       resume at the first slot after the relock. The beams run on, and every
       later frame is the one sent without the reset.
   * - Datapath soft reset
     - outbound frames from the event to the second output slot boundary after
       the release
     - the time base copy reloads at the first TX slot boundary after the
       release, and frame collection starts at the next index 0
   * - SRAM soft reset
     - output samples from the event to P + 1 samples after the release
     - the tracks stop at the first evaluator result after ``sram_ready``
       falls, somewhere in that span
   * - Hard reset
     - outbound frames from the event to the second output slot boundary after
       the latest lock time
     - every domain restarts, and the time base copy reloads at the first TX
       slot boundary after the lock
   * - Realignment
     - outbound frames from the first slot of the new numbering to the second
       output slot boundary after the last agreeing marker's tag
     - the links send the old numbering until the time base realigns, and the
       copy reloads at the next TX slot boundary

Control and RX soft resets leave the outbound frames predicted, apart from the
taps of frames that an RX reset makes unknown. Frames before
``check_from_fs`` are not listed. Every beam restarts muted after a datapath,
SRAM or hard reset and after a realignment, and stays muted, predicted, until
the slot of a set committed after the event.

Frame bounds
~~~~~~~~~~~~

Each scenario bounds, for each outbound link, its X records and the frames
that the testbench may excuse. ``scripts/run_tb.py`` derives both from the
events as they are played (the resets in ``resets.txt``, the SOFT_RESET and
COMMIT writes in ``bus.txt``, the clock stops and start-code errors in
``rx<l>_events.txt``) and from the realignment and the beams' delays in the
scenario file. It never reads the model's records, so a model whose windows
grow past these rules fails the scenarios that they touch. The same figure
bounds the frames that arrive on X records.

A record may be X when its 48 samples overlap one of these windows, each
rounded outwards to whole samples:

* an outbound window of the table above, for a TX, datapath, SRAM or hard
  reset or a realignment, and at start-up the output before the slot after
  the copy's slot;
* an output sample at which a beam of the link, following the mute rules, is
  unknown or running with an unknown tap.

Taps are judged by the inbound rows of the table, with a frame on the line
from t_f + 48 to t_f + 90, by the tap read window of t_f + 84 to t_f + 136,
and by a margin of one frame either side of each event that invalidates the
places (the copy's first load at start-up among them). The delay is the
scenario's ideal delay. Because the track can round either way from it, the
taps are taken one sample wider when looking for an unknown tap and one
narrower when looking for an invalid one. A beam is taken to run from the
slot named by the first COMMIT written after its last restart, whether or
not the commit is accepted, and a delay within one sample of the range
counts as in range. Each choice goes the way that allows more X records, so
the bound can exceed the model's count where the model knows more, as at a
clock stop, where it knows which frame the receiver was cutting.

A frame at an F record that is missing, or fails its CRC, is excused only in
a quiet window. Every outbound window above starts at the first frame that
can still be queued or on the line at its event, so a frame that a reset can
cut or stop is always an X record. No scenario therefore excuses a frame,
and the bound is zero.

A run of the 25 CI scenarios with these bounds, each at its own slot length
as ``make sim`` runs them, gave the figures below, for links 0 and 1 where
they differ. No frame was excused, and every acquisition of the output was
timed at 60,017,904 fs, or 60,017,905 fs for some of those in
``tx_resets``. The bound exceeds the model's count in ``tx_resets`` by one
record, where a PLL unlock falls between two sample instants and is rounded
outwards, and at the clock stops of ``clock_stop`` and ``long_outage`` by 8
and 9 records.

.. list-table::
   :header-rows: 1

   * - Scenario
     - X records allowed
     - X records
     - Frames on X records
     - Acquisitions timed
   * - ``clock_stop``
     - 24, 0
     - 16, 0
     - 16, 0
     - 1
   * - ``coefficient_swaps``
     - 0
     - 0
     - 0
     - 1
   * - ``commit_deadline``
     - 0
     - 0
     - 0
     - 1
   * - ``crc_errors``
     - 0
     - 0
     - 0
     - 1
   * - ``datapath_reset``
     - 23
     - 23
     - 2
     - 2
   * - ``datapath_reset_3840``
     - 316
     - 316
     - 82
     - 2
   * - ``datapath_reset_counters``
     - 23
     - 23
     - 2
     - 2
   * - ``delay_below_range``
     - 2
     - 2
     - 2
     - 1
   * - ``delay_leaves_range``
     - 0
     - 0
     - 0
     - 1
   * - ``delay_ramps``
     - 0
     - 0
     - 0
     - 1
   * - ``doppler_ramps``
     - 0
     - 0
     - 0
     - 1
   * - ``ext_reset_3840``
     - 392
     - 392
     - 1
     - 2
   * - ``late_commit``
     - 0
     - 0
     - 0
     - 1
   * - ``long_outage``
     - 22, 0
     - 13, 0
     - 13, 0
     - 1
   * - ``max_delay``
     - 30
     - 30
     - 30
     - 1
   * - ``max_delay_960``
     - 13
     - 13
     - 13
     - 1
   * - ``queue_realign_mid_frame``
     - 41
     - 41
     - 22
     - 2
   * - ``quiet``
     - 0
     - 0
     - 0
     - 1
   * - ``read_stream_breaks``
     - 0
     - 0
     - 0
     - 1
   * - ``realign``
     - 41
     - 41
     - 22
     - 2
   * - ``realign_1920``
     - 201
     - 201
     - 82
     - 2
   * - ``realign_back``
     - 41
     - 41
     - 22
     - 2
   * - ``timetag_faults``
     - 0
     - 0
     - 0
     - 1
   * - ``tx_resets``
     - 887
     - 886
     - 86
     - 21
   * - ``zero_delay``
     - 0
     - 0
     - 0
     - 1

Model files
~~~~~~~~~~~

Every file is plain text with no header. Times are in fs from the start of the
simulation, slot numbers in decimal.

``params.txt`` has one ``name value`` pair a line:

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - ``slot_samples``, ``first_slot``, ``slots``
     - scenario size; ``first_slot`` is the number of slot count 0
   * - ``sample_num``, ``sample_den``
     - sample period = 97,656,250 / 3 fs
   * - ``ref_edge_fs``
     - a rising edge of the station reference; the others follow every
       sample period
   * - ``marker0_fs``, ``tt_offset_fs``
     - first marker edge and its offset from the reference edge
   * - ``sim_end_fs``
     - end of the simulation, after the last expected frame has left
   * - ``settle_fs``
     - time after a SOFT_RESET write in which outbound frames may be missing
   * - ``lock_fs``
     - latest time base lock after start-up
   * - ``first_commit_slot``
     - slot number of the first commit
   * - ``check_from_fs``
     - instant of the first sample of the first expected frame
   * - ``tx_boundary_fs``
     - FRAME_LEAD sample periods, the release time of a frame after its
       first sample
   * - ``output_delay_fs``
     - d_out of the latency budget, header at the pins after the release
       time, 60,017,903
   * - ``latency``, ``eval_lead``, ``read_delay``, ``frame_lead``
     - L, P, R and the frame lead in samples
   * - ``rx<l>_t0_fs``, ``rx<l>_word_fs``
     - start and period of inbound link l's words
   * - ``rx<l>_drift_ppb``, ``rx<l>_words``
     - drift in parts per billion and the number of words

The outbound header of the frame whose first sample is (s, i) must leave the
pins at the instant of sample (s, i) plus ``tx_boundary_fs`` plus
``output_delay_fs``, through every reset and relock.

``rx<l>_words.txt`` has one 128-bit word a line in 32 hex digits, idle words
included, and word k starts at ``rx<l>_t0_fs + k * rx<l>_word_fs``.
``rx<l>_events.txt`` has ``<word> clock_stop <words>`` (no forwarded clock for
those words, which are still counted) and ``<word> bit_flip <bit>`` (bit
lane x 16 + position, 0 to 127, of that word inverted).

``timetag.txt`` has ``<time> <level>`` for every change of the time-tag line,
starting with ``0 0``. A tag bit of 1 is high for its 100 ns.

``bus.txt`` has ``<time> W <address> <data>`` and ``<time> R <address>
<expected> <mask>``, in hex, in time order and at least 300 ns apart.
``resets.txt`` has ``<time> <event> <duration>`` with event ``ext``,
``pll_main`` or ``pll_sram``.

``tx<l>_frames.txt`` has one record for every 48-sample frame of output
time from ``check_from_fs`` to the end, in order, so record k stands for the
frame released at ``check_from_fs`` + (k x 48 + FRAME_LEAD) sample periods
plus the fixed output delay:

* ``F <slot> <index>`` and then the 38 words of the frame, 32 hex digits a
  line. Exactly this frame must leave at that time.
* ``X <slot> <index>`` where the model cannot predict the frame. No frame or
  any frame may leave at that time, and its header may carry another slot
  number, as it does while a realignment is pending.

Frames released before the first record or after the last are not checked.

Scenarios
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Scenario
     - Slots
     - What it covers
   * - ``delay_ramps``
     - 14
     - delays rising and falling at 600 us/s, crossing whole samples
   * - ``doppler_ramps``
     - 14
     - Doppler ramps up to 1.5 GHz/s on tones and carriers
   * - ``coefficient_swaps``
     - 26
     - curved tracks at the envelope corners with swaps, a late commit, an
       early commit, a refused shadow write
   * - ``zero_delay``
     - 12
     - every beam at D = 0
   * - ``max_delay``
     - 50
     - every beam just inside 40 slots
   * - ``max_delay_full``
     - 46
     - every beam just inside 20 ms at 15,360 samples a slot
   * - ``crc_errors``
     - 12
     - a CRC error every fifth and seventh frame at +-200 ppm
   * - ``tx_resets``
     - 107
     - ten TX resets alone with the beams running, then ten main PLL relocks
   * - ``delay_leaves_range``
     - 14
     - a delay falling through zero, muted from the next slot boundary
   * - ``read_stream_breaks``
     - 11
     - a delay rate of 1.5 samples a sample that breaks the read stream
   * - ``read_index_still``
     - 11
     - a beam that starts out of range at -200 samples and rises 0.99
       samples a sample, so that its read index stands still in words read
       before their frames were written, and runs from the next boundary
   * - ``late_commit``
     - 14
     - a commit refused as late on curved tracks
   * - ``long_outage``
     - 90
     - link 0 down for 1.1 ms, longer than the ring
   * - ``quiet``
     - 12
     - every beam at D = 0 with no event
   * - ``commit_deadline``
     - 10
     - one explicit commit at a chosen lead
   * - ``clock_stop``
     - 18
     - link 0's clock stopped for 6 us and its rejoin
   * - ``datapath_reset``
     - 20
     - datapath reset in mid-traffic and the recommit
   * - ``realign``
     - 24
     - a slot-number jump of 100, the realignment and the recommit
   * - ``timetag_faults``
     - 14
     - a missing marker, a wrong tag bit and a marker moved by 1 us
   * - ``max_delay_960``
     - 50
     - ``max_delay`` at 960 samples a slot, where slot 1042 reads input
       that arrived before the copy loaded
   * - ``realign_1920``
     - 24
     - ``realign`` at 1,920 samples a slot, where a commit could be prepared
       before the reload
   * - ``datapath_reset_3840``
     - 10
     - a datapath reset early in a slot of 3,840 samples, with every beam
       reading input from before the reload
   * - ``ext_reset_3840``
     - 11
     - an external reset in a slot of 3,840 samples, where a commit could be
       prepared between the relock and the reload

The last four scenarios set their own slot length, so they run only with
``scripts/run_tb.py --slot-samples`` set to it. At 480 samples a slot the
time base copy loads, and reloads after a reset, so soon after the lock that
the controller cannot commit in between, and hardly an inbound frame arrives
between the start-up frame lock and the load. The longer slots leave room
for both.

The coefficient swaps run at the corners of the ephemeris envelope. The other
short scenarios use rates far outside it, so that a few slots show
whole-sample steps and Doppler ramps. They stay inside what the datapath
accepts and inside the widths of the track terms.
