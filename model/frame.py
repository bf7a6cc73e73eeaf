from .constants import BEAMS_PER_LINK, FRAME_SAMPLES, IDLE_WORD, LANES, PAYLOAD_WORDS, SOF_CODE
from .crc import crc_words


def header_word(slot, first_index, flags):
    header_bytes = [(slot >> 16) & 0xFF, (slot >> 8) & 0xFF, slot & 0xFF,
                    (first_index >> 8) & 0xFF, first_index & 0xFF, flags & 0x0F, 0, 0]
    word = 0
    for lane in range(LANES):
        word |= ((SOF_CODE << 8) | header_bytes[lane]) << (16 * lane)
    return word


def pack_sample(i_value, q_value):
    return ((i_value & 0xFFF) << 12) | (q_value & 0xFFF)


def unpack_sample(sample):
    i_value = (sample >> 12) & 0xFFF
    q_value = sample & 0xFFF
    return i_value - ((i_value & 0x800) << 1), q_value - ((q_value & 0x800) << 1)


def payload_words(beam_samples):
    """beam_samples: four lists of 48 packed 24-bit samples, beam-major."""
    string = 0
    for beam in range(BEAMS_PER_LINK):
        for k, sample in enumerate(beam_samples[beam]):
            string |= (sample & 0xFFFFFF) << (1152 * beam + 24 * k)
    mask = (1 << 128) - 1
    return [(string >> (128 * w)) & mask for w in range(PAYLOAD_WORDS)]


def frame_words(slot, first_index, flags, beam_samples):
    words = [header_word(slot, first_index, flags)] + payload_words(beam_samples)
    words.append(crc_words(words))
    return words


def zero_samples():
    return [[0] * FRAME_SAMPLES for _ in range(BEAMS_PER_LINK)]


def idle_words(count):
    return [IDLE_WORD] * count
