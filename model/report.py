import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from .constants import SAMPLE_RATE  # noqa: E402
from .generate import Model  # noqa: E402
from .waveform import FFT_SIZE, OCCUPIED, PERIOD  # noqa: E402

POINTS = 1500
SAMPLE_PS = 1e12 / SAMPLE_RATE


def ideal_interpolation(beam_spec, waveform, points):
    """Band-limited value of the beam's input at fractional sample points."""
    points = np.asarray(points, float)
    if beam_spec.get("signal", "qpsk") == "tone":
        amplitude = float(beam_spec.get("amplitude", 400))
        step = 2 * np.pi * float(beam_spec.get("tone_hz", 1.0e6)) / SAMPLE_RATE
        return amplitude * np.exp(1j * (step * points + float(beam_spec.get("tone_phase", 0.0))))
    period = np.array(waveform[:PERIOD])
    spectrum = np.fft.fft(period)
    edge = PERIOD * OCCUPIED // (2 * FFT_SIZE)
    bins = np.arange(-edge, edge)
    coefficients = spectrum[bins % PERIOD] / PERIOD
    values = np.empty(len(points), complex)
    for start in range(0, len(points), 100):
        chunk = points[start:start + 100]
        values[start:start + 100] = np.exp(2j * np.pi * np.outer(chunk, bins) / PERIOD) @ coefficients
    return values


def report(scenario):
    collected = {b: [] for b in range(8)}
    stride = 7

    def observe(beam, sample):
        if sample % stride == 0 and beam.last_farrow and len(collected[beam.index]) < POINTS:
            collected[beam.index].append(beam.last_farrow)

    model = Model(scenario, residual_stride=1, observer=observe)
    model.run()

    print(f"{scenario['name']}: {model.slots} slots of {model.slot} samples")
    print("beam  delay rms/peak (ps)   freq rms/peak (Hz)    phase rms/peak (mrad)  farrow error (dB)  points")
    worst = -999.0
    for beam in model.beams:
        residual = beam.residuals
        delay, frequency, phase = residual["delay"], residual["frequency"], residual["phase"]
        farrow_db = float("nan")
        rows = collected[beam.index]
        spec = scenario["beams"][beam.index]
        if rows and spec.get("signal", "qpsk") != "zero":
            n_int, mu, y_i, y_q = (np.array(column, float) for column in zip(*rows))
            ideal = ideal_interpolation(spec, beam.waveform, n_int + mu / 65536.0)
            actual = (y_i + 1j * y_q) / 16.0
            error = np.mean(np.abs(actual - ideal) ** 2) / np.mean(np.abs(ideal) ** 2)
            farrow_db = 10 * np.log10(max(error, 1e-30))
            worst = max(worst, farrow_db)
        if delay.count == 0:
            print(f"{beam.index:4d}  no running track")
            continue
        print(f"{beam.index:4d}  {delay.rms * SAMPLE_PS:9.3f} {delay.peak * SAMPLE_PS:9.3f}   "
              f"{frequency.rms * SAMPLE_RATE:9.3g} {frequency.peak * SAMPLE_RATE:9.3g}   "
              f"{phase.rms * 2e3 * np.pi:9.3g} {phase.peak * 2e3 * np.pi:9.3g}   "
              f"{farrow_db:10.2f}        {len(rows)}")
    print("commits: " + ", ".join(f"{slot_number} {outcome}" for _, slot_number, _, outcome, _ in model.commit_log))
    return 0
