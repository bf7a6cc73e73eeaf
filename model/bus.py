import bisect

from .timeline import us_fs

STEP_FS = us_fs(0.3)            # one register access, setup to recovery
COMMIT_RDY_FS = us_fs(0.3)      # strobe to RDY of a COMMIT, longest
REG_ID = 0x000
REG_SOFT_RESET = 0x002
REG_FLAGS = 0x004
REG_COMMIT_SLOT = 0x030
REG_COMMIT = 0x032
REG_SHADOW_ERROR = 0x033
REG_COMMIT_LATE = 0x034
ID_VALUE = 0x4E54
SOFT_RESET_BITS = {"rx0": 0, "rx1": 1, "datapath": 2, "sram": 3, "tx": 4, "control": 5}
TERM_ORDER = ("D", "dD", "d2D", "d3D", "Phi", "F", "G", "H")


def shadow_address(beam, term, word):
    return 0x100 + 32 * beam + 4 * TERM_ORDER.index(term) + word


def decision_address(beam):
    return 0x040 + 4 * beam


def term_words(value, term):
    bits = 48 if term == "Phi" else 64
    value &= (1 << bits) - 1
    return [(value >> (16 * w)) & 0xFFFF for w in range(bits // 16)]


class Bus:
    """Register accesses, each given STEP_FS of bus time, never overlapping."""

    def __init__(self):
        self.lines = []
        self.starts = []

    def free_start(self, time_fs):
        """Where an access asked for at time_fs would start, without placing it."""
        start = time_fs
        position = bisect.bisect_right(self.starts, start)
        if position > 0 and self.starts[position - 1] + STEP_FS > start:
            start = self.starts[position - 1] + STEP_FS
        while position < len(self.starts) and self.starts[position] < start + STEP_FS:
            start = self.starts[position] + STEP_FS
            position += 1
        return start

    def place(self, time_fs):
        start = self.free_start(time_fs)
        bisect.insort(self.starts, start)
        return start

    def write(self, time_fs, address, data):
        start = self.place(time_fs)
        self.lines.append((start, "W", address, data & 0xFFFF, 0))
        return start + STEP_FS

    def read(self, time_fs, address, expected, mask):
        start = self.place(time_fs)
        self.lines.append((start, "R", address, expected & 0xFFFF, mask & 0xFFFF))
        return start + STEP_FS

    def text(self):
        out = []
        for start, kind, address, data, mask in sorted(self.lines, key=lambda line: line[0]):
            if kind == "W":
                out.append(f"{start} W {address:03x} {data:04x}")
            else:
                out.append(f"{start} R {address:03x} {data:04x} {mask:04x}")
        return "\n".join(out) + ("\n" if out else "")
