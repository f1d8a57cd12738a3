# Tile back end after placement

TILE_BUILD ?= build/rtr_tile
TILE_PLACED_DB ?= $(TILE_BUILD)/5_place.odb
TILE_BACKEND_THREADS ?= 8
TILE_VIEW_SDC ?= constraints/rtr_tile_func.sdc
TILE_VIEWS := $(TILE_BUILD)/views
TILE_ECO_BUILD ?= $(TILE_BUILD)/eco
ECO_PARASITICS ?= build/signoff/rtr_tile/parasitics
ECO_EDITS ?=
ECO_ROUNDS ?= 1
TILE_ECO_ENV = TILE_BUILD=$(TILE_BUILD) TILE_ECO_BUILD=$(TILE_ECO_BUILD) ECO_PARASITICS=$(ECO_PARASITICS) \
  ECO_EDITS="$(ECO_EDITS)" ECO_ROUNDS=$(ECO_ROUNDS) ECO_SOURCE=$(TILE_BUILD)/6_final.odb ECO_TARGET=$(TILE_ECO_BUILD)/6_2_route.odb

# Closure stage on the routed tile
# It moves the local port's hold-bound input registers to earlier clock nets
# and repairs once more, on parasitics extracted from the routed layout.
TILE_CLOSURE_EDITS ?= flow/rtr_tile/eco_early_clock.tcl
TILE_CLOSURE_ENV = TILE_BUILD=$(TILE_BUILD) TILE_ECO_BUILD=$(TILE_BUILD) ECO_PARASITICS=$(TILE_BUILD)/none \
  ECO_EDITS="$(TILE_CLOSURE_EDITS)" ECO_ROUNDS=1 ECO_SOURCE=$(TILE_BUILD)/6_2_route.odb ECO_TARGET=$(TILE_BUILD)/6_3_closure.odb

# Port window stage on the closed tile
# Single-corner reports, like sign-off's, plan threshold swaps and hold
# buffers for the ports' setup and hold window, which the two-corner repair
# misreads, and the ECO stage applies them without repair of its own.
TILE_WINDOW := $(TILE_BUILD)/window
TILE_WINDOW_ENV = TILE_BUILD=$(TILE_BUILD) TILE_ECO_BUILD=$(TILE_BUILD) ECO_PARASITICS=$(TILE_WINDOW) \
  ECO_EDITS="$$(ls $(TILE_WINDOW)/edits_*.tcl)" ECO_ROUNDS=0 ECO_SOURCE=$(TILE_BUILD)/6_3_closure.odb \
  ECO_TARGET=$(TILE_BUILD)/6_4_window.odb

TILE_BACKEND_INPUTS := flow/common/platform.tcl flow/common/libraries.tcl flow/common/checks.tcl flow/common/decap.tcl \
  flow/common/parasitics.tcl flow/common/routing.tcl flow/rtr_tile/settings.tcl $(TILE_FLOW_SDC)

# Run one back-end stage into its folder's log
# $(1) is the folder, $(2) the log name, $(3) the script and $(4) its
# environment. On a failure the log's last lines without the tools' indented
# tables are shown.
define tile_backend_run
@mkdir -p $(1)/logs
@echo "openroad $(3) > $(1)/logs/$(2).log"
@start=$$(date +%s); \
  THREADS=$(TILE_BACKEND_THREADS) $(4) openroad -no_init -no_splash -exit $(3) > $(1)/logs/$(2).log 2>&1 || { grep -v "^  " $(1)/logs/$(2).log | tail -20; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s"
endef

.PHONY: tile-cts tile-route tile-closure tile-window tile-final tile-views tile-eco

tile-cts: $(TILE_BUILD)/6_1_cts.odb
tile-route: $(TILE_BUILD)/6_2_route.odb
tile-closure: $(TILE_BUILD)/6_3_closure.odb
tile-window: $(TILE_BUILD)/6_4_window.odb
tile-final: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/reports/6_final_cells.png
tile-views: $(TILE_VIEWS)/rtr_tile.lef $(TILE_VIEWS)/rtr_tile.v $(TILE_VIEWS)/rtr_tile.sdc \
  $(foreach corner,SS TT FF,$(TILE_VIEWS)/rtr_tile_$(corner).lib $(TILE_VIEWS)/rtr_tile_$(corner).spef)
tile-eco: $(TILE_ECO_BUILD)/6_final.gds

# Clock tree, repair and legalization
# Each stage follows a hash stamp of its inputs, as the front end does.
$(eval $(call tile_stamp,6_1_cts,$(TILE_PLACED_DB) flow/rtr_tile/cts.tcl flow/rtr_tile/clone_gates.tcl $(TILE_BACKEND_INPUTS)))
$(TILE_BUILD)/6_1_cts.odb: $(TILE_BUILD)/stamps/6_1_cts.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_1_cts,flow/rtr_tile/cts.tcl,TILE_BUILD=$(TILE_BUILD) TILE_PLACED_DB=$(TILE_PLACED_DB))
	@cat $(TILE_BUILD)/reports/6_1_cts_summary.txt

