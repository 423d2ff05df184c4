#!/usr/bin/env bash
set -euo pipefail

# The power patch against revision 3: the revision 3 RTL is the golden, and the netlist that
# synthesis made from the patched RTL the candidate, whose clock gates stand for the enables.
design=$1
netlist=$2
threads=${4:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
)

# WORK FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# GOLDEN FROM THE REVISION 3 RTL
sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
gatesyn ref --top kleve_chip ${libraries[@]/#/--lib } --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
cp "$netlist" "$work/in/net.v"

# Pads as plain buffers in both designs, as in the layout check
for file in "$work/in/ref.v" "$work/in/net.v"; do
  sed -i -E 's/\bsg13g2_IOPadIn\b/equiv_pad_in/g; s/\bsg13g2_IOPadOut16mA\b/equiv_pad_out/g' "$file"
done
cp tools/eqcheck_pads.v "$work/in/pads.v"

# JOBS
# Functional mode holds scan_en and test_mode at 0, and capture holds test_mode at 1 and scan_en
# at 0: every clock gate's test input is low, so each gate stands for the enable of its registers.
# The register bank's and the framer's gates are open while their reset is asserted, so a clock
# edge at the instant a reset ends would load them: the check takes it that such an edge does not
# count (race: hold), which the recovery and removal timing of the synchronized resets ensures.
library_list=$(printf "'%s', " "${libraries[@]}")
write_job() {
  cat > "$1/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']
verilog_design1_top: 'kleve_chip'
verilog_design2_top: 'kleve_chip'
liberty_files: [${library_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
race: hold
clock: ['clk', 'in_clk', 'spi_sclk']
control_rule: off
constants: $2
reset: {rst_n: 0}
reset_cycles: 3
threads: $threads
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
}
write_job "$work" "{scan_en: 0, test_mode: 0}"
rm -rf "$work/capture"
mkdir -p "$work/capture"
cp -r "$work/in" "$work/capture/in"
write_job "$work/capture" "{scan_en: 0, test_mode: 1}"

# PROOFS
# Only exit 0 is a proof; 2 is no answer and fails as well.
status=0
for job in functional capture; do
  cd "$work"
  if [ $job = capture ]; then
    cd capture
  fi
  set +e
  eqcheck --config job.yaml > eqcheck.out 2>&1
  result=$?
  set -e
  grep -o 'Verdict.*' eqcheck.out | tail -1 | cut -c1-200
  echo "EQUIV power patch $job exit $result"
  if [ $result -ne 0 ]; then
    status=$result
  fi
done
exit $status
