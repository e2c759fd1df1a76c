include flow/flow.mk
include scripts/checks.mk

CHECKS := lock,design,bench,mutants

.PHONY: ci bench top-early flow signoff clean

# landing checks: the bench at both levels, the partition through global
# placement with its own checks and sign-off's early run, and the top's early
# run on its synthesized netlist
ci: bench ci-place top-early

bench:
	signoff run signoff/ct_port.toml --only $(CHECKS)
	signoff run signoff/skara_ct.toml --only $(CHECKS)

top-early: synth-skara_ct
	$(MAKE) early-skara_ct

# whole flow and sign-off of every level, partition first
flow: final-ct_port abstract-ct_port final-skara_ct

signoff: flow
	signoff run signoff/ct_port.toml
	signoff run signoff/skara_ct.toml

clean:
	rm -rf build/ct_port build/skara_ct build/ci build/signoff
