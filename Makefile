# Burgos-LFE build and sign-off

SHELL := /bin/bash
BUILD ?= build
export TMPDIR := /tmp

.PHONY: all ci ci-function test bench model signoff signoff-runs views clean

all: views

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))

# FUNCTION: bench, coverage and mutants at both levels, by the sign-off command
bench:
	signoff run signoff/lfe_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_lfe_bank
	signoff run signoff/burgos_lfe.toml --only lock,design,bench --out $(BUILD)/signoff/bench_burgos_lfe

# Coverage runs here from RTL freeze on.
test:
	signoff run signoff/lfe_bank.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/test_lfe_bank
	signoff run signoff/burgos_lfe.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/test_burgos_lfe

# PHYSICAL FLOW
include flow/lfe_bank/bank.mk
include flow/burgos_lfe/top.mk

# PROJECT CHECKS
include scripts/checks.mk

# CI: function, four-state run, the bank through global placement with its
# floorplan check and early sign-off, and the top's early sign-off on its
# synthesised netlist. .ci/run starts the three parts side by side.
ci-function: test check-four-state

ci: ci-function ci-flow top-early

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each
# level and the project's own checks. The top is made in a second make, so
# that it reads the bank's views once they exist, and its route in a make of
# its own, because the flow's finish would otherwise build the global route
# with its own stage in place of top-grt. Every part is reported before the
# target fails.
signoff:
	$(MAKE) bank-views
	$(MAKE) top-route
	$(MAKE) top-finish
	$(MAKE) top-eco-vt
	$(MAKE) top-eco-patch
	$(MAKE) signoff-runs

signoff-runs:
	status=0; \
	signoff run signoff/lfe_bank.toml || status=1; \
	signoff run signoff/burgos_lfe.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
