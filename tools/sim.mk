# Bench runs in Verilator and in the four-state simulator. The simulator takes the kit's own
# pad and cell models; Verilator takes zero-delay models, since it rejects the pads' inout pins.

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAM_MODELS := $(addprefix $(KIT_LIBS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
# In the chip bench the SRAM macros are the bench's own models around the kit's behavioural cores; they check that no
# macro input changes away from a rising clk edge.
SRAM_MODELS := tb/sram_check_pkg.sv tb/sram_1p_model.sv tb/sram_2p_model.sv $(addprefix $(KIT_LIBS)/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS := $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_TESTS := $(shell python3 -c "import json;print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES := $(shell python3 -c "import json;d=json.load(open('design.json'));print(' '.join(d['files']+d['bench']['files']))")

# verilator: output folder
define run_bench_verilator
	mkdir -p $1
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL -j 4 \
	  --top tb_kleve -Mdir $1/obj -o tb $(SRAM_MODELS) tb/kit_cell_models.v $(BENCH_FILES) > $1/build.log 2>&1 \
	  || { grep -m20 '%Error' $1/build.log; exit 1; }
	for test in $(BENCH_TESTS); do \
	  $1/obj/tb +test=$$test +period_ns=7.272 > $1/$$test.log 2>&1; \
	  grep -qx 'BENCH PASS' $1/$$test.log || { echo "bench $$test failed"; tail -5 $1/$$test.log; exit 1; }; \
	  echo "bench $$test passed"; \
	done
endef

# four-state simulator: output folder
define run_bench_fourstate
	mkdir -p $1
	for test in $(BENCH_TESTS); do \
	  poppy sim --threads 4 +define+FUNCTIONAL --timescale 1ns/1ps --top tb_kleve $(SRAM_MODELS) $(CELL_MODELS) \
	    $(BENCH_FILES) +test=$$test +period_ns=7.272 > $1/$$test.log 2>&1 \
	    || { echo "four-state $$test failed"; tail -5 $1/$$test.log; exit 1; }; \
	  tail -1 $1/$$test.log | grep -qx 'BENCH PASS' || { echo "four-state $$test failed"; tail -5 $1/$$test.log; exit 1; }; \
	  echo "four-state $$test passed"; \
	done
endef

# register bank unit bench in Verilator and in the four-state simulator: source folder, output folder
UNIT_FILES := rtl/sync_2ff.sv rtl/reg_bank.sv tb/unit/tb_reg_bank_clear.sv
define run_unit_bench
	mkdir -p $2
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --top tb_reg_bank_clear \
	  -Mdir $2/obj -o tb $(addprefix $1/,$(UNIT_FILES)) > $2/build.log 2>&1 || { grep -m20 '%Error' $2/build.log; exit 1; }
	status=0; \
	$(PIN) $2/obj/tb > $2/verilator.log 2>&1 && grep -qx 'UNIT PASS' $2/verilator.log || status=1; \
	grep -E '^(UNIT|MISMATCH)' $2/verilator.log | sed 's/^/verilator /'; \
	$(PIN) poppy sim --threads 4 --timescale 1ns/1ps --top tb_reg_bank_clear $(addprefix $1/,$(UNIT_FILES)) \
	  > $2/fourstate.log 2>&1 && grep -qx 'UNIT PASS' $2/fourstate.log || status=1; \
	grep -E '^(UNIT|MISMATCH)' $2/fourstate.log | sed 's/^/four-state /'; \
	exit $$status
endef

# chip bench of a patched copy in Verilator: source folder (with its design.json), output folder, tests,
# and optional defines (+define+NAME). The C++ is compiled without optimization, which takes about 2 minutes
# where the default takes about 15.
define run_bench_copy
	mkdir -p $2
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL $4 -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top tb_kleve -Mdir $2/obj -o tb $(SRAM_MODELS) \
	  tb/kit_cell_models.v $$(python3 -c "import json;d=json.load(open('$1/design.json'));print(' '.join(d['files']+d['bench']['files']))") \
	  > $2/build.log 2>&1 || { grep -m20 '%Error' $2/build.log; exit 1; }
	status=0; \
	for test in $3; do \
	  $(PIN) $2/obj/tb +test=$$test +period_ns=7.272 > $2/$$test.log 2>&1 && grep -qx 'BENCH PASS' $2/$$test.log || status=1; \
	  grep -E '^(BENCH|MISMATCH)' $2/$$test.log; \
	done; \
	exit $$status
endef

# chip bench of a patched copy from random start values in Verilator: source folder, output folder, test,
# seeds. Every seed runs, and the recipe fails if any of them fails.
define run_bench_seeds
	mkdir -p $2
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL -j 4 \
	  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top tb_kleve \
	  -Mdir $2/obj -o tb $(SRAM_MODELS) tb/kit_cell_models.v \
	  $$(python3 -c "import json;d=json.load(open('$1/design.json'));print(' '.join(d['files']+d['bench']['files']))") \
	  > $2/build.log 2>&1 || { grep -m20 '%Error' $2/build.log; exit 1; }
	status=0; \
	for seed in $4; do \
	  $(PIN) $2/obj/tb +verilator+seed+$$seed +verilator+rand+reset+2 +test=$3 +period_ns=7.272 \
	    > $2/$3_$$seed.log 2>&1 && grep -qx 'BENCH PASS' $2/$3_$$seed.log && result=pass || { result=fail; status=1; }; \
	  echo "seed $$seed $$result: $$(grep -m1 -E '^MISMATCH|Error' $2/$3_$$seed.log | cut -c1-160)"; \
	done; \
	exit $$status
endef
