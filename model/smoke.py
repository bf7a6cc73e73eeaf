import shutil
from pathlib import Path

from . import nco
from . import scenario as scenarios
from .constants import FRAME_WORDS, LATENCY, ROOT, SOF_CODE
from .crc import crc_words
from .frame import unpack_sample
from .generate import generate

FOLDER = ROOT / "build" / "model" / "smoke"


def read_frames(path):
    """{(slot, index): 38 words} of the F records of a tx frames file."""
    frames = {}
    lines = Path(path).read_text().split("\n")
    position = 0
    while position < len(lines):
        fields = lines[position].split()
        position += 1
        if not fields or fields[0] == "X":
            continue
        if fields[0] != "F":
            raise ValueError(f"{path}: unexpected line {fields}")
        words = [int(line, 16) for line in lines[position:position + FRAME_WORDS]]
        position += FRAME_WORDS
        frames[(int(fields[1]), int(fields[2]))] = words
    return frames


def frame_errors(frames):
    errors = []
    for key, words in frames.items():
        header = words[0]
        lanes = [(header >> (16 * lane)) & 0xFFFF for lane in range(8)]
        if any(lane >> 8 != SOF_CODE for lane in lanes):
            errors.append(f"{key}: start-of-frame code")
        slot = (lanes[0] & 0xFF) << 16 | (lanes[1] & 0xFF) << 8 | lanes[2] & 0xFF
        index = (lanes[3] & 0xFF) << 8 | lanes[4] & 0xFF
        if (slot, index) != key:
            errors.append(f"{key}: header names {(slot, index)}")
        if words[-1] >> 32 or words[-1] != crc_words(words[:-1]):
            errors.append(f"{key}: CRC")
    return errors


def inbound_samples(path, link_beam):
    """{(slot, index): (I, Q)} of one beam of an inbound word file, frames found by their code."""
    words = [int(line, 16) for line in Path(path).read_text().split()]
    samples = {}
    position = 0
    while position + FRAME_WORDS <= len(words):
        header = words[position]
        if all(((header >> (16 * lane)) & 0xFF00) == SOF_CODE << 8 for lane in range(8)):
            frame = words[position:position + FRAME_WORDS]
            lanes = [(header >> (16 * lane)) & 0xFF for lane in range(8)]
            slot = lanes[0] << 16 | lanes[1] << 8 | lanes[2]
            index = lanes[3] << 8 | lanes[4]
            string = 0
            for w, word in enumerate(frame[1:37]):
                string |= word << (128 * w)
            for k in range(48):
                sample = (string >> (1152 * link_beam + 24 * k)) & 0xFFFFFF
                samples[(slot, index + k)] = unpack_sample(sample)
            position += FRAME_WORDS
        else:
            position += 1
    return samples


def passthrough_errors(frames, inputs, slot_samples, shift=0):
    """At D = 0 and no Doppler, output T must be input T - L through the phase-0 mixer."""
    errors = []
    checked = 0
    for (slot, index), words in frames.items():
        flags = (words[0] >> 80) & 0xF
        if not flags & 1:
            continue
        string = 0
        for w, word in enumerate(words[1:37]):
            string |= word << (128 * w)
        for k in range(48):
            absolute = slot * slot_samples + index + k - LATENCY + shift
            source = inputs.get(divmod(absolute, slot_samples))
            if source is None:
                continue
            expected = nco.mix(16 * source[0], 16 * source[1], 0)
            seen = unpack_sample((string >> (24 * k)) & 0xFFFFFF)
            checked += 1
            if seen != expected:
                errors.append(f"output {(slot, index + k)}: {seen} != {expected}")
    if checked == 0:
        errors.append("no unmuted sample to compare")
    return errors


def smoke():
    if FOLDER.exists():
        shutil.rmtree(FOLDER)
    data = scenarios.load(ROOT / "tests" / "cases" / "zero_delay.toml")
    model = generate(data, FOLDER)
    frames = read_frames(FOLDER / "tx0_frames.txt")
    inputs = inbound_samples(FOLDER / "rx0_words.txt", 0)
    results = []

    results.append(("outbound frames well formed", frame_errors(frames)))
    results.append(("D = 0 output is the input L samples earlier",
                    passthrough_errors(frames, inputs, model.slot)))

    # The same checks must reject a damaged frame and a one-sample shift.
    damaged = dict(frames)
    key = sorted(damaged)[len(damaged) // 2]
    damaged[key] = damaged[key][:5] + [damaged[key][5] ^ 1] + damaged[key][6:]
    results.append(("damaged frame is caught", [] if frame_errors(damaged) else ["not caught"]))
    results.append(("shifted input is caught",
                    [] if passthrough_errors(frames, inputs, model.slot, shift=1) else ["not caught"]))

    failed = 0
    for name, errors in results:
        print(f"{'pass' if not errors else 'FAIL'}  {name}")
        for line in errors[:5]:
            print(f"      {line}")
        failed += bool(errors)
    print(f"smoke: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0
