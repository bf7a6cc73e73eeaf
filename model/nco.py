import math

from .farrow import rnd, saturate

PHASE_BITS = 48
INDEX_BITS = 12
AMPLITUDE = 131071
OUTPUT_BITS = 12

QUARTER_TABLE = tuple(round(AMPLITUDE * math.sin(2 * math.pi * (q + 0.5) / 4096)) for q in range(1024))


def phase_index(phi):
    return (phi >> (PHASE_BITS - INDEX_BITS)) & 0xFFF


def sin_cos(index):
    quadrant = index >> 10
    q = index & 0x3FF
    low = QUARTER_TABLE[q]
    high = QUARTER_TABLE[1023 - q]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def mix(y_i, y_q, index):
    """Remove the phase: z = y exp(-j 2 pi phase), 12-bit result."""
    sin, cos = sin_cos(index)
    z_i = saturate(rnd(y_i * cos + y_q * sin, 21), OUTPUT_BITS)
    z_q = saturate(rnd(y_q * cos - y_i * sin, 21), OUTPUT_BITS)
    return z_i, z_q
