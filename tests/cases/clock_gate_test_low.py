import argparse
import re
import sys

# The first scan clock gate by name gets a constant low on SCE, so it stays closed in shift.
parser = argparse.ArgumentParser(description="Copy of a netlist with one scan clock gate's SCE tied low.")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--gate", help="instance to damage, by default the first sg13g2_slgcp_1 by name")
options = parser.parse_args()

with open(options.input) as netlist:
    statements = netlist.read().split(";")
gates = {}
for index, statement in enumerate(statements):
    match = re.match(r"\s*sg13g2_slgcp_1\s+\\?(\S+)\s*\(", statement)
    if match:
        gates[match.group(1)] = index
gate = options.gate or min(gates, default=None)
if gate not in gates:
    sys.exit(f"DAMAGE FAIL: no sg13g2_slgcp_1 {gate or ''} in {options.input}")

statement, count = re.subn(r"\.SCE\s*\([^)]*\)", ".SCE(1'b0)", statements[gates[gate]])
if count != 1:
    sys.exit(f"DAMAGE FAIL: {gate} has {count} SCE connections")
statements[gates[gate]] = statement
with open(options.output, "w") as netlist:
    netlist.write(";".join(statements))
print(gate)
print(f"DAMAGE {gate}: SCE tied to 1'b0", file=sys.stderr)
