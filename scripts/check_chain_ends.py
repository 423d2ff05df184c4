import argparse
import fnmatch
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("config")
args = parser.parse_args()

# CHAIN ENDS
first = {}
last = {}
with open(args.chains) as chains:
    for line in chains:
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit() and fields[3] == "flop":
            chain = int(fields[0])
            first.setdefault(chain, fields[4])
            last[chain] = fields[4]
if not first:
    sys.exit(f"CHAIN ENDS FAIL: no flop in {args.chains}")
ends = [first[chain] for chain in sorted(first)] + [last[chain] for chain in sorted(last)]

# LISTED NAMES
# The entry that lists the chain ends is the one whose reason names them.
with open(args.config, "rb") as config:
    offsets = tomllib.load(config).get("timing", {}).get("offset", [])
entries = [entry for entry in offsets if "scan chain" in entry.get("reason", "")]
if len(entries) != 1:
    sys.exit(f"CHAIN ENDS FAIL: {len(entries)} offset entries for the scan chain ends in {args.config}")
patterns = entries[0]["name"]

# Brackets in register names are literal, so they are escaped for the match.
def matches(pattern, name):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))

failures = 0
for name in ends:
    hits = [pattern for pattern in patterns if matches(pattern, name)]
    if len(hits) != 1:
        print(f"CHAIN ENDS {name}: matched by {len(hits)} listed names")
        failures += 1
for pattern in patterns:
    hits = [name for name in ends if matches(pattern, name)]
    if len(hits) != 1:
        print(f"CHAIN ENDS {pattern}: matches {len(hits)} chain ends")
        failures += 1
if failures:
    sys.exit(f"CHAIN ENDS FAIL: {failures} differences between {args.chains} and {args.config}")
print(f"CHAIN ENDS PASS: {len(ends)} chain ends, each listed once")
