#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

EDGE_LABELS = {"north": "N", "east": "E", "south": "S", "west": "W"}

SUPPLY_NETS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# Test-mode use of the control pins; the scan pads come from the flow's settings.
TEST_USE = {
    "clk": "shift and capture clock",
    "rst_n": "low while test_mode changes, high while shifting",
    "test_mode": "1",
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# PAD ORDER OF THE LAYOUT
def read_pad_order(path):
    text = read_text(path)
    order = {}
    for edge, body in re.findall(r"set\s+pad_order\((\w+)\)\s*\{(.*?)\}", text, re.S):
        if edge in order:
            fail(f"{path}: edge {edge} is set twice")
        lines = [line.split("#", 1)[0] for line in body.splitlines()]
        order[edge] = " ".join(lines).split()
    if set(order) != set(EDGE_LABELS):
        fail(f"{path}: edges {sorted(order)} found, {sorted(EDGE_LABELS)} expected")
    return order


# SCAN PADS OF THE FLOW
def read_scan_pads(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("scan_chains", "scan_in_pad", "scan_out_pad", "scan_enable_pad"):
        if name not in settings:
            fail(f"{path}: no {name}")
    chains = int(settings["scan_chains"])
    uses = {settings["scan_enable_pad"]: "1 to shift, 0 to capture"}
    for chain in range(chains):
        uses[settings["scan_in_pad"] % chain] = f"scan-in, chain {chain}"
        uses[settings["scan_out_pad"] % chain] = f"scan-out, chain {chain}"
    return uses


# PORTS AND PAD INSTANCES OF THE RTL
def read_pads(path):
    text = read_text(path)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text, re.M):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

    pads = {}
    for cell, instance, connections in re.findall(
            r"^\s*(?:\(\*[^*]*\*\)\s*)?(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*)\)\s*;", text, re.M):
        if instance in pads:
            fail(f"{path}: pad instance {instance} appears twice")
        pad_pin = re.search(r"\.pad\s*\(\s*([^)\s]+)\s*\)", connections)
        if cell in SUPPLY_NETS:
            pads[instance] = (cell, SUPPLY_NETS[cell], "supply")
            continue
        if not pad_pin:
            fail(f"{path}: signal pad {instance} has no pad pin connection")
        signal = pad_pin.group(1)
        if signal not in ports:
            fail(f"{path}: pad {instance} connects {signal}, which is no port of the chip")
        direction = {"input": "in", "output": "out"}[ports[signal]]
        expected = "in" if cell == "sg13g2_IOPadIn" else "out" if cell.startswith("sg13g2_IOPadOut") else None
        if expected != direction:
            fail(f"{path}: pad {instance} is a {cell} on the {ports[signal]} {signal}")
        pads[instance] = (cell, signal, direction)

    if not pads:
        fail(f"{path}: no pad instance found")
    padded = [signal for _, signal, direction in pads.values() if direction != "supply"]
    for port in ports:
        if padded.count(port) != 1:
            fail(f"{path}: port {port} has {padded.count(port)} pads")
    return pads


def check_order(order, pads, path):
    placed = [instance for edge in order for instance in order[edge]]
    problems = []
    for instance in sorted(pads):
        if placed.count(instance) != 1:
            problems.append(f"{instance} is placed {placed.count(instance)} times")
    for instance in sorted(set(placed) - set(pads)):
        problems.append(f"{instance} is no pad instance of the RTL")
    if problems:
        fail(f"{path}: " + "; ".join(problems))


# TABLE
def table_rows(order, pads, scan_uses):
    rows = []
    for edge in order:
        for position, instance in enumerate(order[edge], start=1):
            cell, signal, direction = pads[instance]
            if direction == "supply":
                use = ""
            elif instance in scan_uses:
                use = scan_uses[instance]
            elif signal in TEST_USE:
                use = TEST_USE[signal]
            else:
                use = "tester input" if direction == "in" else "strobed in capture, not in shift"
            rows.append((f"{EDGE_LABELS[edge]}{position}", signal, direction, use, cell, instance))
    return rows


def render(rows, sources):
    header = ("Pad", "Signal", "Dir", "Test mode", "Cell", "Instance")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    lines = [f".. Generated by scripts/pin_table.py from {', '.join(sources)}; remake with make pin-table.", ""]
    lines += [rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-order", type=pathlib.Path, default=ROOT / "flow" / "pin_order.tcl")
    parser.add_argument("--settings", type=pathlib.Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl" / "kleve_chip.sv")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "doc" / "pin_order.rst")
    arguments = parser.parse_args()

    order = read_pad_order(arguments.pin_order)
    pads = read_pads(arguments.rtl)
    check_order(order, pads, arguments.pin_order)
    scan_uses = read_scan_pads(arguments.settings)
    for instance in scan_uses:
        if instance not in pads:
            fail(f"{arguments.settings}: scan pad {instance} is no pad instance of the RTL")

    sources = [os.path.relpath(path, ROOT) for path in (arguments.pin_order, arguments.settings, arguments.rtl)]
    arguments.out.write_text(render(table_rows(order, pads, scan_uses), sources))
    print(f"pin_table: {len(pads)} pads on {len(order)} edges written to {arguments.out}")


if __name__ == "__main__":
    main()
