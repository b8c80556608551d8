# ECO=1 takes a grade's ECO level of release 2.1 (configuration fbd_eco or fbd_130_eco). Its RTL is a copy of rtl/
# with the patches in eco/ applied, and its layout starts from the base level's final database.
# COMPACT=1 takes the compact level of release 3.0 (configuration fbd_compact): the same patched RTL and the 115 MHz
# grade's constraints, laid out afresh in a smaller die with the settings of flow/settings_compact.tcl.
# HANDOFF=1 takes the hand-off level of release 5.0 (configuration fbd_handoff): the same patched RTL and the 115 MHz
# grade's constraints, laid out afresh at the 115 MHz grade's outline with the settings of flow/settings_handoff.tcl.
# PIXELS=2048 takes the 2,048-pixel derivative of release 4.0 (configuration fbd_2048): the same patched RTL with the
# define FBD_2048, the 115 MHz grade's constraints and the settings of flow/settings_2048.tcl.
ECO ?=
COMPACT ?=
HANDOFF ?=
PIXELS ?= 1024
WIDE := $(filter 2048,$(PIXELS))
# A level with a layout of its own on the patched RTL at the 115 MHz grade
FRESH := $(or $(COMPACT),$(HANDOFF))
PATCHED := $(or $(ECO),$(FRESH),$(WIDE))
DESIGN_JSON ?= $(if $(WIDE),design_2048.json,$(if $(PATCHED),design_eco.json,design.json))
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
TOP := $(call design_key,["top"].split())
RTL_FILES := $(call design_key,["files"])
SRAM_MASTERS := $(call design_key,["macros"])
DEFINES := $(call design_key,.get("defines") or [])
BENCH_TOP := $(call design_key,["bench"]["top"].split())
BENCH_FILES := $(call design_key,["bench"]["files"])
SCAN_BENCH := $(if $(WIDE),tests/bench_2048/fbd_2048_scan_tb.sv,tb/scan/fbd_scan_tb.sv)
XCHECK_BENCH := $(if $(WIDE),tests/bench_2048/fbd_2048_xcheck_tb.sv,tb/xcheck/fbd_xcheck_tb.sv)

