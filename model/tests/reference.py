import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# SIZES AND LATENCY
LANES = 8
BEAMS = 8
BEAMS_PER_LINK = 4
FRAME_SAMPLES = 48
FRAME_WORDS = 38
PAYLOAD_WORDS = 36
SLOT_MODULUS = 1 << 24
RING_PLACES = 64
LATENCY = 192
EVAL_LEAD = 32
READ_DELAY = 12
FRAME_LEAD = 56
DELAY_SLOTS = 40
WORD_MASK = (1 << 128) - 1

# LINK CODES
POLY = 0x04C11DB7
SOF = 0xA5
TRAINING = 0xFF00

# TIME, in fs
SAMPLE_NUM = 97_656_250
SAMPLE_DEN = 3
MARKER_FS = 200_000_000
GAP_FS = 300_000_000
TAG_BIT_FS = 100_000_000
TAG_BITS = 24

# FRAME WINDOWS, in samples after t_f
HEADER_EARLIEST = 48
HEADER_LATEST = 52
CRC_ARRIVAL = 86
WRITTEN = 136


def samples_fs(samples):
    return samples * SAMPLE_NUM // SAMPLE_DEN


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CRC

def crc32(words, width=128, state=0xFFFFFFFF):
    """Bit-serial CRC, most significant bit of each word first."""
    for word in words:
        for bit in reversed(range(width)):
            feedback = (state >> 31) ^ ((word >> bit) & 1)
            state = (state << 1) & 0xFFFFFFFF
            if feedback:
                state ^= POLY
    return state


# FRAMES

def lane_word(word, lane):
    return (word >> (16 * lane)) & 0xFFFF


def lane_bits(word, lane):
    value = lane_word(word, lane)
    return [(value >> (15 - n)) & 1 for n in range(16)]


def header(slot, index, flags):
    fields = [slot >> 16 & 0xFF, slot >> 8 & 0xFF, slot & 0xFF, index >> 8 & 0xFF, index & 0xFF,
              flags & 0xFF, 0, 0]
    word = 0
    for lane, field in enumerate(fields):
        word |= (SOF << 8 | field) << (16 * lane)
    return word


def sample_bits(i_value, q_value):
    return (i_value & 0xFFF) << 12 | (q_value & 0xFFF)


def payload(beams):
    """beams[j][k] = (I, Q) of sample k of beam j in the link."""
    string = 0
    for j, samples in enumerate(beams):
        for k, (i_value, q_value) in enumerate(samples):
            string |= sample_bits(i_value, q_value) << (1152 * j + 24 * k)
    return [(string >> (128 * w)) & WORD_MASK for w in range(PAYLOAD_WORDS)]


def frame(slot, index, flags, beams):
    words = [header(slot, index, flags)] + payload(beams)
    return words + [crc32(words)]


def is_header(word):
    return all(lane_word(word, lane) >> 8 == SOF for lane in range(LANES))


def parse_frame(words):
    """Fields of a 38-word frame and a list of what is wrong with it."""
    errors = []
    if len(words) != FRAME_WORDS:
        return None, [f"{len(words)} words"]
    fields = [lane_word(words[0], lane) & 0xFF for lane in range(LANES)]
    if not is_header(words[0]):
        errors.append("start-of-frame code")
    if fields[5] >> 4 or fields[6] or fields[7]:
        errors.append("nonzero reserved header bits")
    if words[-1] >> 32:
        errors.append("nonzero bits above the CRC")
    if words[-1] & 0xFFFFFFFF != crc32(words[:-1]):
        errors.append("CRC")
    string = 0
    for w, word in enumerate(words[1:1 + PAYLOAD_WORDS]):
        string |= word << (128 * w)
    beams = []
    for j in range(BEAMS_PER_LINK):
        samples = []
        for k in range(FRAME_SAMPLES):
            bits = (string >> (1152 * j + 24 * k)) & 0xFFFFFF
            samples.append((signed(bits >> 12, 12), signed(bits, 12)))
        beams.append(samples)
    parsed = {
        "slot": fields[0] << 16 | fields[1] << 8 | fields[2],
        "index": fields[3] << 8 | fields[4],
        "flags": fields[5],
        "beams": beams,
    }
    return parsed, errors


