FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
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
  NUM_CORES=$(NUM_CORES) \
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

route-%: cts-%
	$(call orfs,$*,$(BUILD_DIR)/$*) route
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

# sign-off's early checks on the placed database, or else on the netlist
early_input = $(firstword $(wildcard $(call results,$(1),$(BUILD_DIR)/$(1))/3_place.odb) \
  $(call results,$(1),$(BUILD_DIR)/$(1))/1_2_yosys.v)
early-%:
	cd $(PROJECT_DIR) && signoff run signoff/$*.toml --early $(call early_input,$*)

# abstract of a hardened level from its final database, one timing corner a
# session
abstract-%: final-%
	$(foreach corner,slow typical fast,\
	  $(call orfs_run,$*,$(BUILD_DIR)/$*,flow/common/abstract.tcl,abstract_$(corner)) \
	  CORNERS=$(corner) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=6_final \
	  ABSTRACT_DIR=$(BUILD_DIR)/$*/abstract &&) true

# picture of a routed level from its GDS
picture-%: final-%
	PICTURE_GDS=$(call results,$*,$(BUILD_DIR)/$*)/6_final.gds PICTURE_PNG=$(BUILD_DIR)/$*/$*_routed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/common/picture.py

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
	$(call orfs_run,skara_ct,$(BUILD_DIR)/skara_ct,flow/skara_ct/picture.tcl,picture) \
	  PICTURE_ODB=$(call results,skara_ct,$(BUILD_DIR)/skara_ct)/6_final.odb \
	  PICTURE_PNG=$(BUILD_DIR)/skara_ct/skara_ct_routed.png
