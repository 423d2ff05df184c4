#!/usr/bin/env python3
"""Nets that a metal-only change routed again, over the cells around them."""
import argparse
import re

import numpy

from eco_picture import cell_sizes, placed_cells
from ir_map import write_png

FILL = (235, 235, 235)
CELL = (170, 170, 170)
SPARE = (240, 200, 120)
USED = (220, 30, 30)
LAYERS = {"Metal1": (40, 40, 40), "Metal2": (30, 90, 220), "Metal3": (20, 160, 60), "Metal4": (200, 60, 200),
          "Metal5": (230, 140, 0)}


def routed_nets(def_path, names):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
    wanted = {name.replace("\\", "") for name in names}
    segments = {}
    pins = {}
    for entry in nets_text.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        name = match.group(1).replace("\\", "")
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", entry[:entry.find("+")] if "+" in entry else entry)
        lines = []
        routed = entry.split("+ ROUTED", 1)
        if len(routed) == 2:
            for part in re.split(r"\bNEW\b", routed[1]):
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
                previous = None
                for x, y in points:
                    if previous is None:
                        previous = (float(x) / units, float(y) / units)
                        continue
                    point = (previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units)
                    lines.append((layer, previous, point))
                    previous = point
        segments[name] = lines
    missing = wanted - set(segments)
    if missing:
        raise SystemExit(f"METAL PICTURE FAIL: nets not in the DEF: {', '.join(sorted(missing))}")
    return segments, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("nets", help="the stage's list of rerouted nets")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=30.0, help="um around the nets")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    arguments = parser.parse_args()

    # A net that the change took out has nothing left to draw.
    entries = [line.split(":")[0].split(", ") for line in open(arguments.nets) if line.strip() and not line.startswith("#")]
    names = [name for name, kind in entries if kind != "removed"]
    segments, pins = routed_nets(arguments.def_path, names)
    cells = placed_cells(arguments.def_path)
    sizes = cell_sizes(arguments.lef)
    used = {cell for name in names if not name.startswith("spare_")
            for cell, _ in pins[name.replace("\\", "")] if cell.startswith("spare_")}
    points = [point for lines in segments.values() for _, start, end in lines for point in (start, end)]
    if not points:
        raise SystemExit("METAL PICTURE FAIL: the nets have no routes")
    left = min(x for x, _ in points) - arguments.margin
    right = max(x for x, _ in points) + arguments.margin
    bottom = min(y for _, y in points) - arguments.margin
    top = max(y for _, y in points) + arguments.margin
    width = int((right - left) * arguments.scale)
    height = int((top - bottom) * arguments.scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x0, y0, x1, y1, colour, outline=True):
        i0, i1 = max(int((x0 - left) * arguments.scale), 0), min(int((x1 - left) * arguments.scale), width)
        j0, j1 = max(int((y0 - bottom) * arguments.scale), 0), min(int((y1 - bottom) * arguments.scale), height)
        if i0 >= i1 or j0 >= j1:
            return
        image[height - j1:height - j0, i0:i1] = colour
        if outline and i1 - i0 > 2 and j1 - j0 > 2:
            image[height - j1 + 1:height - j0 - 1, i0 + 1:i1 - 1] = [min(255, c + 40) for c in colour]

    for name, (master, x, y, orientation) in cells.items():
        if x > right or y > top:
            continue
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if x + size_x < left or y + size_y < bottom:
            continue
        colour = USED if name in used else SPARE if name.startswith("spare_") else FILL if "fill" in master else CELL
        box(x, y, x + size_x, y + size_y, colour)
    half = 0.6
    for layer in LAYERS:
        for lines in segments.values():
            for line_layer, (x0, y0), (x1, y1) in lines:
                if line_layer == layer:
                    box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, LAYERS[layer],
                        outline=False)
    write_png(arguments.output, image)
    length = {}
    for lines in segments.values():
        for layer, (x0, y0), (x1, y1) in lines:
            length[layer] = length.get(layer, 0.0) + abs(x1 - x0) + abs(y1 - y0)
    print(f"METAL PICTURE {len(segments)} nets, {len(used)} spare cells used, window {right - left:.0f} by "
          f"{top - bottom:.0f} um; wire " + ", ".join(f"{layer} {length[layer]:.0f} um" for layer in sorted(length)))


if __name__ == "__main__":
    main()