# TRACKS

WIDTHS = {"D": 64, "dD": 64, "d2D": 64, "d3D": 64, "Phi": 48, "F": 64, "G": 64, "H": 64}
TERMS = ("D", "dD", "d2D", "d3D", "Phi", "F", "G", "H")
SLOPES = ("dD", "d2D", "d3D", "G", "H")


def wrap(value, bits):
    return signed(value, bits)


def shift16(value):
    return value // 65536


def step(terms):
    """One forward-difference step, every update from the values before it."""
    t = terms
    return {
        "D": wrap(t["D"] + shift16(t["dD"]), 64),
        "dD": wrap(t["dD"] + shift16(t["d2D"]), 64),
        "d2D": wrap(t["d2D"] + shift16(t["d3D"]), 64),
        "d3D": t["d3D"],
        "Phi": (t["Phi"] + shift16(t["F"])) % (1 << 48),
        "F": wrap(t["F"] + shift16(t["G"]), 64),
        "G": wrap(t["G"] + shift16(t["H"]), 64),
        "H": t["H"],
    }


def read_point(delay, output_sample, latency=LATENCY):
    whole = delay // (1 << 32)
    fraction = delay - whole * (1 << 32)
    n_int = output_sample - latency - whole - (1 if fraction else 0)
    mu = ((1 << 32) - fraction) % (1 << 32) // (1 << 16)
    return n_int, mu


# FARROW

def farrow_coefficients():
    """c[k][m] as the RTL holds them."""
    text = (ROOT / "rtl" / "farrow_coeffs.svh").read_text()
    body = text[text.index("'{"):]
    values = [int(sign + digits) for sign, digits in re.findall(r"(-?)18'sd(\d+)", body)]
    if len(values) != 24:
        raise ValueError(f"rtl/farrow_coeffs.svh holds {len(values)} coefficients, not 24")
    return [values[4 * k:4 * k + 4] for k in range(6)]


def rnd(value, shift):
    return (value + (1 << (shift - 1))) // (1 << shift)


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def farrow_weights(mu, coefficients):
    t16 = mu - 32768
    t2 = rnd(t16 * t16, 16)
    t3 = rnd(t2 * t16, 16)
    return [c[0] + rnd(c[1] * t16, 16) + rnd(c[2] * t2, 16) + rnd(c[3] * t3, 16) for c in coefficients]


def farrow(taps, mu, coefficients):
    weights = farrow_weights(mu, coefficients)
    return saturate(rnd(sum(h * x for h, x in zip(weights, taps)), 11), 16)


# NCO

QUARTER = [math.floor(131071 * math.sin(2 * math.pi * (q + 0.5) / 4096) + 0.5) for q in range(1024)]


def phase_index(phi):
    return (phi >> 36) & 0xFFF


def sin_cos(index):
    a, q = index >> 10, index & 0x3FF
    low, high = QUARTER[q], QUARTER[1023 - q]
    return {0: (low, high), 1: (high, -low), 2: (-low, -high), 3: (-high, low)}[a]


def mix(y_i, y_q, index):
    sin, cos = sin_cos(index)
    return (saturate(rnd(y_i * cos + y_q * sin, 21), 12),
            saturate(rnd(y_q * cos - y_i * sin, 21), 12))


# TIME TAG

def marker_segments(rise, tag):
    """(start, end, level) of one marker, its gap and its 24 tag bits."""
    segments = [(rise, rise + MARKER_FS, 1), (rise + MARKER_FS, rise + MARKER_FS + GAP_FS, 0)]
    start = rise + MARKER_FS + GAP_FS
    for bit in range(TAG_BITS):
        level = (tag >> (TAG_BITS - 1 - bit)) & 1
        segments.append((start + bit * TAG_BIT_FS, start + (bit + 1) * TAG_BIT_FS, level))
    return segments


MARKER_SPAN_FS = MARKER_FS + GAP_FS + TAG_BITS * TAG_BIT_FS
