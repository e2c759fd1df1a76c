FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR := $(PROJECT_DIR)/build

export TMPDIR ?= /tmp

# The platform sets DONT_USE_CELLS with '=', so the extension must come from
# the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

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
cts-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) cts
route-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) route
final-%:
	$(call orfs,$*,$(BUILD_DIR)/$*) finish

# cells, area, utilization and slow-corner timing of the placed level
report-place-%: place-%
	$(call orfs_run,$*,$(BUILD_DIR)/$*,flow/common/report_place.tcl,3_report_place)

# floorplan and scan targets on the placed level
check-floorplan-%: place-%
	$(call orfs_run,$*,$(BUILD_DIR)/$*,scripts/check_floorplan.tcl,3_check_floorplan) \
	  CHECK_ODB=$(call results,$*,$(BUILD_DIR)/$*)/3_place.odb

# sign-off's early checks on the placed database, or else on the netlist
early_input = $(firstword $(wildcard $(call results,$(1),$(BUILD_DIR)/$(1))/3_place.odb) \
  $(call results,$(1),$(BUILD_DIR)/$(1))/1_2_yosys.v)
early-%:
	cd $(PROJECT_DIR) && signoff run signoff/$*.toml --early $(call early_input,$*)

# abstract of a hardened level from its placement, one timing corner a session
abstract-%: place-%
	$(call orfs_run,$*,$(BUILD_DIR)/$*,flow/common/abstract.tcl,abstract_slow) \
	  CORNERS=slow ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$(BUILD_DIR)/$*/abstract
	$(call orfs_run,$*,$(BUILD_DIR)/$*,flow/common/abstract.tcl,abstract_fast) \
	  CORNERS=fast ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$(BUILD_DIR)/$*/abstract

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
