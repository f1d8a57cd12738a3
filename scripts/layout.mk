# Layout figures and IR maps

PYTHON ?= python3
LAYOUT_BUILD ?= build/layout
LAYOUT_TILE_DB ?= build/rtr_tile/6_final.odb
LAYOUT_FABRIC_DB ?= build/rtr_fabric/6_final.odb
LAYOUT_TILE_FIGURES = $(LAYOUT_BUILD)/rtr_tile_figures.csv
LAYOUT_FABRIC_FIGURES = $(LAYOUT_BUILD)/rtr_fabric_figures.csv
LAYOUT_OPENROAD = openroad -python -no_splash -exit -threads 1
LAYOUT_CASES = $(LAYOUT_BUILD)/cases

# Limits, empty for the script's own
LAYOUT_SLVT_LIMIT ?=
LAYOUT_UTILIZATION ?=
LAYOUT_UTILIZATION_BAND ?=
LAYOUT_CHANNEL_LIMIT ?=
LAYOUT_LIMITS = $(if $(LAYOUT_SLVT_LIMIT),--slvt-limit $(LAYOUT_SLVT_LIMIT)) \
  $(if $(LAYOUT_UTILIZATION),--utilization $(LAYOUT_UTILIZATION)) \
  $(if $(LAYOUT_UTILIZATION_BAND),--utilization-band $(LAYOUT_UTILIZATION_BAND)) \
  $(if $(LAYOUT_CHANNEL_LIMIT),--channel-limit $(LAYOUT_CHANNEL_LIMIT))

IR_TILE ?= build/signoff/rtr_tile/ir
IR_FABRIC ?= build/signoff/rtr_fabric/ir
IR_IMAGES ?= doc/images

.PHONY: layout-figures layout-figures-tile layout-figures-fabric ir-maps ir-map-tile ir-map-fabric layout-cases

layout-figures: layout-figures-tile layout-figures-fabric

layout-figures-tile:
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level tile --db $(LAYOUT_TILE_DB) --out $(LAYOUT_TILE_FIGURES) $(LAYOUT_LIMITS)

layout-figures-fabric:
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level fabric --db $(LAYOUT_FABRIC_DB) --out $(LAYOUT_FABRIC_FIGURES) $(LAYOUT_LIMITS)

# Static IR drop maps for the documents
# The die comes from the level's figures when they have been written, and
# from the extent of the supply pins otherwise.
ir-maps: ir-map-tile ir-map-fabric

ir-map-tile:
	$(PYTHON) scripts/ir_map.py --level rtr_tile --ir $(IR_TILE) --out-dir $(IR_IMAGES) \
	  $(if $(wildcard $(LAYOUT_TILE_FIGURES)),--figures $(LAYOUT_TILE_FIGURES))

ir-map-fabric:
	$(PYTHON) scripts/ir_map.py --level rtr_fabric --ir $(IR_FABRIC) --out-dir $(IR_IMAGES) \
	  $(if $(wildcard $(LAYOUT_FABRIC_FIGURES)),--figures $(LAYOUT_FABRIC_FIGURES))

# Cases meant to fail
# Each run must exit non-zero and name the item that it misses, and the
# target fails if one passes.
layout_expect = for item in $(2); do grep -q "^layout_figures: $$item .* miss$$" $(1) || { echo "layout: $$item did not miss"; exit 1; }; done

