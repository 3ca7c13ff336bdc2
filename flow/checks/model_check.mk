# MODEL CHECK
# Each level's Liberty view against the level's own netlist and parasitics,
# one sta session for each level, corner and mode, two sessions at a time.
# MODEL_CHECK_LEVELS pairs each level with its build folder; the top's slice
# view is taken from the folder beside it, as the flow does.
MODEL_CHECK_DIR ?= $(BUILD)/model_check
MODEL_CHECK_LEVELS ?= dce_slice:$(BUILD)/dce_slice dce_top:$(BUILD)/dce_top
MODEL_CHECK_CORNERS ?= SS TT FF
MODEL_CHECK_MODES ?= func shift
MODEL_CHECK_TIMEOUT ?= 1200
MODEL_CHECK_STA ?= sta -no_init -no_splash -exit
MODEL_CHECK_OPENROAD ?= openroad -exit -no_init -threads 4

# $(call model_check_session,LEVEL,DIR,CORNER,MODE,OUT,VIEW) runs one session
# and fails unless its report ends in PASS. A session that stops early, or
# runs out of time, gets a FAIL line of its own at the end of the report.
model_check_session = report=$(5)/$(1)_$(3)_$(4).rpt; rm -f $$report; \
	MODEL_LEVEL=$(1) MODEL_DIR=$(2) MODEL_CORNER=$(3) MODEL_MODE=$(4) MODEL_OUT=$(5) MODEL_VIEW=$(6) \
	PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp timeout $(MODEL_CHECK_TIMEOUT) $(MODEL_CHECK_STA) flow/checks/model_check.tcl \
	> $(5)/$(1)_$(3)_$(4).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && ! tail -n 1 $$report 2>/dev/null | grep -q '^FAIL '; then \
	  echo "FAIL model_check $(1)_$(3)_$(4): session ended with status $$status$$([ $$status -eq 124 ] && echo ', time-out')" \
	    >> $$report; \
	fi; \
	tail -n 1 $$report; \
	[ $$status -eq 0 ] && tail -n 1 $$report | grep -q '^PASS '

model_check_folder = $(patsubst $(1):%,%,$(filter $(1):%,$(MODEL_CHECK_LEVELS)))
model_check_names := $(foreach level,$(MODEL_CHECK_LEVELS),$(foreach corner,$(MODEL_CHECK_CORNERS),\
	$(foreach mode,$(MODEL_CHECK_MODES),$(firstword $(subst :, ,$(level))).$(corner).$(mode))))

# $(call model_check_rule,LEVEL,CORNER,MODE)
define model_check_rule
model-check.$(1).$(2).$(3):
	@mkdir -p $(MODEL_CHECK_DIR)
	@$$(call model_check_session,$(1),$$(call model_check_folder,$(1)),$(2),$(3),$(MODEL_CHECK_DIR),)
.PHONY: model-check.$(1).$(2).$(3)
endef
model_check_part = $(word $(2),$(subst ., ,$(1)))
$(foreach name,$(model_check_names),$(eval $(call model_check_rule,$(call model_check_part,$(name),1),$(call \
	model_check_part,$(name),2),$(call model_check_part,$(name),3))))

model-check:
	@mkdir -p $(MODEL_CHECK_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix model-check.,$(model_check_names)) > $(MODEL_CHECK_DIR)/sessions.log 2>&1 \
	  || status=1; \
	for name in $(model_check_names); do \
	  set -- $$(echo $$name | tr . ' '); \
	  verdict=$$(tail -n 1 $(MODEL_CHECK_DIR)/$$1_$$2_$$3.rpt 2>/dev/null); \
	  echo "$${verdict:-FAIL model_check $$1_$$2_$$3: no report}"; \
	  case "$$verdict" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The same on the ECO's folders: the ECO slice, and the top in the folder
# beside the link to the ECO slice.
model-check-eco:
	$(MAKE) --no-print-directory model-check MODEL_CHECK_DIR=$(BUILD)/model_check_eco \
		MODEL_CHECK_LEVELS="dce_slice:$(BUILD)/dce_slice_eco dce_top:$(BUILD)/eco/levels/dce_top"

# The check must fail on a slice view written as release 1.1 wrote it, with
# scalar setup and hold taken at no input slew, and list psum_ready at 154 ps
# of data slew at SS among the failures.
MODEL_CHECK_FAULT_DIR = $(MODEL_CHECK_DIR)/fault
MODEL_CHECK_FAULT_LEVEL ?= $(BUILD)/dce_slice
MODEL_CHECK_FAULT_ODB ?= $(MODEL_CHECK_FAULT_LEVEL)/7_final.odb
MODEL_CHECK_FAULT_VIEW = $(MODEL_CHECK_FAULT_DIR)/dce_slice_SS.lib

model-check-fault:
	rm -rf $(MODEL_CHECK_FAULT_DIR)
	mkdir -p $(MODEL_CHECK_FAULT_DIR)
	LEVEL=dce_slice BUILD_DIR=$(MODEL_CHECK_FAULT_DIR) CONFIG=flow/dce_slice/config.tcl SDC=constraints/dce_slice.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp CORNER=SS VIEW_ODB=$(MODEL_CHECK_FAULT_ODB) \
	  VIEW_SPEF=$(MODEL_CHECK_FAULT_LEVEL)/dce_slice_SS.spef $(MODEL_CHECK_OPENROAD) flow/checks/scalar_view.tcl \
	  > $(MODEL_CHECK_FAULT_DIR)/scalar_view_SS.log 2>&1 || (tail -n 20 $(MODEL_CHECK_FAULT_DIR)/scalar_view_SS.log; exit 1)
	test -s $(MODEL_CHECK_FAULT_VIEW)
	! { $(call model_check_session,dce_slice,$(MODEL_CHECK_FAULT_LEVEL),SS,func,$(MODEL_CHECK_FAULT_DIR),$(MODEL_CHECK_FAULT_VIEW)); }
	grep -Eq '^FAIL model_check dce_slice_SS_func: [0-9]+ failures' $(MODEL_CHECK_FAULT_DIR)/dce_slice_SS_func.rpt
	grep -Eq '^FAIL setup psum_ready (rise|fall) slew=154 ' $(MODEL_CHECK_FAULT_DIR)/dce_slice_SS_func.rpt
	@echo "model_check fails on the release 1.1 view of the slice, psum_ready at 154 ps among the failures, as it must"

.PHONY: model-check model-check-eco model-check-fault
