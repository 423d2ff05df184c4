import argparse
import re
import sys
from collections import Counter, defaultdict

SCAN_GATE = "sg13g2_slgcp_1"
MACRO_GATE = "sg13g2_lgcp_1"
SCAN_ENABLE = ("u_pad_scan_en", "p2c")
GROUP_MUX = re.compile(r"u_core\.u_group_mux([0-9])\.u_cell")
GROUPS = range(4)

# Each domain mux takes the named group's clock on its A1 side in test mode. The clk_half and
# forwarded clock muxes sit in u_framer, so they are found by the end of their name.
DOMAIN_MUXES = {
    "u_in_clk_mux": 0,
    "u_in_clk_fall_mux": 0,
    "u_spi_clk_mux": 0,
    "u_clk_half_mux": 3,
    "u_out_clk_fall_mux": 3,
}

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
MUX = re.compile(r"sg13g2_mux2_\d+")
TIE = re.compile(r"sg13g2_tie(lo|hi)")
LATCH = re.compile(r"sg13g2_dl[hl]\w*")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+")

parser = argparse.ArgumentParser(description="Check the scan clock gates of a flat netlist against the scan chain list.")
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("--allow-none", action="store_true", help="pass a netlist without scan clock gates")
parser.add_argument("--buffers-only", action="store_true", help="fail on any inverter between scan_en and SCE")
args = parser.parse_args()


def fail(message):
    print(f"CLOCK GATES FAIL: {message}")
    sys.exit(1)


# NETLIST
token_pattern = re.compile(
    r"\\(\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|([().,;{}\[\]:=#])"
    r"|(\S)"
)

try:
    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
except OSError as error:
    fail(f"cannot read {args.netlist} ({error.strerror})")
text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)

tokens = []
for match in token_pattern.finditer(text):
    if match.group(6):
        fail(f"unexpected character {match.group(6)!r} in {args.netlist}")
    tokens.append(next(value for value in match.groups() if value is not None))
position = 0


def take(expected=None):
    global position
    if position >= len(tokens):
        fail(f"{args.netlist} ends inside a statement")
    value = tokens[position]
    if expected is not None and value != expected:
        fail(f"expected {expected!r} but found {value!r} near token {position} of {args.netlist}")
    position += 1
    return value


def peek():
    return tokens[position] if position < len(tokens) else ""


def skip_statement():
    while take() != ";":
        pass


# Returns the connected bits as a list of net names, constants kept as written.
def expression():
    global position
    value = take()
    if value == "{":
        bits = []
        while True:
            bits += expression()
            if take() == "}":
                return bits
    if value in (")", ",", "}"):
        position -= 1
        return []
    if CONSTANT.fullmatch(value):
        return [value]
    if peek() == "[":
        take("[")
        high = int(take())
        if peek() == ":":
            take(":")
            low = int(take())
            take("]")
            step = 1 if high >= low else -1
            return [f"{value}[{bit}]" for bit in range(high, low - step, -step)]
        take("]")
        return [f"{value}[{high}]"]
    return [value]


modules = []
endings = 0
ports = set()
instances = {}
aliases = []
while position < len(tokens):
    keyword = take()
    if keyword == "module":
        modules.append(take())
        skip_statement()
    elif keyword == "endmodule":
        endings += 1
    elif keyword in ("input", "output", "inout"):
        while (value := take()) != ";":
            if re.fullmatch(r"[A-Za-z_\\]\S*", value) and value not in ("wire", "reg", "signed"):
                ports.add(value)
    elif keyword in ("wire", "tri", "reg", "supply0", "supply1", "parameter", "localparam", "defparam"):
        skip_statement()
    elif keyword == "assign":
        left = expression()
        take("=")
        right = expression()
        take(";")
        if len(left) != len(right):
            fail(f"assign of {len(right)} bits to {len(left)} in {args.netlist}")
        aliases += zip(left, right)
    else:
        cell = keyword
        if peek() == "#":
            take("#")
            take("(")
            depth = 1
            while depth:
                value = take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = take()
        take("(")
        pins = {}
        while peek() != ")":
            if peek() == ",":
                take(",")
                continue
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
        take(")")
        take(";")
        if name in instances:
            fail(f"instance {name} appears twice in {args.netlist}")
        instances[name] = (cell, pins)
if len(modules) != 1 or endings != 1:
    fail(f"{args.netlist} holds {len(modules)} modules and {endings} endmodule, a flat netlist has one of each")
del tokens, text

# Nets joined by an assign become one, named after the constant where there is one.
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    left, right = root(left), root(right)
    if left != right:
        if CONSTANT.fullmatch(left):
            left, right = right, left
        parent[left] = right


def is_output(cell, pin):
    if cell.startswith("sg13g2_IOPad"):
        return pin == "p2c"
    if cell.startswith("sg13g2_"):
        return pin in OUTPUT_PINS
    if cell.startswith("RM_IHPSG13_"):
        return pin.endswith("_DOUT")
    return False


