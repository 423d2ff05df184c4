#!/usr/bin/env python3
"""Spare cell clusters over the whole die: control clusters in red, datapath clusters in orange."""
import argparse
import re

import numpy

from eco_picture import cell_sizes, placed_cells
from ir_map import die_area, write_png

CELL = (200, 200, 200)
CONTROL_REGISTER = (120, 170, 120)
MACRO = (90, 110, 160)
PAD = (60, 60, 60)
KIND_COLOUR = {"control": (220, 30, 30), "datapath": (240, 140, 0)}
CONTROL_UNITS = ("u_core.u_reg_bank.", "u_core.u_spi_port.", "u_core.u_datapath.u_zone_scheduler.", "u_core.u_framer.")
FRAMER_WORDS = ("read_data", "ram_write_data", "out_data", "word_next")


def control_register(name, master):
    plain = name.replace("\\", "")
    if not master.startswith("sg13g2_sdfrb") or not plain.startswith(CONTROL_UNITS):
        return False
    return not (plain.startswith("u_core.u_framer.") and any("." + word in plain for word in FRAMER_WORDS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("clusters")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per um")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    cells = placed_cells(arguments.def_path)
    kinds = {}
    for line in open(arguments.clusters):
        words = line.split()
        if words and not words[0].startswith("#"):
            kinds[words[0]] = words[1]
    x0, y0, x1, y1 = die_area(arguments.def_path)
    width = int((x1 - x0) * arguments.scale)
    height = int((y1 - y0) * arguments.scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(x, y, w, h, colour, grow=0):
        left = max(int((x - x0) * arguments.scale) - grow, 0)
        right = min(int((x + w - x0) * arguments.scale) + 1 + grow, width)
        bottom = max(int((y - y0) * arguments.scale) - grow, 0)
        top = min(int((y + h - y0) * arguments.scale) + 1 + grow, height)
        if left < right and bottom < top:
            image[height - top:height - bottom, left:right] = colour

    def size(master, orientation):
        w, h = sizes.get(master, (0.0, 0.0))
        return (h, w) if orientation in ("E", "W", "FE", "FW") else (w, h)

    spares = {}
    for name, (master, x, y, orientation) in cells.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            spares.setdefault(match.group(1), []).append((master, x, y, orientation))
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        w, h = size(master, orientation)
        if master.startswith("RM_IHPSG13"):
            box(x, y, w, h, MACRO)
        elif master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            box(x, y, w, h, PAD)
        elif control_register(name, master):
            box(x, y, w, h, CONTROL_REGISTER)
        else:
            box(x, y, w, h, CELL)
    if not spares:
        raise SystemExit("SPARE PICTURE FAIL: no spare cells in the DEF")
    missing = sorted(set(kinds) ^ set(spares))
    if missing:
        raise SystemExit(f"SPARE PICTURE FAIL: clusters {missing} are in only one of the DEF and the table")
    for number, members in spares.items():
        colour = KIND_COLOUR[kinds[number]]
        for master, x, y, orientation in members:
            w, h = size(master, orientation)
            box(x, y, w, h, colour, grow=2)
    write_png(arguments.output, image)
    count = sum(len(members) for members in spares.values())
    print(f"SPARE PICTURE {len(spares)} clusters, {count} cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
