# Targets that signoff does not judge as the requirements state them, measured by the project's own scripts

MEASURE := $(BUILD)/measure
MEASURE_TIMED = /usr/bin/time -f "$@: %e s" -a -o $(MEASURE)/times.log

# Inputs: the flow's final databases
MEASURE_SLICE_DB ?= $(SLICE)/final.odb
MEASURE_CLUSTER_DB ?= $(CLUSTER)/final.odb

LAYOUT_TARGETS = env LAYOUT_SLICE_DB=$(MEASURE_SLICE_DB) LAYOUT_CLUSTER_DB=$(MEASURE_CLUSTER_DB) \
  openroad -no_init -threads 1 -exit scripts/measure/layout_targets.tcl
LAYOUT_BAD_CASE := tests/cases/layout_targets_bad

.PHONY: measure measure-bad layout-targets layout-targets-bad

measure: layout-targets

measure-bad: layout-targets-bad

# SLVT share, slice utilization and channel widths
layout-targets:
	@mkdir -p $(MEASURE)
	$(MEASURE_TIMED) $(LAYOUT_TARGETS) > $(MEASURE)/layout_targets.log 2>&1 || { grep -E "^(PASS|OPEN|FAIL|LAYOUT|Error)" $(MEASURE)/layout_targets.log; exit 1; }
	grep -E "^(PASS|OPEN|FAIL|LAYOUT)" $(MEASURE)/layout_targets.log

# The check must fail on a cluster whose slices are spread past the channel limit. The expected
# line is a pattern, since the channel widths are those of whichever layout is measured.
layout-targets-bad:
	@mkdir -p $(MEASURE)
	! PENDING_FILE=/dev/null LAYOUT_EDIT=$(LAYOUT_BAD_CASE)/spread_slices.tcl $(LAYOUT_TARGETS) > $(MEASURE)/layout_targets_bad.log 2>&1
	grep -E "^(FAIL|LAYOUT)" $(MEASURE)/layout_targets_bad.log
	grep -qE -f $(LAYOUT_BAD_CASE)/expected.txt $(MEASURE)/layout_targets_bad.log

# ---------------------------------------------------------------------------------------------
# Flat timing of the cluster with every slice copy's own netlist and parasitics, one sta session
# for each mode and corner

MEASURE_THREADS ?= 2
FLAT_DIR := $(MEASURE)/flat_timing
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/final.spef
FLAT_CLUSTER_NETLIST ?= $(CLUSTER)/final.v
FLAT_CLUSTER_SPEF ?= $(CLUSTER)/final.spef
FLAT_SLICE_REPORT ?= $(SLICE)/reports/final_slack.rpt
FLAT_CLUSTER_REPORT ?= $(CLUSTER)/reports/final_slack.rpt
FLAT_BAD_CASE := tests/cases/flat_timing_bad

FLAT_TIMING = env FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) \
  FLAT_SLICE_REPORT=$(FLAT_SLICE_REPORT) FLAT_CLUSTER_REPORT=$(FLAT_CLUSTER_REPORT) \
  sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/measure/flat_timing.tcl

# A session that fails leaves its figures missing, which the verdict then fails on
define flat_session
	/usr/bin/time -f "flat-timing $(2) $(3): %e s" -a -o $(MEASURE)/times.log \
	  env FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) $(4) $(FLAT_TIMING) > $(1)/$(2)_$(3).log 2>&1 \
	  || grep -E "^Error" $(1)/$(2)_$(3).log

endef

.PHONY: flat-timing flat-timing-bad ir-maps ir-maps-bad

measure: flat-timing ir-maps

measure-bad: flat-timing-bad ir-maps-bad

flat-timing:
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.txt $(FLAT_DIR)/boundary.spef
	$(foreach mode,func shift bist,$(foreach corner,SS FF,$(call flat_session,$(FLAT_DIR),$(mode),$(corner))))
	env FLAT_OUT=$(FLAT_DIR) $(FLAT_TIMING) > $(FLAT_DIR)/verdict.log 2>&1 || { grep -E "^(PASS|OPEN|FAIL|FLAT|BROADCAST|Error)" $(FLAT_DIR)/verdict.log; exit 1; }
	grep -E "^(PASS|OPEN|FAIL|FLAT|BROADCAST)" $(FLAT_DIR)/verdict.log

