#!/usr/bin/env bash
set -euo pipefail

# One unit against a changed copy of itself, registers paired: top module, RTL file of the unit
# (the reference), changed RTL file (synthesized), work folder, threads. Prints the verdict and
# "EQUIV <top> exit N"; only exit 0 is a proof.
top=$1
golden_rtl=$2
changed_rtl=$3
threads=${5:-4}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

gatesyn ref --top "$top" --lib "$liberty" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$golden_rtl" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

cat > "$work/synth.tcl" <<SYNTH
read_liberty $liberty
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_dlygate4sd* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
read_rtl -top $top $changed_rtl
create_clock -name clk -period 7.272 [get_ports clk]
synthesize -effort low
write_netlist $work/in/net.v
SYNTH
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$liberty']
registers: paired
coarse_cells: true
clock: ['clk']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
result=$?
set -e
grep -o 'Verdict.*' eqcheck.out | tail -1 | cut -c1-200
echo "EQUIV $top exit $result"
exit $result
