# LATE CHANGE
# The frozen tree stays as it is. Its RTL, models, bench and cases are copied as they stand and the patches in eco/
# are applied to the copy, which the ECO's sign-off configurations read as build/eco/src. Each level's design file
# is written into the copy from the frozen one, with its sources moved to the copy.

ECO_DIR := $(BUILD)/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl models model tb tests

# The testbench names its case folder relative to where it runs, and sign-off runs it from the project's root,
# where the frozen cases lie. The copy's testbench reads the copy's cases by absolute path instead, and the copy
# stops if any reference to the frozen folder is left.
ECO_CASE_FOLDER = sed -i 's|"tests/cases/"|"$(abspath $(2))/tests/cases/"|' $(1) && ! grep -n '"tests/cases/' $(1)

# Every patch is tried first, so that a copy is never left half patched. Fuzz is off: a hunk whose context
# has moved away from the frozen text stops the copy.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_SRC) --dry-run --batch --fuzz=0 -s < $$patch_file || \
			{ echo "eco-src: $$patch_file does not apply cleanly"; exit 1; }; \
	done
	@for patch_file in $(ECO_PATCHES); do \
		echo "patch -p1 < $$patch_file"; \
		patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
	@$(call ECO_CASE_FOLDER,$(ECO_SRC)/tb/dce_tb.sv,$(ECO_SRC)) || \
		{ echo "eco-src: the copy's testbench still reads the frozen cases"; exit 1; }
	mkdir -p $(ECO_SRC)/designs
	python3 eco/eco_design.py designs/dce_slice.json $(ECO_SRC) $(ECO_SRC)/designs/dce_slice.json
	python3 eco/eco_design.py designs/dce_top.json $(ECO_SRC) $(ECO_SRC)/designs/dce_top.json

# BENCH ON THE COPY
eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk BUILD=$(abspath $(ECO_DIR)) bench

eco-bench-one: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk BUILD=$(abspath $(ECO_DIR)) TEST="$(TEST)" bench-one

# CASES ON THE COPY
# The case files in the patches must be exactly what the patched generator writes.
ECO_CASES = rm -rf $(1)/cases && mkdir -p $(1)/cases && \
	(cd $(2) && python3 model/dce_model.py --selftest && \
	 python3 model/make_cases.py $(abspath $(1))/cases > /dev/null) && \
	diff -r -q -x README $(1)/cases $(2)/tests/cases

eco-cases: eco-src
	$(call ECO_CASES,$(ECO_DIR),$(ECO_SRC))
	@echo "eco-cases: every case file is the patched generator's"

# FAULTS
# A patch whose context no longer matches must stop the copy, and so must a case folder that the rewrite misses
# or a design source outside the copied folders. A case file changed by hand must fail the comparison.
ECO_FAULT := $(ECO_DIR)/fault

eco-fault:
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)
	sed '0,/^ /s/^ .*/ no such line/' $(firstword $(ECO_PATCHES)) > $(ECO_FAULT)/context.patch
	@if $(MAKE) --no-print-directory eco-src ECO_SRC=$(ECO_FAULT)/src ECO_PATCHES=$(ECO_FAULT)/context.patch; then \
		echo "eco-fault: the patch with a changed context line applied"; exit 1; \
	fi
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(ECO_FAULT)/src
	cp tb/dce_tb.sv $(ECO_FAULT)/folder_tb.sv
	echo '// $$readmemh("tests/cases/set_five.cfg.hex", cfg_image);' >> $(ECO_FAULT)/folder_tb.sv
	@if $(call ECO_CASE_FOLDER,$(ECO_FAULT)/folder_tb.sv,$(ECO_FAULT)/src); then \
		echo "eco-fault: a reference to the frozen cases was left in the testbench"; exit 1; \
	fi
	sed 's|"tb/dce_tb.sv"|"tb/dce_tb.sv", "bench/extra.sv"|' designs/dce_top.json > $(ECO_FAULT)/design.json
	@if python3 eco/eco_design.py $(ECO_FAULT)/design.json $(ECO_FAULT)/src $(ECO_FAULT)/src/designs/extra.json; then \
		echo "eco-fault: a design source outside the copy was left unmoved"; exit 1; \
	fi
	sed -i '16s/.*/00000004/' $(ECO_FAULT)/src/tests/cases/set_five.cfg.hex
	@if $(call ECO_CASES,$(ECO_FAULT),$(ECO_FAULT)/src); then \
		echo "eco-fault: a case file changed by hand passed the comparison"; exit 1; \
	fi
	@echo "eco-fault: all four faults caught"

.PHONY: eco-src eco-bench eco-bench-one eco-cases eco-fault
