# FLAT TIMING
# The top and its four slices as one netlist, from the final netlists and
# parasitics that each level's whole sign-off run leaves. One sta session for
# each mode and corner, with reports in build/flat.
FLAT_DIR := $(BUILD)/flat
FLAT_SLICE_RUN ?= $(BUILD)/signoff/dce_slice
FLAT_TOP_RUN ?= $(BUILD)/signoff/dce_top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_TIMEOUT ?= 3600
STA ?= sta -no_init -no_splash -exit

# $(call flat_run,SLICE_RUN,TOP_RUN,OUT,MODE,CORNER)
flat_run = FLAT_MODE=$(4) FLAT_CORNER=$(5) SLICE_RUN=$(1) TOP_RUN=$(2) FLAT_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	TMPDIR=/tmp timeout $(FLAT_TIMEOUT) $(STA) flow/checks/flat_timing.tcl > $(3)/$(4)_$(5).log 2>&1

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_run,$(FLAT_SLICE_RUN),$(FLAT_TOP_RUN),$(FLAT_DIR),$${mode},$${corner}) || status=1; \
	    tail -n 1 $(FLAT_DIR)/$${mode}_$${corner}.log; \
	  done; \
	done; \
	exit $$status

# The same on the ECO's two sign-off runs, the top with the ECO slice in all
# four places.
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_eco FLAT_SLICE_RUN=$(BUILD)/signoff/dce_slice_eco \
		FLAT_TOP_RUN=$(BUILD)/signoff/dce_top_eco

# The script must fail on a slice whose parasitics stop halfway and on a top
# without parasitics.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
flat-timing-fault:
	rm -rf $(FLAT_FAULT_DIR)
	mkdir -p $(FLAT_FAULT_DIR)/slice/layout $(FLAT_FAULT_DIR)/slice/parasitics $(FLAT_FAULT_DIR)/top/layout
	ln -s $(abspath $(FLAT_SLICE_RUN))/layout/final.v $(FLAT_FAULT_DIR)/slice/layout/final.v
	ln -s $(abspath $(FLAT_TOP_RUN))/layout/final.v $(FLAT_FAULT_DIR)/top/layout/final.v
	head -n $$(( $$(wc -l < $(FLAT_SLICE_RUN)/parasitics/SS.spef) / 2 )) $(FLAT_SLICE_RUN)/parasitics/SS.spef \
	  > $(FLAT_FAULT_DIR)/slice/parasitics/SS.spef
	! $(call flat_run,$(FLAT_FAULT_DIR)/slice,$(FLAT_TOP_RUN),$(FLAT_FAULT_DIR),func,SS)
	grep -q '^FAIL spef' $(FLAT_FAULT_DIR)/func_SS.rpt
	! $(call flat_run,$(FLAT_SLICE_RUN),$(FLAT_FAULT_DIR)/top,$(FLAT_FAULT_DIR),shift,FF)
	grep -q '^FAIL inputs: top_spef' $(FLAT_FAULT_DIR)/shift_FF.rpt
	@echo "flat_timing fails on the truncated and the missing parasitics, as it must"

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# The SLVT share of each level, each level's IR share and the flat IR sum
# from the two sign-off reports, and the floorplan targets on each final
# database.
TARGETS_DIR := $(BUILD)/targets
SLICE_FINAL_ODB ?= $(BUILD)/dce_slice/7_final.odb
TOP_FINAL_ODB ?= $(BUILD)/dce_top/7_final.odb
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/dce_slice/report.json
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/dce_top/report.json
TARGETS_ENV = SLICE_ODB=$(SLICE_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB) SLICE_REPORT=$(SLICE_SIGNOFF_REPORT) \
	TOP_REPORT=$(TOP_SIGNOFF_REPORT) TMPDIR=/tmp
floorplan_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CONFIG=flow/$(1)/config.tcl PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp

targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	$(TARGETS_ENV) $(OPENROAD) flow/checks/targets.tcl > $(TARGETS_DIR)/targets.txt 2>&1 || status=1; \
	cat $(TARGETS_DIR)/targets.txt; \
	$(call floorplan_env,dce_slice) ODB=$(SLICE_FINAL_ODB) $(OPENROAD) flow/checks/check_floorplan.tcl \
	  > $(TARGETS_DIR)/floorplan_dce_slice.txt 2>&1 || status=1; \
	cat $(TARGETS_DIR)/floorplan_dce_slice.txt; \
	$(call floorplan_env,dce_top) ODB=$(TOP_FINAL_ODB) $(OPENROAD) flow/checks/check_floorplan.tcl \
	  > $(TARGETS_DIR)/floorplan_dce_top.txt 2>&1 || status=1; \
	cat $(TARGETS_DIR)/floorplan_dce_top.txt; \
	exit $$status

