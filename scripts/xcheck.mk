# Four-state reset check

XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_TIMEOUT ?= 120
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_SOURCES := tb/reset_xcheck_tb.sv $(wildcard macros/*.sv) tb/kit_cells.sv $(XCHECK_RTL)

# Compile without assertions, because Icarus has no $past and the pass latency assertion in the
# top uses it. The same flag drops the write-after-read assertion in the loop.
XCHECK_FLAGS := -g2012 -gno-assertions -s reset_xcheck_tb

# Assert both resets together, then rst_n alone released well after hresetn, then both together
# with HREADY following the slave in reset as well
XCHECK_ORDERS := together core_last ready_in_reset

.PHONY: four-state four-state-negative

four-state:
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "XCHECK FAIL: iverilog or vvp not found"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@echo "four-state: compiling $(words $(XCHECK_SOURCES)) files with Icarus"
	@iverilog $(XCHECK_FLAGS) -o $(XCHECK_DIR)/xcheck.vvp $(XCHECK_SOURCES) > $(XCHECK_DIR)/compile.log 2>&1 \
		|| { cat $(XCHECK_DIR)/compile.log; echo "XCHECK FAIL: compile error"; exit 1; }
	@echo "four-state: $$(grep -c 'sorry' $(XCHECK_DIR)/compile.log) Icarus warnings in $(XCHECK_DIR)/compile.log"
	@failed=0; \
	for order in $(XCHECK_ORDERS); do \
		echo "four-state: reset order $$order"; \
		timeout $(XCHECK_TIMEOUT) vvp -N $(XCHECK_DIR)/xcheck.vvp +order=$$order > $(XCHECK_DIR)/$$order.log 2>&1; \
		status=$$?; \
		grep '^xcheck\|^XCHECK\|Error' $(XCHECK_DIR)/$$order.log | sed 's/^/  /'; \
		if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/$$order.log; then \
			echo "four-state: order $$order failed (exit $$status), log in $(XCHECK_DIR)/$$order.log"; failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "XCHECK FAIL"; exit 1; fi; \
	echo "XCHECK PASS"

# Leave rst_n high from power-up, which must fail with unknown outputs
four-state-negative:
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "XCHECK FAIL: iverilog or vvp not found"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@echo "four-state-negative: compiling with XCHECK_SKIP_RESET"
	@iverilog $(XCHECK_FLAGS) -DXCHECK_SKIP_RESET -o $(XCHECK_DIR)/xcheck_skip_reset.vvp $(XCHECK_SOURCES) \
		> $(XCHECK_DIR)/compile_skip_reset.log 2>&1 \
		|| { cat $(XCHECK_DIR)/compile_skip_reset.log; echo "XCHECK FAIL: compile error"; exit 1; }
	@timeout $(XCHECK_TIMEOUT) vvp -N $(XCHECK_DIR)/xcheck_skip_reset.vvp > $(XCHECK_DIR)/skip_reset.log 2>&1; \
	status=$$?; \
	grep '^XCHECK' $(XCHECK_DIR)/skip_reset.log | sed 's/^/  /'; \
	if [ $$status -eq 1 ] && grep -q '^XCHECK FAIL: .* unknown from' $(XCHECK_DIR)/skip_reset.log; then \
		echo "four-state-negative: the check failed on unknown outputs as it must"; \
	else \
		echo "four-state-negative: FAIL, exit $$status without unknown outputs reported, log in $(XCHECK_DIR)/skip_reset.log"; \
		exit 1; \
	fi
