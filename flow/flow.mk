FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Each level's flow runs on a fixed thread count, since the placer, the
# repairs and the router give another layout on another count: the top on 12
# (its detailed route needs about 30 GB), the partition on 6, on which its
# signed layout ran every stage after global placement.
LEVEL_CORES_skara_ct ?= 12
LEVEL_CORES_ct_port ?= 6
# Reports and checks, whose results do not depend on it, set ANALYSIS_CORES.
level_cores = $(or $(ANALYSIS_CORES),$(LEVEL_CORES_$(1)),$(NUM_CORES))
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(PROJECT_DIR)/build

export TMPDIR ?= /tmp

# The platform sets DONT_USE_CELLS with '=', so the extension must come from
# the command line. DFFHQx4 has no scan twin. SLVT is kept for the clock tree,
# which names its cells itself.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# ORFS for one level: $(1) level, $(2) work folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(2) \
  NUM_CORES=$(call level_cores,$(1)) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(2)/results/asap7/$(1)/base

# a script of our own in the ORFS environment: $(1) level, $(2) work folder, $(3) script, $(4) log name
orfs_run = $(call orfs,$(1),$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/$(3) RUN_LOG_NAME_STEM=$(4)

# flow stages of one level, each from the database of the stage before
synth-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) synth
floorplan-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) floorplan
place-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) place

# The clock tree stage repairs function timing in the flow's own step. A level
# whose SDC takes its mode from the flow gets hold repaired in shift in a
# second session, whose database then becomes 4_cts.odb.
SHIFT_HOLD_LEVELS := ct_port
shift_hold = cd $(call results,$(1),$(BUILD_DIR)/$(1)) && \
  { test 4_2_shift_hold.odb -nt 4_1_cts.odb || \
    $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/common/shift_hold.tcl,4_2_shift_hold); } && \
  cp -p 4_2_shift_hold.odb 4_cts.odb && touch -r 4_cts.odb 4_cts.sdc

cts-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) cts
	$(if $(filter $*,$(SHIFT_HOLD_LEVELS)),$(call shift_hold,$*))

# A level named here gets a repair round on its routed layout, with its own
# extracted parasitics and an incremental detailed route, whose database then
# becomes 5_route.odb.
ECO_LEVELS := skara_ct
# The round's incremental detailed route can stop on the pin of a cell far
# from every change (DRT-1231). The round then runs again from the same
# database with more of the layout routed again (ECO_REROUTE in eco.tcl):
# every signal net, then every net. Each stopped round's log is kept beside
# the last as 5_4_eco_stop_<choice>.log; a stop for any other cause ends the
# stage.
eco_log = $(BUILD_DIR)/$(1)/logs/asap7/$(1)/base/5_4_eco
eco_round = for reroute in changed signal all; do \
    $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/$(1)/eco.tcl,5_4_eco) ECO_REROUTE=$$reroute && break; \
    cp $(eco_log).log $(eco_log)_stop_$$reroute.log; \
    grep -q 'ERROR DRT-1231' $(eco_log).log && test $$reroute != all || exit 1; \
    echo "eco: the detailed route with ECO_REROUTE=$$reroute stopped on a pin without access point (DRT-1231); the round runs again with more nets routed again"; \
  done
# A second step then mends shift-mode hold by clock buffer swaps
# (eco_shift.tcl), and a third reads function and shift hold with the fast
# corner alone, as sign-off does, and mends both the same way; its database
# becomes 5_route.odb.
eco = cd $(call results,$(1),$(BUILD_DIR)/$(1)) && \
  { test 5_4_eco.odb -nt 5_3_fillcell.odb || \
    { $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/$(1)/eco_extract.tcl,5_4_eco_extract) && \
      { $(call eco_round,$(1)); }; }; } && \
  { test 5_5_shift.odb -nt 5_4_eco.odb || \
    { $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/$(1)/eco_extract.tcl,5_5_shift_extract) \
        ECO_EXTRACT_STEM=5_4_eco ECO_EXTRACT_SPEF=5_5_shift && \
      $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/$(1)/eco_shift.tcl,5_5_shift_choose) ECO_SHIFT_STEP=choose && \
      $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/$(1)/eco_shift.tcl,5_5_shift_apply) ECO_SHIFT_STEP=apply; }; } && \
  { test 5_5_fast.odb -nt 5_5_shift.odb || \
    { $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/$(1)/eco_shift.tcl,5_5_fast_choose) ECO_SHIFT_STEP=fast_choose CORNERS=fast && \
      $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/$(1)/eco_shift.tcl,5_5_fast_apply) ECO_SHIFT_STEP=fast_apply CORNERS=fast; }; } && \
  cp -p 5_5_fast.odb 5_route.odb

