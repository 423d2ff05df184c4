#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
import time

CLASSES = ("clock", "sequential", "combinational", "macro", "pad")
UNITS = {
    "in_capture": 0, "in_fifo": 0, "spi_port": 0, "reg_bank": 0, "zone_scheduler": 0,
    "nco_mixer": 1, "coef_fetch": 1,
    "mac_array": 2,
    "output_stage": 3, "framer": 3,
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
INPUT_PINS = {"A", "B", "C", "D", "A0", "A1", "A2", "B1", "B2", "C1", "S", "A_N", "B_N",
              "CLK", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE", "c2p", "pad"}
REGISTERS = ("flop", "latch", "macro")
CLOCK_TREE = "clock tree (top level)"
TRUNK = "trunk ahead of the group muxes"
PADS = "pads"
OTHERS = "others"

# A class fails beyond 1 % of its figure or 0.05 mW, whichever is smaller. The floor keeps
# rounding in the sum from failing a class whose figure is zero.
RELATIVE_LIMIT = 0.01
ABSOLUTE_LIMIT_MW = 0.05
ROUNDING_MW = 1e-9


def kind(cell):
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_dl[lh]", cell):
        return "latch"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "gate"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffer"
    if cell.startswith("sg13g2_mux"):
        return "mux"
    return "logic"


def is_clock_pin(cell_kind, pin):
    if cell_kind in ("flop", "gate"):
        return pin == "CLK"
    if cell_kind == "latch":
        return pin in ("GATE", "GATE_N")
    if cell_kind == "macro":
        return pin.endswith("CLK")
    return False


def is_output(cell, pin):
    if cell.startswith("RM_IHPSG13_"):
        return pin.endswith("DOUT")
    if pin in OUTPUT_PINS:
        return True
    if pin in INPUT_PINS:
        return False
    fail(f"pin {pin} of {cell} has no known direction")


def fail(message):
    sys.exit(f"POWER BREAKDOWN FAIL: {message}")


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            fail(f"{path} is not one flat module")
        self.cells = {}
        self.pins = {}
        self.output_pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_pads = {}
        for statement in text.split(");", 1)[1].split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "endmodule"):
                continue
            if statement.startswith("assign"):
                fail(f"{path} has assign statements, which are not read")
            cell, rest = statement.split(None, 1)
            if rest.startswith("\\"):
                name, rest = rest[1:].split(None, 1)
            else:
                name, rest = rest.split("(", 1)
                name = name.strip()
                rest = "(" + rest
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", rest):
                bits = nets.strip().strip("{}").split(",")
                connections[pin] = [bit.strip().lstrip("\\") for bit in bits if bit.strip()]
            self.cells[name] = cell
            self.pins[name] = connections
            self.output_pins[name] = {pin for pin in connections if is_output(cell, pin)}
            for pin, nets in connections.items():
                for net in nets:
                    if pin in self.output_pins[name]:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
            if kind(cell) == "pad" and "pad" in connections:
                self.port_pads[connections["pad"][0]] = name

    def outputs(self, name):
        return [net for pin, nets in self.pins[name].items() if pin in self.output_pins[name] for net in nets]

    def inputs(self, name):
        return [net for pin, nets in self.pins[name].items() if pin not in self.output_pins[name] for net in nets]

    def kind(self, name):
        return kind(self.cells[name])

    def reach(self, nets, follow):
        # Every load pin on the nets, and on the outputs of each load that follow() accepts.
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads[net]:
                yield load, pin
                if follow(load, pin):
                    stack.extend(self.outputs(load))


# INPUTS
def read_figures(path):
    with open(path) as source:
        report = json.load(source)
    try:
        figures = report["checks"]["power"]["figures"]
        values = {name: figures[f"{name}_power_mw"]["value"] for name in CLASSES}
        values["total"] = figures["power_mw"]["value"]
        status = report["checks"]["power"]["status"]
    except (KeyError, TypeError) as missing:
        fail(f"no power figure {missing} in {path}")
    return values, status


def read_instances(path):
    power = {}
    cells = {}
    with open(path, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
            cells[row["instance"]] = row["cell"]
    if not power:
        fail(f"no instance in {path}")
    return power, cells


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_chains(path):
    groups = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                groups[fields[4]] = int(fields[2])
    if not groups:
        fail(f"no chain flop in {path}")
    return groups


def unit_of(name):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_") and part[2:] in UNITS:
            return ".".join(parts[: index + 1])
    return None


def group_of_unit(unit):
    return UNITS[unit.rsplit(".", 1)[-1][2:]]


# CLOCK NETWORK
def clock_ports(netlist):
    # A port is a clock if its pad reaches a register's clock pin through logic. Mux selects
    # and gate enables are passed over, or test_mode and scan_en would count as clocks.
    def follow(load, pin):
        load_kind = netlist.kind(load)
        if load_kind in REGISTERS or load_kind == "pad":
            return False
        return not (load_kind == "mux" and pin == "S") and not (load_kind == "gate" and pin != "CLK")

    ports = []
    for port, pad in sorted(netlist.port_pads.items()):
        start = netlist.pins[pad].get("p2c", [])
        loads = netlist.reach(start, follow)
        if any(netlist.kind(load) in REGISTERS and is_clock_pin(netlist.kind(load), pin) for load, pin in loads):
            ports.append(port)
    return ports


def clock_cells(netlist, ports):
    # Every cell on a clock net, with the ports whose clocks it carries.
    def follow(load, pin):
        load_kind = netlist.kind(load)
        return load_kind not in REGISTERS and load_kind != "pad" and (load_kind != "gate" or pin == "CLK")

    sources = collections.defaultdict(set)
    for port in ports:
        for load, pin in netlist.reach(netlist.pins[netlist.port_pads[port]]["p2c"], follow):
            if follow(load, pin):
                sources[load].add(port)
    return sources


def clock_groups(netlist, tree, chain_groups):
    def through_tree(stop):
        return lambda load, pin: load in tree and load not in stop

    # ROOT MUXES
    # A clock mux whose output clocks registers is a root. The group muxes carry their group
    # in the name, and a domain mux takes the group of the flops it clocks.
    roots = {}
    for name in tree:
        if netlist.kind(name) != "mux":
            continue
        sinks = [load for load, pin in netlist.reach(netlist.outputs(name), through_tree({name}))
                 if netlist.kind(load) in REGISTERS and is_clock_pin(netlist.kind(load), pin)]
        if not sinks:
            continue
        votes = collections.Counter(chain_groups[sink] for sink in sinks if sink in chain_groups)
        numbered = re.search(r"u_group_mux(\d+)\.", name)
        if numbered:
            roots[name] = int(numbered.group(1))
            if votes and votes.most_common(1)[0][0] != roots[name]:
                print(f"POWER WARNING: {name} clocks mostly group {votes.most_common(1)[0][0]} flops")
        elif votes:
            roots[name] = votes.most_common(1)[0][0]
        else:
            unit = unit_of(name)
            roots[name] = group_of_unit(unit) if unit else OTHERS

    # BEHIND AND AHEAD OF THE ROOTS
    behind = collections.defaultdict(set)
    ahead = collections.defaultdict(set)
    for root, group in roots.items():
        behind[root].add(group)
        for load, pin in netlist.reach(netlist.outputs(root), through_tree(roots)):
            if load in tree and load not in roots:
                behind[load].add(group)
        stack = [net for net in netlist.inputs(root) if net in netlist.driver]
        seen = set()
        while stack:
            net = stack.pop()
            source = netlist.driver[net]
            if net in seen or source not in tree or source in roots:
                continue
            seen.add(net)
            ahead[source].add(group)
            stack.extend(net for net in netlist.inputs(source) if net in netlist.driver)

    # OFF THE MUXES
    # A clock net that passes no clock mux takes the group of the registers it reaches on any pin.
    result = {}
    loose = []
    for name in tree:
        found = behind.get(name) or ahead.get(name)
        if not found:
            loose.append(name)
            reached = netlist.reach(netlist.outputs(name), through_tree(set()))
            votes = collections.Counter(chain_groups[load] for load, _ in reached if load in chain_groups)
            found = {votes.most_common(1)[0][0]} if votes else set()
        if len(found) == 1:
            result[name] = next(iter(found))
        elif found:
            result[name] = TRUNK
    return roots, result, loose


def behind_gate(netlist, gate):
    def follow(load, pin):
        return netlist.kind(load) == "buffer"

    counts = collections.Counter()
    flops = []
    for load, pin in netlist.reach(netlist.pins[gate].get("GCLK", []), follow):
        load_kind = netlist.kind(load)
        if load_kind in REGISTERS and is_clock_pin(load_kind, pin):
            counts[load_kind] += 1
            if load_kind == "flop":
                flops.append(load)
        elif load_kind != "buffer":
            counts["other"] += 1
    return counts, flops


# UNIT ATTRIBUTION
def share_out(netlist, names, label_of):
    # Logic that lost its hierarchical name in synthesis or repair is shared among the units
    # it drives, in proportion to its loads, or else among the units that drive it.
    shares = {}

    def neighbours(name, direction):
        if direction == "forward":
            return [load for net in netlist.outputs(name) for load, _ in netlist.loads[net]]
        return [netlist.driver[net] for net in netlist.inputs(name) if net in netlist.driver]

    for direction in ("forward", "backward"):
        state = {}
        for start in [name for name in names if name not in shares]:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if not expanded:
                    if name in state:
                        continue
                    state[name] = "open"
                    stack.append((name, True))
                    stack += [(other, False) for other in neighbours(name, direction)
                              if other in names and other not in shares and other not in state]
                    continue
                votes = collections.Counter()
                for other in neighbours(name, direction):
                    if other in names:
                        votes.update(shares.get(other, {}))
                    elif label_of(other):
                        votes[label_of(other)] += 1
                total = sum(votes.values())
                if total:
                    shares[name] = {label: count / total for label, count in votes.items()}
                state[name] = "done"
    return shares


# TABLES
def rst_table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        padded = [value.ljust(width) if column == 0 else value.rjust(width)
                  for column, (value, width) in enumerate(zip(row, widths))]
        return ("   " + "  ".join(padded)).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(cells[0]), rule]
                     + [line(row) for row in cells[1:]] + [rule])


