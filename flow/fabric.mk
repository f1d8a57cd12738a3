# Fabric flow

FABRIC_BUILD ?= build/rtr_fabric
FABRIC_THREADS ?= 8
TILE_ABSTRACT_OUT := build/rtr_tile/abstract
TILE_ROUTED_VIEWS := build/rtr_tile/views
TILE_ABSTRACT ?= $(TILE_ROUTED_VIEWS)
TILE_FINAL_GDS ?= build/rtr_tile/6_final.gds
TILE_REPORTS ?= build/rtr_tile/reports
TILE_INSERTION = $(TILE_REPORTS)/clock_insertion_SS.txt $(TILE_REPORTS)/clock_insertion_FF.txt
TILE_PLACED ?= build/rtr_tile/5_place.odb
TILE_ABSTRACT_SDC ?= constraints/rtr_tile_func.sdc

FABRIC_RTL := rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FABRIC_ENV = FABRIC_BUILD=$(FABRIC_BUILD) TILE_ABSTRACT=$(TILE_ABSTRACT) TILE_REPORTS=$(TILE_REPORTS) THREADS=$(FABRIC_THREADS)
FABRIC_SETUP = flow/common/platform.tcl flow/common/checks.tcl flow/common/decap.tcl flow/rtr_fabric/settings.tcl flow/rtr_fabric/load.tcl
FABRIC_SDC = constraints/rtr_fabric_flow.sdc constraints/rtr_fabric_func_1g2.sdc constraints/rtr_fabric_func.sdc
FABRIC_TILE_VIEWS = $(TILE_ABSTRACT)/rtr_tile.lef $(foreach corner,SS TT FF,$(TILE_ABSTRACT)/rtr_tile_$(corner).lib)
FABRIC_OPENROAD = $(FABRIC_ENV) openroad -no_init -exit -log

# Hash stamp of a stage's inputs
# A stage reruns when the content of an input changes, never on a date. A
# third argument gives the stage's settings from make, which count as inputs
# too.
define fabric_stamp
$(FABRIC_BUILD)/stamps/$(1).sha256: $(2) fabric-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(if $(3),echo "$(3)";) } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: fabric-always
fabric-always:

.PHONY: fabric-synth fabric-floorplan fabric-scan fabric-pdn fabric-place fabric-bumps \
  fabric-cts fabric-route fabric-final fabric-abstract fabric-entries fabric-check fabric-early fabric-ci fabric-clean

fabric-synth: $(FABRIC_BUILD)/1_synth.v
fabric-floorplan: $(FABRIC_BUILD)/2_floorplan.odb
fabric-scan: $(FABRIC_BUILD)/3_scan.odb
fabric-pdn: $(FABRIC_BUILD)/4_pdn.odb
fabric-place: $(FABRIC_BUILD)/5_place.odb $(FABRIC_BUILD)/reports/placement.png
fabric-bumps: $(FABRIC_BUILD)/bumps.toml
fabric-cts: $(FABRIC_BUILD)/6_1_cts.odb
fabric-route: $(FABRIC_BUILD)/6_2_route.odb
fabric-final: $(FABRIC_BUILD)/6_final.gds $(FABRIC_BUILD)/bumps.toml
fabric-abstract: $(TILE_ABSTRACT_OUT)/rtr_tile.lef $(foreach corner,SS TT FF,$(TILE_ABSTRACT_OUT)/rtr_tile_$(corner).lib)

# Synthesis
$(eval $(call fabric_stamp,1_synth,$(FABRIC_RTL) flow/rtr_fabric/synth.tcl flow/common/platform.tcl flow/rtr_fabric/settings.tcl))
$(FABRIC_BUILD)/1_synth.v: $(FABRIC_BUILD)/stamps/1_synth.sha256
	mkdir -p $(FABRIC_BUILD)/logs
	$(FABRIC_ENV) RTL_FILES="$(FABRIC_RTL)" yosys -q -l $(FABRIC_BUILD)/logs/1_synth.log -c flow/rtr_fabric/synth.tcl

