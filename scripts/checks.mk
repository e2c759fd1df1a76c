CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_CASES := $(CHECKS_DIR)/cases
CHECK_STAGE ?= 6_final
PORT_RESULTS := $(call results,ct_port,$(BUILD_DIR)/ct_port)
TOP_RESULTS := $(call results,skara_ct,$(BUILD_DIR)/skara_ct)
PORT_REPORTS := $(BUILD_DIR)/ct_port/reports/asap7/ct_port/base
TOP_REPORTS := $(BUILD_DIR)/skara_ct/reports/asap7/skara_ct/base
CHECK_OPENROAD := openroad -no_splash -threads 2 -exit

.PHONY: checks checks-bad
checks: check-four-state check-floorplan-top check-cells check-clocks check-flat-timing check-scan-shift
checks-bad: check-four-state-bad check-floorplan-top-bad check-cells-bad check-clocks-bad check-flat-timing-bad check-scan-shift-bad

# four-state reset simulation of the RTL
.PHONY: check-four-state check-four-state-bad
check-four-state:
	cd $(PROJECT_DIR) && FLOW_HOME=$(FLOW_HOME) tclsh scripts/check_four_state.tcl $(CHECKS_DIR)/four_state

check-four-state-bad:
	cd $(PROJECT_DIR) && tclsh tests/cases/four_state_no_reset.tcl rtl/port/port_tx_cdc.sv $(CHECK_CASES)/port_tx_cdc.sv
	cd $(PROJECT_DIR) && ! FLOW_HOME=$(FLOW_HOME) tclsh scripts/check_four_state.tcl $(CHECKS_DIR)/four_state_no_reset $(CHECK_CASES)/port_tx_cdc.sv \
	  > $(CHECK_CASES)/four_state_no_reset.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/four_state_no_reset.expect $(CHECK_CASES)/four_state_no_reset.log
	cd $(PROJECT_DIR) && tclsh tests/cases/four_state_config_error.tcl rtl/top/ct_config.sv $(CHECK_CASES)/ct_config.sv
	cd $(PROJECT_DIR) && ! FLOW_HOME=$(FLOW_HOME) tclsh scripts/check_four_state.tcl $(CHECKS_DIR)/four_state_config_error $(CHECK_CASES)/ct_config.sv \
	  > $(CHECK_CASES)/four_state_config_error.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/four_state_config_error.expect $(CHECK_CASES)/four_state_config_error.log

# floorplan targets of the top's final layout against its floorplan; the
# partition's are held in CI on its placement
FLOORPLAN_TOP_ODB ?= $(TOP_RESULTS)/$(CHECK_STAGE).odb
FLOORPLAN_TOP_FLOORPLAN ?= $(TOP_RESULTS)/2_floorplan.odb
check_floorplan_top = $(call orfs_run,skara_ct,$(CHECKS_DIR)/skara_ct,scripts/check_floorplan.tcl,$(2)) \
  CHECK_ODB=$(1) CHECK_FLOORPLAN_ODB=$(FLOORPLAN_TOP_FLOORPLAN)

.PHONY: check-floorplan-top check-floorplan-top-bad
check-floorplan-top: ANALYSIS_CORES = 2
check-floorplan-top:
	$(call check_floorplan_top,$(FLOORPLAN_TOP_ODB),floorplan_top)

check-floorplan-top-bad: ANALYSIS_CORES = 2
check-floorplan-top-bad:
	CASE_SOURCE=$(FLOORPLAN_TOP_ODB) CASE_ODB=$(CHECK_CASES)/unmirrored_port.odb \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/tests/cases/unmirrored_port.tcl
	! { $(call check_floorplan_top,$(CHECK_CASES)/unmirrored_port.odb,case_unmirrored_port); } > $(CHECK_CASES)/unmirrored_port.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/unmirrored_port.expect $(CHECK_CASES)/unmirrored_port.log

# cells, utilization and threshold voltage of both levels
CELLS_PORT_ODB ?= $(PORT_RESULTS)/$(CHECK_STAGE).odb
CELLS_TOP_ODB ?= $(TOP_RESULTS)/$(CHECK_STAGE).odb
CELLS_TOTAL_TARGET ?= 126000
# the partition's planned size and utilization; a partition laid out again
# inside the released outline gives its own
CELLS_PORT_PLAN ?= 22900
CELLS_PORT_UTILIZATION ?= 58
cells_env = CELLS_PORT_PLAN=$(CELLS_PORT_PLAN) CELLS_TOP_PLAN=31000 CELLS_TOTAL_MARGIN_PCT=10 \
  PORT_UTILIZATION=$(CELLS_PORT_UTILIZATION) TOP_UTILIZATION=52 UTILIZATION_MARGIN=2 SLVT_LIMIT_PCT=25

