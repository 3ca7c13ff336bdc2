# TESTBENCH
# Builds the top-level testbench with Verilator and runs the entries of tb/runs.txt from the project's root.

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/dce_tb
BENCH_PERIOD := 0.937
# The deal monitor is bound inside the address generator. The sign-off bench may not reach inside the design, and
# its mutants run on a flattened top, so only this build carries the monitor.
# BENCH_SWAP replaces sources by copies, as pairs SOURCE=COPY (make bench-columns and its fault test).
BENCH_SWAP ?=
BENCH_SOURCES := rtl/common/dce_pkg.sv \
	$(filter-out rtl/common/dce_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard models/*.sv) \
	$(wildcard rtl/slice/*.sv) \
	$(wildcard rtl/top/*.sv) \
	tb/dce_tb.sv \
	tb/dce_deal_monitor.sv
BENCH_FILES := $(foreach file,$(BENCH_SOURCES),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(BENCH_SWAP))),$(file)))
# plusargs added to every run, before the period
BENCH_ARGS ?=
VERILATOR ?= verilator

$(BENCH_BIN): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module dce_tb --Mdir $(BENCH_DIR)/obj -o ../dce_tb $(BENCH_FILES)

# A run passes when its last line is BENCH PASS and no line reports a failure. Lines that start with "- " are
# Verilator's own $finish report and are skipped.
BENCH_RUN = name=$$(echo "$$entry" | sed 's/^+//; s/ +/,/g'); \
	log=$(BENCH_DIR)/logs/$$name.log; \
	start=$$(date +%s.%N); \
	$(BENCH_BIN) $$entry $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^FIGURE' $$log; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
		printf 'PASS %-24s %6.2f s\n' $$name $$seconds; \
	else \
		printf 'FAIL %-24s %6.2f s, see %s\n' $$name $$seconds $$log; \
		grep -m 5 -e ERROR -e '%Error' $$log; \
		failed=1; \
	fi

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	while read -r entry; do \
		[ -z "$$entry" ] && continue; \
		$(BENCH_RUN); \
	done < tb/runs.txt; \
	exit $$failed

# TEST is a whole entry (TEST="+test=misses +seed=3") or a bare test name
bench-one: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	entry="$(if $(findstring +,$(TEST)),$(TEST),+test=$(TEST))"; \
	$(BENCH_RUN); \
	exit $$failed

cases:
	python3 model/dce_model.py --selftest
	python3 model/make_cases.py tests/cases

# OTHER COLUMNS SETTINGS
# The design is built at the package's COLUMNS, and the interface holds for any setting from 2 to 4. The bench also
# runs its runs at the other settings: each gets a copy of the package with COLUMNS changed and the partial sums that
# the model gives at that setting, written into the build folder; every other source and case file is the project's
# own. A setting passes when all its runs pass.
BENCH_COLUMNS ?= 3 4
COLUMNS_FAULT := $(BUILD)/columns_fault

# $(call columns_copy,N,FOLDER) writes setting N's package and partial sums into FOLDER, and fails when the package's
# COLUMNS line is not found. $(call columns_run,FOLDER,SWAPS) builds and runs the bench there, with further copies.
define columns_copy
	mkdir -p $(2)/cases
	sed 's/^\(  localparam int COLUMNS = \)[0-9]*;/\1$(1);/' rtl/common/dce_pkg.sv > $(2)/dce_pkg.sv
	grep -q '^  localparam int COLUMNS = $(1);' $(2)/dce_pkg.sv
	python3 model/make_cases.py --columns $(1) $(2)/cases
endef
columns_run = $(MAKE) --no-print-directory -f tb/bench.mk BUILD=$(BUILD) BENCH_DIR=$(1)/bench \
	BENCH_SWAP="rtl/common/dce_pkg.sv=$(1)/dce_pkg.sv $(2)" BENCH_ARGS=+psum_dir=$(1)/cases/ bench

bench-columns:
	@failed=0; \
	for columns in $(BENCH_COLUMNS); do \
		echo "COLUMNS = $$columns"; \
		$(MAKE) --no-print-directory -f tb/bench.mk BUILD=$(BUILD) COLUMNS_SETTING=$$columns bench-columns-one || \
			failed=1; \
	done; \
	exit $$failed

bench-columns-one:
	$(call columns_copy,$(COLUMNS_SETTING),$(BUILD)/columns$(COLUMNS_SETTING))
	$(call columns_run,$(BUILD)/columns$(COLUMNS_SETTING))

# The partial sum collector at COLUMNS = 4 with its column compare made COLUMNS + 1, which is 1 in two bits, closes a
# pixel after two beats instead of four. At the design's COLUMNS = 2 that compare is the same logic as the RTL's,
# since COLUMNS + 1 and COLUMNS - 1 are both 1 in one bit, so only another setting can show it. Every run must fail.
bench-columns-fault:
	rm -rf $(COLUMNS_FAULT)
	mkdir -p $(COLUMNS_FAULT)
	sed "s/column == COLUMN_BITS'(COLUMNS - 1)/column == COLUMN_BITS'(COLUMNS + 1)/" \
		rtl/top/dce_psum_collector.sv > $(COLUMNS_FAULT)/dce_psum_collector.sv
	! cmp -s rtl/top/dce_psum_collector.sv $(COLUMNS_FAULT)/dce_psum_collector.sv
	$(call columns_copy,4,$(COLUMNS_FAULT))
	-$(call columns_run,$(COLUMNS_FAULT),rtl/top/dce_psum_collector.sv=$(COLUMNS_FAULT)/dce_psum_collector.sv) \
		> $(COLUMNS_FAULT)/bench.txt 2>&1
	@grep -e '^PASS ' -e '^FAIL ' $(COLUMNS_FAULT)/bench.txt | cut -d , -f 1; \
	runs=$$(grep -c -v '^$$' tb/runs.txt); \
	failed=$$(grep -c '^FAIL ' $(COLUMNS_FAULT)/bench.txt); \
	if [ "$$failed" -ne "$$runs" ]; then \
		echo "bench-columns-fault: $$failed of $$runs runs failed with the fault in, and every run must fail"; exit 1; \
	fi; \
	echo "bench-columns-fault: all $$runs runs failed with the fault in, as they must"

.PHONY: bench bench-one cases bench-columns bench-columns-one bench-columns-fault
