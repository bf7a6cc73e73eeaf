from .constants import (BEAMS_PER_LINK, FRAME_SAMPLES, FRAME_WORDS, SAMPLE_DEN, SAMPLE_NUM)
from .frame import frame_words, idle_words, pack_sample

EARLIEST = 48
LATEST = 52
MIN_IDLE = 9
MAX_IDLE = 11
TRAINING_WORDS = 64


class Frame:
    def __init__(self, sample, header_word):
        self.sample = sample            # absolute first sample t_f
        self.header_word = header_word  # word index of the header
        self.status = "data"            # data, zeros, lost or unknown
        self.corrupt = False

    @property
    def end_word(self):
        return self.header_word + FRAME_WORDS


def word_period_fs(drift_ppm):
    return int(round(SAMPLE_NUM / SAMPLE_DEN * (1.0 + drift_ppm * 1e-6)))


class InboundLink:
    """One inbound link: word timeline, frames and their fate at the receiver."""

    def __init__(self, link, timeline, drift_ppm, t0_fs, header_offset):
        self.link = link
        self.timeline = timeline
        self.drift_ppm = drift_ppm
        self.word_fs = word_period_fs(drift_ppm)
        self.t0_fs = t0_fs
        self.header_offset = header_offset
        self.frames = []
        self.words = []
        self.events = []

    def word_time(self, word):
        return self.t0_fs + word * self.word_fs

    def word_at(self, time_fs):
        return (time_fs - self.t0_fs) // self.word_fs

    def schedule(self, last_sample):
        """Place every frame from sample 0 to last_sample on the word timeline."""
        end = TRAINING_WORDS
        sample = 0
        while sample < last_sample:
            target = self.timeline.time_fs(sample + self.header_offset)
            word = max(end + MIN_IDLE, -(-(target - self.t0_fs) // self.word_fs))
            if self.word_time(word) > self.timeline.time_fs(sample + LATEST):
                raise SystemExit(f"link {self.link}: frame {sample} cannot start by t_f + {LATEST}")
            if self.word_time(word) < self.timeline.time_fs(sample + EARLIEST):
                raise SystemExit(f"link {self.link}: frame {sample} starts before t_f + {EARLIEST}")
            if sample > 0 and word - end > MAX_IDLE:
                raise SystemExit(f"link {self.link}: {word - end} idle words before frame {sample}")
            self.frames.append(Frame(sample, word))
            end = word + FRAME_WORDS
            sample += FRAME_SAMPLES

    def frame_by_sample(self, sample):
        index = sample // FRAME_SAMPLES
        if 0 <= index < len(self.frames):
            return self.frames[index]
        return None

    def build_words(self, waveforms, carries):
        """waveforms: the link's four beams as lists of complex samples indexed by A."""
        words = []
        for frame in self.frames:
            words.extend(idle_words(frame.header_word - len(words)))
            beams = []
            flags = 0
            for beam in range(BEAMS_PER_LINK):
                if carries[beam]:
                    flags |= 1 << beam
                    source = waveforms[beam]
                    beams.append([pack_sample(int(source[frame.sample + k].real),
                                              int(source[frame.sample + k].imag))
                                  for k in range(FRAME_SAMPLES)])
                else:
                    beams.append([0] * FRAME_SAMPLES)
            slot = self.timeline.slot_number(frame.sample)
            index = self.timeline.index(frame.sample)
            words.extend(frame_words(slot, index, flags, beams))
        words.extend(idle_words(16))
        self.words = words
