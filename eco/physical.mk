# LATE CHANGE ON THE FROZEN SLICE
# The patched copy is synthesised with the slice's own script and configuration, its changed logic is found
# against the frozen synthesis netlist, and the patch is made on the frozen final database. ECO_BASE_DIR holds
# that database with its synthesis and final netlists.

ECO_BASE_DIR ?= $(BUILD)/dce_slice
ECO_SLICE_DIR ?= $(BUILD)/dce_slice_eco
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(RTL_dce_slice))
ECO_SLICE_ENV = LEVEL=dce_slice BUILD_DIR=$(ECO_SLICE_DIR) CONFIG=flow/dce_slice/config.tcl \
	SDC=constraints/dce_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) TMPDIR=/tmp

# SYNTHESIS
$(ECO_SLICE_DIR)/stamps/synth: eco-src FORCE
	$(call stamp,$@,$(ECO_SLICE_RTL) flow/dce_slice/config.tcl $(FLOW_SCRIPTS)/synth.tcl)
$(ECO_SLICE_DIR)/1_synth.v: $(ECO_SLICE_DIR)/stamps/synth
	$(ECO_SLICE_ENV) RTL_FILES="$(ECO_SLICE_RTL)" $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl \
		> $(ECO_SLICE_DIR)/1_synth.log 2>&1 || (tail -n 20 $(ECO_SLICE_DIR)/1_synth.log; exit 1)

# PATCH
# The frozen final netlist stands for the database, which final.tcl writes with it.
$(ECO_SLICE_DIR)/eco_patch.tcl: $(ECO_SLICE_DIR)/1_synth.v $(ECO_BASE_DIR)/1_synth.v $(ECO_BASE_DIR)/7_final.v \
		$(ECO_BASE_DIR)/7_final.odb eco/cone_patch.py
	@mkdir -p $(ECO_SLICE_DIR)/reports
	python3 eco/cone_patch.py --old $(ECO_BASE_DIR)/1_synth.v --new $(ECO_SLICE_DIR)/1_synth.v \
		--database $(ECO_BASE_DIR)/7_final.v --lib-dir $(PLATFORM_DIR)/lib/NLDM \
		--patch $@ --report $(ECO_SLICE_DIR)/reports/cone_patch.txt > $(ECO_SLICE_DIR)/cone_patch.log 2>&1 \
		|| (tail -n 20 $(ECO_SLICE_DIR)/cone_patch.log; exit 1)

