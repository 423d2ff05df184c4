#!/usr/bin/env python3
"""Worst slack at the data pins of the flops that revision 3 changed, from sign-off's timing tables."""
import argparse
import re

GROUPS = {"REJECT_ZONE": re.compile(r"reject_(entry|cause)\[\d+\]\$\S*/D$"),
          "response_data[0]": re.compile(r"response_data\[0\]\$\S*/D$")}

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="sta.tsv of each corner, under the check's timing folder")
arguments = parser.parse_args()

for path in arguments.tables:
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        for group, pattern in GROUPS.items():
            if pattern.search(fields[5]):
                key = (group, fields[2])
                if key not in worst or float(fields[4]) < worst[key][0]:
                    worst[key] = (float(fields[4]), fields[5], fields[6])
    if len(worst) != 2 * len(GROUPS):
        raise SystemExit(f"CHANGED SLACK FAIL: {path} lacks setup or hold at a changed flop")
    corner = path.split("/")[-2]
    for (group, check), (slack, end, start) in sorted(worst.items()):
        print(f"{corner} {group} {check} {slack:.3f} ns at {end} from {start}")