.PHONY: check-cells check-cells-bad
check-cells:
	$(cells_env) CELLS_PORT_ODB=$(CELLS_PORT_ODB) CELLS_TOP_ODB=$(CELLS_TOP_ODB) CELLS_TOTAL_TARGET=$(CELLS_TOTAL_TARGET) \
	  CELLS_TOP_FLOORPLAN_ODB=$(CELLS_TOP_FLOORPLAN_ODB) \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_cells.tcl

check-cells-bad:
	mkdir -p $(CHECK_CASES)
	! $(cells_env) CELLS_PORT_ODB=$(CELLS_PORT_ODB) CELLS_TOP_ODB=$(CELLS_TOP_ODB) CELLS_TOTAL_TARGET=100000 \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_cells.tcl > $(CHECK_CASES)/cells_target.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/cells_target.expect $(CHECK_CASES)/cells_target.log
	! $(cells_env) CELLS_PORT_ODB=$(CELLS_PORT_ODB) CELLS_TOP_ODB=$(CELLS_TOP_ODB) CELLS_TOTAL_TARGET=150000 \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_cells.tcl > $(CHECK_CASES)/cells_under.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/cells_under.expect $(CHECK_CASES)/cells_under.log
	! $(cells_env) CELLS_PORT_ODB=$(CELLS_PORT_ODB) CELLS_TOP_ODB=$(CHECK_CASES)/missing.odb CELLS_TOTAL_TARGET=$(CELLS_TOTAL_TARGET) \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/check_cells.tcl > $(CHECK_CASES)/cells_missing.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/cells_missing.expect $(CHECK_CASES)/cells_missing.log

# clock trees of each level in both modes, at both corners
CLOCKS_STAGE ?= $(CHECK_STAGE)
CLOCKS_LIMITS = CORE_INSERTION_PS=595 CORE_SKEW_PS=100 LANE_INSERTION_PS=350 LANE_SKEW_PS=80 GATE_SPREAD_PS=30

