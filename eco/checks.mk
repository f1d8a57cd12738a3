# Own checks of release 1.4

ECO_TILE_BUILD ?= build/rtr_tile_eco
ECO_FABRIC_BUILD ?= build/rtr_fabric_eco
ECO_TILE_SIGNOFF ?= build/signoff/rtr_tile_eco
ECO_FABRIC_SIGNOFF ?= build/signoff/rtr_fabric_eco
ECO_CHECKS_BUILD ?= build
ECO_CHECK_JOBS ?= 4
ECO_HANDOFF_THREADS ?= 4

# Sign-off runs are named after their configuration, while the top's power
# notes name the tile by its cell.
ECO_TILE_RUN ?= $(notdir $(ECO_TILE_SIGNOFF))
ECO_FABRIC_RUN ?= $(notdir $(ECO_FABRIC_SIGNOFF))
ECO_TILE_CELL ?= rtr_tile

# The ECO keeps the base's stitching, so the chains that it traces are held
# to the base's stitch reports, spare flops aside.
ECO_TILE_STITCH ?= build/rtr_tile/reports/scan_chains.txt
ECO_FABRIC_STITCH ?= build/rtr_fabric/reports/scan_chains.txt

# Products of the ECO stage
# Each is passed to the checks' make as assumed old, so that no rule of the
# base flow or of the ECO stage is ever run for it, whatever its date.
ECO_TILE_VIEWS = $(ECO_TILE_BUILD)/views
ECO_PRODUCTS = $(foreach suffix,odb def gds spef,$(ECO_TILE_BUILD)/6_final.$(suffix) $(ECO_FABRIC_BUILD)/6_final.$(suffix)) \
  $(ECO_TILE_VIEWS)/rtr_tile.lef $(ECO_TILE_VIEWS)/rtr_tile.v $(ECO_TILE_VIEWS)/rtr_tile.sdc \
  $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rtr_tile_$(corner).lib $(ECO_TILE_VIEWS)/rtr_tile_$(corner).spef \
    $(ECO_TILE_BUILD)/reports/clock_insertion_$(corner).txt) \
  $(ECO_TILE_STITCH) $(ECO_FABRIC_STITCH)

# An assumed-old file that a pattern rule reaches counts as intermediate,
# and make would delete it after use.
.PRECIOUS: $(ECO_PRODUCTS)

# Outputs, each in a folder of its own
ECO_GATE_BUILD = $(ECO_CHECKS_BUILD)/scan_sim_eco
ECO_LAYOUT_BUILD = $(ECO_CHECKS_BUILD)/layout_eco
ECO_FLAT_BUILD = $(ECO_CHECKS_BUILD)/flat_eco
ECO_HANDOFF_DIR = $(ECO_CHECKS_BUILD)/handoff_eco

