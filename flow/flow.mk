# IMPLEMENTATION FLOW
# Rules for both levels. Each stage is one script, run from the project's root,
# that reads its level's name and paths from the environment:
#
#   LEVEL         dce_slice or dce_top
#   BUILD_DIR     build/LEVEL, where checkpoints, logs and reports/ go
#   CONFIG        flow/LEVEL/config.tcl, the level's numbers (top module, macro
#                 masters, Vt list, utilisation, aspect ratio, layers, threads,
#                 scan chains); every stage sources it
#   SDC           constraints/LEVEL.sdc
#   RTL_FILES     the level's SystemVerilog, for synthesis
#   PLATFORM_DIR  the kit's ORFS platform, read where it lies
#   CORNER        SS (default), TT or FF: the Liberty views a session reads
#
# Shared stage scripts are in flow/scripts. A level supplies these files in
# flow/LEVEL, which the shared scripts source:
#
#   config.tcl    numbers, as above
#   macros.tcl    macro placement, floorplan stage
#   pins.tcl      pin placement, floorplan stage
#   pdn.tcl       supply connections and grid definition, pdn stage
#   spares.tcl    optional, spare cells after global placement
#   channels.tcl  optional, repeaters along the channels to a far block, before global placement
#
# Stages and checkpoints, in build/LEVEL:
#
#   1_synth.v     Yosys, with 1_synth.json and reports/synth_stat.txt
#   2_floorplan   scan flop swap, core size, macros, pins, taps
#   3_pdn         power grid, supply checks
#   4_place       global placement, scan stitch, spares, detailed placement,
#                 repair_design, timing at SS, and the checks that fail the
#                 stage: check_setup, unmatched SDC objects, illegal macros and
#                 unconnected supply pins
#   LEVEL.lef, LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
#                 abstract and timing views from the last checkpoint, one
#                 session a corner, from the SDC without its driving cells
#
# Targets: slice-synth, slice-floorplan, slice-pdn, slice-place (CI) and
# slice-views, from $(call level_rules,LEVEL,PREFIX). A stage runs again only
# when the checksum of its inputs (scripts, configuration, constraints and the
# previous checkpoint) changes. RTL_LEVEL lists a level's sources, BLOCKS_LEVEL
# the hardened levels whose views it reads as macros.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_SCRIPTS := flow/scripts
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads 4

RTL_dce_slice ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
BLOCKS_dce_slice :=

# $(call stamp,FILE,INPUTS) rewrites FILE only when the inputs' checksums differ.
define stamp
@mkdir -p $(dir $(1))
@md5sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call backend_rules,LEVEL,PREFIX,ENV,PLATFORM_FILES,FINAL_ENV,FINAL_VIEWS,LAST_ECO):
# clock tree, global route, detailed route, a timing ECO on the extracted
# routed database (which leaves it as it is when nothing misses), final
# database and GDS, for both levels. Hold is repaired at SS and FF together.
# The ECO rounds and later stages run in FINAL_ENV and count FINAL_VIEWS among
# their inputs, so that a level routed on a block's early views is repaired
# on its final ones. LAST_ECO names the ECO round that the threshold-voltage
# stage reads.
REPAIR_CORNERS := SS FF
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach master,fakeram_256x128 fakeram7_256x34 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(master).lef)

# GDS_RECIPE streams GDS_DIR/7_final.def as the cell GDS_DESIGN, with the kit's
# cells and the GDS of each hardened block in GDS_BLOCKS (whose abstracts are
# GDS_BLOCK_LEFS). The layer table's LEF paths count from the DEF's folder, or
# the GDS loses its vias. The tag macros have no layout in the kit, so their
# cells stay empty. KLayout joins a wire's points into one path, so
# gds_wire_ends.py gives back the wire ends that the database has beyond a
# short end segment.
define GDS_RECIPE
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(GDS_DIR)/klayout.lyt --reference-dir $(GDS_DIR) --lef-files $(KLAYOUT_LEFS) $(GDS_BLOCK_LEFS) \
	> $(GDS_DIR)/7_gds.log 2>&1
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(GDS_DESIGN) -rd in_def=$(GDS_DIR)/7_final.def \
	-rd in_files="$(GDS_FILES) $(GDS_BLOCKS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(GDS_DIR)/klayout.lyt \
	-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(GDS_DIR)/7_gds.log 2>&1 || (tail -n 20 $(GDS_DIR)/7_gds.log; exit 1)
