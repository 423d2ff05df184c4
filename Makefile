SHELL := /bin/bash
TOP := kleve_chip
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
CAPTURE_SDC ?= constraints/capture.sdc
FLOW := build/flow

include tools/flow.mk

KIT_SCRIPTS := flow/kit.tcl flow/settings.tcl
TIMED_SCRIPTS := $(KIT_SCRIPTS) flow/scenes.tcl flow/report_stage.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
TIMED_ENV = FLOW_SDC=$(abspath $(FUNC_SDC)) FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) FLOW_CAPTURE_SDC=$(abspath $(CAPTURE_SDC))

.PHONY: synth floorplan place stitch cts groute route final gds check-floorplan picture pictures ci clean-flow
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
ci: stitch check-floorplan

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
$(FLOW)/final/$(TOP).gds: $(FLOW)/final/$(TOP).odb flow/gds.py
	$(call run_gds,$(FLOW)/final)

# CHECKS AND PICTURES
check-floorplan: $(FLOW)/stitch/$(TOP).odb scripts/check_floorplan.tcl
	export FLOW_DEF=$(FLOW)/stitch/$(TOP).def; $(call run_viewer,scripts/check_floorplan.tcl,$(FLOW)/stitch/check_floorplan.log)
	grep '^CHECK' $(FLOW)/stitch/check_floorplan.log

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
CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) signoff/kleve.toml

.PHONY: equiv early
ci: equiv early

equiv: $(FLOW)/stitch/$(TOP).odb $(EQUIV_SCRIPTS)
	$(call run_equivalence,$<,$(FLOW)/equiv)

early: $(FLOW)/stitch/$(TOP).odb $(CONSTRAINTS)
	mkdir -p $(FLOW)/signoff
	$(call run_early_signoff,$(FLOW)/stitch/$(TOP).def,$(FLOW)/signoff/kleve.early)

# BENCH AND SIGN-OFF OF THE FUNCTION
include tools/sim.mk

.PHONY: bench bench-fourstate function
ci: function bench-fourstate

bench: $(BENCH_FILES) tb/kit_cell_models.v
	$(call run_bench_verilator,$(FLOW)/bench)

bench-fourstate: $(BENCH_FILES)
	$(call run_bench_fourstate,$(FLOW)/bench_fourstate)

function: $(BENCH_FILES) design.json signoff/kleve.toml
	mkdir -p $(FLOW)/signoff
	signoff run signoff/kleve.toml --only lock,design,bench,coverage,mutants --out $(FLOW)/signoff/function \
	  > $(FLOW)/signoff/function.log 2>&1 || { tail -30 $(FLOW)/signoff/function.log; exit 1; }
	tail -1 $(FLOW)/signoff/function.log
