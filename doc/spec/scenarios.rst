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
folder, and ``--slot-samples`` overrides the slot length. ``report`` runs the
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
1/30.72 MHz. The marker of slot k rises at the instant of sample k x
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
   * - first commit slot
     - every beam starts; at D = 0 it unmutes there

At short slots the controller needs 258 register accesses for the first
commit, so the first commit is for slot count 7 (``first_commit_slot``). The
expected frames begin one slot earlier, all muted.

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
     - 15,360 for a full-length scenario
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
and clear of SHADOW_ERROR). A commit whose lead lies between P and P + 4
samples is rejected by the model, because its outcome is not defined.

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
     - ``count``, ``from_slot``, ``spacing_slots``, ``seed``, ``relocks``
     - TX resets at random times, every second one a main PLL unlock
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
evaluator will carry into the slot, which the model knows exactly. For a
commit interval of N samples it fits dD, d2D and d3D so that the delay meets
the ideal trajectory at N/3, 2N/3 and N, and G and H so that the phase meets
it at N/2 and N, in exact rational arithmetic, then rounds. A starting beam
takes D, Phi and F from the ideal trajectory at the boundary. Cubic delays and
quadratic Doppler are therefore followed to the rounding of the terms.

Register accesses are spaced by 300 ns, so the register block must complete
an access within that time. For each commit the controller writes only the
shadow words that differ from what it last wrote, then COMMIT_SLOT, then
COMMIT with mask 0xFF at the scripted lead. After a reset that may restart
beams it also rewrites D, Phi and F, set to the state that the running track
would carry, so the output after the next accepted commit is the same whether
or not the beams restarted. After a datapath, control, external or main PLL
reset it rewrites the whole page. 0.5 us after the slot boundary it reads
DECISION of every committed beam (0x8001, or 0x8002 for a late commit, under
mask 0x8003) and the low word of DECISION_SLOT of the lowest beam. A late
commit is also checked in COMMIT_LATE and cleared. A regular commit that the
bus cannot prepare in time moves to the next slot.

What the model predicts
~~~~~~~~~~~~~~~~~~~~~~~

Each inbound frame is written with its data, written as zeros (CRC error
while locked), lost, or unknown. Frames before certain frame lock, the two
frames before a clock stop, the first 8 frames after a clock returns or a
link is reset, and the frames around a datapath or SRAM reset are unknown. A
tap is valid when its frame was written by the read, that is when the read at
T - P is at least t_f + 125 after the frame's first sample, and invalid when
T - P + 2 is before t_f + 86, the arrival of its CRC word. A reset of the SRAM
domain, a realignment and a main PLL unlock invalidate every frame written
before them.

The mute state of each beam is muted, running or unknown. An unknown tap makes
a running beam unknown, and an output slot boundary with six valid taps and a
delay in range settles it to running. Around a reset that restarts beams the
output is unknown from two frames before the reset until two slot boundaries
after it settles. A TX reset may or may not restart the beams through the
time base, so after it the output stays unknown until the slot of the next
accepted commit.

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
   * - ``latency``, ``eval_lead``, ``read_delay``, ``frame_lead``
     - L, P, R and the frame lead in samples
   * - ``rx<l>_t0_fs``, ``rx<l>_word_fs``
     - start and period of inbound link l's words
   * - ``rx<l>_drift_ppb``, ``rx<l>_words``
     - drift in parts per billion and the number of words

The outbound header of the frame whose first sample is (s, i) must leave the
pins at the instant of sample (s, i) plus ``tx_boundary_fs`` plus a fixed
delay of the output path. The testbench measures that fixed delay on the
first frame with index 0, and every later one, through resets and relocks,
must show exactly the same delay.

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
     - curved tracks with swaps, a late commit, an early commit, a refused
       shadow write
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
     - 75
     - twenty TX resets and main PLL relocks at random times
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

The test rates in the short scenarios lie far outside the ephemeris envelope,
so that a few slots show whole-sample steps and swaps. They stay inside what
the datapath accepts.
