import cmath
import math
import random

OCCUPIED = 612
FFT_SIZE = 1024
PERIOD = 1 << 14


def fft(values, inverse=False):
    size = len(values)
    if size == 1:
        return list(values)
    even = fft(values[0::2], inverse)
    odd = fft(values[1::2], inverse)
    sign = 1 if inverse else -1
    result = [0j] * size
    for k in range(size // 2):
        twiddle = cmath.exp(sign * 2j * math.pi * k / size) * odd[k]
        result[k] = even[k] + twiddle
        result[k + size // 2] = even[k] - twiddle
    return result


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def constellation(kind, rng):
    if kind == "qpsk":
        return complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
    if kind == "qam16":
        return complex(rng.choice((-3, -1, 1, 3)), rng.choice((-3, -1, 1, 3))) / math.sqrt(5)
    raise SystemExit(f"unknown signal {kind}")


def ofdm(kind, amplitude, seed, count):
    """Band-limited random carrier, periodic in PERIOD samples, rms amplitude on I and on Q.

    Every bin inside the occupied band of 612 / 1024 of the sample rate carries
    a random QPSK or 16QAM value, so the sequence is band-limited exactly
    before its rounding to 12 bits.
    """
    rng = random.Random(seed)
    spectrum = [0j] * PERIOD
    edge = PERIOD * OCCUPIED // (2 * FFT_SIZE)
    bins = list(range(-edge, edge))
    for k in bins:
        spectrum[k % PERIOD] = constellation(kind, rng)
    block = fft(spectrum, inverse=True)
    power = sum(abs(v) ** 2 for v in block) / PERIOD
    scale = amplitude * math.sqrt(2.0 / power)
    period = [complex(clip12(v.real * scale), clip12(v.imag * scale)) for v in block]
    return [period[n % PERIOD] for n in range(count)]


def tone(frequency_hz, amplitude, phase, count, sample_rate):
    step = 2 * math.pi * frequency_hz / sample_rate
    return [complex(clip12(amplitude * math.cos(step * n + phase)),
                    clip12(amplitude * math.sin(step * n + phase))) for n in range(count)]


def beam_waveform(beam, count, sample_rate):
    kind = beam.get("signal", "qpsk")
    amplitude = float(beam.get("amplitude", 400))
    if kind == "tone":
        return tone(float(beam.get("tone_hz", 1.0e6)), amplitude, float(beam.get("tone_phase", 0.0)),
                    count, sample_rate)
    if kind == "zero":
        return [0j] * count
    return ofdm(kind, amplitude, int(beam.get("seed", 1)), count)