def row_order(label):
    return (group_of_unit(label) if label.startswith("u_") else len(UNITS), label)


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return "n/a" if value is None else f"{100 * value:.1f}"


def mean(values):
    return sum(values) / len(values) if values else None


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and stagger group.")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--chains", required=True, help="scan chain list")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--clock-mhz", type=float, default=137.5, help="core clock")
    options = parser.parse_args()
    started = time.monotonic()

    figures, status = read_figures(options.report)
    power, table_cells = read_instances(options.instances)
    activity = read_activity(options.activity)
    netlist = Netlist(options.netlist)
    chain_groups = read_chains(options.chains)
    core_hz = options.clock_mhz * 1e6

    # SAME RUN
    # Fill cells stand only in the power table. Other instances missing on either side count
    # as zero power, and the class check below judges whether that matters.
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        print(f"POWER WARNING: {len(missing)} netlist instances have no power, such as {missing[0]}")
        for name in missing:
            power[name] = 0.0
            table_cells[name] = netlist.cells[name]
    strangers = [name for name, cell in table_cells.items()
                 if name not in netlist.cells and not cell.startswith("sg13g2_fill")]
    if strangers:
        print(f"POWER WARNING: {len(strangers)} instances with power are not in the netlist, such as {strangers[0]}")
    clk_hz = activity.get("clk", (0.0, 0.0))[0] / 2
    if abs(clk_hz - core_hz) > 0.01 * core_hz:
        print(f"POWER WARNING: clk runs at {clk_hz / 1e6:.3f} MHz in the activity, not {options.clock_mhz}")

    # CLASSES
    ports = clock_ports(netlist)
    tree = clock_cells(netlist, ports)
    category = {}
    for name, cell in table_cells.items():
        cell_kind = kind(cell)
        if cell_kind in ("pad", "macro"):
            category[name] = cell_kind
        elif name in tree:
            category[name] = "clock"
        elif cell_kind in ("flop", "latch"):
            category[name] = "sequential"
        else:
            category[name] = "combinational"
    by_class = collections.Counter()
    for name, value in power.items():
        by_class[category[name]] += value

    check_rows = []
    failures = []
    for name in CLASSES + ("total",):
        mine = sum(by_class.values()) if name == "total" else by_class[name]
        difference = mine - figures[name]
        limit = min(ABSOLUTE_LIMIT_MW, RELATIVE_LIMIT * abs(figures[name])) + ROUNDING_MW
        verdict = "pass" if abs(difference) <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(name)
        check_rows.append([name, mw(figures[name]), mw(mine), f"{difference:+.4f}", verdict])

    # UNITS
    # A clock gate belongs to the unit of its name, else to that of most flops behind it.
    gates = sorted(name for name, cell in netlist.cells.items() if cell.startswith("sg13g2_slgcp"))
    gate_units = {}
    for gate in gates:
        votes = collections.Counter(unit_of(flop) or OTHERS for flop in behind_gate(netlist, gate)[1])
        gate_units[gate] = unit_of(gate) or (votes.most_common(1)[0][0] if votes else OTHERS)

    def label_of(name):
        if name not in netlist.cells or netlist.kind(name) == "pad":
            return None
        return unit_of(name) or gate_units.get(name) or OTHERS

    unnamed = {name for name in netlist.cells
               if category[name] == "combinational" and "." not in name and netlist.outputs(name)}
    shares = share_out(netlist, unnamed, label_of)

    def unit_shares(name):
        if category[name] == "pad":
            return {PADS: 1.0}
        if unit_of(name) or name in gate_units:
            return {unit_of(name) or gate_units[name]: 1.0}
        if category[name] == "clock":
            return {CLOCK_TREE: 1.0}
        return shares.get(name, {OTHERS: 1.0})

    by_unit = collections.defaultdict(collections.Counter)
    for name, value in power.items():
        for label, share in unit_shares(name).items():
            by_unit[label][category[name]] += value * share
    shared_mw = sum(power[name] for name in shares)

    # STAGGER GROUPS
    roots, tree_groups, loose = clock_groups(netlist, tree, chain_groups)

    def group_shares(name):
        if category[name] == "pad":
            return {PADS: 1.0}
        if name in tree_groups:
            return {tree_groups[name]: 1.0}
        if name in chain_groups:
            return {chain_groups[name]: 1.0}
        result = collections.Counter()
        for label, share in unit_shares(name).items():
            result[group_of_unit(label) if label.startswith("u_") else OTHERS] += share
        return result

    by_group = collections.defaultdict(collections.Counter)
    for name, value in power.items():
        for label, share in group_shares(name).items():
            by_group[label][category[name]] += value * share

    # FLOP ACTIVITY
    flops_by_unit = collections.defaultdict(list)
    for name in netlist.cells:
        if netlist.kind(name) == "flop":
            flops_by_unit[unit_of(name) or OTHERS].append(name)
    activity_rows = []
    no_activity = 0
    for unit in sorted(flops_by_unit, key=row_order):
        flops = flops_by_unit[unit]
        per_core = []
        per_own = []
        for flop in flops:
            if f"{flop}.Q" not in activity:
                no_activity += 1
                continue
            toggles = activity[f"{flop}.Q"][0]
            per_core.append(toggles / core_hz)
            clock_toggles = activity.get(f"{flop}.CLK", (0.0, 0.0))[0]
            if clock_toggles > 0:
                per_own.append(toggles / (clock_toggles / 2))
        flop_uw = 1000 * sum(power[flop] for flop in flops) / len(flops)
        activity_rows.append([unit, len(flops), f"{mean(per_core):.3f}" if per_core else "n/a",
                              f"{mean(per_own):.3f}" if per_own else "n/a", f"{flop_uw:.2f}"])

    # CLOCK GATES
    def duty(gate):
        enable = activity.get(f"{gate}.GATE")
        gated = activity.get(f"{gate}.GCLK")
        return enable[1] if enable else None, gated[0] / (2 * core_hz) if gated else None

    wrappers = sorted(name for name, cell in netlist.cells.items() if cell.startswith("sg13g2_lgcp"))
    wrapper_rows = []
    for gate in wrappers:
        counts, _ = behind_gate(netlist, gate)
        enable, check = duty(gate)
        wrapper_rows.append([gate, counts["macro"], counts["flop"], counts["other"], percent(enable), percent(check)])

    gate_rows = []
    by_gate_unit = collections.defaultdict(list)
    for gate in gates:
        flops = behind_gate(netlist, gate)[1]
        by_gate_unit[gate_units[gate]].append((len(flops),) + duty(gate))
    all_flops = sum(len(flops) for flops in flops_by_unit.values())
    gated_flops = sum(entry[0] for entries in by_gate_unit.values() for entry in entries)
    for unit in sorted(set(by_gate_unit) | set(flops_by_unit), key=row_order):
        entries = by_gate_unit.get(unit, [])
        gated = sum(entry[0] for entry in entries)
        unit_flops = len(flops_by_unit.get(unit, []))
        duties = [entry[1] for entry in entries if entry[1] is not None]
        checks = [entry[2] for entry in entries if entry[2] is not None]
        gate_rows.append([unit, len(entries), gated, unit_flops, percent(gated / unit_flops if unit_flops else None),
                          percent(mean(duties)), percent(min(duties, default=None)),
                          percent(max(duties, default=None)), percent(mean(checks))])

    # REPORT
    total_mw = sum(power.values())

    def split_row(label, counts):
        row_mw = sum(counts.values())
        return [label] + [mw(counts[name]) for name in CLASSES] + [mw(row_mw), f"{100 * row_mw / total_mw:.1f}"]

    def total_row(rows):
        return split_row("total", sum(rows.values(), collections.Counter()))

    split_header = ["clock", "sequential", "combinational", "macro", "pad", "total", "share (%)"]
    units = sorted((label for label in by_unit if label.startswith("u_")), key=row_order)
    unit_rows = [split_row(label, by_unit[label]) for label in units + [CLOCK_TREE, PADS, OTHERS] if label in by_unit]
    unit_rows.append(total_row(by_unit))
    groups = sorted(label for label in by_group if isinstance(label, int))
    group_rows = [split_row(f"group {label}", by_group[label]) for label in groups]
    group_rows += [split_row(label, by_group[label]) for label in (TRUNK, PADS, OTHERS) if label in by_group]
    group_rows.append(total_row(by_group))
    members = collections.defaultdict(list)
    for unit, group in UNITS.items():
        members[group].append(unit)
    member_list = ", ".join(f"{group} ({', '.join(sorted(members[group]))})" for group in sorted(members))
    loose_uw = 1000 * sum(power[name] for name in loose)
    loose_ports = sorted(set().union(*(tree[name] for name in loose)))
    root_list = ", ".join(f"``{name.removesuffix('.u_cell')}`` ({group})" for name, group in sorted(roots.items()))

    blocks = [
        f"Sign-off gives {figures['total']:.2f} mW for the chip on its workload, with clk at {clk_hz / 1e6:.2f} MHz "
        f"in the activity. Its power check ended with {status}. The power table holds {len(power)} instances, "
        f"{len(netlist.cells)} of them in the netlist and the rest fill cells.",

        f"Clock cells are those on a net traced from the pads of {', '.join(ports)} through any cell but a "
        f"register, macro or pad, and through clock gates from their clock pin only. Pads and macros are taken "
        f"by cell name first, then clock cells, then flops and latches as sequential, and the rest is "
        f"combinational. A class fails when it differs from sign-off by more than "
        f"{100 * RELATIVE_LIMIT:.0f} % or {ABSOLUTE_LIMIT_MW} mW.",

        rst_table("Power by class", ["class", "sign-off (mW)", "instances (mW)", "difference (mW)", "check"],
                  check_rows),

        f"Cells are charged to a unit by their hierarchical name. Logic whose name was lost in synthesis or "
        f"repair ({len(shares)} cells, {shared_mw:.3f} mW) is shared among the units it drives, in proportion to "
        f"its loads, or else among the units that drive it, so shared nets such as the reset and scan enable "
        f"trees are spread over their units. Clock cells outside the units (the tree buffers, the group and "
        f"domain muxes and the shift delay line) form a row of their own.",

        rst_table("Power by unit (mW)", ["unit"] + split_header, unit_rows),

        f"The stagger groups are {member_list}. Flops and lockup latches take their group from the scan chain "
        f"list. A clock cell takes the group of the clock mux that drives it: {root_list}. A domain mux takes "
        f"the group of the flops it clocks. A cell ahead of the muxes takes their group when they all belong "
        f"to one group, as the balance buffers do, and forms the trunk row otherwise."
        + (f" Another {len(loose)} clock cells ({loose_uw:.2f} uW, on {', '.join(loose_ports)}) pass no clock "
           f"mux and take the group of the registers they reach." if loose else ""),

        rst_table("Power by stagger group (mW)", ["group"] + split_header, group_rows),

        f"The load share is the toggle rate of each flop's Q pin over the core clock of {options.clock_mhz:g} MHz, "
        f"averaged over the unit's flops. It counts changes of value, so it is a lower bound on the loads. The "
        f"second share is taken over each flop's own clock, from its clock pin, and differs for the in_clk and "
        f"SPI domains. Power per flop counts the flops alone."
        + (f" {no_activity} flops have no activity on their Q pin and are left out of the shares."
           if no_activity else ""),

        rst_table("Flop activity by unit",
                  ["unit", "flops", "load share per core cycle", "per own clock cycle", "uW per flop"], activity_rows),
    ]
    if gates:
        blocks += [
            f"The netlist contains {len(gates)} ``sg13g2_slgcp`` clock gates. Behind them, through buffers and "
            f"inverters, are {gated_flops} of the {all_flops} flops ({100 * gated_flops / all_flops:.1f} %). A gate "
            f"belongs to the unit of its name, else to that of most of its flops. Its enable duty is the static "
            f"probability of its GATE pin, and the GCLK toggle rate over twice the core clock rate is given as a "
            f"cross-check.",

            rst_table("Clock gating by unit", ["unit", "gates", "gated flops", "flops", "gated (%)", "duty mean (%)",
                                               "duty min (%)", "duty max (%)", "GCLK check (%)"], gate_rows),
        ]
    else:
        blocks.append("The netlist contains no ``sg13g2_slgcp`` clock gate, so no flop is gated and no enable duty "
                      "can be given.")
    if wrappers:
        blocks += [
            f"The SRAM wrappers have {len(wrappers)} ``sg13g2_lgcp`` gates of their own, apart from the above. "
            f"Their loads are counted behind buffers and inverters, and their duty is taken as for the gates above.",

            rst_table("SRAM wrapper clock gates",
                      ["gate", "macro pins", "flops", "other loads", "GATE high (%)", "GCLK check (%)"], wrapper_rows),
        ]
    else:
        blocks.append("The netlist contains no ``sg13g2_lgcp`` gate of the SRAM wrappers.")
    with open(options.out, "w") as output:
        output.write("\n\n".join(blocks) + "\n")

    # SUMMARY
    for row in check_rows:
        print(f"POWER {row[0]:<14} sign-off {row[1]:>8} mW  instances {row[2]:>8} mW  {row[3]:>8}  {row[4]}")
    print(f"POWER clock ports {' '.join(ports)}: {len(tree)} clock cells, {len(roots)} clock muxes")
    print(f"POWER {len(shares)} unnamed logic cells ({shared_mw:.3f} mW) shared among units by their loads")
    print(f"POWER clock gates: {len(gates) or 'no'} slgcp, {len(wrappers)} lgcp in the SRAM wrappers")
    print(f"POWER tables in {options.out}, {time.monotonic() - started:.1f} s")
    if failures:
        fail(f"{', '.join(failures)} beyond the limit of sign-off's figure")
    print("POWER BREAKDOWN PASS: every class within the limit of sign-off's figure")


if __name__ == "__main__":
    main()
