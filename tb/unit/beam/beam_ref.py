"""Integer reference of the beam lane arithmetic and read staging, for the unit testbenches."""
import math
import re
from pathlib import Path

READ_DELAY = 12


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def load_coeffs(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    body = text[text.index("=") + 1:]
    values = [int(sign + digits) for sign, digits in
              re.findall(r"(-?)\s*(?:\d+'s?d)?(\d+)(?![\d']|'s?[dhb])", body)]
    if len(values) != 24:
        raise ValueError(f"{path}: expected 24 coefficients, found {len(values)}")
    return [values[4 * k:4 * k + 4] for k in range(6)]


SINE = [round(131071 * math.sin(2 * math.pi * (q + 0.5) / 4096)) for q in range(1024)]


def farrow(mu, taps_i, taps_q, coeffs):
    t1 = mu - 32768
    t2 = rnd(t1 * t1, 16)
    t3 = rnd(t2 * t1, 16)
    h = [c[0] + rnd(c[1] * t1, 16) + rnd(c[2] * t2, 16) + rnd(c[3] * t3, 16) for c in coeffs]
    acc_i = sum(hk * x for hk, x in zip(h, taps_i))
    acc_q = sum(hk * x for hk, x in zip(h, taps_q))
    return saturate(rnd(acc_i, 11), 16), saturate(rnd(acc_q, 11), 16)


def sin_cos(phase):
    quadrant, q = phase >> 10, phase & 1023
    near, far = SINE[q], SINE[1023 - q]
    return {0: (near, far), 1: (far, -near), 2: (-near, -far), 3: (-far, near)}[quadrant]


def mix(y_i, y_q, phase):
    sine, cosine = sin_cos(phase)
    z_i = saturate(rnd(y_i * cosine + y_q * sine, 21), 12)
    z_q = saturate(rnd(y_q * cosine - y_i * sine, 21), 12)
    return z_i, z_q