drivers = defaultdict(list)
loads = defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, bits in pins.items():
        bits[:] = [root(bit) for bit in bits]
        for bit in bits:
            (drivers if is_output(cell, pin) else loads)[bit].append((name, pin))


def net_of(name, pin):
    bits = instances[name][1].get(pin, [])
    return bits[0] if len(bits) == 1 else None


def output_net(name):
    cell, pins = instances[name]
    for pin, bits in pins.items():
        if is_output(cell, pin) and len(bits) == 1:
            return bits[0]
    return None


# A net's single driver, or the reason there is none.
def driver(net):
    if CONSTANT.fullmatch(net):
        return None, f"the constant {net}"
    found = drivers.get(net, [])
    if len(found) == 1:
        return found[0], None
    if found:
        return None, f"net {net} with {len(found)} drivers"
    if net.split("[")[0] in ports:
        return None, f"top-level port {net}"
    return None, f"undriven net {net}"


def is_register_clock(cell, pin):
    if LATCH.fullmatch(cell):
        return pin in ("GATE", "GATE_N")
    return cell.startswith("sg13g2_") and pin == "CLK"


# CHAIN LIST
group_of = {}
try:
    with open(args.chains) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit() and fields[2].isdigit():
                group_of.setdefault(fields[4], int(fields[2]))
except OSError as error:
    fail(f"cannot read {args.chains} ({error.strerror})")
if not group_of:
    fail(f"no scan flop in {args.chains}")

# CLOCK ROOTS
problems = defaultdict(list)
group_muxes = {}
domain_muxes = {}
for name, (cell, pins) in instances.items():
    if match := GROUP_MUX.fullmatch(name):
        group_muxes[name] = int(match.group(1))
    leaf = name.split(".")[-2] if name.endswith(".u_cell") else ""
    if name.startswith("u_core.") and leaf in DOMAIN_MUXES:
        domain_muxes[name] = DOMAIN_MUXES[leaf]
missing = sorted(set(GROUPS) - set(group_muxes.values()))
if missing:
    fail(f"no group mux u_core.u_group_muxN.u_cell for group {', '.join(map(str, missing))}")
missing = sorted(set(DOMAIN_MUXES) - {name.split(".")[-2] for name in domain_muxes})
if missing:
    fail(f"no domain mux {', '.join(missing)} in u_core")
if SCAN_ENABLE[0] not in instances or net_of(*SCAN_ENABLE) is None:
    fail(f"no scan enable pad pin {'/'.join(SCAN_ENABLE)}")


# Follows a clock pin back to the group muxes. Domain muxes are passed on their test-mode side,
# any other mux on both sides, so a mix of groups shows as more than one.
def trace_clock(net):
    groups, reasons, gates_above = set(), [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None:
            reasons.append("clock pin is not connected")
            continue
        if net in seen:
            continue
        seen.add(net)
        source, reason = driver(net)
        if reason:
            reasons.append(f"clock comes from {reason}")
            continue
        name, pin = source
        cell = instances[name][0]
        if name in group_muxes:
            groups.add(group_muxes[name])
        elif name in domain_muxes:
            pending.append(net_of(name, "A1"))
        elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            pending.append(net_of(name, "A"))
        elif MUX.fullmatch(cell):
            pending += [net_of(name, "A0"), net_of(name, "A1")]
        elif cell == SCAN_GATE:
            gates_above.append(name)
            pending.append(net_of(name, "CLK"))
        elif cell == MACRO_GATE:
            reasons.append(f"clock passes {MACRO_GATE} {name}, which is stopped in test mode")
        else:
            reasons.append(f"clock comes from {cell} {name}/{pin}, not from a group mux")
    if len(groups) > 1:
        reasons.append(f"clock comes from {len(groups)} group muxes (groups {', '.join(map(str, sorted(groups)))})")
    if not groups and not reasons:
        reasons.append("clock reaches no group mux")
    return (groups.pop() if len(groups) == 1 else None), reasons, gates_above


# Follows a gated clock forward through buffers and inverters up to registers and further gates.
def trace_fanout(net):
    registers, macros, gates_below, others = [], [], [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)) and pin == "A":
                pending.append(output_net(name))
            elif cell in (SCAN_GATE, MACRO_GATE) and pin == "CLK":
                gates_below.append(name)
            elif is_register_clock(cell, pin):
                registers.append(name)
            elif cell.startswith("RM_IHPSG13_") and pin.endswith("_CLK"):
                macros.append(name)
            else:
                others.append(f"{cell} {name}/{pin}")
    return registers, macros, gates_below, others


for name, group in sorted(domain_muxes.items()):
    found, reasons, _ = trace_clock(net_of(name, "A1"))
    for reason in reasons:
        problems[name].append(f"test-mode side: {reason}")
    if found is not None and found != group:
        problems[name].append(f"test-mode side takes group {found}, the domain belongs to group {group}")

