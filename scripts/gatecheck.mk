# Gate-level scan and reset checks

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD_PYTHON = openroad -python -no_splash -exit -threads 1
OPENROAD_STDIN = openroad -no_init -no_splash -threads 1 -exit /dev/stdin

GATE_BUILD ?= build/scan_sim
GATE_TILE_DB ?= build/rtr_tile/6_final.odb
GATE_FABRIC_DB ?= build/rtr_fabric/6_final.odb
GATE_TILE_CHAINS ?= build/rtr_tile/scan_chains.csv
GATE_FABRIC_CHAINS ?= build/rtr_fabric/scan_chains.csv
GATE_TILE_NETLIST ?= $(GATE_BUILD)/rtr_tile.v
GATE_FABRIC_NETLIST ?= $(GATE_BUILD)/rtr_fabric.v
GATE_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*
GATE_CASES = $(GATE_BUILD)/cases

.PHONY: scan-list-tile scan-list-fabric scan-sim-tile scan-sim-fabric reset-x-tile reset-x-fabric \
  gatecheck-tile gatecheck-fabric gatecheck-cases gatecheck-always

scan-list-tile: $(GATE_TILE_CHAINS)
scan-list-fabric: $(GATE_FABRIC_CHAINS)
gatecheck-tile: scan-sim-tile reset-x-tile
gatecheck-fabric: scan-sim-fabric reset-x-fabric
gatecheck-always:

# Hash stamps of the databases
# A stamp changes only with its database's content or path, so the lists and
# netlists follow a database that is swapped for an older one too. The checks
# and the hand-off's chain lists read each level's final database, and fail
# without it.
$(GATE_BUILD)/stamps/%_db.sha256: gatecheck-always
	@mkdir -p $(@D)
	@test -f $(if $(filter tile,$*),$(GATE_TILE_DB),$(GATE_FABRIC_DB)) \
	  || { echo "gatecheck: FAIL $(if $(filter tile,$*),$(GATE_TILE_DB),$(GATE_FABRIC_DB)) does not exist"; exit 1; }
	@sha256sum $(if $(filter tile,$*),$(GATE_TILE_DB),$(GATE_FABRIC_DB)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Scan chain lists
$(GATE_TILE_CHAINS): $(GATE_BUILD)/stamps/tile_db.sha256 scripts/scan_chains.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/scan_chains.py --db $(GATE_TILE_DB) --out $@

$(GATE_FABRIC_CHAINS): $(GATE_BUILD)/stamps/fabric_db.sha256 $(GATE_TILE_CHAINS) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/scan_chains.py --db $(GATE_FABRIC_DB) --tile-chains $(GATE_TILE_CHAINS) --out $@

# Netlists without physical-only cells
# Each is written under a temporary name first, so that a failed run leaves no
# netlist behind.
$(GATE_TILE_NETLIST): $(GATE_BUILD)/stamps/tile_db.sha256
	@echo "gatecheck: writing $@ from $(GATE_TILE_DB)"
	echo 'read_db $(GATE_TILE_DB); write_verilog -remove_cells {$(GATE_PHYSICAL_CELLS)} $@.new' | $(OPENROAD_STDIN)
	mv $@.new $@

$(GATE_FABRIC_NETLIST): $(GATE_BUILD)/stamps/fabric_db.sha256
	@echo "gatecheck: writing $@ from $(GATE_FABRIC_DB)"
	echo 'read_db $(GATE_FABRIC_DB); write_verilog -remove_cells {$(GATE_PHYSICAL_CELLS)} $@.new' | $(OPENROAD_STDIN)
	mv $@.new $@

# Scan shift through every chain
scan-sim-tile: $(GATE_TILE_NETLIST) $(GATE_TILE_CHAINS)
	$(PYTHON) scripts/scan_shift.py --level tile --netlist $(GATE_TILE_NETLIST) \
	  --chains $(GATE_TILE_CHAINS) --work $(GATE_BUILD)/scan_tile

scan-sim-fabric: $(GATE_FABRIC_NETLIST) $(GATE_TILE_NETLIST) $(GATE_FABRIC_CHAINS)
	$(PYTHON) scripts/scan_shift.py --level fabric --netlist $(GATE_FABRIC_NETLIST) --netlist $(GATE_TILE_NETLIST) \
	  --chains $(GATE_FABRIC_CHAINS) --work $(GATE_BUILD)/scan_fabric

# Four-state reset
reset-x-tile: $(GATE_TILE_NETLIST)
	$(PYTHON) scripts/reset_x.py --level tile --netlist $(GATE_TILE_NETLIST) --work $(GATE_BUILD)/reset_tile

reset-x-fabric: $(GATE_FABRIC_NETLIST) $(GATE_TILE_NETLIST)
	$(PYTHON) scripts/reset_x.py --level fabric --netlist $(GATE_FABRIC_NETLIST) --netlist $(GATE_TILE_NETLIST) \
	  --work $(GATE_BUILD)/reset_fabric

# Cases meant to fail
# Each check must fail on its bad input with the expected message, and the
# target fails if one passes.
$(GATE_CASES)/rtr_tile_broken.odb: $(GATE_BUILD)/stamps/tile_db.sha256 tests/cases/scan_chain_broken.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) tests/cases/scan_chain_broken.py --db $(GATE_TILE_DB) --out $@

$(GATE_CASES)/rtr_tile_broken.v: $(GATE_CASES)/rtr_tile_broken.odb
	echo 'read_db $<; write_verilog -remove_cells {$(GATE_PHYSICAL_CELLS)} $@.new' | $(OPENROAD_STDIN)
	mv $@.new $@

gatecheck-cases: $(GATE_CASES)/rtr_tile_broken.odb $(GATE_CASES)/rtr_tile_broken.v $(GATE_TILE_CHAINS) $(GATE_TILE_NETLIST)
	@echo "gatecheck: chain list with a broken chain, meant to fail"
	$(OPENROAD_PYTHON) scripts/scan_chains.py --db $(GATE_CASES)/rtr_tile_broken.odb --out $(GATE_CASES)/broken.csv \
	  | tee $(GATE_CASES)/scan_list.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "ERROR chain 1 after .* reaches 2 scan pins" $(GATE_CASES)/scan_list.log
	@echo "gatecheck: scan shift through a broken chain, meant to fail"
	$(PYTHON) scripts/scan_shift.py --level tile --netlist $(GATE_CASES)/rtr_tile_broken.v --chains $(GATE_TILE_CHAINS) \
	  --work $(GATE_CASES)/scan_broken | tee $(GATE_CASES)/scan_shift.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "chain 1 length .* FAIL" $(GATE_CASES)/scan_shift.log
	@echo "gatecheck: scan shift without a reset after it, meant to fail"
	bash tests/cases/scan_no_reset.sh $(GATE_TILE_NETLIST) $(GATE_TILE_CHAINS) $(GATE_CASES)/scan_no_reset \
	  | tee $(GATE_CASES)/scan_no_reset.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "reset of 0 edges after the shift FAIL" $(GATE_CASES)/scan_no_reset.log
	@echo "gatecheck: reset one edge short, meant to fail"
	bash tests/cases/reset_x_short.sh $(GATE_TILE_NETLIST) $(GATE_CASES)/reset_short \
	  | tee $(GATE_CASES)/reset_x.log; test $${PIPESTATUS[0]} -ne 0
	grep -q "RESET X FAIL" $(GATE_CASES)/reset_x.log
	@echo "gatecheck: every case failed as meant"