# SPEED GRADE
# GRADE=130 builds the 130 MHz grade (configuration fbd_130), GRADE=115 the 115 MHz grade (fbd). Each grade has its
# own constraints, sign-off configuration and build folder; the RTL and the layout scripts are shared.
GRADE ?= 130
ifneq ($(or $(FRESH),$(WIDE)),)
override GRADE := 115
endif
CONFIG := fbd$(if $(filter 115,$(GRADE)),,_$(GRADE))
LEVEL := $(if $(WIDE),$(TOP),$(if $(COMPACT),$(TOP)_compact,$(if $(HANDOFF),$(TOP)_handoff,$(CONFIG)$(if $(ECO),_eco))))
BUILD := build/$(LEVEL)
BASE_BUILD := build/$(CONFIG)
ifneq ($(PATCHED),)
export BUILD_DIR := $(BUILD)
endif
WORKLOAD_CASE := $(if $(filter 115,$(GRADE)),workload,workload_$(GRADE))
export CONFIG
export BENCH_TOP
CONSTRAINTS := $(wildcard constraints/*.sdc)
export LEVEL_SETTINGS := $(if $(COMPACT),flow/settings_compact.tcl)$(if $(HANDOFF),flow/settings_handoff.tcl)$(if $(WIDE),flow/settings_2048.tcl)
SETTINGS := flow/settings.tcl $(LEVEL_SETTINGS)

include tools/tools.mk

.PHONY: all synth floorplan place duplicate duplication-table duplicate-loose duplicate-bad stitch ci-flow equivalence check-floorplan check-floorplan-bad check-pins-bad pins-eco stage-slack stage-slack-bad clean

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

$(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb ;

# REGISTER DUPLICATION
duplicate: $(BUILD)/duplicate/$(TOP).odb

$(BUILD)/duplicate/$(TOP).odb: flow/duplicate.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/place/$(TOP).odb
	$(call layout_stage,duplicate)
	grep -E '^(duplication criterion|no register|[0-9]+ registers meet)' $(BUILD)/duplicate/log.txt

comma := ,
DUPLICATION_TABLE := runs/duplication$(if $(WIDE),_2048,$(if $(COMPACT),_compact,$(if $(HANDOFF),_handoff,$(if $(filter 115,$(GRADE)),,_$(GRADE))))).rst
DUPLICATION_TITLE := Register duplication, $(if $(WIDE),2$(comma)048-pixel derivative,$(if $(COMPACT),compact level of the 115 MHz grade,$(if $(HANDOFF),hand-off level of the 115 MHz grade,$(GRADE) MHz grade)))

duplication-table: $(BUILD)/duplicate/$(TOP).odb
	python3 scripts/duplication_table.py $(BUILD)/duplicate/before.txt $(BUILD)/duplicate/after.txt \
	  $(BUILD)/duplicate/copies.txt --out $(DUPLICATION_TABLE) --title "$(DUPLICATION_TITLE)"

# The stage with a criterion loosened to every watched register that a copy can serve, in a folder of its own:
# the copies must reach the scan chains and pass the equivalence check. It shares the checker's folder with the
# main check, so it waits for that.
LOOSE := $(BUILD)/tests/duplicate
LOOSE_CRITERION := DUPLICATION_SPAN=0 DUPLICATION_SLACK=9 DUPLICATION_GROUPS="coefficients thresholds counters"

duplicate-loose: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).v | equivalence
	rm -rf $(LOOSE)
	mkdir -p $(LOOSE)/place $(LOOSE)/duplicate $(LOOSE)/scan_stitch
	ln -s $(realpath $(BUILD))/place/$(TOP).odb $(LOOSE)/place/$(TOP).odb
	BUILD_DIR=$(LOOSE) $(LOOSE_CRITERION) $(LAYOUT_RUN) -log $(LOOSE)/duplicate/log.txt flow/duplicate.tcl > /dev/null
	grep -E '^[0-9]+ registers meet the criterion, [1-9][0-9]* copies' $(LOOSE)/duplicate/log.txt
	BUILD_DIR=$(LOOSE) $(LAYOUT_RUN) -log $(LOOSE)/scan_stitch/log.txt flow/scan_stitch.tcl > /dev/null
	grep -E '^scan chain' $(LOOSE)/scan_stitch/log.txt
	test $$(grep -c '_copy[0-9]' $(LOOSE)/scan_stitch/$(TOP).def) -gt 0
	$(MAKE) equivalence-run EQUIV_NETLIST=$(LOOSE)/scan_stitch/$(TOP).v EQUIV_COPIES=$(LOOSE)/duplicate/copies.txt

# A copy whose data input comes from another register must fail the equivalence check. The check took one to eight
# minutes to find it, so this runs outside CI.
duplicate-bad: duplicate-loose
	mkdir -p $(LOOSE)/bad
	python3 scripts/copy_fault_netlist.py --netlist $(LOOSE)/scan_stitch/$(TOP).v --copies $(LOOSE)/duplicate/copies.txt \
	  --out $(LOOSE)/bad/$(TOP).v
	! $(MAKE) equivalence-run EQUIV_NETLIST=$(LOOSE)/bad/$(TOP).v EQUIV_COPIES=$(LOOSE)/duplicate/copies.txt
	$(equivalence_differs)

stitch: $(BUILD)/scan_stitch/$(TOP).odb

$(BUILD)/scan_stitch/$(TOP).odb: flow/scan_stitch.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/duplicate/$(TOP).odb
	$(call layout_stage,scan_stitch)

# CLOCK TREE
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: flow/cts.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/scan_stitch/$(TOP).odb
	$(call layout_stage,cts)
	cat $(BUILD)/cts/summary.txt

# ROUTING
route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/$(TOP).odb: flow/route.tcl flow/decap.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/cts/$(TOP).odb
	$(call layout_stage,route)
	cat $(BUILD)/route/summary.txt

# SETUP AND HOLD REPAIR ON THE ROUTED LAYOUT
hold: $(BUILD)/hold/$(TOP).odb

# PATCHED RTL
# The ECO and compact levels take a copy of rtl/ with the patches in eco/ applied
ifneq ($(PATCHED),)
# The derivative has a copy of its own, so that levels can be built side by side. A patch must apply without fuzz.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_DIR := $(patsubst %/rtl/,%,$(dir $(firstword $(RTL_FILES))))
BASE_RTL_FILES := $(patsubst $(PATCHED_DIR)/%,%,$(RTL_FILES))

$(RTL_FILES) &: $(BASE_RTL_FILES) $(ECO_PATCHES)
	rm -rf $(PATCHED_DIR)
	mkdir -p $(PATCHED_DIR)/rtl
	cp $(BASE_RTL_FILES) $(PATCHED_DIR)/rtl/
	for patch in $(ECO_PATCHES); do patch -p1 -s -F 0 -d $(PATCHED_DIR) --no-backup-if-mismatch < $$patch || exit 1; done

eco-rtl: $(RTL_FILES)

.PHONY: eco-rtl
endif

ifeq ($(ECO),)
$(BUILD)/hold/$(TOP).odb: flow/hold_repair.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/route/$(TOP).odb
	$(call layout_script,hold,flow/hold_repair.tcl)
	cat $(BUILD)/hold/summary.txt
else
# ECO
# The change list compares the patched RTL's netlist with the base's. The ECO stage takes the changed logic into the
# base's final database, places and routes it, and the repair stage repairs timing on the new cells. The finish stage
# is the base's.

$(BUILD)/eco_change/change.tcl: scripts/eco_change.py $(BASE_BUILD)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v
	mkdir -p $(@D)
	python3 scripts/eco_change.py --base $(BASE_BUILD)/synth/$(TOP).v --patched $(BUILD)/synth/$(TOP).v \
	  $(addprefix --liberty ,$(SLOW_LIBS)) --out $@ --report $(@D)/report.txt
	cat $(@D)/report.txt

$(BUILD)/eco/$(TOP).odb: flow/eco.tcl $(SETTINGS) $(CONSTRAINTS) $(BASE_BUILD)/final/$(TOP).odb $(BUILD)/eco_change/change.tcl
	$(call layout_stage,eco)
	cat $(BUILD)/eco/summary.txt

$(BUILD)/hold/$(TOP).odb: flow/eco_repair.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/eco/$(TOP).odb
	$(call layout_script,hold,flow/eco_repair.tcl)
	cat $(BUILD)/hold/summary.txt

# Placement picture of the region around M3 with the ECO's cells, the repair's included, marked
ECO_PICTURE ?= runs/pictures/eco_$(LEVEL).png
ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

eco-picture: scripts/eco_picture.py $(BUILD)/final/$(TOP).odb
	python3 scripts/eco_picture.py --def $(BUILD)/final/$(TOP).def $(addprefix --lef ,$(ECO_LEFS)) \
	  --cells $(BUILD)/hold/added.txt --macro u_label.u_label_ram.u_macro --out $(ECO_PICTURE)

# Worst setup and hold paths through the ECO's cells on the final layout
eco-paths: scripts/eco_paths.tcl $(BUILD)/final/$(TOP).odb
	$(call layout_script,final/eco_paths,scripts/eco_paths.tcl)

.PHONY: eco-picture eco-paths
endif

# FINISH AND HAND-OFF VIEWS
final: $(BUILD)/final/$(TOP).odb

$(BUILD)/final/$(TOP).odb: flow/finish.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/hold/$(TOP).odb
	$(call layout_script,final,flow/finish.tcl)
	cat $(BUILD)/final/summary.txt

gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: scripts/gds_merge.py $(BUILD)/final/$(TOP).odb
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/final/$(TOP).def --out $@ > $(BUILD)/final/gds.txt 2>&1 \
	  || { tail -20 $(BUILD)/final/gds.txt; exit 1; }

# Hand-off views of the final database. Each corner's timing view is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output times.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEWS := $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _slow.spef _fast.spef) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) \
         $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)

views: $(VIEWS)

$(VIEW_DIR)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP)_fast.spef &: flow/views.tcl $(SETTINGS) $(BUILD)/final/$(TOP).odb
	$(call layout_script,views/layout,flow/views.tcl,VIEW=layout)

$(VIEW_DIR)/$(TOP)_%.lib: flow/views.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final/$(TOP).odb $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP)_fast.spef
	$(call layout_script,views/$*,flow/views.tcl,VIEW=$*)

$(VIEW_DIR)/$(TOP)_%.sdc: flow/views.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final/$(TOP).odb $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP)_fast.spef
	$(call layout_script,views/$*,flow/views.tcl,VIEW=$*)

# Insertion delay and skew of each clock on the routed layout
clock-report: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/clock_$(corner).txt)
	cat $^

$(BUILD)/final/clock_%.txt: scripts/clock_report.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final/$(TOP).odb
	$(call layout_script,final/clock_$*,scripts/clock_report.tcl,CORNER=$*)

.PHONY: cts route hold final gds views clock-report

# PICTURES
# The routed layout; the congestion and placement density maps of the clock tree stage, from a global route with the
# flow's layer adjustments; the placed spare cells. The maps need the viewer's display controls, so they run in its
# window mode without a screen.
PICTURE_DIR ?= runs/pictures
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)
VIEWER := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(realpath $(BUILD)) openroad -no_splash

layout-picture: $(BUILD)/final/$(TOP).odb
	DEF=$(BUILD)/final/$(TOP).def PNG=$(PICTURE_DIR)/$(LEVEL)_routed.png $(VIEWER) -exit scripts/layout_picture.tcl

congestion-picture: scripts/congestion_picture.tcl $(BUILD)/cts/$(TOP).odb
	mkdir -p $(BUILD)/pictures
	DEF=$(BUILD)/cts/$(TOP).def REPORT=$(BUILD)/pictures/congestion.rpt CONGESTION_PNG=$(PICTURE_DIR)/$(LEVEL)_congestion.png \
	  DENSITY_PNG=$(PICTURE_DIR)/$(LEVEL)_density.png $(VIEWER) -gui scripts/congestion_picture.tcl > $(BUILD)/pictures/congestion.txt 2>&1
	grep -E 'GRT-0096|^Total|Tightest' $(BUILD)/pictures/congestion.txt

spare-picture: scripts/eco_picture.py $(BUILD)/final/$(TOP).odb
	python3 scripts/eco_picture.py --def $(BUILD)/final/$(TOP).def $(addprefix --lef ,$(PICTURE_LEFS)) --pattern 'spare_*' \
	  --resolution 2.5 --margin 0 --grow 2 --out $(PICTURE_DIR)/$(LEVEL)_spares.png

.PHONY: layout-picture congestion-picture spare-picture

# POWER ESTIMATE
# The workload on the netlist of a placed, clock tree or final stage (STAGE), priced at the typical corner with the
# stage's parasitics, into $(BUILD)/power/STAGE.txt
STAGE ?= cts
POWER_DIR := $(BUILD)/power
POWER_TESTS := $(BUILD)/tests/power

power-estimate: $(POWER_DIR)/$(STAGE).txt
	cat $<

$(BUILD)/cts/$(TOP).v: scripts/stage_netlist.tcl $(BUILD)/cts/$(TOP).odb
	$(call layout_script,power/cts/netlist,scripts/stage_netlist.tcl,STAGE=cts)

$(BUILD)/final/$(TOP).v: $(BUILD)/final/$(TOP).odb ;

$(POWER_DIR)/%/activity.vcd: $(BUILD)/%/$(TOP).v $(BENCH_FILES) scripts/activity_dump.sv
	$(call power_simulation,$<,$(@D))

$(POWER_DIR)/final.txt: $(BUILD)/final/$(TOP).spef

$(POWER_DIR)/%.txt: private THREADS = 4
$(POWER_DIR)/%.txt: scripts/power_estimate.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/%/$(TOP).odb $(POWER_DIR)/%/activity.vcd
	grep -q '^BENCH PASS' $(POWER_DIR)/$*/sim.txt
	$(call layout_script,power/$*,scripts/power_estimate.tcl,STAGE=$*)

# A run whose bench fails must leave no dump, here with px_tvalid cut from its port buffer. A dump of the design's
# ports alone annotates almost no pin, and must be refused, as must a dump without the design's scope and a missing
# dump.
POWER_VCD_HEAD := $$timescale 1 ps $$end\n$$scope module $(BENCH_TOP) $$end\n
POWER_VCD_CLOCK := $$var wire 1 ! clk $$end\n
POWER_VCD_TAIL := $$upscope $$end\n$$enddefinitions $$end\n\#0\n0!\n\#4350\n1!\n\#8700\n0!\n
power_estimate_test = ! STAGE=place VCD=$(POWER_TESTS)/$(1).vcd REPORT=$(POWER_TESTS)/$(1).txt \
  $(LAYOUT_RUN) -log $(POWER_TESTS)/$(1)_log.txt scripts/power_estimate.tcl > /dev/null

power-estimate-bad: private THREADS = 4
power-estimate-bad: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).v
	mkdir -p $(POWER_TESTS)/cut
	sed 's/\.X(px_tvalid)/.X(px_tvalid_cut)/' $(BUILD)/place/$(TOP).v > $(POWER_TESTS)/cut/$(TOP).v
	grep -q 'px_tvalid_cut' $(POWER_TESTS)/cut/$(TOP).v
	! $(call power_simulation,$(POWER_TESTS)/cut/$(TOP).v,$(POWER_TESTS)/cut)
	grep -q '^BENCH FAIL' $(POWER_TESTS)/cut/sim.txt
	test ! -e $(POWER_TESTS)/cut/activity.vcd
	printf '$(POWER_VCD_HEAD)$$scope module dut $$end\n$(POWER_VCD_CLOCK)$$upscope $$end\n$(POWER_VCD_TAIL)' > $(POWER_TESTS)/ports.vcd
	$(call power_estimate_test,ports)
	grep 'power estimate: the dump annotates 0.00% of the pins' $(POWER_TESTS)/ports_log.txt
	test ! -e $(POWER_TESTS)/ports.txt
	printf '$(POWER_VCD_HEAD)$(POWER_VCD_CLOCK)$(POWER_VCD_TAIL)' > $(POWER_TESTS)/no_scope.vcd
	$(call power_estimate_test,no_scope)
	grep 'power estimate: no activity read from .* under $(BENCH_TOP)/dut' $(POWER_TESTS)/no_scope_log.txt
	rm -f $(POWER_TESTS)/missing.vcd
	$(call power_estimate_test,missing)
	grep 'power estimate: no activity dump' $(POWER_TESTS)/missing_log.txt