# Global and detailed routing
$(eval $(call tile_stamp,6_2_route,$(TILE_BUILD)/6_1_cts.odb flow/rtr_tile/route.tcl $(TILE_BACKEND_INPUTS)))
$(TILE_BUILD)/6_2_route.odb: $(TILE_BUILD)/stamps/6_2_route.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_2_route,flow/rtr_tile/route.tcl,TILE_BUILD=$(TILE_BUILD))
	@cat $(TILE_BUILD)/reports/6_2_route_summary.txt

# Hold closure on the routed tile
$(eval $(call tile_stamp,6_3_closure,$(TILE_BUILD)/6_2_route.odb flow/rtr_tile/eco.tcl $(TILE_CLOSURE_EDITS) flow/rtr_tile/early_clock.tcl $(TILE_BACKEND_INPUTS)))
$(TILE_BUILD)/6_3_closure.odb: $(TILE_BUILD)/stamps/6_3_closure.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_3_closure,flow/rtr_tile/eco.tcl,$(TILE_CLOSURE_ENV))
	@cat $(TILE_BUILD)/reports/6_eco_summary.txt

# Port window plan and its ECO
TILE_WINDOW_SCRIPTS := flow/rtr_tile/window.sh flow/rtr_tile/window.tcl flow/rtr_tile/trial.tcl flow/rtr_tile/hold_trim.tcl flow/rtr_tile/window_plan.py \
  flow/rtr_tile/window_extract.tcl constraints/rtr_tile_func.sdc constraints/rtr_tile_func_1g2.sdc constraints/rtr_tile_shift.sdc
$(eval $(call tile_stamp,6_4_plan,$(TILE_BUILD)/6_3_closure.odb $(TILE_WINDOW_SCRIPTS) flow/common/platform.tcl))
$(TILE_WINDOW)/edits_1.tcl $(TILE_WINDOW)/edits_2.tcl $(TILE_WINDOW)/edits_3.tcl &: $(TILE_BUILD)/stamps/6_4_plan.sha256
	@mkdir -p $(TILE_BUILD)/logs
	THREADS=$(TILE_BACKEND_THREADS) flow/rtr_tile/window.sh $(TILE_BUILD)/6_3_closure.odb $(TILE_WINDOW) > $(TILE_BUILD)/logs/6_4_plan.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_4_plan.log; exit 1; }
	@grep "^window_plan: round\|^window: final" $(TILE_BUILD)/logs/6_4_plan.log

$(eval $(call tile_stamp,6_4_window,$(foreach round,1 2 3,$(TILE_WINDOW)/edits_$(round).tcl) $(TILE_BUILD)/6_3_closure.odb flow/rtr_tile/eco.tcl $(TILE_BACKEND_INPUTS)))
$(TILE_BUILD)/6_4_window.odb: $(TILE_BUILD)/stamps/6_4_window.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_4_window,flow/rtr_tile/eco.tcl,$(TILE_WINDOW_ENV))
	@cat $(TILE_BUILD)/reports/6_eco_summary.txt

# Threshold swaps on the rerouted tile
# The ECO's full reroute moves the window by a few ps, so a second plan on
# the routed layout swaps cells only, which keeps every wire. Its reports are
# then exact but for the swaps' own estimates, which each round measures
# again, so it works to a 1 ps margin.
TILE_SWAP := $(TILE_BUILD)/swap
$(eval $(call tile_stamp,6_5_plan,$(TILE_BUILD)/6_4_window.odb $(TILE_WINDOW_SCRIPTS) flow/common/platform.tcl))
$(TILE_SWAP)/edits_1.tcl $(TILE_SWAP)/edits_2.tcl $(TILE_SWAP)/edits_3.tcl &: $(TILE_BUILD)/stamps/6_5_plan.sha256
	@mkdir -p $(TILE_BUILD)/logs
	WINDOW_SWAPS_ONLY=1 WINDOW_MARGIN=1 THREADS=$(TILE_BACKEND_THREADS) flow/rtr_tile/window.sh $(TILE_BUILD)/6_4_window.odb $(TILE_SWAP) > $(TILE_BUILD)/logs/6_5_plan.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_5_plan.log; exit 1; }
	@grep "^window_plan: round\|^window: final" $(TILE_BUILD)/logs/6_5_plan.log

