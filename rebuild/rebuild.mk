# Release 1.4: the partition rebuilt with its constants propagated and its
# scan chains balanced (rebuild/ct_port), as FLOW_VARIANT rebuild of the
# partition's work folder, and the top of release 1.3 re-timed against it, as
# FLOW_VARIANT retime of the top's work folder. The released stages under
# base/ and eco/ are only read.
REBUILD_LEVEL := ct_port
REBUILD_WORK := $(BUILD_DIR)/$(REBUILD_LEVEL)
REBUILD_RESULTS := $(REBUILD_WORK)/results/asap7/$(REBUILD_LEVEL)/rebuild
REBUILD_REPORTS := $(REBUILD_WORK)/reports/asap7/$(REBUILD_LEVEL)/rebuild
REBUILD_LOGS := $(REBUILD_WORK)/logs/asap7/$(REBUILD_LEVEL)/rebuild
REBUILD_VIEWS := $(REBUILD_WORK)/abstract_rebuild

# The rebuild runs every stage on 12 threads, on which it repeats exactly;
# release 1.2's partition ran on 6.
REBUILD_CORES ?= 12
# $(1) work folder, $(2) flow variant
rebuild_orfs_at = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/rebuild/ct_port/config.mk \
  WORK_HOME=$(1) \
  FLOW_VARIANT=$(2) \
  NUM_CORES=$(or $(ANALYSIS_CORES),$(REBUILD_CORES)) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