.PHONY: power-estimate power-estimate-bad

# CHECKS
# The hand-off level takes the place of the 115 MHz grade's abstract in the chip, so its pins must stand where the
# grade's floorplan puts them, but for the clock and reset, which stand two tracks further apart
PIN_REFERENCE := $(BUILD)/floorplan/pin_reference.tcl
PIN_CHECK := $(if $(HANDOFF),--pin-reference $(PIN_REFERENCE) --pin-moves clk rst_n --pin-move-max 0.5)

$(PIN_REFERENCE): scripts/floorplan.py flow/settings.tcl $(BUILD)/synth/$(TOP).v
	mkdir -p $(@D)
	python3 scripts/floorplan.py --settings flow/settings.tcl --netlist $(BUILD)/synth/$(TOP).v --out $@ --report $(@D)/pin_reference.txt

check-floorplan: $(BUILD)/scan_stitch/$(TOP).odb $(if $(HANDOFF),$(PIN_REFERENCE))
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(BUILD)/scan_stitch/$(TOP).def \
	  --outline $(BUILD)/floorplan/outline.txt $(PIN_CHECK)

# A reference with one output pin a track higher must fail the pin check
check-pins-bad: $(BUILD)/scan_stitch/$(TOP).odb $(PIN_REFERENCE)
	mkdir -p $(BUILD)/tests/pins
	python3 -c 'import re, sys; print(re.sub(r"\{px_tvalid (\w+) ([\d.]+) ([\d.]+)\}", lambda m: "{px_tvalid %s %s %.2f}" % (m[1], m[2], float(m[3]) + 0.42), open(sys.argv[1]).read()), end="")' $(PIN_REFERENCE) > $(BUILD)/tests/pins/reference.tcl
	! cmp -s $(PIN_REFERENCE) $(BUILD)/tests/pins/reference.tcl
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(BUILD)/scan_stitch/$(TOP).def \
	  --pin-reference $(BUILD)/tests/pins/reference.tcl --pin-moves clk rst_n --pin-move-max 0.5 > $(BUILD)/tests/pins/log.txt
	grep 'FAIL  every pin at its reference place .*also moved: px_tvalid' $(BUILD)/tests/pins/log.txt
	sed 's/{px_tvalid Metal3 /{px_tvalid Metal2 /' $(PIN_REFERENCE) > $(BUILD)/tests/pins/layer.tcl
	! cmp -s $(PIN_REFERENCE) $(BUILD)/tests/pins/layer.tcl
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(BUILD)/scan_stitch/$(TOP).def \
	  --pin-reference $(BUILD)/tests/pins/layer.tcl --pin-moves clk rst_n --pin-move-max 0.5 > $(BUILD)/tests/pins/layer_log.txt
	grep 'FAIL  every pin at its reference place .*also moved: px_tvalid' $(BUILD)/tests/pins/layer_log.txt