# Apply the plan's swaps, which keep every wire
$(eval $(call tile_stamp,6_5_swap,$(foreach round,1 2 3,$(TILE_SWAP)/edits_$(round).tcl) $(TILE_BUILD)/6_4_window.odb flow/rtr_tile/swap.tcl))
$(TILE_BUILD)/6_5_swap.odb: $(TILE_BUILD)/stamps/6_5_swap.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_5_swap,flow/rtr_tile/swap.tcl,SWAP_SOURCE=$(TILE_BUILD)/6_4_window.odb SWAP_TARGET=$@ SWAP_EDITS="$$(ls $(TILE_SWAP)/edits_*.tcl)")

# Last hold misses on the swapped tile
# Hold buffers that keep TILE_TRIM_FLOOR ps of hold at FF without their
# delay are removed first, those with the most hold to spare first, until
# the cell area is back at TILE_TRIM_UTILIZATION: the repairs with two
# corners loaded leave many of them, and the specification holds
# utilization to 52% within one point. With a floor of 5 ps the trim ran out
# of buffers before the target in release run 2.0 (176 removed, 12.83 um2 of
# 42.21) and in a clean checkout of the same flow (176, 12.83 um2 of 40.55),
# and both tiles ended at 53.03 to 53.04%. On the second, a floor of 4 ps
# removed 241 (17.57 um2), and the tile ended at 52.98%. The floor stays
# above the 3 ps to which the stage plans hold.
# A miss then takes a swap tried on the timer, or else a hold buffer, and
# the layout is routed again like the window ECO. Hold is planned to 3 ps,
# since that reroute took 1 ps of hold from a local input on T16
# (u_local_buffer g_slot[2].data[19], +0.9 ps planned, -0.07 ps routed),
# which no swap could give back. A swap round on the rerouted layout
# follows, with each swap tried on the timer. With no edits planned the swapped layout stands,
# since a reroute alone moves the window by a few ps.
TILE_HOLD := $(TILE_BUILD)/hold
TILE_TRIM_UTILIZATION ?= 0.527
TILE_TRIM_FLOOR ?= 4
$(eval $(call tile_stamp,6_6_plan,$(TILE_BUILD)/6_5_swap.odb $(TILE_WINDOW_SCRIPTS) flow/common/platform.tcl,TRIM=$(TILE_TRIM_UTILIZATION) $(TILE_TRIM_FLOOR)))
$(TILE_HOLD)/edits_0.tcl $(TILE_HOLD)/edits_1.tcl $(TILE_HOLD)/edits_2.tcl $(TILE_HOLD)/edits_3.tcl &: $(TILE_BUILD)/stamps/6_6_plan.sha256
	@mkdir -p $(TILE_BUILD)/logs
	WINDOW_TRIM_UTILIZATION=$(TILE_TRIM_UTILIZATION) WINDOW_TRIM_FLOOR=$(TILE_TRIM_FLOOR) WINDOW_TRIALS=1 WINDOW_MARGIN=1 WINDOW_HOLD_MARGIN=3 \
	  THREADS=$(TILE_BACKEND_THREADS) flow/rtr_tile/window.sh $(TILE_BUILD)/6_5_swap.odb $(TILE_HOLD) > $(TILE_BUILD)/logs/6_6_plan.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_6_plan.log; exit 1; }
	@grep "^hold_trim:\|^window_plan: round\|^window: final" $(TILE_BUILD)/logs/6_6_plan.log

TILE_HOLD_ENV = TILE_BUILD=$(TILE_BUILD) TILE_ECO_BUILD=$(TILE_BUILD) ECO_PARASITICS=$(TILE_HOLD) \
  ECO_FIRST=$(TILE_HOLD)/edits_0.tcl ECO_EDITS="$(foreach round,1 2 3,$(TILE_HOLD)/edits_$(round).tcl)" ECO_ROUNDS=0 ECO_SOURCE=$(TILE_BUILD)/6_5_swap.odb \
  ECO_TARGET=$(TILE_BUILD)/6_6_hold.odb
$(eval $(call tile_stamp,6_6_hold,$(foreach round,0 1 2 3,$(TILE_HOLD)/edits_$(round).tcl) $(TILE_BUILD)/6_5_swap.odb flow/rtr_tile/eco.tcl $(TILE_BACKEND_INPUTS)))
$(TILE_BUILD)/6_6_hold.odb: $(TILE_BUILD)/stamps/6_6_hold.sha256
	@if grep -qvh '^\(#.*\)\?$$' $(TILE_HOLD)/edits_*.tcl; then \
	  $(MAKE) --no-print-directory tile-hold-eco; \
	else \
	  cp $(TILE_BUILD)/6_5_swap.odb $@; echo "6_6_hold: no edits planned, the swapped layout stands"; \
	fi