# Settings of the checks' make
ECO_CHECK_SETTINGS = \
  GATE_BUILD=$(ECO_GATE_BUILD) \
  GATE_TILE_DB=$(ECO_TILE_BUILD)/6_final.odb \
  GATE_FABRIC_DB=$(ECO_FABRIC_BUILD)/6_final.odb \
  GATE_TILE_CHAINS=$(ECO_GATE_BUILD)/rtr_tile_scan_chains.csv \
  GATE_FABRIC_CHAINS=$(ECO_GATE_BUILD)/rtr_fabric_scan_chains.csv \
  LAYOUT_BUILD=$(ECO_LAYOUT_BUILD) \
  LAYOUT_TILE_DB=$(ECO_TILE_BUILD)/6_final.odb \
  LAYOUT_FABRIC_DB=$(ECO_FABRIC_BUILD)/6_final.odb \
  SPARES_TILE_DEF=$(ECO_TILE_BUILD)/6_final.def \
  SPARES_TILE_REPORT=$(ECO_CHECKS_BUILD)/spares_eco/rtr_tile_spares.txt \
  SPARES_FABRIC_DEF=$(ECO_FABRIC_BUILD)/6_final.def \
  SPARES_FABRIC_REPORT=$(ECO_CHECKS_BUILD)/spares_eco/rtr_fabric_spares.txt \
  DECAP_BUILD=$(ECO_CHECKS_BUILD)/decap_eco \
  DECAP_TILE_DEF=$(ECO_TILE_BUILD)/6_final.def \
  DECAP_TILE_REPORT=$(ECO_CHECKS_BUILD)/decap_eco/rtr_tile_decaps.txt \
  DECAP_FABRIC_DEF=$(ECO_FABRIC_BUILD)/6_final.def \
  DECAP_FABRIC_REPORT=$(ECO_CHECKS_BUILD)/decap_eco/rtr_fabric_decaps.txt \
  FLAT_BUILD=$(ECO_FLAT_BUILD) \
  FLAT_TOP_DB=$(ECO_FABRIC_BUILD)/6_final.odb \
  FLAT_TOP_SPEF=$(ECO_FABRIC_BUILD)/6_final.spef \
  FLAT_TILE_VIEWS=$(ECO_TILE_VIEWS) \
  VIEW_SESSION_DIR=$(ECO_FABRIC_SIGNOFF)/timing/func \
  IR_TILE=$(ECO_TILE_SIGNOFF)/ir \
  IR_FABRIC=$(ECO_FABRIC_SIGNOFF)/ir \
  IR_IMAGES=$(ECO_CHECKS_BUILD)/ir_maps_eco \
  IR_BUDGET_BUILD=$(ECO_CHECKS_BUILD)/ir_budget_eco \
  IR_BUDGET_TILE=$(ECO_TILE_SIGNOFF) \
  IR_BUDGET_TOP=$(ECO_FABRIC_SIGNOFF) \
  IR_BUDGET_TILE_CELL=$(ECO_TILE_CELL) \
  VIRUS_BUILD=$(ECO_CHECKS_BUILD)/virus_eco \
  VIRUS_TILE=$(ECO_TILE_SIGNOFF) \
  VIRUS_FABRIC=$(ECO_FABRIC_SIGNOFF) \
  VIRUS_TILE_RUN=$(ECO_TILE_RUN) \
  VIRUS_FABRIC_RUN=$(ECO_FABRIC_RUN) \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  HANDOFF_THREADS=$(ECO_HANDOFF_THREADS) \
  HANDOFF_TILE_BUILD=$(ECO_TILE_BUILD) \
  HANDOFF_TILE_CHAINS=$(ECO_GATE_BUILD)/rtr_tile_scan_chains.csv \
  HANDOFF_TILE_STITCH=$(ECO_TILE_STITCH) \
  HANDOFF_FABRIC_BUILD=$(ECO_FABRIC_BUILD) \
  HANDOFF_FABRIC_CHAINS=$(ECO_GATE_BUILD)/rtr_fabric_scan_chains.csv \
  HANDOFF_FABRIC_STITCH=$(ECO_FABRIC_STITCH)

ECO_CHECK_FLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  $(addprefix --assume-old=,$(ECO_PRODUCTS)) $(ECO_CHECK_SETTINGS)

ECO_LIGHT_CHECKS = gatecheck-tile gatecheck-fabric layout-figures-tile layout-figures-fabric \
  spares-tile spares-fabric decap-tile decap-fabric
ECO_FLAT_CHECKS = flat-timing clock-skew view-difference
ECO_LEVEL_CHECKS = ir-maps ir-budget virus-activity-tile virus-activity-fabric
ECO_OWN_CHECKS = $(ECO_LIGHT_CHECKS) $(ECO_FLAT_CHECKS) handoff $(ECO_LEVEL_CHECKS)
ECO_FLAT_INPUTS = $(ECO_FABRIC_BUILD)/6_final.odb $(ECO_FABRIC_BUILD)/6_final.spef $(ECO_TILE_VIEWS)/rtr_tile.v \
  $(foreach corner,SS FF,$(ECO_TILE_VIEWS)/rtr_tile_$(corner).spef)
ECO_HANDOFF_INPUTS = $(ECO_FABRIC_BUILD)/6_final.odb $(ECO_FABRIC_BUILD)/6_final.gds $(ECO_FABRIC_BUILD)/6_final.spef \
  $(ECO_TILE_VIEWS)/rtr_tile.lef $(ECO_TILE_VIEWS)/rtr_tile.v $(ECO_TILE_VIEWS)/rtr_tile_SS.spef \
  $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rtr_tile_$(corner).lib)

.PHONY: eco-own-checks eco-light-checks eco-flat-checks eco-level-checks eco-flat-inputs eco-handoff-inputs \
  $(addprefix eco-,$(ECO_OWN_CHECKS))

# Empty a folder whose inputs changed
# Assumed-old inputs never make a target out of date, so the flat and
# hand-off folders, whose files follow the layouts and views by date, are
# emptied whenever the content of those inputs changes.
eco_fresh = mkdir -p $(1) && inputs="$$(sha256sum $(2))" && \
  { [ "$$inputs" = "$$(cat $(1)/inputs.sha256 2>/dev/null)" ] || \
    { echo "eco: inputs of $(1) changed, emptied"; rm -rf $(1) && mkdir -p $(1) && echo "$$inputs" > $(1)/inputs.sha256; }; }