# The hand-off level's final pins against the final DEF of fbd_eco, whose place in the chip it takes
ECO_FINAL_DEF := build/fbd_eco/final/$(TOP).def

pins-eco: $(BUILD)/final/$(TOP).odb
	test -f $(ECO_FINAL_DEF)
	python3 scripts/check_floorplan.py --settings $(SETTINGS) --def $(BUILD)/final/$(TOP).def \
	  --pin-reference $(ECO_FINAL_DEF) --pin-moves clk rst_n --pin-move-max 0.5 --pins-only > $(BUILD)/final/pins_eco.txt \
	  || { cat $(BUILD)/final/pins_eco.txt; exit 1; }
	cat $(BUILD)/final/pins_eco.txt

# A floorplan that breaks the rules must be refused: the check has to fail on the committed bad case.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --settings $(SETTINGS) --def tests/cases/floorplan_bad.def

stage-slack: $(BUILD)/duplicate/$(TOP).odb
	STAGE=duplicate $(LAYOUT_RUN) scripts/stage_slack.tcl

# A netlist without a seventh stage must be refused
stage-slack-bad:
	! NETLIST=tests/cases/stage_slack_missing.v REPORT=$(BUILD)/tests/stage_slack $(LAYOUT_RUN) scripts/stage_slack.tcl

# The last netlist of the placed flow, with its scan chains, against the RTL
equivalence: stitch
	$(MAKE) equivalence-run EQUIV_NETLIST=$(BUILD)/scan_stitch/$(TOP).v

ci-flow: stitch check-floorplan check-floorplan-bad stage-slack stage-slack-bad equivalence duplicate-loose power-estimate-bad

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The testbench, mutants and coverage on the RTL; the flow through global placement with its checks;
# the early sign-off of the constraints on the placed layout.
SIGNOFF := signoff run signoff/$(LEVEL).toml
CORES ?= 15

