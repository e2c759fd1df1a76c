# Functional ECO on the released top: the patches in eco/ are applied to a
# copy of the frozen RTL, constraints and flow (build/eco/src), the copy is
# synthesized, and the changed cones are brought into the released routed
# database (FLOW_VARIANT eco of the top's work folder). The released stages
# under base/ are only read.
ECO_SRC := $(BUILD_DIR)/eco/src
ECO_LEVEL := skara_ct
ECO_RESULTS := $(BUILD_DIR)/$(ECO_LEVEL)/results/asap7/$(ECO_LEVEL)/eco
ECO_REPORTS := $(BUILD_DIR)/$(ECO_LEVEL)/reports/asap7/$(ECO_LEVEL)/eco
ECO_LOGS := $(BUILD_DIR)/$(ECO_LEVEL)/logs/asap7/$(ECO_LEVEL)/eco
ECO_RELEASED := $(call results,$(ECO_LEVEL),$(BUILD_DIR)/$(ECO_LEVEL))
# Each inferred clock gate that the change removes becomes a BUFx2 of the
# gate's flavour, whose delay is about the gate's (ICGx1 29 to 46 ps, BUFx2
# 28 to 40 ps in the L flavour at SS), so that its registers keep their clock
# arrival. Each of its registers takes the gate's enable through a select
# cell on D, with its own value from an inverter on QN.
ECO_GATE_BUFFER ?= BUFx2
ECO_SELECT_CELL ?= AO22x1_ASAP7_75t_L
ECO_INVERTER_CELL ?= INVx1_ASAP7_75t_L
ECO_PORT_VIEWS ?= $(BUILD_DIR)/ct_port/abstract

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_SRC)/flow/$(ECO_LEVEL)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(ECO_LEVEL) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(call level_cores,$(ECO_LEVEL)) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  PORT_VIEWS=$(ECO_PORT_VIEWS) \
  PORT_GDS=$(BUILD_DIR)/ct_port/results/asap7/ct_port/base/6_final.gds
# $(1) script, $(2) log name
eco_run = $(eco_orfs) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: eco eco-src eco-synth eco-import eco-repair eco-finish

# the ECO alone, from the released databases
eco: eco-finish

