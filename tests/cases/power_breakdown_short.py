import argparse
import csv

# The pad rows are dropped from a copy of the power table, so that the pad class falls to
# zero while every other class keeps its figure.
parser = argparse.ArgumentParser(description="Copy of a sign-off power table without its pads.")
parser.add_argument("input")
parser.add_argument("output")
options = parser.parse_args()

removed = 0
removed_mw = 0.0
with open(options.input, newline="") as source, open(options.output, "w", newline="") as target:
    rows = csv.reader(source, delimiter="\t")
    table = csv.writer(target, delimiter="\t", lineterminator="\n")
    header = next(rows)
    table.writerow(header)
    for row in rows:
        if row[header.index("cell")].startswith("sg13g2_IOPad"):
            removed += 1
            removed_mw += float(row[header.index("total_w")]) * 1e3
            continue
        table.writerow(row)
if not removed:
    raise SystemExit("DAMAGE FAIL: no pad row in the power table")
print(f"DAMAGE removed {removed} pad rows ({removed_mw:.3f} mW)")
