# A check that writes its log through tee must still fail its target.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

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
# Detailed routing is most of the tile's time; its route and the ECO's full
# route run on 14 threads, pinned like the rest so that they repeat.
TILE_ROUTE_CORES := 14
TOP_CORES := 8
TOP_ROUTE_CORES := 14
# The ECO routes the whole top again.
TOP_ECO_CORES := 14

# Each call runs its targets in order (-j1), also under make -j, where the
# stock Makefile would start synthesis before canonicalization had written its
# input.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_TILE = $(ORFS) DESIGN_CONFIG=flow/anvil_tile/config.mk NUM_CORES=$(TILE_CORES)
ORFS_TOP = $(ORFS) DESIGN_CONFIG=flow/anvil/config.mk NUM_CORES=$(TOP_CORES)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-grt tile-route tile-eco tile-eco-hold tile-final tile-views-cts tile-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-hold top-names top-final check-floorplan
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
SCAN := scripts/flow/scan_cells.tcl scripts/flow/scan_swap.tcl scripts/flow/scan_stitch.tcl scripts/flow/port_buffers.tcl

# Synthesis of the tile reads every RTL file but elaborates only its own hierarchy, so its
# stage hashes those files alone and a change in the strip does not rebuild the tile.
TILE_RTL := rtl/anvil_pkg.sv $(addprefix rtl/anvil_,$(addsuffix .sv,clock_gate dest_read exec_copy exec_lza late_select link_buffer match_table oldest_store output_queue own_queue pe pe_execute pe_input_buffer switch switch_arbiter tile tile_control))
TILE_SYNTH_INPUTS := $(TILE_RTL) $(TILE_SDC) flow/anvil_tile/config.mk
TILE_FLOORPLAN_INPUTS := $(addprefix flow/anvil_tile/,size.tcl pins.tcl post_floorplan.tcl pdn.tcl post_global_place.tcl) scripts/flow/connect_supplies.tcl $(SCAN)
TILE_CTS_INPUTS := flow/anvil_tile/pre_cts.tcl flow/anvil_tile/post_cts.tcl scripts/flow/clock_balance.tcl scripts/flow/clock_split.tcl scripts/flow/load_split.tcl $(TILE_SDC)
TILE_ROUTE_INPUTS := flow/anvil_tile/pre_global_route.tcl
TILE_ECO_INPUTS := flow/anvil_tile/eco.tcl scripts/flow/eco.tcl scripts/flow/load_split.tcl scripts/flow/clock_split.tcl $(TILE_SDC)
TILE_ECO_HOLD_INPUTS := flow/anvil_tile/eco_hold.tcl scripts/flow/eco.tcl $(TILE_SDC)
TILE_FINAL_INPUTS := flow/anvil_tile/pre_final_report.tcl
TILE_ABSTRACT_INPUTS := $(TILE_SDC) flow/anvil_tile/abstract.tcl
TOP_SYNTH_INPUTS := $(RTL) $(TOP_SDC) flow/anvil/config.mk
TOP_FLOORPLAN_INPUTS := $(addprefix flow/anvil/,size.tcl macros.tcl pins.tcl pdn.tcl post_global_place.tcl) scripts/flow/connect_supplies.tcl scripts/flow/scan_segments.tcl $(SCAN)
TOP_CTS_INPUTS := flow/anvil/pre_cts.tcl flow/anvil/post_cts.tcl scripts/flow/strip_leaves.tcl $(TOP_SDC)
TOP_ROUTE_INPUTS := flow/anvil/pre_global_route.tcl
TOP_ECO_INPUTS := flow/anvil/eco.tcl flow/anvil/eco_procs.tcl scripts/flow/eco.tcl scripts/flow/strip_leaves.tcl scripts/flow/unique_names.tcl $(TOP_SDC)
TOP_ECO_HOLD_INPUTS := flow/anvil/eco_hold.tcl flow/anvil/eco_procs.tcl scripts/flow/eco.tcl scripts/flow/strip_leaves.tcl $(TOP_SDC)
TOP_NAMES_INPUTS := flow/anvil/names.tcl scripts/flow/unique_names.tcl scripts/flow/supply_pins.tcl
TOP_FINAL_INPUTS := flow/anvil/pre_final_report.tcl

