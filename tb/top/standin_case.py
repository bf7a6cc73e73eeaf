#!/usr/bin/env python3
"""Write a scenario folder for the stand-in top level, in the model's file formats."""
import argparse
from pathlib import Path

SAMPLE_NUM, SAMPLE_DEN = 97_656_250, 3          # sample period in fs
IDLE = int("FF00" * 8, 16)


def samples_fs(n):
    return n * SAMPLE_NUM // SAMPLE_DEN


def crc_word(state, word):
    for i in range(127, -1, -1):
        bit = ((state >> 31) ^ (word >> i)) & 1
        state = ((state << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if bit else 0)
    return state


def header_word(slot, first, flags=0x0F):
    data = [(slot >> 16) & 255, (slot >> 8) & 255, slot & 255, first >> 8, first & 255, flags, 0, 0]
    return sum(((0xA5 << 8) | b) << (16 * lane) for lane, b in enumerate(data))


def sample_value(link, slot, index, beam):
    v = (slot * 17 + index * 3 + beam * 101 + link * 211) & 0xFFF
    return (v << 12) | (~v & 0xFFF)


def frame_words(link, slot, first):
    bits = 0
    for beam in range(4):
        for k in range(48):
            bits |= sample_value(link, slot, first + k, beam) << (1152 * beam + 24 * k)
    words = [header_word(slot, first)]
    words += [(bits >> (128 * w)) & ((1 << 128) - 1) for w in range(36)]
    crc = 0xFFFFFFFF
    for w in words:
        crc = crc_word(crc, w)
    return words + [crc]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--slot-samples", type=int, default=480)
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--relock", action="append", default=[], help="slot:kind, kind ext, pll_main or pll_sram")
    parser.add_argument("--marker-offset-fs", type=int, default=1_017_000)
    args = parser.parse_args()
    out = Path(args.folder)
    out.mkdir(parents=True, exist_ok=True)
    slot_fs = samples_fs(args.slot_samples)
    first_slot = 0xFFFFFD                      # runs across the slot-number wrap
    ref_t0 = 5_000_000
    start = ref_t0 + samples_fs(640) + args.marker_offset_fs   # first marker, after lock and start-up
    end = start + args.slots * slot_fs

    # TIME TAG: a marker at every slot boundary, then the slot number
    edges = []
    level = 0
    for n in range(args.slots + 1):
        t = start + samples_fs(n * args.slot_samples)
        slot = (first_slot + n) & 0xFFFFFF
        bits = [1, 1] + [0, 0, 0] + [(slot >> (23 - i)) & 1 for i in range(24)] + [0]
        for i, b in enumerate(bits):
            if b != level:
                edges.append((t + i * 100_000_000, b))
                level = b
    (out / "timetag.txt").write_text("".join(f"{t} {b}\n" for t, b in edges))

    # INBOUND LINKS: idle words with a frame every 48 words, drifting clocks
    params = {"ref_edge_fs": ref_t0, "sim_end_fs": end, "slot_samples": args.slot_samples,
              "sample_num": SAMPLE_NUM, "sample_den": SAMPLE_DEN, "marker0_fs": start,
              "settle_fs": 4 * slot_fs, "check_from_fs": start + slot_fs,
              "tx_boundary_fs": samples_fs(48)}
    for link, ppm in ((0, 150), (1, -180)):
        word_fs = round(samples_fs(1) * (1 + ppm * 1e-6))
        count = end // word_fs
        params[f"rx{link}_t0_fs"] = 7_000_000 + 1_300_000 * link
        params[f"rx{link}_word_fs"] = word_fs
        lines = []
        for k in range(count):
            if k % 48 < 38 and k >= 96:
                lines.append(frame_words(link, 0, k - k % 48)[k % 48])
            else:
                lines.append(IDLE)
        (out / f"rx{link}_words.txt").write_text("".join(f"{w:032x}\n" for w in lines))
    (out / "rx0_events.txt").write_text("300 bit_flip 37\n")
    (out / "rx1_events.txt").write_text("500 clock_stop 200\n")

    # OUTBOUND: frames from the slot after the first marker
    with open(out / "tx0_frames.txt", "w") as f0, open(out / "tx1_frames.txt", "w") as f1:
        for n in range(1, args.slots - 1):
            slot = (first_slot + n) & 0xFFFFFF
            for first in range(0, args.slot_samples, 48):
                for link, f in ((0, f0), (1, f1)):
                    f.write(f"F {slot} {first}\n")
                    f.write("".join(f"{w:032x}\n" for w in frame_words(link, slot, first)))

    # BUS
    t = start
    bus = [f"{t} R 000 4e54 ffff\n", f"{t + 2_000_000_000} R 001 0100 ffff\n",
           f"{t + 4_000_000_000} W 030 1234\n", f"{end - 3_000_000_000} R 010 0000 ffff\n"]
    (out / "bus.txt").write_text("".join(bus))

    # RESETS
    resets = []
    for item in args.relock:
        slot, kind = item.split(":")
        resets.append(f"{start + int(slot) * slot_fs + slot_fs // 3} {kind} 2000000000\n")
    (out / "resets.txt").write_text("".join(resets))
    (out / "params.txt").write_text("".join(f"{k} {v}\n" for k, v in params.items()))


if __name__ == "__main__":
    main()
