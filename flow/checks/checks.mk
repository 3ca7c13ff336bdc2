# FLAT TIMING
# The top and its four slices as one netlist, from the final netlists and
# parasitics that each level's whole sign-off run leaves, and beside it the
# top's own timing of the same run, with the slices by the Liberty views that
# the top's sign-off reads. The two are compared at every slice pin. One sta
# session for each view, mode and corner, two at a time, with reports in
# build/flat.
FLAT_DIR := $(BUILD)/flat
FLAT_SLICE_RUN ?= $(BUILD)/signoff/dce_slice
FLAT_TOP_RUN ?= $(BUILD)/signoff/dce_top
FLAT_SLICE_VIEWS ?= $(BUILD)/dce_slice
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_TIMEOUT ?= 3600
FLAT_LIMIT_PS ?= 5
STA ?= sta -no_init -no_splash -exit

# $(call flat_session,VIEW,SLICE_RUN,TOP_RUN,SLICE_LIB,OUT,MODE,CORNER,LOG)
flat_session = FLAT_VIEW=$(1) SLICE_RUN=$(2) TOP_RUN=$(3) SLICE_LIB=$(4) FLAT_OUT=$(5) FLAT_MODE=$(6) FLAT_CORNER=$(7) \
	PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp timeout $(FLAT_TIMEOUT) $(STA) flow/checks/flat_timing.tcl > $(8) 2>&1

# $(call flat_run,SLICE_RUN,TOP_RUN,OUT,MODE,CORNER)
flat_run = $(call flat_session,flat,$(1),$(2),,$(3),$(4),$(5),$(3)/$(4)_$(5).log)

# flat-session.VIEW.MODE.CORNER runs one session. A session that stops early,
# or runs out of time, gets a FAIL line of its own at the end of its report.
flat_sessions = $(foreach view,flat own,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(view).$(mode).$(corner))))

flat-session.%:
	@set -- $(subst ., ,$*); \
	name=$$([ $$1 = own ] && echo own_)$$2_$$3; \
	mkdir -p $(FLAT_DIR); rm -f $(FLAT_DIR)/$$name.rpt $(FLAT_DIR)/$$name.pins; \
	$(call flat_session,$$1,$(FLAT_SLICE_RUN),$(FLAT_TOP_RUN),$(FLAT_SLICE_VIEWS)/dce_slice_$$3.lib,$(FLAT_DIR),$$2,$$3,$(FLAT_DIR)/$$name.log); \
	status=$$?; \
	if [ $$status -ne 0 ] && ! tail -n 1 $(FLAT_DIR)/$$name.rpt 2>/dev/null | grep -q ': FAIL'; then \
	  echo "flat_timing $$1 $$2 $$3: FAIL (session ended with status $$status$$([ $$status -eq 124 ] && echo ', time-out'))" \
	    >> $(FLAT_DIR)/$$name.rpt; \
	fi; \
	exit $$status

# $(call boundary_compare,OUT,MODE,CORNER) compares the two views' pins.
boundary_compare = python3 flow/checks/boundary_compare.py --flat $(1)/$(2)_$(3).pins --own $(1)/own_$(2)_$(3).pins \
	--mode $(2) --corner $(3) --limit $(FLAT_LIMIT_PS) --report $(1)/boundary_$(2)_$(3).rpt --table $(1)/boundary_$(2)_$(3).rst

# Every session runs, and then every comparison, whatever the sessions'
# verdicts. Setup is judged at SS and hold at FF.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix flat-session.,$(flat_sessions)) > $(FLAT_DIR)/sessions.log 2>&1 \
	  || status=1; \
	for session in $(flat_sessions); do \
	  set -- $$(echo $$session | tr . ' '); \
	  name=$$([ $$1 = own ] && echo own_)$$2_$$3; \
	  verdict=$$(tail -n 1 $(FLAT_DIR)/$$name.rpt 2>/dev/null); \
	  echo "$${verdict:-flat_timing $$1 $$2 $$3: FAIL (no report)}"; \
	  case "$$verdict" in *": PASS") ;; *) status=1 ;; esac; \
	done; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call boundary_compare,$(FLAT_DIR),$${mode},$${corner}) > /dev/null || status=1; \
	    tail -n 1 $(FLAT_DIR)/boundary_$${mode}_$${corner}.rpt 2>/dev/null \
	      || echo "boundary_timing $${mode} $${corner}: FAIL (no report)"; \
	  done; \
	done; \
	exit $$status