define hashed
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; \
	sha256sum $(2) > $$$$new && echo 'DONT_USE_CELLS $(DONT_USE_CELLS)' >> $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call hashed,tile-synth,$(TILE_SYNTH_INPUTS)))
$(eval $(call hashed,tile-floorplan,$(TILE_FLOORPLAN_INPUTS)))
$(eval $(call hashed,tile-cts,$(TILE_CTS_INPUTS)))
$(eval $(call hashed,tile-route,$(TILE_ROUTE_INPUTS)))
$(eval $(call hashed,tile-eco,$(TILE_ECO_INPUTS)))
$(eval $(call hashed,tile-eco-hold,$(TILE_ECO_HOLD_INPUTS)))
$(eval $(call hashed,tile-final,$(TILE_FINAL_INPUTS)))
$(eval $(call hashed,tile-abstract,$(TILE_ABSTRACT_INPUTS)))
$(eval $(call hashed,top-synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call hashed,top-floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call hashed,top-cts,$(TOP_CTS_INPUTS)))
$(eval $(call hashed,top-route,$(TOP_ROUTE_INPUTS)))
$(eval $(call hashed,top-eco,$(TOP_ECO_INPUTS)))
$(eval $(call hashed,top-eco-hold,$(TOP_ECO_HOLD_INPUTS)))
$(eval $(call hashed,top-names,$(TOP_NAMES_INPUTS)))
$(eval $(call hashed,top-final,$(TOP_FINAL_INPUTS)))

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

# The tree, then global route; routing stops there so that overflow and timing
# can be judged before detailed routing starts.
tile-cts: $(STAMPS)/tile-cts
$(STAMPS)/tile-cts: $(STAMPS)/tile-place $(STAMPS)/tile-cts.hash
	$(ORFS_TILE) do-cts
	touch $@

tile-grt: $(STAMPS)/tile-grt
$(STAMPS)/tile-grt: $(STAMPS)/tile-cts $(STAMPS)/tile-route.hash
	$(ORFS_TILE) do-5_1_grt
	touch $@

# The router's result is kept apart, because the ECO reads it and writes the
# database that the final stage takes.
tile-route: $(STAMPS)/tile-route
$(STAMPS)/tile-route: $(STAMPS)/tile-grt
	$(ORFS_TILE) NUM_CORES=$(TILE_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route_drt.odb
	touch $@

# The ECO's database is kept apart as 5_route_eco.odb, which the hold stage
# reads before it writes the database that the final stage takes.
tile-eco: $(STAMPS)/tile-eco
$(STAMPS)/tile-eco: $(STAMPS)/tile-route $(STAMPS)/tile-eco.hash
	$(ORFS_TILE) NUM_CORES=$(TILE_ROUTE_CORES) RUN_SCRIPT=flow/anvil_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route_eco.odb
	touch $@

tile-eco-hold: $(STAMPS)/tile-eco-hold
$(STAMPS)/tile-eco-hold: $(STAMPS)/tile-eco $(STAMPS)/tile-eco-hold.hash
	$(ORFS_TILE) NUM_CORES=$(TILE_ROUTE_CORES) RUN_SCRIPT=flow/anvil_tile/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold run
	touch $@

tile-final: $(STAMPS)/tile-final
$(STAMPS)/tile-final: $(STAMPS)/tile-eco-hold $(STAMPS)/tile-final.hash
	$(ORFS_TILE) do-finish
	$(ORFS_TILE) do-gds
	touch $@

# One corner per session, because a session with several writes the slow
# clock-to-output into every view. Sign-off reads the typical view as well.
# The top's flow and sign-off read the views of the routed tile. Views of the
# tile's built tree (tile-views-cts, in views_cts) let a trial of the top start
# before the tile is routed, with TILE_VIEWS pointing at them; their clock
# arrivals come from placement estimates.
define tile_views
	$(ORFS_TILE) ABSTRACT_STAGE=$(1) CORNERS=slow RUN_SCRIPT=flow/anvil_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)_slow run
	$(ORFS_TILE) ABSTRACT_STAGE=$(1) CORNERS=fast RUN_SCRIPT=flow/anvil_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)_fast run
	$(ORFS_TILE) ABSTRACT_STAGE=$(1) CORNERS=typical RUN_SCRIPT=flow/anvil_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)_typical run