layout-cases:
	@mkdir -p $(LAYOUT_CASES)
	$(LAYOUT_OPENROAD) tests/cases/layout/layout_faults.py --fault tile --db $(LAYOUT_TILE_DB) --out $(LAYOUT_CASES)/tile_faults.odb
	$(LAYOUT_OPENROAD) tests/cases/layout/layout_faults.py --fault fabric --db $(LAYOUT_FABRIC_DB) --out $(LAYOUT_CASES)/fabric_faults.odb
	$(LAYOUT_OPENROAD) tests/cases/layout/layout_faults.py --fault missing-tile --db $(LAYOUT_FABRIC_DB) --out $(LAYOUT_CASES)/fabric_missing_tile.odb
	$(LAYOUT_OPENROAD) tests/cases/layout/layout_faults.py --fault no-tiles --db $(LAYOUT_FABRIC_DB) --out $(LAYOUT_CASES)/fabric_no_tiles.odb
	@echo "layout: tile with moved, bare and extra pins and a short core, meant to fail"
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level tile --db $(LAYOUT_CASES)/tile_faults.odb \
	  | tee $(LAYOUT_CASES)/tile_faults.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/tile_faults.log,core_aspect utilization_pct pins_without_shape pins_unassigned pins_east clock_group_offset_um)
	@echo "layout: tile against tighter SLVT and utilization limits, meant to fail"
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level tile --db $(LAYOUT_TILE_DB) --slvt-limit 0.10 --utilization-band 0.005 \
	  | tee $(LAYOUT_CASES)/tile_limits.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/tile_limits.log,slvt_share_pct utilization_pct)
	@echo "layout: fabric with an unmirrored tile and moved ports, meant to fail"
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level fabric --db $(LAYOUT_CASES)/fabric_faults.odb \
	  | tee $(LAYOUT_CASES)/fabric_faults.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/fabric_faults.log,tile_orientation tile_ports_facing pins_root_west clock_entry_y_um pins_cluster_over_tile)
	@echo "layout: fabric lacking one tile, meant to fail"
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level fabric --db $(LAYOUT_CASES)/fabric_missing_tile.odb \
	  | tee $(LAYOUT_CASES)/fabric_missing_tile.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/fabric_missing_tile.log,tiles_placed tile_grid channels pins_cluster_over_tile)
	@echo "layout: fabric without tiles, meant to fail"
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level fabric --db $(LAYOUT_CASES)/fabric_no_tiles.odb \
	  | tee $(LAYOUT_CASES)/fabric_no_tiles.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/fabric_no_tiles.log,tiles_placed channels pins_cluster_over_tile pins_tile_scan_over_tile)
	@echo "layout: fabric against tighter channel and SLVT limits, meant to fail"
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level fabric --db $(LAYOUT_FABRIC_DB) --channel-limit 9.7 --slvt-limit 0.05 \
	  | tee $(LAYOUT_CASES)/fabric_limits.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/fabric_limits.log,channel_row0_col0_col1_um channel_rows_col0_um slvt_share_pct)
	@echo "layout: missing database and wrong level, meant to fail"
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level tile --db $(LAYOUT_CASES)/missing.odb \
	  | tee $(LAYOUT_CASES)/missing.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/missing.log,database)
	$(LAYOUT_OPENROAD) scripts/layout_figures.py --level tile --db $(LAYOUT_FABRIC_DB) \
	  | tee $(LAYOUT_CASES)/wrong_level.log; test $${PIPESTATUS[0]} -ne 0
	@$(call layout_expect,$(LAYOUT_CASES)/wrong_level.log,database)
	@echo "layout: voltage files with a bad line and a point off the die, meant to fail"
	$(PYTHON) scripts/ir_map.py --level rtr_tile --ir tests/cases/layout/ir_bad_line --die 116.478 78.57 \
	  --out-dir $(LAYOUT_CASES)/ir_bad_line | tee $(LAYOUT_CASES)/ir_bad_line.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "VDD.voltage.csv line 8: cannot parse" $(LAYOUT_CASES)/ir_bad_line.log
	grep -q "VSS: 1 of 13 points lie outside" $(LAYOUT_CASES)/ir_bad_line.log
	@echo "layout: power rail voltages under a ground rail's name, meant to fail"
	$(PYTHON) scripts/ir_map.py --level rtr_tile --ir tests/cases/layout/ir_swapped --rails VSS --out-dir $(LAYOUT_CASES)/ir_swapped \
	  | tee $(LAYOUT_CASES)/ir_swapped.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "VSS: mean .* reads as a power rail" $(LAYOUT_CASES)/ir_swapped.log
	@echo "layout: empty voltage files and a missing folder, meant to fail"
	$(PYTHON) scripts/ir_map.py --level rtr_tile --ir tests/cases/layout/ir_empty --out-dir $(LAYOUT_CASES)/ir_empty \
	  | tee $(LAYOUT_CASES)/ir_empty.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "VDD.voltage.csv is empty" $(LAYOUT_CASES)/ir_empty.log
	grep -q "VSS.voltage.csv holds a header and no data" $(LAYOUT_CASES)/ir_empty.log
	$(PYTHON) scripts/ir_map.py --level rtr_tile --ir $(LAYOUT_CASES)/no_ir --out-dir $(LAYOUT_CASES)/no_ir \
	  | tee $(LAYOUT_CASES)/ir_missing.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "FAIL, 2 of 2 rails" $(LAYOUT_CASES)/ir_missing.log
	@echo "layout: every case failed as meant"