.PHONY: tile-hold-eco
tile-hold-eco:
	$(call tile_backend_run,$(TILE_BUILD),6_6_hold,flow/rtr_tile/eco.tcl,$(TILE_HOLD_ENV))
	@cat $(TILE_BUILD)/reports/6_eco_summary.txt

# Slew repair and the last swap round
# Pins over their slew limit get a faster driver, found at TT for clock
# pins and at SS for the rest, and a swap round on the repaired layout mends
# the timing that the swaps move. Both keep every wire.
TILE_ELECTRICAL := $(TILE_BUILD)/electrical
$(eval $(call tile_stamp,6_7_plan,$(TILE_BUILD)/6_6_hold.odb flow/rtr_tile/electrical.sh flow/rtr_tile/electrical.tcl flow/rtr_tile/window_extract.tcl constraints/rtr_tile_func.sdc flow/common/platform.tcl))
$(TILE_ELECTRICAL)/edits_TT.tcl $(TILE_ELECTRICAL)/edits_SS.tcl &: $(TILE_BUILD)/stamps/6_7_plan.sha256
	@mkdir -p $(TILE_BUILD)/logs
	THREADS=$(TILE_BACKEND_THREADS) flow/rtr_tile/electrical.sh $(TILE_BUILD)/6_6_hold.odb $(TILE_ELECTRICAL) > $(TILE_BUILD)/logs/6_7_plan.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_7_plan.log; exit 1; }
	@grep "^electrical:" $(TILE_BUILD)/logs/6_7_plan.log

$(eval $(call tile_stamp,6_7_swap,$(TILE_ELECTRICAL)/edits_TT.tcl $(TILE_ELECTRICAL)/edits_SS.tcl $(TILE_BUILD)/6_6_hold.odb flow/rtr_tile/swap.tcl))
$(TILE_BUILD)/6_7_swap.odb: $(TILE_BUILD)/stamps/6_7_swap.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_7_swap,flow/rtr_tile/swap.tcl,SWAP_SOURCE=$(TILE_BUILD)/6_6_hold.odb SWAP_TARGET=$@ SWAP_EDITS="$(TILE_ELECTRICAL)/edits_TT.tcl $(TILE_ELECTRICAL)/edits_SS.tcl")

TILE_SWAP_LAST := $(TILE_BUILD)/swap_last
$(eval $(call tile_stamp,6_8_plan,$(TILE_BUILD)/6_7_swap.odb $(TILE_WINDOW_SCRIPTS) flow/common/platform.tcl))
$(TILE_SWAP_LAST)/edits_1.tcl $(TILE_SWAP_LAST)/edits_2.tcl $(TILE_SWAP_LAST)/edits_3.tcl &: $(TILE_BUILD)/stamps/6_8_plan.sha256
	@mkdir -p $(TILE_BUILD)/logs
	WINDOW_SWAPS_ONLY=1 WINDOW_TRIALS=1 WINDOW_MARGIN=1 THREADS=$(TILE_BACKEND_THREADS) flow/rtr_tile/window.sh $(TILE_BUILD)/6_7_swap.odb $(TILE_SWAP_LAST) > $(TILE_BUILD)/logs/6_8_plan.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_8_plan.log; exit 1; }
	@grep "^window_plan: round\|^window: final" $(TILE_BUILD)/logs/6_8_plan.log

$(eval $(call tile_stamp,6_8_swap,$(foreach round,1 2 3,$(TILE_SWAP_LAST)/edits_$(round).tcl) $(TILE_BUILD)/6_7_swap.odb flow/rtr_tile/swap.tcl))
$(TILE_BUILD)/6_8_swap.odb: $(TILE_BUILD)/stamps/6_8_swap.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_8_swap,flow/rtr_tile/swap.tcl,SWAP_SOURCE=$(TILE_BUILD)/6_7_swap.odb SWAP_TARGET=$@ SWAP_EDITS="$$(ls $(TILE_SWAP_LAST)/edits_*.tcl)")

# Fill, checks, final database, DEF and GDS, for the tile and for its ECO
$(eval $(call tile_stamp,6_final,$(TILE_BUILD)/6_8_swap.odb flow/rtr_tile/finish.tcl flow/common/stream.tcl $(TILE_BACKEND_INPUTS)))
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/stamps/6_final.sha256
	$(call tile_backend_run,$(TILE_BUILD),6_final,flow/rtr_tile/finish.tcl,TILE_BUILD=$(TILE_BUILD) TILE_ROUTED_DB=$(TILE_BUILD)/6_8_swap.odb)
	@cat $(TILE_BUILD)/reports/6_final_summary.txt