# ECO AND FINAL DATABASE
# The route keeps every unchanged wire (ECO_ROUTE=kept) unless it is told to take them all
# off. On run 19's frozen slice, whose third timing-ECO round had routed every net again, the
# kept-wire route stalled at 1,164 spacing violations between clock wires and the rails, so
# the late change routes every signal net again on the kept guides.
ECO_ROUTE ?= all
$(ECO_SLICE_DIR)/6_eco.odb: $(ECO_BASE_DIR)/7_final.odb $(ECO_SLICE_DIR)/eco_patch.tcl eco/slice_eco.tcl \
		constraints/dce_slice.sdc | eco-src
	$(ECO_SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" ECO_BASE=$(ECO_BASE_DIR) ECO_PATCH=$(ECO_SLICE_DIR)/eco_patch.tcl ECO_ROUTE=$(ECO_ROUTE) \
		ECO_LOG=$(ECO_SLICE_DIR)/6_eco.log $(OPENROAD) eco/slice_eco.tcl > $(ECO_SLICE_DIR)/6_eco.log 2>&1 || (tail -n 20 $(ECO_SLICE_DIR)/6_eco.log; exit 1)

# The route of every signal net moves wires on paths that the change does not touch: run 19's
# late change left -1.8 ps at one clock-gate enable. Cells on the paths under 5 ps then take the
# fastest threshold voltage of the same cell, which moves no cell and no wire (reports/6_eco_vt_swaps.txt).
$(ECO_SLICE_DIR)/6_eco_vt.odb: $(ECO_SLICE_DIR)/6_eco.odb $(FLOW_SCRIPTS)/vt_swap.tcl $(FLOW_SCRIPTS)/constraints.tcl \
		constraints/dce_slice.sdc
	$(ECO_SLICE_ENV) CORNERS="$(REPAIR_CORNERS)" VT_INPUT=6_eco VT_OUTPUT=6_eco_vt $(OPENROAD) $(FLOW_SCRIPTS)/vt_swap.tcl \
		> $(ECO_SLICE_DIR)/6_eco_vt.log 2>&1 || (tail -n 20 $(ECO_SLICE_DIR)/6_eco_vt.log; exit 1)

$(ECO_SLICE_DIR)/7_final.odb: $(ECO_SLICE_DIR)/6_eco_vt.odb flow/scripts/final.tcl
	$(ECO_SLICE_ENV) FINAL_INPUT=6_eco_vt $(OPENROAD) $(FLOW_SCRIPTS)/final.tcl > $(ECO_SLICE_DIR)/7_final.log 2>&1 \
		|| (tail -n 20 $(ECO_SLICE_DIR)/7_final.log; exit 1)

# GDS
$(ECO_SLICE_DIR)/7_final.gds: GDS_DIR = $(ECO_SLICE_DIR)
$(ECO_SLICE_DIR)/7_final.gds: GDS_DESIGN = dce_slice
$(ECO_SLICE_DIR)/7_final.gds: GDS_BLOCK_LEFS =
$(ECO_SLICE_DIR)/7_final.gds: GDS_BLOCKS =
$(ECO_SLICE_DIR)/7_final.gds: $(ECO_SLICE_DIR)/7_final.odb $(FLOW_SCRIPTS)/gds_wire_ends.py
	$(GDS_RECIPE)

# VIEWS
# One session a corner, as for the frozen slice.
$(ECO_SLICE_DIR)/dce_slice_%.lib: $(ECO_SLICE_DIR)/7_final.odb flow/scripts/views.tcl flow/scripts/liberty_tables.py \
		constraints/dce_slice.sdc
	$(ECO_SLICE_ENV) CORNER=$* VIEW_ODB=$(ECO_SLICE_DIR)/7_final.odb $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl \
		> $(ECO_SLICE_DIR)/views_$*.log 2>&1 || (tail -n 20 $(ECO_SLICE_DIR)/views_$*.log; exit 1)
$(ECO_SLICE_DIR)/dce_slice.lef: $(ECO_SLICE_DIR)/dce_slice_SS.lib

slice-eco-synth: $(ECO_SLICE_DIR)/1_synth.v
slice-eco: $(ECO_BASE_DIR)/7_final.odb eco-src $(ECO_SLICE_DIR)/7_final.odb $(ECO_SLICE_DIR)/7_final.gds
slice-eco-views: $(ECO_SLICE_DIR)/dce_slice.lef $(foreach corner,SS TT FF,$(ECO_SLICE_DIR)/dce_slice_$(corner).lib)

# FAULT
# The patch must stop when the database does not implement the frozen netlist: the copy here has its first
# AND2x2 turned into an OR2x2.
slice-eco-fault: $(ECO_SLICE_DIR)/1_synth.v $(ECO_BASE_DIR)/1_synth.v $(ECO_BASE_DIR)/7_final.v
	@mkdir -p $(ECO_SLICE_DIR)/fault
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(ECO_BASE_DIR)/7_final.v > $(ECO_SLICE_DIR)/fault/7_final.v
	! python3 eco/cone_patch.py --old $(ECO_BASE_DIR)/1_synth.v --new $(ECO_SLICE_DIR)/1_synth.v \
		--database $(ECO_SLICE_DIR)/fault/7_final.v --lib-dir $(PLATFORM_DIR)/lib/NLDM \
		--patch $(ECO_SLICE_DIR)/fault/eco_patch.tcl --report $(ECO_SLICE_DIR)/fault/cone_patch.txt \
		> $(ECO_SLICE_DIR)/fault/cone_patch.log 2>&1
	grep -q "database differs from the frozen netlist" $(ECO_SLICE_DIR)/fault/cone_patch.log
	@echo "slice-eco-fault: the patch stops on a database that is not the frozen netlist, as it must"

.PHONY: slice-eco-synth slice-eco slice-eco-views slice-eco-fault
