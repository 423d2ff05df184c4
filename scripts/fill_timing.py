#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db

# FILL LAYERS
# Metal1 to Metal5 carry the project's own fill and the two top metals the kit's, all on
# datatype 22.
LAYERS = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
          "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")


def layer_map(path):
    if path is None:
        return LAYERS
    layers = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            name, number = fields
            layer, datatype = number.split("/")
            layers[name] = (int(layer), int(datatype))
    return layers


def shapes(options):
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    if abs(layout.dbu - 1.0 / options.def_units) > 1e-12:
        print(f"FILL_TIMING FAIL: GDS unit {layout.dbu} um is not the DEF's 1/{options.def_units} um")
        return 1

    # The boxes are written in DEF units, one line each, flattened through every cell
    empty = []
    with open(options.output, "w") as output:
        for name, (layer, datatype) in layer_map(options.layers).items():
            index = layout.find_layer(layer, datatype)
            count = 0
            if index is not None:
                shape = top.begin_shapes_rec(index)
                while not shape.at_end():
                    box = shape.shape().bbox().transformed(shape.trans())
                    output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
                    shape.next()
            print(f"FILL_TIMING shapes {name} {layer}/{datatype}: {count}")
            if count == 0:
                empty.append(name)
    if empty:
        print(f"FILL_TIMING FAIL: no fill shapes on {' '.join(empty)} in {options.gds}")
        return 1
    return 0


# SPEF TOTALS
def net_capacitance(path):
    """Total capacitance of each net in fF, by name without escapes."""
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS"):
                in_map = False
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, value = line.split()
                totals[names.get(key, key.replace("\\", ""))] = float(value) * unit
    return totals


def slack_table(folder):
    slacks = {}
    for path in sorted(glob.glob(os.path.join(folder, "slack_*.txt"))):
        with open(path) as lines:
            for line in lines:
                mode, corner, check, parasitics, value = line.split()
                slacks[(mode, corner, check, parasitics)] = float(value)
    return slacks


def summary(options):
    folder = options.folder
    lines = []
    failed = []

    # SLACK
    slacks = slack_table(folder)
    lines.append("worst slack in ns, without and with fill")
    lines.append(f"{'mode':8} {'corner':6} {'check':6} {'without':>8} {'with':>8} {'delta':>8}")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                before = slacks.get((mode, corner, check, "plain"))
                after = slacks.get((mode, corner, check, "fill"))
                if before is None or after is None:
                    failed.append(f"no {check} slack for {mode} at {corner}")
                    continue
                lines.append(f"{mode:8} {corner:6} {check:6} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
                if after < 0:
                    failed.append(f"negative {check} slack with fill in {mode} at {corner}")

    # CAPACITANCE OF EVERY NET
    plain = net_capacitance(os.path.join(folder, "plain.spef"))
    filled = net_capacitance(os.path.join(folder, "fill.spef"))
    if not plain or set(plain) != set(filled):
        failed.append(f"the two extractions hold different nets ({len(plain)} and {len(filled)})")
        filled = {net: filled.get(net, value) for net, value in plain.items()}
    added = {net: filled[net] - plain[net] for net in plain}
    total_plain = sum(plain.values())
    total_added = sum(added.values())
    if total_added <= 0:
        failed.append("the fill added no capacitance")
    lines.append("")
    lines.append(f"added capacitance, nominal extraction: all {len(plain)} nets {total_plain / 1e3:.1f} pF "
                 f"without fill, {total_added / 1e3:+.1f} pF ({100 * total_added / max(total_plain, 1e-9):+.1f}%)")
    lines.append(f"{'added fF':>9} {'without':>9} {'with':>9}  net")
    for net in sorted(added, key=added.get, reverse=True)[:options.top]:
        lines.append(f"{added[net]:+9.2f} {plain[net]:9.2f} {filled[net]:9.2f}  {net}")

    # NETS OF THE WORST PATHS
    groups = {}
    for path in sorted(glob.glob(os.path.join(folder, "path_nets_*_plain.txt"))):
        with open(path) as nets:
            for line in nets:
                group, net = line.split(maxsplit=1)
                groups.setdefault(group, set()).add(net.strip().replace("\\", ""))
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                group = f"{mode}_{corner}_{check}"
                if group not in groups:
                    failed.append(f"no path nets for {group}")
                    continue
                known = [net for net in groups[group] if net in added]
                before = sum(plain[net] for net in known)
                extra = sum(added[net] for net in known)
                lines.append("")
                lines.append(f"nets of the worst {check} paths, {mode} at {corner}: {len(known)} nets, "
                             f"{before:.1f} fF without fill, {extra:+.1f} fF ({100 * extra / max(before, 1e-9):+.1f}%)")
                for net in sorted(known, key=added.get, reverse=True)[:options.few]:
                    lines.append(f"{added[net]:+9.2f} {plain[net]:9.2f} {filled[net]:9.2f}  {net}")
                if len(known) < len(groups[group]):
                    lines.append(f"  {len(groups[group]) - len(known)} nets without parasitics")

    lines.extend(f"FILL_TIMING FAIL: {reason}" for reason in failed)
    if not failed:
        lines.append("FILL_TIMING PASS: every slack with fill is positive")
    with open(os.path.join(folder, "summary.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Fill shapes for extraction, and the capacitance it adds.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("shapes", help="fill boxes of a GDS in DEF units")
    step.add_argument("gds")
    step.add_argument("output")
    step.add_argument("--layers", help="file of lines 'LEF_LAYER GDS_LAYER/DATATYPE'")
    step.add_argument("--def-units", type=int, default=1000)
    step = steps.add_parser("summary", help="slack and added capacitance, from the folder of a run")
    step.add_argument("folder")
    step.add_argument("--top", type=int, default=10)
    step.add_argument("--few", type=int, default=5)
    options = parser.parse_args()
    return shapes(options) if options.step == "shapes" else summary(options)


if __name__ == "__main__":
    sys.exit(main())