rebuild_orfs = $(call rebuild_orfs_at,$(REBUILD_WORK),rebuild)
# $(1) script, $(2) log name
rebuild_run = $(rebuild_orfs) run RUN_SCRIPT=$(PROJECT_DIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: rebuild rebuild-synth rebuild-place rebuild-cts rebuild-route rebuild-final rebuild-abstract

rebuild-synth:
	$(rebuild_orfs) synth

rebuild-place: rebuild-synth
	$(rebuild_orfs) floorplan place

# the release's clock tree stage, then hold in shift in a second session
# (flow/common/shift_hold.tcl), as the release's partition had
rebuild-cts: rebuild-place
	$(rebuild_orfs) cts
	cd $(REBUILD_RESULTS) && \
	{ test 4_2_shift_hold.odb -nt 4_1_cts.odb || \
	  $(call rebuild_run,flow/common/shift_hold.tcl,4_2_shift_hold); } && \
	cp -p 4_2_shift_hold.odb 4_cts.odb && touch -r 4_cts.odb 4_cts.sdc

rebuild-route: rebuild-cts
	$(rebuild_orfs) route

rebuild-final: rebuild-route
	$(rebuild_orfs) finish

# the partition's views, one timing corner a session, as the release's
rebuild-abstract: rebuild-final
	rm -rf $(REBUILD_VIEWS).new
	$(foreach corner,slow typical fast,\
	  $(call rebuild_run,flow/common/abstract.tcl,abstract_$(corner)) \
	  CORNERS=$(corner) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=6_final \
	  ABSTRACT_DIR=$(REBUILD_VIEWS).new &&) true
	mkdir -p $(REBUILD_VIEWS)
	for view in $(REBUILD_LEVEL).lef $(REBUILD_LEVEL)_slow.lib $(REBUILD_LEVEL)_typical.lib $(REBUILD_LEVEL)_fast.lib; do \
	  test -s $(REBUILD_VIEWS).new/$$view || { echo "rebuild-abstract: no $$view written"; exit 1; }; \
	  cmp -s $(REBUILD_VIEWS).new/$$view $(REBUILD_VIEWS)/$$view && echo "rebuild-abstract: $$view unchanged" || \
	    { cp $(REBUILD_VIEWS).new/$$view $(REBUILD_VIEWS)/$$view && echo "rebuild-abstract: $$view written"; }; \
	done

rebuild: rebuild-abstract

# the chain rules of the floorplan check: lockup latches, and four chains
# within 1% of their mean and of 2,400 flops at most
REBUILD_CHAIN_RULES := CHECK_LOCKUP_CELL=DLLx1_ASAP7_75t_L CHECK_CHAIN_BALANCE_PCT=1 CHECK_CHAIN_MAX_FLOPS=2400
# Inside release 1.2's outline the rebuild's cells stand at 55.9% at the
# floorplan, against the 58% that sized that outline.
REBUILD_UTILIZATION := 56
REBUILD_CHAIN_RULES += CHECK_UTILIZATION=$(REBUILD_UTILIZATION)

.PHONY: rebuild-check-floorplan
rebuild-check-floorplan: rebuild-place
	$(call rebuild_run,scripts/check_floorplan.tcl,3_check_floorplan) CHECK_ODB=$(REBUILD_RESULTS)/3_place.odb $(REBUILD_CHAIN_RULES)

# continuous integration on the partition of record: the rebuild from scratch
# through global placement, its checks, the floorplan check refusing a moved
# pin and a lockup latch on the wrong clock tree, and sign-off's early run;
# its results stand where ci-abstract reads them
.PHONY: ci-place-rebuild
ci-place-rebuild:
	rm -rf $(CI_WORK)
	$(call rebuild_orfs_at,$(CI_WORK),base) synth floorplan
	$(call rebuild_orfs_at,$(CI_WORK),base) $(CI_PLACED)
	$(call rebuild_orfs_at,$(CI_WORK),base) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_place \
	  CHECK_ODB=$(CI_PLACED)
	$(call rebuild_orfs_at,$(CI_WORK),base) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_ODB=$(CI_PLACED) $(REBUILD_CHAIN_RULES)
	CASE_SOURCE=$(CI_PLACED) CASE_ODB=$(CI_WORK)/cases/moved_pin.odb \
	  openroad -no_splash -exit $(PROJECT_DIR)/tests/cases/moved_pin.tcl
	! $(call rebuild_orfs_at,$(CI_WORK),base) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_moved_pin \
	  CHECK_ODB=$(CI_WORK)/cases/moved_pin.odb CHECK_FLOORPLAN_ODB=$(CI_RESULTS)/2_floorplan.odb $(REBUILD_CHAIN_RULES) \
	  > $(CI_WORK)/cases/moved_pin.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/moved_pin.expect $(CI_WORK)/cases/moved_pin.log
	CASE_SOURCE=$(CI_PLACED) CASE_ODB=$(CI_WORK)/cases/lockup_wrong_tree.odb \
	  openroad -no_splash -exit $(PROJECT_DIR)/tests/cases/lockup_wrong_tree.tcl
	! $(call rebuild_orfs_at,$(CI_WORK),base) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_lockup_wrong_tree \
	  CHECK_ODB=$(CI_WORK)/cases/lockup_wrong_tree.odb CHECK_FLOORPLAN_ODB=$(CI_RESULTS)/2_floorplan.odb $(REBUILD_CHAIN_RULES) \
	  > $(CI_WORK)/cases/lockup_wrong_tree.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/lockup_wrong_tree.expect $(CI_WORK)/cases/lockup_wrong_tree.log
	cd $(PROJECT_DIR) && signoff run signoff/ct_port_rebuild.toml --early $(CI_PLACED)

# Re-timing of release 1.3's routed top (run e1) against the rebuilt
# partition's views: the release's repair rounds, in the ECO copy's scripts
# (flow/eco.mk), on a copy of e1's final database, then the ECO's setup step,
# finish and GDS with the rebuilt partition merged.
RETIME_LEVEL := skara_ct
RETIME_RESULTS := $(BUILD_DIR)/$(RETIME_LEVEL)/results/asap7/$(RETIME_LEVEL)/retime
RETIME_REPORTS := $(BUILD_DIR)/$(RETIME_LEVEL)/reports/asap7/$(RETIME_LEVEL)/retime
RETIME_LOGS := $(BUILD_DIR)/$(RETIME_LEVEL)/logs/asap7/$(RETIME_LEVEL)/retime
RETIME_SETUP_MARGIN ?= 10

# $(1) partition views
retime_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_SRC)/flow/$(RETIME_LEVEL)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(RETIME_LEVEL) \
  FLOW_VARIANT=retime \
  NUM_CORES=$(call level_cores,$(RETIME_LEVEL)) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  PORT_VIEWS=$(1) \
  PORT_GDS=$(REBUILD_RESULTS)/6_final.gds
# $(1) script, $(2) log name
retime_run = $(call retime_orfs,$(REBUILD_VIEWS)) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: retime retime-start retime-extract retime-boundary retime-repair retime-finish

