#!/usr/bin/env python3
"""Congestion map of a layout from its DEF and a global-route congestion report"""

import argparse
import re
import struct
import zlib

SRAM_SIZE = (784.48, 118.78)
COLOURS = {"die": (250, 250, 250), "macro": (150, 170, 200), "edge": (60, 60, 60), "over": (220, 30, 30)}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    macros = []
    for x, y, orient in re.findall(r"RM_IHPSG13_1P_256x64_c2_bm_bist \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", text):
        width, height = SRAM_SIZE if orient in ("N", "S", "FN", "FS") else SRAM_SIZE[::-1]
        macros.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return (x0, y0, x1, y1), macros


def read_report(path):
    boxes = []
    for line in open(path):
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.3, help="pixels per um")
    arguments = parser.parse_args()

    die, macros = read_def(arguments.def_file)
    boxes = read_report(arguments.report)
    width = int((die[2] - die[0]) * arguments.scale) + 1
    height = int((die[3] - die[1]) * arguments.scale) + 1
    pixels = bytearray(COLOURS["die"] * (width * height))

    # Paint a box in um, with a floor of two pixels so single gcells stay visible
    def paint(box, colour, grow=0):
        left = max(0, int((box[0] - die[0]) * arguments.scale) - grow)
        right = min(width - 1, max(left + 1, int((box[2] - die[0]) * arguments.scale) + grow))
        top = max(0, int((die[3] - box[3]) * arguments.scale) - grow)
        bottom = min(height - 1, max(top + 1, int((die[3] - box[1]) * arguments.scale) + grow))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    for macro in macros:
        paint(macro, COLOURS["macro"])
    for box in boxes:
        paint(box, COLOURS["over"], grow=1)
    paint((die[0], die[1], die[2], die[1]), COLOURS["edge"])
    paint((die[0], die[3], die[2], die[3]), COLOURS["edge"])
    write_png(arguments.out, width, height, pixels)
    print(f"congestion map: {len(macros)} SRAMs, {len(boxes)} gcell edges over capacity, wrote {arguments.out}")


if __name__ == "__main__":
    main()
