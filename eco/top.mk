# TOP WITH THE ECO SLICE
# The ECO keeps the slice's outline, pins and edge band, so its abstract is
# the frozen one, and the top's database, netlist and routes stand as they
# are. The top is timed again on the ECO slice's views, and its GDS takes in
# the ECO slice's GDS. An abstract that differs stops the rule, since the top
# would then need an ECO script of its own. The top's folder stands beside a
# link named dce_slice to the ECO slice, where the stage scripts look for a
# block's views.
ECO_LEVELS_DIR := $(BUILD)/eco/levels
ECO_TOP_DIR := $(ECO_LEVELS_DIR)/dce_top
ECO_TOP_SLICE := $(BUILD)/dce_slice_eco
ECO_TOP_ENV := LEVEL=dce_top BUILD_DIR=$(ECO_TOP_DIR) CONFIG=$(TOP_CONFIG) FLOW_DIR=flow \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/dce_top.sdc TMPDIR=/tmp

$(ECO_TOP_DIR)/7_final.odb: $(BUILD)/dce_top/7_final.odb $(BUILD)/dce_top/1_synth.v \
		$(BUILD)/dce_slice/dce_slice.lef $(ECO_TOP_SLICE)/dce_slice.lef
	cmp $(BUILD)/dce_slice/dce_slice.lef $(ECO_TOP_SLICE)/dce_slice.lef || \
		{ echo "top-eco: the ECO slice's abstract differs from the frozen one"; exit 1; }
	mkdir -p $(ECO_TOP_DIR)/reports
	ln -sfn $(abspath $(ECO_TOP_SLICE)) $(ECO_LEVELS_DIR)/dce_slice
	ln -sfn $(abspath $(ECO_TOP_DIR)) $(BUILD)/dce_top_eco
	cp $(BUILD)/dce_top/1_synth.v $(BUILD)/dce_top/7_final.def $(BUILD)/dce_top/7_final.v $(ECO_TOP_DIR)/
	cp $(BUILD)/dce_top/7_final.odb $@

$(ECO_TOP_DIR)/7_final.gds: GDS_DIR = $(ECO_TOP_DIR)
$(ECO_TOP_DIR)/7_final.gds: GDS_DESIGN = dce_top
$(ECO_TOP_DIR)/7_final.gds: GDS_BLOCK_LEFS = $(ECO_TOP_SLICE)/dce_slice.lef
$(ECO_TOP_DIR)/7_final.gds: GDS_BLOCKS = $(ECO_TOP_SLICE)/7_final.gds
$(ECO_TOP_DIR)/7_final.gds: $(ECO_TOP_DIR)/7_final.odb $(ECO_TOP_SLICE)/7_final.gds $(FLOW_SCRIPTS)/gds_wire_ends.py
	$(GDS_RECIPE)

# One session a corner, as for the frozen top.
$(ECO_TOP_DIR)/dce_top_%.lib: $(ECO_TOP_DIR)/7_final.odb $(ECO_TOP_SLICE)/dce_slice_%.lib $(FLOW_SCRIPTS)/views.tcl \
		$(FLOW_SCRIPTS)/liberty_tables.py
	$(ECO_TOP_ENV) CORNER=$* VIEW_ODB=$< $(TOP_OPENROAD) $(FLOW_SCRIPTS)/views.tcl > $(ECO_TOP_DIR)/views_$*.log 2>&1 \
		|| (tail -n 20 $(ECO_TOP_DIR)/views_$*.log; exit 1)
$(ECO_TOP_DIR)/dce_top.lef: $(ECO_TOP_DIR)/dce_top_SS.lib

top-eco: $(ECO_TOP_DIR)/7_final.odb $(ECO_TOP_DIR)/7_final.gds
top-eco-views: $(ECO_TOP_DIR)/dce_top.lef $(foreach corner,SS TT FF,$(ECO_TOP_DIR)/dce_top_$(corner).lib)

.PHONY: top-eco top-eco-views