klayout -zz -r $(FLOW_SCRIPTS)/gds_wire_ends.py -rd gds=$@ >> $(GDS_DIR)/7_gds.log 2>&1 \
	|| (tail -n 20 $(GDS_DIR)/7_gds.log; exit 1)
endef

# The third round repairs to margins, because run 18's second round reached
# +0.3 ps before its route and -1.5 ps after it, and its slews grew by up to
# 16 ps in the same route.
ECO_MARGINS := ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10

define backend_rules
$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/4_place.odb FORCE
	$$(call stamp,$$@,$$< $(4) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/cts_mirror.tcl $(FLOW_SCRIPTS)/constraints.tcl \
		constraints/$(1).sdc)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/stamps/cts
	$(3) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl > $(BUILD)/$(1)/5_cts.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/5_cts.log; exit 1)
	$(3) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) $(FLOW_SCRIPTS)/cts_mirror.tcl >> $(BUILD)/$(1)/5_cts.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/5_cts.log; exit 1)

$(BUILD)/$(1)/stamps/grt: $(BUILD)/$(1)/5_cts.odb FORCE
	$$(call stamp,$$@,$$< $(4) $(FLOW_SCRIPTS)/grt.tcl $$(wildcard flow/$(1)/grt.tcl) $(FLOW_SCRIPTS)/constraints.tcl \
		constraints/$(1).sdc)
$(BUILD)/$(1)/6_grt.odb: $(BUILD)/$(1)/stamps/grt
	$(3) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) $(FLOW_SCRIPTS)/grt.tcl > $(BUILD)/$(1)/6_grt.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/6_grt.log; exit 1)

$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/6_grt.odb FORCE
	$$(call stamp,$$@,$$< $(4) $(FLOW_SCRIPTS)/route.tcl)
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/stamps/route
	$(3) $(OPENROAD) $(FLOW_SCRIPTS)/route.tcl > $(BUILD)/$(1)/6_route.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/6_route.log; exit 1)

$(BUILD)/$(1)/stamps/eco: $(BUILD)/$(1)/6_route.odb $(6) FORCE
	$$(call stamp,$$@,$$< $(4) $(6) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/constraints.tcl constraints/$(1).sdc)
$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/stamps/eco
	$(5) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl > $(BUILD)/$(1)/6_eco.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/6_eco.log; exit 1)

# Later rounds of the same ECO, each on the one before: run 17's slice kept
# -9.5 ps after one round, since the new route moves the wires that the
# repair was judged on.
$(BUILD)/$(1)/stamps/eco2: $(BUILD)/$(1)/6_eco.odb $(6) FORCE
	$$(call stamp,$$@,$$< $(4) $(6) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/constraints.tcl constraints/$(1).sdc)
$(BUILD)/$(1)/6_eco2.odb: $(BUILD)/$(1)/stamps/eco2
	$(5) CORNERS="$(REPAIR_CORNERS)" ECO_INPUT=6_eco ECO_OUTPUT=6_eco2 $(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl \
		> $(BUILD)/$(1)/6_eco2.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/6_eco2.log; exit 1)

$(BUILD)/$(1)/stamps/eco3: $(BUILD)/$(1)/6_eco2.odb $(6) FORCE
	$$(call stamp,$$@,$$< $(4) $(6) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/constraints.tcl constraints/$(1).sdc)
