# The partition rebuild of release 1.4: release 1.2's partition configuration
# (flow/ct_port/config.mk, unchanged), with the rebuild's synthesis script and
# scan stitching in place of the release's. It runs as FLOW_VARIANT rebuild in
# the partition's work folder (rebuild/rebuild.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/ct_port/config.mk
REBUILD_DIR := $(PROJECT_DIR)/rebuild/ct_port

# release 1.2's outline, whatever the rebuild's cell area
export PRE_FLOORPLAN_TCL = $(REBUILD_DIR)/outline.tcl
export PORT_CORE_HEIGHT = 50.76

# The CRC instances are ungrouped, so that their constant inputs propagate.
export SYNTH_SCRIPT = $(REBUILD_DIR)/synth.tcl
export SYNTH_UNGROUP_MODULES = port_crc32

# Four chains of equal length, lockup latches where a chain changes tree.
export POST_GLOBAL_PLACE_TCL = $(REBUILD_DIR)/scan_stitch.tcl
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
