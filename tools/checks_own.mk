# KIT_SRAM_MODELS, CELL_MODELS and TIMED_ENV come from sim.mk and the Makefile.

# zero-delay cell models from the typical Liberty functions: output file
define make_cell_models
	mkdir -p $(dir $1)
	gatesyn models --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib -o $1 > $1.log 2>&1 \
	  || { tail -5 $1.log; echo "SCAN FAIL: cell models, see $1.log"; exit 1; }
endef

# four-state scan shift with the kit's cell models: netlist, chain list, output folder
define run_scan_fourstate
	mkdir -p $3
	$(MEASURE) $3/run.time $(PIN) poppy sim --threads 4 -nospecify --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top tb_scan_shift $(KIT_SRAM_MODELS) $(CELL_MODELS) tb/scan/bondpad_model.v $1 tb/scan/tb_scan_shift.sv +chains=$2 \
	  > $3/run.log 2>&1; status=$$?; grep -E '^(SCAN|MISMATCH)' $3/run.log | sed 's/^/four-state /'; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $3/run.log || { tail -3 $3/run.log; exit 1; }
endef

# four-state reset run: netlist, output folder
define run_known_outputs
	mkdir -p $2
	$(MEASURE) $2/run.time $(PIN) poppy sim --threads 4 -nospecify --timescale 1ns/1ps +define+FUNCTIONAL \
	  --top tb_reset_outputs $(KIT_SRAM_MODELS) $(CELL_MODELS) tb/scan/bondpad_model.v $1 tb/scan/tb_reset_outputs.sv \
	  > $2/run.log 2>&1; status=$$?; grep -E '^(UNKNOWN|KNOWN)' $2/run.log; \
	  [ $$status -eq 0 ] && grep -qx 'KNOWN PASS' $2/run.log || { tail -3 $2/run.log; exit 1; }
endef

# clock, hold buffer and pad ring figures: database folder, output folder, damage script or nothing
define run_layout_figures
	mkdir -p $2
	export CHECK_LAYOUT=$1 CHECK_DAMAGE=$3 $(TIMED_ENV); \
	  $(MEASURE) $2/run.time $(PIN) laypnr -threads $(FLOW_THREADS) -no_splash -exit scripts/check_final_layout.tcl \
	  > $2/run.log 2>&1; status=$$?; grep -E '^(CHECK|INFO)' $2/run.log; \
	  [ $$status -eq 0 ] || { grep -m5 -E '^(Error|\[ERROR)' $2/run.log; exit 1; }
endef
