# TOP LEVEL
# The top has its own floorplan script, because its outline follows from the
# slice abstract rather than from a utilisation, and a bump step after the
# grid. Synthesis, grid and placement use the stage scripts in flow/scripts.
TOP_DIR := $(BUILD)/dce_top
TOP_RTL := rtl/common/dce_pkg.sv $(filter-out rtl/common/dce_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)
TOP_CONFIG := flow/dce_top/config.tcl
TOP_OPENROAD := openroad -exit -no_init -threads 4

# SLICE VIEWS
# Synthesis, floorplan, grid, placement, clock tree and route read the
# slice's early views, from its clock tree stage, so that they run while the
# slice is routed. The ECO rounds and later stages read its final views.
# TOP_BLOCK_VIEWS=final puts the final views in every stage (CI builds them
# from the placed slice).
TOP_BLOCK_VIEWS ?= early
TOP_SLICE_FINAL_VIEWS := $(foreach file,dce_slice.lef dce_slice_SS.lib dce_slice_FF.lib,$(BUILD)/dce_slice/$(file))
TOP_SLICE_VIEWS := $(if $(filter early,$(TOP_BLOCK_VIEWS)),$(subst dce_slice/,dce_slice/early/,$(TOP_SLICE_FINAL_VIEWS)),$(TOP_SLICE_FINAL_VIEWS))
TOP_FINAL_ENV := LEVEL=dce_top BUILD_DIR=$(TOP_DIR) CONFIG=$(TOP_CONFIG) FLOW_DIR=flow \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC=constraints/dce_top.sdc TMPDIR=/tmp
TOP_ENV := $(TOP_FINAL_ENV) BLOCK_VIEWS=$(TOP_BLOCK_VIEWS)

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
    $(TOP_CONFIG) $(TOP_SLICE_VIEWS)
	$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/place.tcl > $(TOP_DIR)/4_place.log 2>&1

# The bump table is committed, because the sign-off configuration includes it.
top-power-sources: $(TOP_DIR)/power_sources.toml
	cp $< flow/dce_top/power_sources.toml

# CLOCK INSERTION
# The top's tree delays each slice's clock feed by the insertion that the
# views it was built on state. Its ECO rounds read the final views but do not
# move the tree, so before them the early and the final insertion are
# compared. Beyond the tree's 10 ps tolerance the slice feeds would need
# rebalancing on the final views, which the flow does not do: it stops.
TOP_INSERTION := $(TOP_DIR)/reports/slice_insertion.txt
TOP_INSERTION_TOLERANCE := 10
$(TOP_INSERTION): $(BUILD)/dce_slice/early/dce_slice_SS.lib $(BUILD)/dce_slice/dce_slice_SS.lib \
    flow/checks/insertion_compare.py
	mkdir -p $(@D)
	python3 flow/checks/insertion_compare.py $(BUILD)/dce_slice/early/dce_slice_insertion.txt \
	  $(BUILD)/dce_slice/dce_slice_insertion.txt $(TOP_INSERTION_TOLERANCE) $@.new
	mv $@.new $@

# The comparison must fail on the figures of a tree built to the platform's
# M3 clock wire (289.7 ps) against a routed slice (247.8 ps), and on a
# missing file.
top-insertion-fault:
	mkdir -p $(TOP_DIR)/checks
	! python3 flow/checks/insertion_compare.py tests/cases/insertion/early_wire_m3.txt \
	  tests/cases/insertion/final.txt $(TOP_INSERTION_TOLERANCE) $(TOP_DIR)/checks/insertion.txt
	grep -q 'difference: +41.9 ps, tolerance 10 ps: FAIL' $(TOP_DIR)/checks/insertion.txt
	! python3 flow/checks/insertion_compare.py tests/cases/insertion/early_wire_m3.txt \
	  $(TOP_DIR)/checks/no_such_file.txt $(TOP_INSERTION_TOLERANCE) $(TOP_DIR)/checks/insertion.txt
	@echo "insertion_compare fails on a 41.9 ps difference and on a missing file, as it must"

BLOCKS_dce_top := dce_slice
# The top keeps three ECO rounds: run 24's top was at -12.5 ps of hold after
# its second. With the early views, the insertion comparison is among the
# inputs of its first round.
$(eval $(call backend_rules,dce_top,top,$(TOP_ENV),$(TOP_CONFIG) flow/scripts/platform.tcl $(TOP_SLICE_VIEWS),$(TOP_FINAL_ENV),\
	$(TOP_SLICE_FINAL_VIEWS) $(if $(filter early,$(TOP_BLOCK_VIEWS)),$(TOP_INSERTION)),6_eco3))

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

.PHONY: top-synth top-power-sources top-place top-check-floorplan top-check-floorplan-fault top-insertion-fault
