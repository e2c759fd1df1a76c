# Functional repairs of the RTL (release 1.5): the patches in repair/ are
# applied, after the ECO's in eco/, to a copy of the project's RTL, bench,
# constraints, flow and interface document (build/repair/src), and the copy
# is laid out again by its own Makefile. Release 1.2's files stay as they are.
REPAIR_DIR := $(BUILD_DIR)/repair
REPAIR_SRC := $(REPAIR_DIR)/src
REPAIR_TREES := Makefile design.json designs doc rtl tb tests constraints flow rebuild repair scripts model eco

# The patched copy is made in a staging folder; a file of the copy is
# replaced only where its content differs, and keeps its date otherwise, so
# that the copy's flow redoes a stage only when its inputs' content changes.
.PHONY: repair-src
repair-src:
	@sum=$$(cd $(PROJECT_DIR) && find $(REPAIR_TREES) -type f | LC_ALL=C sort | xargs sha1sum | sha1sum | cut -c1-40); \
	if test -f $(REPAIR_SRC)/content.sha1 && test "$$(cat $(REPAIR_SRC)/content.sha1)" = "$$sum"; then \
	  echo "repair-src: $(REPAIR_SRC) is up to date"; \
	else \
	  rm -rf $(REPAIR_SRC).new && mkdir -p $(REPAIR_SRC).new $(REPAIR_SRC) && \
	  (cd $(PROJECT_DIR) && cp -rp $(REPAIR_TREES) $(REPAIR_SRC).new/) && \
	  for patch in $(PROJECT_DIR)/eco/*.patch $(PROJECT_DIR)/repair/*.patch; do \
	    echo "repair-src: $$patch"; patch -p1 -s -d $(REPAIR_SRC).new < $$patch || exit 1; \
	  done && \
	  find $(REPAIR_SRC).new -name '*.orig' -delete && \
	  rm -f $(REPAIR_SRC)/content.sha1 && \
	  (cd $(REPAIR_SRC).new && find . -type f) | while read -r f; do \
	    cmp -s $(REPAIR_SRC).new/$$f $(REPAIR_SRC)/$$f || \
	      { echo "repair-src: new $$f"; mkdir -p $$(dirname $(REPAIR_SRC)/$$f) && cp $(REPAIR_SRC).new/$$f $(REPAIR_SRC)/$$f; } || exit 1; \
	  done && \
	  (cd $(REPAIR_SRC) && find . -type f) | while read -r f; do \
	    test -e $(REPAIR_SRC).new/$$f || { echo "repair-src: gone $$f"; rm $(REPAIR_SRC)/$$f; } || exit 1; \
	  done && \
	  rm -rf $(REPAIR_SRC).new && \
	  echo $$sum > $(REPAIR_SRC)/content.sha1; \
	fi
	python3 $(PROJECT_DIR)/repair/design_json.py $(REPAIR_SRC)/design.json build/repair/src $(REPAIR_DIR)/skara_ct.json
	python3 $(PROJECT_DIR)/repair/design_json.py $(REPAIR_SRC)/designs/ct_port.json build/repair/src $(REPAIR_DIR)/ct_port.json

# The copy is laid out by its own Makefile in a build folder beside it, so
# that a new copy does not remove its results: the partition with the
# rebuild's configuration (rebuild/ct_port), then the top with release 1.2's
# flow and release 1.3's synthesis patch, against the new partition's views.
REPAIR_BUILD := $(REPAIR_DIR)/build
REPAIR_PORT_RESULTS := $(REPAIR_BUILD)/ct_port/results/asap7/ct_port/rebuild
REPAIR_PORT_VIEWS := $(REPAIR_BUILD)/ct_port/abstract_rebuild
REPAIR_TOP_RESULTS := $(REPAIR_BUILD)/skara_ct/results/asap7/skara_ct/base
repair_make = $(MAKE) --no-print-directory -C $(REPAIR_SRC) BUILD_DIR=$(REPAIR_BUILD) \
  PORT_VIEWS=$(REPAIR_PORT_VIEWS) PORT_GDS=$(REPAIR_PORT_RESULTS)/6_final.gds

.PHONY: repair-port repair-top repair-flow
# The partition's routed layout gets two more steps before its finish stage,
# on its own extraction. In the slew step (repair/port_slew.tcl) the drivers
# of pins over the slew limit at the slow corner take the faster flavour,
# and repair_design buffers what is left. In the hold step
# (repair/port_hold.tcl) each shift-mode hold violator at the slow corner
# gets a buffer in front of it, as a scan input that reaches its chain's
# first flop straight from the pin can need. Each routes incrementally. The
# hold step's database becomes 5_route.odb, from which the finish stage runs.
repair_port_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPAIR_SRC)/rebuild/ct_port/config.mk WORK_HOME=$(REPAIR_BUILD)/ct_port FLOW_VARIANT=rebuild \
  NUM_CORES=$(REBUILD_CORES) OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)
repair-port: repair-src
	$(repair_make) rebuild-route
	cd $(REPAIR_PORT_RESULTS) && \
	{ test 5_4_slew.spef -nt 5_3_fillcell.odb || \
	  $(call repair_port_run,$(PROJECT_DIR)/flow/skara_ct/eco_extract.tcl,5_4_slew_extract) ECO_EXTRACT_SPEF=5_4_slew; } && \
	{ test 5_4_slew.odb -nt 5_3_fillcell.odb || \
	  $(call repair_port_run,$(PROJECT_DIR)/repair/port_slew.tcl,5_4_slew); } && \
	{ test 5_4_hold.odb -nt 5_4_slew.odb || \
	  $(call repair_port_run,$(PROJECT_DIR)/repair/port_hold.tcl,5_4_hold) PORT_HOLD_MARGIN=2 PORT_HOLD_BUFFER=BUFx2_ASAP7_75t_L; } && \
	{ test 5_route.odb -nt 5_4_hold.odb || { cp -p 5_4_hold.odb 5_route.odb && touch 5_route.odb; }; }
	$(MAKE) --no-print-directory repair-route-views
	$(repair_make) rebuild

# The top is laid out against the views of the routed partition before its
# slew step, which changes no pin and moves the Liberty arcs by 1.5 ps at
# most, so that the step does not send the top back to synthesis. They are
# written from the routed database with the step's own extraction, one
# corner a session, and a view is replaced only where its content differs.
# Sign-off of the top reads the final views.
REPAIR_ROUTE_VIEWS := $(REPAIR_BUILD)/ct_port/abstract_route
REPAIR_TOP_VIEWS ?= $(REPAIR_ROUTE_VIEWS)
.PHONY: repair-route-views
repair-route-views:
	cd $(REPAIR_PORT_RESULTS) && ln -sf 5_4_slew.spef 5_3_fillcell.spef
	rm -rf $(REPAIR_ROUTE_VIEWS).new
	$(foreach corner,slow typical fast,\
	  $(call repair_port_run,$(REPAIR_SRC)/flow/common/abstract.tcl,abstract_route_$(corner)) \
	  CORNERS=$(corner) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=5_3_fillcell \
	  ABSTRACT_DIR=$(REPAIR_ROUTE_VIEWS).new &&) true
	mkdir -p $(REPAIR_ROUTE_VIEWS)
	for view in ct_port.lef ct_port_slow.lib ct_port_typical.lib ct_port_fast.lib; do \
	  test -s $(REPAIR_ROUTE_VIEWS).new/$$view || { echo "repair-route-views: no $$view written"; exit 1; }; \
	  cmp -s $(REPAIR_ROUTE_VIEWS).new/$$view $(REPAIR_ROUTE_VIEWS)/$$view && echo "repair-route-views: $$view unchanged" || \
	    { cp $(REPAIR_ROUTE_VIEWS).new/$$view $(REPAIR_ROUTE_VIEWS)/$$view && echo "repair-route-views: $$view written"; }; \
	done

repair-top: repair-port
	$(repair_make) final-skara_ct PORT_VIEWS=$(REPAIR_TOP_VIEWS)

# the repaired top through global route, with its stage report and congestion
# map, to be read before its detailed route; the clock tree stage comes first,
# since the top's shift-mode hold step follows the flow's own tree stage
.PHONY: repair-top-grt
repair-top-grt:
	$(repair_make) cts-skara_ct PORT_VIEWS=$(REPAIR_TOP_VIEWS)
	$(repair_make) report-grt-skara_ct congestion-skara_ct PORT_VIEWS=$(REPAIR_TOP_VIEWS)

# The start of the top's frozen check: release 1.2's top, synthesized and
# floorplanned from the project's own files (not the copy) against the same
# partition views as the repaired top. Its outline, partition and SRAM places
# and pins come from release 1.2's floorplan scripts and pin plan
# (flow/skara_ct/outline.tcl, macros.tcl, pins.tcl), and its ports from
# release 1.2's RTL; the partition's own frozen check holds the repaired
# partition's outline and pins to release 1.2's.
REPAIR_FROZEN_TOP := $(REPAIR_DIR)/frozen
.PHONY: repair-frozen-top
repair-frozen-top:
	$(call orfs,skara_ct,$(REPAIR_FROZEN_TOP)) floorplan PORT_VIEWS=$(REPAIR_TOP_VIEWS)

repair-flow: repair-top

# the repaired RTL's bench, coverage and mutants at both levels, and its
# four-state reset simulation
REPAIR_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: repair-bench repair-four-state ci-repair
repair-bench: repair-src
	status=0; \
	signoff run signoff/ct_port_repair.toml --only $(REPAIR_CHECKS) || status=1; \
	signoff run signoff/skara_ct_repair.toml --only $(REPAIR_CHECKS) || status=1; \
	test $$status = 0

repair-four-state: repair-src
	cd $(REPAIR_SRC) && FLOW_HOME=$(FLOW_HOME) tclsh scripts/check_four_state.tcl $(REPAIR_DIR)/four_state

# the four-state run refuses copies of the repaired RTL with a reset taken off:
# the release's two cases, and the link counts of port_timebase once frames run
REPAIR_CASES := $(REPAIR_BUILD)/checks/cases
.PHONY: repair-four-state-bad
repair-four-state-bad: repair-src
	$(repair_make) check-four-state-bad
	mkdir -p $(REPAIR_CASES)
	cd $(REPAIR_SRC) && tclsh tests/cases/four_state_link_counts.tcl rtl/port/port_timebase.sv $(REPAIR_CASES)/port_timebase.sv
	cd $(REPAIR_SRC) && ! FLOW_HOME=$(FLOW_HOME) tclsh scripts/check_four_state.tcl $(REPAIR_BUILD)/checks/four_state_link_counts \
	  $(REPAIR_CASES)/port_timebase.sv > $(REPAIR_CASES)/four_state_link_counts.log 2>&1
	grep -F -f $(REPAIR_SRC)/tests/cases/four_state_link_counts.expect $(REPAIR_CASES)/four_state_link_counts.log

# continuous integration on the repaired copy: its bench at both levels and
# its four-state run, with its bad inputs
ci-repair: repair-four-state repair-four-state-bad
	$(MAKE) --no-print-directory repair-bench REPAIR_CHECKS=lock,design,bench

# own checks of the repaired layout, with the project's check scripts and
# constraints (the patches change neither): the partition's clock trees and
# scan shift through its chains (repair-checks-port), then the top's
# floorplan targets, both levels' clock trees, flat timing with four repaired
# partitions from both sign-off runs, scan shift through the top's chains,
# the cell counts and the copy's four-state run (repair-checks)
REPAIR_PORT_REPORTS := $(REPAIR_BUILD)/ct_port/reports/asap7/ct_port/rebuild
REPAIR_TOP_REPORTS := $(REPAIR_BUILD)/skara_ct/reports/asap7/skara_ct/base
REPAIR_PORT_SIGNOFF := $(BUILD_DIR)/signoff/ct_port_repair
# The repairs add about 770 flops to the partition, most of them the
# received-frame history, so its chains hold 2,555 flops against the
# rebuild's 2,362. The bound is the longest chain and its 128 cycles of
# overlap.
REPAIR_SCAN_CYCLES := 2700
REPAIR_TOP_SIGNOFF := $(BUILD_DIR)/signoff/skara_ct_repair
.PHONY: repair-checks-port repair-checks repair-handoff
repair-checks-port: ANALYSIS_CORES = 2
repair-checks-port:
	test -f $(REPAIR_PORT_RESULTS)/6_final.odb || { echo "repair-checks-port FAIL: no repaired partition $(REPAIR_PORT_RESULTS)/6_final.odb"; false; }
	status=0; \
	{ $(call check_clocks,ct_port,$(REPAIR_PORT_RESULTS)/6_final.odb,clocks_repair); } || status=1; \
	SCAN_MAX_CYCLES=$(REPAIR_SCAN_CYCLES) $(MAKE) --no-print-directory check-scan-shift-ct_port SCAN_PORT_ODB=$(REPAIR_PORT_RESULTS)/6_final.odb \
	  SCAN_PORT_CHAINS=$(REPAIR_PORT_REPORTS)/scan_chains.txt SCAN_DIR=$(CHECKS_DIR)/scan_shift_repair_port || status=1; \
	test $$status = 0

repair-checks: ANALYSIS_CORES = 2
repair-checks: FLAT_PORT_NETLIST = $(REPAIR_PORT_SIGNOFF)/layout/final.v
repair-checks: FLAT_PORT_PARASITICS = $(REPAIR_PORT_SIGNOFF)/parasitics
repair-checks: repair-checks-port
	test -f $(REPAIR_TOP_RESULTS)/6_final.odb || { echo "repair-checks FAIL: no repaired top $(REPAIR_TOP_RESULTS)/6_final.odb"; false; }
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-top FLOORPLAN_TOP_ODB=$(REPAIR_TOP_RESULTS)/6_final.odb \
	  FLOORPLAN_TOP_FLOORPLAN=$(REPAIR_TOP_RESULTS)/2_floorplan.odb || status=1; \
	{ $(call check_clocks,skara_ct,$(REPAIR_TOP_RESULTS)/6_final.odb,clocks_repair); } || status=1; \
	{ $(call flat_timing,$(REPAIR_TOP_SIGNOFF)/layout/final.v,$(REPAIR_TOP_SIGNOFF)/parasitics,$(FLAT_RUNS),$(CHECKS_DIR)/flat_timing_repair); } || status=1; \
	SCAN_MAX_CYCLES=$(REPAIR_SCAN_CYCLES) $(MAKE) --no-print-directory check-scan-shift-skara_ct SCAN_TOP_ODB=$(REPAIR_TOP_RESULTS)/6_final.odb \
	  SCAN_PORT_ODB=$(REPAIR_PORT_RESULTS)/6_final.odb SCAN_PORT_CHAINS=$(REPAIR_PORT_REPORTS)/scan_chains.txt \
	  SCAN_TOP_CHAINS=$(REPAIR_TOP_REPORTS)/scan_chains.txt SCAN_DIR=$(CHECKS_DIR)/scan_shift_repair || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_PORT_ODB=$(REPAIR_PORT_RESULTS)/6_final.odb CELLS_TOP_ODB=$(REPAIR_TOP_RESULTS)/6_final.odb \
	  CELLS_PORT_UTILIZATION=$(REBUILD_UTILIZATION) CELLS_PORT_PLAN=$(REBUILD_CELLS_PLAN) \
	  CELLS_TOP_FLOORPLAN_ODB=$(REPAIR_TOP_RESULTS)/2_floorplan.odb || status=1; \
	$(MAKE) --no-print-directory repair-four-state || status=1; \
	test $$status = 0

# hand-off views of the repaired pair, with both levels' stitching reports
repair-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD_DIR)/handoff_repair \
	  HANDOFF_RESULTS_ct_port=$(REPAIR_PORT_RESULTS) HANDOFF_RESULTS_skara_ct=$(REPAIR_TOP_RESULTS)
	cp $(REPAIR_PORT_REPORTS)/scan_chains.txt $(BUILD_DIR)/handoff_repair/ct_port/scan_chains.txt
	cp $(REPAIR_PORT_REPORTS)/scan_lockups.txt $(BUILD_DIR)/handoff_repair/ct_port/scan_lockups.txt
	cp $(REPAIR_TOP_REPORTS)/scan_chains.txt $(BUILD_DIR)/handoff_repair/skara_ct/scan_chains.txt

# the repaired pair from the patches: layout, the start databases of each
# level's frozen check (release 1.2's floorplans), each level's sign-off run,
# and the own checks and hand-off views; a stopped run resumes from the last
# finished stage
.PHONY: repair-all
repair-all:
	status=0; \
	$(MAKE) --no-print-directory repair-port || status=1; \
	$(MAKE) --no-print-directory floorplan-ct_port || status=1; \
	signoff run signoff/ct_port_repair.toml --record || status=1; \
	$(MAKE) --no-print-directory repair-checks-port || status=1; \
	$(MAKE) --no-print-directory repair-flow || status=1; \
	$(MAKE) --no-print-directory repair-frozen-top || status=1; \
	signoff run signoff/skara_ct_repair.toml --record || status=1; \
	$(MAKE) --no-print-directory repair-checks || status=1; \
	$(MAKE) --no-print-directory repair-handoff || status=1; \
	test $$status = 0

# pictures of the repaired layout, from each level's final GDS
.PHONY: repair-picture-port repair-picture-top
repair-picture-port:
	test -f $(REPAIR_PORT_RESULTS)/6_final.gds || { echo "repair-picture-port: no final GDS in $(REPAIR_PORT_RESULTS)"; false; }
	rm -f $(REPAIR_DIR)/ct_port_routed.png
	PICTURE_GDS=$(REPAIR_PORT_RESULTS)/6_final.gds PICTURE_PNG=$(REPAIR_DIR)/ct_port_routed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/common/picture.py
	test -s $(REPAIR_DIR)/ct_port_routed.png
repair-picture-top:
	test -f $(REPAIR_TOP_RESULTS)/6_final.gds || { echo "repair-picture-top: no final GDS in $(REPAIR_TOP_RESULTS)"; false; }
	rm -f $(REPAIR_DIR)/skara_ct_routed.png
	PICTURE_GDS=$(REPAIR_TOP_RESULTS)/6_final.gds PICTURE_PNG=$(REPAIR_DIR)/skara_ct_routed.png \
	  klayout -zz -r $(PROJECT_DIR)/flow/common/picture.py
	test -s $(REPAIR_DIR)/skara_ct_routed.png
