# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

THREADS ?= 8
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
TIME := /usr/bin/time -f "%e s %M KB"

# LAYOUT STAGES
# A stage fails when the constraints name an object that the design lacks, which the tool only warns of.
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)
define layout_stage
	mkdir -p $(BUILD)/$(1)
	$(TIME) -o $(BUILD)/$(1)/runtime.txt $(LAYOUT_RUN) -log $(BUILD)/$(1)/log.txt flow/$(1).tcl > /dev/null
	! grep -E '$(UNMATCHED)' $(BUILD)/$(1)/log.txt
endef

# A layout script whose folder is not named after it; the third argument sets its environment
define layout_script
	mkdir -p $(BUILD)/$(1)
	$(3) $(TIME) -o $(BUILD)/$(1)/runtime.txt $(LAYOUT_RUN) -log $(BUILD)/$(1)/log.txt $(2) > /dev/null
	! grep -E '$(UNMATCHED)' $(BUILD)/$(1)/log.txt
endef

# SYNTHESIS
$(BUILD)/synth/$(TOP).v: tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(TIME) -o $(@D)/runtime.txt $(SYNTHESIS) tools/synth.tcl $(DESIGN_JSON) constraints/$(CONFIG).sdc $(@D) $(THREADS) "$(SRAM_MASTERS)" "$(DEFINES)" \
	  > $(@D)/log.txt 2>&1 \
	  || { tail -20 $(@D)/log.txt; exit 1; }
	grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(@D)/log.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with the
# reference and the netlists one level below. The scan outputs leave every side; scan_en is held low.
# It pairs registers one to one, so the proof runs in two jobs: the reference against the netlist that enters
# duplication, and that netlist against the last one, with a hint that maps each copy to its register.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_NETLIST ?= $(BUILD)/scan_stitch/$(TOP).v
EQUIV_SINGLE ?= $(BUILD)/place/$(TOP).v
EQUIV_COPIES ?= $(BUILD)/duplicate/copies.txt

$(BUILD)/eqcheck/ref/$(TOP).v: $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D ,$(DEFINES)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

# Data registers without a reset may power up as the proof needs once the reset has been seen. Where the reference
# holds an x (the findings name it), the netlist may take any value there; otherwise it must match every value.
EQUIV_LIBS = -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|' -e 's|,\]|]|' -e 's|@THREADS@|$(THREADS)|'

$(BUILD)/eqcheck/job.yaml: tools/eqcheck.yaml $(BUILD)/synth/$(TOP).v $(BUILD)/eqcheck/ref/$(TOP).v
	mkdir -p $(@D)
	golden_x=$$(grep -q '^x ' $(BUILD)/eqcheck/ref/findings.txt && echo dont_care || echo free); \
	sed $(EQUIV_LIBS) -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@STAGES@|$(realpath $(BUILD))/synth/stages|' tools/eqcheck.yaml > $@
	grep -E '^(golden_x|unset_registers):' $@

$(BUILD)/eqcheck/copies.yaml: tools/eqcheck_copies.yaml
	mkdir -p $(@D)
	sed $(EQUIV_LIBS) tools/eqcheck_copies.yaml > $@

# Job $(1) with its output in $(2)
equivalence_job = cd $(EQUIV_DIR) && $(TIME) -o runtime_$(2).txt $(EQUIVALENCE) --config $(1) > $(2).txt 2>&1; status=$$?; \
  grep -E 'Verdict|VERIFIED' $(2).txt; exit $$status

equivalence-run: $(BUILD)/eqcheck/ref/$(TOP).v $(BUILD)/eqcheck/job.yaml $(BUILD)/eqcheck/copies.yaml $(EQUIV_NETLIST) \
  $(EQUIV_SINGLE) $(EQUIV_COPIES)
	mkdir -p $(BUILD)/eqcheck/single $(BUILD)/eqcheck/net $(BUILD)/eqcheck/copies
	python3 scripts/netlist_without_ports.py $(EQUIV_SINGLE) $(BUILD)/eqcheck/single/$(TOP).v scan_out
	python3 scripts/netlist_without_ports.py $(EQUIV_NETLIST) $(BUILD)/eqcheck/net/$(TOP).v scan_out
	python3 tools/copy_hints.py $(EQUIV_COPIES) $(BUILD)/eqcheck/copies/hints.lec
	$(call equivalence_job,job.yaml,run)
	$(call equivalence_job,copies.yaml,run_copies)

# The second job found a difference, not only no proof
equivalence_differs = grep -E 'Verdict: NOT-EQUIVALENT' $(BUILD)/eqcheck/run_copies.txt