# The check must fail on a slice copy whose cells are three times slower on the late side, as a
# tree that reaches one copy late would make them, and on a copy that no broadcast path reaches
flat-timing-bad:
	rm -rf $(MEASURE)/flat_timing_bad
	@mkdir -p $(MEASURE)/flat_timing_bad
	$(call flat_session,$(MEASURE)/flat_timing_bad,func,FF,FLAT_EDIT=$(FLAT_BAD_CASE)/late_slice.tcl)
	! env PENDING_FILE=/dev/null FLAT_OUT=$(MEASURE)/flat_timing_bad FLAT_SESSIONS=func_FF $(FLAT_TIMING) > $(MEASURE)/flat_timing_bad/verdict.log 2>&1
	grep -E "^(PASS|OPEN|FAIL|BROADCAST)" $(MEASURE)/flat_timing_bad/verdict.log
	grep -qE -f $(FLAT_BAD_CASE)/expected.txt $(MEASURE)/flat_timing_bad/verdict.log
	grep -qE -f $(FLAT_BAD_CASE)/expected_broadcast.txt $(MEASURE)/flat_timing_bad/verdict.log

# ---------------------------------------------------------------------------------------------
# Static drop of each rail through both levels at 1.25 times peak power, and its maps, from the
# voltage files of the two levels' sign-off runs

IR_DIR := $(MEASURE)/ir_maps
IR_SIGNOFF ?= $(BUILD)/signoff
IR_BAD := $(MEASURE)/ir_maps_bad
IR_BAD_CASE := tests/cases/ir_maps_bad
IR_INPUTS := report.json layout/final.def ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv

IR_MAPS = python3 scripts/measure/ir_maps.py