$(BUILD)/$(1)/6_eco3.odb: $(BUILD)/$(1)/stamps/eco3
	$(5) CORNERS="$(REPAIR_CORNERS)" ECO_INPUT=6_eco2 ECO_OUTPUT=6_eco3 $(ECO_MARGINS) $(OPENROAD) \
		$(FLOW_SCRIPTS)/eco.tcl > $(BUILD)/$(1)/6_eco3.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/6_eco3.log; exit 1)

# The last round's own route still moves wires: the slice of run 22 kept
# -6.9 ps of setup and -1.8 ps of hold after it. Cells on the paths left
# then change threshold voltage only, which moves no cell and no wire.
$(BUILD)/$(1)/stamps/vt: $(BUILD)/$(1)/$(7).odb $(6) FORCE
	$$(call stamp,$$@,$$< $(4) $(6) $(FLOW_SCRIPTS)/vt_swap.tcl $(FLOW_SCRIPTS)/constraints.tcl constraints/$(1).sdc)
$(BUILD)/$(1)/6_vt.odb: $(BUILD)/$(1)/stamps/vt
	$(5) CORNERS="$(REPAIR_CORNERS)" VT_INPUT=$(7) VT_OUTPUT=6_vt $(OPENROAD) $(FLOW_SCRIPTS)/vt_swap.tcl \
		> $(BUILD)/$(1)/6_vt.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/6_vt.log; exit 1)

$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/6_vt.odb $(6) FORCE
	$$(call stamp,$$@,$$< $(4) $(6) $(FLOW_SCRIPTS)/final.tcl)
$(BUILD)/$(1)/7_final.odb: $(BUILD)/$(1)/stamps/final
	$(5) FINAL_INPUT=6_vt $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl > $(BUILD)/$(1)/7_final.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/7_final.log; exit 1)

# The final stage also writes the netlist and DEF beside its database.
$(BUILD)/$(1)/7_final.v $(BUILD)/$(1)/7_final.def: $(BUILD)/$(1)/7_final.odb ;

$(BUILD)/$(1)/7_final.gds: GDS_DIR = $(BUILD)/$(1)
$(BUILD)/$(1)/7_final.gds: GDS_DESIGN = $(1)
$(BUILD)/$(1)/7_final.gds: GDS_BLOCK_LEFS = $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/$$(block).lef)
$(BUILD)/$(1)/7_final.gds: GDS_BLOCKS = $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/7_final.gds)
$(BUILD)/$(1)/7_final.gds: $(BUILD)/$(1)/7_final.odb $(FLOW_SCRIPTS)/gds_wire_ends.py \
		$$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/7_final.gds)
	$$(GDS_RECIPE)

$(2)-cts: $(BUILD)/$(1)/5_cts.odb
$(2)-grt: $(BUILD)/$(1)/6_grt.odb
$(2)-route: $(BUILD)/$(1)/6_route.odb
$(2)-timing-eco: $(BUILD)/$(1)/6_vt.odb
$(2)-final: $(BUILD)/$(1)/7_final.odb $(BUILD)/$(1)/7_final.gds
.PHONY: $(2)-cts $(2)-grt $(2)-route $(2)-timing-eco $(2)-final
endef

# The slice's hand-off views come from its final database. VIEW_STAGE=4_place
# gives views with wire estimates, so that the top can be built before the
# slice is routed (CI does this). The early views, in build/LEVEL/early, come
# from EARLY_VIEW_STAGE, and the top is placed, given its clock tree and
# routed on them while the slice is routed. The top's clock tree needs views
# from 5_cts or later: on the placed slice the clock port carries the whole
# unbuffered clock net (919 fF at SS in run 17), and the top's tree then
# reached the slices' clock pins 650 to 805 ps late.
VIEW_STAGE ?= 7_final
EARLY_VIEW_STAGE ?= 5_cts