route-%: cts-%
	$(call orfs,$*,$(BUILD_DIR)/$*) route
	$(if $(filter $*,$(ECO_LEVELS)),$(call eco,$*))
final-%: route-%
	$(call orfs,$*,$(BUILD_DIR)/$*) finish

# cells, area, slack and clock latency of a stage's database, in both modes:
# $(1) level, $(2) database stem
report_stage = $(foreach mode,func shift,\
  $(call orfs_run,$(1),$(BUILD_DIR)/$(1),flow/common/report_stage.tcl,$(2)_report_$(mode)) \
  REPORT_ODB=$(call results,$(1),$(BUILD_DIR)/$(1))/$(2).odb REPORT_MODE=$(mode) &&) true

report-place-%: place-%
	$(call report_stage,$*,3_place)
report-cts-%: cts-%
	$(call report_stage,$*,4_cts)
report-grt-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) $(call results,$*,$(BUILD_DIR)/$*)/5_1_grt.odb
	$(call report_stage,$*,5_1_grt)
report-route-%: route-%
	$(call report_stage,$*,5_route)
report-final-%: final-%
	$(call report_stage,$*,6_final)

# floorplan and scan targets on the placed level
check-floorplan-%: place-%
	$(call orfs_run,$*,$(BUILD_DIR)/$*,scripts/check_floorplan.tcl,3_check_floorplan) \
	  CHECK_ODB=$(call results,$*,$(BUILD_DIR)/$*)/3_place.odb

# The partition's pin plan is the pin placer's result on a placement without
# a plan. It is written again only when the partition's ports change.
pin-plan-ct_port:
	rm -rf $(BUILD_DIR)/pin_plan
	$(call orfs,ct_port,$(BUILD_DIR)/pin_plan) PORT_PIN_PLAN= $(call results,ct_port,$(BUILD_DIR)/pin_plan)/3_2_place_iop.odb
	{ echo "# generated by 'make pin-plan-ct_port' from the pin placer's result (3_2_place_iop.tcl)"; \
	  grep -v '^#' $(call results,ct_port,$(BUILD_DIR)/pin_plan)/3_2_place_iop.tcl; } > flow/ct_port/pin_plan.tcl

# The top's feed points for sign-off's drop analysis follow its floorplan's
# M9 straps, and are written again when the grid changes.
power-sources-skara_ct: floorplan-skara_ct
	{ echo "# generated by 'make power-sources-skara_ct': the pad-sized feed points that flow/skara_ct/feeds.tcl places on the top's M9 straps"; \
	  cat $(call results,skara_ct,$(BUILD_DIR)/skara_ct)/power_sources.toml; } > signoff/skara_ct.power.toml

# sign-off's early checks on the placed database, or else on the netlist
early_input = $(firstword $(wildcard $(call results,$(1),$(BUILD_DIR)/$(1))/3_place.odb) \
  $(call results,$(1),$(BUILD_DIR)/$(1))/1_2_yosys.v)
early-%:
	cd $(PROJECT_DIR) && signoff run signoff/$*.toml --early $(call early_input,$*)

# abstract of a hardened level from its final database, one timing corner a
# session. The views are written to a staging folder, and a view replaces the
# one in abstract/ only when its content differs: the top's flow lists the
# LEF and the slow Liberty as inputs of every stage, so a view written again
# with a new date alone would start the top again from synthesis.
abstract-%: final-%
	rm -rf $(BUILD_DIR)/$*/abstract.new
	$(foreach corner,slow typical fast,\
	  $(call orfs_run,$*,$(BUILD_DIR)/$*,flow/common/abstract.tcl,abstract_$(corner)) \
	  CORNERS=$(corner) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=6_final \
	  ABSTRACT_DIR=$(BUILD_DIR)/$*/abstract.new &&) true
	mkdir -p $(BUILD_DIR)/$*/abstract
	for view in $*.lef $*_slow.lib $*_typical.lib $*_fast.lib; do \
	  test -s $(BUILD_DIR)/$*/abstract.new/$$view || { echo "abstract-$*: no $$view written"; exit 1; }; \
	  cmp -s $(BUILD_DIR)/$*/abstract.new/$$view $(BUILD_DIR)/$*/abstract/$$view && echo "abstract-$*: $$view unchanged" || \
	    { cp $(BUILD_DIR)/$*/abstract.new/$$view $(BUILD_DIR)/$*/abstract/$$view && echo "abstract-$*: $$view written"; }; \
	done