# The check must fail on a slice with 40% of its cells turned to SLVT, and on
# a copy of the slice's report with each rail's drop raised by 3% of the supply.
TARGETS_FAULT_DIR := $(TARGETS_DIR)/fault
targets-fault: targets-fault-slvt targets-fault-ir
	@echo "targets fails on the SLVT copy and on the raised drop, as it must"

targets-fault-slvt:
	@mkdir -p $(TARGETS_FAULT_DIR)
	$(TARGETS_ENV) BROKEN_ODB=$(TARGETS_FAULT_DIR)/dce_slice_slvt.odb $(OPENROAD) flow/checks/targets.tcl
	! $(TARGETS_ENV) SLICE_ODB=$(TARGETS_FAULT_DIR)/dce_slice_slvt.odb $(OPENROAD) flow/checks/targets.tcl \
	  > $(TARGETS_FAULT_DIR)/slvt.txt 2>&1
	grep -Eq '^FAIL slvt/dce_slice +[0-9.]+% SLVT' $(TARGETS_FAULT_DIR)/slvt.txt

targets-fault-ir:
	@mkdir -p $(TARGETS_FAULT_DIR)
	$(TARGETS_ENV) BROKEN_REPORT=$(TARGETS_FAULT_DIR)/dce_slice_report.json $(OPENROAD) flow/checks/targets.tcl
	! $(TARGETS_ENV) SLICE_REPORT=$(TARGETS_FAULT_DIR)/dce_slice_report.json $(OPENROAD) flow/checks/targets.tcl \
	  > $(TARGETS_FAULT_DIR)/ir.txt 2>&1
	grep -Eq '^FAIL ir_share/dce_slice +VDD' $(TARGETS_FAULT_DIR)/ir.txt
	grep -Eq '^FAIL ir_flat/VDD +[0-9.]+ mV' $(TARGETS_FAULT_DIR)/ir.txt

.PHONY: flat-timing flat-timing-eco flat-timing-fault targets targets-fault targets-fault-slvt targets-fault-ir

# HASH RESERVE
# Setup slack of the paths from the set hash's input registers to the tag
# macros' read addresses, on the final slice, against the reserve for the
# late change. The fault run cuts the period to 450 ps and must fail.
HASH_ENV := LEVEL=dce_slice BUILD_DIR=$(BUILD)/dce_slice CONFIG=flow/dce_slice/config.tcl FLOW_DIR=flow \
	SDC=constraints/dce_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp

hash-slack: $(SLICE_FINAL_ODB)
	@mkdir -p $(BUILD)/dce_slice/reports
	$(HASH_ENV) ODB=$< openroad -exit -no_init -threads 4 flow/checks/hash_slack.tcl \
	  > $(BUILD)/dce_slice/reports/hash_slack.txt 2>&1; status=$$?; \
	  grep '^PASS hash_slack\|^FAIL hash_slack' $(BUILD)/dce_slice/reports/hash_slack.txt || echo "FAIL hash_slack: no verdict"; \
	  exit $$status

hash-slack-fault: $(SLICE_FINAL_ODB)
	@mkdir -p $(BUILD)/dce_slice/checks
	sed 's/func 937 shift 10000/func 450 shift 10000/' constraints/dce_slice.sdc > $(BUILD)/dce_slice/checks/hash_fault.sdc
	! $(HASH_ENV) ODB=$< HASH_SDC=$(BUILD)/dce_slice/checks/hash_fault.sdc openroad -exit -no_init -threads 4 \
	  flow/checks/hash_slack.tcl > $(BUILD)/dce_slice/checks/hash_fault.txt 2>&1
	grep -q '^FAIL hash_slack: worst' $(BUILD)/dce_slice/checks/hash_fault.txt
	@echo "hash_slack fails with the period cut to 450 ps, as it must"

.PHONY: hash-slack hash-slack-fault