# OWN SIMULATIONS
# Every run is four-state. The SRAMs run their functional models.
SIMULATE = timeout 1800 $(SIMULATOR) sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(master).v) \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Scan shift of netlist $(1) with the chains traced into folder $(2). The kit's cells come from a library file, so
# the models in tb/models take the place of its scan flops and clock gate: the kit's flops update in the same
# step as their clock, and a flop behind a clock gate could then take its neighbour's new value.
scan_simulation = ( $(SIMULATE) -nospecify --top $(basename $(notdir $(SCAN_BENCH))) -f $(2)/chains.f $(wildcard tb/models/*.v) $(1) \
  $(SRAM_MODELS) -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v $(SCAN_BENCH) > $(2)/sim.txt 2>&1 \
  && grep -q '^SCAN PASS' $(2)/sim.txt; status=$$?; grep -E '^(chain|SCAN)|ERROR' $(2)/sim.txt; exit $$status )

# Four-state run of the RTL into folder $(1); $(2), when given, names an input that the bench leaves unknown
xcheck_simulation = ( mkdir -p $(1) && $(SIMULATE) $(if $(2),-DUNDRIVEN=$(2)) $(addprefix -D,$(DEFINES)) \
  --top $(basename $(notdir $(XCHECK_BENCH))) tb/models/sg13g2_slgcp_1.v $(RTL_FILES) $(SRAM_MODELS) $(XCHECK_BENCH) > $(1)/sim.txt 2>&1 \
  && grep -q '^XCHECK PASS' $(1)/sim.txt; status=$$?; tail -4 $(1)/sim.txt; exit $$status )

# Timed run of the status crossing in RTL folder $(2) into folder $(1)
snapshot_simulation = ( mkdir -p $(1) && $(SIMULATE) --top fbd_snapshot_tb tb/models/sg13g2_slgcp_1.v \
  $(addprefix $(2)/,$(SNAPSHOT_RTL)) tests/snapshot/fbd_snapshot_tb.sv > $(1)/sim.txt 2>&1 \
  && grep -q '^SNAPSHOT PASS' $(1)/sim.txt; status=$$?; grep -E '^(clocks|[0-9.]+/|SNAPSHOT)' $(1)/sim.txt; exit $$status )

# Workload run of netlist $(1) for the power estimate, with the activity of the design under test dumped into
# $(2)/activity.vcd. The models in tb/models replace the kit's scan flops and clock gate, as in the scan shift. A dump
# from a run without BENCH PASS is removed, so that no estimate can be made from it.
power_simulation = ( mkdir -p $(2) && rm -f $(2)/activity.vcd && $(TIME) -o $(2)/sim_runtime.txt $(SIMULATE) -nospecify \
  --top $(BENCH_TOP) --top fbd_activity_dump -DACTIVITY_BENCH=$(BENCH_TOP) $(wildcard tb/models/*.v) $(1) $(SRAM_MODELS) \
  -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v $(BENCH_FILES) scripts/activity_dump.sv +case=$(WORKLOAD_CASE) \
  +vcd=$(2)/activity.vcd > $(2)/sim.txt 2>&1 && grep -q '^BENCH PASS' $(2)/sim.txt; status=$$?; tail -3 $(2)/sim.txt; \
  [ $$status -eq 0 ] || rm -f $(2)/activity.vcd; exit $$status )

# CELLS BY UNIT
# Each unit is synthesized alone, so the sum differs a little from the whole block's count.
UNIT_MODULES := fbd_input fbd_coreg fbd_decomp fbd_background fbd_label fbd_blob_queue fbd_ring fbd_config

unit-cells: $(BUILD)/synth/$(TOP).v
	mkdir -p $(BUILD)/units
	for unit in $(UNIT_MODULES); do \
	  $(SYNTHESIS) tools/unit_cells.tcl $(DESIGN_JSON) $$unit $(BUILD)/units/$$unit.txt $(THREADS) "$(SRAM_MASTERS)" "$(DEFINES)" \
	    > $(BUILD)/units/$$unit.log 2>&1 \
	    || { tail -20 $(BUILD)/units/$$unit.log; exit 1; }; \
	done
	python3 tools/unit_table.py $(BUILD)/units $(BUILD)/synth/cells.txt | tee $(BUILD)/units/table.txt

.PHONY: unit-cells

# ROUTE MARGIN
# The tightest area of the route stage's first global route once the router's own iterations end, as the router
# reports it (GRT-9011), against ROUTE_MARGIN_PCT of what detailed routing can fill. A limit of 50% must fail.
route_tightest = grep -m1 'GRT-9011' $(BUILD)/route/log.txt | sed -nE 's/.* um: ([0-9]+)% of what detailed routing can fill.*/\1/p'

route-margin: $(BUILD)/route/$(TOP).odb
	tightest=$$($(route_tightest)); echo "tightest global-route area: $${tightest:-not reported}%, limit $(or $(ROUTE_MARGIN_PCT),unset)%"; \
	  [ -n "$$tightest" ] && [ -n "$(ROUTE_MARGIN_PCT)" ] && [ "$$tightest" -le "$(ROUTE_MARGIN_PCT)" ]

route-margin-bad: $(BUILD)/route/$(TOP).odb
	mkdir -p $(BUILD)/tests
	! $(MAKE) --no-print-directory route-margin ROUTE_MARGIN_PCT=50 > $(BUILD)/tests/route_margin.txt 2>&1
	grep -E '^tightest global-route area: [0-9]+%, limit 50%' $(BUILD)/tests/route_margin.txt

.PHONY: route-margin route-margin-bad