# Routing congestion of a level's global route, drawn from the capacity and
# usage per gcell that the router stores in the database (OpenROAD's heat
# map needs a display).
congestion-%:
	test -f $(call results,$*,$(BUILD_DIR)/$*)/5_1_grt.odb || \
	  { echo "congestion-$*: no global route in $(call results,$*,$(BUILD_DIR)/$*)"; false; }
	rm -f $(BUILD_DIR)/$*/$*_congestion.png
	openroad -python -no_splash -exit $(PROJECT_DIR)/scripts/congestion_map.py \
	  $(call results,$*,$(BUILD_DIR)/$*)/5_1_grt.odb $(BUILD_DIR)/$*/$*_congestion.png
	test -s $(BUILD_DIR)/$*/$*_congestion.png

# Pictures only read a level's final layout. They do not depend on final-%,
# whose finish step can merge the GDS again after the level's sign-off run.
picture-%:
	test -f $(call results,$*,$(BUILD_DIR)/$*)/6_final.gds || \
	  { echo "picture-$*: no final GDS in $(call results,$*,$(BUILD_DIR)/$*)"; false; }
	rm -f $(BUILD_DIR)/$*/$*_routed.png
	PICTURE_GDS=$(call results,$*,$(BUILD_DIR)/$*)/6_final.gds PICTURE_PNG=$(BUILD_DIR)/$*/$*_routed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/common/picture.py
	test -s $(BUILD_DIR)/$*/$*_routed.png

# continuous integration: ct_port from scratch through global placement, its
# checks, the floorplan check refusing a moved pin, and sign-off's early run
CI_WORK := $(BUILD_DIR)/ci
CI_RESULTS := $(call results,ct_port,$(CI_WORK))
CI_PLACED := $(CI_RESULTS)/3_3_place_gp.odb

.PHONY: ci-place
ci-place:
	rm -rf $(CI_WORK)
	$(call orfs,ct_port,$(CI_WORK)) synth floorplan
	$(call orfs,ct_port,$(CI_WORK)) $(CI_PLACED)
	$(call orfs_run,ct_port,$(CI_WORK),flow/common/check_place.tcl,3_check_place) CHECK_ODB=$(CI_PLACED)
	$(call orfs_run,ct_port,$(CI_WORK),scripts/check_floorplan.tcl,3_check_floorplan) CHECK_ODB=$(CI_PLACED)
	CASE_SOURCE=$(CI_PLACED) CASE_ODB=$(CI_WORK)/cases/moved_pin.odb \
	  openroad -no_splash -exit $(PROJECT_DIR)/tests/cases/moved_pin.tcl
	! $(call orfs_run,ct_port,$(CI_WORK),scripts/check_floorplan.tcl,case_moved_pin) \
	  CHECK_ODB=$(CI_WORK)/cases/moved_pin.odb CHECK_FLOORPLAN_ODB=$(CI_RESULTS)/2_floorplan.odb \
	  > $(CI_WORK)/cases/moved_pin.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/moved_pin.expect $(CI_WORK)/cases/moved_pin.log
	cd $(PROJECT_DIR) && signoff run signoff/ct_port.toml --early $(CI_PLACED)

# top level: hold in shift after its clock tree, the clock figures of a stage,
# and a picture of the routed top
SHIFT_HOLD_LEVELS += skara_ct

report-clocks-skara_ct:
	$(call orfs_run,skara_ct,$(BUILD_DIR)/skara_ct,flow/skara_ct/report_clocks.tcl,$(CLOCK_STAGE)_clocks) \
	  REPORT_ODB=$(call results,skara_ct,$(BUILD_DIR)/skara_ct)/$(CLOCK_STAGE).odb
CLOCK_STAGE ?= 6_final

picture-skara_ct:
	test -f $(call results,skara_ct,$(BUILD_DIR)/skara_ct)/6_final.odb || \
	  { echo "picture-skara_ct: no final database in $(call results,skara_ct,$(BUILD_DIR)/skara_ct)"; false; }
	rm -f $(BUILD_DIR)/skara_ct/skara_ct_routed.png
	$(call orfs_run,skara_ct,$(BUILD_DIR)/skara_ct,flow/skara_ct/picture.tcl,picture) \
	  PICTURE_ODB=$(call results,skara_ct,$(BUILD_DIR)/skara_ct)/6_final.odb \
	  PICTURE_PNG=$(BUILD_DIR)/skara_ct/skara_ct_routed.png
	test -s $(BUILD_DIR)/skara_ct/skara_ct_routed.png