ir-maps:
	@mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/*
	$(MEASURE_TIMED) $(IR_MAPS) $(IR_DIR) $(IR_SIGNOFF)/mvr_slice $(IR_SIGNOFF)/mvr_cluster > $(IR_DIR)/maps.log 2>&1 \
	  || { cat $(IR_DIR)/maps.log; exit 1; }
	env IR_OUT=$(IR_DIR) tclsh scripts/measure/ir_maps.tcl > $(IR_DIR)/verdict.log 2>&1 \
	  || { grep -E "^(PASS|OPEN|FAIL|IR|Error)" $(IR_DIR)/verdict.log; exit 1; }
	grep -E "^(PASS|OPEN|FAIL|IR)" $(IR_DIR)/verdict.log

# The check must fail on a solver log whose IR report lost its worst drop, and on a voltage file with
# a line that does not parse. Each case links the sign-off outputs into a folder of its own and puts
# its broken file in place of one of them.
define ir_bad_case
	rm -rf $(IR_BAD)/$(1)
	for level in mvr_slice mvr_cluster; do for input in $(IR_INPUTS); do \
	  mkdir -p $(IR_BAD)/$(1)/signoff/$$level/$$(dirname $$input); \
	  ln -s $(abspath $(IR_SIGNOFF))/$$level/$$input $(IR_BAD)/$(1)/signoff/$$level/$$input; \
	done; done
	ln -sf $(abspath $(IR_BAD_CASE))/$(2) $(IR_BAD)/$(1)/signoff/$(3)
	! PENDING_FILE=/dev/null $(IR_MAPS) $(IR_BAD)/$(1) $(IR_BAD)/$(1)/signoff/mvr_slice $(IR_BAD)/$(1)/signoff/mvr_cluster > $(IR_BAD)/$(1)/maps.log 2>&1
	expected="$$(grep "^$(1) " $(IR_BAD_CASE)/expected.txt | cut -d' ' -f2-)"; \
	  test -n "$$expected" && grep -qF "$$expected" $(IR_BAD)/$(1)/maps.log

endef

ir-maps-bad:
	$(call ir_bad_case,report_cut,VSS_report_cut.log,mvr_cluster/ir/VSS.log)
	$(call ir_bad_case,pin_unparsed,VDD_pin_unparsed.voltage.csv,mvr_slice/ir/VDD.voltage.csv)

# ---------------------------------------------------------------------------------------------
# Idle power against full load, standard cells only, from the bench's workload run on the netlists.
# The run is simulated twice on the same build: first for the FIGURE lines that bound the sustained
# load and idle windows, then with SAIF snapshots at the window edges.

IDLE_SLICE_NETLIST ?= $(SLICE)/final.v
IDLE_CLUSTER_NETLIST ?= $(CLUSTER)/final.v
IDLE_SLICE_SPEF ?= $(SLICE)/final.spef
IDLE_CLUSTER_SPEF ?= $(CLUSTER)/final.spef
# The specification's idle limit, at the corner of its targets
IDLE_CORNER := SS
IDLE_LIMIT_PCT := 15
IDLE_CORES ?= 2
IDLE := $(MEASURE)/idle_ratio
IDLE_BAD := $(MEASURE)/idle_ratio_bad
IDLE_BAD_CASE := tests/cases/idle_ratio_bad
IDLE_SCOPE := TOP/mvr_cluster_tb/dut
IDLE_CLOCK := clk_geo
IDLE_BENCH = $(shell jq -r '.bench.files[]' designs/mvr_cluster.json)
IDLE_SOURCES = scripts/measure/idle_ratio.vlt $(IDLE)/cells.v tb/gate/asap7_clock_gates.v $(IDLE_BENCH)

.PHONY: idle-ratio idle-ratio-bad

measure: idle-ratio

measure-bad: idle-ratio-bad

$(IDLE)/cells.v: scripts/sim/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -l $(IDLE)/cells.log -c scripts/sim/cell_models.tcl

$(IDLE)/mvr_slice.sim.v: $(IDLE_SLICE_NETLIST) scripts/sim/prepare_netlist.py
	@mkdir -p $(@D)
	python3 scripts/sim/prepare_netlist.py $< $@

$(IDLE)/mvr_cluster.sim.v: $(IDLE_CLUSTER_NETLIST) scripts/sim/prepare_netlist.py
	@mkdir -p $(@D)
	python3 scripts/sim/prepare_netlist.py $< $@

# The bad case holds the root clock gates of the slices and the crossbar open
$(IDLE_BAD)/%.sim.v: $(IDLE)/%.sim.v $(IDLE_BAD_CASE)/open_clock_gates.py
	@mkdir -p $(@D)
	python3 $(IDLE_BAD_CASE)/open_clock_gates.py $< $@

.SECONDARY: $(IDLE_BAD)/mvr_slice.sim.v $(IDLE_BAD)/mvr_cluster.sim.v

$(MEASURE)/%/obj/idle_sim: $(IDLE_SOURCES) $(MEASURE)/%/mvr_slice.sim.v $(MEASURE)/%/mvr_cluster.sim.v \
  scripts/measure/idle_ratio.cpp
	@mkdir -p $(@D)
	$(MEASURE_TIMED) verilator --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	  -j $(IDLE_CORES) -O1 -Wno-fatal -Wno-lint -Wno-style --top-module mvr_cluster_tb --Mdir $(@D) -o idle_sim \
	  $^ > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Both runs must print BENCH PASS, since the bench can end without an error status on a failure
define idle_activity
	rm -f $(1)/*.saif
	$(MEASURE_TIMED) $(1)/obj/idle_sim +test=workload > $(1)/windows.log 2>&1 || { tail -20 $(1)/windows.log; exit 1; }
	python3 scripts/measure/idle_ratio.py snapshots $(1)/windows.log $(1) > $(1)/snapshots.args
	$(MEASURE_TIMED) $(1)/obj/idle_sim +test=workload $$(cat $(1)/snapshots.args) > $(1)/activity.log 2>&1 || \
	  { tail -20 $(1)/activity.log; exit 1; }
	python3 scripts/measure/idle_ratio.py activity $(1)/windows.log $(1)/activity.log $(1) $(IDLE_SCOPE) \
	  $(IDLE_CLOCK) $(1)/mvr_slice.sim.v $(1)/mvr_cluster.sim.v
endef

# A synthesized netlist is measured without parasitics by setting its SPEF variable empty
idle_power = env IDLE_CORNER=$(IDLE_CORNER) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) IDLE_SCOPE=$(IDLE_SCOPE) \
  IDLE_SLICE_SPEF=$(IDLE_SLICE_SPEF) IDLE_CLUSTER_SPEF=$(IDLE_CLUSTER_SPEF) \
  IDLE_NETLISTS="$(1)/mvr_slice.sim.v $(1)/mvr_cluster.sim.v" IDLE_LOAD_SAIF=$(1)/load.saif IDLE_IDLE_SAIF=$(1)/idle.saif \
  sta -no_init -no_splash -threads $(IDLE_CORES) -exit scripts/measure/idle_ratio.tcl

idle-ratio: $(IDLE)/obj/idle_sim
	$(call idle_activity,$(IDLE))
	$(MEASURE_TIMED) $(call idle_power,$(IDLE)) > $(IDLE)/power.log 2>&1 || \
	  { grep -E "^(POWER|IDLE_RATIO|PASS|FAIL|Error)" $(IDLE)/power.log; exit 1; }
	grep -E "^(PARASITICS|POWER|IDLE_RATIO|PASS)" $(IDLE)/power.log

# The check must fail on the verdict, not on a broken run
idle-ratio-bad: $(IDLE_BAD)/obj/idle_sim
	$(call idle_activity,$(IDLE_BAD))
	! $(MEASURE_TIMED) $(call idle_power,$(IDLE_BAD)) > $(IDLE_BAD)/power.log 2>&1
	grep -E "^(PARASITICS|POWER|IDLE_RATIO)" $(IDLE_BAD)/power.log
	grep -qxF -f $(IDLE_BAD_CASE)/expected.txt $(IDLE_BAD)/power.log