endef

tile-views-cts: $(STAMPS)/tile-views-cts
$(STAMPS)/tile-views-cts: $(STAMPS)/tile-cts $(STAMPS)/tile-abstract.hash
	$(call tile_views,cts)
	touch $@

tile-abstract: $(STAMPS)/tile-abstract
$(STAMPS)/tile-abstract: $(STAMPS)/tile-final $(STAMPS)/tile-abstract.hash
	$(call tile_views,final)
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

top-cts: $(STAMPS)/top-cts
$(STAMPS)/top-cts: $(STAMPS)/top-place $(STAMPS)/top-cts.hash
	$(ORFS_TOP) do-cts
	touch $@

top-grt: $(STAMPS)/top-grt
$(STAMPS)/top-grt: $(STAMPS)/top-cts $(STAMPS)/top-route.hash
	$(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_CORES) do-5_1_grt
	touch $@

# The router's result is kept apart, because the ECO reads it and writes
# 5_route_eco.odb, the hold stage reads that and writes 5_route_eco_hold.odb,
# and the name stage reads that before it writes the database that the final
# stage takes: nets renamed apart from instances and ports, and the M9 straps
# made the supply pins.
top-route: $(STAMPS)/top-route
$(STAMPS)/top-route: $(STAMPS)/top-grt
	$(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_drt.odb
	touch $@

# The ECO times the routed top on the views of the routed tile, as sign-off
# does, and lays every signal wire anew (flow/anvil/eco.tcl).
top-eco: $(STAMPS)/top-eco
$(STAMPS)/top-eco: $(STAMPS)/top-route $(STAMPS)/tile-abstract $(STAMPS)/top-eco.hash
	$(ORFS_TOP) NUM_CORES=$(TOP_ECO_CORES) TILE_VIEWS=$(TILE_RESULTS) RUN_SCRIPT=flow/anvil/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	touch $@

# Hold by threshold-voltage swaps on the ECO's routed wires, in a session of
# its own (flow/anvil/eco_hold.tcl).
top-eco-hold: $(STAMPS)/top-eco-hold
$(STAMPS)/top-eco-hold: $(STAMPS)/top-eco $(STAMPS)/top-eco-hold.hash
	$(ORFS_TOP) NUM_CORES=$(TOP_ECO_CORES) TILE_VIEWS=$(TILE_RESULTS) RUN_SCRIPT=flow/anvil/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold run
	touch $@

top-names: $(STAMPS)/top-names
$(STAMPS)/top-names: $(STAMPS)/top-eco-hold $(STAMPS)/top-names.hash
	$(ORFS_TOP) RUN_SCRIPT=flow/anvil/names.tcl RUN_LOG_NAME_STEM=5_4_names run
	touch $@

# The top's GDS takes the routed tile's.
top-final: $(STAMPS)/top-final
$(STAMPS)/top-final: $(STAMPS)/top-names $(STAMPS)/top-final.hash $(STAMPS)/tile-final
	$(ORFS_TOP) do-finish
	$(ORFS_TOP) do-gds
	touch $@

# CHECKS
check-floorplan: $(STAMPS)/tile-place $(STAMPS)/top-place
	CHECK_LEVEL=anvil_tile CHECK_DB=$(TILE_RESULTS)/3_place.odb $(OPENROAD) -exit -threads 4 scripts/flow/check_floorplan.tcl
	CHECK_LEVEL=anvil CHECK_DB=$(TOP_RESULTS)/3_place.odb $(OPENROAD) -exit -threads 4 scripts/flow/check_floorplan.tcl

# PROJECT CHECKS
# Each writes its log under build/checks and fails the target on a miss. Run
# them with make -k to see every result.
CHECKS := build/checks
TILE_FINAL := $(TILE_RESULTS)/6_final
TOP_FINAL := $(TOP_RESULTS)/6_final
FLAT_RUNS := func.slow func.fast shift.slow shift.fast
PROJECT_CHECKS := check-scan check-flat check-clock-tree check-vt-share check-stage-slack \
	check-register-sinks check-utilization check-idle-power check-ir check-four-state check-mutant-proof
.PHONY: handoff handoff-views signoff signoff-tile signoff-top signoff-tile-run signoff-top-run checks $(PROJECT_CHECKS)

$(CHECKS)/netlists: $(STAMPS)/tile-final $(STAMPS)/top-final
	mkdir -p $@
	printf 'read_db $(TILE_FINAL).odb\nwrite_verilog $@/anvil_tile.v\n' > $@/write_tile.tcl
	printf 'read_db $(TOP_FINAL).odb\nwrite_verilog $@/anvil.v\n' > $@/write_top.tcl
	$(OPENROAD) -exit -no_init $@/write_tile.tcl
	$(OPENROAD) -exit -no_init $@/write_top.tcl

check-scan: $(CHECKS)/netlists | $(CHECKS)
	OUT_DIR=$(CHECKS)/scan/anvil_tile scripts/checks/scan_shift.sh anvil_tile $</anvil_tile.v 2>&1 | tee $(CHECKS)/scan_tile.log
	SCAN_OUT_GATED=1 OUT_DIR=$(CHECKS)/scan/anvil scripts/checks/scan_shift.sh anvil $</anvil.v $</anvil_tile.v 2>&1 | tee $(CHECKS)/scan_top.log

# The heavy checks read the whole die flat, about 7 GB a session. Under
# make signoff they start once the top's sign-off run is done, so that the
# two never share the memory. The flat runs go one at a time, because the
# clock-tree check and the hand-off's flat timing may run beside them.
AFTER_SIGNOFF := $(if $(filter signoff,$(MAKECMDGOALS)),signoff-top-run)

check-flat: $(STAMPS)/tile-final $(STAMPS)/top-final | $(CHECKS) $(AFTER_SIGNOFF)
	for run in $(FLAT_RUNS); do \
	  FLAT_MODE=$${run%.*} FLAT_CORNER=$${run#*.} FLAT_OUT=$(CHECKS)/flat/$$run \
	    sta -no_splash -threads 4 -exit scripts/checks/flat_timing.tcl > $(CHECKS)/flat_$$run.log 2>&1; \
	done
	tail -n 3 $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat_$(run).log)
	! grep -L "^FLAT .* PASS" $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat_$(run).log) | grep .

