"""Draws the top's static drop per rail from sign-off's IR voltage files.

Usage: python3 drop_map.py VDD.voltage.csv VSS.voltage.csv OUT.png RUN

Each file holds one row per instance terminal (instance, terminal, layer, x,
y in um, volts). A panel per rail shows the die at 1.5 pixels per um, each
terminal as a dot coloured by its drop, from 0 to 2% of 0.7 V (14 mV) and
dark red above. A partition is one terminal in the top's analysis, drawn as
a large square with a black frame. The PNG carries a comment naming this
generator, its inputs and RUN. Only numpy and the standard library are used.
"""
import csv
import struct
import sys
import zlib

import numpy as np

VOLTS = 0.7
LIMIT_MV = 14.0
SCALE = 1.5  # pixels per um
DIE_UM = 378.0
MARGIN = 40

# Colour ramp over 0 to 14 mV: blue, cyan, green, yellow, red; dark red above.
RAMP = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (40, 180, 60)),
        (0.75, (240, 210, 0)), (1.0, (220, 30, 30))]
OVER = (110, 0, 0)

# A 5 x 7 font for the labels.
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "%": "11001 11010 00010 00100 01000 01011 10011", ",": "00000 00000 00000 00000 01100 00100 01000",
    "t": "01000 01000 11100 01000 01000 01001 00110", "o": "00000 00000 01110 10001 10001 10001 01110",
    "a": "00000 00000 01110 00001 01111 10001 01111", "x": "00000 00000 10001 01010 00100 01010 10001",
    "w": "00000 00000 10001 10001 10101 10101 01010", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110", "e": "00000 00000 01110 10001 11111 10000 01110",
    "i": "00100 00000 01100 00100 00100 00100 01110", "n": "00000 00000 10110 11001 10001 10001 10001",
    "d": "00001 00001 01101 10011 10001 10001 01111", "p": "00000 00000 11110 10001 11110 10000 10000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "=": "00000 00000 11111 00000 11111 00000 00000", "_": "00000 00000 00000 00000 00000 00000 11111",
}


def colour(mv):
    if mv > LIMIT_MV:
        return OVER
    f = max(mv, 0.0) / LIMIT_MV
    for (f0, c0), (f1, c1) in zip(RAMP, RAMP[1:]):
        if f <= f1:
            t = (f - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return RAMP[-1][1]


def text(image, x, y, string, size=2, ink=(0, 0, 0)):
    for char in string:
        rows = GLYPHS[char].split()
        for j, row in enumerate(rows):
            for i, bit in enumerate(row):
                if bit == "1":
                    image[y + j * size:y + (j + 1) * size, x + i * size:x + (i + 1) * size] = ink
        x += 6 * size


def read(path, ground):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (volts if ground else VOLTS - volts) * 1000
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"{path}: no rows")
    return points


def panel(points, net):
    side = int(DIE_UM * SCALE)
    image = np.full((side + 2 * MARGIN, side + 2 * MARGIN, 3), 255, np.uint8)
    image[MARGIN - 1:MARGIN + side + 1, MARGIN - 1:MARGIN + side + 1] = (120, 120, 120)
    image[MARGIN:MARGIN + side, MARGIN:MARGIN + side] = (235, 235, 235)
    worst = max(points, key=lambda point: point[3])
    # Cells first, then the partitions' terminals over them.
    for name, x, y, mv in sorted(points, key=lambda point: (point[0].startswith("u_sector"), point[3])):
        px, py = MARGIN + int(x * SCALE), MARGIN + side - int(y * SCALE)
        r = 6 if name.startswith("u_sector") else 1
        if name.startswith("u_sector"):
            image[py - r - 2:py + r + 3, px - r - 2:px + r + 3] = (0, 0, 0)
        image[py - r:py + r + 1, px - r:px + r + 1] = colour(mv)
    text(image, MARGIN, 10, f"{net} worst {worst[3]:.1f} mV ({worst[3] / VOLTS / 10:.2f}%)")
    return image


def legend(height):
    image = np.full((height, 130, 3), 255, np.uint8)
    top, bottom = MARGIN, height - MARGIN
    for y in range(top, bottom):
        mv = LIMIT_MV * 1.1 * (bottom - y) / (bottom - top)
        image[y, 10:40] = colour(mv)
    for mv in (0, 3.5, 7, 10.5, 14):
        y = bottom - int((bottom - top) * mv / (LIMIT_MV * 1.1))
        image[y, 40:48] = (0, 0, 0)
        text(image, 52, y - 7, f"{mv:g}")
    text(image, 10, 10, "mV")
    text(image, 10, height - 25, "14 = 2%")
    return image


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    vdd, vss, out, run = sys.argv[1:]
    panels = [panel(read(vdd, False), "VDD"), panel(read(vss, True), "VSS")]
    image = np.concatenate(panels + [legend(panels[0].shape[0])], axis=1)
    write_png(out, image, f"Generated by flow/stages/drop_map.py from sign-off's ir/VDD.voltage.csv "
                          f"and ir/VSS.voltage.csv of {run}")
    print("wrote", out)


if __name__ == "__main__":
    main()