# SCAN ENABLE
# Placement repair rebuffers scan_en with inverter pairs, so an even number of inverters is accepted
# unless --buffers-only is given. An odd number would close the gate while scan_en is 1.
def trace_scan_enable(name):
    net = net_of(name, "SCE")
    if net is None:
        return "SCE is not connected", 0
    inverters = []
    for _ in range(len(instances)):
        source, reason = driver(net)
        if reason:
            return f"SCE comes from {reason}", len(inverters)
        if source == SCAN_ENABLE:
            if args.buffers_only and inverters:
                return f"SCE passes inverters ({len(inverters)}, first {inverters[0]})", len(inverters)
            if len(inverters) % 2:
                return f"SCE is scan_en inverted (inverters: {len(inverters)}, first {inverters[0]})", len(inverters)
            return None, len(inverters)
        cell = instances[source[0]][0]
        if BUFFER.fullmatch(cell):
            net = net_of(source[0], "A")
        elif INVERTER.fullmatch(cell):
            inverters.append(source[0])
            net = net_of(source[0], "A")
        elif TIE.fullmatch(cell):
            return f"SCE is tied by {cell} {source[0]}", len(inverters)
        else:
            return f"SCE comes from {cell} {source[0]}/{source[1]}, not from {'/'.join(SCAN_ENABLE)}", len(inverters)
    return "SCE path forms a loop", len(inverters)


# GATES
scan_gates = sorted(name for name, (cell, _) in instances.items() if cell == SCAN_GATE)
macro_gates = sorted(name for name, (cell, _) in instances.items() if cell == MACRO_GATE)
gate_group = {}
fanout = {}
nested = 0
inverted_pairs = 0
for name in scan_gates + macro_gates:
    group, reasons, gates_above = trace_clock(net_of(name, "CLK"))
    gate_group[name] = group
    fanout[name] = trace_fanout(net_of(name, "GCLK"))
    if instances[name][0] == MACRO_GATE:
        continue
    problems[name] += reasons
    nested += bool(gates_above)
    reason, inverters = trace_scan_enable(name)
    if reason:
        problems[name].append(reason)
    inverted_pairs += bool(inverters)

    registers, macros, gates_below, others = fanout[name]
    for other in others:
        problems[name].append(f"gated clock reaches {other}, which is no clock pin")
    unlisted = [register for register in registers if register not in group_of]
    if unlisted:
        problems[name].append(f"{len(unlisted)} of {len(registers)} registers are in no scan chain (first {unlisted[0]})")
    if group is not None:
        strangers = [register for register in registers if group_of.get(register, group) != group]
        if strangers:
            problems[name].append(
                f"group {group} gate drives {len(strangers)} of {len(registers)} registers from other groups "
                f"(first {strangers[0]} in group {group_of[strangers[0]]})"
            )


# A gate behind another counts the registers behind both.
def registers_behind(name, seen=()):
    registers, _, gates_below, _ = fanout[name]
    found = set(registers)
    for below in gates_below:
        if below not in seen:
            found |= registers_behind(below, seen + (name,))
    return found


behind = {name: registers_behind(name) for name in scan_gates}
for name in scan_gates:
    if not behind[name]:
        problems[name].append("gate drives no register")

# REPORT
macro_groups = Counter(gate_group[name] for name in macro_gates)
macros_driven = sum(len(fanout[name][1]) for name in macro_gates)
print(
    f"CLOCK GATES SRAM: {len(macro_gates)} {MACRO_GATE} gates with {macros_driven} macro clock pins, "
    f"not judged by the SCE rule (groups "
    + ", ".join(f"{group if group is not None else 'none'}: {count}" for group, count in sorted(macro_groups.items(), key=str))
    + ")"
)
for name in sorted(problems):
    for reason in problems[name]:
        print(f"CLOCK GATES {name}: {reason}")
failed = sorted(name for name in problems if problems[name])
if failed:
    shown = ", ".join(failed[:5]) + (f" and {len(failed) - 5} more" if len(failed) > 5 else "")
    count = sum(len(problems[name]) for name in failed)
    fail(f"{count} problem{'s' * (count > 1)} at {len(failed)} instance{'s' * (len(failed) > 1)}: {shown}")
if not scan_gates and not args.allow_none:
    fail(f"no {SCAN_GATE} gate in {args.netlist}")

gates_per_group = Counter(gate_group[name] for name in scan_gates)
registers_per_group = defaultdict(set)
for name in scan_gates:
    registers_per_group[gate_group[name]] |= behind[name]
total = len(set().union(*behind.values()))
print(
    f"CLOCK GATES PASS: {len(scan_gates)} gates, {total} flops behind them, in groups "
    + ", ".join(f"{group}: {gates_per_group[group]} gates/{len(registers_per_group[group])} flops" for group in GROUPS)
    + f", {nested} behind another gate, {inverted_pairs} with SCE through inverter pairs"
)