# Floorplan, scan flops and power grid
$(eval $(call fabric_stamp,2_floorplan,$(FABRIC_BUILD)/1_synth.v flow/rtr_fabric/floorplan.tcl $(FABRIC_SETUP) $(FABRIC_SDC) $(FABRIC_TILE_VIEWS)))
$(FABRIC_BUILD)/2_floorplan.odb: $(FABRIC_BUILD)/stamps/2_floorplan.sha256
	$(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/2_floorplan.log flow/rtr_fabric/floorplan.tcl

$(eval $(call fabric_stamp,3_scan,$(FABRIC_BUILD)/2_floorplan.odb flow/rtr_fabric/scan.tcl $(FABRIC_SETUP)))
$(FABRIC_BUILD)/3_scan.odb: $(FABRIC_BUILD)/stamps/3_scan.sha256
	$(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/3_scan.log flow/rtr_fabric/scan.tcl

$(eval $(call fabric_stamp,4_pdn,$(FABRIC_BUILD)/3_scan.odb flow/rtr_fabric/pdn.tcl $(FABRIC_SETUP)))
$(FABRIC_BUILD)/4_pdn.odb: $(FABRIC_BUILD)/stamps/4_pdn.sha256
	$(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/4_pdn.log flow/rtr_fabric/pdn.tcl

$(eval $(call fabric_stamp,bumps,$(FABRIC_BUILD)/4_pdn.odb flow/rtr_fabric/bumps.tcl $(FABRIC_SETUP)))
$(FABRIC_BUILD)/bumps.toml: $(FABRIC_BUILD)/stamps/bumps.sha256
	$(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/bumps.log flow/rtr_fabric/bumps.tcl

# Placement
$(eval $(call fabric_stamp,5_place,$(FABRIC_BUILD)/4_pdn.odb flow/rtr_fabric/place.tcl flow/common/spares.tcl flow/common/parasitics.tcl $(FABRIC_SETUP) $(FABRIC_SDC)))
$(FABRIC_BUILD)/5_place.odb: $(FABRIC_BUILD)/stamps/5_place.sha256
	$(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/5_place.log flow/rtr_fabric/place.tcl

$(eval $(call fabric_stamp,placement_picture,$(FABRIC_BUILD)/5_place.odb flow/rtr_fabric/picture.tcl))
$(FABRIC_BUILD)/reports/placement.png: $(FABRIC_BUILD)/stamps/placement_picture.sha256
	QT_QPA_PLATFORM=offscreen $(FABRIC_ENV) openroad -no_init -no_splash -gui -log $(FABRIC_BUILD)/logs/picture.log flow/rtr_fabric/picture.tcl

# Clock tree, routing and final layout
# The root's branch leaves the trunk where the cluster ports' windows are
# widest; the tile's final summary gives its mean insertion for the stage's
# summary.
$(eval $(call fabric_stamp,6_1_cts,$(FABRIC_BUILD)/5_place.odb flow/rtr_fabric/cts.tcl flow/rtr_fabric/port_windows.tcl flow/rtr_fabric/clock_arrivals.tcl $(TILE_INSERTION) flow/common/parasitics.tcl $(FABRIC_SETUP) $(FABRIC_SDC)))
$(FABRIC_BUILD)/6_1_cts.odb: $(FABRIC_BUILD)/stamps/6_1_cts.sha256
	$(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/6_1_cts.log flow/rtr_fabric/cts.tcl > /dev/null

$(eval $(call fabric_stamp,6_2_route,$(FABRIC_BUILD)/6_1_cts.odb flow/rtr_fabric/route.tcl flow/rtr_fabric/port_windows.tcl flow/rtr_fabric/clock_arrivals.tcl $(TILE_INSERTION) flow/common/parasitics.tcl $(FABRIC_SETUP) $(FABRIC_SDC)))
$(FABRIC_BUILD)/6_2_route.odb: $(FABRIC_BUILD)/stamps/6_2_route.sha256
	$(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/6_2_route.log flow/rtr_fabric/route.tcl > /dev/null
	@cat $(FABRIC_BUILD)/reports/6_2_route_summary.txt

# Repair on extracted parasitics, and the second routing
# The repair and the cluster input plan keep FABRIC_CLUSTER_HOLD_ALLOWANCE ps
# of hold at FF on the cluster inputs beyond their margins, for the views'
# optimism against flat timing there (flow/rtr_fabric/eco.tcl).
FABRIC_CLUSTER_HOLD_ALLOWANCE ?= 5
$(eval $(call fabric_stamp,6_3_eco,$(FABRIC_BUILD)/6_2_route.odb flow/rtr_fabric/eco.tcl flow/rtr_fabric/clock_arrivals.tcl $(TILE_INSERTION) \
  flow/common/routing.tcl flow/common/parasitics.tcl $(FABRIC_SETUP) $(FABRIC_SDC),ALLOWANCE=$(FABRIC_CLUSTER_HOLD_ALLOWANCE)))
$(FABRIC_BUILD)/6_3_eco.odb: $(FABRIC_BUILD)/stamps/6_3_eco.sha256
	FABRIC_CLUSTER_HOLD_ALLOWANCE=$(FABRIC_CLUSTER_HOLD_ALLOWANCE) $(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/6_3_eco.log flow/rtr_fabric/eco.tcl > /dev/null
	@cat $(FABRIC_BUILD)/reports/6_3_eco_summary.txt

# Cluster input plan and its ECO
# The flow's two-corner repair adds hold buffers on the cluster inputs that
# the single-corner reports of the routed top show to be spare. The plan
# removes those that keep the hold margin and swaps the rest of a short
# input to SLVT. It also slows the top's own registers that launch a hold
# miss at FF, which that repair reads as met. The ECO routes the top again.
FABRIC_WINDOW := $(FABRIC_BUILD)/window
$(FABRIC_BUILD)/reports/6_3_eco_offsets.txt: $(FABRIC_BUILD)/6_3_eco.odb
	@test -f $@

$(eval $(call fabric_stamp,6_4_plan,$(FABRIC_BUILD)/6_3_eco.odb $(FABRIC_BUILD)/reports/6_3_eco_offsets.txt flow/rtr_fabric/window.sh flow/rtr_fabric/window.tcl \
  flow/rtr_fabric/window_plan.py flow/rtr_tile/window_extract.tcl $(FABRIC_SDC) constraints/rtr_fabric_shift.sdc \
  $(FABRIC_TILE_VIEWS) flow/common/platform.tcl,ALLOWANCE=$(FABRIC_CLUSTER_HOLD_ALLOWANCE)))
$(FABRIC_WINDOW)/edits.tcl: $(FABRIC_BUILD)/stamps/6_4_plan.sha256
	mkdir -p $(FABRIC_BUILD)/logs
	WINDOW_ALLOWANCE=$(FABRIC_CLUSTER_HOLD_ALLOWANCE) TILE_ABSTRACT=$(TILE_ABSTRACT) THREADS=$(FABRIC_THREADS) WINDOW_OFFSETS=$(FABRIC_BUILD)/reports/6_3_eco_offsets.txt flow/rtr_fabric/window.sh $(FABRIC_BUILD)/6_3_eco.odb $(FABRIC_WINDOW) \
	  > $(FABRIC_BUILD)/logs/6_4_plan.log 2>&1 || { tail -20 $(FABRIC_BUILD)/logs/6_4_plan.log; exit 1; }
	@grep "^window_plan:" $(FABRIC_BUILD)/logs/6_4_plan.log

$(eval $(call fabric_stamp,6_4_trim,$(FABRIC_WINDOW)/edits.tcl $(FABRIC_BUILD)/6_3_eco.odb flow/rtr_fabric/trim.tcl flow/common/routing.tcl \
  flow/common/parasitics.tcl $(FABRIC_SETUP) $(FABRIC_SDC)))
$(FABRIC_BUILD)/6_4_trim.odb: $(FABRIC_BUILD)/stamps/6_4_trim.sha256
	TRIM_SOURCE=$(FABRIC_BUILD)/6_3_eco.odb TRIM_TARGET=$@ TRIM_EDITS=$(FABRIC_WINDOW)/edits.tcl \
	  $(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/6_4_trim.log flow/rtr_fabric/trim.tcl > /dev/null
	@cat $(FABRIC_BUILD)/reports/6_4_trim_summary.txt

# Flat hold plan and its swaps
# The top's own flow times it against the tile's views, and flat timing of
# F17 missed hold at FF by up to 1.7 ps on cluster and root inputs. The plan
# times the trimmed top flat with each tile copy's netlist and parasitics
# and slows the top's own cells on those paths by a threshold where setup
# at SS keeps the margin, in two rounds (flow/rtr_fabric/flat_hold.sh).
# Swaps keep every wire.
FABRIC_FLAT := $(FABRIC_BUILD)/flat_hold
$(eval $(call fabric_stamp,6_5_plan,$(FABRIC_BUILD)/6_4_trim.odb flow/rtr_fabric/flat_hold.sh flow/rtr_fabric/flat_hold.py \
  flow/rtr_fabric/flat_trial.tcl flow/rtr_fabric/flat_extract.tcl flow/rtr_tile/swap.tcl scripts/flat_load.tcl $(FABRIC_TILE_VIEWS) \
  $(TILE_ABSTRACT)/rtr_tile.v $(foreach corner,SS FF,$(TILE_ABSTRACT)/rtr_tile_$(corner).spef) \
  constraints/rtr_fabric_func_1g2.sdc constraints/rtr_fabric_func.sdc constraints/rtr_fabric_shift.sdc $(FABRIC_SETUP)))
$(FABRIC_FLAT)/edits.tcl: $(FABRIC_BUILD)/stamps/6_5_plan.sha256
	mkdir -p $(FABRIC_BUILD)/logs
	THREADS=$(FABRIC_THREADS) flow/rtr_fabric/flat_hold.sh $(FABRIC_BUILD)/6_4_trim.odb $(FABRIC_FLAT) $(TILE_ABSTRACT) \
	  > $(FABRIC_BUILD)/logs/6_5_plan.log 2>&1 || { tail -20 $(FABRIC_BUILD)/logs/6_5_plan.log; exit 1; }
	@grep "^flat_hold:" $(FABRIC_BUILD)/logs/6_5_plan.log | grep -v unresolved

$(eval $(call fabric_stamp,6_5_flat,$(FABRIC_FLAT)/edits.tcl $(FABRIC_BUILD)/6_4_trim.odb flow/rtr_tile/swap.tcl))
$(FABRIC_BUILD)/6_5_flat.odb: $(FABRIC_BUILD)/stamps/6_5_flat.sha256
	THREADS=$(FABRIC_THREADS) SWAP_SOURCE=$(FABRIC_BUILD)/6_4_trim.odb SWAP_TARGET=$@ SWAP_EDITS=$(FABRIC_FLAT)/edits.tcl \
	  openroad -no_init -no_splash -exit flow/rtr_tile/swap.tcl > $(FABRIC_BUILD)/logs/6_5_flat.log 2>&1 \
	  || { tail -20 $(FABRIC_BUILD)/logs/6_5_flat.log; exit 1; }
	@grep "^swap:" $(FABRIC_BUILD)/logs/6_5_flat.log

$(eval $(call fabric_stamp,6_final,$(FABRIC_BUILD)/6_5_flat.odb flow/rtr_fabric/finish.tcl flow/rtr_fabric/clock_arrivals.tcl $(TILE_INSERTION) flow/common/stream.tcl $(TILE_FINAL_GDS) $(FABRIC_SETUP)))
$(FABRIC_BUILD)/6_final.gds: $(FABRIC_BUILD)/stamps/6_final.sha256
	TILE_GDS=$(TILE_FINAL_GDS) $(FABRIC_OPENROAD) $(FABRIC_BUILD)/logs/6_final.log flow/rtr_fabric/finish.tcl > /dev/null
	@cat $(FABRIC_BUILD)/reports/6_final_summary.txt

$(FABRIC_BUILD)/6_final.odb $(FABRIC_BUILD)/6_final.spef: $(FABRIC_BUILD)/6_final.gds
	@test -f $@

# Tile views from its placed database
# These serve a top started before the tile is routed
# (TILE_ABSTRACT=build/rtr_tile/abstract). The routed tile's views come from
# the tile's back end.
# Each corner is written in a session of its own, because with several
# corners loaded every view would get the slow clock-to-output.
$(TILE_ABSTRACT_OUT)/rtr_tile.lef: $(TILE_PLACED) flow/rtr_fabric/abstract.tcl
	mkdir -p $(TILE_ABSTRACT_OUT)/logs
	TILE_PLACED=$(TILE_PLACED) TILE_ABSTRACT=$(TILE_ABSTRACT_OUT) TILE_SDC=$(TILE_ABSTRACT_SDC) VIEW=lef \
	  openroad -no_init -exit -log $(TILE_ABSTRACT_OUT)/logs/lef.log flow/rtr_fabric/abstract.tcl

$(TILE_ABSTRACT_OUT)/rtr_tile_%.lib: $(TILE_PLACED) flow/rtr_fabric/abstract.tcl flow/common/timing_view.tcl $(TILE_ABSTRACT_SDC)
	mkdir -p $(TILE_ABSTRACT_OUT)/logs
	TILE_PLACED=$(TILE_PLACED) TILE_ABSTRACT=$(TILE_ABSTRACT_OUT) TILE_SDC=$(TILE_ABSTRACT_SDC) VIEW=$* \
	  openroad -no_init -exit -log $(TILE_ABSTRACT_OUT)/logs/$*.log flow/rtr_fabric/abstract.tcl

# Size of the top's own logic for each merge table depth
fabric-entries:
	for entries in 4 6 8 10; do \
	  mkdir -p $(FABRIC_BUILD)/entries/$$entries/logs && \
	  FABRIC_BUILD=$(FABRIC_BUILD)/entries/$$entries MERGE_ENTRIES=$$entries RTL_FILES="$(FABRIC_RTL)" \
	    yosys -q -l $(FABRIC_BUILD)/entries/$$entries/logs/1_synth.log -c flow/rtr_fabric/synth.tcl || exit 1; \
	done
	grep -H "cells$$\|Chip area" $(FABRIC_BUILD)/entries/*/reports/synth_stat.txt

# Hold the placed top to the floorplan and scan targets
fabric-check: $(FABRIC_BUILD)/5_place.odb
	CHECK_DB=$(FABRIC_BUILD)/5_place.odb openroad -no_init -exit -log $(FABRIC_BUILD)/logs/check.log flow/rtr_fabric/check.tcl

# Constraints and taps before routing
fabric-early: $(FABRIC_BUILD)/5_place.odb
	signoff run signoff/rtr_fabric.toml --early $(FABRIC_BUILD)/5_place.odb --out build/fabric_flow/early

# Continuous integration: the flow through placement, its checks and the early sign-off
fabric-ci: fabric-check fabric-early

fabric-clean:
	rm -rf $(FABRIC_BUILD)
