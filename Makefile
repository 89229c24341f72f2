# Muscovite-MVR build

NUM_CORES ?= 4
BUILD := build
SLICE := $(BUILD)/mvr_slice
export NUM_CORES

# Placement, routing and repair run on a fixed thread count, whatever the machine, so that the layout does
# not follow the machine's core count. The same inputs have still given another slice layout on another
# machine, so a rebuild elsewhere need not repeat a recorded layout or its figures. NUM_CORES sets only the
# parallel jobs of the checks.
FLOW_THREADS := 8
export FLOW_THREADS

# The cluster's detailed routing, about two hours, has the machine to itself and runs on 14 threads
ROUTE_THREADS := 14

# RTL of the slice, from its design file once it exists
ifneq ($(wildcard designs/mvr_slice.json),)
SLICE_RTL ?= $(shell jq -r '.files[]' designs/mvr_slice.json)
else
SLICE_RTL ?= $(wildcard rtl/*.sv)
endif
SLICE_SDC ?= constraints/mvr_slice/flow.sdc

FLOW_LIB := flow/lib/platform.tcl flow/mvr_slice/setup.tcl
OPENROAD_LIB := $(FLOW_LIB) flow/lib/common.tcl
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
SLICE_ENV := BLOCK=mvr_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC)
TIMED = /usr/bin/time -f "$@: %e s" -a -o $(SLICE)/logs/times.log

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-views slice-place-views slice-gpl-ci FORCE

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-place: $(SLICE)/place.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-eco: $(SLICE)/eco.odb
slice-final: $(SLICE)/final.gds
slice-views: $(SLICE)/views/mvr_slice.lef

# A stage reruns when the content of an input changes: each stamp holds the inputs' hashes
# and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D) $(@D)/../logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The stamp lists each RTL file by name, so a file added to the design file reruns synthesis
# while a bench-only edit of the design file does not
$(SLICE)/stamps/synth: FORCE
	$(call stamp,$(SLICE_RTL) flow/lib/synth.tcl $(FLOW_LIB))

$(SLICE)/synth.v: $(SLICE)/stamps/synth
	$(TIMED) env $(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" yosys -q -l $(SLICE)/logs/synth.log -c flow/lib/synth.tcl

$(SLICE)/stamps/floorplan: $(SLICE)/synth.v FORCE
	$(call stamp,$(SLICE)/synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/mvr_slice/floorplan.tcl $(OPENROAD_LIB))

$(SLICE)/floorplan.odb: $(SLICE)/stamps/floorplan
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/floorplan.log flow/lib/floorplan.tcl

$(SLICE)/stamps/place: $(SLICE)/floorplan.odb FORCE
	$(call stamp,$(SLICE)/floorplan.odb $(SLICE_SDC) flow/lib/place.tcl flow/lib/scan.tcl $(OPENROAD_LIB))

$(SLICE)/place.odb: $(SLICE)/stamps/place
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/place.log flow/lib/place.tcl

$(SLICE)/stamps/cts: $(SLICE)/place.odb FORCE
	$(call stamp,$(SLICE)/place.odb $(SLICE_SDC) flow/lib/cts.tcl flow/lib/skew.tcl flow/mvr_slice/clock.tcl $(OPENROAD_LIB))

$(SLICE)/cts.odb: $(SLICE)/stamps/cts
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/cts.log flow/lib/cts.tcl

$(SLICE)/stamps/route: $(SLICE)/cts.odb FORCE
	$(call stamp,$(SLICE)/cts.odb $(SLICE_SDC) flow/lib/route.tcl flow/mvr_slice/clock.tcl $(OPENROAD_LIB))

$(SLICE)/route.odb: $(SLICE)/stamps/route
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/route.log flow/lib/route.tcl

# Repair on the extracted parasitics of the routed block, with incremental routing
$(SLICE)/stamps/eco: $(SLICE)/route.odb FORCE
	$(call stamp,$(SLICE)/route.odb $(SLICE_SDC) flow/lib/eco.tcl flow/mvr_slice/clock.tcl $(OPENROAD_LIB))

$(SLICE)/eco.odb: $(SLICE)/stamps/eco
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/eco.log flow/lib/eco.tcl

$(SLICE)/stamps/final: $(SLICE)/eco.odb FORCE
	$(call stamp,$(SLICE)/eco.odb $(SLICE_SDC) flow/lib/slew_trim.tcl flow/lib/final.tcl flow/lib/gds.py \
	  flow/lib/layout_image.py $(OPENROAD_LIB))

$(SLICE)/final.gds: $(SLICE)/stamps/final
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/slew_trim.log flow/lib/slew_trim.tcl
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/final.log flow/lib/final.tcl
	# klayout exits 0 on a script's sys.exit, so the GDS must be seen written
	rm -f $@
	klayout -zz -rd design=mvr_slice -rd def_file=$(SLICE)/final.def -rd gds_file=$@ -r flow/lib/gds.py \
	  > $(SLICE)/logs/gds.log 2>&1 || { cat $(SLICE)/logs/gds.log; exit 1; }
	test -s $@ || { cat $(SLICE)/logs/gds.log; echo "$@ not written"; exit 1; }
	klayout -zz -rd def_file=$(SLICE)/final.def -rd png_file=$(SLICE)/final.png -r flow/lib/layout_image.py

# One session for each corner, so every view keeps its own clock-to-output. The hand-off views
# come from the routed slice; slice-place-views writes LEF and Liberty from placement into the
# same folder for the cluster's work before the slice is routed.
define views
	@mkdir -p $(SLICE)/views
	for corner in SS TT FF; do \
	  $(TIMED) env $(SLICE_ENV) CORNER=$$corner VIEWS_STAGE=$(1) \
	    $(OPENROAD) -log $(SLICE)/logs/views_$(1)_$$corner.log flow/lib/views.tcl || exit 1; \
	done
endef

$(SLICE)/stamps/views: $(SLICE)/final.gds FORCE
	$(call stamp,$(SLICE)/final.odb $(SLICE)/final.gds $(SLICE_SDC) flow/lib/views.tcl $(OPENROAD_LIB))

$(SLICE)/views/mvr_slice.lef: $(SLICE)/stamps/views
	rm -f $(SLICE)/views/place.done
	$(call views,final)
	cp $(SLICE)/final.gds $(SLICE)/views/mvr_slice.gds
	cp $(SLICE)/final.v $(SLICE)/views/mvr_slice.v

$(SLICE)/stamps/place_views: $(SLICE)/place.odb FORCE
	$(call stamp,$(SLICE)/place.odb $(SLICE_SDC) flow/lib/views.tcl $(OPENROAD_LIB))

slice-place-views: $(SLICE)/views/place.done

# The placement views overwrite the routed ones, which are then written again when next asked for
$(SLICE)/views/place.done: $(SLICE)/stamps/place_views
	rm -f $(SLICE)/stamps/views
	$(call views,place)
	touch $@

# CI: through global placement, failing on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies
slice-gpl-ci: $(SLICE)/floorplan.odb
	$(TIMED) env $(SLICE_ENV) $(OPENROAD) -log $(SLICE)/logs/gpl_ci.log flow/lib/gpl_ci.tcl

# ---------------------------------------------------------------------------------------------
# mvr_cluster: the top with eight copies of the hardened slice

CLUSTER := $(BUILD)/mvr_cluster
CLUSTER_RTL ?= $(shell jq -r '.files[]' designs/mvr_cluster.json)
CLUSTER_SDC ?= constraints/mvr_cluster/flow.sdc
CLUSTER_LIB := flow/lib/platform.tcl flow/mvr_cluster/setup.tcl
CLUSTER_OPENROAD_LIB := $(CLUSTER_LIB) flow/lib/common.tcl flow/mvr_cluster/views.tcl
CLUSTER_ENV := BLOCK=mvr_cluster OUT_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) SLICE_VIEWS=$(SLICE)/views
CLUSTER_TIMED = /usr/bin/time -f "$@: %e s" -a -o $(CLUSTER)/logs/times.log

# The slice views that the cluster reads: those of the routed slice, or with SLICE_VIEW_STAGE=place
# those written from the slice's placement, for work on the top before the slice is routed
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS := $(SLICE)/views/mvr_slice.lef $(foreach corner,SS TT FF,$(SLICE)/views/mvr_slice_$(corner).lib)
ifeq ($(SLICE_VIEW_STAGE),place)
SLICE_VIEWS_DONE := $(SLICE)/views/place.done
else
SLICE_VIEWS_DONE := $(SLICE)/views/mvr_slice.lef
endif

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-groute cluster-route cluster-eco cluster-trim cluster-timing-eco cluster-path-eco cluster-final

cluster-synth: $(CLUSTER)/synth.v
cluster-floorplan: $(CLUSTER)/floorplan.odb
cluster-place: $(CLUSTER)/place.odb
cluster-cts: $(CLUSTER)/cts.odb
cluster-groute: $(CLUSTER)/groute.odb
cluster-route: $(CLUSTER)/route.odb
cluster-eco: $(CLUSTER)/eco.odb
cluster-trim: $(CLUSTER)/trim.odb
cluster-timing-eco: $(CLUSTER)/timing_eco.odb
cluster-path-eco: $(CLUSTER)/path_eco_2.odb
cluster-final: $(CLUSTER)/final.gds

# The slice is a black box from its slow-corner Liberty view; its RTL gives only its ports
$(CLUSTER)/stamps/synth: $(SLICE_VIEWS_DONE) FORCE
	$(call stamp,$(CLUSTER_RTL) $(SLICE)/views/mvr_slice_SS.lib flow/lib/synth.tcl $(CLUSTER_LIB))

$(CLUSTER)/synth.v: $(CLUSTER)/stamps/synth
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) RTL_FILES="$(CLUSTER_RTL)" yosys -q -l $(CLUSTER)/logs/synth.log -c flow/lib/synth.tcl

$(CLUSTER)/stamps/floorplan: $(CLUSTER)/synth.v FORCE
	$(call stamp,$(CLUSTER)/synth.v $(SLICE_VIEWS) flow/mvr_cluster/floorplan.tcl flow/mvr_cluster/pdn.tcl \
	  flow/lib/scan.tcl $(CLUSTER_OPENROAD_LIB))

# Sign-off reads the bump feed points from the committed copy, which must match the grid just built
$(CLUSTER)/floorplan.odb: $(CLUSTER)/stamps/floorplan
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) $(OPENROAD) -log $(CLUSTER)/logs/floorplan.log flow/mvr_cluster/floorplan.tcl
	cmp -s $(CLUSTER)/power_sources.toml signoff/mvr_cluster.bumps.toml || { rm -f $@; \
	  echo "signoff/mvr_cluster.bumps.toml differs from the grid's feed points in $(CLUSTER)/power_sources.toml"; exit 1; }

$(CLUSTER)/stamps/place: $(CLUSTER)/floorplan.odb FORCE
	$(call stamp,$(CLUSTER)/floorplan.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/mvr_cluster/place.tcl flow/lib/scan.tcl \
	  flow/lib/layout_image.py $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/place.odb: $(CLUSTER)/stamps/place
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) $(OPENROAD) -log $(CLUSTER)/logs/place.log flow/mvr_cluster/place.tcl

$(CLUSTER)/stamps/cts: $(CLUSTER)/place.odb FORCE
	$(call stamp,$(CLUSTER)/place.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/mvr_cluster/cts.tcl flow/mvr_cluster/clock.tcl \
	  flow/lib/scan.tcl $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/cts.odb: $(CLUSTER)/stamps/cts
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) $(OPENROAD) -log $(CLUSTER)/logs/cts.log flow/mvr_cluster/cts.tcl

$(CLUSTER)/stamps/groute: $(CLUSTER)/cts.odb FORCE
	$(call stamp,$(CLUSTER)/cts.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/mvr_cluster/route.tcl flow/mvr_cluster/clock.tcl \
	  $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/groute.odb: $(CLUSTER)/stamps/groute
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) $(OPENROAD) -log $(CLUSTER)/logs/groute.log flow/mvr_cluster/route.tcl

$(CLUSTER)/stamps/route: $(CLUSTER)/groute.odb FORCE
	$(call stamp,$(CLUSTER)/groute.odb $(CLUSTER)/route.guide flow/mvr_cluster/detail.tcl flow/mvr_cluster/clock.tcl \
	  $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/route.odb: $(CLUSTER)/stamps/route
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit \
	  -log $(CLUSTER)/logs/route.log flow/mvr_cluster/detail.tcl

# Repair on the extracted timing of the routed top, with a new global route for every net
$(CLUSTER)/stamps/eco_groute: $(CLUSTER)/route.odb FORCE
	$(call stamp,$(CLUSTER)/route.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/mvr_cluster/eco.tcl flow/mvr_cluster/clock.tcl \
	  $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/eco_groute.odb: $(CLUSTER)/stamps/eco_groute
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) $(OPENROAD) -log $(CLUSTER)/logs/eco.log flow/mvr_cluster/eco.tcl

# Every wire laid again from the ECO's guides, in a session of its own as in the routing stage
$(CLUSTER)/stamps/eco: $(CLUSTER)/eco_groute.odb FORCE
	$(call stamp,$(CLUSTER)/eco_groute.odb $(CLUSTER)/eco.guide flow/mvr_cluster/detail.tcl flow/mvr_cluster/clock.tcl \
	  $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/eco.odb: $(CLUSTER)/stamps/eco
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) ROUTE_STAGE=eco FLOW_THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -threads $(ROUTE_THREADS) -exit -log $(CLUSTER)/logs/eco_detail.log flow/mvr_cluster/detail.tcl

# Threshold-voltage swaps on the routed top, which keep every outline and wire
$(CLUSTER)/stamps/trim: $(CLUSTER)/eco.odb FORCE
	$(call stamp,$(CLUSTER)/eco.odb $(SLICE_VIEWS) $(CLUSTER_SDC) flow/mvr_cluster/trim.tcl flow/mvr_cluster/timing.tcl \
	  $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/trim.odb: $(CLUSTER)/stamps/trim
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) TRIM_STEP=clock $(OPENROAD) -log $(CLUSTER)/logs/trim_clock.log \
	  flow/mvr_cluster/trim.tcl
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) TRIM_STEP=paths $(OPENROAD) -log $(CLUSTER)/logs/trim_paths.log \
	  flow/mvr_cluster/trim.tcl

# Sizing, clock-pin stages and hold buffers on the trimmed top, with only the changed nets routed again
$(CLUSTER)/stamps/timing_eco: $(CLUSTER)/trim.odb FORCE
	$(call stamp,$(CLUSTER)/trim.odb $(CLUSTER)/trim.spef $(SLICE_VIEWS) $(CLUSTER_SDC) flow/mvr_cluster/timing_eco.tcl \
	  flow/mvr_cluster/timing_eco_common.tcl flow/mvr_cluster/timing.tcl flow/mvr_cluster/clock.tcl $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/timing_eco_groute.odb: $(CLUSTER)/stamps/timing_eco
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) $(OPENROAD) -log $(CLUSTER)/logs/timing_eco.log flow/mvr_cluster/timing_eco.tcl

$(CLUSTER)/stamps/timing_eco_route: $(CLUSTER)/timing_eco_groute.odb FORCE
	$(call stamp,$(CLUSTER)/timing_eco_groute.odb $(CLUSTER)/reports/timing_eco_changes.rpt $(SLICE_VIEWS) \
	  flow/mvr_cluster/timing_eco_route.tcl flow/mvr_cluster/timing_eco_common.tcl $(CLUSTER_OPENROAD_LIB))

# The router stops at the first pin that has no access point (DRT-1231). Each attempt that stops so adds
# that pin to the list whose nets the next attempt unwires, up to four attempts; any other failure, or the
# same pin twice, stops the stage. $(1) names the stage or pass, whose route step is
# flow/mvr_cluster/$(2)_route.tcl.
define route_attempts
	rm -f $(CLUSTER)/reports/$(1)_route_pins.txt $@
	attempt=1; while :; do \
	  log=$(CLUSTER)/logs/$(1)_route_$$attempt.log; \
	  $(CLUSTER_TIMED) env $(CLUSTER_ENV) PATH_ECO_NAME=$(1) ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $$log \
	    flow/mvr_cluster/$(2)_route.tcl && test -s $@ && break; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log | head -n 1); \
	  if [ -z "$$pin" ]; then echo "$(1) route attempt $$attempt failed, not with DRT-1231"; exit 1; fi; \
	  if [ -f $(CLUSTER)/reports/$(1)_route_pins.txt ] && grep -qxF "$$pin" $(CLUSTER)/reports/$(1)_route_pins.txt; then \
	    echo "$(1) route attempt $$attempt: $$pin again"; exit 1; fi; \
	  if [ $$attempt -ge 4 ]; then echo "$(1) route: four attempts failed"; exit 1; fi; \
	  echo "$(1) route attempt $$attempt: no access point on $$pin, its net is routed anew"; \
	  printf '%s\n' "$$pin" >> $(CLUSTER)/reports/$(1)_route_pins.txt; attempt=$$((attempt + 1)); \
	done
endef

$(CLUSTER)/timing_eco.odb: $(CLUSTER)/stamps/timing_eco_route
	$(call route_attempts,timing_eco,timing_eco)

# Surplus hold buffers out, clock stages and hold buffers in, planned on the routed top's own extraction,
# with only the changed nets routed again; in two passes, the second on the first one's routed database.
# $(1) names the pass and $(2) the database that it reads.
PATH_ECO_SCRIPTS := flow/mvr_cluster/path_eco.tcl flow/mvr_cluster/timing_eco_common.tcl flow/mvr_cluster/timing.tcl \
  flow/mvr_cluster/clock.tcl $(CLUSTER_OPENROAD_LIB)
define path_eco_pass
$(CLUSTER)/stamps/$(1): $(CLUSTER)/$(2).odb FORCE
	$$(call stamp,$(CLUSTER)/$(2).odb $(SLICE_VIEWS) $(CLUSTER_SDC) $(PATH_ECO_SCRIPTS))

$(CLUSTER)/$(1)_edit.odb: $(CLUSTER)/stamps/$(1)
	$$(CLUSTER_TIMED) env $(CLUSTER_ENV) PATH_ECO_NAME=$(1) PATH_ECO_INPUT=$(2) PATH_ECO_STEP=extract $(OPENROAD) \
	  -log $(CLUSTER)/logs/$(1)_extract.log flow/mvr_cluster/path_eco.tcl
	$$(CLUSTER_TIMED) env $(CLUSTER_ENV) PATH_ECO_NAME=$(1) PATH_ECO_INPUT=$(2) PATH_ECO_STEP=edit $(OPENROAD) \
	  -log $(CLUSTER)/logs/$(1).log flow/mvr_cluster/path_eco.tcl

$(CLUSTER)/stamps/$(1)_route: $(CLUSTER)/$(1)_edit.odb FORCE
	$$(call stamp,$(CLUSTER)/$(1)_edit.odb $(CLUSTER)/reports/$(1)_changes.rpt \
	  $$(wildcard $(CLUSTER)/reports/timing_eco_route_pins.txt $(CLUSTER)/reports/path_eco_route_pins.txt) \
	  $(SLICE_VIEWS) flow/mvr_cluster/path_eco_route.tcl flow/mvr_cluster/timing_eco_common.tcl $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/$(1).odb: $(CLUSTER)/stamps/$(1)_route
	$$(call route_attempts,$(1),path_eco)
endef
$(eval $(call path_eco_pass,path_eco,timing_eco))
$(eval $(call path_eco_pass,path_eco_2,path_eco))

# The GDS takes the slice's own layout in place of its abstract
$(CLUSTER)/stamps/final: $(CLUSTER)/path_eco_2.odb FORCE
	$(call stamp,$(CLUSTER)/path_eco_2.odb $(SLICE_VIEWS) $(SLICE)/views/mvr_slice.gds $(CLUSTER_SDC) flow/mvr_cluster/final.tcl \
	  flow/mvr_cluster/gds.py flow/mvr_cluster/layout_image.py $(CLUSTER_OPENROAD_LIB))

$(CLUSTER)/final.gds: $(CLUSTER)/stamps/final
	$(CLUSTER_TIMED) env $(CLUSTER_ENV) $(OPENROAD) -log $(CLUSTER)/logs/final.log flow/mvr_cluster/final.tcl
	rm -f $@
	klayout -zz -rd design=mvr_cluster -rd def_file=$(CLUSTER)/final.def -rd gds_file=$@ \
	  -rd slice_gds=$(SLICE)/views/mvr_slice.gds -r flow/mvr_cluster/gds.py > $(CLUSTER)/logs/gds.log 2>&1 \
	  || { cat $(CLUSTER)/logs/gds.log; exit 1; }
	test -s $@ || { cat $(CLUSTER)/logs/gds.log; echo "$@ not written"; exit 1; }
	klayout -zz -rd gds_file=$@ -rd png_file=$(CLUSTER)/final.png -r flow/mvr_cluster/layout_image.py

-include signoff/signoff.mk
-include scripts/checks.mk
-include scripts/measure.mk
-include scripts/handoff.mk
