HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# HANDOFF_RESULTS_<level> points a level at another final database (the ECO's)
handoff_final = $(or $(HANDOFF_RESULTS_$(1)),$(call results,$(1),$(BUILD_DIR)/$(1)))
handoff_work = $(HANDOFF_DIR)/$(1)/work
handoff_run = $(call orfs_run,$(1),$(call handoff_work,$(1)),$(2),$(3)) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) $(handoff_args_$(1))

# the top is timed with the partition's hand-off views, and its typical
# corner needs the SRAM and partition views beside the kit's cells
handoff_args_ct_port = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)'
handoff_args_skara_ct = PORT_VIEWS=$(HANDOFF_DIR)/ct_port \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(HANDOFF_DIR)/ct_port/ct_port_typical.lib'

.PHONY: handoff

# partition first, since the top's views and reports read its views
handoff:
	$(MAKE) --no-print-directory handoff-ct_port
	$(MAKE) --no-print-directory handoff-skara_ct

handoff-skara_ct: handoff_check_views = test -f $(HANDOFF_DIR)/ct_port/ct_port_typical.lib || \
  { echo "handoff FAIL: no partition views in $(HANDOFF_DIR)/ct_port, run make handoff-ct_port first"; false; }

# The final database is only read, and the target does not depend on
# final-%, whose rule runs the finish stage again and writes a new GDS. The
# work folder links to the database, so that abstract.tcl finds it beside the
# hand-off's own extraction.
handoff-%: ANALYSIS_CORES = 3
handoff-%:
	test "$$(realpath -m $(HANDOFF_DIR))" != "$$(realpath $(BUILD_DIR))" || \
	  { echo "handoff FAIL: HANDOFF_DIR must not be the build folder"; false; }
	test -f $(call handoff_final,$*)/6_final.odb -a -f $(call handoff_final,$*)/6_final.gds || \
	  { echo "handoff FAIL: no final database and GDS in $(call handoff_final,$*)"; false; }
	$(handoff_check_views)
	rm -rf $(call handoff_work,$*) $(HANDOFF_DIR)/$*/reports
	rm -f $(addprefix $(HANDOFF_DIR)/$*/$*,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
	mkdir -p $(call results,$*,$(call handoff_work,$*))
	ln -s $(call handoff_final,$*)/6_final.odb $(call results,$*,$(call handoff_work,$*))/6_final.odb
	cp -p $(call handoff_final,$*)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	$(call handoff_run,$*,flow/handoff/extract.tcl,extract)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_run,$*,flow/common/abstract.tcl,abstract_$(corner)) \
	  CORNERS=$(corner) ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(HANDOFF_DIR)/$* &&) true
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_run,$*,flow/handoff/reports.tcl,reports_$(mode)_$(corner)) \
	  CORNERS=$(corner) HANDOFF_MODE=$(mode) &&)) true
	grep -h '^summary:' $(HANDOFF_DIR)/$*/reports/timing_*.rpt > $(HANDOFF_DIR)/$*/reports/summary.rpt
	grep -h '^clock:\|^partition:\|^region:' $(HANDOFF_DIR)/$*/reports/clocks_*.rpt >> $(HANDOFF_DIR)/$*/reports/summary.rpt
	cd $(HANDOFF_DIR)/$* && sha256sum $*.gds $*.lef $*.v $*_*.lib $*_*.spef $*_*.sdc > sha256.txt