# The copy is made again only when the frozen files or a patch change in
# content, so that a new checkout does not start the ECO again.
eco-src:
	@sum=$$(cd $(PROJECT_DIR) && find rtl flow constraints eco -type f | LC_ALL=C sort | xargs sha1sum | sha1sum | cut -c1-40); \
	if test -f $(ECO_SRC)/content.sha1 && test "$$(cat $(ECO_SRC)/content.sha1)" = "$$sum"; then \
	  echo "eco-src: $(ECO_SRC) is up to date"; \
	else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  cp -rp $(PROJECT_DIR)/rtl $(PROJECT_DIR)/flow $(PROJECT_DIR)/constraints $(ECO_SRC)/ && \
	  for patch in $(PROJECT_DIR)/eco/*.patch; do echo "eco-src: $$patch"; patch -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  echo $$sum > $(ECO_SRC)/content.sha1; \
	fi

eco-synth: eco-src
	$(eco_orfs) synth

# The changed registers are found by proving each register's next state in
# the resynthesized netlist against the released netlist, and the edit list
# for the released database is written (flow/eco/eco_prepare.sh). The
# import then edits, places and routes incrementally, and runs again with
# more nets routed again where the detailed route stops on a pin without
# access point (DRT-1231), as the repair round does.
eco-import: eco-synth
	test -f $(ECO_RELEASED)/6_final.odb || { echo "eco: no released database $(ECO_RELEASED)/6_final.odb"; false; }
	test "$$(python3 $(PROJECT_DIR)/flow/eco/gds_digest.py $(ECO_RELEASED)/6_final.gds)" = "$$(grep -v '^#' $(PROJECT_DIR)/eco/released_layout.sha256)" || \
	  { echo "eco: the released top in $(ECO_RELEASED) is not release 1.2's layout (eco/released_layout.sha256)"; false; }
	mkdir -p $(ECO_REPORTS) $(ECO_RESULTS)/prepare
	cd $(ECO_RESULTS) && { test 5_3_fillcell.odb -nt 1_2_yosys.v -a 5_3_fillcell.odb -nt $(ECO_RELEASED)/6_final.odb || { \
	  libs="$$($(eco_orfs) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	  $(call eco_run,$(PROJECT_DIR)/flow/eco/eco_names.tcl,5_3_eco_names) \
	    ECO_START_ODB=$(ECO_RELEASED)/6_final.odb ECO_NAMES=$(ECO_RESULTS)/prepare/cells.txt && \
	  $(PROJECT_DIR)/flow/eco/eco_prepare.sh $(ECO_LEVEL) $(ECO_RELEASED)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	    $(ECO_RESULTS)/prepare/cells.txt $(ECO_RESULTS)/prepare "$$libs" > $(ECO_REPORTS)/eco_prepare.txt && \
	  grep -v '^eco_cones: changed' $(ECO_REPORTS)/eco_prepare.txt && \
	  for reroute in changed signal all; do \
	    $(call eco_run,$(PROJECT_DIR)/flow/eco/eco_import.tcl,5_3_eco_import) \
	      ECO_START_ODB=$(ECO_RELEASED)/6_final.odb ECO_EDITS=$(ECO_RESULTS)/prepare/edits.txt \
	      ECO_GATE_BUFFER=$(ECO_GATE_BUFFER) ECO_SELECT_CELL=$(ECO_SELECT_CELL) ECO_INVERTER_CELL=$(ECO_INVERTER_CELL) \
	      ECO_REROUTE=$$reroute && break; \
	    cp $(ECO_LOGS)/5_3_eco_import.log $(ECO_LOGS)/5_3_eco_import_stop_$$reroute.log; \
	    grep -q 'ERROR DRT-1231' $(ECO_LOGS)/5_3_eco_import.log && test $$reroute != all || exit 1; \
	    echo "eco: the import's detailed route with ECO_REROUTE=$$reroute stopped on a pin without access point (DRT-1231); it runs again with more nets routed again"; \
	  done; }; } && \
	cp -p $(ECO_RELEASED)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# the release's repair rounds on the routed layout (flow.mk), in the ECO's
# work folder, with the copy's scripts, then the ECO's own setup step
# (flow/eco/eco_setup_swaps.tcl): flavour swaps that keep every wire, for
# each endpoint under ECO_SETUP_MARGIN ps at SS in the shift-mode step's
# extraction. On the ECO's first run that extraction read -6.4 ps at SS
# after the release's steps, on the decoder's map_count registers, where
# sign-off's extraction read +22.6 ps in release 1.2; the margin covers the
# 1.5 ps by which r9's flow figure (+21.1 ps) and sign-off's differed.
ECO_SETUP_MARGIN ?= 10
# Named apart from flow.mk's eco_round, which the release's own flow runs:
# make variables are global, so one name would give the release's repair
# round the ECO's scripts and folder.
eco_stage_round = for reroute in changed signal all; do \
    $(call eco_run,$(ECO_SRC)/flow/$(ECO_LEVEL)/eco.tcl,5_4_eco) ECO_REROUTE=$$reroute && break; \
    cp $(ECO_LOGS)/5_4_eco.log $(ECO_LOGS)/5_4_eco_stop_$$reroute.log; \
    grep -q 'ERROR DRT-1231' $(ECO_LOGS)/5_4_eco.log && test $$reroute != all || exit 1; \
    echo "eco: the repair round's detailed route with ECO_REROUTE=$$reroute stopped on a pin without access point (DRT-1231); the round runs again with more nets routed again"; \
  done

eco-repair: eco-import
	cd $(ECO_RESULTS) && \
	{ test 5_4_eco.odb -nt 5_3_fillcell.odb || \
	  { $(call eco_run,$(ECO_SRC)/flow/$(ECO_LEVEL)/eco_extract.tcl,5_4_eco_extract) && { $(eco_stage_round); }; }; } && \
	{ test 5_5_shift.odb -nt 5_4_eco.odb || \
	  { $(call eco_run,$(ECO_SRC)/flow/$(ECO_LEVEL)/eco_extract.tcl,5_5_shift_extract) ECO_EXTRACT_STEM=5_4_eco ECO_EXTRACT_SPEF=5_5_shift && \
	    $(call eco_run,$(ECO_SRC)/flow/$(ECO_LEVEL)/eco_shift.tcl,5_5_shift_choose) ECO_SHIFT_STEP=choose && \
	    $(call eco_run,$(ECO_SRC)/flow/$(ECO_LEVEL)/eco_shift.tcl,5_5_shift_apply) ECO_SHIFT_STEP=apply; }; } && \
	{ test 5_5_fast.odb -nt 5_5_shift.odb || \
	  { $(call eco_run,$(ECO_SRC)/flow/$(ECO_LEVEL)/eco_shift.tcl,5_5_fast_choose) ECO_SHIFT_STEP=fast_choose CORNERS=fast && \
	    $(call eco_run,$(ECO_SRC)/flow/$(ECO_LEVEL)/eco_shift.tcl,5_5_fast_apply) ECO_SHIFT_STEP=fast_apply CORNERS=fast; }; } && \
	{ test 5_5_setup.odb -nt 5_5_fast.odb || \
	  $(call eco_run,$(PROJECT_DIR)/flow/eco/eco_setup_swaps.tcl,5_5_setup) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN); } && \
	{ test 5_route.odb -nt 5_5_setup.odb || cp -p 5_5_setup.odb 5_route.odb; }

# the finish stage and GDS of the flow, from the repaired database
eco-finish: eco-repair
	cd $(ECO_RESULTS) && { test 6_final.odb -nt 5_route.odb -a 6_final.gds -nt 5_route.odb || \
	  { $(eco_orfs) do-finish && $(eco_orfs) do-gds; }; }

# own checks on the ECO's layout: the clock trees, flat timing with the
# partitions from the ECO's sign-off run, scan shift through every chain
# (the chains are the release's) and cell counts; the RTL and its four-state
# check do not change
ECO_SIGNOFF := $(BUILD_DIR)/signoff/$(ECO_LEVEL)_eco
.PHONY: checks-eco handoff-eco
checks-eco: ANALYSIS_CORES = 2
checks-eco:
	test -f $(ECO_RESULTS)/6_final.odb || { echo "checks-eco FAIL: no ECO database $(ECO_RESULTS)/6_final.odb"; false; }
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-top FLOORPLAN_TOP_ODB=$(ECO_RESULTS)/6_final.odb \
	  FLOORPLAN_TOP_FLOORPLAN=$(ECO_RELEASED)/2_floorplan.odb || status=1; \
	{ $(call check_clocks,$(ECO_LEVEL),$(ECO_RESULTS)/6_final.odb,clocks_eco); } || status=1; \
	{ $(call flat_timing,$(ECO_SIGNOFF)/layout/final.v,$(ECO_SIGNOFF)/parasitics,$(FLAT_RUNS),$(CHECKS_DIR)/flat_timing_eco); } || status=1; \
	$(MAKE) --no-print-directory check-scan-shift-skara_ct SCAN_TOP_ODB=$(ECO_RESULTS)/6_final.odb SCAN_DIR=$(CHECKS_DIR)/scan_shift_eco || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_TOP_ODB=$(ECO_RESULTS)/6_final.odb \
	  CELLS_TOP_FLOORPLAN_ODB=$(ECO_RELEASED)/2_floorplan.odb || status=1; \
	test $$status = 0

# hand-off views of the ECO's top beside the release's partition
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD_DIR)/handoff_eco HANDOFF_RESULTS_$(ECO_LEVEL)=$(ECO_RESULTS)

# a picture of the ECO's routed top
.PHONY: picture-eco
picture-eco:
	test -f $(ECO_RESULTS)/6_final.odb || { echo "picture-eco: no ECO database $(ECO_RESULTS)/6_final.odb"; false; }
	rm -f $(BUILD_DIR)/$(ECO_LEVEL)/$(ECO_LEVEL)_eco_routed.png
	$(call eco_run,$(PROJECT_DIR)/flow/eco/eco_picture.tcl,picture) \
	  PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_PNG=$(BUILD_DIR)/$(ECO_LEVEL)/$(ECO_LEVEL)_eco_routed.png
	test -s $(BUILD_DIR)/$(ECO_LEVEL)/$(ECO_LEVEL)_eco_routed.png