# $(1) level, $(2) database, $(3) log name
check_clocks = status=0; for mode in func shift; do \
	  $(call orfs,$(1),$(CHECKS_DIR)/$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_clocks.tcl RUN_LOG_NAME_STEM=$(3)_$$mode \
	    CLOCKS_ODB=$(2) CLOCKS_MODE=$$mode CLOCKS_SDC=$(PROJECT_DIR)/constraints/$(1).sdc $(CLOCKS_LIMITS) || status=1; \
	done; test $$status = 0

.PHONY: check-clocks check-clocks-bad
check-clocks: check-clocks-ct_port check-clocks-skara_ct

check-clocks-%: ANALYSIS_CORES = 2
check-clocks-%:
	$(call check_clocks,$*,$(call results,$*,$(BUILD_DIR)/$*)/$(CLOCKS_STAGE).odb,clocks)

check-clocks-bad: ANALYSIS_CORES = 2
check-clocks-bad:
	CASE_SOURCE=$(PORT_RESULTS)/4_cts.odb CASE_ODB=$(CHECK_CASES)/4_cts_late_leaf.odb \
	  $(CHECK_OPENROAD) $(PROJECT_DIR)/tests/cases/clock_late_leaf.tcl
	! { $(call check_clocks,ct_port,$(CHECK_CASES)/4_cts_late_leaf.odb,clocks_late_leaf); } > $(CHECK_CASES)/clock_late_leaf.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/clock_late_leaf.expect $(CHECK_CASES)/clock_late_leaf.log

# flat timing of the top with its partitions, from sign-off's netlists and parasitics
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/signoff/skara_ct/layout/final.v
FLAT_PORT_NETLIST ?= $(BUILD_DIR)/signoff/ct_port/layout/final.v
FLAT_TOP_PARASITICS ?= $(BUILD_DIR)/signoff/skara_ct/parasitics
FLAT_PORT_PARASITICS ?= $(BUILD_DIR)/signoff/ct_port/parasitics
FLAT_SDC ?= $(PROJECT_DIR)/constraints/skara_ct.sdc
FLAT_RUNS ?= func:slow func:fast shift:slow shift:fast
FLAT_THREADS ?= 4
FLAT_LIMITS = CORE_INSERTION_PS=595 CORE_SKEW_PS=100 LANE_INSERTION_PS=350 LANE_SKEW_PS=80

# One session a corner, since the flat design takes about 3 GB and three
# minutes each. $(1) top netlist, $(2) top parasitics, $(3) mode:corner runs,
# $(4) log folder
flat_timing = mkdir -p $(4) && status=0 && for run in $(3); do \
	  mode=$${run%:*}; corner=$${run\#*:}; tag=$$(test $$corner = slow && echo SS || echo FF); log=$(4)/$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC) FLAT_WORK=$(4)/work \
	  FLAT_TOP_NETLIST=$(1) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	  FLAT_TOP_SPEF=$(2)/$$tag.spef FLAT_PORT_SPEF=$(FLAT_PORT_PARASITICS)/$$tag.spef $(FLAT_LIMITS) \
	  timeout 3600 sta -no_splash -threads $(FLAT_THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -v '^Warning' $$log; \
	done; test $$status = 0

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing:
	$(call flat_timing,$(FLAT_TOP_NETLIST),$(FLAT_TOP_PARASITICS),$(FLAT_RUNS),$(CHECKS_DIR)/flat_timing)

check-flat-timing-bad:
	mkdir -p $(CHECK_CASES)
	! { $(call flat_timing,$(CHECK_CASES)/missing.v,$(FLAT_TOP_PARASITICS),$(FLAT_RUNS),$(CHECK_CASES)/flat_timing); } \
	  > $(CHECK_CASES)/flat_timing_missing.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/flat_timing_missing.expect $(CHECK_CASES)/flat_timing_missing.log
	tclsh $(PROJECT_DIR)/tests/cases/flat_timing_unannotated.tcl $(FLAT_TOP_PARASITICS)/SS.spef $(CHECK_CASES)/flat_unannotated/SS.spef
	! { $(call flat_timing,$(FLAT_TOP_NETLIST),$(CHECK_CASES)/flat_unannotated,func:slow,$(CHECK_CASES)/flat_unannotated); } \
	  > $(CHECK_CASES)/flat_timing_unannotated.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/flat_timing_unannotated.expect $(CHECK_CASES)/flat_timing_unannotated.log

# scan shift through every chain of each level's stitched netlist
SCAN_STAGE ?= $(CHECK_STAGE)
SCAN_PORT_ODB ?= $(PORT_RESULTS)/$(SCAN_STAGE).odb
SCAN_TOP_ODB ?= $(TOP_RESULTS)/$(SCAN_STAGE).odb
SCAN_PORT_CHAINS ?= $(PORT_REPORTS)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP_REPORTS)/scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan_shift

# $(1) database, $(2) netlist
write_netlist = NETLIST_ODB=$(1) NETLIST_FILE=$(2) $(CHECK_OPENROAD) $(PROJECT_DIR)/scripts/write_netlist.tcl

.PHONY: check-scan-shift check-scan-shift-ct_port check-scan-shift-skara_ct check-scan-shift-bad
check-scan-shift: check-scan-shift-ct_port check-scan-shift-skara_ct

check-scan-shift-ct_port:
	$(call write_netlist,$(SCAN_PORT_ODB),$(SCAN_DIR)/ct_port.v)
	cd $(PROJECT_DIR) && tclsh scripts/check_scan_shift.tcl ct_port $(SCAN_DIR)/ct_port - - \
	  $(SCAN_DIR)/ct_port.v $(SCAN_PORT_CHAINS)

check-scan-shift-skara_ct:
	test -f $(SCAN_TOP_CHAINS) || { echo "scan_shift FAIL: no stitching report $(SCAN_TOP_CHAINS)"; false; }
	$(call write_netlist,$(SCAN_PORT_ODB),$(SCAN_DIR)/ct_port.v)
	$(call write_netlist,$(SCAN_TOP_ODB),$(SCAN_DIR)/skara_ct.v)
	cd $(PROJECT_DIR) && tclsh scripts/check_scan_shift.tcl skara_ct $(SCAN_DIR)/skara_ct $(SCAN_DIR)/skara_ct.v $(SCAN_TOP_CHAINS) \
	  $(SCAN_DIR)/ct_port.v $(SCAN_PORT_CHAINS)

check-scan-shift-bad:
	$(call write_netlist,$(SCAN_PORT_ODB),$(CHECK_CASES)/ct_port.v)
	tclsh $(PROJECT_DIR)/tests/cases/scan_cut_link.tcl $(CHECK_CASES)/ct_port.v $(SCAN_PORT_CHAINS) 1 $(CHECK_CASES)/ct_port_cut.v
	cd $(PROJECT_DIR) && ! tclsh scripts/check_scan_shift.tcl ct_port $(CHECK_CASES)/scan_cut_link - - \
	  $(CHECK_CASES)/ct_port_cut.v $(SCAN_PORT_CHAINS) > $(CHECK_CASES)/scan_cut_link.log 2>&1
	grep -F -f $(PROJECT_DIR)/tests/cases/scan_cut_link.expect $(CHECK_CASES)/scan_cut_link.log