signoff-function:
	$(SIGNOFF) -j $(CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

signoff-early: stitch
	$(SIGNOFF) -j $(CORES) --early $(BUILD)/scan_stitch/$(TOP).def --out $(BUILD)/signoff-early

# The grade's ECO level on its patched RTL: lock, design and testbench
signoff-eco-bench:
	$(MAKE) ECO=1 eco-rtl
	signoff run signoff/$(CONFIG)_eco.toml -j $(CORES) --only lock,design,bench --out build/$(CONFIG)_eco/signoff-bench

# The compact level through scan stitching, with its floorplan check and the early sign-off
ci-compact:
	$(MAKE) ECO=1 eco-rtl
	$(MAKE) COMPACT=1 check-floorplan signoff-early

# The hand-off level: lock, design and testbench, and its flow through scan stitching with the floorplan check and the
# early sign-off
ci-handoff:
	$(MAKE) ECO=1 eco-rtl
	signoff run signoff/fbd_handoff.toml -j $(CORES) --only lock,design,bench --out build/fbd_handoff/signoff-bench
	$(MAKE) HANDOFF=1 check-floorplan check-pins-bad signoff-early

# The derivative: its benches as generated from the locked ones, lock, design and testbench, and its flow through scan
# stitching with the floorplan check and the early sign-off. A bench edited by hand must fail the generator's check.
BENCH_2048_TESTS := build/tests/bench_2048

bench-2048:
	python3 scripts/bench_2048.py --check

bench-2048-bad:
	rm -rf $(BENCH_2048_TESTS)
	mkdir -p $(BENCH_2048_TESTS)/tests
	cp -r tests/bench_2048 $(BENCH_2048_TESTS)/tests/
	sed -i '3s/^/\/\/ edited by hand\n/' $(BENCH_2048_TESTS)/tests/bench_2048/fbd_2048_tb.sv
	! python3 scripts/bench_2048.py --check --out $(BENCH_2048_TESTS) > $(BENCH_2048_TESTS)/log.txt 2>&1
	grep -q 'fbd_2048_tb.sv: differs from the generator' $(BENCH_2048_TESTS)/log.txt

ci-2048: bench-2048 bench-2048-bad
	$(MAKE) PIXELS=2048 eco-rtl
	signoff run signoff/fbd_2048.toml -j $(CORES) --only lock,design,bench --out build/fbd_2048/signoff-bench
	$(MAKE) PIXELS=2048 check-floorplan signoff-early

ci: signoff-function signoff-eco-bench ci-flow signoff-early gate-proof gate-proof-bad snapshot-sim snapshot-sim-bad ci-compact \
  ci-handoff ci-2048

# The whole sign-off on the routed layout and its GDS
# RECORD=--record renews runs/signoff.csv from this run; RELEASE=--release applies the release bars
signoff-full: gds
	$(SIGNOFF) -j $(CORES) $(RECORD) $(RELEASE) --out build/signoff-full-$(LEVEL)

# The kit's extra DRC rules alone, on the routed GDS; the whole sign-off leaves them out at this size
drc-extra: gds
	signoff run signoff/$(LEVEL)_drc_extra.toml -j $(CORES) --only drc --out build/signoff-drc-extra-$(LEVEL)

.PHONY: signoff-function signoff-eco-bench signoff-early ci-compact ci-handoff bench-2048 bench-2048-bad ci-2048 ci signoff-full drc-extra

# GATE PROOF
# No state-vector gate of the label table holds back a change while closed: the RTL's gate assertions, made
# combinational, proved in one step with every state bit and input free. Dropping the release from the allocated
# vector's gate must fail the proof.
GATE_PROOF := $(BUILD)/tests/gate_proof
gate_proof = ( mkdir -p $(GATE_PROOF)/$(1) && python3 scripts/gate_proof.py --rtl rtl/fbd_label_table.sv \
  --gate-model tb/models/sg13g2_slgcp_1.v --sources rtl/fbd_clock_gate.sv rtl/fbd_label_lowest.sv --out $(GATE_PROOF)/$(1) $(2) \
  && timeout 900 yosys -q -l $(GATE_PROOF)/$(1)/log.txt -s $(GATE_PROOF)/$(1)/proof.ys > /dev/null 2>&1 )

gate-proof:
	$(call gate_proof,good)
	grep -m1 'SAT proof finished - no model found: SUCCESS' $(GATE_PROOF)/good/log.txt

gate-proof-bad:
	! $(call gate_proof,bad,--drop-release)
	grep -m1 'proof did fail' $(GATE_PROOF)/bad/log.txt

.PHONY: gate-proof gate-proof-bad

# POWER RECORD
# Power by class, clock tree region, unit and SRAM from a whole sign-off run's power report
POWER_RUN ?= build/signoff-full-$(LEVEL)
POWER_RECORD ?= runs/power_record.rst
RUN_NAME ?= this run

power-record:
	python3 scripts/power_record.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(FINAL_NETLIST) \
	  --activity $(POWER_RUN)/activity/activity.tcl --run "$(RUN_NAME)" --out $(POWER_RECORD) \
	  --period $(if $(filter 115,$(GRADE)),8.7,7.69)

.PHONY: power-record

# OWN CHECKS
# What the sign-off command does not run: a scan shift through every chain, a four-state run in which no control
# output is unknown after reset, a timed run of the status crossing through resets, and TM2.bR on the GDS. Each has a
# bad case that must fail.
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
SCAN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_TRACE = python3 scripts/scan_shift_sim.py --liberty $(SCAN_LIBERTY) --settings $(SETTINGS) --models tb/models \
  --clocks clk,ring_clk
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(BUILD)/scan_stitch/$(TOP).v)
SCAN_NETLIST_STAGE := $(if $(wildcard $(FINAL_NETLIST)),final,stitch)
SCAN_FAULT = python3 scripts/scan_fault_netlist.py --liberty $(SCAN_LIBERTY) --settings $(SETTINGS) --netlist $(SCAN_NETLIST) \
  --chain 3