$(TILE_ECO_BUILD)/6_final.gds: $(TILE_ECO_BUILD)/6_2_route.odb flow/rtr_tile/finish.tcl flow/common/stream.tcl $(TILE_BACKEND_INPUTS)
	$(call tile_backend_run,$(TILE_ECO_BUILD),6_final,flow/rtr_tile/finish.tcl,TILE_BUILD=$(TILE_ECO_BUILD) TILE_ROUTED_DB=$<)
	@cat $(TILE_ECO_BUILD)/reports/6_final_summary.txt

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def: $(TILE_BUILD)/6_final.gds
	@test -f $@

# Picture of the routed tile, drawn offscreen
$(eval $(call tile_stamp,6_final_picture,$(TILE_BUILD)/6_final.odb flow/rtr_tile/picture.tcl))
$(TILE_BUILD)/reports/6_final_cells.png: $(TILE_BUILD)/stamps/6_final_picture.sha256
	TILE_BUILD=$(TILE_BUILD) TILE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/rtr_tile/picture.tcl > $(TILE_BUILD)/logs/6_final_picture.log 2>&1
	@grep "^picture:" $(TILE_BUILD)/logs/6_final_picture.log

# Hand-off views from the final database
$(eval $(call tile_stamp,views_lef,$(TILE_BUILD)/6_final.odb flow/rtr_tile/views.tcl))
$(TILE_VIEWS)/rtr_tile.lef: $(TILE_BUILD)/stamps/views_lef.sha256
	$(call tile_backend_run,$(TILE_BUILD),views_lef,flow/rtr_tile/views.tcl,TILE_BUILD=$(TILE_BUILD) VIEW=lef)

$(eval $(call tile_stamp,views_netlist,$(TILE_BUILD)/6_final.odb flow/rtr_tile/views.tcl))
$(TILE_VIEWS)/rtr_tile.v: $(TILE_BUILD)/stamps/views_netlist.sha256
	$(call tile_backend_run,$(TILE_BUILD),views_netlist,flow/rtr_tile/views.tcl,TILE_BUILD=$(TILE_BUILD) VIEW=netlist)

$(eval $(call tile_stamp,views_spef,$(TILE_BUILD)/6_final.odb flow/rtr_tile/views.tcl $(TILE_BACKEND_INPUTS)))
$(TILE_VIEWS)/rtr_tile_SS.spef: $(TILE_BUILD)/stamps/views_spef.sha256
	$(call tile_backend_run,$(TILE_BUILD),views_spef,flow/rtr_tile/views.tcl,TILE_BUILD=$(TILE_BUILD) VIEW=spef)

$(TILE_VIEWS)/rtr_tile_TT.spef $(TILE_VIEWS)/rtr_tile_FF.spef: $(TILE_VIEWS)/rtr_tile_SS.spef
	@test -f $@

# One corner in each session
$(foreach corner,SS TT FF,$(eval $(call tile_stamp,views_$(corner),$(TILE_VIEWS)/rtr_tile_$(corner).spef flow/rtr_tile/views.tcl flow/common/timing_view.tcl $(TILE_VIEW_SDC) $(TILE_BACKEND_INPUTS))))
$(TILE_VIEWS)/rtr_tile_%.lib: $(TILE_BUILD)/stamps/views_%.sha256
	$(call tile_backend_run,$(TILE_BUILD),views_$*,flow/rtr_tile/views.tcl,TILE_BUILD=$(TILE_BUILD) VIEW=$* TILE_VIEW_SDC=$(TILE_VIEW_SDC))

$(TILE_BUILD)/reports/clock_insertion_%.txt: $(TILE_VIEWS)/rtr_tile_%.lib
	@test -f $@

$(TILE_VIEWS)/rtr_tile.sdc: $(TILE_VIEW_SDC)
	@mkdir -p $(@D)
	cp $< $@

# ECO on the final database, finished in its own folder
$(TILE_ECO_BUILD)/6_2_route.odb: $(TILE_BUILD)/6_final.odb flow/rtr_tile/eco.tcl $(ECO_EDITS) $(TILE_BACKEND_INPUTS)
	$(call tile_backend_run,$(TILE_ECO_BUILD),6_eco,flow/rtr_tile/eco.tcl,$(TILE_ECO_ENV))
	@cat $(TILE_ECO_BUILD)/reports/6_eco_summary.txt
