SHELL := /bin/bash
TOP := kleve_chip
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
FUNC_SIGNOFF_SDC ?= constraints/func_signoff.sdc
SHIFT_SDC ?= constraints/shift.sdc
CAPTURE_SDC ?= constraints/capture.sdc
FLOW := build/flow
METAL := build/metal
METAL_SRC := $(METAL)/src
LP := build/lp
LP_SRC := $(LP)/src

include tools/flow.mk

KIT_SCRIPTS := flow/kit.tcl flow/settings.tcl
TIMED_SCRIPTS := $(KIT_SCRIPTS) flow/scenes.tcl flow/report_stage.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
TIMED_ENV = FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) FLOW_CAPTURE_SDC=$(abspath $(CAPTURE_SDC))

.PHONY: synth floorplan place stitch cts groute route final gds check-floorplan check-chain-ends picture pictures ci clean-flow
synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/floorplan/$(TOP).odb
place: $(FLOW)/place/$(TOP).odb
stitch: $(FLOW)/stitch/$(TOP).odb
cts: $(FLOW)/cts/$(TOP).odb
groute: $(FLOW)/groute/$(TOP).odb
route: $(FLOW)/route/$(TOP).odb
final: $(FLOW)/final/$(TOP).odb
gds: $(FLOW)/final/$(TOP).gds
picture: $(FLOW)/$(TOP)_placed.png
pictures: picture $(FLOW)/$(TOP)_clock.png $(FLOW)/$(TOP)_routed.png
ci: lp-stitch check-floorplan check-chain-ends check-pin-table

# SYNTHESIS
$(FLOW)/synth/$(TOP).v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(call run_synthesis,$@,$(FUNC_SDC),$(TOP),$(RTL_FILES))

# FLOORPLAN AND PAD RING
$(FLOW)/floorplan/$(TOP).odb: $(FLOW)/synth/$(TOP).v flow/floorplan.tcl flow/pin_order.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_NETLIST=$< FLOW_OUT=$(@D); $(call run_layout,flow/floorplan.tcl,$(@D))
	grep '^FLOORPLAN' $(@D)/run.log

# MACROS
$(FLOW)/macros/$(TOP).odb: $(FLOW)/floorplan/$(TOP).odb flow/macros.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D); $(call run_layout,flow/macros.tcl,$(@D))

# POWER GRID
$(FLOW)/pdn/$(TOP).odb: $(FLOW)/macros/$(TOP).odb flow/pdn.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D); $(call run_layout,flow/pdn.tcl,$(@D))

# SCAN FLOP SWAP
$(FLOW)/scan/$(TOP).odb: $(FLOW)/pdn/$(TOP).odb flow/scan_swap.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D); $(call run_layout,flow/scan_swap.tcl,$(@D))

# GLOBAL PLACEMENT
$(FLOW)/place/$(TOP).odb: $(FLOW)/scan/$(TOP).odb flow/place.tcl $(FUNC_SDC) $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) FLOW_SDC=$(abspath $(FUNC_SDC)); $(call run_checked_placement,flow/place.tcl,$(@D))
	grep '^PLACE' $(@D)/run.log

# SCAN STITCHING
$(FLOW)/stitch/$(TOP).odb: $(FLOW)/place/$(TOP).odb flow/scan_stitch.tcl $(FUNC_SDC) $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) FLOW_SDC=$(abspath $(FUNC_SDC)); $(call run_layout,flow/scan_stitch.tcl,$(@D))
	grep '^STITCH' $(@D)/run.log

# CLOCK TREE AND REPAIR
$(FLOW)/cts/$(TOP).odb: $(FLOW)/stitch/$(TOP).odb flow/cts.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV); $(call run_layout,flow/cts.tcl,$(@D))
	grep '^CTS' $(@D)/run.log

# GLOBAL ROUTE AND ANTENNAS
$(FLOW)/groute/$(TOP).odb: $(FLOW)/cts/$(TOP).odb flow/groute.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV); $(call run_layout,flow/groute.tcl,$(@D))
	grep '^GROUTE' $(@D)/run.log

# FILL AND DETAILED ROUTE
$(FLOW)/route/$(TOP).odb: $(FLOW)/groute/$(TOP).odb flow/route.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV); $(call run_layout,flow/route.tcl,$(@D))
	grep '^ROUTE' $(@D)/run.log

# LAST REPAIRS, NETLIST AND FINAL DATABASE
$(FLOW)/final/$(TOP).odb: $(FLOW)/route/$(TOP).odb flow/eco.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV); $(call run_layout,flow/eco.tcl,$(@D))
	grep '^FINAL' $(@D)/run.log

# GDS WITH SEAL RING AND FILL
$(FLOW)/final/$(TOP).gds: $(FLOW)/final/$(TOP).odb flow/gds.py flow/metal_fill.py
	$(call run_gds,$(FLOW)/final)

# CHECKS AND PICTURES
# The placement checks, equivalence and early sign-off run on the flow of the current release,
# 2.2, whose placed netlist is compared with its own RTL.
CHECK_FLOW := $(LP)
CHECK_DESIGN := $(LP_SRC)/design.json
CHECK_CONFIG := signoff/kleve_low_power.toml
check-floorplan: $(CHECK_FLOW)/stitch/$(TOP).odb scripts/check_floorplan.tcl
	export FLOW_DEF=$(CHECK_FLOW)/stitch/$(TOP).def; $(call run_viewer,scripts/check_floorplan.tcl,$(CHECK_FLOW)/stitch/check_floorplan.log)
	grep '^CHECK' $(CHECK_FLOW)/stitch/check_floorplan.log

# The chain ends that the stitch chose must be the ones that sign-off lists as clocked apart.
# The damaged chain list from tests/cases must fail the same check.
check-chain-ends: $(CHECK_FLOW)/stitch/$(TOP).odb scripts/check_chain_ends.py signoff/kleve_common.toml
	python3 scripts/check_chain_ends.py $(CHECK_FLOW)/stitch/chains.txt signoff/kleve_common.toml
	sed -f tests/cases/chain_ends_moved.sed $(CHECK_FLOW)/stitch/chains.txt > $(CHECK_FLOW)/stitch/chains_moved.txt
	! cmp -s $(CHECK_FLOW)/stitch/chains.txt $(CHECK_FLOW)/stitch/chains_moved.txt
	! python3 scripts/check_chain_ends.py $(CHECK_FLOW)/stitch/chains_moved.txt signoff/kleve_common.toml > $(CHECK_FLOW)/stitch/chains_moved.log 2>&1
	grep '^CHAIN ENDS FAIL' $(CHECK_FLOW)/stitch/chains_moved.log

$(FLOW)/$(TOP)_placed.png: $(FLOW)/place/$(TOP).odb flow/picture.tcl
	export FLOW_DEF=$(FLOW)/place/$(TOP).def FLOW_PICTURE=$@; $(call run_viewer,flow/picture.tcl,$(FLOW)/picture.log)

$(FLOW)/$(TOP)_clock.png: $(FLOW)/final/$(TOP).odb flow/picture.tcl
	export FLOW_DEF=$(FLOW)/final/$(TOP).def FLOW_PICTURE=$@ FLOW_VIEW=clock; $(call run_viewer,flow/picture.tcl,$(FLOW)/picture_clock.log)

$(FLOW)/$(TOP)_routed.png: $(FLOW)/final/$(TOP).odb flow/picture.tcl
	export FLOW_DEF=$(FLOW)/final/$(TOP).def FLOW_PICTURE=$@ FLOW_VIEW=routing; $(call run_viewer,flow/picture.tcl,$(FLOW)/picture_routed.log)

