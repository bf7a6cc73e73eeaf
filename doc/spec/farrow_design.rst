Farrow filter, NCO and track widths
-----------------------------------

The Farrow filter, the NCO table and the widths of the ephemeris terms are
sized from one error budget. The Farrow coefficients are designed and
checked by ``model/farrow_design.py``, which writes ``rtl/farrow_coeffs.svh``
and ``model/farrow_coeffs.py``. Run with ``--check`` it repeats the design,
fails when the error target is missed, and fails when either committed file
differs from a fresh design.

Error budget
~~~~~~~~~~~~

We size for a 20 MHz NR carrier at 30 kHz subcarrier spacing, the widest
carrier that a 30.72 Msps beam can hold with a 1,024-point FFT. It has 51
resource blocks, so 612 subcarriers occupy 18.36 MHz and the band edge is at
9.18 MHz, 0.2988 of the sample rate.

The tightest modulation that a gNB sends is 256QAM, for which the base-station
EVM limit is 3.5% (TS 38.104, section 6.5.2). We allow the image 1.0% rms of
its own, so that a gNB at its limit leaves the image at

.. math:: \sqrt{3.5^2 + 1.0^2} = 3.64\,\%

Half of that power goes to the Farrow filter and half to everything else
(NCO, output rounding and track residuals):

.. math:: 1.0\,\% / \sqrt{2} = 0.71\,\% = -43.0\ \mathrm{dB}

The Farrow target is therefore an rms error of -43.0 dB over the 612 occupied
subcarriers, at the worst fraction mu, against an ideal band-limited
interpolation. The worst fraction counts because the delay moves by less than
a sample in a slot, so a demodulated symbol sees nearly one mu.

Farrow structure
~~~~~~~~~~~~~~~~

We compared structures by the worst rms error over the occupied subcarriers,
with real coefficients. Every least-squares design is symmetric and is fitted
over the band edge of 0.2988.

.. list-table::
   :header-rows: 1

   * - Structure
     - Worst error (dB)
     - Target
   * - 4-tap cubic Lagrange
     - -22.3
     - misses
   * - 6-tap quintic Lagrange
     - -28.7
     - misses
   * - 4-tap cubic, least squares
     - -31.0
     - misses
   * - 6-tap quadratic, least squares
     - -34.2
     - misses
   * - 6-tap cubic, least squares
     - -44.1
     - meets, 1.1 dB margin
   * - 6-tap quartic, least squares
     - -44.3
     - meets
   * - 8-tap cubic, least squares
     - -54.0
     - meets

Lagrange interpolators are maximally flat at DC and fall apart at 0.3 of the
sample rate, so no 4-tap design qualifies. With six taps the error is set by
the tap count and not the polynomial order: a quartic gains only 0.2 dB over a
cubic and costs a further multiply a tap. Eight taps would give 10 dB more
margin for a third more multipliers than the lane is allotted, so we keep six
taps and a cubic.

The least-squares fit is constrained so that t = -1/2 (mu = 0) gives the
weights (0, 0, 1, 0, 0, 0). An integer delay then copies the input sample, and
by symmetry t = +1/2 gives (0, 0, 0, 1, 0, 0), so the response is continuous
when mu wraps and n_int steps. The constraint costs 0.1 dB.

Quantization
~~~~~~~~~~~~

The coefficients are rounded to 18 bits with LSB 2^-15. The largest is
c[2][1] = -39,534 (-1.21). The script then trims c[k][0] and c[k][1] of each
tap pair by a few LSBs, so that the integer weights at mu = 0, with the
rounding of the datapath, are exactly (0, 0, 32768, 0, 0, 0).

The bit-exact check runs the integer Farrow of the model on a periodic OFDM
symbol (612 QPSK subcarriers, 12-bit input at 15 dB below full scale) and
compares the occupied subcarriers of the output with the input shifted by
exp(j omega mu) in the frequency domain.

.. list-table::
   :header-rows: 1

   * - mu
     - Error (dB)
   * - 0
     - exact
   * - 8,192
     - -50.2
   * - 16,384
     - -47.0
   * - 24,576
     - -44.9
   * - 32,768 (worst)
     - -44.1
   * - 65,535
     - -87.7

The worst band error of the integer weights over mu in steps of 64 is also
-44.1 dB, at mu = 32,320, so quantization costs nothing visible. The largest
gain in the band is 1.007 (0.06 dB). The sum of the absolute weights reaches
1.55, so an input that is not band-limited and near full scale can saturate
the 16-bit output, while a carrier at the usual back-off never does.

NCO
~~~

