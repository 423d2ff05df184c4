#!/usr/bin/env python3
import argparse
import math
import struct
import tomllib
import zlib

import numpy

# 5 x 7 GLYPHS
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F), "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11), "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D), ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08), "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02), ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00), ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    " ": (0x00,) * 7,
}

# COLOUR RAMP
# Blue at no drop, through cyan, green and yellow, to red at the top of the scale.
RAMP = numpy.array([[20, 30, 140], [0, 150, 220], [40, 190, 80], [240, 220, 30], [220, 30, 20]], dtype=float)
BACKGROUND = (60, 60, 60)
TEXT = (255, 255, 255)


def ramp_colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    lower = numpy.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - lower)[..., None]
    return (RAMP[lower] * (1 - weight) + RAMP[lower + 1] * weight).astype(numpy.uint8)


def draw_text(image, text, left, top, scale=2):
    for index, character in enumerate(text):
        rows = GLYPHS[character]
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = TEXT


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def die_area(def_path):
    units = 1000.0
    with open(def_path) as layout:
        for line in layout:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"]:
                x0, y0, x1, y1 = (float(word) / units for word in words[1:5])
                return x0, y0, x1, y1
    raise SystemExit(f"no DIEAREA in {def_path}")


def read_voltages(csv_path):
    with open(csv_path) as table:
        header = table.readline()
        if not header.startswith("Instance"):
            raise SystemExit(f"{csv_path}: not a voltage table")
        # Instance names may hold commas, so the last three fields are taken from the right.
        points = [line.rsplit(",", 3)[1:] for line in table if line.strip()]
    if not points:
        raise SystemExit(f"{csv_path}: no pins")
    return numpy.array(points, dtype=float)


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one supply net over the die.")
    parser.add_argument("voltages", help="voltage table of the net (NET.voltage.csv)")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose die is drawn")
    parser.add_argument("--reference", type=float, required=True, help="volts at the net's source")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage that the limit is a share of")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--title", required=True)
    parser.add_argument("--size", type=int, default=600, help="map width and height in pixels")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the colour scale; default the worst, rounded up")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as limits_file:
        limit_pct = tomllib.load(limits_file)["limits"]["ir_drop_pct"]
    limit_mv = limit_pct * arguments.supply * 10.0

    x0, y0, x1, y1 = die_area(arguments.def_path)
    points = read_voltages(arguments.voltages)
    drop_mv = numpy.abs(arguments.reference - points[:, 2]) * 1000.0
    worst = int(numpy.argmax(drop_mv))
    scale_mv = arguments.scale_mv
    if scale_mv is None:
        step = 10.0 ** math.floor(math.log10(max(drop_mv[worst], 1e-3))) / 2.0
        scale_mv = math.ceil(drop_mv[worst] / step) * step

    # WORST DROP PER PIXEL
    size = arguments.size
    pitch = max(x1 - x0, y1 - y0) / size
    columns = numpy.clip(((points[:, 0] - x0) / pitch).astype(int), 0, size - 1)
    rows = numpy.clip(size - 1 - ((points[:, 1] - y0) / pitch).astype(int), 0, size - 1)
    drop_map = numpy.full((size, size), -1.0)
    numpy.maximum.at(drop_map, (rows, columns), drop_mv)

    # Rows of cells are sparser than the pixels in places: an empty pixel takes its
    # neighbours' worst drop, two pixels deep, so that only macros and the pad ring stay empty.
    for _ in range(2):
        padded = numpy.pad(drop_map, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:size + 1 + dy, 1 + dx:size + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        drop_map = numpy.where(drop_map < 0, neighbours, drop_map)

    # PICTURE
    title_height = 24
    legend_width = 110
    image = numpy.zeros((title_height + size + 8, size + legend_width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    map_area = image[title_height:title_height + size, :size]
    covered = drop_map >= 0
    map_area[covered] = ramp_colours(drop_map[covered] / scale_mv)
    worst_row, worst_column = rows[worst], columns[worst]
    map_area[max(worst_row - 6, 0):worst_row + 7, worst_column] = TEXT
    map_area[worst_row, max(worst_column - 6, 0):worst_column + 7] = TEXT

    # COLOUR BAR
    bar_left = size + 14
    bar_top = title_height + 20
    bar_height = size - 60
    fractions = numpy.linspace(1.0, 0.0, bar_height)
    image[bar_top:bar_top + bar_height, bar_left:bar_left + 20] = ramp_colours(fractions)[:, None, :]
    for share in (0.0, 0.5, 1.0):
        label_top = bar_top + int((1.0 - share) * (bar_height - 1)) - 7
        draw_text(image, f"{share * scale_mv:.1f}", bar_left + 26, label_top)
    draw_text(image, "mV", bar_left + 26, bar_top + bar_height + 10)

    worst_mv = drop_mv[worst]
    worst_pct = worst_mv / (arguments.supply * 10.0)
    draw_text(image, f"{arguments.title.upper()}: MAX {worst_mv:.2f} mV ({worst_pct:.2f} %), LIMIT {limit_mv:.1f} mV",
              4, 4)
    write_png(arguments.picture, image)
    print(f"IR {arguments.title}: worst {worst_mv:.2f} mV ({worst_pct:.3f} %) at "
          f"({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um, {len(points)} pins, limit {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