clean-flow:
	rm -rf $(FLOW)

# CONSTRAINT AND EQUIVALENCE CHECKS
include tools/checks.mk
CONSTRAINTS := $(FUNC_SDC) $(FUNC_SIGNOFF_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(CHECK_CONFIG) signoff/kleve_common.toml

.PHONY: equiv early power-equiv power-equiv-bad
ci: equiv early power-equiv power-equiv-bad

equiv: $(CHECK_FLOW)/stitch/$(TOP).odb $(EQUIV_SCRIPTS) | $(CHECK_DESIGN)
	$(call run_equivalence,$<,$(CHECK_FLOW)/equiv,$(CHECK_DESIGN))

# The functional sign-off constraints take the out_clk register's scan data pin as a false path,
# on the proof of equiv's functional job (scan_en at 0). equiv-bad passes only when that job fails
# on the same netlist with that register's SCE tied high, so that it loads SCD in functional mode.
.PHONY: equiv-bad
ci: equiv-bad
equiv-bad: $(CHECK_FLOW)/stitch/$(TOP).odb $(EQUIV_SCRIPTS) tests/cases/out_clk_takes_scan_data.sed | $(CHECK_DESIGN)
	$(call run_equivalence_bad,$<,$(CHECK_FLOW)/equiv_bad,$(CHECK_DESIGN),tests/cases/out_clk_takes_scan_data.sed)
	grep '^EQUIV functional exit 1' $(CHECK_FLOW)/equiv_bad/run.log

early: $(CHECK_FLOW)/stitch/$(TOP).odb $(CONSTRAINTS)
	mkdir -p $(CHECK_FLOW)/signoff
	$(call run_early_signoff,$(CHECK_FLOW)/stitch/$(TOP).def,$(CHECK_FLOW)/signoff/kleve-low-power.early,$(CHECK_CONFIG))

# The power patch against revision 3: the 2.2 netlist from synthesis equals the revision 3 RTL,
# each clock gate standing for the enable of its registers. power-equiv-bad passes only when the
# same method fails on the MAC array with one gate's enable short of a term.
power-equiv: $(LP)/synth/$(TOP).v $(POWER_EQUIV_SCRIPTS) | $(METAL_SRC)/design.json
	$(call run_power_equivalence,$(METAL_SRC)/design.json,$<,$(LP)/power_equiv)

power-equiv-bad: $(POWER_UNIT_EQUIV_SCRIPTS) tests/cases/accumulator_enable_short.sed | $(LP_SRC)/design.json
	$(call run_power_unit_equivalence,$(METAL_SRC),$(LP_SRC),$(LP)/power_equiv_unit,)
	sed -f tests/cases/accumulator_enable_short.sed $(LP_SRC)/rtl/mac_array.sv > $(LP)/power_equiv_unit/mac_array_bad.sv
	! cmp -s $(LP_SRC)/rtl/mac_array.sv $(LP)/power_equiv_unit/mac_array_bad.sv
	! $(MAKE) --no-print-directory power-equiv-unit-bad > $(LP)/power_equiv_unit/bad.log 2>&1
	grep '^EQUIV mac_array exit 1' $(LP)/power_equiv_unit/bad/run.log

.PHONY: power-equiv-unit-bad
power-equiv-unit-bad:
	$(call run_power_unit_equivalence,$(METAL_SRC),$(LP_SRC),$(LP)/power_equiv_unit/bad,$(LP)/power_equiv_unit/mac_array_bad.sv)

# MUTANT 1 OF THE DRAW
# Sign-off's proof of its mutant 1 (bit 7 of the Q product inverted ahead of the rounding in
# output_stage) stops undecided at its frame limit, so the mutant counts as a survivor (the row in
# signoff/pending). mutant-equiv proves the unit with that change equal to the 2.2 copy's, registers
# paired; mutant-equiv-bad passes only when the same proof fails with bit 20 inverted, which reaches
# the scaled Q.
MUTANT_EQUIV := $(LP)/mutant_equiv
.PHONY: mutant-equiv mutant-equiv-bad
ci: mutant-equiv mutant-equiv-bad
mutant-equiv: $(UNIT_EQUIV_SCRIPTS) tests/cases/output_stage_q_product_bit7.sed | $(LP_SRC)/design.json
	mkdir -p $(MUTANT_EQUIV)
	sed -f tests/cases/output_stage_q_product_bit7.sed $(LP_SRC)/rtl/output_stage.sv > $(MUTANT_EQUIV)/output_stage_bit7.sv
	! cmp -s $(LP_SRC)/rtl/output_stage.sv $(MUTANT_EQUIV)/output_stage_bit7.sv
	$(call run_unit_equivalence,output_stage,$(LP_SRC)/rtl/output_stage.sv,$(MUTANT_EQUIV)/output_stage_bit7.sv,$(MUTANT_EQUIV)/bit7)
	grep '^EQUIV output_stage exit 0' $(MUTANT_EQUIV)/bit7/run.log

mutant-equiv-bad: $(UNIT_EQUIV_SCRIPTS) tests/cases/output_stage_q_product_bit20.sed | $(LP_SRC)/design.json
	mkdir -p $(MUTANT_EQUIV)
	sed -f tests/cases/output_stage_q_product_bit20.sed $(LP_SRC)/rtl/output_stage.sv > $(MUTANT_EQUIV)/output_stage_bit20.sv
	! cmp -s $(LP_SRC)/rtl/output_stage.sv $(MUTANT_EQUIV)/output_stage_bit20.sv
	! ( $(call run_unit_equivalence,output_stage,$(LP_SRC)/rtl/output_stage.sv,$(MUTANT_EQUIV)/output_stage_bit20.sv,$(MUTANT_EQUIV)/bit20) )
	grep '^EQUIV output_stage exit 1' $(MUTANT_EQUIV)/bit20/run.log

# BENCH AND SIGN-OFF OF THE FUNCTION
include tools/sim.mk

.PHONY: bench bench-fourstate function
ci: function bench-fourstate eco-function

bench: $(BENCH_FILES) tb/kit_cell_models.v
	$(call run_bench_verilator,$(FLOW)/bench)

bench-fourstate: $(BENCH_FILES)
	$(call run_bench_fourstate,$(FLOW)/bench_fourstate)

function: $(BENCH_FILES) design.json signoff/kleve.toml signoff/kleve_common.toml
	mkdir -p $(FLOW)/signoff
	signoff run signoff/kleve.toml --only lock,design,bench --out $(FLOW)/signoff/function \
	  > $(FLOW)/signoff/function.log 2>&1 || { tail -30 $(FLOW)/signoff/function.log; exit 1; }
	tail -1 $(FLOW)/signoff/function.log

# REVISION 2
# The revision 2 copy is the RTL, model and bench with the patches of eco/ applied. Release 1.1 laid
# it out by ECO on release 1.0's final database; that stage and the ones of releases 1.2 and 1.3 stay
# in flow/ and are built at the commit that EARLIER RELEASES names.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

.PHONY: eco-src eco-function
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(BENCH_FILES) tb/kit_cell_models.v design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SRC)/\1/#' $@

# The patched copy's lock, design and bench, as CI runs them
eco-function: $(ECO_SRC)/design.json signoff/kleve_eco.toml
	mkdir -p $(ECO)/signoff
	signoff run signoff/kleve_eco.toml --only lock,design,bench -j 4 --out $(ECO)/signoff/function \
	  > $(ECO)/signoff/function.log 2>&1 || { tail -30 $(ECO)/signoff/function.log; exit 1; }
	tail -1 $(ECO)/signoff/function.log

