# TESTBENCH
# Builds the top-level testbench with Verilator and runs the entries of tb/runs.txt from the project's root.

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/dce_tb
BENCH_PERIOD := 0.937
# The deal monitor is bound inside the address generator. The sign-off bench may not reach inside the design, and
# its mutants run on a flattened top, so only this build carries the monitor.
BENCH_FILES := rtl/common/dce_pkg.sv \
	$(filter-out rtl/common/dce_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard models/*.sv) \
	$(wildcard rtl/slice/*.sv) \
	$(wildcard rtl/top/*.sv) \
	tb/dce_tb.sv \
	tb/dce_deal_monitor.sv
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
	$(BENCH_BIN) $$entry +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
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

.PHONY: bench bench-one cases