# e1's final database as the start, checked against its GDS digest, once
# the rebuilt partition's views are written (make rebuild)
retime-start:
	for view in $(REBUILD_LEVEL).lef $(REBUILD_LEVEL)_slow.lib $(REBUILD_LEVEL)_typical.lib $(REBUILD_LEVEL)_fast.lib; do \
	  test -s $(REBUILD_VIEWS)/$$view -a -f $(REBUILD_RESULTS)/6_final.gds || \
	    { echo "retime: no rebuilt partition view $(REBUILD_VIEWS)/$$view or GDS, run make rebuild first"; exit 1; }; \
	done
	test -f $(ECO_RESULTS)/6_final.odb -a -f $(ECO_SRC)/flow/$(RETIME_LEVEL)/config.mk || \
	  { echo "retime: no release 1.3 top in $(ECO_RESULTS) or no ECO copy in $(ECO_SRC)"; false; }
	test "$$(python3 $(PROJECT_DIR)/flow/eco/gds_digest.py $(ECO_RESULTS)/6_final.gds)" = "$$(grep -v '^#' $(PROJECT_DIR)/rebuild/skara_ct/start_layout.sha256)" || \
	  { echo "retime: the top in $(ECO_RESULTS) is not release 1.3's layout (rebuild/skara_ct/start_layout.sha256)"; false; }
	mkdir -p $(RETIME_RESULTS) $(RETIME_REPORTS)
	cd $(RETIME_RESULTS) && { test 5_3_fillcell.odb -nt $(ECO_RESULTS)/6_final.odb || \
	  { cp $(ECO_RESULTS)/6_final.odb 5_3_fillcell.odb && cp $(ECO_RESULTS)/5_route.sdc 5_route.sdc; }; }

# e1's layout extracted once for the repair round and the boundary reports
retime-extract: retime-start
	cd $(RETIME_RESULTS) && { test 5_4_eco.spef -nt 5_3_fillcell.odb || \
	  $(call retime_run,$(ECO_SRC)/flow/$(RETIME_LEVEL)/eco_extract.tcl,5_4_eco_extract); }

# Worst paths through the partitions' pins in both modes, at SS and FF, on
# e1's extracted layout, with the release's views and with the rebuild's,
# before any repair. They run beside the repair round.
RETIME_BOUNDARY_RUNS := func:slow func:fast shift:slow shift:fast
retime-boundary: retime-extract
	$(foreach run,$(RETIME_BOUNDARY_RUNS),$(foreach views,release rebuild,\
	  $(call retime_orfs,$(if $(filter release,$(views)),$(ECO_PORT_VIEWS),$(REBUILD_VIEWS))) run \
	    RUN_SCRIPT=$(PROJECT_DIR)/rebuild/skara_ct/boundary.tcl \
	    RUN_LOG_NAME_STEM=5_4_boundary_$(views)_$(subst :,_,$(run)) NUM_CORES=2 \
	    CORNERS=$(lastword $(subst :, ,$(run))) BOUNDARY_MODE=$(firstword $(subst :, ,$(run))) \
	    BOUNDARY_REPORT=$(RETIME_REPORTS)/boundary_$(views)_$(subst :,_,$(run)).txt &&)) true

retime_round = for reroute in changed signal all; do \
    $(call retime_run,$(ECO_SRC)/flow/$(RETIME_LEVEL)/eco.tcl,5_4_eco) ECO_REROUTE=$$reroute && break; \
    cp $(RETIME_LOGS)/5_4_eco.log $(RETIME_LOGS)/5_4_eco_stop_$$reroute.log; \
    grep -q 'ERROR DRT-1231' $(RETIME_LOGS)/5_4_eco.log && test $$reroute != all || exit 1; \
    echo "retime: the repair round's detailed route with ECO_REROUTE=$$reroute stopped on a pin without access point (DRT-1231); the round runs again with more nets routed again"; \
  done

