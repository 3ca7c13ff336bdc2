# guangxi-dce build: bench, protocol models, implementation flow and sign-off

.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build

help:
	@echo "targets: test bench model slice-place slice-final top-place top-final signoff ci"

-include tb/bench.mk
-include eco/eco.mk
-include eco/physical.mk
-include tb/own_sims.mk
-include verif/murphi/model.mk
-include flow/flow.mk
-include flow/checks/checks.mk
-include eco/top.mk
-include flow/handoff.mk

.PHONY: help

# CONTINUOUS INTEGRATION
# The function checks of both levels, the slice through placement with its early sign-off and floorplan checks,
# and the top's constraints on its synthesized netlist.
ci:
	bash scripts/ci_steps.sh

test: ci

.PHONY: ci test

# SIGN-OFF
# Every level from its sources to GDS, the slice's hand-off views from its
# final database, then the whole sign-off at each level and the project's own
# checks. It takes hours and runs outside CI.
SIGNOFF_OWN_CHECKS ?= scan-shift reset-x flat-timing targets hash-slack

signoff: slice-final slice-views top-final
	signoff run signoff/dce_slice.toml -j 6
	signoff run signoff/dce_top.toml -j 6
	$(MAKE) -k SCAN_NETLIST=7_final.v $(SIGNOFF_OWN_CHECKS)

.PHONY: signoff
