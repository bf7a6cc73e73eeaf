#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG.

usage: placement_png.py ROUTED.json OUT.png

Each occupied tile is coloured by the unit that owns most of its cells, four
pixels a tile, so the LFE5U-85F's 126 x 95 grid gives a 504 x 380 picture.
"""
import json
import struct
import sys
import zlib
from collections import Counter, defaultdict

UNITS = [  # instance prefix, colour
    ("u_slot_queue", (220, 60, 60)),
    ("g_beam", (60, 120, 220)),
    ("u_ephemeris", (240, 170, 30)),
    ("g_rx", (60, 180, 80)),
    ("g_tx", (150, 80, 200)),
    ("u_time_base", (30, 200, 200)),
    ("u_reg_bus", (120, 120, 120)),
    ("u_clock_reset", (0, 0, 0)),
]
OTHER = (200, 200, 160)
BACKGROUND = (250, 250, 250)
SCALE = 4


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def png(width, height, pixels):
    raw = b"".join(b"\0" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    return (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(source, target):
    design = json.load(open(source))
    module = next(m for m in design["modules"].values()
                  if m.get("attributes", {}).get("top") or len(design["modules"]) == 1)
    tiles = defaultdict(Counter)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        x, y = (int(v[1:]) for v in bel.split("/")[:2])
        tiles[(x, y)][unit_of(name)] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells in the netlist")
    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (x, y), count in tiles.items():
        colour = count.most_common(1)[0][0]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    open(target, "wb").write(png(width, height, pixels))
    print(f"{target}: {len(tiles)} tiles, {width} x {height}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
