# Proofs of the surviving mutants

MUTANT_BUILD ?= build/mutant_proofs
MUTANT_SBY = sby -f

.PHONY: mutant-proofs mutant-miters mutant-tile-100 mutant-tile-107 mutant-fabric-34 mutant-fabric-31 mutant-checks

mutant-proofs: mutant-tile-100 mutant-tile-107 mutant-fabric-34 mutant-fabric-31 mutant-checks
	@echo "mutant-proofs: tile 100 and 107, fabric 31 and 34 proven; every check setup failed on its bad input"

# Design against mutant, built from a patched copy of the RTL
$(MUTANT_BUILD)/tile_%/miter.sv: tests/formal/mutant_miter.py tests/formal/icg_model.v tests/formal/mutant_tile_%.sv $(wildcard rtl/*.sv)
	$(PYTHON) tests/formal/mutant_miter.py tile_$* $(MUTANT_BUILD)/tile_$*

$(MUTANT_BUILD)/tile_%_bad/miter.sv: tests/formal/mutant_miter.py tests/formal/icg_model.v tests/formal/mutant_tile_%.sv $(wildcard rtl/*.sv)
	$(PYTHON) tests/formal/mutant_miter.py tile_$*_bad $(MUTANT_BUILD)/tile_$*_bad

mutant-miters: $(foreach m,100 107,$(MUTANT_BUILD)/tile_$(m)/miter.sv $(MUTANT_BUILD)/tile_$(m)_bad/miter.sv)

# Tile mutants, by k-induction on the unit that holds the change
mutant-tile-107: $(MUTANT_BUILD)/tile_107/miter.sv
	$(MUTANT_SBY) -d $(MUTANT_BUILD)/tile_107/sby tests/formal/mutant_tile_107.sby proof

# The proof of mutant 100 assumes the lane sums of entry 1's adder, which
# the adder tasks prove one lane at a time
mutant-tile-100: $(MUTANT_BUILD)/tile_100/miter.sv
	$(MUTANT_SBY) -d $(MUTANT_BUILD)/tile_100/sby tests/formal/mutant_tile_100.sby proof
	for lane in 0 1 2 3; do \
	  $(MUTANT_SBY) -d $(MUTANT_BUILD)/tile_100_adder_$$lane tests/formal/mutant_tile_100.sby adder_$$lane || exit 1; \
	done

# Fabric mutants, by invariants of the design that keep the change inactive
mutant-fabric-34:
	$(MUTANT_SBY) -d $(MUTANT_BUILD)/fabric_34_root tests/formal/mutant_fabric_34.sby root
	$(MUTANT_SBY) -d $(MUTANT_BUILD)/fabric_34_row1 tests/formal/mutant_fabric_34.sby row1
	$(MUTANT_SBY) -d $(MUTANT_BUILD)/fabric_34_r0c0 tests/formal/mutant_fabric_34.sby r0c0

mutant-fabric-31:
	$(MUTANT_SBY) -d $(MUTANT_BUILD)/fabric_31_root tests/formal/mutant_fabric_31.sby root
	$(MUTANT_SBY) -d $(MUTANT_BUILD)/fabric_31_r0c0 tests/formal/mutant_fabric_31.sby r0c0

# Each setup must give a counterexample on an input that changes the outputs.
# sby returns 2 for a failed property and other codes for errors, which
# must not count as the expected failure.
define expect_counterexample
	rc=0; $(MUTANT_SBY) -d $(1) $(2) $(3) > $(1).log 2>&1 || rc=$$?; \
	tail -n 3 $(1).log; \
	if [ $$rc -ne 2 ]; then echo "error: $(2) $(3) gave rc $$rc, not a counterexample (rc 2)"; exit 1; fi
endef

mutant-checks: $(MUTANT_BUILD)/tile_100_bad/miter.sv $(MUTANT_BUILD)/tile_107_bad/miter.sv
	$(call expect_counterexample,$(MUTANT_BUILD)/tile_100_bad/sby,tests/formal/mutant_tile_100.sby,bad)
	$(call expect_counterexample,$(MUTANT_BUILD)/tile_107_bad/sby,tests/formal/mutant_tile_107.sby,bad)
	$(call expect_counterexample,$(MUTANT_BUILD)/fabric_34_open,tests/formal/mutant_fabric_34.sby,r0c0_open)
	$(call expect_counterexample,$(MUTANT_BUILD)/fabric_31_open,tests/formal/mutant_fabric_31.sby,r0c0_open)