# The same on the ECO's two sign-off runs, the top with the ECO slice in all
# four places.
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_eco FLAT_SLICE_RUN=$(BUILD)/signoff/dce_slice_eco \
		FLAT_TOP_RUN=$(BUILD)/signoff/dce_top_eco FLAT_SLICE_VIEWS=$(BUILD)/dce_slice_eco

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

# The comparison must fail when the own view reads a slice view written as
# release 1.1 wrote it, with scalar setup and hold taken at no input slew and
# no derate inside its arcs, and list slice 3's psum_ready among the failures.
# The view is written by that release's own script from the slice's final
# database. The comparison must also fail on a flat session cut short.
BOUNDARY_FAULT_DIR = $(FLAT_DIR)/boundary_fault
BOUNDARY_FAULT_ODB ?= $(BUILD)/dce_slice/7_final.odb
BOUNDARY_FAULT_RELEASE ?= 8e6bf52
BOUNDARY_FAULT_VIEWS = $(BOUNDARY_FAULT_DIR)/release_views

boundary-timing-fault:
	rm -rf $(BOUNDARY_FAULT_DIR)
	mkdir -p $(BOUNDARY_FAULT_VIEWS) $(BOUNDARY_FAULT_DIR)/cut
	git show $(BOUNDARY_FAULT_RELEASE):flow/scripts/views.tcl > $(BOUNDARY_FAULT_VIEWS)/views.tcl
	git show $(BOUNDARY_FAULT_RELEASE):flow/scripts/platform.tcl > $(BOUNDARY_FAULT_VIEWS)/platform.tcl
	ln -s $(abspath $(BOUNDARY_FAULT_ODB)) $(BOUNDARY_FAULT_VIEWS)/7_final.odb
	LEVEL=dce_slice BUILD_DIR=$(BOUNDARY_FAULT_VIEWS) CONFIG=flow/dce_slice/config.tcl SDC=constraints/dce_slice.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp CORNER=SS VIEW_ODB=$(BOUNDARY_FAULT_VIEWS)/7_final.odb \
	  openroad -exit -no_init -threads 4 $(BOUNDARY_FAULT_VIEWS)/views.tcl > $(BOUNDARY_FAULT_VIEWS)/views_SS.log 2>&1 \
	  || (tail -n 20 $(BOUNDARY_FAULT_VIEWS)/views_SS.log; exit 1)
	grep -q 'constraint(scalar)' $(BOUNDARY_FAULT_VIEWS)/dce_slice_SS.lib
	-$(MAKE) --no-print-directory -k -j2 FLAT_DIR=$(BOUNDARY_FAULT_DIR) FLAT_SLICE_VIEWS=$(BOUNDARY_FAULT_VIEWS) \
	  flat-session.flat.func.SS flat-session.own.func.SS > $(BOUNDARY_FAULT_DIR)/sessions.log 2>&1
	grep -q ': PASS$$' $(BOUNDARY_FAULT_DIR)/own_func_SS.rpt
	! $(call boundary_compare,$(BOUNDARY_FAULT_DIR),func,SS)
	grep -Eq '^FAIL u_slice3/psum_ready input setup: own -?[0-9.]+ ps, flat -?[0-9.]+ ps' \
	  $(BOUNDARY_FAULT_DIR)/boundary_func_SS.rpt
	head -n -1 $(BOUNDARY_FAULT_DIR)/func_SS.pins > $(BOUNDARY_FAULT_DIR)/cut/func_SS.pins
	cp $(BOUNDARY_FAULT_DIR)/own_func_SS.pins $(BOUNDARY_FAULT_DIR)/cut/own_func_SS.pins
	! $(call boundary_compare,$(BOUNDARY_FAULT_DIR)/cut,func,SS)
	grep -q '^FAIL .*func_SS.pins has no end line' $(BOUNDARY_FAULT_DIR)/cut/boundary_func_SS.rpt
	@echo "boundary timing fails on the release 1.1 view of the slice, u_slice3/psum_ready among the failures, and on a session cut short, as it must"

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

.PHONY: flat-timing flat-timing-eco flat-timing-fault boundary-timing-fault targets targets-fault targets-fault-slvt targets-fault-ir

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
