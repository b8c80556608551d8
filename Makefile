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