retime-repair: retime-extract
	cd $(RETIME_RESULTS) && \
	{ test 5_4_eco.odb -nt 5_4_eco.spef || { $(retime_round); }; } && \
	{ test 5_5_shift.odb -nt 5_4_eco.odb || \
	  { $(call retime_run,$(ECO_SRC)/flow/$(RETIME_LEVEL)/eco_extract.tcl,5_5_shift_extract) ECO_EXTRACT_STEM=5_4_eco ECO_EXTRACT_SPEF=5_5_shift && \
	    $(call retime_run,$(ECO_SRC)/flow/$(RETIME_LEVEL)/eco_shift.tcl,5_5_shift_choose) ECO_SHIFT_STEP=choose && \
	    $(call retime_run,$(ECO_SRC)/flow/$(RETIME_LEVEL)/eco_shift.tcl,5_5_shift_apply) ECO_SHIFT_STEP=apply; }; } && \
	{ test 5_5_fast.odb -nt 5_5_shift.odb || \
	  { $(call retime_run,$(ECO_SRC)/flow/$(RETIME_LEVEL)/eco_shift.tcl,5_5_fast_choose) ECO_SHIFT_STEP=fast_choose CORNERS=fast && \
	    $(call retime_run,$(ECO_SRC)/flow/$(RETIME_LEVEL)/eco_shift.tcl,5_5_fast_apply) ECO_SHIFT_STEP=fast_apply CORNERS=fast; }; } && \
	{ test 5_5_setup.odb -nt 5_5_fast.odb || \
	  $(call retime_run,$(PROJECT_DIR)/flow/eco/eco_setup_swaps.tcl,5_5_setup) ECO_SETUP_MARGIN=$(RETIME_SETUP_MARGIN); } && \
	{ test 5_route.odb -nt 5_5_setup.odb || cp -p 5_5_setup.odb 5_route.odb; }

retime-finish: retime-repair
	cd $(RETIME_RESULTS) && { test 6_final.odb -nt 5_route.odb -a 6_final.gds -nt 5_route.odb || \
	  { $(call retime_orfs,$(REBUILD_VIEWS)) do-finish && $(call retime_orfs,$(REBUILD_VIEWS)) do-gds; }; }

retime: retime-boundary retime-finish

# own checks of the rebuilt partition: its clock trees, with the core tree's
# earliest and latest register held within 10 ps of release 1.2's (its clock
# check in runs/ct_port/route_r3.rst), and scan shift through its chains
REBUILD_CORE_WINDOW := slow {167.5 194.1} fast {107.2 132.7}
# shift cycles of the scan check: the longest chain and its 128 cycles of
# overlap
REBUILD_SCAN_CYCLES := 2600
# the rebuild's planned logic cells (doc/plan.rst)
REBUILD_CELLS_PLAN := 21900
.PHONY: checks-rebuild checks-retime handoff-retime
checks-rebuild: ANALYSIS_CORES = 2
checks-rebuild: CLOCKS_LIMITS += CORE_WINDOW_PS='$(REBUILD_CORE_WINDOW)' CORE_WINDOW_TOLERANCE_PS=10
checks-rebuild:
	test -f $(REBUILD_RESULTS)/6_final.odb || { echo "checks-rebuild FAIL: no rebuilt partition $(REBUILD_RESULTS)/6_final.odb"; false; }
	status=0; \
	{ $(call check_clocks,$(REBUILD_LEVEL),$(REBUILD_RESULTS)/6_final.odb,clocks_rebuild); } || status=1; \
	SCAN_MAX_CYCLES=$(REBUILD_SCAN_CYCLES) $(MAKE) --no-print-directory check-scan-shift-ct_port SCAN_PORT_ODB=$(REBUILD_RESULTS)/6_final.odb \
	  SCAN_PORT_CHAINS=$(REBUILD_REPORTS)/scan_chains.txt SCAN_DIR=$(CHECKS_DIR)/scan_shift_rebuild || status=1; \
	test $$status = 0