check-clock-tree: $(STAMPS)/tile-final $(STAMPS)/top-final | $(CHECKS) $(AFTER_SIGNOFF)
	for corner in slow fast; do \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS)/clock_tree/$$corner \
	    sta -no_splash -threads 4 -exit scripts/checks/clock_tree.tcl 2>&1 | tee $(CHECKS)/clock_tree_$$corner.log; \
	done
	! grep -L "^CLOCK func [a-z]* PASS$$" $(CHECKS)/clock_tree_slow.log $(CHECKS)/clock_tree_fast.log | grep .

check-vt-share: $(CHECKS)/netlists | $(CHECKS)
	python3 scripts/checks/vt_share.py $</anvil_tile.v anvil_tile 2>&1 | tee $(CHECKS)/vt_share_tile.log
	python3 scripts/checks/vt_share.py $</anvil.v anvil 2>&1 | tee $(CHECKS)/vt_share_top.log

check-stage-slack: $(STAMPS)/tile-final | $(CHECKS)
	ODB=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef $(OPENROAD) -exit -threads 4 scripts/checks/stage_slack.tcl 2>&1 | tee $(CHECKS)/stage_slack.log

check-register-sinks: $(STAMPS)/tile-final | $(CHECKS)
	ODB=$(TILE_FINAL).odb $(OPENROAD) -exit -threads 4 scripts/checks/register_sinks.tcl 2>&1 | tee $(CHECKS)/register_sinks.log

check-utilization: $(STAMPS)/tile-global-place | $(CHECKS)
	CHECK_LEVEL=anvil_tile CHECK_DB=$(CI_DB) $(OPENROAD) -exit -threads 4 scripts/flow/check_floorplan.tcl 2>&1 | tee $(CHECKS)/utilization.log

