#!/usr/bin/env bash
set -euo pipefail

# The power patch of the MAC array against revision 3, unit by itself: revision 3 source folder,
# patched source folder, work folder, threads, and a replacement for the patched mac_array.sv.
golden_src=$1
patched_src=$2
threads=${4:-4}
patched_unit=${5:-$patched_src/rtl/mac_array.sv}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# GOLDEN
# The revision 3 unit has no scan_enable port: the reference gets one that nothing reads, and
# the job holds it at 0.
gatesyn ref --top mac_array --lib "$liberty" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  "$golden_src/rtl/mac_array.sv" "$golden_src/rtl/mac_column.sv" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
sed -i -E '0,/^module mac_array\(clk, rst_n,/s//module mac_array(clk, rst_n, scan_enable,/; 0,/^  input rst_n;/s//  input rst_n;\n  input scan_enable;/' \
  "$work/in/ref.v"
grep -q '^  input scan_enable;' "$work/in/ref.v" || { echo "EQUIV no scan_enable port added to the reference"; exit 1; }

# CANDIDATE
cat > "$work/synth.tcl" <<SYNTH
read_liberty $liberty
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_dlygate4sd* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
read_rtl -top mac_array $patched_unit $patched_src/rtl/mac_column.sv $patched_src/rtl/register_clock_gate.sv
create_clock -name clk -period 7.272 [get_ports clk]
synthesize -effort low
write_netlist $work/in/net.v
SYNTH
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

# JOB
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: 'mac_array'
verilog_design2_top: 'mac_array'
liberty_files: ['$liberty']
registers: paired
coarse_cells: true
clock_gates: as_enables
clock: ['clk']
constants: {scan_enable: 0}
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
echo "EQUIV mac_array exit $result"
exit $result