# $(call level_rules,LEVEL,PREFIX,LAST_ECO)
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV := LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CONFIG=flow/$(1)/config.tcl SDC=constraints/$(1).sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp
$(1)_VIEWS := $$(foreach block,$$(BLOCKS_$(1)),$(BUILD)/$$(block)/$$(block).lef $(BUILD)/$$(block)/$$(block)_SS.lib)
$(1)_PLATFORM := flow/$(1)/config.tcl $(FLOW_SCRIPTS)/platform.tcl

$(BUILD)/$(1)/stamps/synth: $$(RTL_$(1)) $$($(1)_VIEWS) FORCE
	$$(call stamp,$$@,$$(RTL_$(1)) $$($(1)_VIEWS) flow/$(1)/config.tcl $(FLOW_SCRIPTS)/synth.tcl)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	$$($(1)_ENV) RTL_FILES="$$(RTL_$(1))" $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl > $(BUILD)/$(1)/1_synth.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/1_synth.log; exit 1)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v FORCE
	$$(call stamp,$$@,$$< $$($(1)_PLATFORM) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_swap.tcl \
		flow/$(1)/macros.tcl flow/$(1)/pins.tcl $$($(1)_VIEWS))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$($(1)_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl > $(BUILD)/$(1)/2_floorplan.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/2_floorplan.log; exit 1)

$(BUILD)/$(1)/stamps/pdn: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_PLATFORM) $(FLOW_SCRIPTS)/pdn.tcl flow/$(1)/pdn.tcl)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$($(1)_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl > $(BUILD)/$(1)/3_pdn.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/3_pdn.log; exit 1)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_PLATFORM) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
		$(FLOW_SCRIPTS)/place_checks.tcl constraints/$(1).sdc $$(wildcard flow/$(1)/spares.tcl flow/$(1)/channels.tcl))
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place
	$$($(1)_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/place.tcl > $(BUILD)/$(1)/4_place.log 2>&1 \
		|| (tail -n 20 $(BUILD)/$(1)/4_place.log; exit 1)

$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_PLATFORM) $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/liberty_tables.py \
		constraints/$(1).sdc)
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/stamps/views
	$$($(1)_ENV) CORNER=$$* VIEW_ODB=$(BUILD)/$(1)/$(VIEW_STAGE).odb $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl \
		> $(BUILD)/$(1)/views_$$*.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/views_$$*.log; exit 1)
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_SS.lib

$(BUILD)/$(1)/stamps/early-views: $(BUILD)/$(1)/$(EARLY_VIEW_STAGE).odb FORCE
	$$(call stamp,$$@,$$< $$($(1)_PLATFORM) $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/liberty_tables.py \
		constraints/$(1).sdc)
$(BUILD)/$(1)/early/$(1)_%.lib: $(BUILD)/$(1)/stamps/early-views
	@mkdir -p $(BUILD)/$(1)/early
	$$($(1)_ENV) CORNER=$$* VIEW_ODB=$(BUILD)/$(1)/$(EARLY_VIEW_STAGE).odb VIEW_DIR=$(BUILD)/$(1)/early $(OPENROAD) \
		$(FLOW_SCRIPTS)/views.tcl > $(BUILD)/$(1)/early/views_$$*.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/early/views_$$*.log; exit 1)
$(BUILD)/$(1)/early/$(1).lef: $(BUILD)/$(1)/early/$(1)_SS.lib

$(call backend_rules,$(1),$(2),$$($(1)_ENV),$$($(1)_PLATFORM),$$($(1)_ENV),,$(3))

$(2)-synth: $(BUILD)/$(1)/1_synth.v
$(2)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(2)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(2)-place: $(BUILD)/$(1)/4_place.odb
$(2)-views: $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_TT.lib $(BUILD)/$(1)/$(1)_FF.lib
$(2)-early-views: $(BUILD)/$(1)/early/$(1).lef $(BUILD)/$(1)/early/$(1)_SS.lib $(BUILD)/$(1)/early/$(1)_FF.lib
.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-place $(2)-views $(2)-early-views
endef

