# Release 1.4 sources: the frozen RTL, benches and model with the ECO patches

ECO_SRC ?= build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(wildcard rtl/*.sv tb/*.sv model/*.py model/*.m) tests/test_reference.py

.PHONY: eco-src eco-reference eco-bench eco-bench-tile eco-bench-fabric

# Copy the frozen sources and apply each patch in name order
# Files are replaced only where their content changed, so that stages which
# read them see no new date on an unchanged file.
eco-src: $(ECO_PATCHES) $(ECO_FROZEN)
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model $(ECO_SRC).new/
	@mkdir -p $(ECO_SRC).new/tests && cp tests/test_reference.py $(ECO_SRC).new/tests/
	@for p in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$p"; \
	  patch -s -p1 -d $(ECO_SRC).new --no-backup-if-mismatch -r - < $$p || { echo "eco-src: $$p does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).new

# Reference model tests on the patched model
eco-reference: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# Benches, coverage and mutants on the patched copy
eco-bench: eco-bench-tile eco-bench-fabric

eco-bench-tile: eco-src
	$(SIGNOFF) run signoff/rtr_tile_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtr_tile_eco.bench

eco-bench-fabric: eco-src
	$(SIGNOFF) run signoff/rtr_fabric_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtr_fabric_eco.bench

# Murphi protocol models of the patched copy, outside CI as make model
# The patched message model adds the fence run message_fence to the frozen
# runs. The summary is kept beside the copy, which eco-src replaces whole.
.PHONY: eco-model
eco-model: eco-src
	status=0; $(ECO_SRC)/model/run_models.sh || status=1; \
	mkdir -p build/eco/model && cp $(ECO_SRC)/build/model/summary.txt build/eco/model/summary.txt || status=1; \
	exit $$status

# Metal-only change of both levels: T14 on T13, F15 on F14 with T14's views
ECO_TILE ?= build/rtr_tile_eco
ECO_FABRIC ?= build/rtr_fabric_eco
ECO_THREADS ?= 8
ECO_ROUTE_LAYERS ?= M2-M4
ECO_CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_OPENROAD_PYTHON = openroad -python -no_splash -exit
ECO_SCRIPTS = eco/apply_patch.py eco/route_patch.py eco/copy_routes.py eco/finish.tcl flow/common/stream.tcl flow/common/platform.tcl
ECO_RTL_FILES = build/eco/src/rtl/rtr_pkg.sv $(filter-out build/eco/src/rtl/rtr_pkg.sv,$(sort $(patsubst rtl/%,build/eco/src/rtl/%,$(wildcard rtl/*.sv))))

.PHONY: eco-always eco-tile-synth eco-tile-final eco-tile-views eco-fabric-synth eco-fabric-final eco-final eco-signoff-tile eco-signoff-fabric
eco-always:

# Hash stamp of an ECO stage's inputs
define eco_stamp
$(1)/stamps/$(2).sha256: $(3) eco-always
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Apply a level's netlist patch, route its nets and finish the layout
# $(1) build, $(2) base build, $(3) patch, $(4) design, $(5) extra LEFs,
# $(6) extra GDS
define eco_level
$(call eco_stamp,$(1),6_9_patch,$(2)/6_final.odb $(3) eco/apply_patch.py)
$(1)/6_9_patch.odb $(1)/6_9_patch.def $(1)/touched_nets.txt &: $(1)/stamps/6_9_patch.sha256
	@mkdir -p $(1)/logs
	$(ECO_OPENROAD_PYTHON) eco/apply_patch.py --db $(2)/6_final.odb --patch $(3) --out-db $(1)/6_9_patch.odb \
	  --out-def $(1)/6_9_patch.def --touched $(1)/touched_nets.txt > $(1)/logs/6_9_patch.log 2>&1 || { tail -5 $(1)/logs/6_9_patch.log; exit 1; }
	@grep "spares used" $(1)/logs/6_9_patch.log

$(call eco_stamp,$(1),6_9_routes,$(1)/6_9_patch.def $(1)/touched_nets.txt eco/route_patch.py $(5))
$(1)/6_9_routes.def: $(1)/stamps/6_9_routes.sha256
	$(ECO_OPENROAD_PYTHON) eco/route_patch.py --def $(1)/6_9_patch.def --lef $(ECO_CELL_LEFS) $(5) \
	  --touched $(1)/touched_nets.txt --layers $(ECO_ROUTE_LAYERS) --out-def $$@ --reports $(1)/reports/route_patch \
	  --threads $(ECO_THREADS) > $(1)/logs/6_9_routes.log 2>&1 || { grep "^route_patch" $(1)/logs/6_9_routes.log | tail -5; exit 1; }
	@grep "^route_patch: [0-9]\|^route_patch: wrote" $(1)/logs/6_9_routes.log

$(call eco_stamp,$(1),6_9_metal,$(1)/6_9_patch.odb $(1)/6_9_routes.def eco/copy_routes.py eco/check_patch.tcl eco/patch_faults.py)
$(1)/6_9_metal.odb: $(1)/stamps/6_9_metal.sha256
	$(ECO_OPENROAD_PYTHON) eco/copy_routes.py --db $(1)/6_9_patch.odb --routed $(1)/6_9_routes.def --lef $(ECO_CELL_LEFS) $(5) \
	  --touched $(1)/touched_nets.txt --out-db $$@ > $(1)/logs/6_9_metal.log 2>&1 || { tail -5 $(1)/logs/6_9_metal.log; exit 1; }
	@grep "^copy_routes" $(1)/logs/6_9_metal.log
	THREADS=$(ECO_THREADS) CHECK_DB=$$@ CHECK_REPORT=$(1)/reports/6_9_drc.rpt openroad -no_init -no_splash -exit eco/check_patch.tcl \
	  > $(1)/logs/6_9_check.log 2>&1 || { tail -5 $(1)/logs/6_9_check.log; exit 1; }
	$(PYTHON) eco/patch_faults.py --report $(1)/reports/6_9_drc.rpt --touched $(1)/touched_nets.txt --out $(1)/reports/6_9_faults.txt

$(call eco_stamp,$(1),6_final,$(1)/6_9_metal.odb $(ECO_SCRIPTS) $(6))
$(1)/6_final.gds: $(1)/stamps/6_final.sha256
	THREADS=$(ECO_THREADS) ECO_BUILD=$(1) ECO_DESIGN=$(4) ECO_DB=$(1)/6_9_metal.odb ECO_MACRO_LEFS="$(5)" ECO_MACRO_GDS="$(6)" \
	  openroad -no_init -no_splash -exit eco/finish.tcl > $(1)/logs/6_final.log 2>&1 || { tail -5 $(1)/logs/6_final.log; exit 1; }
	@cat $(1)/reports/6_final_summary.txt

$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.spef: $(1)/6_final.gds
	@test -f $$@
endef

# The levels' rules stand only in the top make
# A make that runs a base target on an ECO folder (synthesis of the patched
# RTL, or a check) must not see them, or they would override the base's.
ifeq ($(filter $(ECO_TILE),$(TILE_BUILD))$(filter $(ECO_FABRIC),$(FABRIC_BUILD)),)

# T14
$(ECO_TILE)/1_synth.v: eco-src
	$(MAKE) --no-print-directory TILE_BUILD=$(ECO_TILE) TILE_DESIGN=designs/rtr_tile_eco.json $@

$(eval $(call eco_level,$(ECO_TILE),build/rtr_tile,eco/rtr_tile.eco,rtr_tile,,))

# T14's hand-off views, one corner a session, as the base writes them
ECO_TILE_VIEWS := $(ECO_TILE)/views
ECO_TILE_VIEW = THREADS=$(ECO_THREADS) TILE_BUILD=$(ECO_TILE) TILE_VIEW_SDC=$(TILE_VIEW_SDC) openroad -no_init -no_splash -exit flow/rtr_tile/views.tcl
$(eval $(call eco_stamp,$(ECO_TILE),views,$(ECO_TILE)/6_final.odb flow/rtr_tile/views.tcl flow/common/timing_view.tcl $(TILE_VIEW_SDC) $(TILE_BACKEND_INPUTS)))
$(ECO_TILE_VIEWS)/rtr_tile.lef $(ECO_TILE_VIEWS)/rtr_tile.v $(ECO_TILE_VIEWS)/rtr_tile_SS.lib $(ECO_TILE_VIEWS)/rtr_tile_TT.lib $(ECO_TILE_VIEWS)/rtr_tile_FF.lib $(ECO_TILE_VIEWS)/rtr_tile.sdc &: $(ECO_TILE)/stamps/views.sha256
	@mkdir -p $(ECO_TILE_VIEWS) $(ECO_TILE)/logs
	@for view in lef netlist spef SS TT FF; do \
	  echo "eco: tile view $$view"; \
	  VIEW=$$view $(ECO_TILE_VIEW) > $(ECO_TILE)/logs/views_$$view.log 2>&1 || { tail -5 $(ECO_TILE)/logs/views_$$view.log; exit 1; }; \
	done
	cp $(TILE_VIEW_SDC) $(ECO_TILE_VIEWS)/rtr_tile.sdc

eco-tile-synth: $(ECO_TILE)/1_synth.v
eco-tile-final: $(ECO_TILE)/6_final.gds
eco-tile-views: $(ECO_TILE_VIEWS)/rtr_tile.lef

# F15
$(ECO_FABRIC)/1_synth.v: eco-src
	$(MAKE) --no-print-directory FABRIC_BUILD=$(ECO_FABRIC) FABRIC_RTL="$(ECO_RTL_FILES)" $@

$(eval $(call eco_level,$(ECO_FABRIC),build/rtr_fabric,eco/rtr_fabric.eco,rtr_fabric,$(ECO_TILE_VIEWS)/rtr_tile.lef,$(ECO_TILE)/6_final.gds))

endif

eco-fabric-synth: $(ECO_FABRIC)/1_synth.v
eco-fabric-final: $(ECO_FABRIC)/6_final.gds
eco-final: eco-tile-synth eco-tile-final eco-tile-views eco-fabric-synth eco-fabric-final

# Sign-off of the ECO levels
eco-signoff-tile:
	$(SIGNOFF) run signoff/rtr_tile_eco.toml -j $(SIGNOFF_TILE_JOBS) --record

eco-signoff-fabric:
	$(SIGNOFF) run signoff/rtr_fabric_eco.toml -j $(SIGNOFF_JOBS) --record

# Netlist patch cases on the placed tile, each applied or stopped as expected
.PHONY: eco-cases
eco-cases: $(TILE_BUILD)/5_place.odb
	tests/cases/eco_patch_cases.sh $(TILE_BUILD)/5_place.odb build/eco_cases

# The base is release 1.3's: T13's and F14's final files against their committed digests
.PHONY: eco-base-check
eco-base-check:
	$(PYTHON) eco/base_checksums.py check --sums eco/base_release_1_3.sha256
include eco/checks.mk