check-idle-power: $(STAMPS)/tile-abstract $(STAMPS)/top-final | $(CHECKS) $(AFTER_SIGNOFF)
	POWER_OUT=$(CHECKS)/power scripts/checks/idle_power.sh 2>&1 | tee $(CHECKS)/idle_power.log

check-ir: check-idle-power | $(CHECKS)
	POWER_OUT=$(CHECKS)/power scripts/checks/ir_sum.sh 2>&1 | tee $(CHECKS)/ir_sum.log

check-four-state: | $(CHECKS)
	OUT_DIR=$(CHECKS)/four_state scripts/checks/four_state.sh 2>&1 | tee $(CHECKS)/four_state.log

# Mutants that sign-off leaves as survivors, proved to change no output that is read:
# the collector's held_high clear and the tile's read valid held high
MUTANT_PROOFS := held_high_run_start read_valid_held
# the bridge's acked cleared again in IDLE
MUTANT_PROOFS += acked_cleared_idle
# east-edge buffer and column-3 east arbiter, under the top's ties
MUTANT_PROOFS += shift_past_old_entry arbiter_masked_bit_set
# the tile's read gate without its reset term
MUTANT_PROOFS += read_gate_reset
# memory unit's entry-table gate held open
MUTANT_PROOFS += table_enable_held
# feeder's read pointer without its high bit in the increment
MUTANT_PROOFS += read_ptr_high_bit
# switch's local pick when neither PE can send
MUTANT_PROOFS += local_pick_passed_over

check-mutant-proof: | $(CHECKS)
	{ status=0; \
	  for patch in $(MUTANT_PROOFS); do \
	    OUT_DIR=$(CHECKS)/mutant_proof/$$patch scripts/checks/mutant_proof.sh tests/formal/$$patch.patch || status=1; \
	  done; \
	  exit $$status; } 2>&1 | tee $(CHECKS)/mutant_proof.log

checks: $(PROJECT_CHECKS)

$(CHECKS):
	mkdir -p $@

# HAND-OFF VIEWS
# The views of both levels, timing by level and flat on the final netlists and
# SPEF, and the power reports of the idle-power check, all in build/handoff.
# The tile's Liberty and LEF are the ones that sign-off reads. The views do not
# wait for the power check, so that make -k still writes them after a miss there.
# A flat timing session takes 7.2 GB and about 11 minutes, and two of them at
# once were stopped by the kernel for memory, so the flat sessions run one at a
# time and the level sessions (1 GB) run beside them.
HANDOFF := build/handoff
HANDOFF_TIMING := $(foreach level,flat anvil_tile anvil,$(foreach mode,func shift,$(level).$(mode).slow $(level).$(mode).fast))

define handoff_timing
IFS=. read -r level mode corner <<< $$run; \
	  HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF)/$$level \
	  HANDOFF_WORK=$(HANDOFF)/logs/$$run sta -no_splash -threads 4 -exit scripts/flow/handoff_timing.tcl \
	  > $(HANDOFF)/logs/timing_$$run.log 2>&1
endef