TOPMETAL2_GDS ?= $(BUILD)/final/$(TOP).gds

scan-sim: $(SCAN_NETLIST_STAGE)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --out $(BUILD)/scan_sim
	$(call scan_simulation,$(SCAN_NETLIST),$(BUILD)/scan_sim)

# A chain cut in the middle must stop the trace, and a flop whose scan enable is tied low must fail the shift
scan-sim-bad: $(SCAN_NETLIST_STAGE)
	mkdir -p $(BUILD)/tests/scan_cut $(BUILD)/tests/scan_enable
	$(SCAN_FAULT) --fault cut --out $(BUILD)/tests/scan_cut/$(TOP).v
	! $(SCAN_TRACE) --netlist $(BUILD)/tests/scan_cut/$(TOP).v --out $(BUILD)/tests/scan_cut > $(BUILD)/tests/scan_cut/trace.txt 2>&1
	grep 'chain 3 breaks' $(BUILD)/tests/scan_cut/trace.txt
	$(SCAN_FAULT) --fault enable --out $(BUILD)/tests/scan_enable/$(TOP).v
	$(SCAN_TRACE) --netlist $(BUILD)/tests/scan_enable/$(TOP).v --out $(BUILD)/tests/scan_enable > /dev/null
	! $(call scan_simulation,$(BUILD)/tests/scan_enable/$(TOP).v,$(BUILD)/tests/scan_enable)
	grep -q 'SCAN FAIL: 1 of 9 chains' $(BUILD)/tests/scan_enable/sim.txt

xcheck:
	$(call xcheck_simulation,$(BUILD)/xcheck)

# With blob_ready unknown, blob_valid must be seen unknown
xcheck-bad:
	! $(call xcheck_simulation,$(BUILD)/tests/xcheck_undriven,blob_ready)
	grep -q 'XCHECK FAIL: a control output was unknown' $(BUILD)/tests/xcheck_undriven/sim.txt

# The ring side's status copy against the snapshot register's last change, with real clocks at several ratios and core
# and ring resets at many phases. The first snapshot after a core reset waiting a fixed eight cycles must fail.
SNAPSHOT_RTL := rtl/fbd_sync.sv rtl/fbd_reset_sync.sv rtl/fbd_clock_gate.sv rtl/fbd_config.sv rtl/fbd_ring.sv
SNAPSHOT_TESTS ?= $(BUILD)/tests/snapshot

snapshot-sim:
	$(call snapshot_simulation,$(SNAPSHOT_TESTS)/good,.)

snapshot-sim-bad:
	rm -rf $(SNAPSHOT_TESTS)/bad
	mkdir -p $(SNAPSHOT_TESTS)/bad/rtl
	cp $(SNAPSHOT_RTL) $(SNAPSHOT_TESTS)/bad/rtl/
	patch -p1 -s -F 0 -d $(SNAPSHOT_TESTS)/bad --no-backup-if-mismatch < tests/faults/snapshot_fixed_wait.patch
	! $(call snapshot_simulation,$(SNAPSHOT_TESTS)/bad,$(SNAPSHOT_TESTS)/bad)
	grep -q '^SNAPSHOT FAIL at .* within one core period' $(SNAPSHOT_TESTS)/bad/sim.txt

topmetal2: $(TOPMETAL2_GDS)
	$(KLAYOUT_PYTHON) scripts/topmetal2_check.py $(TOPMETAL2_GDS)

topmetal2-bad:
	$(KLAYOUT_PYTHON) scripts/topmetal2_bad_gds.py $(BUILD)/tests/topmetal2_bad.gds
	! $(KLAYOUT_PYTHON) scripts/topmetal2_check.py $(BUILD)/tests/topmetal2_bad.gds > $(BUILD)/tests/topmetal2_bad.txt
	cat $(BUILD)/tests/topmetal2_bad.txt
	grep -q '^TM2.bR violations: 1 ' $(BUILD)/tests/topmetal2_bad.txt

# Static IR drop at the slow corner: the workload's activity on the final netlist, priced with the slow views and fed
# at 1.08 V from the TopMetal1 straps; the sign-off command prices it at the typical corner. A limit of 0.001% must
# fail.
ir-slow: scripts/ir_slow.tcl $(BUILD)/final/$(TOP).odb $(POWER_DIR)/final/activity.vcd
	$(call layout_script,final/ir_slow,scripts/ir_slow.tcl)

ir-slow-bad: scripts/ir_slow.tcl $(BUILD)/final/$(TOP).odb $(POWER_DIR)/final/activity.vcd
	mkdir -p $(BUILD)/tests/ir_slow
	! LIMIT_PCT=0.001 REPORT=$(BUILD)/tests/ir_slow/ir_slow.txt $(LAYOUT_RUN) -log $(BUILD)/tests/ir_slow/log.txt \
	  scripts/ir_slow.tcl > /dev/null
	grep 'slow IR drop: .* over the 0.0% limit' $(BUILD)/tests/ir_slow/log.txt

# Moves after the clock tree: the places of every later stage against those that the tree was built for. The compact
# level holds its sinks, clock gates and tree buffers in place once the tree stands, so none may move, and no stage may
# move more than a tenth of the other cells, which a placement of every cell would. With the placement before the tree
# standing in for the tree's places, or with no share allowed, the check must fail.
SINK_MOVE_LIMIT ?= 0
# The hand-off level holds each later stage to 5% of the other cells
MOVED_LIMIT_PCT ?= $(if $(HANDOFF),5,10)
MOVE_STAGES := $(foreach stage,cts route hold final,--stage $(stage) $(BUILD)/$(stage)/$(TOP).def)
placement_moves = python3 scripts/placement_moves.py --sink-limit $(SINK_MOVE_LIMIT) --moved-limit $(MOVED_LIMIT_PCT)

