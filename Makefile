# guangxi-dce build: bench, protocol models, implementation flow and sign-off

.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := build

help:
	@echo "targets: test bench model slice-place slice-final top-place top-final signoff ci"

-include tb/bench.mk
-include eco/eco.mk
-include tb/own_sims.mk
-include verif/murphi/model.mk
-include flow/flow.mk
-include flow/checks/checks.mk
-include eco/physical.mk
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
# Every level from its sources to GDS, the slice's views from its final
# database, then the ECO on the frozen slice and the top on the ECO slice.
# Each configuration's whole run ends before the next starts, the slice's
# first, because the top's levels check reads the slice's verdict on the same
# GDS. Then the project's own checks. A failing run does not stop the others,
# but fails the target. It takes hours and runs outside CI.
SIGNOFF_OWN_CHECKS ?= scan-shift reset-x flat-timing flat-timing-eco targets hash-slack
SIGNOFF_CONFIGS := dce_slice dce_top dce_slice_eco dce_top_eco

signoff: slice-final slice-views top-final slice-eco slice-eco-views top-eco top-eco-views
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -j 6 || status=1; \
	done; \
	$(MAKE) -k SCAN_NETLIST=7_final.v $(SIGNOFF_OWN_CHECKS) || status=1; \
	exit $$status

.PHONY: signoff