handoff-views: $(STAMPS)/top-final $(STAMPS)/tile-abstract | $(AFTER_SIGNOFF)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/anvil_tile $(HANDOFF)/anvil $(HANDOFF)/logs
	cp $(TILE_FINAL).gds $(HANDOFF)/anvil_tile/anvil_tile.gds
	cp $(TILE_FINAL).odb $(HANDOFF)/anvil_tile/anvil_tile.odb
	cp $(TILE_FINAL).v $(HANDOFF)/anvil_tile/anvil_tile.v
	cp $(TILE_FINAL).spef $(HANDOFF)/anvil_tile/anvil_tile.spef
	cp $(addprefix $(TILE_RESULTS)/anvil_tile,.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF)/anvil_tile/
	cp $(TOP_FINAL).gds $(HANDOFF)/anvil/anvil.gds
	cp $(TOP_FINAL).odb $(HANDOFF)/anvil/anvil.odb
	cp $(TOP_FINAL).v $(HANDOFF)/anvil/anvil.v
	cp $(TOP_FINAL).spef $(HANDOFF)/anvil/anvil.spef
	for corner in slow fast typical; do \
	  $(ORFS_TOP) TILE_VIEWS=$(TILE_RESULTS) HANDOFF_DIR=$(abspath $(HANDOFF))/anvil CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TILE_RESULTS)/anvil_tile_typical.lib $$(SRAM_LIBS)' \
	    RUN_SCRIPT=flow/anvil/abstract.tcl RUN_LOG_NAME_STEM=handoff_$$corner run \
	    > $(HANDOFF)/logs/views_anvil_$$corner.log 2>&1 || { tail -n 5 $(HANDOFF)/logs/views_anvil_$$corner.log; exit 1; }; \
	done
	for run in $(filter flat.%,$(HANDOFF_TIMING)); do $(handoff_timing); done & \
	for run in $(filter-out flat.%,$(HANDOFF_TIMING)); do $(handoff_timing); done; \
	wait
	for run in $(HANDOFF_TIMING); do \
	  grep -q '^TIMING ' $(HANDOFF)/logs/timing_$$run.log \
	    || { grep -h '^FAIL' $(HANDOFF)/logs/timing_$$run.log; echo "no timing for $$run"; exit 1; }; \
	done
	rm -rf $(addprefix $(HANDOFF)/logs/,$(HANDOFF_TIMING))
	grep -h '^TIMING ' $(foreach run,$(HANDOFF_TIMING),$(HANDOFF)/logs/timing_$(run).log) | tee $(HANDOFF)/timing.txt
	grep -h '^GROUP ' $(foreach run,$(HANDOFF_TIMING),$(HANDOFF)/logs/timing_$(run).log) > $(HANDOFF)/timing_groups.txt

handoff: handoff-views check-idle-power
	mkdir -p $(HANDOFF)/anvil_tile/power $(HANDOFF)/anvil/power
	cp $(foreach tile,0 1 2 3 4 5 6 7,$(CHECKS)/power/tile_$(tile)_busy.rpt $(CHECKS)/power/tile_$(tile)_idle.rpt) \
	  $(HANDOFF)/anvil_tile/power/
	cp $(CHECKS)/power/top_busy.rpt $(CHECKS)/power/top_idle.rpt $(HANDOFF)/anvil/power/
	grep '^POWER ' $(CHECKS)/power/power.txt > $(HANDOFF)/power.txt
	sed -n '/^level /,$$p' $(CHECKS)/idle_power.log | tee -a $(HANDOFF)/power.txt

# SIGN-OFF
# Every level from a clean checkout to GDS, sign-off whole at each level, the
# hand-off views and the project's own checks.
SIGNOFF_JOBS := 8

# Each run writes its exit status, and signoff-tile and signoff-top fail on
# it afterwards. The checks wait only for the run itself, so that a top that
# does not sign off still gets its checks and hand-off views under make -k.
signoff-tile-run: $(STAMPS)/tile-abstract
	rm -f build/signoff/anvil_tile.status
	signoff run signoff/anvil_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/anvil_tile; echo $$? > build/signoff/anvil_tile.status

signoff-tile: signoff-tile-run
	test "$$(cat build/signoff/anvil_tile.status)" = 0

# The top's run judges the tile's own sign-off run, so under make signoff it
# starts once that run is done.
signoff-top-run: $(STAMPS)/top-final $(STAMPS)/tile-abstract | $(if $(filter signoff,$(MAKECMDGOALS)),signoff-tile-run)
	rm -f build/signoff/anvil.status
	signoff run signoff/anvil.toml -j $(SIGNOFF_JOBS) --out build/signoff/anvil; echo $$? > build/signoff/anvil.status

signoff-top: signoff-top-run
	test "$$(cat build/signoff/anvil.status)" = 0

# Run it as make -j 4 -k signoff: the tile's sign-off runs beside the top's
# flow, and -k lets every check report after a miss.
signoff: signoff-tile signoff-top handoff checks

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
.PHONY: ci ci-model ci-bench ci-bench-tile ci-bench-top ci-cases ci-floorplan ci-early ci-early-tile ci-early-top model

model:
	scripts/run_models.sh