# REGISTER BANK ALONE
# The same-cycle rules of STATUS, ABORT_COUNT and REJECT_ZONE on the revision 2 register bank's own
# ports, where an event can be put into the cycle of a write. eco-unit-bad passes only when the unit
# bench fails in both simulators on a copy in which the clearing write wins over a rejection in
# STATUS and in REJECT_ZONE alike.
UNIT_SRC ?= $(ECO_SRC)
UNIT_OUT ?= $(ECO)/unit

.PHONY: eco-unit eco-unit-bad
ci: eco-unit eco-unit-bad

eco-unit: $(ECO_SRC)/design.json
	$(call run_unit_bench,$(UNIT_SRC),$(UNIT_OUT))

eco-unit-bad: $(ECO_SRC)/design.json tests/cases/reject_clear_wins.patch
	rm -rf $(ECO)/unit_bad
	mkdir -p $(ECO)/unit_bad
	cp -r $(ECO_SRC) $(ECO)/unit_bad/src
	patch -s -p1 -d $(ECO)/unit_bad/src < tests/cases/reject_clear_wins.patch
	! $(MAKE) --no-print-directory eco-unit UNIT_SRC=$(ECO)/unit_bad/src UNIT_OUT=$(ECO)/unit_bad > $(ECO)/unit_bad/run.log 2>&1
	for simulator in verilator four-state; do \
	  grep -q "^$$simulator MISMATCH .* REJECT_ZONE after rejection .* in the cycle of a write to REJECT_ZONE" $(ECO)/unit_bad/run.log \
	    && grep -q "^$$simulator MISMATCH .* STATUS after rejection .* in the cycle of a write to STATUS" $(ECO)/unit_bad/run.log \
	    && grep "^$$simulator UNIT FAIL" $(ECO)/unit_bad/run.log || exit 1; \
	done

# REVISION 3
# The revision 3 copy is revision 2's with the revision 3 patches applied on top; it is the reference
# for the power patch's equivalence. Release 1.3 wired the change from release 1.2's spare cells in
# the metal and via layers alone.
METAL_PATCHES := $(ECO_PATCHES) eco/rtl_rev3.patch eco/bench_rev3.patch

.PHONY: metal-src metal-function metal-unit metal-unit-bad
metal-src: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(METAL_PATCHES) $(BENCH_FILES) tb/kit_cell_models.v design.json
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl model tb design.json $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|model\|tb\)/#"$(METAL_SRC)/\1/#' $@

# The revision 3 copy's lock, design and bench, as CI runs them
metal-function: $(METAL_SRC)/design.json signoff/kleve_metal.toml
	mkdir -p $(METAL)/signoff
	signoff run signoff/kleve_metal.toml --only lock,design,bench -j 4 --out $(METAL)/signoff/function \
	  > $(METAL)/signoff/function.log 2>&1 || { tail -30 $(METAL)/signoff/function.log; exit 1; }
	tail -1 $(METAL)/signoff/function.log

# REGISTER BANK ALONE, REVISION 3
# A rejection is recorded only while REJECT_ZONE is empty, or in the cycle of a write to it. metal-unit-bad
# passes only when the unit bench fails in both simulators on a copy in which a held rejection is
# overwritten in the cycle of any register write, and metal-bench-bad only when the chip bench's zones
# run fails on a copy that keeps the latest rejection, as revision 2 does. In the zones run,
# metal-bench-held-bad needs the held sweep to fail on the first of these copies, but not at its step after
# the rejection's cycle, and metal-bench-unread-bad needs the rejections with no read between them to fail
# on a copy that keeps the latest rejection until REJECT_ZONE is read.
METAL_UNIT_SRC ?= $(METAL_SRC)
METAL_UNIT_OUT ?= $(METAL)/unit
METAL_BENCH_SRC ?= $(METAL_SRC)
METAL_BENCH_OUT ?= $(METAL)/bench
METAL_BENCH_TESTS ?= zones

.PHONY: metal-bench metal-bench-bad metal-bench-held-bad metal-bench-unread-bad
ci: metal-function metal-unit metal-unit-bad metal-bench-bad metal-bench-held-bad metal-bench-unread-bad

metal-unit: $(METAL_SRC)/design.json
	$(call run_unit_bench,$(METAL_UNIT_SRC),$(METAL_UNIT_OUT))

metal-unit-bad: $(METAL_SRC)/design.json tests/cases/reject_held_overwritten.patch
	rm -rf $(METAL)/unit_bad
	mkdir -p $(METAL)/unit_bad
	cp -r $(METAL_SRC) $(METAL)/unit_bad/src
	patch -s -p1 -d $(METAL)/unit_bad/src < tests/cases/reject_held_overwritten.patch
	! $(MAKE) --no-print-directory metal-unit METAL_UNIT_SRC=$(METAL)/unit_bad/src METAL_UNIT_OUT=$(METAL)/unit_bad \
	  > $(METAL)/unit_bad/run.log 2>&1
	for simulator in verilator four-state; do \
	  grep -q "^$$simulator MISMATCH .* REJECT_ZONE after rejection .* in the cycle of a write to STATUS, holding " \
	    $(METAL)/unit_bad/run.log && grep "^$$simulator UNIT FAIL" $(METAL)/unit_bad/run.log || exit 1; \
	done

metal-bench: $(METAL_SRC)/design.json
	$(call run_bench_copy,$(METAL_BENCH_SRC),$(METAL_BENCH_OUT),$(METAL_BENCH_TESTS))

metal-bench-bad: $(METAL_SRC)/design.json tests/cases/reject_latest_kept.patch
	rm -rf $(METAL)/bench_bad
	mkdir -p $(METAL)/bench_bad
	cp -r $(METAL_SRC) $(METAL)/bench_bad/src
	patch -s -p1 -d $(METAL)/bench_bad/src < tests/cases/reject_latest_kept.patch
	sed -i -e 's#"$(METAL_SRC)/#"$(METAL)/bench_bad/src/#' $(METAL)/bench_bad/src/design.json
	! $(MAKE) --no-print-directory metal-bench METAL_BENCH_SRC=$(METAL)/bench_bad/src METAL_BENCH_OUT=$(METAL)/bench_bad \
	  > $(METAL)/bench_bad/run.log 2>&1
	grep -E '^MISMATCH zones at .* register 0x0b after rejection [12] of the sequence: expected 00000202' $(METAL)/bench_bad/run.log
	grep -E '^MISMATCH zones at .* register 0x0b after rejection 4 of the sequence: expected 00000301' $(METAL)/bench_bad/run.log
	grep '^BENCH FAIL zones' $(METAL)/bench_bad/run.log

# zones run of the revision 3 copy with a case patch: patch, output folder
define run_bench_case
	rm -rf $2
	mkdir -p $2
	cp -r $(METAL_SRC) $2/src
	patch -s -p1 -d $2/src < $1
	sed -i -e 's#"$(METAL_SRC)/#"$2/src/#' $2/src/design.json
	! $(MAKE) --no-print-directory metal-bench METAL_BENCH_SRC=$2/src METAL_BENCH_OUT=$2 > $2/run.log 2>&1
endef

metal-bench-held-bad: $(METAL_SRC)/design.json tests/cases/reject_held_overwritten.patch
	$(call run_bench_case,tests/cases/reject_held_overwritten.patch,$(METAL)/bench_held_bad)
	grep -E '^MISMATCH zones at .* register 0x0b after rejection 00000301 over 00000101, with a write to START_PHASE3 at sweep step [0-9]+ .*: expected 00000101' \
	  $(METAL)/bench_held_bad/run.log
	! grep -E 'at sweep step ([0-9]+) \(cleared from \1\)' $(METAL)/bench_held_bad/run.log
	grep '^BENCH FAIL zones' $(METAL)/bench_held_bad/run.log

