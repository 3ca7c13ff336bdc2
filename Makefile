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
# database, then the ECO on the frozen slice and the top on the ECO slice,
# the whole `signoff run` of each configuration, and the project's own checks.
# A top's run starts only after its slice's run, because the top's levels
# check reads the slice's verdict on the same GDS. With `make -j2 signoff` the
# slice's run and the late change's ECO go on beside the top's flow, which
# saves about an hour of the hours that it takes. The top's flow is the
# longest chain, so it is named first: make gives a free job slot to the first
# runnable target in the order of the prerequisites, and with the slice's run
# named first, run 24 put the slice's run and the late change ahead of the
# top's placement for an hour. A failing run does not stop the others, but
# fails the target. It runs outside CI.
SIGNOFF_OWN_CHECKS ?= scan-shift reset-x flat-timing flat-timing-eco targets hash-slack
SIGNOFF_CONFIGS := dce_slice dce_top dce_slice_eco dce_top_eco
SIGNOFF_STATUS := $(BUILD)/signoff/status

# $(call signoff_run,CONFIG,PREREQUISITES) writes the run's verdict (PASS,
# OPEN, FAIL or ERROR). SIGNOFF OPEN exits 0 but is not signed off, so the
# verdict is read from the run's last line rather than from its exit status.
define signoff_run
$(SIGNOFF_STATUS)/$(1): $(2)
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/$(1).toml -j 6 2>&1 | tee $(SIGNOFF_STATUS)/$(1).log; \
	  grep '^SIGNOFF ' $(SIGNOFF_STATUS)/$(1).log | tail -n 1 | cut -d ' ' -f 2 > $$@
endef
$(eval $(call signoff_run,dce_slice,slice-final slice-views))
$(eval $(call signoff_run,dce_top,top-final $(SIGNOFF_STATUS)/dce_slice))
$(eval $(call signoff_run,dce_slice_eco,slice-eco slice-eco-views))
$(eval $(call signoff_run,dce_top_eco,top-eco top-eco-views $(SIGNOFF_STATUS)/dce_slice_eco))

signoff: top-final $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_STATUS)/$(config))
	@status=0; \
	$(MAKE) --no-print-directory signoff-verdicts || status=1; \
	$(MAKE) -k SCAN_NETLIST=7_final.v $(SIGNOFF_OWN_CHECKS) || status=1; \
	exit $$status

# Only SIGNOFF PASS is signed off. A missing or empty verdict fails too.
signoff-verdicts:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		verdict=$$(cat $(SIGNOFF_STATUS)/$$config 2>/dev/null); \
		echo "signoff: $$config $${verdict:-no verdict}"; \
		if [ "$$verdict" != PASS ]; then status=1; fi; \
	done; \
	exit $$status

.PHONY: signoff signoff-verdicts
