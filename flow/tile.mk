# Tile implementation targets

PYTHON ?= python3
TILE_BUILD ?= build/rtr_tile
TILE_SCRATCH ?= build/tile_flow
TILE_DESIGN ?= designs/rtr_tile.json
TILE_ENTRIES ?= 4 6 8 10
MERGE_ENTRIES ?=

# RTL of the tile, from its design file once there is one
TILE_RTL := $(if $(wildcard $(TILE_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN)),rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(wildcard rtl/*.sv)))

TILE_COMMON := flow/common/platform.tcl flow/rtr_tile/settings.tcl
TILE_FLOW_SDC := constraints/rtr_tile_flow.sdc constraints/rtr_tile_func_1g2.sdc constraints/rtr_tile_func.sdc
TILE_OPENROAD := $(TILE_COMMON) flow/common/libraries.tcl flow/common/checks.tcl $(TILE_FLOW_SDC)
TILE_ENV = TILE_BUILD=$(TILE_BUILD)

# Hash stamp of a stage's inputs
# The stamp is rewritten only when the content of its inputs changes, so a
# stage reruns on a changed file and never on a touched one. A third
# argument gives the stage's settings from make, which count as inputs too.
define tile_stamp
$(TILE_BUILD)/stamps/$(1).sha256: $(2) tile-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "MERGE_ENTRIES=$(MERGE_ENTRIES)"; $(if $(3),echo "$(3)";) } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call tile_stamp,1_synth,$(TILE_RTL) $(TILE_COMMON) flow/rtr_tile/synth.tcl))
$(eval $(call tile_stamp,2_floorplan,$(TILE_BUILD)/1_synth.v $(TILE_OPENROAD) flow/common/lefs.tcl flow/rtr_tile/floorplan.tcl))
$(eval $(call tile_stamp,3_pdn,$(TILE_BUILD)/2_floorplan.odb $(TILE_OPENROAD) flow/rtr_tile/pdn.tcl))
$(eval $(call tile_stamp,4_scan,$(TILE_BUILD)/3_pdn.odb $(TILE_OPENROAD) flow/rtr_tile/scan.tcl))
$(eval $(call tile_stamp,5_place,$(TILE_BUILD)/4_scan.odb $(TILE_OPENROAD) flow/common/parasitics.tcl flow/common/spares.tcl flow/rtr_tile/stitch.tcl flow/rtr_tile/place.tcl flow/rtr_tile/mirror.tcl))
$(eval $(call tile_stamp,5_place_report,$(TILE_BUILD)/5_place.odb $(TILE_OPENROAD) flow/common/parasitics.tcl flow/rtr_tile/report.tcl))
$(eval $(call tile_stamp,5_place_picture,$(TILE_BUILD)/5_place.odb flow/rtr_tile/picture.tcl))

# Stages
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/1_synth.sha256
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) MERGE_ENTRIES=$(MERGE_ENTRIES) RTL_FILES="$(TILE_RTL)" yosys -c flow/rtr_tile/synth.tcl > $(TILE_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	@grep -A3 "Chip area" $(TILE_BUILD)/reports/synth_stat.txt

$(addprefix $(TILE_BUILD)/,2_floorplan.odb 3_pdn.odb 4_scan.odb): $(TILE_BUILD)/%.odb: $(TILE_BUILD)/stamps/%.sha256
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) openroad -no_init -no_splash -exit flow/rtr_tile/$(word 2,$(subst _, ,$*)).tcl > $(TILE_BUILD)/logs/$*.log 2>&1 || { grep -v "^  " $(TILE_BUILD)/logs/$*.log | tail -20; exit 1; }
	@grep -E "^(floorplan|pdn|scan|stitch|place|check|report):" $(TILE_BUILD)/logs/$*.log | tail -12

# Placement in two sessions
# The second reads the legal placement back and mirrors cells, which in the
# first session's memory did not repeat from run to run (flow/rtr_tile/place.tcl).
$(TILE_BUILD)/5_place.odb: $(TILE_BUILD)/stamps/5_place.sha256
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_ENV) openroad -no_init -no_splash -exit flow/rtr_tile/place.tcl > $(TILE_BUILD)/logs/5_place.log 2>&1 || { grep -v "^  " $(TILE_BUILD)/logs/5_place.log | tail -20; exit 1; }
	$(TILE_ENV) openroad -no_init -no_splash -exit flow/rtr_tile/mirror.tcl > $(TILE_BUILD)/logs/5_place_mirror.log 2>&1 || { grep -v "^  " $(TILE_BUILD)/logs/5_place_mirror.log | tail -20; exit 1; }
	@grep -E "^(stitch|place|check):" $(TILE_BUILD)/logs/5_place.log $(TILE_BUILD)/logs/5_place_mirror.log | tail -12

# Timing, area and flavour reports of the placed tile
$(TILE_BUILD)/reports/5_place_summary.txt: $(TILE_BUILD)/stamps/5_place_report.sha256
	$(TILE_ENV) TILE_STAGE=5_place openroad -no_init -no_splash -exit flow/rtr_tile/report.tcl > $(TILE_BUILD)/logs/5_place_report.log 2>&1 || { grep -v "^  " $(TILE_BUILD)/logs/5_place_report.log | tail -20; exit 1; }
	@cat $@

# Pictures of the placed tile, drawn offscreen
$(TILE_BUILD)/reports/5_place_cells.png: $(TILE_BUILD)/stamps/5_place_picture.sha256
	$(TILE_ENV) TILE_STAGE=5_place QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/rtr_tile/picture.tcl > $(TILE_BUILD)/logs/5_place_picture.log 2>&1
	@grep "^picture:" $(TILE_BUILD)/logs/5_place_picture.log

.PHONY: tile-always tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-report tile-picture tile-check tile-ci tile-early tile-entries tile-clean
tile-always:

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-scan: $(TILE_BUILD)/4_scan.odb
tile-place: $(TILE_BUILD)/5_place.odb
tile-report: $(TILE_BUILD)/reports/5_place_summary.txt
tile-picture: $(TILE_BUILD)/reports/5_place_cells.png

# Hold the placed tile to the floorplan and scan targets
tile-check: $(TILE_BUILD)/5_place.odb
	openroad -python -exit scripts/check_floorplan.py --db $(TILE_BUILD)/5_place.odb --settings flow/rtr_tile/settings.tcl

# Continuous integration: the flow through placement, its checks and the early sign-off
tile-ci: tile-report tile-check tile-early

tile-early: $(TILE_BUILD)/5_place.odb
	signoff run signoff/rtr_tile.toml -j 8 --early $(TILE_BUILD)/5_place.odb --out $(TILE_SCRATCH)/early

# Synthesize each merge-table size and compare the cell counts
tile-entries:
	@for entries in $(TILE_ENTRIES); do \
	  $(MAKE) --no-print-directory TILE_BUILD=$(TILE_SCRATCH)/entries_$$entries MERGE_ENTRIES=$$entries tile-synth || exit 1; \
	done
	$(PYTHON) scripts/cell_counts.py $(foreach entries,$(TILE_ENTRIES),$(TILE_SCRATCH)/entries_$(entries)/reports/synth_stat.txt)

tile-clean:
	rm -rf $(TILE_BUILD)
