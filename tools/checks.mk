# Equivalence of a layout's netlist with the RTL, and the early sign-off of the constraints.

EQUIV_THREADS ?= 4
EQUIV_SCRIPTS := tools/eqcheck.sh tools/eqcheck_pads.v tools/eqcheck_drop_port.py
POWER_EQUIV_SCRIPTS := tools/eqcheck_power.sh tools/eqcheck_pads.v
POWER_UNIT_EQUIV_SCRIPTS := tools/eqcheck_power_unit.sh

# equivalence: database, work folder (tools/eqcheck.sh writes the job and keeps the run there)
define run_equivalence
	mkdir -p $2
	$(MEASURE) $2/run.time $(PIN) tools/eqcheck.sh $1 $2 $(EQUIV_THREADS) $3 > $2/run.log 2>&1 \
	  || { tail -20 $2/run.log; exit 1; }
	grep '^EQUIV' $2/run.log
endef

# equivalence that must fail: layout, output folder, design, sed script that damages the layout's netlist
define run_equivalence_bad
	mkdir -p $2
	! $(MEASURE) $2/run.time $(PIN) tools/eqcheck.sh $1 $2 $(EQUIV_THREADS) $3 $4 > $2/run.log 2>&1
	grep '^EQUIV' $2/run.log
endef

# early sign-off: layout, output folder
define run_early_signoff
	$(PIN) signoff run $3 --early $1 --out $2 > $2.log 2>&1 \
	  || { tail -30 $2.log; exit 1; }
	tail -1 $2.log
endef

# equivalence of the power patch: revision 3 design file, netlist of synthesis, work folder
define run_power_equivalence
	mkdir -p $3
	$(MEASURE) $3/run.time $(PIN) tools/eqcheck_power.sh $1 $2 $3 $(EQUIV_THREADS) > $3/run.log 2>&1 \
	  || { tail -20 $3/run.log; exit 1; }
	grep '^EQUIV' $3/run.log
endef

# the same for the MAC array alone: revision 3 source folder, patched source folder, work folder,
# and a replacement of the patched mac_array.sv or nothing
define run_power_unit_equivalence
	mkdir -p $3
	$(MEASURE) $3/run.time $(PIN) tools/eqcheck_power_unit.sh $1 $2 $3 $(EQUIV_THREADS) $4 > $3/run.log 2>&1 \
	  || { tail -20 $3/run.log; exit 1; }
	grep '^EQUIV' $3/run.log
endef

# one unit against a changed copy of itself, registers paired: top, unit RTL, changed RTL, work folder
UNIT_EQUIV_SCRIPTS := tools/eqcheck_unit.sh
define run_unit_equivalence
	mkdir -p $4; $(MEASURE) $4/run.time $(PIN) tools/eqcheck_unit.sh $1 $2 $3 $4 $(EQUIV_THREADS) > $4/run.log 2>&1; \
	  status=$$?; grep '^\(Verdict\|EQUIV\)' $4/run.log || tail -20 $4/run.log; exit $$status
endef
