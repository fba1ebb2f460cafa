#!/usr/bin/env python3
# ============================================================
# layout_picture.py  Placed cells coloured by unit, as PNG
# ============================================================
# With a metal-only ECO's eco_spares.json as a third argument, the cells
# are drawn dim, every spare cell as a small cyan square, and the spares
# that the patch used (the new flops under their RTL names) as larger
# magenta squares. A later patch's eco_spares.json, as a fourth argument,
# draws its spares in yellow. The word spares in place of the first file
# draws the spare cells alone.
import json
import re
import struct
import sys
import zlib

UNITS = [
    ("g_cluster[0]", (230, 80, 60)),
    ("g_cluster[1]", (240, 160, 40)),
    ("g_cluster[2]", (200, 200, 60)),
    ("g_cluster[3]", (150, 210, 80)),
    ("g_cluster[4]", (90, 180, 90)),
    ("u_nlms", (80, 160, 230)),
    ("u_loop", (150, 110, 230)),
    ("u_search", (230, 90, 200)),
    ("u_hist", (70, 200, 200)),
    ("u_basis", (120, 220, 160)),
    ("u_nco", (60, 120, 180)),
    ("u_cancel", (250, 250, 250)),
    ("u_regs", (180, 180, 180)),
    ("u_apb", (140, 140, 140)),
]
OTHER = (90, 90, 90)
MACRO = (40, 40, 120)
BACKGROUND = (10, 10, 10)


def colour_of(name):
    plain = name.replace("\\", "")
    for prefix, colour in UNITS:
        if plain.startswith(prefix):
            return colour
    return OTHER


SPARE = (60, 220, 240)
USED = (255, 40, 220)
USED_LATER = (255, 230, 0)


def dim(colour):
    return tuple(v // 3 for v in colour)


def read_marks(path):
    marks = json.load(open(path))
    used = set(marks["gates"]) | set(marks["buffers"]) | set(marks["flops"])
    if not used:
        sys.exit("layout_picture: no used spares in %s" % path)
    return used


def main(def_path, png_path, marks_path=None, later_path=None, width_px=1200):
    used = read_marks(marks_path) if marks_path and marks_path != "spares" else set()
    used_later = read_marks(later_path) if later_path else set()
    if used & used_later:
        sys.exit("layout_picture: spares used by both patches: %s" % sorted(used & used_later)[:5])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    scale = width_px / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 1
    image = [[BACKGROUND] * width_px for _ in range(height_px)]

    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    spares = []
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.S)
    for match in pattern.finditer(components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        column = int((x - die[0]) * scale)
        row = height_px - 1 - int((y - die[1]) * scale)
        if master.startswith("fakeram"):
            size_x = int(16.72 * units * scale)
            size_y = int(42.0 * units * scale)
            for r in range(max(0, row - size_y), row + 1):
                for c in range(column, min(width_px, column + size_x)):
                    image[r][c] = MACRO
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if 0 <= row < height_px and 0 <= column < width_px:
            image[row][column] = dim(colour_of(name)) if marks_path else colour_of(name)
        plain = name.replace("\\", "")
        if marks_path and (plain.startswith("spare_") or plain in used or plain in used_later):
            taken = USED if plain in used else USED_LATER if plain in used_later else None
            spares.append((row, column, taken))

    if marks_path and not spares:
        sys.exit("layout_picture: no spare cells in %s" % def_path)

    # Free spares first, so that a used one is drawn over its neighbours
    spares.sort(key=lambda spare: spare[2] is not None)
    for row, column, taken in spares:
        half = 2 if taken else 1
        for r in range(max(0, row - half), min(height_px, row + half + 1)):
            for c in range(max(0, column - half), min(width_px, column + half + 1)):
                image[r][c] = taken or SPARE
    for colour, names in ((USED, used), (USED_LATER, used_later)):
        found = sum(1 for _, _, taken in spares if taken == colour)
        if found != len(names):
            sys.exit("layout_picture: %d of %d used spares found in %s" % (found, len(names), def_path))

    raw = b"".join(b"\x00" + bytes(v for pixel in line for v in pixel) for line in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(*sys.argv[1:5])
