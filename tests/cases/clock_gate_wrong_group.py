import argparse
import re
import sys

# The first scan clock gate by name that clocks a listed flop is moved onto the output of the
# next group's mux, so its flops shift with another group's clock.
parser = argparse.ArgumentParser(description="Copy of a netlist with one scan clock gate on another group's clock.")
parser.add_argument("input")
parser.add_argument("chains")
parser.add_argument("output")
options = parser.parse_args()

group_of = {}
with open(options.chains) as chains:
    for line in chains:
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit() and fields[2].isdigit():
            group_of[fields[4]] = int(fields[2])

with open(options.input) as netlist:
    statements = netlist.read().split(";")
instance = re.compile(r"\s*(\w+)\s+\\?(\S+)\s*\(")
gates = {}
clocks = {}
buffered = {}
mux_outputs = {}
for index, statement in enumerate(statements):
    match = instance.match(statement)
    if not match:
        continue
    cell, name = match.groups()
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*\\?([^()\s]*)\s*\)", statement))
    if cell == "sg13g2_slgcp_1":
        gates[name] = (index, pins.get("CLK"), pins.get("GCLK"))
    elif name in group_of and "CLK" in pins:
        clocks[name] = pins["CLK"]
    elif re.fullmatch(r"sg13g2_(buf|inv)_\d+", cell):
        buffered[pins.get("X", pins.get("Y"))] = pins.get("A")
    group = re.fullmatch(r"u_core\.u_group_mux(\d)\.u_cell", name)
    if group:
        mux_outputs[int(group.group(1))] = pins["X"]

# Flops behind the clock tree of a gate are found through its buffers and inverters.
clocked = {}
for flop, net in clocks.items():
    for _ in range(100):
        clocked.setdefault(net, flop)
        if net not in buffered:
            break
        net = buffered[net]

for gate in sorted(gates):
    index, clock, gated = gates[gate]
    if gated in clocked:
        break
else:
    sys.exit(f"DAMAGE FAIL: no sg13g2_slgcp_1 in {options.input} clocks a flop of {options.chains}")
group = group_of[clocked[gated]]
other = (group + 1) % 4
if other not in mux_outputs:
    sys.exit(f"DAMAGE FAIL: no u_core.u_group_mux{other}.u_cell in {options.input}")

net = mux_outputs[other]
net = f"\\{net} " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else net
statement, count = re.subn(r"\.CLK\s*\([^)]*\)", lambda _: f".CLK({net})", statements[index])
if count != 1:
    sys.exit(f"DAMAGE FAIL: {gate} has {count} CLK connections")
statements[index] = statement
with open(options.output, "w") as netlist:
    netlist.write(";".join(statements))
print(gate)
print(f"DAMAGE {gate}: CLK moved from {clock} (group {group}) to {mux_outputs[other]} (group {other})", file=sys.stderr)