The table has 1,024 quarter-wave entries of 18 bits, one EBR in its
1,024 x 18 mode, addressed by a 12-bit phase index. Truncating the 48-bit
phase to 12 bits sets the spurs. The half-step offset of the table,
sin(2 pi (q + 1/2) / 4096), makes the truncation act like rounding, and the
worst spur that the script finds over 300 random frequencies is -72.2 dBc,
which is 6.02 dB for each of the 12 index bits. Amplitude rounding of 18-bit entries is below
-100 dB and does not show.

The rest of the error budget is then dominated by rounding to 12 bits. At
15 dB below full scale one 12-bit rounding leaves 59 dB of signal to noise,
and the input and output roundings together 56 dB. With the NCO spurs and the
track residuals below, the other half of the budget (-43.0 dB) has more than
10 dB in hand.

Ephemeris envelope
~~~~~~~~~~~~~~~~~~

The design supports the following envelope for every beam. The figures are
for a LEO satellite at 600 km (orbital speed 7.56 km/s) with a Ka-band feeder
uplink at up to 30 GHz, and each bound has a factor of about two over the
geometry.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Supported
     - Reason
   * - Delay
     - 0 to 20 ms
     - the required swing, 40 slots of the 64-place ring
   * - Delay rate
     - +-1e-4 s/s
     - a range rate below the orbital speed on each of two links gives
       2 x 7.56 / 300,000 = 5.0e-5
   * - Delay acceleration
     - +-1e-6 /s
     - the radial acceleration peaks near zenith at v^2 / h = 95 m/s^2, which
       is 3.2e-7 /s a link
   * - Delay jerk
     - +-1e-8 /s^2
     - 95 m/s^2 x v / h = 1.2 m/s^3, which is 4e-9 /s^2 a link
   * - Doppler
     - +-1 MHz
     - 30 GHz x 7.56 / 300,000 = 756 kHz
   * - Doppler rate
     - +-20 kHz/s
     - 30 GHz x 3.2e-7 /s = 9.5 kHz/s
   * - Doppler acceleration
     - +-300 Hz/s^2
     - 30 GHz x 4e-9 /s^2 = 120 Hz/s^2

The datapath limits lie far outside this envelope. The read index may step by
0, 1 or 2 samples, which allows any delay rate below one sample a sample. The
NCO can take out any shift that keeps the occupied band inside the sample
rate, 15.36 - 9.18 = 6.18 MHz.

Track widths
~~~~~~~~~~~~

The table converts each bound to the units of its term (fs = 30.72 MHz, a
sample is 1/fs) and counts the bits that the term needs, sign included. The
widths are those of the track arithmetic, every term 64 bits but Phi.

.. list-table::
   :header-rows: 1

   * - Term
     - LSB
     - Bound in term units
     - Bits needed
   * - D
     - 2^-32 sample
     - 614,400 samples
     - 53
   * - dD
     - 2^-48
     - 1e-4
     - 36
   * - d2D
     - 2^-64 / sample
     - 1e-6 / fs = 3.3e-14
     - 21
   * - d3D
     - 2^-80 / sample^2
     - 1e-8 / fs^2 = 1.1e-23
     - 5
   * - Phi
     - 2^-48 cycle
     - one cycle, modulo
     - 48
   * - F
     - 2^-64 cycle / sample
     - 1 MHz / fs = 0.033
     - 61
   * - G
     - 2^-80 cycle / sample^2
     - 20 kHz/s / fs^2 = 2.1e-11
     - 46
   * - H
     - 2^-96 cycle / sample^3
     - 300 Hz/s^2 / fs^3 = 1.0e-20
     - 31

F is the tightest term, and its 64 bits reach the full +-fs/2 that the NCO can
use. Test scenarios outside the envelope meet the widths of G and H first. A
64-bit G carries a Doppler rate of at most 2^-17 fs^2 = 7.2 GHz/s, and a
64-bit H a Doppler acceleration of at most 2^-33 fs^3 = 3.4e12 Hz/s^2. The
model's controller stops on a set whose terms do not fit, rather than load
their low bits. The 16 extra fraction bits of each difference term bound the floor
rounding of a step to one LSB of the term it feeds. Over one slot of
15,360 samples this adds at most 3.6e-6 sample (0.1 ps) to D, 5.5e-11 cycle to
Phi and 2.6e-8 Hz to the frequency. The controller computes every set from the
latched state, so these errors do not build up from slot to slot.

The fraction mu keeps 16 bits of D, a step of 0.5 ps. At the band edge that
is a phase error of 2 pi x 9.18 MHz x 0.5 ps = 2.9e-5 rad, or -91 dB. The
phase index keeps 12 bits of Phi, which gives the -72 dBc spurs above.
