import argparse
import fnmatch

import klayout.db as db

# The logic cell placed nearest the die centre moves one site to the right. Fill, decap, tap
# and antenna cells are passed over, since a move of one of them leaves the netlist alike.
SKIPPED = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_tap*", "sg13g2_antennanp*")

parser = argparse.ArgumentParser(description="Copy of a GDS with one standard cell moved in the top cell.")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--dx", type=float, default=0.48, help="move in um")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.input)
top = layout.top_cell()
centre = top.bbox().center().to_v()

chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sg13g2_") or any(fnmatch.fnmatchcase(name, pattern) for pattern in SKIPPED):
        continue
    if instance.is_regular_array():
        continue
    distance = (instance.trans.disp - centre).length()
    if chosen is None or distance < chosen[0]:
        chosen = (distance, instance)
if chosen is None:
    raise SystemExit("DAMAGE FAIL: no standard cell in the top cell")

instance = chosen[1]
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(options.dx, 0.0))
after = instance.dcplx_trans.disp
layout.write(options.output)
print(f"DAMAGE moved {instance.cell.name} from ({before.x:.3f},{before.y:.3f}) to ({after.x:.3f},{after.y:.3f}) um")
