# Tools of the flow, with their own options. Every other file names steps, not programs.

FLOW_THREADS ?= 4
FLOW_CPUS ?= 0-3
PIN := taskset -c $(FLOW_CPUS)
MEASURE = /usr/bin/time -f "%e s wall, %M KB peak" -o

# Messages of the kit's LEF files that the layout tool would take for guesses: the I/O and
# bond pad LEFs end without END LIBRARY, and the bond pad's pin has no direction. STA-9764 is
# the timer's count of unconstrained endpoints, which takes the forwarded out_clk port for one;
# the placement script checks the endpoint list itself and fails on any other.
LAYOUT_ALLOW := ODB-9700,ODB-9709,STA-9764

# synthesis: netlist, constraints, top, sources
define run_synthesis
	$(MEASURE) $(dir $1)run.time $(PIN) gatesyn tools/synth.tcl $1 $2 $3 $4 > $(dir $1)run.log 2>&1 \
	  || { tail -30 $(dir $1)run.log; exit 1; }
endef

# layout stage: script, stage folder
define run_layout
	$(MEASURE) $2/run.time $(PIN) laypnr -threads $(FLOW_THREADS) -no_splash -exit $1 > $2/run.log 2>&1 \
	  || { tail -30 $2/run.log; exit 1; }
endef

# placement under checks: unmatched constraints and illegal placement fail the run
define run_checked_placement
	$(MEASURE) $2/run.time $(PIN) laypnr -threads $(FLOW_THREADS) -no_splash --no-guess --allow $(LAYOUT_ALLOW) \
	  --run-record $2/run_record.json -exit tools/place_checks.tcl > $2/run.log 2>&1 \
	  || { tail -30 $2/run.log; exit 1; }
endef

# queries of a DEF that walk the routed wires, which the open layout tool's database can't do
define run_query
	$(PIN) laypnr -threads $(FLOW_THREADS) -no_splash -exit $1 > $2 2>&1 || { tail -30 $2; exit 1; }
endef

# open tools: picture and floorplan check on DEF
define run_viewer
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -threads $(FLOW_THREADS) -exit $1 > $2 2>&1 \
	  || { tail -30 $2; exit 1; }
endef

# layout stream: kit layouts and seal ring on the final DEF, own metal fill, then the kit's fill
KLAYOUT_KIT := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2
KIT_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
FILL_PYTHON := $(or $(PYTHON_EXE),python3)
# The kit's Activ and poly fill works on the flattened die: about 22 minutes and 17 GB here.
# -rd no_activ leaves it out for a quick look, short of the Activ and poly density.
GDS_FILL_OPTIONS ?=
# The kit's metal fill keeps 1.5 to 2 um from metal and left 800 um windows at 18 to 24%
# (MFil.h), so Metal1 to Metal5 are filled by flow/metal_fill.py with the KLayout Python
# module, and the kit's script runs with -rd no_metal.
define run_gds
	$(KLAYOUT_KIT) $(MEASURE) $1/gds.time $(PIN) klayout -n sg13g2 -zz -r flow/gds.py \
	  -rd def=$1/$(TOP).def -rd output=$1/$(TOP)_unfilled.gds > $1/gds.log 2>&1 \
	  || { tail -30 $1/gds.log; exit 1; }
	$(MEASURE) $1/metal_fill.time $(PIN) $(FILL_PYTHON) flow/metal_fill.py --threads $(FLOW_THREADS) \
	  $1/$(TOP)_unfilled.gds $1/$(TOP)_metal_fill.gds > $1/metal_fill.log 2>&1 \
	  || { tail -30 $1/metal_fill.log; exit 1; }
	$(KLAYOUT_KIT) $(MEASURE) $1/fill.time $(PIN) klayout -n sg13g2 -zz -r $(KIT_FILLER) \
	  -rd output_file=$(abspath $1)/$(TOP).gds -rd no_metal $(GDS_FILL_OPTIONS) $1/$(TOP)_metal_fill.gds > $1/fill.log 2>&1 \
	  || { tail -30 $1/fill.log; exit 1; }
	grep '^GDS' $1/gds.log
	grep '^FILL' $1/metal_fill.log
endef