eco-flat-inputs:
	@$(call eco_fresh,$(ECO_FLAT_BUILD),$(ECO_FLAT_INPUTS))

eco-handoff-inputs:
	@$(call eco_fresh,$(ECO_HANDOFF_DIR),$(ECO_HANDOFF_INPUTS))

# One check on the ECO levels
$(addprefix eco-,$(ECO_LIGHT_CHECKS) $(ECO_LEVEL_CHECKS)):
	$(MAKE) $(ECO_CHECK_FLAGS) $(patsubst eco-%,%,$@)

$(addprefix eco-,$(ECO_FLAT_CHECKS)): eco-flat-inputs
	$(MAKE) $(ECO_CHECK_FLAGS) $(patsubst eco-%,%,$@)

eco-handoff: eco-handoff-inputs
	$(MAKE) $(ECO_CHECK_FLAGS) handoff

# Groups of checks
# Each group is one make, as in the base's sign-off, so that checks which
# share a netlist or a chain list build it once.
eco-light-checks:
	$(MAKE) $(ECO_CHECK_FLAGS) -k -j$(ECO_CHECK_JOBS) $(ECO_LIGHT_CHECKS)

eco-flat-checks: eco-flat-inputs
	$(MAKE) $(ECO_CHECK_FLAGS) -k $(ECO_FLAT_CHECKS)

eco-level-checks:
	$(MAKE) $(ECO_CHECK_FLAGS) -k $(ECO_LEVEL_CHECKS)

# Every own check on the ECO levels
# The flat timing and the hand-off run one at a time after the light
# checks, and the IR maps, which take the die from the layout figures, come
# last. Every group runs after a failure too, and the target fails if any did.
ECO_GROUP_FLAGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST))

eco-own-checks:
	status=0; \
	$(MAKE) $(ECO_GROUP_FLAGS) eco-light-checks || status=1; \
	$(MAKE) $(ECO_GROUP_FLAGS) eco-flat-checks || status=1; \
	$(MAKE) $(ECO_GROUP_FLAGS) eco-handoff || status=1; \
	$(MAKE) $(ECO_GROUP_FLAGS) eco-level-checks || status=1; \
	exit $$status

# Timing through each level's patch, from the ECO sign-off runs' parasitics
# The excerpts runs/excerpts/eco_patch_timing_*.txt are these reports.
ECO_PATCH_TIMING ?= build/eco/patch_timing
.PHONY: eco-patch-timing
eco-patch-timing:
	@mkdir -p $(ECO_PATCH_TIMING)
	@for level in tile fabric; do \
	  if [ $$level = tile ]; then \
	    db=$(ECO_TILE_BUILD); sdc=constraints/rtr_tile_func.sdc; par=$(ECO_TILE_SIGNOFF)/parasitics; libs=""; \
	    title="T14's final database with sign-off's SS and FF parasitics"; \
	  else \
	    db=$(ECO_FABRIC_BUILD); sdc=constraints/rtr_fabric_func.sdc; par=$(ECO_FABRIC_SIGNOFF)/parasitics; \
	    libs="SS=$(ECO_TILE_VIEWS)/rtr_tile_SS.lib FF=$(ECO_TILE_VIEWS)/rtr_tile_FF.lib"; \
	    title="F15's final database with T14's views and sign-off's SS and FF parasitics"; \
	  fi; \
	  THREADS=2 PATCH_MACRO_LIBS="$$libs" PATCH_DB=$$db/6_final.odb PATCH_SDC=$$sdc PATCH_PARASITICS=$$par \
	    PATCH_TOUCHED=$$db/touched_nets.txt PATCH_REPORT=$(ECO_PATCH_TIMING)/$$level.rpt \
	    openroad -no_init -no_splash -exit eco/patch_timing.tcl > $(ECO_PATCH_TIMING)/$$level.log 2>&1 \
	    || { tail -5 $(ECO_PATCH_TIMING)/$$level.log; exit 1; }; \
	  { echo "# eco/patch_timing.tcl on $$title, functional mode (slacks in ps)"; cat $(ECO_PATCH_TIMING)/$$level.rpt; } \
	    > $(ECO_PATCH_TIMING)/eco_patch_timing_$$level.txt; \
	  echo "eco-patch-timing: wrote $(ECO_PATCH_TIMING)/eco_patch_timing_$$level.txt"; \
	done