ci-model:
	python3 -m unittest model.test_anvil_model

ci-cases:
	python3 -m unittest tests.cases.test_gen_cases

# Each level's bench, coverage and mutants run in one sign-off call on four cores.
# make ci runs the two levels side by side with the tile's flow beside them, because
# the top's mutants alone take about 20 minutes.
CI_SIGNOFF_CORES := 4
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants

ci-bench: ci-bench-tile ci-bench-top

ci-bench-tile:
	signoff run signoff/anvil_tile.toml --only $(CI_BENCH_CHECKS) -j $(CI_SIGNOFF_CORES) --out build/ci/bench_tile

ci-bench-top:
	signoff run signoff/anvil.toml --only $(CI_BENCH_CHECKS) -j $(CI_SIGNOFF_CORES) --out build/ci/bench_top

ci-floorplan: $(STAMPS)/tile-global-place
	CHECK_LEVEL=anvil_tile CHECK_DB=$(CI_DB) $(OPENROAD) -exit -threads 4 scripts/flow/check_floorplan.tcl

# CI VIEWS
# The top's CI synthesis and early run take the tile's views from its global
# placement, so that CI does not wait for the tile's tree. Both live under
# build/ci in a work folder of their own, because a netlist synthesized on
# these views must never stand in for the top-synth stage of make signoff.
CI_VIEWS := build/ci/views/anvil_tile
CI_TOP := build/ci/flow/anvil
CI_TOP_SYNTH := $(CI_TOP)/results/asap7/anvil/base/1_2_yosys.v
CI_VIEWS_INPUTS := $(TILE_SDC) scripts/flow/ci_views.tcl
ORFS_CI_TOP = $(ORFS_TOP) WORK_HOME=$(CI_TOP) TILE_VIEWS=$(CI_VIEWS)

$(eval $(call hashed,ci-views,$(CI_VIEWS_INPUTS)))

# Sign-off takes a view that is missing as one not written yet and judges less,
# so the folder is emptied first and every view must be there at the end.
$(STAMPS)/ci-views: $(STAMPS)/tile-global-place $(STAMPS)/ci-views.hash
	rm -rf $(CI_VIEWS)
	for corner in slow fast typical; do \
	  $(ORFS_TILE) CORNERS=$$corner CI_DB=$(CI_DB) CI_VIEWS=$(CI_VIEWS) \
	    RUN_SCRIPT=scripts/flow/ci_views.tcl RUN_LOG_NAME_STEM=ci_views_$$corner run || exit 1; \
	done
	for view in anvil_tile.lef anvil_tile_slow.lib anvil_tile_fast.lib anvil_tile_typical.lib; do \
	  test -s $(CI_VIEWS)/$$view || { echo "FAIL $(CI_VIEWS)/$$view was not written"; exit 1; }; \
	done
	touch $@

$(STAMPS)/ci-top-synth: $(STAMPS)/ci-views $(STAMPS)/top-synth.hash
	$(ORFS_CI_TOP) clean_synth
	$(ORFS_CI_TOP) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# EARLY RUNS
# The tile is judged on its global placement, the top on its synthesized
# netlist with the tile's placed views, so that paths into the tiles are judged too.
ci-early: ci-early-top ci-early-tile

ci-early-tile: $(STAMPS)/tile-global-place
	signoff run signoff/anvil_tile.toml --early $(CI_DB) -j $(CI_SIGNOFF_CORES) --out build/ci/early_tile

ci-early-top: $(STAMPS)/ci-top-synth
	signoff run signoff/anvil.toml --early $(CI_TOP_SYNTH) -D tile=$(CI_VIEWS) -j $(CI_SIGNOFF_CORES) --out build/ci/early_top

# Four jobs at a time, the early runs named first, because their chain through the
# tile's global placement, the views and the top's synthesis is the longest part of the
# flow. The tile's flow runs on four threads here, as every other tool of CI does.
ci:
	$(MAKE) -j 4 --output-sync=target TILE_CORES=$(CI_SIGNOFF_CORES) ci-early ci-flow ci-floorplan ci-bench-top ci-bench-tile ci-model check-mutant-proof ci-cases
