FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad

BUILD := build/flow
STAMPS := $(BUILD)/stamps
TILE_RESULTS := $(BUILD)/anvil_tile/results/asap7/anvil_tile/base
TOP_RESULTS := $(BUILD)/anvil/results/asap7/anvil/base

# The platform sets DONT_USE_CELLS in its own config.mk, so only a command-line
# value reaches synthesis. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_CORES := 8
TOP_CORES := 4

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_TILE = $(ORFS) DESIGN_CONFIG=flow/anvil_tile/config.mk NUM_CORES=$(TILE_CORES)
ORFS_TOP = $(ORFS) DESIGN_CONFIG=flow/anvil/config.mk NUM_CORES=$(TOP_CORES)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-abstract
.PHONY: top-synth top-floorplan top-place check-floorplan
.PHONY: ci-flow ci-endpoints ci-names ci-macros ci-supply clean-flow FORCE
.DELETE_ON_ERROR:

# STAGE INPUTS
# A stage runs again when the hash of its inputs changes, whatever their dates.
# Each hash file is rewritten only when its content differs, so make sees a
# new date on it exactly then.
RTL := rtl/anvil_pkg.sv $(filter-out rtl/anvil_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_HELPER := /opt/signoff/sdc.tcl
TILE_SDC := constraints/anvil_tile.func.sdc constraints/anvil_tile.common.sdc $(SDC_HELPER)
TOP_SDC := constraints/anvil.func.sdc constraints/anvil.common.sdc $(SDC_HELPER)
SCAN := scripts/flow/scan_cells.tcl scripts/flow/scan_swap.tcl scripts/flow/scan_stitch.tcl

TILE_SYNTH_INPUTS := $(RTL) $(TILE_SDC) flow/anvil_tile/config.mk
TILE_FLOORPLAN_INPUTS := $(wildcard flow/anvil_tile/*.tcl) $(SCAN)
TILE_ABSTRACT_INPUTS := $(TILE_SDC) flow/anvil_tile/abstract.tcl
TOP_SYNTH_INPUTS := $(RTL) $(TOP_SDC) flow/anvil/config.mk
TOP_FLOORPLAN_INPUTS := $(wildcard flow/anvil/*.tcl) $(SCAN)

define hashed
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo 'DONT_USE_CELLS $(DONT_USE_CELLS)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call hashed,tile-synth,$(TILE_SYNTH_INPUTS)))
$(eval $(call hashed,tile-floorplan,$(TILE_FLOORPLAN_INPUTS)))
$(eval $(call hashed,tile-abstract,$(TILE_ABSTRACT_INPUTS)))
$(eval $(call hashed,top-synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call hashed,top-floorplan,$(TOP_FLOORPLAN_INPUTS)))

# TILE
tile-synth: $(STAMPS)/tile-synth
$(STAMPS)/tile-synth: $(STAMPS)/tile-synth.hash
	$(ORFS_TILE) clean_synth
	$(ORFS_TILE) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

tile-floorplan: $(STAMPS)/tile-floorplan
$(STAMPS)/tile-floorplan: $(STAMPS)/tile-synth $(STAMPS)/tile-floorplan.hash
	$(ORFS_TILE) do-floorplan
	touch $@

tile-global-place: $(STAMPS)/tile-global-place
$(STAMPS)/tile-global-place: $(STAMPS)/tile-floorplan
	$(ORFS_TILE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# The clock tree and the abstract read 3_place.odb, so the repaired placement
# replaces the stock copy of detailed placement there.
tile-place: $(STAMPS)/tile-place
$(STAMPS)/tile-place: $(STAMPS)/tile-global-place
	$(ORFS_TILE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_TILE) do-3_6_place_repair_timing
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_RESULTS)/3_place.odb
	touch $@

# One corner per session, because a session with several writes the slow
# clock-to-output into every view. Sign-off reads the typical view as well.
tile-abstract: $(STAMPS)/tile-abstract
$(STAMPS)/tile-abstract: $(STAMPS)/tile-place $(STAMPS)/tile-abstract.hash
	$(ORFS_TILE) CORNERS=slow RUN_SCRIPT=flow/anvil_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow run
	$(ORFS_TILE) CORNERS=fast RUN_SCRIPT=flow/anvil_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast run
	$(ORFS_TILE) CORNERS=typical RUN_SCRIPT=flow/anvil_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical run
	touch $@

# TOP
top-synth: $(STAMPS)/top-synth
$(STAMPS)/top-synth: $(STAMPS)/tile-abstract $(STAMPS)/top-synth.hash
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

top-floorplan: $(STAMPS)/top-floorplan
$(STAMPS)/top-floorplan: $(STAMPS)/top-synth $(STAMPS)/top-floorplan.hash
	$(ORFS_TOP) do-floorplan
	touch $@

top-place: $(STAMPS)/top-place
$(STAMPS)/top-place: $(STAMPS)/top-floorplan
	$(ORFS_TOP) do-place
	$(ORFS_TOP) do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	touch $@

# CHECKS
check-floorplan: $(STAMPS)/tile-place $(STAMPS)/top-place
	CHECK_LEVEL=anvil_tile CHECK_DB=$(TILE_RESULTS)/3_place.odb $(OPENROAD) -exit -threads 4 scripts/flow/check_floorplan.tcl
	CHECK_LEVEL=anvil CHECK_DB=$(TOP_RESULTS)/3_place.odb $(OPENROAD) -exit -threads 4 scripts/flow/check_floorplan.tcl

# CI
# The tile through global placement, then one check per command. Endpoints are
# judged in functional mode only, because OpenSTA passes no edge through a clock
# gate whose test enable is held at 1, so every gated register is untimed in
# shift mode.
ci-flow: ci-endpoints ci-names ci-macros ci-supply

CI_DB := $(TILE_RESULTS)/3_3_place_gp.odb

ci-endpoints: $(STAMPS)/tile-global-place
	CI_DB=$(CI_DB) CI_SDC=constraints/anvil_tile.func.sdc $(OPENROAD) -exit -threads 4 scripts/flow/ci_endpoints.tcl

ci-names: $(STAMPS)/tile-global-place
	CI_DB=$(CI_DB) CI_SDC=constraints/anvil_tile.func.sdc $(OPENROAD) -exit -threads 4 scripts/flow/ci_names.tcl
	CI_DB=$(CI_DB) CI_SDC=constraints/anvil_tile.shift.sdc $(OPENROAD) -exit -threads 4 scripts/flow/ci_names.tcl

ci-macros: $(STAMPS)/tile-global-place
	CI_DB=$(CI_DB) $(OPENROAD) -exit -threads 4 scripts/flow/ci_macros.tcl

ci-supply: $(STAMPS)/tile-global-place
	CI_DB=$(CI_DB) $(OPENROAD) -exit -threads 4 scripts/flow/ci_supply.tcl

FORCE:

clean-flow:
	rm -rf $(STAMPS) $(BUILD)/anvil_tile $(BUILD)/anvil

# VERIFICATION
.PHONY: ci ci-model ci-bench ci-floorplan ci-early model

model:
	scripts/run_models.sh

ci-model:
	python3 -m unittest model.test_anvil_model

ci-bench:
	signoff run signoff/anvil_tile.toml --only lock,design,bench --out build/ci/bench_tile
	signoff run signoff/anvil.toml --only lock,design,bench --out build/ci/bench_top

ci-floorplan: $(STAMPS)/tile-global-place
	CHECK_LEVEL=anvil_tile CHECK_DB=$(CI_DB) $(OPENROAD) -exit -threads 4 scripts/flow/check_floorplan.tcl

# The top is held to its constraints on its synthesized netlist, which needs the tile's views.
ci-early: $(STAMPS)/tile-global-place $(STAMPS)/top-synth
	signoff run signoff/anvil_tile.toml --early $(CI_DB) --out build/ci/early_tile
	signoff run signoff/anvil.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/early_top

ci: ci-model ci-bench ci-flow ci-floorplan ci-early
