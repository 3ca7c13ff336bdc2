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
-include flow/checks/model_check.mk
-include eco/physical.mk
-include eco/top.mk
-include flow/handoff.mk

.PHONY: help

# CONTINUOUS INTEGRATION
# The function checks of both levels, the slice through placement with its early sign-off and floorplan checks,
# the top's constraints on its synthesized netlist, and the bench at the other COLUMNS settings.
ci:
	bash scripts/ci_steps.sh

test: ci

.PHONY: ci test

# SIGN-OFF
# Every level from its sources to GDS, the slice's views from its final
# database, then the ECO on the frozen slice and the top on the ECO slice,
# the whole `signoff run` of each configuration, and the project's own checks.
# The top is placed and routed on the slice's early views while the slice is
# routed, and repaired on its final views. A top's run starts only after its
# slice's run, because the top's levels check reads the slice's verdict on the
# same GDS. Each own check starts as soon as its inputs are built, beside the
# sign-off runs. The top's flow is the longest chain, so it is named first:
# make gives a free job slot to the first runnable target in the order of the
# prerequisites. A failing run or check does not stop the others, but fails
# the target. `make -j4 signoff` runs the two levels' flows, the sign-off runs
# and the own checks side by side. It runs outside CI.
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

# $(call own_check,CHECK,PREREQUISITES) runs `make CHECK` and writes PASS or
# FAIL, with the check's output in CHECK.log beside it. The inner make takes
# the built databases and views as they are, so that it never looks at the
# flow's stamps while the outer make writes them.
OWN_STATUS := $(BUILD)/signoff/own
OWN_CHECK_BUILT := $(foreach level,dce_slice dce_top dce_slice_eco,$(BUILD)/$(level)/7_final.odb \
	$(foreach corner,SS TT FF,$(BUILD)/$(level)/$(subst _eco,,$(level))_$(corner).lib))
define own_check
$(OWN_STATUS)/$(1): $(2)
	@mkdir -p $(OWN_STATUS)
	@if $(MAKE) --no-print-directory $(addprefix -o ,$(OWN_CHECK_BUILT)) SCAN_NETLIST=7_final.v $(1) \
	    > $(OWN_STATUS)/$(1).log 2>&1; then \
	  echo PASS > $$@; else echo FAIL > $$@; fi; \
	  tail -n 12 $(OWN_STATUS)/$(1).log; echo "$(1): $$$$(cat $$@)"
endef
$(eval $(call own_check,model-check,slice-views top-views))
$(eval $(call own_check,scan-shift,slice-final top-final))
$(eval $(call own_check,reset-x,slice-synth top-synth))
$(eval $(call own_check,hash-slack,slice-final))
$(eval $(call own_check,flat-timing,$(SIGNOFF_STATUS)/dce_slice $(SIGNOFF_STATUS)/dce_top))
$(eval $(call own_check,targets,$(SIGNOFF_STATUS)/dce_slice $(SIGNOFF_STATUS)/dce_top))
$(eval $(call own_check,flat-timing-eco,$(SIGNOFF_STATUS)/dce_slice_eco $(SIGNOFF_STATUS)/dce_top_eco))
SIGNOFF_OWN_CHECKS := model-check scan-shift reset-x hash-slack flat-timing targets flat-timing-eco

signoff: top-final $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_STATUS)/$(config)) \
		$(foreach check,$(SIGNOFF_OWN_CHECKS),$(OWN_STATUS)/$(check))
	@$(MAKE) --no-print-directory signoff-verdicts

# Only SIGNOFF PASS is signed off, and only PASS of an own check. A missing or
# empty verdict fails too.
signoff-verdicts:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		verdict=$$(cat $(SIGNOFF_STATUS)/$$config 2>/dev/null); \
		echo "signoff: $$config $${verdict:-no verdict}"; \
		if [ "$$verdict" != PASS ]; then status=1; fi; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
		verdict=$$(cat $(OWN_STATUS)/$$check 2>/dev/null); \
		echo "own check: $$check $${verdict:-no verdict}"; \
		if [ "$$verdict" != PASS ]; then status=1; fi; \
	done; \
	exit $$status

.PHONY: signoff signoff-verdicts
