# HAND-OFF VIEWS
# The views that chip integration takes, for the frozen design and for the
# ECO, gathered in build/handoff/DESIGN/LEVEL: GDS, LEF abstract, Liberty and
# SPEF at SS, TT and FF, the netlist and the SDC of each mode. A view that is
# missing or empty fails the target.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The top's own timing views, one session a corner, like the slice's.
$(BUILD)/dce_top/dce_top_%.lib: $(BUILD)/dce_top/7_final.odb $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/liberty_tables.py
	$(TOP_FINAL_ENV) CORNER=$* VIEW_ODB=$< $(TOP_OPENROAD) $(FLOW_SCRIPTS)/views.tcl > $(BUILD)/dce_top/views_$*.log 2>&1 \
		|| (tail -n 20 $(BUILD)/dce_top/views_$*.log; exit 1)
$(BUILD)/dce_top/dce_top.lef: $(BUILD)/dce_top/dce_top_SS.lib

top-views: $(BUILD)/dce_top/dce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/dce_top/dce_top_$(corner).lib)

# $(call handoff_sdc,LEVEL,DIR,ENV): the level's SDC as each mode reads it
define handoff_sdc
$(2)/$(1)_%.sdc: $(2)/7_final.odb constraints/$(1).sdc $(FLOW_SCRIPTS)/mode_sdc.tcl
	$(3) BUILD_DIR=$(2) VIEW_ODB=$$< SDC_MODE=$$* SDC_OUT=$$@ $(OPENROAD) $(FLOW_SCRIPTS)/mode_sdc.tcl \
		> $(2)/sdc_$$*.log 2>&1 || (tail -n 20 $(2)/sdc_$$*.log; exit 1)
endef
$(eval $(call handoff_sdc,dce_slice,$(BUILD)/dce_slice,$(dce_slice_ENV)))
$(eval $(call handoff_sdc,dce_top,$(BUILD)/dce_top,$(TOP_FINAL_ENV)))
$(eval $(call handoff_sdc,dce_slice,$(BUILD)/dce_slice_eco,$(dce_slice_ENV)))
$(eval $(call handoff_sdc,dce_top,$(ECO_TOP_DIR),$(TOP_FINAL_ENV)))

HANDOFF_SETS := frozen/dce_slice:$(BUILD)/dce_slice frozen/dce_top:$(BUILD)/dce_top \
	eco/dce_slice:$(BUILD)/dce_slice_eco eco/dce_top:$(ECO_TOP_DIR)

handoff: slice-views top-views slice-eco-views top-eco-views \
		$(foreach mode,$(HANDOFF_MODES),$(BUILD)/dce_slice/dce_slice_$(mode).sdc $(BUILD)/dce_top/dce_top_$(mode).sdc \
		$(BUILD)/dce_slice_eco/dce_slice_$(mode).sdc $(ECO_TOP_DIR)/dce_top_$(mode).sdc)
	@missing=0; \
	for set in $(HANDOFF_SETS); do \
		target=$(HANDOFF_DIR)/$${set%%:*}; \
		source=$${set#*:}; \
		level=$$(basename $$target); \
		rm -rf $$target; \
		mkdir -p $$target; \
		for file in $$source/7_final.gds $$source/$$level.lef $$source/7_final.v \
				$$(for corner in $(HANDOFF_CORNERS); do echo $$source/$${level}_$$corner.lib $$source/$${level}_$$corner.spef; done) \
				$$(for mode in $(HANDOFF_MODES); do echo $$source/$${level}_$$mode.sdc; done); do \
			if [ -s $$file ]; then \
				name=$$(basename $$file | sed "s/^7_final/$$level/"); \
				cp $$file $$target/$$name; \
			else \
				echo "handoff: $$file is missing or empty"; \
				missing=1; \
			fi; \
		done; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	find $(HANDOFF_DIR) -type f | sort | sed 's|^|handoff: |'

.PHONY: handoff top-views
