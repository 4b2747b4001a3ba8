# Scan shift check

SCAN_NETLIST ?= $(BUILD)/flow/results/asap7/agadez_sdm/base/6_final.v
SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 2

.PHONY: scan-shift

# Shift a pattern through every chain of a netlist or OpenROAD database (.odb)
scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --work $(SCAN_DIR) --threads $(SCAN_THREADS)
