POLY = 0x04C11DB7


def _table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = ((value << 1) ^ POLY) if value & 0x80000000 else (value << 1)
        table.append(value & 0xFFFFFFFF)
    return table


TABLE = _table()


def crc_words(words, state=0xFFFFFFFF):
    """CRC-32, no reflection, no final inversion, bit 127 of each word first."""
    for word in words:
        for shift in range(120, -8, -8):
            byte = (word >> shift) & 0xFF
            state = ((state << 8) & 0xFFFFFFFF) ^ TABLE[((state >> 24) ^ byte) & 0xFF]
    return state
