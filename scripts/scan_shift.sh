#!/bin/bash
set -euo pipefail

netlist=$1            # final netlist
chains=$2             # chain list of the stitching stage
cell_models=$3        # zero-delay models of the kit's cells, from their Liberty functions
out=$4
threads=${5:-4}
here=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$netlist" "$chains" "$cell_models"; do
  [[ -s $file ]] || { echo "SCAN FAIL: $file is missing or empty"; exit 1; }
done
mkdir -p "$out"

# Every listed flop and latch must be in the netlist, so the lengths describe this layout.
awk 'FNR == NR && $1 ~ /^[0-9]+$/ { listed[$5] = 1; next }
  FNR != NR && $1 ~ /^(sg13g2|RM_)/ { name = $2; sub(/^\\/, "", name); present[name] = 1 }
  END {
    for (name in listed) if (!(name in present)) { missing++; if (missing <= 5) print "SCAN missing from the netlist: " name }
    exit missing > 0
  }' "$chains" "$netlist" || { echo "SCAN FAIL: $chains does not match $netlist"; exit 1; }

# CELL MODELS
# The clock gates have no function in the Liberty, and the pads have none at all, so they come
# from the bench's own models and the register clock gate's model, which replace any cell of the
# same name.
bench_models=$here/tb/kit_cell_models.v
replaced=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$bench_models" "$here/scripts/clock_gate_model.v" | tr '\n' ' ')
awk -v replaced="$replaced" '
  BEGIN { n = split(replaced, list, " "); for (k = 1; k <= n; k++) skip[list[k]] = 1 }
  /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name in skip) }
  !dropping { print }
  /^endmodule/ { dropping = 0 }' "$cell_models" > "$out/liberty_models.v"
grep -q '^module sg13g2_sdfrbpq_1' "$out/liberty_models.v" \
  || { echo "SCAN FAIL: no scan flop model in $cell_models"; exit 1; }

# The C++ is built without optimization: that takes a sixth of the time, and the shift itself
# runs in seconds either way.
sram=$kit/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps +define+FUNCTIONAL -j "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top tb_scan_shift -Mdir "$out/obj" -o scan_shift \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$out/liberty_models.v" "$bench_models" "$here/scripts/clock_gate_model.v" "$here/tb/scan/io_filler_models.v" "$here/tb/scan/bondpad_model.v" \
  "$netlist" "$here/tb/scan/tb_scan_shift.sv" > "$out/build.log" 2>&1 \
  || { grep -m20 '%Error' "$out/build.log"; echo "SCAN FAIL: build, see $out/build.log"; exit 1; }

# SHIFT
# Two random start states: a bit that depends on the state left before reset differs
# between them.
status=0
for seed in 1 2; do
  log=$out/shift_seed$seed.log
  if "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+$seed +chains="$chains" > "$log" 2>&1 \
     && grep -q '^SCAN PASS' "$log"; then
    grep '^SCAN' "$log" | sed "s/^SCAN /SCAN seed $seed /"
  else
    grep -E '^(SCAN|MISMATCH)' "$log" | sed "s/^/seed $seed /" | head -40
    echo "SCAN FAIL: seed $seed, see $log"
    status=1
  fi
done
exit $status