metal-bench-unread-bad: $(METAL_SRC)/design.json tests/cases/reject_kept_until_read.patch
	$(call run_bench_case,tests/cases/reject_kept_until_read.patch,$(METAL)/bench_unread_bad)
	grep -E '^MISMATCH zones at .* register 0x0b after three rejections with no read between them: expected 00000202' \
	  $(METAL)/bench_unread_bad/run.log
	grep '^BENCH FAIL zones' $(METAL)/bench_unread_bad/run.log

# SPARE CELLS
SPARE := build/spare

.PHONY: spare-find

# Free spare cells of one type nearest a register or a point, for a metal-only change:
# make spare-find SPARE_TYPE=nand2 SPARE_NEAR=u_core.u_reg_bank.* (or SPARE_NEAR="1000 1500")
SPARE_TYPE ?= sdfrbpq
SPARE_NEAR ?= 1000 1500
SPARE_COUNT ?= 5
SPARE_DEF ?= $(LP)/spare/$(TOP).def
spare-find: $(SPARE_DEF) scripts/spare_find.tcl scripts/spare_cells.tcl
	export FLOW_DEF=$(SPARE_DEF) SPARE_TYPE='$(SPARE_TYPE)' SPARE_NEAR='$(SPARE_NEAR)' SPARE_COUNT=$(SPARE_COUNT); \
	  $(call run_query,scripts/spare_find.tcl,$(SPARE)/spare_find.log)
	grep '^SPARE' $(SPARE)/spare_find.log

# RELEASE 2.2: REVISION 3 AT LOWER POWER
# Release 2.2 is an implementation of revision 3, in release 1.3's pad ring, with clock gates on
# the registers that seldom load. Its RTL is the revision 3 copy with the power patch on top,
# and the flow is release 1.0's, with the settings of release 2.0 selected by FLOW_RELEASE.
LP_PATCHES := $(METAL_PATCHES) eco/rtl_power.patch
LP_ENV := FLOW_RELEASE=2.0

.PHONY: lp-src lp-synth lp-floorplan lp-place lp-stitch lp-cts lp-groute lp-route lp-final lp-spare lp-gds
lp-src: $(LP_SRC)/design.json
lp-synth: $(LP)/synth/$(TOP).v
lp-floorplan: $(LP)/floorplan/$(TOP).odb
lp-place: $(LP)/place/$(TOP).odb
lp-stitch: $(LP)/stitch/$(TOP).odb
lp-cts: $(LP)/cts/$(TOP).odb
lp-groute: $(LP)/groute/$(TOP).odb
lp-route: $(LP)/route/$(TOP).odb
lp-final: $(LP)/final/$(TOP).odb
lp-spare: $(LP)/spare/$(TOP).odb
lp-gds: $(LP)/spare/$(TOP).gds

$(LP_SRC)/design.json: $(LP_PATCHES) $(BENCH_FILES) tb/kit_cell_models.v design.json
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl model tb design.json $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|model\|tb\)/#"$(LP_SRC)/\1/#' $@

# Each new bench check fails on a copy of the 2.2 RTL with the fault that it aims at: the access run on
# an abort mark put off by a pair and on coefficient memories that answer schedule accesses, the
# shift run on group 1's shift clock inverted, the long run on H0's first bit taken from the row
# index, the rate run on an event end in a cycle of its own before each event start, the resets
# run (through the SRAM models' input check) on the schedule address register cleared by the reset
# between clock edges, and the skew run on the datapath's and the access sequence's resets asserted
# by rst_n itself, as in release 2.1. Since the datapath's reset now falls only at clock edges, the
# schedule address case also takes that reset back to rst_n's own timing, or its asynchronous clear
# would act at an edge too. A case names the file that its sed script edits, or several joined by +;
# the script runs on each of them and must change at least one.
BENCH_BAD_CASES := abort_write_deferred:in_capture:access coefficient_port_takes_schedule:coef_fetch:access \
  group1_shift_clock_inverted:kleve_core:shift first_bit_from_row_index:framer:long \
  end_token_before_start:zone_scheduler:rate schedule_address_reset_async:zone_scheduler+kleve_core:resets \
  datapath_reset_unclocked:kleve_core:skew
