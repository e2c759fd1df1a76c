.DEFAULT_GOAL := signoff
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/eco.mk
include rebuild/rebuild.mk
include repair/repair.mk

CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci bench ci-abstract ci-top-early flow signoff clean

# landing checks: the bench at both levels, the repaired copy's bench, the
# reference model's self-check, the partition through global placement with
# its own checks and sign-off's early run, and the top's early run on its
# synthesized netlist
ci: bench ci-repair model-check ci-place-rebuild ci-top-early

.PHONY: model-check
model-check:
	python3 model/skara_ct_model.py --check

bench:
	signoff run signoff/ct_port.toml --only $(CHECKS)
	signoff run signoff/skara_ct.toml --only $(CHECKS)

# The top is synthesized against views of the partition's CI placement, one
# timing corner a session, and judged early on its netlist.
CI_VIEWS := $(BUILD_DIR)/ci/abstract
CI_TOP := $(BUILD_DIR)/ci_top
CORNER_NAMES := slow typical fast

ci-abstract:
	$(foreach corner,$(CORNER_NAMES),$(call orfs_run,ct_port,$(BUILD_DIR)/ci,flow/common/abstract.tcl,abstract_$(corner)) \
	  CORNERS=$(corner) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=3_3_place_gp ABSTRACT_DIR=$(CI_VIEWS) &&) true

ci-top-early: ci-abstract
	rm -rf $(CI_TOP)
	$(call orfs,skara_ct,$(CI_TOP)) synth PORT_VIEWS=$(CI_VIEWS)
	signoff run signoff/skara_ct.toml -D port_views=build/ci/abstract \
	  --early $(call results,skara_ct,$(CI_TOP))/1_2_yosys.v

# whole flow and sign-off of every level, partition first
flow: final-ct_port abstract-ct_port final-skara_ct

# Every level is judged and every own check runs, whatever failed before it,
# and the target fails if any of them did. Release 1.2 is built and judged
# first, then the ECO on its top (flow/eco.mk), then the partition rebuild
# and the top's re-timing of release 1.4 (rebuild/rebuild.mk).
signoff: flow
	status=0; \
	signoff run signoff/ct_port.toml --record || status=1; \
	signoff run signoff/skara_ct.toml --record || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run signoff/skara_ct_eco.toml --record || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	$(MAKE) --no-print-directory handoff-eco || status=1; \
	$(MAKE) --no-print-directory rebuild-all || status=1; \
	test $$status = 0

clean:
	rm -rf build/ct_port build/skara_ct build/ci build/signoff
