#!/usr/bin/env python3
"""Cells of an ECO layout around the cells it added, which are drawn in red."""
import argparse
import re
import statistics

import numpy

from ir_map import write_png

FILL = (235, 235, 235)
START = (150, 150, 150)
MACRO = (90, 110, 160)
ADDED = (220, 30, 30)


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_cells(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    pattern = r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, components, re.M):
        name, master, x, y, orientation = match.groups()
        cells[name] = (master, float(x) / units, float(y) / units, orientation)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", type=float, default=160.0, help="half width of the view, um")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    start = placed_cells(arguments.start_def)
    eco = placed_cells(arguments.eco_def)
    added = [name for name, cell in eco.items() if name not in start and not cell[0].startswith("sg13g2_fill")]
    if not added:
        raise SystemExit("ECO PICTURE FAIL: no added cells")
    centre_x = statistics.median(eco[name][1] for name in added)
    centre_y = statistics.median(eco[name][2] for name in added)
    left = centre_x - arguments.window
    bottom = centre_y - arguments.window
    side = int(2 * arguments.window * arguments.scale)
    image = numpy.full((side, side, 3), 255, dtype=numpy.uint8)

    def draw(name, colour):
        master, x, y, orientation = eco[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int((x - left) * arguments.scale)
        x1 = int((x + width - left) * arguments.scale)
        y0 = int((y - bottom) * arguments.scale)
        y1 = int((y + height - bottom) * arguments.scale)
        x0, x1 = max(x0, 0), min(x1, side)
        y0, y1 = max(y0, 0), min(y1, side)
        if x0 >= x1 or y0 >= y1:
            return
        image[side - y1:side - y0, x0:x1] = colour
        if x1 - x0 > 2 and y1 - y0 > 2:
            image[side - y1 + 1:side - y0 - 1, x0 + 1:x1 - 1] = [min(255, c + 40) for c in colour]

    shown = 0
    for name, cell in eco.items():
        if name in added:
            continue
        if cell[0].startswith("sg13g2_fill"):
            draw(name, FILL)
        elif cell[0].startswith("RM_IHPSG13"):
            draw(name, MACRO)
        else:
            draw(name, START)
    for name in added:
        master, x, y, _ = eco[name]
        if abs(x - centre_x) <= arguments.window and abs(y - centre_y) <= arguments.window:
            shown += 1
        draw(name, ADDED)
    write_png(arguments.output, image)
    print(f"ECO PICTURE {len(added)} added cells, {shown} in the view of {2 * arguments.window:.0f} um "
          f"around ({centre_x:.0f}, {centre_y:.0f}) um")


if __name__ == "__main__":
    main()