placement-moves: scripts/placement_moves.py $(BUILD)/final/$(TOP).odb
	$(placement_moves) --stage tree $(BUILD)/cts/tree.def $(MOVE_STAGES) --out $(BUILD)/final/moves.txt

placement-moves-bad: scripts/placement_moves.py $(BUILD)/cts/$(TOP).odb
	mkdir -p $(BUILD)/tests/moves
	! $(placement_moves) --stage tree $(BUILD)/place/$(TOP).def --stage cts $(BUILD)/cts/$(TOP).def \
	  --out $(BUILD)/tests/moves/moves.txt > $(BUILD)/tests/moves/log.txt 2>&1
	grep 'a clock sink or tree cell moved .* after the tree was built' $(BUILD)/tests/moves/log.txt
	! python3 scripts/placement_moves.py --sink-limit $(SINK_MOVE_LIMIT) --moved-limit 0 --stage tree $(BUILD)/cts/tree.def \
	  --stage cts $(BUILD)/cts/$(TOP).def --out $(BUILD)/tests/moves/share.txt > $(BUILD)/tests/moves/share_log.txt 2>&1
	grep 'cts moved .* of the other cells after the tree was built, over the 0.0% limit' $(BUILD)/tests/moves/share_log.txt

# The route stage's tightest global-route area once the router's iterations end (tools/tools.mk)
ROUTE_MARGIN_PCT ?= 95

# Cell density beside each spare group on the final layout, the room in which a metal-only ECO routes; a report
spare-room: scripts/spare_room.py $(BUILD)/final/$(TOP).odb
	python3 scripts/spare_room.py --def $(BUILD)/final/$(TOP).def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --out $(BUILD)/final/spare_room.txt

COMPACT_CHECKS := $(if $(or $(FRESH),$(WIDE)),placement-moves placement-moves-bad route-margin route-margin-bad)

own-checks: scan-sim scan-sim-bad xcheck xcheck-bad snapshot-sim snapshot-sim-bad topmetal2 topmetal2-bad gate-proof \
  gate-proof-bad ir-slow ir-slow-bad $(COMPACT_CHECKS)

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad snapshot-sim snapshot-sim-bad topmetal2 topmetal2-bad ir-slow ir-slow-bad \
  placement-moves placement-moves-bad spare-room own-checks

# VIEW CHECKS
# The abstract against the layout and the floorplan's pin rules, each timing view against the block's own port
# timing at its corner, the netlist and the parasitics against the final database, and each constraint view against
# the committed constraints of its mode. Each has a bad case that must fail.
VIEW_TESTS := $(BUILD)/tests/views
FINAL_DEF := $(BUILD)/final/$(TOP).def
SDC_func := constraints/$(CONFIG).sdc
SDC_shift := constraints/$(CONFIG)_shift.sdc

check-abstract: $(VIEW_DIR)/$(TOP).lef
	python3 scripts/check_lef_view.py --settings $(SETTINGS) --lef $< --def $(FINAL_DEF)

# A pin moved from the east edge to the west edge
check-abstract-bad: $(VIEW_DIR)/$(TOP).lef
	mkdir -p $(VIEW_TESTS)
	python3 scripts/view_bad_cases.py abstract --in $< --out $(VIEW_TESTS)/$(TOP).lef
	! python3 scripts/check_lef_view.py --settings $(SETTINGS) --lef $(VIEW_TESTS)/$(TOP).lef --def $(FINAL_DEF) \
	  > $(VIEW_TESTS)/abstract.txt
	grep 'FAIL .* on the east edge; misplaced' $(VIEW_TESTS)/abstract.txt

$(VIEW_DIR)/check_%/port_timing.txt: scripts/port_timing.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final/$(TOP).odb \
  $(VIEW_DIR)/$(TOP)_%.spef
	$(call layout_script,views/check_$*,scripts/port_timing.tcl,CORNER=$* REPORT=$@)

LIBERTY_CHECKS := $(addprefix check-liberty-,$(VIEW_CORNERS))

check-liberty: $(LIBERTY_CHECKS)

$(LIBERTY_CHECKS): check-liberty-%: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/check_%/port_timing.txt
	python3 scripts/check_liberty_view.py --liberty $< --timing $(word 2,$^)

# One setup arc 100 ps longer than the block's
check-liberty-bad: $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_DIR)/check_slow/port_timing.txt
	mkdir -p $(VIEW_TESTS)
	python3 scripts/view_bad_cases.py liberty --in $< --out $(VIEW_TESTS)/$(TOP)_slow.lib
	! python3 scripts/check_liberty_view.py --liberty $(VIEW_TESTS)/$(TOP)_slow.lib --timing $(word 2,$^) \
	  > $(VIEW_TESTS)/liberty.txt
	grep 'FAIL  setup at inputs: worst difference 100.0 ps' $(VIEW_TESTS)/liberty.txt

$(VIEW_DIR)/check_netlist/database.txt: scripts/database_connections.tcl $(SETTINGS) $(BUILD)/final/$(TOP).odb
	$(call layout_script,views/check_netlist,scripts/database_connections.tcl,REPORT=$@)

check-netlist: $(VIEW_DIR)/check_netlist/database.txt $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_slow.spef $(VIEW_DIR)/$(TOP)_fast.spef
	python3 scripts/check_netlist_view.py --database $< --netlist $(word 2,$^) --spef $(word 3,$^)
	python3 scripts/check_netlist_view.py --database $< --spef $(word 4,$^)

