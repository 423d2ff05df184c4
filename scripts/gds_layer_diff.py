#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import os
import sys
import time
from collections import Counter
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")


# LAYER NAMES

def layer_names(path):
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].strip().split("/")
        names.setdefault((int(layer), int(datatype)), name.strip())
    return names


def allowed_patterns(items, files):
    patterns = list(items)
    for path in files:
        with open(path) as lines:
            for line in lines:
                patterns += line.split("#")[0].split()
    return patterns


def is_allowed(pair, name, patterns):
    number = f"{pair[0]}/{pair[1]}"
    for pattern in patterns:
        if "/" in pattern:
            if fnmatch.fnmatchcase(number, pattern):
                return True
        elif "." in pattern:
            if fnmatch.fnmatchcase(name, pattern):
                return True
        elif fnmatch.fnmatchcase(name.split(".")[0], pattern) or pattern == str(pair[0]):
            return True
    return False


# READING

class Side:
    def __init__(self, path, top_name):
        self.path = path
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise RuntimeError(f"{path} is missing or empty")
        self.layout = db.Layout()
        self.layout.read(path)
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name is None:
            if len(tops) != 1:
                raise RuntimeError(f"{path} has {len(tops)} top cells ({' '.join(tops[:5])}), give --top")
            top_name = tops[0]
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise RuntimeError(f"{path} has no cell {top_name}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def text_layers(self):
        found = set()
        for index in [self.top.cell_index()] + list(self.top.called_cells()):
            cell = self.layout.cell(index)
            for pair, layer in self.layers.items():
                if pair not in found and any(True for _ in cell.shapes(layer).each(db.Shapes.STexts)):
                    found.add(pair)
        return found

    def layer(self, pair):
        if pair not in self.layers:
            self.layers[pair] = self.layout.layer(*pair)
        return self.layers[pair]


# HIERARCHICAL SCREEN
# A layer is equal when every cell under the top holds the same shapes on it in both files and
# places its children alike. Any layer that fails this is left to the XOR, which decides.

def shape_key(shape):
    if shape.is_box():
        return "b" + str(shape.box)
    if shape.is_path():
        return "p" + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "g" + str(shape.polygon)
    if shape.is_text():
        text = shape.text
        return f"t{text.string!r} {text.trans} {text.size}"
    if shape.is_edge():
        return "e" + str(shape.edge)
    if shape.is_point():
        return "o" + str(shape.point)
    return "?" + str(shape)


def shape_digest(shapes):
    keys = sorted(shape_key(shape) for shape in shapes.each())
    return len(keys), hashlib.sha256("\n".join(keys).encode()).hexdigest()


def placement_key(instance):
    array = instance.cell_inst
    key = str(array.cplx_trans)
    if array.is_regular_array():
        key += f" a={array.a} b={array.b} na={array.na} nb={array.nb}"
    return key


def cell_contents(side):
    """Shape digests by layer, placements by child and layers below each cell, by cell name."""
    layout = side.layout
    reached = {side.top.cell_index()} | set(side.top.called_cells())
    below = {}
    contents = {}
    for index in layout.each_cell_bottom_up():
        if index not in reached:
            continue
        cell = layout.cell(index)
        own = {}
        for pair, layer in side.layers.items():
            shapes = cell.shapes(layer)
            if not shapes.is_empty():
                own[pair] = shapes
        layers = set(own)
        placements = {}
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            placements.setdefault(child.name, []).append(placement_key(instance))
            layers |= below[child.cell_index()]
        below[index] = layers
        name = "" if index == side.top.cell_index() else cell.name
        contents[name] = (own, placements, layers, cell.name)
    return contents


def screen(side_a, side_b):
    """Layers whose flat geometry may differ, with a note of where."""
    contents_a = cell_contents(side_a)
    contents_b = cell_contents(side_b)
    below_a = {name: entry[2] for name, entry in contents_a.items()}
    below_b = {name: entry[2] for name, entry in contents_b.items()}
    suspects = {}

    def mark(pairs, note):
        for pair in pairs:
            notes = suspects.setdefault(pair, [])
            if len(notes) < 3:
                notes.append(note)

    for name in sorted(set(contents_a) & set(contents_b)):
        own_a, placements_a, _, cell_name = contents_a[name]
        own_b, placements_b, _, _ = contents_b[name]

        for pair in sorted(set(own_a) | set(own_b)):
            digest_a = shape_digest(own_a[pair]) if pair in own_a else (0, "")
            digest_b = shape_digest(own_b[pair]) if pair in own_b else (0, "")
            if digest_a != digest_b:
                mark([pair], f"{cell_name}: own shapes differ ({digest_a[0]} in a, {digest_b[0]} in b)")

        for child in sorted(set(placements_a) | set(placements_b)):
            keys_a = sorted(placements_a.get(child, []))
            keys_b = sorted(placements_b.get(child, []))
            if keys_a == keys_b:
                continue
            only_a = Counter(keys_a) - Counter(keys_b)
            only_b = Counter(keys_b) - Counter(keys_a)
            layers = below_a.get(child, set()) | below_b.get(child, set())
            mark(layers, f"{cell_name}: placements of {child} differ "
                         f"({sum(only_a.values())} only in a, {sum(only_b.values())} only in b)")

    # Cells found only on one side are reached through a placement that differs above them
    return suspects


# XOR

class Tally(db.TileOutputReceiver):
    """XOR area, bounding box and polygon count of one layer over all tiles.

    Pieces are kept and merged at the end while they are few, so that a polygon cut by a tile
    edge counts once; past KEEP pieces the count is a sum over tiles and marked with '~'.
    """
    KEEP = 100000

    def __init__(self):
        self.area = 0
        self.pieces = 0
        self.bbox = db.Box()
        self.kept = db.Region()

    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & db.Region(tile)
        if region.is_empty():
            return
        self.area += region.area()
        self.pieces += region.count()
        self.bbox += region.bbox()
        if self.pieces <= self.KEEP:
            self.kept += region
        else:
            self.kept = None

    def polygons(self):
        if self.kept is None:
            return f"~{self.pieces}"
        return str(self.kept.merged().count())


def xor_layers(side_a, side_b, pairs, threads, tile):
    if not pairs:
        return {}
    processor = db.TilingProcessor()
    processor.dbu = side_a.layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    tallies = {}
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", side_a.layout, side_a.top.cell_index(), side_a.layer(pair))
        processor.input(f"b{number}", side_b.layout, side_b.top.cell_index(), side_b.layer(pair))
        tallies[pair] = Tally()
        processor.output(f"o{number}", tallies[pair])
        processor.queue(f"_output(o{number}, a{number} ^ b{number});")
    processor.execute("GDS layer XOR")
    return tallies


def flat_texts(side, pairs):
    """Texts of the given layers, flattened, as sorted lists by layer."""
    layers = {side.layer(pair): pair for pair in pairs}
    texts = {pair: [] for pair in pairs}
    if not layers:
        return texts
    iterator = db.RecursiveShapeIterator(side.layout, side.top, list(layers))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[layers[iterator.layer()]].append(f"{text.string!r} {text.trans}")
        iterator.next()
    return {pair: sorted(found) for pair, found in texts.items()}


def text_changes(texts_a, texts_b):
    """Texts found on one side only, counted on both sides."""
    changes = 0
    a, b = 0, 0
    while a < len(texts_a) and b < len(texts_b):
        if texts_a[a] == texts_b[b]:
            a += 1
            b += 1
        elif texts_a[a] < texts_b[b]:
            a += 1
            changes += 1
        else:
            b += 1
            changes += 1
    return changes + len(texts_a) - a + len(texts_b) - b


# MAIN

def compare(options, say):
    start = time.time()
    names = layer_names(options.layer_names)
    patterns = allowed_patterns(options.allow, options.allow_file)
    known = set(names.values())
    unknown = [pattern for pattern in patterns
               if "/" not in pattern and not pattern.isdigit()
               and not any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split(".")[0], pattern)
                           for name in known)]
    if unknown:
        say(f"GDSDIFF FAIL: allowed layers not in {options.layer_names}: {' '.join(unknown)}")
        return 1

    # READ
    side_a = Side(options.gds_a, options.top)
    side_b = Side(options.gds_b, options.top)
    say(f"GDSDIFF a {options.gds_a} (top {side_a.top.name})")
    say(f"GDSDIFF b {options.gds_b} (top {side_b.top.name})")
    if abs(side_a.layout.dbu - side_b.layout.dbu) > 1e-12:
        say(f"GDSDIFF FAIL: database units differ ({side_a.layout.dbu} and {side_b.layout.dbu} um)")
        return 1
    say(f"GDSDIFF read in {time.time() - start:.1f} s")

    # SCREEN AND XOR
    pairs = sorted(set(side_a.layers) | set(side_b.layers))
    if options.flat:
        suspects = {pair: [] for pair in pairs}
    else:
        suspects = screen(side_a, side_b)
        say(f"GDSDIFF screen: {len(suspects)} of {len(pairs)} layers to XOR, {time.time() - start:.1f} s")
    tallies = xor_layers(side_a, side_b, sorted(suspects), options.threads, options.tile)
    labelled = sorted((side_a.text_layers() | side_b.text_layers()) & set(suspects))
    texts_a = flat_texts(side_a, labelled)
    texts_b = flat_texts(side_b, labelled)
    say(f"GDSDIFF XOR done, {time.time() - start:.1f} s")

    # LAYER TABLE
    dbu = side_a.layout.dbu
    differing = []
    blocked = []
    say(f"{'layer':24} {'gds':>7} {'result':8} {'xor um2':>14} {'polygons':>9} {'texts':>6}  where")
    for pair in sorted(suspects):
        name = names.get(pair, f"{pair[0]}/{pair[1]}")
        tally = tallies[pair]
        texts = text_changes(texts_a[pair], texts_b[pair]) if pair in texts_a else 0
        if tally.area == 0 and tally.pieces == 0 and texts == 0:
            if options.flat:
                continue
            result = "same"
            where = "flat geometry same, hierarchy differs"
        else:
            result = "allowed" if is_allowed(pair, name, patterns) else "DIFFERS"
            differing.append(name)
            if result == "DIFFERS":
                blocked.append(name)
            box = tally.bbox
            where = "" if box.empty() else \
                f"({box.left * dbu:.2f},{box.bottom * dbu:.2f};{box.right * dbu:.2f},{box.top * dbu:.2f}) "
            where += "; ".join(suspects[pair])
        area = tally.area * dbu * dbu
        say(f"{name:24} {pair[0]:>3}/{pair[1]:<3} {result:8} {area:14.3f} {tally.polygons():>9} {texts:6d}  {where}")

    # RESULT
    summary = f"{len(pairs)} layers compared, {len(differing)} differ, {time.time() - start:.1f} s"
    if blocked:
        say(f"GDSDIFF FAIL: {summary}, outside the allowed list: {' '.join(blocked)}")
        return 1
    say(f"GDSDIFF PASS: {summary}" + (f", all allowed: {' '.join(differing)}" if differing else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may differ: Metal2 (every datatype), Metal2.filler, 10/22")
    parser.add_argument("--allow-file", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="XOR tile edge in um")
    parser.add_argument("--flat", action="store_true", help="XOR every layer, without the hierarchical screen")
    parser.add_argument("--layer-names", default=KIT_LAYERS)
    parser.add_argument("--report")
    options = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    # Any error, a GDS that does not read among them, ends as a failed check
    try:
        status = compare(options, say)
    except Exception as error:
        say(f"GDSDIFF FAIL: {type(error).__name__}: {error}")
        status = 1
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