# own checks of the new pair: the top's clock trees, flat timing of the top
# with four rebuilt partitions from both sign-off runs, scan shift through
# the 20 chains, the top's floorplan targets and the cell counts; the RTL and
# its four-state check do not change
REBUILD_SIGNOFF := $(BUILD_DIR)/signoff/ct_port_rebuild
RETIME_SIGNOFF := $(BUILD_DIR)/signoff/skara_ct_retime
checks-retime: ANALYSIS_CORES = 2
checks-retime: FLAT_PORT_NETLIST = $(REBUILD_SIGNOFF)/layout/final.v
checks-retime: FLAT_PORT_PARASITICS = $(REBUILD_SIGNOFF)/parasitics
checks-retime:
	test -f $(RETIME_RESULTS)/6_final.odb || { echo "checks-retime FAIL: no re-timed top $(RETIME_RESULTS)/6_final.odb"; false; }
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-top FLOORPLAN_TOP_ODB=$(RETIME_RESULTS)/6_final.odb \
	  FLOORPLAN_TOP_FLOORPLAN=$(ECO_RELEASED)/2_floorplan.odb || status=1; \
	{ $(call check_clocks,$(RETIME_LEVEL),$(RETIME_RESULTS)/6_final.odb,clocks_retime); } || status=1; \
	{ $(call flat_timing,$(RETIME_SIGNOFF)/layout/final.v,$(RETIME_SIGNOFF)/parasitics,$(FLAT_RUNS),$(CHECKS_DIR)/flat_timing_retime); } || status=1; \
	SCAN_MAX_CYCLES=$(REBUILD_SCAN_CYCLES) $(MAKE) --no-print-directory check-scan-shift-skara_ct SCAN_TOP_ODB=$(RETIME_RESULTS)/6_final.odb \
	  SCAN_PORT_ODB=$(REBUILD_RESULTS)/6_final.odb SCAN_PORT_CHAINS=$(REBUILD_REPORTS)/scan_chains.txt \
	  SCAN_DIR=$(CHECKS_DIR)/scan_shift_retime || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_PORT_ODB=$(REBUILD_RESULTS)/6_final.odb CELLS_TOP_ODB=$(RETIME_RESULTS)/6_final.odb \
	  CELLS_PORT_UTILIZATION=$(REBUILD_UTILIZATION) CELLS_PORT_PLAN=$(REBUILD_CELLS_PLAN) \
	  CELLS_TOP_FLOORPLAN_ODB=$(ECO_RELEASED)/2_floorplan.odb || status=1; \
	$(MAKE) --no-print-directory check-four-state || status=1; \
	test $$status = 0

# hand-off views of the new pair, with both levels' stitching reports
handoff-retime:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD_DIR)/handoff_retime \
	  HANDOFF_RESULTS_$(REBUILD_LEVEL)=$(REBUILD_RESULTS) HANDOFF_RESULTS_$(RETIME_LEVEL)=$(RETIME_RESULTS)
	cp $(REBUILD_REPORTS)/scan_chains.txt $(BUILD_DIR)/handoff_retime/$(REBUILD_LEVEL)/scan_chains.txt
	cp $(REBUILD_REPORTS)/scan_lockups.txt $(BUILD_DIR)/handoff_retime/$(REBUILD_LEVEL)/scan_lockups.txt
	cp $(TOP_REPORTS)/scan_chains.txt $(BUILD_DIR)/handoff_retime/$(RETIME_LEVEL)/scan_chains.txt

# release 1.4 alone, from the released databases of releases 1.2 and 1.3:
# the partition rebuild and the top's re-timing, each level's sign-off run,
# and the own checks and hand-off views of the new pair
.PHONY: rebuild-all
rebuild-all:
	status=0; \
	$(MAKE) --no-print-directory rebuild || status=1; \
	signoff run signoff/ct_port_rebuild.toml --record || status=1; \
	$(MAKE) --no-print-directory checks-rebuild || status=1; \
	$(MAKE) --no-print-directory retime || status=1; \
	signoff run signoff/skara_ct_retime.toml --record || status=1; \
	$(MAKE) --no-print-directory checks-retime || status=1; \
	$(MAKE) --no-print-directory handoff-retime || status=1; \
	test $$status = 0

# the rebuild's new rules, each seen to refuse a bad input: release 1.2's
# partition against the shift-cycle limit, and the core tree's window moved
# 30 ps
.PHONY: checks-rebuild-bad
checks-rebuild-bad: ANALYSIS_CORES = 2
checks-rebuild-bad: CLOCKS_LIMITS += CORE_WINDOW_PS='slow {197.5 224.1} fast {137.2 162.7}' CORE_WINDOW_TOLERANCE_PS=10
checks-rebuild-bad:
	mkdir -p $(CHECK_CASES)
	$(call write_netlist,$(PORT_RESULTS)/6_final.odb,$(CHECK_CASES)/ct_port_release.v)
	cd $(PROJECT_DIR) && ! SCAN_MAX_CYCLES=$(REBUILD_SCAN_CYCLES) tclsh scripts/check_scan_shift.tcl ct_port $(CHECK_CASES)/scan_cycles - - \
	  $(CHECK_CASES)/ct_port_release.v $(PORT_REPORTS)/scan_chains.txt > $(CHECK_CASES)/scan_cycles.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/scan_cycles.expect $(CHECK_CASES)/scan_cycles.log
	! { $(call check_clocks,$(REBUILD_LEVEL),$(PORT_RESULTS)/6_final.odb,clocks_window_moved); } > $(CHECK_CASES)/clock_window.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/clock_window.expect $(CHECK_CASES)/clock_window.log
