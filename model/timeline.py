from .constants import SAMPLE_DEN, SAMPLE_NUM, SLOT_MODULUS


class Timeline:
    """Absolute sample count A, 0 at the first marker, and its slot numbering.

    From sample ``jump_at`` onwards the station numbers slots ``jump`` higher,
    which is how a time-base realignment is scripted.
    """

    def __init__(self, slot_samples, first_slot, marker0_fs, jump_at=None, jump=0):
        self.slot_samples = slot_samples
        self.first_slot = first_slot
        self.marker0_fs = marker0_fs
        self.jump_at = jump_at
        self.jump = jump

    def time_fs(self, sample):
        return self.marker0_fs + (sample * SAMPLE_NUM) // SAMPLE_DEN

    def sample_at(self, time_fs):
        """Last sample whose instant is at or before time_fs."""
        return ((time_fs - self.marker0_fs) * SAMPLE_DEN + SAMPLE_DEN - 1) // SAMPLE_NUM

    def slot_count(self, sample):
        return sample // self.slot_samples

    def index(self, sample):
        return sample % self.slot_samples

    def boundary(self, slot_count):
        return slot_count * self.slot_samples

    def slot_number(self, sample):
        offset = self.jump if self.jump_at is not None and sample >= self.jump_at else 0
        return (self.first_slot + sample // self.slot_samples + offset) % SLOT_MODULUS


def samples_fs(samples):
    return (samples * SAMPLE_NUM) // SAMPLE_DEN


def us_fs(microseconds):
    return int(round(microseconds * 1e9))
