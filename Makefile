DESIGN_JSON ?= design.json
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BUILD := build/$(TOP)
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

include tools/tools.mk

.PHONY: all synth floorplan place stitch ci-flow equivalence check-floorplan check-floorplan-bad stage-slack stage-slack-bad clean

all: ci-flow

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

# FLOORPLAN
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/placement.tcl: scripts/floorplan.py $(SETTINGS) $(BUILD)/synth/$(TOP).v
	mkdir -p $(@D)
	python3 scripts/floorplan.py --settings $(SETTINGS) --netlist $(BUILD)/synth/$(TOP).v --out $@ --report $(@D)/outline.txt

$(BUILD)/floorplan/$(TOP).odb: flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/floorplan/placement.tcl
	$(call layout_stage,floorplan)

# SCAN FLOPS AND POWER GRID
$(BUILD)/scan_swap/$(TOP).odb: flow/scan_swap.tcl $(SETTINGS) $(BUILD)/floorplan/$(TOP).odb
	$(call layout_stage,scan_swap)

$(BUILD)/pdn/$(TOP).odb: flow/pdn.tcl $(SETTINGS) $(BUILD)/scan_swap/$(TOP).odb
	$(call layout_stage,pdn)

# PLACEMENT
place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/$(TOP).odb: flow/place.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/pdn/$(TOP).odb
	$(call layout_stage,place)
	cat $(BUILD)/place/global.txt

stitch: $(BUILD)/scan_stitch/$(TOP).odb

$(BUILD)/scan_stitch/$(TOP).odb: flow/scan_stitch.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/place/$(TOP).odb
	$(call layout_stage,scan_stitch)

# CLOCK TREE
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: flow/cts.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/scan_stitch/$(TOP).odb
	$(call layout_stage,cts)
	cat $(BUILD)/cts/summary.txt

# ROUTING
route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/$(TOP).odb: flow/route.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/cts/$(TOP).odb
	$(call layout_stage,route)
	cat $(BUILD)/route/summary.txt

# FINISH AND HAND-OFF VIEWS
final: $(BUILD)/final/$(TOP).odb

$(BUILD)/final/$(TOP).odb: flow/finish.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/route/$(TOP).odb
	$(call layout_script,final,flow/finish.tcl)
	cat $(BUILD)/final/summary.txt

gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: scripts/gds_merge.py $(BUILD)/final/$(TOP).odb
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/final/$(TOP).def --out $@ > $(BUILD)/final/gds.txt 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.txt; exit 1; }

# Each corner's timing view is written in a session of its own, since with several corners loaded the fast view
# takes the slow clock-to-output times.
VIEW_CORNERS := slow fast

views: $(BUILD)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib)

$(BUILD)/views/$(TOP).lef: flow/views.tcl $(SETTINGS) $(BUILD)/final/$(TOP).odb
	$(call layout_script,views/abstract,flow/views.tcl,VIEW=abstract)

$(BUILD)/views/$(TOP)_%.lib: flow/views.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final/$(TOP).odb
	$(call layout_script,views/$*,flow/views.tcl,VIEW=$*)

# Insertion delay and skew of each clock on the routed layout
clock-report: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/clock_$(corner).txt)
	cat $^

$(BUILD)/final/clock_%.txt: scripts/clock_report.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final/$(TOP).odb
	$(call layout_script,final/clock_$*,scripts/clock_report.tcl,CORNER=$*)

.PHONY: cts route final gds views clock-report

# CHECKS
check-floorplan: $(BUILD)/scan_stitch/$(TOP).odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(BUILD)/scan_stitch/$(TOP).def \
	  --outline $(BUILD)/floorplan/outline.txt

# A floorplan that breaks the rules must be refused: the check has to fail on the committed bad case.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --def tests/cases/floorplan_bad.def

stage-slack: $(BUILD)/place/$(TOP).odb
	STAGE=place $(LAYOUT_RUN) scripts/stage_slack.tcl

# A netlist without a seventh stage must be refused
stage-slack-bad:
	! NETLIST=tests/cases/stage_slack_missing.v REPORT=$(BUILD)/tests/stage_slack $(LAYOUT_RUN) scripts/stage_slack.tcl

# The last netlist of the placed flow, with its scan chains, against the RTL
equivalence: stitch
	$(MAKE) equivalence-run EQUIV_NETLIST=$(BUILD)/scan_stitch/$(TOP).v

ci-flow: stitch check-floorplan check-floorplan-bad stage-slack stage-slack-bad equivalence

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The testbench, mutants and coverage on the RTL; the flow through global placement with its checks;
# the early sign-off of the constraints on the placed layout.
SIGNOFF := signoff run signoff/$(TOP).toml
CORES ?= 15

signoff-function:
	$(SIGNOFF) -j $(CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff-function

signoff-early: stitch
	$(SIGNOFF) -j $(CORES) --early $(BUILD)/scan_stitch/$(TOP).def --out $(BUILD)/signoff-early

ci: signoff-function ci-flow signoff-early

# The whole sign-off on the routed layout and its GDS
signoff-full: gds
	$(SIGNOFF) -j $(CORES) --out build/signoff-full

.PHONY: signoff-function signoff-early ci signoff-full
