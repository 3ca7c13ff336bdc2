# TOP LEVEL
# The top has its own floorplan script, because its outline follows from the
# slice abstract rather than from a utilisation, and a bump step after the
# grid. Synthesis, grid and placement use the stage scripts in flow/scripts.
TOP_DIR := $(BUILD)/dce_top
TOP_SLICE_VIEWS := $(BUILD)/dce_slice/dce_slice.lef $(BUILD)/dce_slice/dce_slice_SS.lib
TOP_RTL := rtl/common/dce_pkg.sv $(filter-out rtl/common/dce_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)
TOP_CONFIG := flow/dce_top/config.tcl
TOP_ENV := LEVEL=dce_top BUILD_DIR=$(TOP_DIR) CONFIG=$(TOP_CONFIG) FLOW_DIR=flow \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC=constraints/dce_top.sdc TMPDIR=/tmp
TOP_OPENROAD := openroad -exit -no_init -threads 4

$(TOP_DIR)/1_synth.v: $(TOP_RTL) $(TOP_CONFIG) flow/scripts/synth.tcl $(TOP_SLICE_VIEWS)
	mkdir -p $(TOP_DIR)/reports
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" yosys -c flow/scripts/synth.tcl > $(TOP_DIR)/1_synth.log 2>&1

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v flow/dce_top/floorplan.tcl flow/scripts/platform.tcl \
    flow/scripts/scan_swap.tcl $(TOP_CONFIG) $(TOP_SLICE_VIEWS)
	$(TOP_ENV) $(TOP_OPENROAD) flow/dce_top/floorplan.tcl > $(TOP_DIR)/2_floorplan.log 2>&1

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/scripts/pdn.tcl flow/dce_top/pdn.tcl $(TOP_CONFIG)
	$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/pdn.tcl > $(TOP_DIR)/3_pdn.log 2>&1

$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/3_pdn.odb flow/dce_top/bumps.tcl $(TOP_CONFIG)
	$(TOP_ENV) $(TOP_OPENROAD) flow/dce_top/bumps.tcl > $(TOP_DIR)/3_bumps.log 2>&1

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/power_sources.toml flow/scripts/place.tcl \
    flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl flow/dce_top/channels.tcl constraints/dce_top.sdc \
    $(TOP_CONFIG)
	$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/place.tcl > $(TOP_DIR)/4_place.log 2>&1

# The bump table is committed, because the sign-off configuration includes it.
top-power-sources: $(TOP_DIR)/power_sources.toml
	cp $< flow/dce_top/power_sources.toml

BLOCKS_dce_top := dce_slice
$(eval $(call backend_rules,dce_top,top,$(TOP_ENV),$(TOP_CONFIG) flow/scripts/platform.tcl))

top-place: $(TOP_DIR)/4_place.odb top-check-floorplan

top-synth: $(TOP_DIR)/1_synth.v

top-check-floorplan: $(TOP_DIR)/4_place.odb
	$(TOP_ENV) ODB=$< $(TOP_OPENROAD) flow/checks/check_floorplan.tcl > $(TOP_DIR)/reports/check_floorplan.txt; \
	  status=$$?; cat $(TOP_DIR)/reports/check_floorplan.txt; exit $$status

# The check must fail on a copy with one macro turned and one pin moved to
# the notch's edge.
top-check-floorplan-fault: $(TOP_DIR)/4_place.odb
	$(TOP_ENV) ODB=$< BROKEN=$(TOP_DIR)/checks/broken.odb $(TOP_OPENROAD) flow/checks/break_floorplan.tcl
	! $(TOP_ENV) ODB=$(TOP_DIR)/checks/broken.odb $(TOP_OPENROAD) flow/checks/check_floorplan.tcl \
	  > $(TOP_DIR)/checks/broken.txt
	grep -q '^FAIL orientation' $(TOP_DIR)/checks/broken.txt
	grep -q '^FAIL pin_sides' $(TOP_DIR)/checks/broken.txt
	@echo "check_floorplan fails on the broken copy, as it must"

.PHONY: top-synth top-power-sources top-place top-check-floorplan top-check-floorplan-fault