# One cell swapped for its twin in the netlist, one connection missing from the parasitics
check-netlist-bad: $(VIEW_DIR)/check_netlist/database.txt $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_slow.spef
	mkdir -p $(VIEW_TESTS)
	python3 scripts/view_bad_cases.py netlist --in $(word 2,$^) --out $(VIEW_TESTS)/$(TOP).v
	! python3 scripts/check_netlist_view.py --database $< --netlist $(VIEW_TESTS)/$(TOP).v > $(VIEW_TESTS)/netlist.txt
	grep 'FAIL  netlist: every instance of the database.s cell; ' $(VIEW_TESTS)/netlist.txt
	python3 scripts/view_bad_cases.py parasitics --in $(word 3,$^) --out $(VIEW_TESTS)/$(TOP).spef
	! python3 scripts/check_netlist_view.py --database $< --spef $(VIEW_TESTS)/$(TOP).spef > $(VIEW_TESTS)/parasitics.txt
	grep 'FAIL  parasitics: .* 1 unmatched' $(VIEW_TESTS)/parasitics.txt

$(VIEW_DIR)/check_%/committed.txt: scripts/endpoint_slacks.tcl $(SETTINGS) $(CONSTRAINTS) $(BUILD)/final/$(TOP).odb \
  $(VIEW_DIR)/$(TOP)_slow.spef
	$(call layout_script,views/check_$*,scripts/endpoint_slacks.tcl,SDC=$(SDC_$*) REPORT=$@)

CONSTRAINT_CHECKS := $(addprefix check-constraints-,$(VIEW_MODES))

check-constraints: $(CONSTRAINT_CHECKS)

$(CONSTRAINT_CHECKS): check-constraints-%: $(VIEW_DIR)/$(TOP)_%.sdc $(VIEW_DIR)/check_%/committed.txt
	$(call layout_script,views/check_$*_view,scripts/endpoint_slacks.tcl,SDC=$< REFERENCE=$(word 2,$^) \
	  REPORT=$(VIEW_DIR)/check_$*_view/slacks.txt)
	grep 'constraints check: passed' $(VIEW_DIR)/check_$*_view/log.txt

# One late output delay 1 ns longer than committed
check-constraints-bad: $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/check_func/committed.txt
	mkdir -p $(VIEW_TESTS)
	python3 scripts/view_bad_cases.py constraints --in $< --out $(VIEW_TESTS)/$(TOP)_func.sdc
	! SDC=$(VIEW_TESTS)/$(TOP)_func.sdc REFERENCE=$(word 2,$^) REPORT=$(VIEW_TESTS)/slacks.txt \
	  $(LAYOUT_RUN) -log $(VIEW_TESTS)/constraints.txt scripts/endpoint_slacks.tcl > /dev/null
	grep '1 endpoints time otherwise' $(VIEW_TESTS)/constraints.txt

view-checks: check-abstract check-abstract-bad check-liberty check-liberty-bad check-netlist check-netlist-bad \
  check-constraints check-constraints-bad

.PHONY: check-abstract check-abstract-bad check-liberty $(LIBERTY_CHECKS) check-liberty-bad check-netlist \
  check-netlist-bad check-constraints $(CONSTRAINT_CHECKS) check-constraints-bad view-checks

# SIGN-OFF
# The whole sign-off from the committed files: the layout to GDS, the hand-off views and their checks, the sign-off
# command and the project's own checks on the routed layout.
stage-slack-final: $(BUILD)/final/$(TOP).odb $(VIEW_DIR)/$(TOP)_slow.spef
	STAGE=final $(LAYOUT_RUN) scripts/stage_slack.tcl

# The own checks run in a make of their own once the final netlist and GDS exist, so that the scan shift takes the
# final netlist, which this make could not see when it started
# The derivative's workload with delay 1, which reads M0 on every beat, priced by the sign-off's power check alone
power-delay1: gds
	signoff run signoff/$(LEVEL).toml -D power_case=workload_delay1 -j $(CORES) --only power --out build/signoff-power-delay1-$(LEVEL)

signoff-grade: signoff-full views view-checks clock-report stage-slack-final $(if $(WIDE),power-delay1)
	$(MAKE) own-checks

# Both grades and their ECO levels from the same commit. A grade's layout is built first, since its ECO level starts
# from its final database; then the base and the ECO level are signed off side by side.
SIGNOFF_GRADES := $(addprefix signoff-,115 130)
ECO_SIGNOFF_GRADES := $(addprefix signoff-eco-,115 130)
LAYOUT_GRADES := $(addprefix layout-,115 130)

signoff: $(SIGNOFF_GRADES) $(ECO_SIGNOFF_GRADES) signoff-compact signoff-handoff pins-handoff signoff-2048

$(LAYOUT_GRADES): layout-%:
	$(MAKE) GRADE=$* gds

$(SIGNOFF_GRADES): signoff-%: layout-%
	$(MAKE) GRADE=$* signoff-grade

# Both ECO levels read one patched copy of the RTL, made once before them
patched-rtl:
	$(MAKE) ECO=1 eco-rtl

$(ECO_SIGNOFF_GRADES): signoff-eco-%: layout-% patched-rtl
	$(MAKE) GRADE=$* ECO=1 signoff-grade

# The compact level has a layout of its own on the patched RTL
layout-compact: patched-rtl
	$(MAKE) COMPACT=1 gds

signoff-compact: layout-compact
	$(MAKE) COMPACT=1 signoff-grade

# The hand-off level has a layout of its own on the patched RTL at the 115 MHz grade's outline
layout-handoff: patched-rtl
	$(MAKE) HANDOFF=1 gds

signoff-handoff: layout-handoff
	$(MAKE) HANDOFF=1 signoff-grade

# Its pins against fbd_eco's, once both layouts stand
pins-handoff: layout-handoff signoff-eco-115
	$(MAKE) HANDOFF=1 pins-eco

# The 2,048-pixel derivative on a patched copy of its own
layout-2048:
	$(MAKE) PIXELS=2048 gds

signoff-2048: layout-2048
	$(MAKE) PIXELS=2048 signoff-grade

.PHONY: stage-slack-final power-delay1 signoff-grade signoff patched-rtl $(SIGNOFF_GRADES) $(ECO_SIGNOFF_GRADES) $(LAYOUT_GRADES) \
  layout-compact signoff-compact layout-handoff signoff-handoff pins-handoff layout-2048 signoff-2048