# The schedule address case fails in the SRAM models' pin check, which stops the run at the schedule memory, and
# the other cases on their run's BENCH FAIL line.
BENCH_BAD_PIN_CASES := schedule_address_reset_async
.PHONY: bench-bad
ci: bench-bad
bench-bad: $(LP_SRC)/design.json $(foreach case,$(BENCH_BAD_CASES),tests/cases/$(word 1,$(subst :, ,$(case))).sed)
	rm -rf $(LP)/bench_bad
	for case in $(BENCH_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; test=$${rest#*:}; \
	  mkdir -p $(LP)/bench_bad/$$name; cp -r $(LP_SRC) $(LP)/bench_bad/$$name/src; \
	  changed=0; \
	  for part in $${file//+/ }; do \
	    sed -f tests/cases/$$name.sed $(LP_SRC)/rtl/$$part.sv > $(LP)/bench_bad/$$name/src/rtl/$$part.sv; \
	    cmp -s $(LP_SRC)/rtl/$$part.sv $(LP)/bench_bad/$$name/src/rtl/$$part.sv || changed=1; \
	  done; \
	  [ $$changed = 1 ] || { echo "$$name: the sed script changes none of $$file"; exit 1; }; \
	  sed -i -e 's#"$(LP_SRC)/#"$(LP)/bench_bad/'$$name'/src/#' $(LP)/bench_bad/$$name/src/design.json; \
	done
	for case in $(BENCH_BAD_CASES); do \
	  name=$${case%%:*}; test=$${case##*:}; \
	  ( ! $(MAKE) --no-print-directory bench-copy BENCH_COPY_SRC=$(LP)/bench_bad/$$name/src \
	      BENCH_COPY_OUT=$(LP)/bench_bad/$$name/out BENCH_COPY_TESTS=$$test BENCH_COPY_DEFINES=+define+RESET_SKEW \
	      > $(LP)/bench_bad/$$name/run.log 2>&1 \
	    && grep -qE "$$(case " $(BENCH_BAD_PIN_CASES) " in *" $$name "*) echo '^MISMATCH macro .*u_schedule_ram\.u_macro';; \
	         *) echo "^BENCH FAIL $$test";; esac)" $(LP)/bench_bad/$$name/run.log \
	    && echo "$$name: $$test failed as it should" \
	    || { echo "$$name: $$test did not fail"; exit 1; } ) & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

.PHONY: bench-copy
bench-copy:
	$(call run_bench_copy,$(BENCH_COPY_SRC),$(BENCH_COPY_OUT),$(BENCH_COPY_TESTS),$(BENCH_COPY_DEFINES))

# The reset skew run forces nets and registers inside the RTL, which a netlist doesn't have, so it is
# compiled only with RESET_SKEW defined and is not among sign-off's runs.
.PHONY: bench-skew
ci: bench-skew
bench-skew: $(LP_SRC)/design.json
	$(MAKE) --no-print-directory bench-copy BENCH_COPY_SRC=$(LP_SRC) BENCH_COPY_OUT=$(LP)/bench_skew \
	  BENCH_COPY_TESTS=skew BENCH_COPY_DEFINES=+define+RESET_SKEW

# The power-up run of the 2.2 copy from random start values, one run for each seed. It is a listed miss,
# not in CI: the simulator applies an asynchronous reset only where its signal falls, and a reset that the
# start values hold low from time 0 never falls, so some flops keep their start values through rst_n.
POWERUP_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
.PHONY: powerup-random
powerup-random: $(LP_SRC)/design.json
	$(call run_bench_seeds,$(LP_SRC),$(LP)/powerup_random,powerup,$(POWERUP_SEEDS))

# The 2.2 copy's lock, design, bench, coverage and mutants, as CI runs them; the mutant check runs on
# the current release. It is CI's longest step, so it takes eight cores.
.PHONY: lp-function
ci: lp-function
lp-function: $(LP_SRC)/design.json signoff/kleve_low_power.toml
	mkdir -p $(LP)/signoff
	signoff run signoff/kleve_low_power.toml --only lock,design,bench,coverage,mutants -j 8 --out $(LP)/signoff/function \
	  > $(LP)/signoff/function.log 2>&1 || { tail -30 $(LP)/signoff/function.log; exit 1; }
	tail -1 $(LP)/signoff/function.log

# Synthesis reads only the copy's RTL, which the bench patches don't touch.
$(LP)/synth/$(TOP).v: $(filter-out eco/bench%,$(LP_PATCHES)) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl | $(LP_SRC)/design.json
	mkdir -p $(@D)
	$(call run_synthesis,$@,$(FUNC_SDC),$(TOP),$$(ls $(LP_SRC)/rtl/*.sv | sort))

$(LP)/floorplan/$(TOP).odb: $(LP)/synth/$(TOP).v flow/floorplan.tcl flow/pin_order.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_NETLIST=$< FLOW_OUT=$(@D) $(LP_ENV); $(call run_layout,flow/floorplan.tcl,$(@D))
	grep '^FLOORPLAN' $(@D)/run.log

$(LP)/macros/$(TOP).odb: $(LP)/floorplan/$(TOP).odb flow/macros.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LP_ENV); $(call run_layout,flow/macros.tcl,$(@D))

$(LP)/pdn/$(TOP).odb: $(LP)/macros/$(TOP).odb flow/pdn.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LP_ENV); $(call run_layout,flow/pdn.tcl,$(@D))

$(LP)/scan/$(TOP).odb: $(LP)/pdn/$(TOP).odb flow/scan_swap.tcl $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(LP_ENV); $(call run_layout,flow/scan_swap.tcl,$(@D))

$(LP)/place/$(TOP).odb: $(LP)/scan/$(TOP).odb flow/place.tcl $(FUNC_SDC) $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) FLOW_SDC=$(abspath $(FUNC_SDC)) $(LP_ENV); $(call run_checked_placement,flow/place.tcl,$(@D))
	grep '^PLACE' $(@D)/run.log

$(LP)/stitch/$(TOP).odb: $(LP)/place/$(TOP).odb flow/scan_stitch.tcl $(FUNC_SDC) $(KIT_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) FLOW_SDC=$(abspath $(FUNC_SDC)) $(LP_ENV); $(call run_layout,flow/scan_stitch.tcl,$(@D))
	grep '^STITCH' $(@D)/run.log

$(LP)/cts/$(TOP).odb: $(LP)/stitch/$(TOP).odb flow/cts.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV) $(LP_ENV); $(call run_layout,flow/cts.tcl,$(@D))
	grep '^CTS' $(@D)/run.log

$(LP)/groute/$(TOP).odb: $(LP)/cts/$(TOP).odb flow/groute.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV) $(LP_ENV); $(call run_layout,flow/groute.tcl,$(@D))
	grep '^GROUTE' $(@D)/run.log

$(LP)/route/$(TOP).odb: $(LP)/groute/$(TOP).odb flow/route.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV) $(LP_ENV); $(call run_layout,flow/route.tcl,$(@D))
	grep '^ROUTE' $(@D)/run.log

$(LP)/final/$(TOP).odb: $(LP)/route/$(TOP).odb flow/eco.tcl $(TIMED_SCRIPTS)
	mkdir -p $(@D)
	export FLOW_IN=$(<D) FLOW_OUT=$(@D) $(TIMED_ENV) $(LP_ENV); $(call run_layout,flow/eco.tcl,$(@D))
	grep '^FINAL' $(@D)/run.log

# Spare cells as in release 1.2, with control clusters beside the register bank and the zone
# scheduler
$(LP)/spare/$(TOP).odb $(LP)/spare/chains.txt &: $(LP)/final/$(TOP).odb flow/spare.tcl $(TIMED_SCRIPTS)
	mkdir -p $(LP)/spare
	cp $(LP)/stitch/chains.txt $(LP)/spare/chains.txt
	export FLOW_IN=$(LP)/final FLOW_OUT=$(LP)/spare $(TIMED_ENV) $(LP_ENV); $(call run_layout,flow/spare.tcl,$(LP)/spare)
	grep -E '^SPARE (cells|legalized|farthest|reach|router|antenna|start nets|access for|anchor|[0-9]+ (clusters|tie|macros|spare))' \
	  $(LP)/spare/run.log

$(LP)/spare/$(TOP).v $(LP)/spare/$(TOP)_pg.v $(LP)/spare/$(TOP).def $(LP)/spare/spare_clusters.txt: $(LP)/spare/$(TOP).odb ;

$(LP)/spare/$(TOP).gds: $(LP)/spare/$(TOP).odb flow/gds.py flow/metal_fill.py
	$(call run_gds,$(LP)/spare)

# Pictures of release 2.2: routed layout and clock nets
.PHONY: lp-pictures
lp-pictures: $(LP)/$(TOP)_routed.png $(LP)/$(TOP)_clock.png

$(LP)/$(TOP)_routed.png: $(LP)/spare/$(TOP).odb flow/picture.tcl
	export FLOW_DEF=$(LP)/spare/$(TOP).def FLOW_PICTURE=$@ FLOW_VIEW=routing; $(call run_viewer,flow/picture.tcl,$(LP)/picture_routed.log)

# The README's picture, at 640 pixels a side
doc/images/kleve_routed_2_2.png: $(LP)/$(TOP)_routed.png
	convert $< -resize 640x640 -colors 64 PNG8:$@

$(LP)/$(TOP)_clock.png: $(LP)/spare/$(TOP).odb flow/picture.tcl
	export FLOW_DEF=$(LP)/spare/$(TOP).def FLOW_PICTURE=$@ FLOW_VIEW=clock; $(call run_viewer,flow/picture.tcl,$(LP)/picture_clock.log)

# RELEASE 2.2
# Views, sign-off and own checks are made for release 2.2.
RELEASE := 2.2
FINAL := $(LP)/spare
SYNTH_NETLIST := $(LP)/synth/$(TOP).v
CHAINS := $(LP)/spare/chains.txt
VIEWS := build/views
SIGNOFF_CONFIG := signoff/kleve_low_power.toml
SIGNOFF_DESIGN := $(LP_SRC)/design.json
SIGNOFF_NAME := kleve-low-power
OWN_EXTRA := floorplan-final clock-gates

# EARLIER RELEASES
# Releases 1.0 to 2.0 were built from the RTL as it was before release 2.1's repairs. Their ECO,
# spare and metal stages, sign-off configurations and bad cases stay in the tree, outside the build,
# and are built in a copy of commit RELEASES_COMMIT: `make releases` rebuilds their DEFs there, each
# held to its checksum in that commit's runs/release_defs.sha256. Release 1.0's DEF, which holds the
# pad ring, pins and outline that sign-off keeps frozen, is rebuilt and checked the same way.
# Release 2.1 is built from its own RTL by `make views` at commit 3c900f3, whose
# runs/release_defs.sha256 holds its DEF's checksum.
RELEASES_COMMIT := 5fa878c
RELEASES_TREE := build/releases-tree
RELEASE_1_0_DEF := $(RELEASES_TREE)/build/flow/final/$(TOP).def

$(RELEASES_TREE)/Makefile:
	rm -rf $(RELEASES_TREE)
	mkdir -p $(RELEASES_TREE)
	git archive $(RELEASES_COMMIT) | tar -x -C $(RELEASES_TREE)

$(RELEASE_1_0_DEF): | $(RELEASES_TREE)/Makefile
	$(MAKE) -C $(RELEASES_TREE) --no-print-directory build/flow/final/$(TOP).def
	$(MAKE) -C $(RELEASES_TREE) --no-print-directory check-release-defs EARLIER_DEFS=build/flow/final/$(TOP).def

.PHONY: releases
releases: | $(RELEASES_TREE)/Makefile
	$(MAKE) -C $(RELEASES_TREE) --no-print-directory releases

# Release 2.2's final DEF is held to its checksum as signed off, written by make release-defs.
RELEASE_DEFS := runs/release_defs.sha256
EARLIER_DEFS := $(LP)/spare/$(TOP).def

.PHONY: check-release-defs release-defs
check-release-defs: $(RELEASE_1_0_DEF) $(EARLIER_DEFS)
	$(MAKE) -C $(RELEASES_TREE) --no-print-directory check-release-defs EARLIER_DEFS=build/flow/final/$(TOP).def
	for def in $(EARLIER_DEFS); do \
	  test $$(grep -c " $$def$$" $(RELEASE_DEFS)) -eq 1 || { echo "no checksum for $$def"; exit 1; }; \
	  grep " $$def$$" $(RELEASE_DEFS) | sha256sum --check --strict - || exit 1; \
	done

release-defs: $(EARLIER_DEFS)
	{ echo "# sha256sum of release 2.2's final DEF as signed off; written by make release-defs. The checksums of"; \
	  echo "# releases 1.0 to 2.0 are in this file at commit $(RELEASES_COMMIT), and release 2.1's at commit 3c900f3."; \
	  sha256sum $^; } > $(RELEASE_DEFS)

# HAND-OFF VIEWS AND SIGN-OFF
include tools/views.mk
SIGNOFF_OUT := build/signoff/$(RELEASE)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDCS := $(addprefix $(VIEWS)/$(TOP)_,func.sdc shift.sdc capture.sdc)
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.v _pg.v .gds .lef) $(VIEW_SDCS) \
  $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEWS_ENV = VIEWS_IN=$(FINAL) VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(dir $(FINAL))views

.PHONY: all views signoff signoff-func signoff-shift ir-maps
.DEFAULT_GOAL := all
all: views
views: $(VIEW_FILES)

# The final stage writes its netlists and DEF with the database.
$(FLOW)/final/$(TOP).v $(FLOW)/final/$(TOP)_pg.v $(FLOW)/final/$(TOP).def: $(FLOW)/final/$(TOP).odb ;

$(addprefix $(VIEWS)/$(TOP),.v _pg.v .gds): $(VIEWS)/%: $(FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEW_SDCS) &: $(FINAL)/$(TOP).odb flow/views.tcl tools/views.mk $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
	mkdir -p $(VIEWS) $(dir $(FINAL))views
	export $(VIEWS_ENV) $(TIMED_ENV) VIEWS_STEP=constraints VIEWS_CORNER=slow_1p08V_125C; \
	  $(call run_views,$(dir $(FINAL))views/constraints)

# Each corner's model in a session of its own, with only that corner's libraries loaded
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(FINAL)/$(TOP).odb $(VIEWS)/$(TOP)_func.sdc flow/views.tcl tools/views.mk
	mkdir -p $(dir $(FINAL))views
	export $(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$*; $(call run_views,$(dir $(FINAL))views/model_$*)

# SIGN-OFF RUNS
# The whole run, then power and IR drop of the shift workload, then the project's own checks
# and the timing with the metal fill. Only one run goes at a time.
# The whole run writes its figures to runs/signoff.csv, which is committed with its record.
.NOTPARALLEL: signoff
signoff: $(if $(EARLIER_DEFS),check-release-defs) signoff-func signoff-shift ir-maps power-breakdown own-checks fill-timing

signoff-func: views $(SYNTH_NETLIST) $(SIGNOFF_DESIGN)
	mkdir -p $(SIGNOFF_OUT)
	$(PIN) signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --record --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) \
	  > $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log 2>&1 || { tail -30 $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log; exit 1; }
	tail -1 $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log

signoff-shift: $(FINAL)/$(TOP).def $(SYNTH_NETLIST) $(SIGNOFF_DESIGN)
	mkdir -p $(SIGNOFF_OUT)
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only power,ir -D variant=shift -j $(FLOW_THREADS) \
	  --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift > $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift.log 2>&1 \
	  || { tail -30 $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift.log; exit 1; }
	tail -1 $(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift.log

# IR MAPS
# Drop of each supply net over the die, for both workloads. Sign-off takes power at the
# typical corner, whose supply is 1.2 V.
IR_SUPPLY := 1.2
ir-maps: scripts/ir_map.py
	for workload in func shift; do \
	  run=$(SIGNOFF_OUT)/$(SIGNOFF_NAME); [ $$workload = shift ] && run=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)-shift; \
	  for net in VDD VSS; do \
	    reference=$(IR_SUPPLY); [ $$net = VSS ] && reference=0; \
	    python3 scripts/ir_map.py $$run/ir/$$net.voltage.csv $(SIGNOFF_OUT)/ir_$${net}_$$workload.png \
	      --def $(FINAL)/$(TOP).def --reference $$reference --supply $(IR_SUPPLY) \
	      --limits signoff/kleve.limits.toml --title "$$net $$workload" || exit 1; \
	  done; \
	done

# POWER BREAKDOWN
# Power by class, unit and stagger group, with the flops behind the clock gates, from the whole
# run's power table. The class split must match sign-off's figures; power-breakdown-bad passes
# only when that check fails on a copy of the power table without its pad rows.
POWER_RUN ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
POWER_OUT ?= $(SIGNOFF_OUT)/power_breakdown
POWER_INPUTS = --report $(POWER_RUN)/report.json --activity $(POWER_RUN)/activity/activity.tcl \
  --netlist $(FINAL)/$(TOP).v --chains $(CHAINS)

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: scripts/power_breakdown.py
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py $(POWER_INPUTS) --instances $(POWER_RUN)/power/instances.tsv \
	  --out $(POWER_OUT)/power.rst > $(POWER_OUT)/power.log 2>&1 || { cat $(POWER_OUT)/power.log; exit 1; }
	grep '^POWER BREAKDOWN PASS' $(POWER_OUT)/power.log

power-breakdown-bad: scripts/power_breakdown.py tests/cases/power_breakdown_short.py
	mkdir -p $(POWER_OUT)/bad
	python3 tests/cases/power_breakdown_short.py $(POWER_RUN)/power/instances.tsv $(POWER_OUT)/bad/instances.tsv
	! python3 scripts/power_breakdown.py $(POWER_INPUTS) --instances $(POWER_OUT)/bad/instances.tsv \
	  --out $(POWER_OUT)/bad/power.rst > $(POWER_OUT)/bad/power.log 2>&1
	grep -E '^POWER pad .*FAIL$$' $(POWER_OUT)/bad/power.log
	grep '^POWER BREAKDOWN FAIL' $(POWER_OUT)/bad/power.log
	rm -f $(POWER_OUT)/bad/instances.tsv

# OWN CHECKS
# Scan shift through every chain, outputs known after reset, and the clock, hold buffer and
# pad ring figures, on the final layout as it stands. own-checks-bad passes only when each
# check fails on its bad input from tests/cases.
include tools/checks_own.mk
OWN := $(dir $(FINAL))own
OWN_NETLIST ?= $(FINAL)/$(TOP).v
OWN_CHAINS ?= $(CHAINS)
OWN_OUT ?= $(OWN)
OWN_DAMAGE ?=

.PHONY: own-checks own-checks-bad scan-shift scan-shift-fourstate known-outputs layout-figures floorplan-final clock-gates
own-checks:
	status=0; for check in scan-shift scan-shift-fourstate known-outputs layout-figures $(OWN_EXTRA); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; done; exit $$status

scan-shift:
	mkdir -p $(OWN_OUT)/scan_shift
	$(call make_cell_models,$(OWN_OUT)/scan_shift/cell_models.v)
	$(MEASURE) $(OWN_OUT)/scan_shift.time $(PIN) scripts/scan_shift.sh $(OWN_NETLIST) $(OWN_CHAINS) \
	  $(OWN_OUT)/scan_shift/cell_models.v $(OWN_OUT)/scan_shift $(FLOW_THREADS)

scan-shift-fourstate:
	$(call run_scan_fourstate,$(OWN_NETLIST),$(OWN_CHAINS),$(OWN_OUT)/scan_fourstate)

known-outputs:
	$(call run_known_outputs,$(OWN_NETLIST),$(OWN_OUT)/known_outputs)

layout-figures:
	$(call run_layout_figures,$(FINAL),$(OWN_OUT)/layout_figures,$(OWN_DAMAGE))

# The floorplan check on the final layout. Flops that joined the chains after the stitch are
# counted against the stitch's chain list.
OWN_DEF ?= $(FINAL)/$(TOP).def
STITCH_CHAINS := $(LP)/stitch/chains.txt
floorplan-final:
	mkdir -p $(OWN_OUT)
	export FLOW_DEF=$(OWN_DEF) FLOW_STITCH_CHAINS=$(STITCH_CHAINS); \
	  $(call run_viewer,scripts/check_floorplan.tcl,$(OWN_OUT)/floorplan_final.log)
	grep '^CHECK' $(OWN_OUT)/floorplan_final.log

# Every register clock gate is open while scan_en is 1, and clocks flops of its own stagger group
# alone.
OWN_GATE_NETLIST ?= $(OWN_NETLIST)
clock-gates:
	mkdir -p $(OWN_OUT)
	python3 scripts/check_clock_gates.py $(OWN_GATE_NETLIST) $(OWN_CHAINS) > $(OWN_OUT)/clock_gates.log 2>&1 \
	  || { tail -5 $(OWN_OUT)/clock_gates.log; exit 1; }
	grep '^CLOCK GATES' $(OWN_OUT)/clock_gates.log

# A gate whose test input is tied low, and a gate moved to another group's clock, must fail.
.PHONY: clock-gates-bad
clock-gates-bad:
	mkdir -p $(OWN)/bad
	python3 tests/cases/clock_gate_test_low.py $(OWN_NETLIST) $(OWN)/bad/clock_gate_low.v > $(OWN)/bad/clock_gate_low.gate
	! cmp -s $(OWN_NETLIST) $(OWN)/bad/clock_gate_low.v
	! $(MAKE) --no-print-directory clock-gates OWN_GATE_NETLIST=$(OWN)/bad/clock_gate_low.v OWN_OUT=$(OWN)/bad/low \
	  > $(OWN)/bad/clock_gate_low.log 2>&1
	grep -F "CLOCK GATES $$(cat $(OWN)/bad/clock_gate_low.gate): SCE comes from the constant 1'b0" $(OWN)/bad/low/clock_gates.log
	grep '^CLOCK GATES FAIL' $(OWN)/bad/low/clock_gates.log
	python3 tests/cases/clock_gate_wrong_group.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN)/bad/clock_gate_group.v \
	  > $(OWN)/bad/clock_gate_group.gate
	! cmp -s $(OWN_NETLIST) $(OWN)/bad/clock_gate_group.v
	! $(MAKE) --no-print-directory clock-gates OWN_GATE_NETLIST=$(OWN)/bad/clock_gate_group.v OWN_OUT=$(OWN)/bad/group \
	  > $(OWN)/bad/clock_gate_group.log 2>&1
	grep -F "CLOCK GATES $$(cat $(OWN)/bad/clock_gate_group.gate): group " $(OWN)/bad/group/clock_gates.log
	grep '^CLOCK GATES FAIL' $(OWN)/bad/group/clock_gates.log

own-checks-bad:
	mkdir -p $(OWN)/bad
	sed -f tests/cases/scan_flop_without_scan_enable.sed $(OWN_NETLIST) > $(OWN)/bad/scan_enable.v
	sed -f tests/cases/scan_data_unknown.sed $(OWN_NETLIST) > $(OWN)/bad/scan_unknown.v
	sed -f tests/cases/out_clk_without_reset.sed $(OWN_NETLIST) > $(OWN)/bad/out_clk_reset.v
	for bad in scan_enable scan_unknown out_clk_reset; do ! cmp -s $(OWN_NETLIST) $(OWN)/bad/$$bad.v || exit 1; done
	! $(MAKE) --no-print-directory scan-shift OWN_NETLIST=$(OWN)/bad/scan_enable.v OWN_OUT=$(OWN)/bad > $(OWN)/bad/scan_shift.log 2>&1
	grep -E '^seed 1 SCAN chain [0-9]+: .* [1-9][0-9]* mismatches' $(OWN)/bad/scan_shift.log
	! $(MAKE) --no-print-directory scan-shift-fourstate OWN_NETLIST=$(OWN)/bad/scan_unknown.v OWN_OUT=$(OWN)/bad > $(OWN)/bad/scan_fourstate.log 2>&1
	grep -E '^four-state SCAN chain [0-9]+: .* [1-9][0-9]* unknown' $(OWN)/bad/scan_fourstate.log
	! $(MAKE) --no-print-directory known-outputs OWN_NETLIST=$(OWN)/bad/out_clk_reset.v OWN_OUT=$(OWN)/bad > $(OWN)/bad/known_outputs.log 2>&1
	grep '^KNOWN FAIL: out_clk' $(OWN)/bad/known_outputs.log
	! $(MAKE) --no-print-directory layout-figures OWN_DAMAGE=tests/cases/damaged_final_layout.tcl OWN_OUT=$(OWN)/bad > $(OWN)/bad/layout_figures.log 2>&1
	for figure in 'insertion func_fast' 'skew func_fast' 'shift groups' 'stagger shift_slow' 'stagger shift_fast' 'hold buffers' 'pad ring'; do \
	  grep "^CHECK FAIL $$figure:" $(OWN)/bad/layout_figures.log || exit 1; done
	$(if $(filter floorplan-final,$(OWN_EXTRA)),$(MAKE) --no-print-directory spare-checks-bad)
	$(if $(filter clock-gates,$(OWN_EXTRA)),$(MAKE) --no-print-directory clock-gates-bad)

# Held spares: a functional flop taken out of its chain fails the floorplan check and the scan
# shift, and a spare flop whose clock is wired in fails the floorplan check.
.PHONY: spare-checks-bad
spare-checks-bad:
	mkdir -p $(OWN)/bad
	for damage in flop_out_of_chain spare_flop_clocked; do \
	  export FLOW_DEF=$(FINAL)/$(TOP).def DAMAGE=tests/cases/$$damage.tcl DAMAGE_OUT=$(OWN)/bad/$$damage; \
	  $(call run_viewer,scripts/damage_def.tcl,$(OWN)/bad/$$damage.log); \
	  grep '^DAMAGE' $(OWN)/bad/$$damage.log || exit 1; \
	done
	! $(MAKE) --no-print-directory floorplan-final OWN_DEF=$(OWN)/bad/flop_out_of_chain.def OWN_OUT=$(OWN)/bad/out_of_chain \
	  > $(OWN)/bad/floorplan_out_of_chain.log 2>&1
	grep -E '^CHECK FAIL scan_chains: .*the chains hold [0-9]+ of [0-9]+ scan flops' $(OWN)/bad/out_of_chain/floorplan_final.log
	! $(MAKE) --no-print-directory floorplan-final OWN_DEF=$(OWN)/bad/spare_flop_clocked.def OWN_OUT=$(OWN)/bad/spare_clocked \
	  > $(OWN)/bad/floorplan_spare_clocked.log 2>&1
	grep -E '^CHECK FAIL scan_chains: .*the chains hold [0-9]+ of [0-9]+ scan flops' $(OWN)/bad/spare_clocked/floorplan_final.log
	! $(MAKE) --no-print-directory scan-shift OWN_NETLIST=$(OWN)/bad/flop_out_of_chain.v OWN_OUT=$(OWN)/bad/out_of_chain \
	  > $(OWN)/bad/scan_out_of_chain.log 2>&1
	grep -E '^seed 1 SCAN chain [0-9]+: .* [1-9][0-9]* mismatches' $(OWN)/bad/scan_out_of_chain.log

# PIN TABLE
# The pin order table of the integration notes, made from the layout's pad order. check-pin-table
# remakes it aside and fails if the committed table differs.
PIN_TABLE := doc/pin_order.rst

.PHONY: pin-table check-pin-table
pin-table:
	python3 scripts/pin_table.py --out $(PIN_TABLE)

check-pin-table:
	table=$$(mktemp); trap 'rm -f $$table' EXIT; \
	python3 scripts/pin_table.py --out $$table && diff -u $(PIN_TABLE) $$table \
	  || { echo "check-pin-table: $(PIN_TABLE) differs from the layout's pad order (make pin-table)"; exit 1; }

# METAL FILL AND TIMING
# The final DEF is extracted without and with the fill of the final GDS, which is added as
# grounded shapes, and every mode is timed at the slow and fast corners with both, one
# mode and corner per session. fill-timing-bad passes only when the run fails on a fill layer
# map that matches nothing and on a core period too short for setup. The DEF and GDS are read
# as they stand, never rebuilt from here.
FILL_TIMING_OUT ?= $(dir $(FINAL))fill_timing
FILL_TIMING_GDS ?= $(FINAL)/$(TOP).gds
FILL_TIMING_LAYERS ?=
FILL_TIMING_DEF ?= $(FINAL)/$(TOP).def
FILL_TIMING_ENV = FILL_TIMING_OUT=$(abspath $(FILL_TIMING_OUT)) FILL_TIMING_DEF=$(abspath $(FILL_TIMING_DEF))
FILL_TIMING_RUN = $(PIN) openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/fill_timing.tcl
FILL_TIMING_MODES = func:$(abspath $(FUNC_SDC)),$(abspath $(FUNC_SIGNOFF_SDC)) shift:$(abspath $(SHIFT_SDC)) capture:$(abspath $(CAPTURE_SDC))

.PHONY: fill-timing fill-timing-bad
fill-timing: scripts/fill_timing.tcl scripts/fill_timing.py $(FILL_TIMING_GDS) $(FILL_TIMING_DEF)
	mkdir -p $(FILL_TIMING_OUT)
	$(PIN) $(FILL_PYTHON) scripts/fill_timing.py shapes $(FILL_TIMING_GDS) $(FILL_TIMING_OUT)/fill_boxes.txt \
	  $(if $(FILL_TIMING_LAYERS),--layers $(FILL_TIMING_LAYERS)) > $(FILL_TIMING_OUT)/shapes.log 2>&1 \
	  || { cat $(FILL_TIMING_OUT)/shapes.log; exit 1; }
	grep '^FILL_TIMING' $(FILL_TIMING_OUT)/shapes.log
	export $(FILL_TIMING_ENV) FILL_TIMING_STEP=extract; \
	for parasitics in plain fill; do \
	  boxes=; [ $$parasitics = fill ] && boxes=$(abspath $(FILL_TIMING_OUT))/fill_boxes.txt; \
	  log=$(FILL_TIMING_OUT)/extract_$$parasitics.log; \
	  FILL_TIMING_NAME=$$parasitics FILL_TIMING_BOXES=$$boxes $(FILL_TIMING_RUN) > $$log 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	  grep '^FILL_TIMING' $$log; \
	done
	export $(FILL_TIMING_ENV) FILL_TIMING_STEP=time; status=0; \
	for corner in slow fast; do for pair in $(FILL_TIMING_MODES); do for parasitics in plain fill; do \
	  log=$(FILL_TIMING_OUT)/time_$${pair%%:*}_$${corner}_$$parasitics.log; \
	  FILL_TIMING_CORNER=$$corner FILL_TIMING_MODE=$${pair%%:*} FILL_TIMING_SDC=$${pair#*:} FILL_TIMING_NAME=$$parasitics \
	    $(FILL_TIMING_RUN) > $$log 2>&1 || { grep '^FILL_TIMING FAIL' $$log || tail -30 $$log; status=1; }; \
	done; done; done; \
	$(FILL_PYTHON) scripts/fill_timing.py summary $(FILL_TIMING_OUT) || status=1; \
	exit $$status

fill-timing-bad: $(FILL_TIMING_OUT)/fill.spef
	mkdir -p $(FILL_TIMING_OUT)/bad
	! $(MAKE) --no-print-directory fill-timing FILL_TIMING_LAYERS=tests/cases/fill_layers_unmatched.txt \
	  FILL_TIMING_OUT=$(FILL_TIMING_OUT)/bad > $(FILL_TIMING_OUT)/bad/layers.log 2>&1
	grep '^FILL_TIMING FAIL: no fill shapes on' $(FILL_TIMING_OUT)/bad/layers.log
	sed -f tests/cases/core_period_short.sed $(FUNC_SDC) > $(FILL_TIMING_OUT)/bad/func.sdc
	! cmp -s $(FUNC_SDC) $(FILL_TIMING_OUT)/bad/func.sdc
	! env FILL_TIMING_DEF=$(abspath $(FILL_TIMING_DEF)) FILL_TIMING_OUT=$(abspath $(FILL_TIMING_OUT))/bad \
	  FILL_TIMING_SPEF_IN=$(abspath $(FILL_TIMING_OUT)) \
	  FILL_TIMING_STEP=time FILL_TIMING_CORNER=slow FILL_TIMING_MODE=func FILL_TIMING_NAME=fill \
	  FILL_TIMING_SDC=$(abspath $(FILL_TIMING_OUT))/bad/func.sdc $(FILL_TIMING_RUN) > $(FILL_TIMING_OUT)/bad/period.log 2>&1
	grep '^FILL_TIMING FAIL: negative setup slack with fill in func at slow' $(FILL_TIMING_OUT)/bad/period.log

# LANDING SUMMARY
# Reached only when every step of ci has passed, since make stops at the first failure.
CI_STEPS := lp-stitch check-floorplan check-chain-ends check-pin-table equiv equiv-bad early power-equiv power-equiv-bad mutant-equiv mutant-equiv-bad \
  function bench-fourstate eco-function \
  eco-unit eco-unit-bad metal-function metal-unit metal-unit-bad metal-bench-bad metal-bench-held-bad metal-bench-unread-bad lp-function bench-bad \
  bench-skew
ci:
	@echo "ci steps: $(CI_STEPS)"
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
