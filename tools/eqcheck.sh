#!/usr/bin/env bash
set -euo pipefail

database=$1
threads=${3:-4}
design=${4:-design.json}
damage=${5:-}
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
)

# WORK FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with every input one level below.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE FROM THE RTL
sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
gatesyn ref --top kleve_chip ${libraries[@]/#/--lib } --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST OF THE LAYOUT
cat > "$work/netlist.tcl" <<EOF
read_db $root/$database
write_verilog $work/in/layout.v
EOF
laypnr -threads "$threads" -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }

# Bond pads, pad ring corners and fillers, and core fill have no function and no
# counterpart in the RTL.
grep -Ev '^ *(bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+|sg13g2_fill_[0-9]+|sg13g2_decap_[0-9]+) ' \
  "$work/in/layout.v" > "$work/in/net.v"
rm "$work/in/layout.v"

# BAD CASE
# A sed script, when given, damages the layout's netlist; it must change it.
if [ -n "$damage" ]; then
  sed -f "$damage" "$work/in/net.v" > "$work/in/net_damaged.v"
  if cmp -s "$work/in/net.v" "$work/in/net_damaged.v"; then
    echo "EQUIV FAIL: $damage changes nothing in the layout's netlist"
    exit 3
  fi
  mv "$work/in/net_damaged.v" "$work/in/net.v"
fi

# SYNTHESIS STAGES AS HINTS
cp -r "$(dirname "$database")/../synth/stages" "$work/in/stages"

# The checker takes the signal pads for boxes, whose outputs are free, so scan_en and
# test_mode held at the pins would not reach the core. Both designs get the pads as plain
# buffers under names of their own, and each stage of the hints carries their models.
for file in "$work/in/ref.v" "$work/in/net.v" "$work"/in/stages/*.v; do
  sed -i -E 's/\bsg13g2_IOPadIn\b/equiv_pad_in/g; s/\bsg13g2_IOPadOut16mA\b/equiv_pad_out/g' "$file"
done
for file in "$work"/in/stages/*.v; do
  cat tools/eqcheck_pads.v >> "$file"
done
cp tools/eqcheck_pads.v "$work/in/pads.v"

# JOBS
# The first job compares functional mode: scan_en and test_mode are held at 0, so the scan-out
# muxes pass the functional data and every output is compared. The second leaves test_mode
# free, which brings in the test clock and reset muxes, and takes out_data off both designs,
# since its low byte carries the chain ends in test mode. The three clocks are listed, and
# with several clocks the pulse rule is off.
library_list=$(printf "'%s', " "${libraries[@]}")
write_job() {
  cat > "$1/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: 'kleve_chip'
verilog_design2_top: 'kleve_chip'
liberty_files: [${library_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'in_clk', 'spi_sclk']
control_rule: off
constants: $2
reset: {rst_n: 0}
reset_cycles: 3
hints: ['in/stages']
threads: $threads
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
}
write_job "$work" "{scan_en: 0, test_mode: 0}"

rm -rf "$work/test_mode"
mkdir -p "$work/test_mode"
cp -r "$work/in" "$work/test_mode/in"
python3 tools/eqcheck_drop_port.py out_data "$work/test_mode/in/net.v" "$work/test_mode/in/ref.v"
write_job "$work/test_mode" "{scan_en: 0}"

# PROOFS
# Only exit 0 is a proof; 2 is no answer and fails as well.
status=0
for job in functional test_mode; do
  cd "$work"
  if [ $job = test_mode ]; then
    cd test_mode
  fi
  set +e
  eqcheck --config job.yaml > eqcheck.out 2>&1
  result=$?
  set -e
  grep -o 'Verdict.*' eqcheck.out | tail -1 | cut -c1-160
  echo "EQUIV $job exit $result"
  if [ $result -ne 0 ]; then
    status=$result
  fi
done
exit $status