# The slice keeps three ECO rounds. Its second round's timing is better than
# its third's (run 26: -0.6 ps and +8.9 ps of hold, against -14.2 ps and
# -6.7 ps in runs 24 and 25), but its detailed route ended with three
# violations (a short to VSS on M4 and two M3 spacings) and 17 pins over the
# 320 ps slew limit that no faster flavour mends, so sign-off failed on it;
# the third round's repair and route leave it clean.
$(eval $(call level_rules,dce_slice,slice,6_eco3))

# The top's outline follows from the slice abstract, so it has its own
# floorplan rule and reads the slice's views built above.
-include flow/dce_top/top.mk

.PHONY: FORCE
FORCE:

# FLOORPLAN AND SCAN TARGETS OF THE PLACED SLICE
SLICE_CHECK_ENV := LEVEL=dce_slice BUILD_DIR=$(BUILD)/dce_slice CONFIG=flow/dce_slice/config.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp

slice-check-floorplan: $(BUILD)/dce_slice/4_place.odb
	$(SLICE_CHECK_ENV) ODB=$< $(OPENROAD) flow/checks/check_floorplan.tcl > $(BUILD)/dce_slice/reports/check_floorplan.txt; \
	  status=$$?; cat $(BUILD)/dce_slice/reports/check_floorplan.txt; exit $$status

# The check must fail on a copy with one macro turned and one pin moved to the east edge.
slice-check-floorplan-fault: $(BUILD)/dce_slice/4_place.odb
	@mkdir -p $(BUILD)/dce_slice/checks
	$(SLICE_CHECK_ENV) ODB=$< BROKEN=$(BUILD)/dce_slice/checks/broken.odb $(OPENROAD) flow/checks/break_floorplan.tcl
	! $(SLICE_CHECK_ENV) ODB=$(BUILD)/dce_slice/checks/broken.odb $(OPENROAD) flow/checks/check_floorplan.tcl \
	  > $(BUILD)/dce_slice/checks/broken.txt
	grep -q '^FAIL orientation' $(BUILD)/dce_slice/checks/broken.txt
	grep -q '^FAIL pin_sides' $(BUILD)/dce_slice/checks/broken.txt
	grep -q '^FAIL edge_band' $(BUILD)/dce_slice/checks/broken.txt
	@echo "check_floorplan fails on the broken copy, as it must"

# LAYOUT PICTURES
# A small PNG of a placed level for the run records: macros in blue, cell density in grey.
runs/%_place.png: $(BUILD)/%/4_place.odb flow/scripts/layout_boxes.tcl flow/scripts/layout_picture.py
	ODB=$< BOXES=$(BUILD)/$*/boxes.txt $(OPENROAD) flow/scripts/layout_boxes.tcl > $(BUILD)/$*/boxes.log 2>&1
	python3 flow/scripts/layout_picture.py $(BUILD)/$*/boxes.txt $@ 560

# A routed level from its GDS: M2 to M6, and the top's grid on M7 to M9.
runs/%_route.png: $(BUILD)/%/7_final.gds flow/scripts/gds_picture.py
	klayout -zz -r flow/scripts/gds_picture.py -rd gds=$< -rd png=$@ -rd layers="20 30 40 50 60" -rd width=560
runs/dce_top_grid.png: $(BUILD)/dce_top/7_final.gds flow/scripts/gds_picture.py
	klayout -zz -r flow/scripts/gds_picture.py -rd gds=$< -rd png=$@ -rd layers="70 80 90" -rd width=560

pictures: runs/dce_slice_place.png runs/dce_top_place.png runs/dce_slice_route.png runs/dce_top_route.png \
	runs/dce_top_grid.png

.PHONY: slice-check-floorplan slice-check-floorplan-fault pictures
